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

file mkdir $flow_dir/reports
file delete $flow_dir/reports/route_check.txt

# Modes and corners, behind the built tree
# Each SDC's messages go to a log of their own, where a name that matches nothing shows
set ::clock_tree_built 1
foreach {mode sdc} [list func $func_sdc shift $shift_sdc] {
  tee -file $flow_dir/reports/route_sdc_$mode.log [list read_sdc -mode $mode $sdc]
  set_propagated_clock [all_clocks]
}
foreach {scene mode corner} $scenes {
  define_scene $scene -mode $mode -liberty [list [set ${corner}_lib] $sram_lib]
}
set_mode func
source flow/layer_rc.tcl
source flow/detours.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $route_clock_layer_min-$clock_layer_max
# Tie cells keep a site free on each side in every legalization, repair's own too
set_placement_padding -masters $spare_tie -left 1 -right 1

# Global route
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set congestion_report $flow_dir/reports/congestion.rpt
global_route -allow_congestion -congestion_report_file $congestion_report

# Timing repair on the global routes
# Each round's reroute moves wires that the repair did not see, so a second
# round mends what the first one's reroute broke, and further rounds, with
# setup in hand, what is still short after the second (settings).
estimate_parasitics -global_routing
puts "route: at global route [clock_slack_line func_slow max]"
set round 0
set round_margin $setup_margin
while {1} {
  incr round
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $round_margin
  repair_timing -hold -hold_margin $route_hold_margin
  set_placement_padding -masters $spare_tie -left 1 -right 1
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  puts "route: after repair round $round [clock_slack_line func_slow max]"
  puts "route: after repair round $round [clock_slack_line func_fast min]"
  if {$round >= $route_repair_rounds ||
      ($round >= 2 && [sta::worst_slack -max -scene func_slow] >= 0.0)} {
    break
  }
  if {$round >= 2} {
    set round_margin $route_late_setup_margin
  }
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

set block [ord::get_db_block]

# Nets led round a crowded channel mouth (flow/detours.tcl)
# The congestion report stays that of the repair rounds.
file copy -force $congestion_report $congestion_report.rounds
if {[reroute_detours $drc_report route]} {
  set antennas_routed [check_antennas -report_file $flow_dir/reports/antenna.rpt]
  if {$antennas_routed > 0} {
    set antennas_routed [diode_round $drc_report $flow_dir/reports/antenna.rpt]
  }
}
file rename -force $congestion_report.rounds $congestion_report

write_db $flow_dir/5_route.odb
write_def $flow_dir/5_route.def
write_verilog $flow_dir/5_route.v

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

# Route checks
# make check-route fails CI on any FAIL line below.  Router violations and
# negative slack are PENDING instead where signoff/pending lists them, under
# sign-off's key or the project's own (route_drc, route_slack).
set pending_rows {}
if {[file exists signoff/pending]} {
  set channel [open signoff/pending]
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*([^#\s]\S*)} $line -> key]} {
      lappend pending_rows $key
    }
  }
  close $channel
}
set check_counts [dict create PASS 0 PENDING 0 FAIL 0]
set check_lines {}

proc route_result {check item ok text {keys {}}} {
  global check_counts check_lines pending_rows
  set verdict PASS
  if {!$ok} {
    set verdict FAIL
    foreach key $keys {
      foreach row $pending_rows {
        # A row of two parts covers every item of its check
        if {$verdict eq "FAIL" && ([string match $row $key] || \
            ([llength [split $row :]] == 2 && [string match $row:* $key]))} {
          set verdict PENDING
          append text " (signoff/pending: $row)"
        }
      }
    }
  }
  dict incr check_counts $verdict
  lappend check_lines "$verdict $check $item: $text"
}

proc first_names {names} {
  if {![llength $names]} {
    return ""
  }
  return ": [join [lrange $names 0 4] {, }]"
}

# SDC lines that match nothing or fail
foreach mode {func shift} {
  set channel [open $flow_dir/reports/route_sdc_$mode.log]
  set bad {}
  foreach line [split [read $channel] \n] {
    if {[regexp -nocase {not found|does nothing|matches nothing|no \w+ match} $line] || \
        [regexp {\mERROR\M} $line]} {
      lappend bad [string trim $line]
    }
  }
  close $channel
  route_result sdc $mode [expr {![llength $bad]}] "[llength $bad] SDC lines that match nothing or fail[first_names $bad]"
}

# Unconstrained endpoints and ports
# As in the final stage, a port or endpoint that check_setup names counts as
# bounded when a set_max_delay gives a path to or from it a finite slack.  Only
# the mode's own scenes are timed: the other mode's bound does not count.
foreach mode {func shift} {
  set_mode $mode
  set mode_scenes {}
  foreach {scene scene_mode corner} $scenes {
    if {$scene_mode eq $mode} {
      lappend mode_scenes $scene
    }
  }
  tee -variable gaps -quiet {check_setup -verbose}
  set kind ""
  set open {}
  set bounded 0
  foreach line [split $gaps \n] {
    if {[regexp {^Warning: There (?:are|is) \d+ (.*)\.$} $line -> heading]} {
      set kind gap
      if {[regexp {unconstrained endpoint} $heading]} {
        set kind endpoint
      } elseif {[regexp {input ports? missing} $heading]} {
        set kind input
      } elseif {[regexp {output ports? missing} $heading]} {
        set kind output
      } else {
        lappend open $heading
      }
      continue
    }
    if {![regexp {^\s+(\S.*)$} $line -> name]} {
      continue
    }
    set paths {}
    switch $kind {
      input {set paths [find_timing_paths -path_delay max -scenes $mode_scenes -from [get_ports -quiet $name]]}
      output {set paths [find_timing_paths -path_delay max -scenes $mode_scenes -to [get_ports -quiet $name]]}
      endpoint {
        set pin [sta::find_pin $name]
        if {$pin eq "NULL" || $pin eq ""} {
          set pin [get_ports -quiet $name]
        }
        set paths [find_timing_paths -path_delay max -scenes $mode_scenes -to $pin]
      }
    }
    set slack [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : ""}]
    if {[string is double -strict $slack] && abs($slack) < 1e9} {
      incr bounded
    } else {
      lappend open "$kind $name"
    }
  }
  route_result constrained $mode [expr {![llength $open]}] \
    "[llength $open] gaps that check_setup reports[first_names $open]; $bounded bounded by set_max_delay"
}
set_mode func

# Macros
set die [$block getDieArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set faults [dict create placed {} inside {} grid {} overlap {}]
set index 0
foreach inst $macros {
  incr index
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {PLACED LOCKED FIRM COVER}} {
    dict lappend faults placed "[$inst getName] [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    dict lappend faults inside [$inst getName]
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    dict lappend faults grid [$inst getName]
  }
  foreach other [lrange $macros $index end] {
    set next [$other getBBox]
    if {[$box xMin] < [$next xMax] && [$next xMin] < [$box xMax] && [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
      dict lappend faults overlap "[$inst getName]/[$other getName]"
    }
  }
}
route_result macros count [expr {[llength $macros] > 0}] "[llength $macros] macros"
set fault_texts {
  placed "macros not placed" inside "macros outside the die" grid "macros off the manufacturing grid"
  overlap "pairs of macros that overlap"
}
dict for {item names} $faults {
  route_result macros $item [expr {![llength $names]}] "[llength $names] [dict get $fault_texts $item][first_names $names]"
}
# Fill does not keep the tie cells' padding, so the decaps beside them would
# count as padding failures.  The padding is taken off first, as in the final
# stage, whose fresh session never sets it.
set_placement_padding -masters $spare_tie -left 0 -right 0
set placement_report $flow_dir/reports/route_placement.rpt
file delete $placement_report
set placement legal
if {[catch {check_placement -verbose -report_file_name $placement_report} message]} {
  set placement "illegal: $message"
}
route_result macros legal [expr {$placement eq "legal"}] "check_placement: $placement"

# Supplies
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
route_result supply pins [expr {![llength $unconnected]}] \
  "[llength $unconnected] supply pins on no supply net[first_names $unconnected]"
foreach net_name [list $power_net $ground_net] {
  set grid_report $flow_dir/reports/route_grid_$net_name.rpt
  file delete $grid_report
  set state connected
  if {[catch {check_power_grid -net $net_name -error_file $grid_report} message]} {
    set state "broken: $message"
  }
  route_result supply $net_name [expr {$state eq "connected"}] "check_power_grid: $state"
}

# Signal nets without wires
set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getITermCount] + [$net getBTermCount] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
route_result routing unrouted [expr {![llength $unrouted]}] \
  "[llength $unrouted] signal nets without wires[first_names $unrouted]"

# Router violations
if {[file exists $drc_report]} {
  set channel [open $drc_report]
  set markers [regexp -all -line {^\s*violation type} [read $channel]]
  close $channel
  route_result drc router [expr {$markers == 0}] "$markers violations left by detailed routing" \
    [list htp_core:routing:router route_drc]
} else {
  route_result drc router 0 "detailed routing wrote no $drc_report"
}

# Slack on the routed extraction
foreach {scene mode corner} $scenes {
  foreach {kind delay} {setup max hold min} {
    set worst [sta::worst_slack -$delay -scene $scene]
    set item $kind/$mode/$corner
    route_result slack $item [expr {$worst >= 0}] [format "worst slack %.3f ns" $worst] \
      [list htp_core:slack:$item route_slack]
  }
}

set channel [open $flow_dir/reports/route_check.txt w]
puts $channel "# Route checks of $design, written by flow/route.tcl"
puts $channel [join $check_lines \n]
puts $channel "[dict get $check_counts PASS] passed, [dict get $check_counts PENDING] pending,\
  [dict get $check_counts FAIL] failed"
close $channel
puts [exec cat $flow_dir/reports/route_check.txt]
