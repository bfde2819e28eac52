# Spare-cell groups of htp_core on a grid over the standard-cell area and along the SRAM channels, sourced after global placement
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

# Candidate points: the grid, and the middle line of every channel of the SRAM
# field, where grid points rarely fall clear of the halos.  Each channel gets
# points at no more than the pitch along its length.
set points {}
for {set x [expr {$core_x0 + $spare_pitch / 2}]} {$x < $core_x1} {set x [expr {$x + $spare_pitch}]} {
  for {set y [expr {$core_y0 + $spare_pitch / 2}]} {$y < $core_y1} {set y [expr {$y + $spare_pitch}]} {
    lappend points [list $x $y grid]
  }
}

set macro_x {}
set macro_y {}
foreach box [lrange $blocked 0 end-1] {
  lassign $box bx0 by0 bx1 by1
  if {[lsearch -real $macro_x $bx0] < 0} {
    lappend macro_x $bx0
  }
  if {[lsearch -real $macro_y $by0] < 0} {
    lappend macro_y $by0
  }
}
set macro_x [lsort -real $macro_x]
set macro_y [lsort -real $macro_y]
set halo_width [expr {[lindex [lindex $blocked 0] 2] - [lindex [lindex $blocked 0] 0]}]
set halo_height [expr {[lindex [lindex $blocked 0] 3] - [lindex [lindex $blocked 0] 1]}]
set field_x0 [lindex $macro_x 0]
set field_y0 [lindex $macro_y 0]
set field_y1 [expr {[lindex $macro_y end] + $halo_height}]

proc channel_points {x0 y0 x1 y1} {
  set points {}
  if {$x1 - $x0 >= $y1 - $y0} {
    set count [expr {int(ceil(($x1 - $x0) / $::spare_pitch))}]
    set step [expr {($x1 - $x0) / $count}]
    for {set index 0} {$index < $count} {incr index} {
      lappend points [list [expr {$x0 + ($index + 0.5) * $step}] [expr {($y0 + $y1) / 2}] channel]
    }
  } else {
    set count [expr {int(ceil(($y1 - $y0) / $::spare_pitch))}]
    set step [expr {($y1 - $y0) / $count}]
    for {set index 0} {$index < $count} {incr index} {
      lappend points [list [expr {($x0 + $x1) / 2}] [expr {$y0 + ($index + 0.5) * $step}] channel]
    }
  }
  return $points
}

# Row channels and the north channel, then the column channels and the east one
set bottoms [concat $macro_y [list [expr {$core_y1 + $halo_height / 2}]]]
for {set row 0} {$row < [llength $macro_y]} {incr row} {
  set y0 [expr {[lindex $macro_y $row] + $halo_height}]
  set y1 [lindex $bottoms [expr {$row + 1}]]
  set y1 [expr {min($y1, $core_y1)}]
  if {$y1 - $y0 > 0} {
    lappend points {*}[channel_points $field_x0 $y0 $core_x1 $y1]
  }
}
set lefts [concat $macro_x [list [expr {$core_x1 + $halo_width / 2}]]]
for {set column 0} {$column < [llength $macro_x]} {incr column} {
  set x0 [expr {[lindex $macro_x $column] + $halo_width}]
  set x1 [expr {min([lindex $lefts [expr {$column + 1}]], $core_x1)}]
  if {$x1 - $x0 > 0} {
    lappend points {*}[channel_points $x0 $field_y0 $x1 $field_y1]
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

# Row points that a group must reach: every 5 um along each row and at both
# ends, clear of the SRAMs, their halos and the keep-out, as the floorplan check
# takes them.  The radius leaves 8 um for legalization to move a group.
set cover_radius [expr {$spare_pitch / sqrt(2.0) - 8.0}]
set bin_size $cover_radius
set samples {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set row_x1 [expr {[$box xMax] / double($dbu)}]
  set xs {}
  for {set x [expr {[$box xMin] / double($dbu)}]} {$x < $row_x1} {set x [expr {$x + 5.0}]} {
    lappend xs $x
  }
  lappend xs $row_x1
  foreach x $xs {
    set free 1
    foreach area $blocked {
      lassign $area bx0 by0 bx1 by1
      if {$x > $bx0 && $x < $bx1 && $y > $by0 && $y < $by1} {
        set free 0
        break
      }
    }
    if {$free} {
      lappend samples [list $x $y]
    }
  }
}

proc bin_of {x y} {
  return "[expr {int(floor($x / $::bin_size))}],[expr {int(floor($y / $::bin_size))}]"
}

# Marks the samples within reach of a group and returns how many were new
proc cover {x y {count_only 0}} {
  set new 0
  set bx [expr {int(floor($x / $::bin_size))}]
  set by [expr {int(floor($y / $::bin_size))}]
  for {set i [expr {$bx - 1}]} {$i <= $bx + 1} {incr i} {
    for {set j [expr {$by - 1}]} {$j <= $by + 1} {incr j} {
      if {![dict exists $::open_bins "$i,$j"]} {
        continue
      }
      set left {}
      foreach index [dict get $::open_bins "$i,$j"] {
        lassign [lindex $::samples $index] sx sy
        if {hypot($sx - $x, $sy - $y) <= $::cover_radius} {
          incr new
        } else {
          lappend left $index
        }
      }
      if {!$count_only} {
        dict set ::open_bins "$i,$j" $left
      }
    }
  }
  return $new
}

# Groups beside the row points that no group reaches yet, each where it
# reaches most of them
proc sites_for_open {half_width half_height} {
  set chosen {}
  foreach key [lsort [dict keys $::open_bins]] {
    while {[llength [dict get $::open_bins $key]] > 0} {
      lassign [lindex $::samples [lindex [dict get $::open_bins $key] 0]] sx sy
      set best {}
      set best_count 0
      for {set dx [expr {-$::cover_radius}]} {$dx <= $::cover_radius} {set dx [expr {$dx + 10.0}]} {
        for {set dy [expr {-$::cover_radius}]} {$dy <= $::cover_radius} {set dy [expr {$dy + 10.0}]} {
          if {hypot($dx, $dy) > $::cover_radius} {
            continue
          }
          set x [expr {$sx + $dx}]
          set y [expr {$sy + $dy}]
          if {[group_fits $x $y $half_width $half_height]} {
            set count [cover $x $y 1]
            if {$count > $best_count} {
              set best [list $x $y channel]
              set best_count $count
            }
          }
        }
      }
      if {$best eq ""} {
        error [format "spares: no group fits within %.0f um of the row point (%.1f, %.1f)" $::cover_radius $sx $sy]
      }
      cover {*}[lrange $best 0 1]
      lappend chosen $best
    }
  }
  return $chosen
}

# Channel points first, then the grid points that reach an open sample, then
# groups placed beside whatever row points are still out of reach
proc choose_sites {candidates half_width half_height} {
  set ::open_bins [dict create]
  set index 0
  foreach sample $::samples {
    dict lappend ::open_bins [bin_of {*}$sample] $index
    incr index
  }
  set chosen {}
  foreach kind {channel grid} {
    foreach point $candidates {
      if {[lindex $point 2] eq $kind && [group_fits {*}[lrange $point 0 1] $half_width $half_height]} {
        if {[cover {*}[lrange $point 0 1] 1] > 0} {
          cover {*}[lrange $point 0 1]
          lappend chosen $point
        }
      }
    }
  }
  lappend chosen {*}[sites_for_open $half_width $half_height]
  return $chosen
}

# Sets per group, grown until the groups that fit reach the count
set logic_count [llength $spare_logic]
for {set sets 1} {$sets <= 20} {incr sets} {
  set row_length [expr {(2 * $flop_width + $sets * $set_width + 2) / $group_rows + 2}]
  set half_width [expr {$row_length / 2}]
  set half_height [expr {$group_rows * $row_height / 2}]
  set sites [choose_sites $points $half_width $half_height]
  set total [expr {[llength $sites] * (3 + $sets * $logic_count)}]
  if {$total >= $needed} {
    break
  }
}
puts [format "spares: %d groups of %d cells (%d logic sets), every row point within %.0f um of one, %d spare cells for %d instances" \
  [llength $sites] [expr {3 + $sets * $logic_count}] $sets $cover_radius $total $instances]

# Reach by cell type
# A type that a group holds once may stand at its corner, and legalization
# spreads groups further in narrow channels: with the groups above alone, the
# nearest and2_2 lay 106.4 um from the die's south-east corner, past the
# grid's 106.1 um (run r21).  The groups above stay where they are, and more
# groups go beside the row points that lie farther than the radius less a
# group's half diagonal from all of them.  Placing every group for the
# smaller radius moved them all and threw the clock balance off (r21).
set type_radius [expr {$cover_radius - hypot($half_width, $half_height)}]
set ::cover_radius $type_radius
set ::bin_size $type_radius
set ::open_bins [dict create]
set index 0
foreach sample $samples {
  dict lappend ::open_bins [bin_of {*}$sample] $index
  incr index
}
foreach site $sites {
  cover {*}[lrange $site 0 1]
}
set extra [sites_for_open $half_width $half_height]
lappend sites {*}$extra
set total [expr {[llength $sites] * (3 + $sets * $logic_count)}]
puts [format "spares: %d groups more, every row point within %.0f um of one, %d groups and %d spare cells in all" \
  [llength $extra] $type_radius [llength $sites] $total]

# Groups
set clock_net [$block findNet core_clk]
if {$clock_net eq "NULL"} {
  error "spares: no net core_clk for the spare flops"
}
set logic_cells {}
set tie_nets {}
set channel_group 0
foreach point $sites {
  lassign $point px py kind
  if {$kind eq "grid"} {
    set column [expr {int(($px - $core_x0) / $spare_pitch)}]
    set row [expr {int(($py - $core_y0) / $spare_pitch)}]
    set prefix [format "spare_%02d_%02d" $column $row]
  } else {
    set prefix [format "spare_ch%02d" $channel_group]
    incr channel_group
  }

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

  # A group inside a placement region joins it, or legalization would move it out
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      if {$px * $dbu >= [$box xMin] && $px * $dbu <= [$box xMax] && $py * $dbu >= [$box yMin] && $py * $dbu <= [$box yMax]} {
        set group [$block findGroup [$region getName]]
        foreach member $members {
          $group addInst $member
        }
      }
    }
  }
}
global_connect

# Logic spares and ties stay as built; the spare flops stay free for the clock tree
set_dont_touch [get_cells $logic_cells]
set_dont_touch [get_nets $tie_nets]
