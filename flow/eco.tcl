# Electrical clean-up of the routed htp_core: one repair round on sign-off's extraction, local reroute

source flow/settings.tcl
set_thread_count $threads

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty $slow_lib
read_liberty $fast_lib
read_liberty $sram_lib
read_db $flow_dir/5_route.odb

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
set block [ord::get_db_block]
file mkdir $flow_dir/reports $flow_dir/logs

source flow/extraction.tcl
source flow/detours.tcl

# Slew, capacitance and fanout violations of each scene, as one line and a total
proc limit_line {label} {
  global scenes
  set line $label
  set total 0
  release_case_ports
  foreach {scene mode corner} $scenes {
    foreach {kind option} {slew -max_slew capacitance -max_capacitance fanout -max_fanout} {
      tee -variable text -quiet [list report_check_types $option -violators -scenes $scene]
      set count [regexp -all {VIOLATED} $text]
      append line [format "  %s_%s %d" $scene $kind $count]
      incr total $count
    }
  }
  hold_case_ports
  return [list $line $total]
}

# Input pins that repair leaves over their slew limit
# A wire that the router took on a long detour round a crowded channel mouth
# kept its load over the limit through five rounds (r23's trial B and its
# release run: a buf_12 driving a buf_2 through 2,458 um of wire for a
# 220 um span, 1.504 ns at sign-off).  Buffers halfway along took detours of
# their own, so the pin gets a buffer beside the driver instead, whose wire
# to the pin is routed twice as wide at twice the spacing, at half the
# resistance.
set slew_mend_buffer sky130_fd_sc_hd__buf_8
create_ndr -name slew_mend_wide -width {met1:met4 *2} -spacing {met1:met4 *2}
proc mend_slews {} {
  global scenes block slew_mend_buffer
  set done {}
  release_case_ports
  foreach {scene mode corner} $scenes {
    tee -variable text -quiet [list report_check_types -max_slew -violators -scenes $scene]
    foreach {line pin} [regexp -all -inline -line {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $text] {
      if {[dict exists $done $pin]} {
        continue
      }
      dict set done $pin 1
      set split [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
      if {$inst eq "NULL"} {
        puts "eco: slew mend: $pin is no cell pin, left to repair"
        continue
      }
      set load [$inst findITerm [string range $pin [expr {$split + 1}] end]]
      if {$load eq "NULL" || ![$load isInputSignal] || [$load getNet] eq "NULL"} {
        puts "eco: slew mend: $pin is no input on a net, left to repair"
        continue
      }
      set driver ""
      foreach iterm [[$load getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        }
      }
      if {$driver eq ""} {
        puts "eco: slew mend: $pin has no cell driver, left to repair"
        continue
      }
      lassign [$driver getAvgXY] found x y
      set dbu [$block getDbUnitsPerMicron]
      set buffer [insert_buffer -buffer_cell $slew_mend_buffer -load_pins [get_pins $pin] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name slew_mend -net_name slew_mend_net]
      set net [[$block findInst [get_full_name $buffer]] findITerm X]
      assign_ndr -ndr slew_mend_wide -net [[$net getNet] getName]
      puts [format "eco: slew mend: %s gets a %s beside its driver and a wide wire %s" $pin $slew_mend_buffer \
        [[$net getNet] getName]]
    }
  }
  hold_case_ports
  return [dict size $done]
}

# Worst setup and hold slack over every scene
proc worst_scene_slack {} {
  global scenes
  set worst inf
  foreach {scene mode corner} $scenes {
    foreach delay {max min} {
      set worst [expr {min($worst, [sta::worst_slack -$delay -scene $scene])}]
    }
  }
  return $worst
}

# Worst slack of each scene and clock, in the routing stage's format
proc write_slack {path} {
  global scenes
  set channel [open $path w]
  foreach {scene mode corner} $scenes {
    puts $channel [clock_slack_line $scene max]
    puts $channel [clock_slack_line $scene min]
  }
  close $channel
}

proc drc_markers {report} {
  if {![file exists $report]} {
    error "router report $report is missing"
  }
  set channel [open $report]
  set markers [regexp -all -line {^\s*violation type} [read $channel]]
  close $channel
  return $markers
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}

# The routed database as it stands is the first result
foreach stale [glob -nocomplain $flow_dir/reports/eco_drc*.rpt $flow_dir/reports/eco_antenna_round.rpt \
    $flow_dir/logs/5_eco_extraction.log] {
  file delete $stale
}
write_db $flow_dir/5_eco.odb
write_def $flow_dir/5_eco.def
read_extraction $flow_dir/5_eco.def $flow_dir/5_eco_before
lassign [limit_line "before"] line violations
set summary_lines [list $line]
release_case_ports
report_check_types -max_slew -max_capacitance -max_fanout -violators > $flow_dir/reports/eco_before.rpt
hold_case_ports
file copy -force $flow_dir/reports/eco_before.rpt $flow_dir/reports/eco_after.rpt
write_slack $flow_dir/reports/eco_slack_before.txt
set drc_report $flow_dir/reports/route_drc.rpt
set markers [drc_markers $drc_report]
set antennas [check_antennas -report_file $flow_dir/reports/eco_antenna.rpt]
set slack [worst_scene_slack]

# Cells and net pins before a round's edits
# Fill comes out first so that new and resized cells find room.
# remove_fillers keeps the decaps that fill placed, which are no spacers.
proc round_start {} {
  global cells_before pins_before block
  remove_fillers
  foreach inst [$block getInsts] {
    if {[string match FILLER_* [$inst getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  set cells_before [dict create]
  foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  set pins_before [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set pins_before [$net getName] [net_pins $net]
    }
  }
  global_route -start_incremental
}

# The rest of a round after its edits: legalization of new and resized cells
# only, new wires for the nets whose pins changed or moved, antenna repair,
# fill and detailed route, then the round's database written and extracted.
# Returns the cells changed, the nets rerouted, the router's markers and the
# antennas left.
proc round_finish {label} {
  global cells_before pins_before block spare_tie fill_cells route_iterations flow_dir
  global diode_cell antenna_ratio_margin
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells_before $name]} {
      continue
    }
    if {[lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set_placement_padding -masters $spare_tie -left 1 -right 1
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # The legality check runs on the cells' own outlines; the final check
  # counts tie cells that abut another cell.
  set_placement_padding -masters $spare_tie -left 0 -right 0
  check_placement
  set_placement_padding -masters $spare_tie -left 1 -right 1

  # Wires of the nets whose pins changed or moved
  # Their old wires no longer reach the pins; the router lays them again.
  set changed 0
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq \
        [list [[$inst getMaster] getName] [$inst getLocation]]} {
      continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] 1
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
      dict set touched $name 1
    }
  }
  set rerouted 0
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
  puts "eco: $label, $changed cells changed, [dict size $touched] nets touched"
  global_route -end_incremental -allow_congestion

  # Antennas of the new routes, then fill and detailed route
  repair_antennas $diode_cell -ratio_margin $antenna_ratio_margin
  filler_placement $fill_cells
  global_connect
  set round_drc $flow_dir/reports/eco_drc_round.rpt
  detailed_route -output_drc $round_drc -droute_end_iter $route_iterations
  reroute_detours $round_drc "eco: $label"

  # Antennas left on the detailed routes
  set round_antenna_report $flow_dir/reports/eco_antenna_round.rpt
  set round_antennas [check_antennas -report_file $round_antenna_report]
  if {$round_antennas > 0} {
    set round_antennas [diode_round $round_drc $round_antenna_report]
  }

  # Extraction drops the router's patches, so the round's database is written first.
  write_db $flow_dir/5_eco_round.odb
  write_def $flow_dir/5_eco_round.def
  read_extraction $flow_dir/5_eco_round.def $flow_dir/5_eco_round
  return [list $changed $rerouted [drc_markers $round_drc] $round_antennas]
}

# The round's database becomes the stage's result
proc round_keep {} {
  global flow_dir drc_report
  set drc_report $flow_dir/reports/eco_drc.rpt
  file copy -force $flow_dir/reports/eco_drc_round.rpt $drc_report
  file copy -force $flow_dir/reports/eco_antenna_round.rpt $flow_dir/reports/eco_antenna.rpt
  file copy -force $flow_dir/reports/eco_slack_round.txt $flow_dir/reports/eco_slack_after.txt
  release_case_ports
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $flow_dir/reports/eco_after.rpt
  hold_case_ports
  file rename -force $flow_dir/5_eco_round.odb $flow_dir/5_eco.odb
  file rename -force $flow_dir/5_eco_round.def $flow_dir/5_eco.def
}

file copy -force $flow_dir/reports/eco_slack_before.txt $flow_dir/reports/eco_slack_after.txt
set kept_rounds 0
set changed_cells 0
set rerouted 0

# Balance of the core_clk trunk's branches on the extraction
# A tree with a designed trunk gets one round of delay cells fitted on the
# routed wires (flow/clock_balance.tcl); the stock tree has no branches and
# skips it.  The round must leave the router and antennas clean, and is kept
# whatever it does to slack, which the repair rounds mend.
source flow/clock_targets.tcl
source flow/clock_balance.tcl
set balance_lines {}
proc balance_extracted {label} {
  global flow_dir balance_lines summary_lines
  set extracted [balance_measure [balance_branches_of_tree]]
  balance_write_branches $flow_dir/reports/clock_branches_$label.txt $extracted
  lappend balance_lines "$label extracted: [balance_spread $extracted]"
  puts "clock balance: $label extracted: [balance_spread $extracted]"
  return $extracted
}
proc balance_round {label lines} {
  global balance_lines summary_lines changed_cells rerouted violations markers antennas slack flow_dir
  foreach line $lines {
    puts "clock balance: $line"
    lappend balance_lines $line
  }
  lassign [round_finish "clock balance $label"] round_changed round_rerouted round_markers round_antennas
  set extracted [balance_extracted $label]
  lassign [limit_line "clock balance $label"] line round_violations
  write_slack $flow_dir/reports/eco_slack_round.txt
  set round_slack [worst_scene_slack]
  lappend summary_lines [format "%s  router %d  antennas %d  worst_slack %.3f" $line $round_markers $round_antennas $round_slack]
  if {$round_markers > 0 || $round_antennas > 0} {
    error "eco: clock balance round $label left $round_markers router markers and $round_antennas antennas"
  }
  incr changed_cells $round_changed
  incr rerouted $round_rerouted
  set violations $round_violations
  set markers $round_markers
  set antennas $round_antennas
  set slack $round_slack
  round_keep
  return [list $extracted]
}
if {[llength [balance_branches_of_tree]]} {
  set extracted [balance_extracted before]
  for {set pass 1} {$pass <= $clock_balance_passes && ![balance_met $extracted]} {incr pass} {
    round_start
    lassign [balance_round p$pass [balance_round_extracted p$pass [expr {$pass == $clock_balance_passes}]]] extracted
  }
  lappend balance_lines [expr {[balance_met $extracted] ? "targets met with the final stage's allowance" : \
    "targets not met after $clock_balance_passes rounds"}]
}

# The best database so far, by the repair rounds' rule: fewer limit
# violations and no more negative slack than the best, or less negative slack
proc round_beats_best {} {
  global violations slack best
  lassign $best best_violations best_slack
  return [expr {$violations <= $best_violations && min($slack, 0.0) >= min($best_slack, 0.0)}]
}
set best_files {5_eco.odb 5_eco.def reports/eco_drc.rpt reports/eco_antenna.rpt reports/eco_slack_after.txt reports/eco_after.rpt}
proc round_save_best {} {
  global flow_dir best best_files violations slack markers antennas kept_rounds changed_cells rerouted drc_report
  foreach file $best_files {
    if {[file exists $flow_dir/$file]} {
      file copy -force $flow_dir/$file $flow_dir/$file.best
    }
  }
  set best [list $violations $slack $markers $antennas $kept_rounds $changed_cells $rerouted $drc_report]
}
proc round_restore_best {} {
  global flow_dir best best_files violations slack markers antennas kept_rounds changed_cells rerouted drc_report
  global summary_lines
  lassign $best best_violations best_slack
  if {$best_violations != $violations || $best_slack != $slack} {
    foreach file $best_files {
      if {[file exists $flow_dir/$file.best]} {
        file rename -force $flow_dir/$file.best $flow_dir/$file
      }
    }
    lassign $best violations slack markers antennas kept_rounds changed_cells rerouted drc_report
    lappend summary_lines "rounds on trial not kept: the stage ends on the database after round $kept_rounds"
  }
  foreach file $best_files {
    file delete $flow_dir/$file.best
  }
}
round_save_best

# Repair rounds
# Each round repairs on the parasitics of the last kept database, so a second
# round mends the wires that the first one's new buffers got once routed.  A
# round that is not kept ends the stage on the database before it.
for {set round 1} {$round <= $eco_rounds && ($violations > 0 || $slack < 0.0)} {incr round} {
  round_start

  # Repair on the extracted wires
  # Nets that repair leaves alone keep sign-off's parasitics; new and changed
  # nets get the estimates of their incremental global routes, and the margins
  # cover the difference to their extraction once routed.  Setup and hold are
  # mended in the same session, since new buffers on long nets can slow a path
  # that met its clock.
  release_case_ports
  repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
  hold_case_ports
  mend_slews
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $route_hold_margin

  lassign [round_finish "round $round"] round_changed round_rerouted round_markers round_antennas

  # Judgement of the round
  # The round is kept if the router and antennas are clean, neither the
  # limit violations nor the negative slack grow, and one of them shrinks.
  lassign [limit_line "round $round"] line round_violations
  write_slack $flow_dir/reports/eco_slack_round.txt
  set round_slack [worst_scene_slack]
  lappend summary_lines [format "%s  router %d  antennas %d  worst_slack %.3f" $line $round_markers $round_antennas $round_slack]
  set clean [expr {$round_markers == 0 && $round_antennas == 0}]
  set no_worse [expr {$round_violations <= $violations && min($round_slack, 0.0) >= min($slack, 0.0)}]
  set better [expr {$round_violations < $violations || min($round_slack, 0.0) > min($slack, 0.0)}]
  # A round that leaves no more limit violations but loses slack, most often
  # on a repair buffer whose routed wire took a detour (r19: a buf_2 at
  # 0.39 pF on the turn buffer's way to the packet FIFO), or that only trades
  # one miss for another, is kept on trial while rounds remain, since the
  # next round repairs on those wires' extraction; the stage ends on the best
  # database that the rule above accepted.
  set trial [expr {$round_violations <= $violations && $round < $eco_rounds}]
  if {$clean && (($no_worse && $better) || $trial)} {
    incr kept_rounds
    incr changed_cells $round_changed
    incr rerouted $round_rerouted
    set violations $round_violations
    set markers $round_markers
    set antennas $round_antennas
    set slack $round_slack
    round_keep
    if {$no_worse && $better || [round_beats_best]} {
      round_save_best
    }
  } else {
    break
  }
}
round_restore_best

# Result, of the database that was kept
set summary [open $flow_dir/reports/eco_summary.txt w]
foreach line $balance_lines {
  puts $summary "clock_balance $line"
}
puts $summary "kept_rounds $kept_rounds"
puts $summary "cells_changed $changed_cells"
puts $summary "nets_rerouted $rerouted"
puts $summary "drc_report $drc_report"
puts $summary "detailed_route_violations $markers"
puts $summary "antennas_routed $antennas"
puts $summary "limit_violations_left $violations"
foreach line $summary_lines {
  puts $summary $line
}
puts $summary [format "worst_slack %.3f" $slack]
set channel [open $flow_dir/reports/eco_slack_after.txt]
puts -nonewline $summary [read $channel]
close $channel
close $summary
puts [exec cat $flow_dir/reports/eco_summary.txt]
