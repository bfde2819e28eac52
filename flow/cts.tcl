# Clock trees of htp_core, SRAM clocks on the register tree, scan enable tree, timing repair

source flow/settings.tcl
set_thread_count $threads

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty $slow_lib
read_liberty $fast_lib
read_liberty $sram_lib
read_db $flow_dir/3_place.odb

# Modes and corners
foreach {mode sdc} [list func $func_sdc shift $shift_sdc] {
  read_sdc -mode $mode $sdc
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

# SRAM clock pins off the clock nets
# The tree builder would give the SRAMs a macro tree of their own and clock
# them far from their flops; they join the register tree after it is built.
# A pin behind its own port gate stays on the gate, the gate stands beside the
# pin, and the gate's clock input is taken off instead, to join the register
# tree one level above a leaf: on the trunk, the 24 gates and their delay
# cells made every branch 0.4 to 0.7 ns later on the routed trial.
set sram_clocks {}
set sram_gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  foreach pin $sram_clock_pins {
    set iterm [$inst findITerm $pin]
    set gate ""
    foreach driver [[$iterm getNet] getITerms] {
      if {[$driver isOutputSignal] && [string match *lclkp* [[[$driver getInst] getMaster] getName]]} {
        set gate [$driver getInst]
      }
    }
    if {$gate eq ""} {
      lappend sram_clocks $iterm [$iterm getNet]
      $iterm disconnect
      continue
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    $gate setLocation $pin_x $pin_y
    set gate_clock [$gate findITerm CLK]
    lappend sram_gates $gate_clock [$gate_clock getNet]
    $gate_clock disconnect
  }
}
puts "cts: [expr {[llength $sram_clocks] / 2}] SRAM clock pins and [expr {[llength $sram_gates] / 2}] SRAM port gates taken off for the tree"

# Clock trees
# core_clk gets a trunk of placed buffers, and the builder grows a tree below
# each of its taps, clock gates and region buffers; link_clk gets the
# builder's own tree.  The gated nets must be named, or they get no tree.
# Clusters up to 250 um across keep the tree of a region buffer to one or two
# levels.  The tree's nets get no non-default rule, which on sky130hd has
# stopped timing repair after the tree and global routing during repair.
source flow/clock_trunk.tcl
set tree_nets [list [[[$block findBTerm link_clk] getNet] getName]]
foreach net [concat $tap_nets $gate_nets] {
  lappend tree_nets [$net getName]
}
set tree_cluster_diameter 250.0
clock_tree_synthesis -clk_nets $tree_nets -buf_list $cts_buffers -root_buf $cts_root_buffer \
  -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $tree_cluster_diameter \
  -max_skew $cts_max_skew -apply_ndr none

# SRAM clock pins onto the nearest leaf net of their own clock's tree
# Leaves are the nets, reached from the clock's root through tree buffers only,
# that clock registers; a gated branch is never chosen.
proc tree_leaves {root} {
  set leaves {}
  set queue [list $root]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set clocks_registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {__clk(buf|inv)_} $master]} {
        lappend queue [[$inst findITerm X] getNet]
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![string match *lclkp* $master]} {
        set clocks_registers 1
      }
    }
    if {$clocks_registers} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc net_driver_center {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getLocation]
    }
  }
  return {}
}

foreach {iterm root} $sram_clocks {
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best $root
  set best_distance inf
  foreach leaf [tree_leaves $root] {
    lassign [net_driver_center $leaf] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  $iterm connect $best
  puts [format "cts: %s/%s on %s, driver %.0f um away" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
    [$best getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

# SRAM port gates onto the input net of the nearest leaf's buffer's parent
# The gate at sdlclkp_1 took 0.46 ns into its SRAM pin, 0.15 ns more than a
# leaf buffer, and hanging one level above a leaf it clocked its SRAM up to
# 0.16 ns after the registers of its tap: once the gated regions' branches came
# early (r37), these 24 pins were the latest of the routed tree, and the ECO
# stage's balance, which can delay them but not speed them up, spread from
# 0.46 to 0.94 ns in three rounds.  At sdlclkp_4 and two levels above a leaf,
# inside the tap's own tree but not on the trunk, the gate comes early and the
# balance gives it delay cells like any branch.
set sram_gate_levels 2
set sram_gate_master sky130_fd_sc_hd__sdlclkp_4
foreach {iterm root} $sram_gates {
  lassign [[$iterm getInst] getLocation] gate_x gate_y
  set best $root
  set best_distance inf
  foreach leaf [tree_leaves $root] {
    lassign [net_driver_center $leaf] x y
    set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set parent $best
  for {set level 0} {$level < $sram_gate_levels} {incr level} {
    set driver [$parent getFirstOutput]
    if {$driver eq "NULL" || [string match clk_trunk_* [[$driver getInst] getName]] ||
        ![regexp {__clk(buf|inv)_} [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      break
    }
    set parent [$input getNet]
  }
  [$iterm getInst] swapMaster [[ord::get_db] findMaster $sram_gate_master]
  $iterm connect $parent
  puts [format "cts: %s on %s above leaf %s, driver %.0f um away" [[$iterm getInst] getName] [$parent getName] \
    [$best getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

# Scan enable and test mode trees
# Released here, repair buffers them, and the SDC read below holds them again.
release_case_ports
estimate_parasitics -placement
repair_design

# Branches of the core_clk trunk balanced by delay cells on estimates, the
# SRAMs included; the builder balances each branch's own tree alone, and the
# ECO stage balances the branches again on the routed extraction.
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
choose_gate_nets
balance_branches 12

# The balanced tree is kept from resizing by later repair, whose new sizes
# would undo the balance.
foreach inst [core_clock_cells] {
  $inst setDoNotTouch 1
}

# Constraints again, now that the tree is built
# Port budgets follow the mean arrival at the registers from here on.
set ::clock_tree_built 1
foreach {mode sdc} [list func $func_sdc shift $shift_sdc] {
  read_sdc -mode $mode $sdc
  set_propagated_clock [all_clocks]
}
set_mode func
estimate_parasitics -placement

# Timing repair, setup then hold at every scene
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $cts_hold_margin

# Legalization
set_placement_padding -masters $spare_tie -left 1 -right 1
detailed_placement

# Branches balanced again after repair and legalization, which moved the
# latest branch by 0.06 to 0.16 ns
foreach inst [core_clock_cells] {
  $inst setDoNotTouch 0
}
balance_branches 4
set clock_cells [core_clock_cells]
foreach inst $clock_cells {
  $inst setDoNotTouch 1
}
puts "cts: [llength $clock_cells] cells in the core_clk tree"

optimize_mirroring
global_connect
check_placement -verbose

write_db $flow_dir/4_cts.odb

# Reports
file mkdir $flow_dir/reports
estimate_parasitics -placement
report_cts -out_file $flow_dir/reports/cts_tree.rpt
set report $flow_dir/reports/cts.rpt
report_clock_skew -scenes func_slow -digits 3 > $report
report_clock_latency -scenes func_slow -digits 3 >> $report
report_checks -path_delay max -scenes func_slow -group_path_count 3 -format end >> $report
report_checks -path_delay min -scenes {func_fast shift_fast} -group_path_count 3 -format end >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

set summary [open $flow_dir/reports/cts_summary.txt w]
puts $summary "instances [llength [$block getInsts]]"
foreach {scene mode corner} $scenes {
  puts $summary [clock_slack_line $scene max]
  puts $summary [clock_slack_line $scene min]
}
close $summary
