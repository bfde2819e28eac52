# Placement regions of htp_core by data flow, sourced before global placement
# The framer, equalizer and normalizer take the strip and the south band under
# the orbit column; the orbit unit takes the channels around its column, the
# turn buffer those around its two columns, and the packet unit the south band
# under them, next to the link pins.  Only named cells join a region; the logic
# between them follows their flops.

if {!$placement_regions} {
  puts "regions: none (PLACE_REGIONS=0)"
  return
}

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set halo [expr {round($macro_halo * $dbu)}]
set keepout_y0 [expr {round(($die_height - $keepout_size) * $dbu)}]

# Field geometry from the placed SRAMs
set lefts {}
set rights {}
set bottoms {}
set tops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  set box [$inst getBBox]
  lappend lefts [$box xMin]
  lappend rights [$box xMax]
  lappend bottoms [$box yMin]
  lappend tops [$box yMax]
}
set lefts [lsort -integer -unique $lefts]
set rights [lsort -integer -unique $rights]
set bottoms [lsort -integer -unique $bottoms]
set tops [lsort -integer -unique $tops]
set field_x0 [expr {[lindex $lefts 0] - $halo}]
set turn_x0 [expr {[lindex $lefts 1] - $halo}]
set field_y0 [expr {[lindex $bottoms 0] - $halo}]

# Channels above each SRAM row, north channel last
set bands {}
for {set row 0} {$row < [llength $tops]} {incr row} {
  set y0 [expr {[lindex $tops $row] + $halo}]
  set y1 [expr {$row + 1 < [llength $bottoms] ? [lindex $bottoms [expr {$row + 1}]] - $halo : [$core yMax]}]
  lappend bands [list $y0 $y1]
}

# Column channels beside each SRAM row, the east channel last
proc column_boxes {x0 x1} {
  set boxes {}
  foreach y0 $::bottoms y1 $::tops {
    lappend boxes [list $x0 [expr {$y0 - $::halo}] $x1 [expr {$y1 + $::halo}]]
  }
  return $boxes
}

set front_boxes [list [list [$core xMin] [$core yMin] $field_x0 $keepout_y0] [list $field_x0 [$core yMin] $turn_x0 $field_y0]]
set orbit_boxes [column_boxes [expr {[lindex $rights 0] + $halo}] $turn_x0]
set turn_boxes {}
for {set column 1} {$column < [llength $lefts]} {incr column} {
  set x1 [expr {$column + 1 < [llength $lefts] ? [lindex $lefts [expr {$column + 1}]] - $halo : [$core xMax]}]
  lappend turn_boxes {*}[column_boxes [expr {[lindex $rights $column] + $halo}] $x1]
}
foreach band $bands {
  lassign $band y0 y1
  lappend orbit_boxes [list $field_x0 $y0 $turn_x0 $y1]
  lappend turn_boxes [list $turn_x0 $y0 [$core xMax] $y1]
}
# A lane along the top of the south band stays outside the region for the clock
# tree's and repair's buffers, which join no region.
set packet_boxes [list [list $turn_x0 [$core yMin] [$core xMax] [expr {$field_y0 - round($region_lane * $dbu)}]]]

# Port 1 capture bands
# Each macro's read-data capture flops take the band along its top edge, above
# the halo, where its port 1 read data leaves.  Read data comes after the
# falling edge, so these paths have half a cycle, and in the open channels the
# placer had put most capture flops 200 um or more away from their pins.
set capture_regions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  set wrapper [regsub {\\?[./]u_sram$} [$inst getName] {}]
  set name "capture_[regsub -all {[^A-Za-z0-9]+} $wrapper _]"
  set box [$inst getBBox]
  set ${name}_boxes [list [list [$box xMin] [expr {[$box yMax] + $halo}] [$box xMax] \
    [expr {[$box yMax] + $halo + round($port1_band * $dbu)}]]]
  set clean [string map {\\ {}} $wrapper]
  set separator {\\?[./]}
  set pattern "^[string map [list . $separator] $clean]${separator}read_capture"
  lappend capture_regions $name $pattern
}

# Members: the named cells of each unit, and the unnamed logic that only one
# unit's cells reach first, found level by level through the nets between them.
# Clock nets and nets of more than max_fanout pins are not followed, nor the
# nets of capture flops, whose regions hold the flops alone.
set max_fanout 64
set region_members [concat {
  packet {^u_packet\\?[./](u_fifo|queue|second_|out_|held_|header_word|beat_|resync|u_link|dropped)}
} $capture_regions]
set pattern {^(u_[a-z]+)\\?[./]}
set owner [dict create]
set frontier {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE" || ![regexp $pattern [$inst getName] -> unit]} {
    continue
  }
  foreach {name member_pattern} $region_members {
    if {[regexp $member_pattern [$inst getName]]} {
      set unit $name
      break
    }
  }
  dict set owner [$inst getName] $unit
  if {![string match capture_* $unit]} {
    lappend frontier $inst
  }
}
while {[llength $frontier]} {
  set reached [dict create]
  foreach inst $frontier {
    set unit [dict get $owner [$inst getName]]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getMTerm] ne "" && [[$iterm getMTerm] getName] in {CLK GCLK GATE}} {
        continue
      }
      if {[$net getSigType] ne "SIGNAL" || [$net getITermCount] > $max_fanout} {
        continue
      }
      foreach other [$net getITerms] {
        set cell [$other getInst]
        set name [$cell getName]
        if {[dict exists $owner $name] || [[$cell getMaster] getType] ne "CORE"} {
          continue
        }
        if {[dict exists $reached $name] && [lindex [dict get $reached $name] 1] ne $unit} {
          dict set reached $name [list $cell shared]
        } elseif {![dict exists $reached $name]} {
          dict set reached $name [list $cell $unit]
        }
      }
    }
  }
  set frontier {}
  dict for {name entry} $reached {
    lassign $entry cell unit
    dict set owner $name $unit
    if {$unit ne "shared"} {
      lappend frontier $cell
    }
  }
}

# Regions
set members [dict create]
foreach {name member_pattern} $region_members {
  set region [odb::dbRegion_create $block $name]
  foreach box [set ${name}_boxes] {
    odb::dbBox_create $region {*}$box
  }
  set group [odb::dbGroup_create $region $name]
  dict set members $name 0
  foreach inst [$block getInsts] {
    set cell_name [$inst getName]
    if {[dict exists $owner $cell_name] && [dict get $owner $cell_name] eq $name} {
      $group addInst $inst
      dict incr members $name
    }
  }
  puts [format "regions: %-10s %5d cells in %d boxes" $name [dict get $members $name] [llength [set ${name}_boxes]]]
}
