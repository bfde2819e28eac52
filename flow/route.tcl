# Routing of htp_core: global route, timing and antenna repair, fill, detailed route, routed timing

source flow/settings.tcl
set_thread_count $threads

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty $slow_lib
read_liberty $fast_lib
read_liberty $sram_lib
read_db $flow_dir/4_cts.odb

# Modes and corners, behind the built tree
set ::clock_tree_built 1
foreach {mode sdc} [list func $func_sdc shift $shift_sdc] {
  read_sdc -mode $mode $sdc
  set_propagated_clock [all_clocks]
}
foreach {scene mode corner} $scenes {
  define_scene $scene -mode $mode -liberty [list [set ${corner}_lib] $sram_lib]
}
set_mode func
source flow/layer_rc.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $route_clock_layer_min-$clock_layer_max
# Tie cells keep a site free on each side in every legalization, repair's own too
set_placement_padding -masters $spare_tie -left 1 -right 1
file mkdir $flow_dir/reports

# Global route
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set congestion_report $flow_dir/reports/congestion.rpt
global_route -allow_congestion -congestion_report_file $congestion_report

# Timing repair on the global routes
# Each round's reroute moves wires that the repair did not see, so a second
# round mends what the first one's reroute broke.
estimate_parasitics -global_routing
puts "route: at global route [clock_slack_line func_slow max]"
foreach round {1 2} {
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $route_hold_margin
  set_placement_padding -masters $spare_tie -left 1 -right 1
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  puts "route: after repair round $round [clock_slack_line func_slow max]"
  puts "route: after repair round $round [clock_slack_line func_fast min]"
}

# Antennas
repair_antennas $diode_cell -ratio_margin $antenna_ratio_margin
set antennas_global [check_antennas]

# Fill before detailed routing, so that wires keep their spacing to the decaps
filler_placement $fill_cells
global_connect

# Detailed route
set drc_report $flow_dir/reports/route_drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter $route_iterations
set antennas_routed [check_antennas -report_file $flow_dir/reports/antenna.rpt]
set antennas_detailed $antennas_routed
if {$antennas_routed > 0} {
  set antennas_routed [diode_round $drc_report $flow_dir/reports/antenna.rpt]
}

# Nets led round a crowded channel mouth
# The global route counts row channel 1's west mouth about 35% over its
# capacity on every gcell row, where detailed routing lays the wires without
# violations.  A net that a repair round adds there is led round the orbit
# column, and no later round routes it again (release 1.3: 2,499 um of wire
# for the 258 um span into load_slew17720).  Routed again on the drawn wires,
# such nets take the short way, so every net whose wire is over three times
# the half perimeter of its pins and 1 mm longer is routed again.  The
# congestion report stays that of the repair rounds.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set detours [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net isDoNotTouch] || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL" || \
      [$net getITermCount] < 2} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set length [[$net getWire] getLength]
  if {$length > 3 * $span && $length > $span + 1000 * $dbu} {
    dict set detours $net [list $span $length]
  }
}
if {[dict size $detours]} {
  file copy -force $congestion_report $congestion_report.rounds

  # The router takes a net as changed once one of its pins is connected again
  global_route -start_incremental
  foreach net [dict keys $detours] {
    odb::dbWire_destroy [$net getWire]
    $net clearGuides
    foreach iterm [$net getITerms] {
      if {![[$iterm getInst] isDoNotTouch]} {
        $iterm disconnect
        $iterm connect $net
        break
      }
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $drc_report -droute_end_iter $route_iterations
  set antennas_routed [check_antennas -report_file $flow_dir/reports/antenna.rpt]
  if {$antennas_routed > 0} {
    set antennas_routed [diode_round $drc_report $flow_dir/reports/antenna.rpt]
  }
  file rename -force $congestion_report.rounds $congestion_report
  dict for {net figures} $detours {
    lassign $figures span length
    puts [format "route: detour %s, span %.1f um, wire %.1f um, now %.1f um" [$net getName] [expr {$span / double($dbu)}] \
      [expr {$length / double($dbu)}] [expr {[[$net getWire] getLength] / double($dbu)}]]
  }
}

write_db $flow_dir/5_route.odb
write_def $flow_dir/5_route.def

# Routed timing
# Slow scenes take the kit's maximum RC rules and fast scenes its minimum ones.
extract_parasitics -ext_model_file $rc_rules_max
write_spef $flow_dir/5_route.max.spef
extract_parasitics -ext_model_file $rc_rules_min
write_spef $flow_dir/5_route.min.spef
foreach {scene mode corner} $scenes {
  read_spef -corner $scene $flow_dir/5_route.[expr {$corner eq "slow" ? "max" : "min"}].spef
}

# Summary
set overflow 0
if {[file exists $congestion_report]} {
  set channel [open $congestion_report]
  set overflow [regexp -all -line {^\s*violation type} [read $channel]]
  close $channel
}
set violations 0
if {[file exists $drc_report]} {
  set channel [open $drc_report]
  set violations [regexp -all -line {^\s*violation type} [read $channel]]
  close $channel
}
set summary [open $flow_dir/reports/route_summary.txt w]
puts $summary "instances [llength [[ord::get_db_block] getInsts]]"
puts $summary "global_route_congested_gcells $overflow"
puts $summary "antennas_after_repair $antennas_global"
puts $summary "detailed_route_violations $violations"
puts $summary "antennas_detailed_route $antennas_detailed"
puts $summary "antennas_routed $antennas_routed"
foreach {scene mode corner} $scenes {
  puts $summary [clock_slack_line $scene max]
  puts $summary [clock_slack_line $scene min]
}
close $summary
puts [exec cat $flow_dir/reports/route_summary.txt]

set report $flow_dir/reports/route_timing.rpt
report_clock_skew -scenes func_slow -digits 3 > $report
report_clock_latency -scenes func_slow -digits 3 >> $report
report_checks -path_delay max -scenes func_slow -group_path_count 5 -format end >> $report
report_checks -path_delay max -scenes func_slow -format full_clock_expanded -fields {fanout cap slew} -digits 3 >> $report
report_checks -path_delay min -scenes {func_fast shift_fast} -group_path_count 5 -format end >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
