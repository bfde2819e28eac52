# Final DEF read back in a fresh session: antennas, slew, capacitance and fanout on its extraction, port buffers, tie cells

source flow/settings.tcl
set_thread_count $threads

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty $slow_lib
read_liberty $fast_lib
read_liberty $sram_lib
read_def $flow_dir/final.def
source flow/layer_rc.tcl
set block [ord::get_db_block]
set facts [open $flow_dir/reports/final_electrical.txt w]

# Antennas by the technology LEF's rules, on the wires of the DEF
set antennas [check_antennas -report_file $flow_dir/reports/final_def_antenna.rpt]
puts $facts "antennas $antennas"

# Port buffers
set unbuffered {}
set buffered 0
foreach {name buffer} [port_buffers $block] {
  if {$buffer eq ""} {
    lappend unbuffered $name
  } else {
    incr buffered
  }
}
puts $facts "port_buffers buffered $buffered unbuffered [llength $unbuffered]"
foreach name $unbuffered {
  puts $facts "port_unbuffered $name"
}

# Tie cells that abut another cell in their row
# Fill, taps and diodes carry no npc.  Placement keeps logic a site away from
# tie cells, but fill may put a decap there, whose npc reaches its edge; those
# are counted apart.
set left_edges [dict create]
set right_edges [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  dict set left_edges "[$box yMin] [$box xMin]" $inst
  dict set right_edges "[$box yMin] [$box xMax]" $inst
}
set ties 0
set abutting {}
set decaps 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $spare_tie} {
    continue
  }
  incr ties
  set box [$inst getBBox]
  foreach {edges key} [list $right_edges "[$box yMin] [$box xMin]" $left_edges "[$box yMin] [$box xMax]"] {
    if {![dict exists $edges $key]} {
      continue
    }
    set neighbour [dict get $edges $key]
    set master [[$neighbour getMaster] getName]
    if {[regexp {__decap_} $master]} {
      incr decaps
    } elseif {![regexp {__(fill|tapvpwrvgnd|diode)_} $master]} {
      lappend abutting "[$inst getName] [$neighbour getName] $master"
    }
  }
}
puts $facts "tie_cells $ties abutting_logic [llength $abutting] abutting_decap $decaps"
foreach pair $abutting {
  puts $facts "tie_abutting $pair"
}

# Slew, capacitance and fanout of each mode and corner
# The slow scenes take the kit's maximum RC rules and the fast ones its minimum
# rules, both derived from its calibre decks.
set ::clock_tree_built 1
foreach {mode sdc} [list func $func_sdc shift $shift_sdc] {
  read_sdc -mode $mode $sdc
  set_propagated_clock [all_clocks]
}
foreach {scene mode corner} $scenes {
  define_scene $scene -mode $mode -liberty [list [set ${corner}_lib] $sram_lib]
}
release_case_ports
source flow/extraction.tcl
read_extraction $flow_dir/final.def $flow_dir/final_def
set violators $flow_dir/reports/final_def_limits.rpt
file delete $violators
foreach {scene mode corner} $scenes {
  set line "scene $scene"
  foreach {kind option} {slew -max_slew capacitance -max_capacitance fanout -max_fanout} {
    tee -variable text -quiet [list report_check_types $option -violators -scenes $scene]
    append line " $kind [regexp -all {VIOLATED} $text]"
    set channel [open $violators a]
    puts $channel "$scene $kind\n$text"
    close $channel
  }
  puts $facts $line
}
close $facts
puts [exec cat $flow_dir/reports/final_electrical.txt]
