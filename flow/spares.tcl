# Spare-cell groups of htp_core on a grid over the standard-cell area, sourced after global placement
# Each group has two scan flops on the core clock root (chained later by the scan
# stitch), a tie cell, and sets of logic cells whose inputs are all tied low.  The
# sets per group are chosen so that spares make up the planned share of all
# instances, with a margin for the buffers that repair and the clock tree add.

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set row_site [[lindex [$block getRows] 0] getSite]
set row_height [expr {[$row_site getHeight] / double($dbu)}]
set site_width [expr {[$row_site getWidth] / double($dbu)}]

# Areas that take no group: SRAMs with halos, keep-out
set blocked {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    set box [$inst getBBox]
    lappend blocked [list \
      [expr {[$box xMin] / double($dbu) - $macro_halo}] [expr {[$box yMin] / double($dbu) - $macro_halo}] \
      [expr {[$box xMax] / double($dbu) + $macro_halo}] [expr {[$box yMax] / double($dbu) + $macro_halo}]]
  }
}
lappend blocked [list 0 [expr {$die_height - $keepout_size}] $keepout_size $die_height]

# Group size from the instance count
set set_width 0.0
foreach name [concat $spare_logic] {
  set set_width [expr {$set_width + [[[ord::get_db] findMaster $name] getWidth] / double($dbu)}]
}
set flop_width [expr {[[[ord::get_db] findMaster $spare_flop] getWidth] / double($dbu)}]
set group_rows 4
set spare_margin 1.25

set points {}
for {set x [expr {$core_x0 + $spare_pitch / 2}]} {$x < $core_x1} {set x [expr {$x + $spare_pitch}]} {
  for {set y [expr {$core_y0 + $spare_pitch / 2}]} {$y < $core_y1} {set y [expr {$y + $spare_pitch}]} {
    lappend points [list $x $y]
  }
}
set instances [llength [$block getInsts]]
set needed [expr {ceil($spare_fraction * $spare_margin * $instances / (1 - $spare_fraction * $spare_margin))}]

# Candidate footprint test
proc group_fits {x y half_width half_height} {
  if {$x - $half_width < $::core_x0 || $x + $half_width > $::core_x1 ||
      $y - $half_height < $::core_y0 || $y + $half_height > $::core_y1} {
    return 0
  }
  foreach box $::blocked {
    lassign $box bx0 by0 bx1 by1
    if {$x + $half_width > $bx0 && $x - $half_width < $bx1 && $y + $half_height > $by0 && $y - $half_height < $by1} {
      return 0
    }
  }
  return 1
}

# Sets per group, grown until the groups that fit reach the count
set logic_count [llength $spare_logic]
for {set sets 1} {$sets <= 20} {incr sets} {
  set row_length [expr {(2 * $flop_width + $sets * $set_width + 2) / $group_rows + 2}]
  set half_width [expr {$row_length / 2}]
  set half_height [expr {$group_rows * $row_height / 2}]
  set sites {}
  foreach point $points {
    if {[group_fits {*}$point $half_width $half_height]} {
      lappend sites $point
    }
  }
  set total [expr {[llength $sites] * (3 + $sets * $logic_count)}]
  if {$total >= $needed} {
    break
  }
}
puts [format "spares: %d groups of %d cells (%d logic sets) at %.0f um pitch, %d spare cells for %d instances" \
  [llength $sites] [expr {3 + $sets * $logic_count}] $sets $spare_pitch $total $instances]

# Groups
set clock_net [$block findNet core_clk]
if {$clock_net eq "NULL"} {
  error "spares: no net core_clk for the spare flops"
}
set logic_cells {}
set tie_nets {}
foreach point $sites {
  lassign $point px py
  set column [expr {int(($px - $core_x0) / $spare_pitch)}]
  set row [expr {int(($py - $core_y0) / $spare_pitch)}]
  set prefix [format "spare_%02d_%02d" $column $row]

  set tie [odb::dbInst_create $block [[ord::get_db] findMaster $spare_tie] ${prefix}_tie]
  set tie_net [odb::dbNet_create $block ${prefix}_tie_low]
  [$tie findITerm LO] connect $tie_net
  lappend logic_cells ${prefix}_tie
  lappend tie_nets ${prefix}_tie_low

  set members [list $tie]
  foreach index {0 1} {
    set flop [odb::dbInst_create $block [[ord::get_db] findMaster $spare_flop] ${prefix}_flop_$index]
    [$flop findITerm CLK] connect $clock_net
    [$flop findITerm D] connect $tie_net
    lappend members $flop
  }
  for {set copy 0} {$copy < $sets} {incr copy} {
    foreach master_name $spare_logic {
      set kind [regsub {^sky130_fd_sc_hd__} $master_name {}]
      set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] ${prefix}_${kind}_$copy]
      foreach iterm [$cell getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
          $iterm connect $tie_net
        }
      }
      lappend members $cell
      lappend logic_cells ${prefix}_${kind}_$copy
    }
  }

  # Rows of the group, centred on the grid point; detailed placement legalizes them
  set y [expr {$core_y0 + floor(($py - $half_height - $core_y0) / $row_height) * $row_height}]
  set x_start [expr {$core_x0 + floor(($px - $half_width - $core_x0) / $site_width) * $site_width}]
  set x $x_start
  foreach member $members {
    set width [expr {[[$member getMaster] getWidth] / double($dbu)}]
    if {$x + $width > $px + $half_width} {
      set x $x_start
      set y [expr {$y + $row_height}]
    }
    $member setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $member setPlacementStatus PLACED
    set x [expr {$x + $width}]
  }
}
global_connect

# Logic spares and ties stay as built; the spare flops stay free for the clock tree
set_dont_touch [get_cells $logic_cells]
set_dont_touch [get_nets $tie_nets]
