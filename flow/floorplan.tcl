# Floorplan of htp_core: outline, PLL keep-out, SRAM field, channel blockages, pins, taps

source flow/settings.tcl
set_thread_count $threads

# Libraries and netlist
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty $slow_lib
read_liberty $sram_lib
read_verilog $netlist
link_design $design

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc to_dbu {value} {
  return [expr {round($value * $::dbu)}]
}

# Outline
set die_area [expr {$die_width * $die_height}]
puts [format "floorplan: die %.2f x %.2f um, %.0f um2 (goal %.0f)" $die_width $die_height $die_area $die_area_goal]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y \
    [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]
source $platform_dir/make_tracks.tcl

# Scan flops, swapped before anything is placed
if {$scan_flow} {
  source flow/scan_swap.tcl
} else {
  puts "floorplan: WARNING scan swap left out (SCAN_FLOW=0), flops stay as synthesized"
}

# Measured cell area, scan flops included, against the plan
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE"} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}
set free_plan [expr {$core_width * $core_height - $blocked_area}]
puts [format "floorplan: cell area %.0f um2, plan %.0f um2, %.1f%% of the planned free area %.0f um2" \
  $cell_area $cell_area_plan [expr {100.0 * $cell_area / $free_plan}] $free_plan]
set fit_height [expr {sqrt(($cell_area / $utilization_target + $blocked_area) / $aspect_ratio)}]
puts [format "floorplan: %.0f%% needs a core of about %.0f x %.0f um" \
  [expr {100 * $utilization_target}] [expr {$fit_height * $aspect_ratio}] $fit_height]

set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set site_width [expr {[[lindex [$block getRows] 0] getSpacing] / double($dbu)}]

# PLL keep-out: no cells, rows, wires or straps on any layer
set keepout [list 0 [expr {$die_height - $keepout_size}] $keepout_size $die_height]
lassign [lmap value $keepout {to_dbu $value}] ko_x0 ko_y0 ko_x1 ko_y1
set blockage [odb::dbBlockage_create $block $ko_x0 $ko_y0 $ko_x1 $ko_y1]
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer $ko_x0 $ko_y0 $ko_x1 $ko_y1
  }
}

# Rows under the keep-out start east of it, far enough that their rails stay out
set rows_x0 [expr {$ko_x1 + [to_dbu [expr {$rail_width / 2}]]}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $ko_y0 || [$box xMin] >= $rows_x0} {
    continue
  }
  set spacing [$row getSpacing]
  set start [expr {[$box xMin] + int(ceil(double($rows_x0 - [$box xMin]) / $spacing)) * $spacing}]
  set sites [expr {([$box xMax] - $start) / $spacing}]
  set name [$row getName]
  set row_site [$row getSite]
  set orient [$row getOrient]
  set row_y [$box yMin]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $row_site $start $row_y $orient HORIZONTAL $sites $spacing
}

# SRAM field positions
# Columns count from the east edge, rows from the north edge; x snaps to the
# site grid and each macro top to the 6.9 um grid.
set field_x {}
set x_right [expr {$core_x1 - $east_channel}]
for {set column [expr {$field_columns - 1}]} {$column >= 0} {incr column -1} {
  set x [expr {$core_x0 + floor(($x_right - $macro_width - $core_x0) / $site_width) * $site_width}]
  set field_x [linsert $field_x 0 $x]
  if {$column > 0} {
    set x_right [expr {$x - [lindex $column_channels [expr {$column - 1}]]}]
  }
}
set top [expr {floor(($core_y1 - $north_channel_min - $macro_top_offset) / $macro_top_grid) * $macro_top_grid + $macro_top_offset}]
set field_y {}
for {set row 0} {$row < $field_rows} {incr row} {
  lappend field_y [expr {$top - $row * $row_pitch - $macro_height}]
}

# Macros found by master and instance name
set placed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  set name [$inst getName]
  set found 0
  for {set column 0} {$column < $field_columns} {incr column} {
    if {[regexp [lindex $column_patterns $column] $name -> index]} {
      set found 1
      break
    }
  }
  if {!$found} {
    error "floorplan: SRAM $name matches no column of the field"
  }
  set row [expr {$index % $field_rows}]
  set x [lindex $field_x $column]
  set y [lindex $field_y $row]
  $inst setOrient R0
  $inst setLocation [to_dbu $x] [to_dbu $y]
  $inst setPlacementStatus FIRM
  puts [format "floorplan: %-28s column %d row %d at (%.3f, %.3f) R0" $name $column $row $x $y]
  incr placed
}
if {$placed != $field_columns * $field_rows} {
  error "floorplan: placed $placed SRAMs, the field holds [expr {$field_columns * $field_rows}]"
}
set south_band [expr {[lindex $field_y end] - $macro_halo - $core_y0}]
if {$south_band < $south_band_min} {
  error [format "floorplan: the south band is %.1f um, under the %.0f um that the packet unit needs" $south_band $south_band_min]
}
set strip [expr {[lindex $field_x 0] - $macro_halo - $core_x0}]

# The rows beside the keep-out start at the field's west halo where the gap
# between them is too narrow for taps
set sliver [expr {[lindex $field_x 0] - $macro_halo - $keepout_size}]
if {$sliver > 0 && $sliver < 2 * $tap_distance} {
  set field_west [to_dbu [expr {[lindex $field_x 0] - $macro_halo}]]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $ko_y0 || [$box xMin] >= $field_west} {
      continue
    }
    set spacing [$row getSpacing]
    set start [expr {[$box xMin] + int(ceil(double($field_west - [$box xMin]) / $spacing)) * $spacing}]
    set sites [expr {([$box xMax] - $start) / $spacing}]
    set name [$row getName]
    set row_site [$row getSite]
    set orient [$row getOrient]
    set row_y [$box yMin]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $row_site $start $row_y $orient HORIZONTAL $sites $spacing
  }
  puts [format "floorplan: rows beside the keep-out start at the field, %.2f um east of it" $sliver]
}
puts [format "floorplan: datapath strip %.1f um wide, south band %.1f um tall, north channel %.2f um, row channels %.2f um" \
  $strip $south_band [expr {$core_y1 - $top}] [expr {$row_pitch - $macro_height}]]

# Channel blockages
# Port 1 pins sit on the top and right macro edges.  The rows in a band above each
# macro top and next to each cluster of right-edge port 1 pins stay open.  The rest
# of the channels inside the field gets soft blockages, which keep global placement
# out and still let legalization and taps use the rows (partial blockages count
# as hard ones in the placement check, so the taps under them would fail it).
set sram [[ord::get_db] findMaster $sram_master]
set right_pins {}
foreach mterm [$sram getMTerms] {
  if {![regexp {^(addr1|csb1|clk1|dout1)} [$mterm getName]]} {
    continue
  }
  set box [$mterm getBBox]
  if {[$box xMax] >= [$sram getWidth] - 1} {
    lappend right_pins [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  }
}
set windows {}
foreach y [lsort -real $right_pins] {
  if {[llength $windows] > 0 && $y - [lindex $windows end 1] < 2 * $port1_band} {
    lset windows end 1 $y
  } else {
    lappend windows [list $y $y]
  }
}
puts "floorplan: right-edge port 1 pin clusters (um from macro bottom): $windows"

proc channel_blockage {x0 y0 x1 y1} {
  if {$x1 - $x0 < 1.0 || $y1 - $y0 < 1.0} {
    return
  }
  create_blockage -region [list $x0 $y0 $x1 $y1] -soft
}

set field_x0 [expr {[lindex $field_x 0] - $macro_halo}]
set field_x1 $core_x1
for {set row 0} {$row < $field_rows && !$row_channels_open} {incr row} {
  set macro_top [expr {[lindex $field_y $row] + $macro_height}]
  if {$row == 0} {
    set channel_top $core_y1
  } else {
    set channel_top [expr {[lindex $field_y [expr {$row - 1}]] - $macro_halo}]
  }
  channel_blockage $field_x0 [expr {$macro_top + $macro_halo + $port1_band}] $field_x1 $channel_top
}
if {$row_channels_open && $north_channel_closed_columns > 0} {
  set north_x1 [expr {[lindex $field_x $north_channel_closed_columns] - $macro_halo}]
  channel_blockage $field_x0 [expr {[lindex $field_y 0] + $macro_height + $macro_halo + $port1_band}] $north_x1 $core_y1
}
for {set column 0} {$column < $field_columns} {incr column} {
  set x0 [expr {[lindex $field_x $column] + $macro_width + $macro_halo}]
  if {$column == $field_columns - 1} {
    set x1 $core_x1
  } else {
    set x1 [expr {[lindex $field_x [expr {$column + 1}]] - $macro_halo}]
  }
  set reach [expr {min($x0 + $port1_reach, $x1)}]
  foreach y [lrange $field_y 0 end] {
    set from [expr {$y - $macro_halo}]
    foreach window $windows {
      set to [expr {$y + [lindex $window 0] - $port1_band}]
      channel_blockage $x0 $from $x1 $to
      set from [expr {$y + [lindex $window 1] + $port1_band}]
      channel_blockage $reach $to $x1 $from
    }
    channel_blockage $x0 $from $x1 [expr {$y + $macro_height}]
  }
}

# Pins
source flow/pins.tcl

# Taps
tapcell -distance $tap_distance -tapcell_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

write_db $flow_dir/1_floorplan.odb
write_def $flow_dir/1_floorplan.def
