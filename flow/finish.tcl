# Final database of htp_core: supplies, layout and constraint checks, final timing and counts, DEF and netlist

source flow/settings.tcl
set_thread_count $threads

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty $slow_lib
read_liberty $fast_lib
read_liberty $sram_lib
read_db $flow_dir/5_eco.odb
set block [ord::get_db_block]

# Fill went in ahead of detailed routing; only the supplies are joined here
global_connect
set placement_report $flow_dir/reports/final_placement.rpt
file delete $placement_report
set placement_result legal
if {[catch {check_placement -verbose -report_file_name $placement_report} message]} {
  set placement_result "illegal $message"
}
set antennas [check_antennas -report_file $flow_dir/reports/final_antenna.rpt]

# Layout facts for the layout check: macros, supply pins, grid, unrouted nets
set layout [open $flow_dir/reports/final_layout.txt w]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
puts $layout "dbu $dbu"
puts $layout "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
puts $layout "placement $placement_result"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $layout "macro [$inst getName] [[$inst getMaster] getName] [$inst getPlacementStatus] [$inst getOrient]\
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}
set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ne "POWER" && $kind ne "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
puts $layout "supply_pins_unconnected [llength $unconnected]"
foreach pin $unconnected {
  puts $layout "supply_pin_unconnected $pin"
}
foreach net_name [list $power_net $ground_net] {
  set grid_report $flow_dir/reports/final_grid_$net_name.rpt
  file delete $grid_report
  set grid_result connected
  if {[catch {check_power_grid -net $net_name -error_file $grid_report} message]} {
    set grid_result "broken $message"
  }
  puts $layout "grid $net_name $grid_result"
}
set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getITermCount] + [$net getBTermCount] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
puts $layout "nets_unrouted [llength $unrouted]"
foreach name $unrouted {
  puts $layout "net_unrouted $name"
}
close $layout

write_db $flow_dir/6_final.odb
write_def $flow_dir/final.def
write_verilog $flow_dir/final.v

# The DEF as a fresh session reads it, which is what sign-off sees
exec [info nameofexecutable] -no_splash -exit flow/final_check.tcl >& $flow_dir/logs/6_final_check.log

# Final timing on extracted parasitics, per mode and corner
set ::clock_tree_built 1
# Each SDC's messages go to a log of their own, where a name that matches nothing shows
foreach {mode sdc} [list func $func_sdc shift $shift_sdc] {
  tee -file $flow_dir/reports/final_sdc_$mode.log [list read_sdc -mode $mode $sdc]
  set_propagated_clock [all_clocks]
}
foreach {scene mode corner} $scenes {
  define_scene $scene -mode $mode -liberty [list [set ${corner}_lib] $sram_lib]
}
set_mode func
source flow/extraction.tcl
read_extraction $flow_dir/final.def $flow_dir/6_final

# Constraint gaps of each mode
# check_setup counts a port or endpoint whose only bound is a set_max_delay from
# or to an unclocked port as unconstrained.  Each one it names is timed here, and
# is written as bounded if a path to or from it has a finite slack.
foreach mode {func shift} {
  set_mode $mode
  tee -variable gaps -quiet {check_setup -verbose}
  set channel [open $flow_dir/reports/final_check_setup_$mode.rpt w]
  puts -nonewline $channel $gaps
  close $channel
  set channel [open $flow_dir/reports/final_constraints_$mode.rpt w]
  set kind ""
  foreach line [split $gaps \n] {
    if {[regexp {^Warning: There (?:are|is) \d+ (.*)\.$} $line -> heading]} {
      set kind gap
      if {[regexp {unconstrained endpoint} $heading]} {
        set kind endpoint
      } elseif {[regexp {input ports? missing} $heading]} {
        set kind input
      } elseif {[regexp {output ports? missing} $heading]} {
        set kind output
      }
      puts $channel "check $kind $heading"
      continue
    }
    if {![regexp {^\s+(\S.*)$} $line -> name]} {
      continue
    }
    switch $kind {
      input {set paths [find_timing_paths -path_delay max -from [get_ports -quiet $name]]}
      output {set paths [find_timing_paths -path_delay max -to [get_ports -quiet $name]]}
      endpoint {
        set pin [sta::find_pin $name]
        if {$pin eq "NULL" || $pin eq ""} {
          set pin [get_ports -quiet $name]
        }
        set paths [find_timing_paths -path_delay max -to $pin]
      }
      default {set paths {}}
    }
    set slack ""
    if {[llength $paths]} {
      set slack [get_property [lindex $paths 0] slack]
    }
    if {[string is double -strict $slack] && abs($slack) < 1e9} {
      puts $channel "bounded $kind $name $slack"
    } else {
      puts $channel "unconstrained $kind $name"
    }
  }
  close $channel
}
set_mode func

# Counts by kind of cell
set kinds {tap tapvpwrvgnd fill {fill_|decap_} diode diode_ clock_buffer {clkbuf_|clkinv_}}
set counts [dict create logic 0 macro 0 tap 0 fill 0 diode 0 clock_buffer 0]
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  set kind logic
  if {[[$inst getMaster] isBlock]} {
    set kind macro
  } else {
    foreach {name pattern} $kinds {
      if {[regexp $pattern $master]} {
        set kind $name
        break
      }
    }
  }
  dict incr counts $kind
}

set summary [open $flow_dir/reports/final_summary.txt w]
dict for {kind count} $counts {
  puts $summary "cells_$kind $count"
}
puts $summary "antennas $antennas"
set channel [open $flow_dir/reports/final_electrical.txt]
foreach line [split [read $channel] \n] {
  if {[regexp {^(antennas|port_buffers|tie_cells|scene) } $line]} {
    puts $summary "def_$line"
  }
}
close $channel
release_case_ports
foreach {scene mode corner} $scenes {
  set line "$scene limits"
  foreach {kind option} {slew -max_slew capacitance -max_capacitance fanout -max_fanout} {
    tee -variable text -quiet [list report_check_types $option -violators -scenes $scene]
    append line [format "  %s %d" $kind [regexp -all {VIOLATED} $text]]
  }
  puts $summary $line
}
hold_case_ports
foreach {scene mode corner} $scenes {
  puts $summary [clock_slack_line $scene max]
  puts $summary [clock_slack_line $scene min]
}
close $summary

set report $flow_dir/reports/final_timing.rpt
report_clock_skew -scenes func_slow -digits 3 > $report
report_clock_latency -scenes func_slow -digits 3 >> $report
report_checks -path_delay max -scenes func_slow -format full_clock_expanded -fields {fanout cap slew} -digits 3 >> $report
report_checks -path_delay min -scenes {func_fast shift_fast} -format full_clock_expanded -digits 3 >> $report
release_case_ports
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
