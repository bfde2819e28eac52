# Electrical clean-up of the routed htp_core: slew, capacitance and fanout repair on extracted wires, local reroute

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
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $route_clock_layer_min-$clock_layer_max
# Tie cells keep a site free on each side in every legalization, repair's own too
set_placement_padding -masters $spare_tie -left 1 -right 1
set block [ord::get_db_block]
file mkdir $flow_dir/reports

# Extracted parasitics
# Slow scenes take the kit's maximum RC rules and fast scenes its minimum ones.
proc read_extraction {stem} {
  global flow_dir rc_rules_max rc_rules_min scenes
  extract_parasitics -ext_model_file $rc_rules_max
  write_spef $flow_dir/$stem.max.spef
  extract_parasitics -ext_model_file $rc_rules_min
  write_spef $flow_dir/$stem.min.spef
  foreach {scene mode corner} $scenes {
    read_spef -corner $scene $flow_dir/$stem.[expr {$corner eq "slow" ? "max" : "min"}].spef
  }
}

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

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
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

proc drc_markers {report} {
  if {![file exists $report]} {
    return 0
  }
  set channel [open $report]
  set markers [regexp -all -line {^\s*violation type} [read $channel]]
  close $channel
  return $markers
}

# The routed database as it stands is the first result
# A round's database replaces the kept one only if it has fewer limit
# violations, no router violation or antenna, and no negative slack.
write_db $flow_dir/5_eco.odb
write_def $flow_dir/5_eco.def
read_extraction 5_eco_before
lassign [limit_line "before"] line violations
set summary_lines [list $line]
release_case_ports
report_check_types -max_slew -max_capacitance -max_fanout -violators > $flow_dir/reports/eco_before.rpt
hold_case_ports
file copy -force $flow_dir/reports/eco_before.rpt $flow_dir/reports/eco_after.rpt
set drc_report $flow_dir/reports/route_drc.rpt
set markers [drc_markers $drc_report]
set antennas [check_antennas -report_file $flow_dir/reports/eco_antenna.rpt]
set slack [worst_scene_slack]
set kept [list $violations $markers $antennas $slack 0]
foreach stale [glob -nocomplain $flow_dir/reports/eco_drc*.rpt $flow_dir/reports/eco_antenna_round*.rpt] {
  file delete $stale
}

# Buffers and inverters of the scan-enable and test-mode trees, found from their ports
proc case_tree_cells {block} {
  set found {}
  set seen [dict create]
  set nets {}
  foreach port $::case_ports {
    lappend nets [[$block findBTerm $port] getNet]
  }
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set name [$inst getName]
      if {[dict exists $seen $name] || ![regexp {__(clk)?(buf|inv)_[0-9]+$} [[$inst getMaster] getName]]} {
        continue
      }
      dict set seen $name 1
      lappend found $inst
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend nets [$out getNet]
        }
      }
    }
  }
  return $found
}

# One drive strength up, where the kit has it
proc stronger_master {name} {
  set sizes {1 2 4 6 8 12 16}
  if {![regexp {^(.*_)([0-9]+)$} $name -> stem size]} {
    return ""
  }
  foreach next [lrange $sizes [expr {[lsearch $sizes $size] + 1}] end] {
    if {[[ord::get_db] findMaster $stem$next] ne "NULL"} {
      return $stem$next
    }
  }
  return ""
}

# Worst slew at the loads of a cell's output, by the current parasitics
proc load_slew {inst} {
  set worst 0.0
  foreach out [$inst getITerms] {
    if {![$out isOutputSignal] || [$out getNet] eq "NULL"} {
      continue
    }
    foreach iterm [[$out getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        if {[llength $pin]} {
          set worst [expr {max($worst, [get_property $pin slew_max])}]
        }
      }
    }
  }
  return $worst
}

# Repair rounds, each judged on the extraction of its own routes
# New wires can take detours that the repair's estimate did not foresee, so a
# round that leaves violations or negative slack is followed by another one on
# the extracted wires, whether or not it was kept.
set changed_cells 0
set rerouted 0
set round 0
set current_violations $violations
set current_slack $slack
while {($current_violations > 0 || $current_slack < 0) && $round < $eco_rounds} {
  incr round

  # Cells and net pins before the repair
  # Fillers come out first so that new and resized cells find room.
  remove_fillers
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

  # Scan-enable and test-mode trees
  # Sign-off's extraction reads about 12% more resistance and capacitance than
  # the flow's on these long nets (r05: 1.405 ns here, 1.54 ns there), so a
  # tree buffer whose loads see more than this share of the limit goes one
  # drive strength up, judged on the extracted wires of the round before.  Both
  # ports are constant in both modes, so no timed path changes.
  release_case_ports
  set sized 0
  foreach inst [case_tree_cells $block] {
    if {![$inst isDoNotTouch] && [load_slew $inst] > $eco_case_tree_slew} {
      set master [stronger_master [[$inst getMaster] getName]]
      if {$master ne ""} {
        replace_cell [$inst getName] $master
        incr sized
      }
    }
  }
  hold_case_ports
  puts "eco: round $round, $sized scan-enable and test-mode tree cells sized up"

  # Repair
  # The margins cover the difference between the estimate of the new wires and
  # their extraction once routed.  Setup and hold are mended in the same
  # session, since new buffers on long nets can slow a path that met its clock.
  global_route -start_incremental
  release_case_ports
  repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
  hold_case_ports
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $route_hold_margin

  # Legalization of new and resized cells only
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
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq \
        [list [[$inst getMaster] getName] [$inst getLocation]]} {
      continue
    }
    incr changed_cells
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
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
  puts "eco: round $round, [dict size $touched] nets touched"
  global_route -end_incremental -allow_congestion

  # Antennas of the new routes, then fill and detailed route
  repair_antennas $diode_cell -ratio_margin $antenna_ratio_margin
  filler_placement $fill_cells
  global_connect
  set round_drc $flow_dir/reports/eco_drc_round$round.rpt
  detailed_route -output_drc $round_drc -droute_end_iter $route_iterations

  # Antennas left on the detailed routes
  set round_antennas [check_antennas -report_file $flow_dir/reports/eco_antenna_round$round.rpt]
  if {$round_antennas > 0} {
    set round_antennas [diode_round $round_drc $flow_dir/reports/eco_antenna_round$round.rpt]
  }

  # Judgement of the round
  # Extraction drops the router's patches, so the round's database is written first.
  write_db $flow_dir/5_eco_round.odb
  write_def $flow_dir/5_eco_round.def
  read_extraction 5_eco
  lassign [limit_line "round $round"] line round_violations
  set round_markers [drc_markers $round_drc]
  set round_slack [worst_scene_slack]
  lappend summary_lines [format "%s  router %d  antennas %d  worst_slack %.3f" $line $round_markers $round_antennas $round_slack]
  set current_violations $round_violations
  set current_slack $round_slack
  if {$round_violations >= $violations || $round_markers > 0 || $round_antennas > 0 || $round_slack < 0} {
    continue
  }
  set violations $round_violations
  set kept [list $violations $round_markers $round_antennas $round_slack $round]
  set drc_report $flow_dir/reports/eco_drc.rpt
  file copy -force $round_drc $drc_report
  file copy -force $flow_dir/reports/eco_antenna_round$round.rpt $flow_dir/reports/eco_antenna.rpt
  release_case_ports
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $flow_dir/reports/eco_after.rpt
  hold_case_ports
  file rename -force $flow_dir/5_eco_round.odb $flow_dir/5_eco.odb
  file rename -force $flow_dir/5_eco_round.def $flow_dir/5_eco.def
}

# Result, of the database that was kept
lassign $kept violations markers antennas slack kept_round
set summary [open $flow_dir/reports/eco_summary.txt w]
puts $summary "rounds $round"
puts $summary "kept_round $kept_round"
puts $summary "cells_changed_all_rounds $changed_cells"
puts $summary "nets_rerouted_all_rounds $rerouted"
puts $summary "drc_report $drc_report"
puts $summary "detailed_route_violations $markers"
puts $summary "antennas_routed $antennas"
puts $summary "limit_violations_left $violations"
foreach line $summary_lines {
  puts $summary $line
}
puts $summary [format "worst_slack %.3f" $slack]
close $summary
puts [exec cat $flow_dir/reports/eco_summary.txt]
