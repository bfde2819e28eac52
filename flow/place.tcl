# Placement of htp_core: global placement, spares, scan stitch, repair, legalization, placed timing

source flow/settings.tcl
set_thread_count $threads

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty $slow_lib
read_liberty $sram_lib
read_db $flow_dir/2_pdn.odb
read_sdc $sdc_file
source flow/layer_rc.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$clock_layer_max
set_placement_padding -masters $spare_tie -left 1 -right 1

# Port buffers
# buffer_ports leaves out inputs under case analysis (scan_en and test_mode in
# this mode), which switch between modes, so those get theirs from
# insert_buffer.  The buffers are dont_touch from here on, since timing-driven
# global placement already rebuffers nets and would take some of them out.
# Scan data ports get theirs from the scan stitch, which rewires them.
buffer_ports -inputs -outputs -buffer_cell $port_buffer
set block [ord::get_db_block]
insert_port_buffers $block
protect_port_buffers $block {scan_in|scan_out}

# Global placement
source flow/regions.tcl
global_placement -timing_driven -routability_driven -density $place_density

# Spares, then the scan chains by location, spare flops included
source flow/spares.tcl
if {$scan_flow} {
  source flow/scan_stitch.tcl
  # The scan and lockup exceptions name cells that exist only from here on
  read_sdc $sdc_file
} else {
  puts "place: WARNING scan stitch left out (SCAN_FLOW=0), no chains"
}

# Port buffers, scan's own included, kept through every later repair
# The stitch puts the scan enable of added flops on the port itself.
# Timing-driven placement can also replace a port buffer with inverters (in_valid
# in run r11), so any port left without one gets a new buffer.
insert_port_buffers $block
foreach {name buffer} [port_buffers $block] {
  if {$buffer eq "" && ![regexp {^scan_(in|out)\[} $name]} {
    set net [[$block findBTerm $name] getNet]
    insert_buffer -buffer_cell $port_buffer -net [get_nets [$net getName]] \
      -buffer_name [regsub -all {[^A-Za-z0-9_]} $name _]_port_buffer
  }
}
set unbuffered {}
foreach {name buffer} [port_buffers $block] {
  if {$buffer eq ""} {
    lappend unbuffered $name
  }
}
puts "place: [protect_port_buffers $block] port buffers set dont_touch, ports without one: [llength $unbuffered] $unbuffered"

# Port buffers beside their pins
# Global placement pulls them toward their loads, and repair then buffers the
# long port net itself, in timing repair with inverters.  Each goes next to its
# pin, and its port net is dont_touch from here on.
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set inset [expr {round($port_buffer_inset * $dbu)}]
foreach {name buffer} [port_buffers $block] {
  if {$buffer eq ""} {
    continue
  }
  set port [$block findBTerm $name]
  lassign [$port getFirstPinLocation] found x y
  set master [$buffer getMaster]
  set x [expr {min(max($x, [$core xMin] + $inset), [$core xMax] - $inset - [$master getWidth])}]
  set y [expr {min(max($y, [$core yMin] + $inset), [$core yMax] - $inset - [$master getHeight])}]
  $buffer setLocation $x $y
  [$port getNet] setDoNotTouch 1
}

# Tie cells beside their loads
# Repair merges the tie cells of a constant and then buffers the long net, whose
# slew sign-off times although it never switches (1.65 ns at ss on a header bit
# of the packet unit in r12).  One tie cell a load, kept apart, avoids that; the
# spares' tie nets are dont_touch and stay whole.
repair_tie_fanout -separation 1 $spare_tie/LO
repair_tie_fanout -separation 1 $spare_tie/HI

# Electrical repair and legalization
estimate_parasitics -placement
repair_design
global_connect
set_placement_padding -masters $spare_tie -left 1 -right 1
detailed_placement

# Legalization moves some cells between the field's channels, by up to 250 um,
# which leaves long wires that the first repair did not see; repair once more.
estimate_parasitics -placement
repair_design
global_connect
detailed_placement
optimize_mirroring
check_placement -verbose

write_db $flow_dir/3_place.odb
write_def $flow_dir/3_place.def
write_verilog $flow_dir/3_place.v

# Placed timing at the slow corner
# Cells and wires take 5% early and late; the SRAMs have a typical view only and
# take 10% on their arcs and checks.
set_timing_derate -early [expr {1 - $timing_derate}] -cell_delay
set_timing_derate -late [expr {1 + $timing_derate}] -cell_delay
set_timing_derate -early [expr {1 - $timing_derate}] -net_delay
set_timing_derate -late [expr {1 + $timing_derate}] -net_delay
set sram_cells [get_lib_cells */$sram_master]
set_timing_derate -early [expr {1 - $sram_derate}] -cell_delay $sram_cells
set_timing_derate -late [expr {1 + $sram_derate}] -cell_delay $sram_cells
set_timing_derate -early [expr {1 - $sram_derate}] -cell_check $sram_cells
set_timing_derate -late [expr {1 + $sram_derate}] -cell_check $sram_cells
estimate_parasitics -placement

file mkdir $flow_dir/reports
set report $flow_dir/reports/place_timing.rpt
set summary [open $flow_dir/reports/place_summary.txt w]

# Cells and utilization
set block [ord::get_db_block]
set cells 0
set taps 0
set spares 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" && [$master getType] ne "CORE_WELLTAP"} {
    continue
  }
  if {[string match *tapvpwrvgnd* [$master getName]]} {
    incr taps
  } elseif {[string match spare_* [$inst getName]]} {
    incr spares
  } else {
    incr cells
  }
}
puts $summary "instances [llength [$block getInsts]]"
puts $summary "logic_cells $cells"
puts $summary "tap_cells $taps"
puts $summary "spare_cells $spares"

# WNS and TNS per clock
foreach clock [all_clocks] {
  set name [get_name $clock]
  set worst ""
  set total 0.0
  set failing 0
  foreach path_end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
      -slack_max 0.0 -path_group $name] {
    set slack [get_property $path_end slack]
    set total [expr {$total + $slack}]
    incr failing
  }
  set worst_end [find_timing_paths -path_delay max -group_path_count 1 -path_group $name]
  if {[llength $worst_end] > 0} {
    set worst [format %.3f [get_property $worst_end slack]]
  }
  puts $summary [format "clock %s wns %s tns %.3f failing_endpoints %d" $name $worst $total $failing]
}
puts $summary "design wns [format %.3f [sta::worst_slack -max]] tns [format %.3f [sta::total_negative_slack -max]]"

# Worst path ending in each unit
# Scan inputs of the flops are left out here and reported on their own, since
# func mode holds scan_en low but the Liberty checks them all the same.
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -fields {fanout cap slew} \
  -digits 3 > $report
set scan_pins {}
set data_pins {}
foreach pin [all_registers -data_pins] {
  if {[regexp {/SC[DE]$} [get_full_name $pin]]} {
    lappend scan_pins $pin
  } else {
    lappend data_pins $pin
  }
}
foreach unit $units {
  set pins {}
  foreach pin $data_pins {
    if {[regexp "^${unit}(\\\\?\[/.\])" [get_full_name $pin]]} {
      lappend pins $pin
    }
  }
  foreach pin [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name == $sram_master" *] -filter "direction == input"] {
    if {[regexp "^${unit}(\\\\?\[/.\])" [get_full_name $pin]]} {
      lappend pins $pin
    }
  }
  if {[llength $pins] == 0} {
    puts $summary "unit $unit endpoints 0"
    continue
  }
  set worst_end ""
  foreach path_end [find_timing_paths -path_delay max -group_path_count 1 -to $pins] {
    if {$worst_end eq "" || [get_property $path_end slack] < [get_property $worst_end slack]} {
      set worst_end $path_end
    }
  }
  if {$worst_end eq ""} {
    puts $summary "unit $unit endpoints [llength $pins] unconstrained"
    continue
  }
  puts $summary [format "unit %s endpoints %d worst %.3f from %s to %s" $unit [llength $pins] [get_property $worst_end slack] \
    [get_full_name [get_property $worst_end startpoint]] [get_full_name [get_property $worst_end endpoint]]]
  set channel [open $report a]
  puts $channel "\nWorst path into $unit"
  close $channel
  report_checks -path_delay max -to $pins -group_path_count 1 -format full_clock_expanded -fields {fanout cap slew} \
    -digits 3 >> $report
}
set worst_end ""
foreach path_end [find_timing_paths -path_delay max -group_path_count 1 -to $scan_pins] {
  if {$worst_end eq "" || [get_property $path_end slack] < [get_property $worst_end slack]} {
    set worst_end $path_end
  }
}
if {$worst_end ne ""} {
  puts $summary [format "scan_inputs endpoints %d worst %.3f from %s to %s" [llength $scan_pins] \
    [get_property $worst_end slack] [get_full_name [get_property $worst_end startpoint]] \
    [get_full_name [get_property $worst_end endpoint]]]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# Static IR drop
# Cell power comes from the default activity; each SRAM takes 5 mW.  The sources
# are the met5 block pins at both die edges.
set dbu [$block getDbUnitsPerMicron]
foreach sram [get_cells -filter "ref_name == $sram_master" *] {
  set_pdnsim_inst_power -inst [get_full_name $sram] -power $sram_power
}
foreach {net_name volts} [list $power_net $supply_voltage $ground_net 0.0] {
  set sources $flow_dir/reports/$net_name.vsrc
  set channel [open $sources w]
  foreach bpin [[$block findBTerm $net_name] getBPins] {
    foreach box [$bpin getBoxes] {
      puts $channel [format "%.3f, %.3f, %.3f, %.2f" \
        [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] \
        [expr {min([$box getDX], [$box getDY]) / double($dbu)}] $volts]
    }
  }
  close $channel
  set_pdnsim_net_voltage -net $net_name -voltage $volts
  set voltages $flow_dir/reports/$net_name.voltage.csv
  analyze_power_grid -net $net_name -vsrc $sources -voltage_file $voltages
  set worst 0.0
  set channel [open $voltages r]
  gets $channel
  while {[gets $channel line] >= 0} {
    set worst [expr {max($worst, abs([lindex [split $line ,] end] - $volts))}]
  }
  close $channel
  set share [expr {$worst / $supply_voltage}]
  puts $summary [format "ir_drop %s %.1f mV %.2f%% limit %.0f%% %s" $net_name [expr {1000 * $worst}] [expr {100 * $share}] \
    [expr {100 * $ir_drop_limit}] [expr {$share <= $ir_drop_limit ? "met" : "MISSED"}]]
}
close $summary
puts [exec cat $flow_dir/reports/place_summary.txt]
