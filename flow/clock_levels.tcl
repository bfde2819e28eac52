# Levels of the core_clk tree of htp_core at one corner: where the insertion delay goes
#
# Reads the routed block with the clock check's extraction, walks
# the tree from the clock port through its buffers, delay cells and clock
# gates, and reports for each level the cells, their loads, the routed wire
# they drive, and the time spent in the cells and in the wires up to them;
# then the stages on the way to the latest and the earliest clock pin.
# Analysis only: it sets no limit.  A block without a tree, a tree cell
# without a load or an arrival, or no clock pin with an arrival, fails the
# report.

source flow/settings.tcl
set_thread_count $threads

set corner [setting_from_env CLOCK_CHECK_CORNER slow]
set database [setting_from_env CLOCK_CHECK_DB $flow_dir/6_final.odb]
set out_dir [setting_from_env CLOCK_CHECK_OUT $flow_dir/reports]
set spef_in [setting_from_env CLOCK_CHECK_SPEF ""]
set clock core_clk
if {$corner ni {slow fast}} {
  error "clock levels: corner $corner is neither slow nor fast"
}
if {$spef_in ne "" && ![file exists $spef_in]} {
  error "clock levels: no parasitics $spef_in"
}

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty [set ${corner}_lib]
read_liberty $sram_lib
read_db $database
source flow/layer_rc.tcl
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]

# Extracted wires as the clock check takes them: maximum RC at the slow
# corner and minimum at the fast one, or the SPEF given
file mkdir $out_dir
if {$spef_in eq ""} {
  # Sign-off's extraction of the written layout (flow/extraction.tcl), whose
  # cut resistances the router's own extraction lacks: on run r18's layout
  # that one read the clock gates' region nets up to 0.28 ns early at ss
  source flow/extraction.tcl
  set stem $out_dir/clock_levels_$corner
  write_def $stem.def
  extract_def $stem.def $stem $out_dir/clock_levels_extraction_$corner.log
  set spef $out_dir/clock_levels_$corner.spef
  file rename -force $stem.[expr {$corner eq "slow" ? "max" : "min"}].spef $spef
  file delete $stem.[expr {$corner eq "slow" ? "min" : "max"}].spef $stem.def
} else {
  set spef $spef_in
}
read_spef $spef

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tree_pattern {__(s?dlclkp|clkbuf|clkinv|buf|inv|clkdlybuf4s[0-9]+|dlygate4sd[0-9]+|dlymetal[0-9a-z]+)_[0-9]+$}

proc pin_arrival {iterm} {
  set name [string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    return ""
  }
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    return ""
  }
  return $arrival
}

proc clock_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return ""
}

proc clock_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return $iterm
    }
  }
  foreach name {A CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  return ""
}

# Pin and wire capacitance of a net, in farads
proc net_load {net} {
  set sta_net [get_nets -quiet [string map {\\ ""} [$net getName]]]
  if {![llength $sta_net] || [catch {sta::Net_capacitance $sta_net [sta::cmd_corner] max} load]} {
    return ""
  }
  return $load
}

proc wire_um {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0.0
  }
  return [expr {[$wire getLength] / double($::dbu)}]
}

# Tree cells by level, from the port
set port_net [[$block findBTerm $clock] getNet]
set levels [dict create]
set parent [dict create]
set queue [list [list $port_net 1 ""]]
set sinks {}
while {[llength $queue]} {
  lassign [lindex $queue 0] net level driver
  set queue [lrange $queue 1 end]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp $tree_pattern [[$inst getMaster] getName]] && $iterm eq [clock_input $inst]} {
      set output [clock_output $inst]
      if {$output eq ""} {
        continue
      }
      dict lappend levels $level $inst
      dict set parent [$inst getName] $driver
      lappend queue [list [$output getNet] [expr {$level + 1}] $inst]
    } else {
      lappend sinks [list $iterm $driver]
    }
  }
}

set report [open $out_dir/clock_levels_$corner.txt w]
puts $report "clock levels $clock, $corner corner, [file tail $database], parasitics [file tail $spef]"
puts $report [format "%-5s %5s %6s %6s %8s %9s %9s %9s %9s  %s" level cells gates fanout "load pF" "wire um" "cell ns" "wire ns" "max ns" "cells used"]
set failures 0
if {[dict size $levels] == 0} {
  puts $report "no tree cell behind the clock port"
  incr failures
}
foreach level [lsort -integer [dict keys $levels]] {
  set cells [dict get $levels $level]
  set count [llength $cells]
  set gates 0
  set fanout 0
  set load 0.0
  set wire 0.0
  set cell_delay 0.0
  set wire_delay 0.0
  set worst 0.0
  set timed 0
  set missing 0
  set masters [dict create]
  foreach inst $cells {
    set master [regsub {^sky130_fd_sc_hd__} [[$inst getMaster] getName] {}]
    dict incr masters $master
    if {[string match *lclkp* $master]} {
      incr gates
    }
    set input [clock_input $inst]
    set output [clock_output $inst]
    set net [$output getNet]
    incr fanout [expr {[$net getITermCount] - 1}]
    set wire [expr {$wire + [wire_um $net]}]
    set net_load [net_load $net]
    set in_arrival [pin_arrival $input]
    set out_arrival [pin_arrival $output]
    set driver [dict get $parent [$inst getName]]
    set from [expr {$driver eq "" ? 0.0 : [pin_arrival [clock_output $driver]]}]
    if {$net_load eq "" || $in_arrival eq "" || $out_arrival eq "" || $from eq ""} {
      incr missing
      continue
    }
    incr timed
    set load [expr {$load + $net_load}]
    set cell_delay [expr {$cell_delay + $out_arrival - $in_arrival}]
    set wire_delay [expr {$wire_delay + $in_arrival - $from}]
    set worst [expr {max($worst, $out_arrival - $in_arrival)}]
  }
  if {$missing > 0 || $timed == 0} {
    puts $report "level $level: $missing of $count cells without a load or an arrival"
    incr failures
    continue
  }
  set used {}
  foreach {master number} [lsort -stride 2 -index 1 -integer -decreasing $masters] {
    lappend used "$master $number"
  }
  puts $report [format "%-5d %5d %6d %6.1f %8.3f %9.0f %9.3f %9.3f %9.3f  %s" $level $count $gates \
    [expr {$fanout / double($count)}] [expr {$load * 1e12 / $timed}] $wire \
    [expr {$cell_delay / $timed}] [expr {$wire_delay / $timed}] $worst [join $used {, }]]
}

# Stages to the latest and earliest register or SRAM clock pin
set timed_sinks {}
foreach entry $sinks {
  lassign $entry iterm driver
  set arrival [pin_arrival $iterm]
  if {$arrival ne ""} {
    lappend timed_sinks [list $arrival $iterm $driver]
  }
}
if {![llength $timed_sinks]} {
  puts $report "no clock pin with an arrival"
  incr failures
} else {
  set timed_sinks [lsort -real -index 0 $timed_sinks]
  foreach {label entry} [list latest [lindex $timed_sinks end] earliest [lindex $timed_sinks 0]] {
    lassign $entry arrival iterm driver
    set chain {}
    while {$driver ne ""} {
      set chain [linsert $chain 0 $driver]
      set driver [dict get $parent [$driver getName]]
    }
    puts $report ""
    puts $report [format "%s pin %s at %.3f ns, %d stages" $label \
      [string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] $arrival [llength $chain]]
    puts $report [format "  %-44s %-16s %6s %9s %8s %8s %8s" cell type fanout "wire um" "wire ns" "cell ns" arrival]
    set from 0.0
    foreach inst $chain {
      set input [clock_input $inst]
      set output [clock_output $inst]
      set in_arrival [pin_arrival $input]
      set out_arrival [pin_arrival $output]
      set net [$output getNet]
      puts $report [format "  %-44s %-16s %6d %9.0f %8.3f %8.3f %8.3f" [string range [$inst getName] 0 43] \
        [regsub {^sky130_fd_sc_hd__} [[$inst getMaster] getName] {}] [expr {[$net getITermCount] - 1}] [wire_um $net] \
        [expr {$in_arrival - $from}] [expr {$out_arrival - $in_arrival}] $out_arrival]
      set from $out_arrival
    }
    puts $report [format "  %-44s %-16s %6s %9s %8.3f %8s %8.3f" "clock pin" "" "" "" [expr {$arrival - $from}] "" $arrival]
  }
}
puts $report "failures $failures"
close $report
puts [exec cat $out_dir/clock_levels_$corner.txt]
if {$failures > 0} {
  exit 1
}
