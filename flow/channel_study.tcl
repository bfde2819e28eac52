# Channel study of a routed htp_core: pins, wires, tracks and cells by floorplan region

source flow/settings.tcl
set_thread_count $threads

set database [setting_from_env CHANNEL_STUDY_DB $flow_dir/6_final.odb]
set out_dir [setting_from_env CHANNEL_STUDY_OUT $flow_dir/reports]
set report_file $out_dir/channel_study.txt

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_db $database

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set halo [expr {round($macro_halo * $dbu)}]
set study_layers {met1 met2 met3 met4}
set sram_buses {din0 addr0 wmask0 csb0 web0 clk0 dout0 dout1 addr1 csb1 clk1}

proc lookup {dictionary key default} {
  if {[dict exists $dictionary $key]} {
    return [dict get $dictionary $key]
  }
  return $default
}

proc um {value} {
  return [format %.1f [expr {$value / double($::dbu)}]]
}

# Field geometry
# The regions are those of the floorplan check, derived from the placed SRAMs;
# the field must be whole, or the boxes mean nothing.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    lappend srams $inst
  }
}
set lefts {}
set rights {}
set bottoms {}
set tops {}
foreach inst $srams {
  if {[$inst getOrient] ne "R0"} {
    error "channel study: [$inst getName] is [$inst getOrient], not R0"
  }
  set box [$inst getBBox]
  lappend lefts [$box xMin]
  lappend rights [$box xMax]
  lappend bottoms [$box yMin]
  lappend tops [$box yMax]
}
set lefts [lsort -integer -unique $lefts]
set rights [lsort -integer -unique $rights]
set bottoms [lsort -integer -decreasing -unique $bottoms]
set tops [lsort -integer -decreasing -unique $tops]
set expected [expr {$field_columns * $field_rows}]
if {[llength $srams] != $expected || [llength $lefts] != $field_columns || [llength $bottoms] != $field_rows} {
  error "channel study: [llength $srams] SRAMs in [llength $lefts] columns and [llength $bottoms] rows, not $expected in $field_columns x $field_rows"
}
set occupied [dict create]
foreach inst $srams {
  dict set occupied "[[$inst getBBox] xMin] [[$inst getBBox] yMin]" 1
}
if {[dict size $occupied] != $expected} {
  error "channel study: two SRAMs share a field position"
}

set field_x0 [expr {[lindex $lefts 0] - $halo}]
set field_y0 [expr {[lindex $bottoms end] - $halo}]
set field_y1 [expr {[lindex $tops 0] + $halo}]
set keepout_x1 [expr {[$die xMin] + round($keepout_size * $dbu)}]
set keepout_y0 [expr {[$die yMax] - round($keepout_size * $dbu)}]

# Regions: name and box; overlaps are kept as the floorplan check has them
set regions [list \
  "strip" [list [$core xMin] [$core yMin] $field_x0 $keepout_y0] \
  "gap" [list $keepout_x1 $keepout_y0 $field_x0 [$core yMax]] \
  "south" [list [$core xMin] [$core yMin] [$core xMax] $field_y0] \
  "north" [list $field_x0 $field_y1 [$core xMax] [$core yMax]]]
for {set row 0} {$row < $field_rows - 1} {incr row} {
  lappend regions "row[expr {$row + 1}]" [list $field_x0 [expr {[lindex $tops [expr {$row + 1}]] + $halo}] \
    [$core xMax] [expr {[lindex $bottoms $row] - $halo}]]
}
for {set column 0} {$column < $field_columns - 1} {incr column} {
  lappend regions "column[expr {$column + 1}]" [list [expr {[lindex $rights $column] + $halo}] $field_y0 \
    [expr {[lindex $lefts [expr {$column + 1}]] - $halo}] $field_y1]
}
lappend regions "east" [list [expr {[lindex $rights end] + $halo}] $field_y0 [$core xMax] $field_y1]
set region_names [dict keys $regions]
set region_titles {
  strip "datapath strip" gap "gap beside the keep-out" south "south band" north "north channel"
  row1 "row channel 1" row2 "row channel 2" row3 "row channel 3" column1 "column channel 1"
  column2 "column channel 2" east "east channel"
}

foreach name $region_names {
  lassign [dict get $regions $name] x0 y0 x1 y1
  if {$x1 <= $x0 || $y1 <= $y0} {
    error "channel study: region $name is empty ($x0 $y0 $x1 $y1)"
  }
}

# Cut lines across each region's length: one at the middle of a horizontal
# region, and one at the middle of each macro row for the vertical channels,
# whose own middle falls where a row channel crosses them
set cuts [dict create]
foreach name $region_names {
  lassign [dict get $regions $name] x0 y0 x1 y1
  if {[regexp {^(column|east)} $name]} {
    set cut_list {}
    foreach bottom $bottoms top $tops {
      lappend cut_list [list y [expr {($bottom + $top) / 2}] $x0 $x1]
    }
    dict set cuts $name $cut_list
  } elseif {$x1 - $x0 >= $y1 - $y0} {
    dict set cuts $name [list [list x [expr {($x0 + $x1) / 2}] $y0 $y1]]
  } else {
    dict set cuts $name [list [list y [expr {($y0 + $y1) / 2}] $x0 $x1]]
  }
}

# Mouths of the row channels: the west one at the field's west halo, the east
# one at the east column's halo
set mouths [dict create]
for {set row 1} {$row < $field_rows} {incr row} {
  lassign [dict get $regions row$row] x0 y0 x1 y1
  dict set mouths "row$row west" [list x $field_x0 $y0 $y1]
  dict set mouths "row$row east" [list x [expr {[lindex $rights end] + $halo}] $y0 $y1]
}

proc inside {x y box} {
  lassign $box x0 y0 x1 y1
  return [expr {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1}]
}

# Position of a point: first region that holds it, then the macros
proc position {x y} {
  foreach {name box} $::regions {
    if {[inside $x $y $box]} {
      return $name
    }
  }
  foreach inst $::srams {
    set box [$inst getBBox]
    if {[inside $x $y [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]} {
      return [regsub {^u_(orbit|turn)\.u_(ram[0-9])\.u_sram$} [$inst getName] {\1.\2}]
    }
  }
  return elsewhere
}

# Cell classes and units
set sequential_pattern {__(s?e?df|dl[xrc]|s?dlclkp)[a-z]*_[0-9]+$}
set pass_pattern {__(buf|clkbuf|inv|clkinv|dlygate[a-z0-9]*|dlymetal[a-z0-9]*)_[0-9]+$}
set unit_pattern {^(u_[a-z]+)\\?[./]}
set repair_pattern {^(rebuffer|max_cap|load_slew|hold|remap|antbuf|antload|split|wire)[0-9]+$}
set clock_pattern {^(clk_|clkbuf_|clkload|cts)}
set port_pattern {^(input[0-9]+|output[0-9]+|.*_port_buffer[0-9]*|scan_(in|out)_buffer_[0-9]+)$}

proc cell_class {inst} {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {$master eq $::tap_master} { return tap }
  if {[string match *__fill_* $master]} { return fill }
  if {[string match *__decap_* $master]} { return decap }
  if {[string match *__diode_* $master]} { return diode }
  if {[string match spare_* $name]} { return spare }
  if {[regexp $::clock_pattern $name]} { return clock }
  if {[regexp $::repair_pattern $name]} { return repair }
  if {[regexp $::port_pattern $name]} { return port }
  if {[regexp $::unit_pattern $name -> unit]} { return $unit }
  if {[regexp {^_[0-9]+_$} $name]} { return unnamed }
  return other
}

# Unnamed and repair cells take the unit of the named cells that reach them
# first through signal nets of up to 64 pins, as the placement regions do; two
# units reaching one cell at once make it shared.
set cell_classes [dict create]
set owner [dict create]
set frontier {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set class [cell_class $inst]
  dict set cell_classes [$inst getName] $class
  if {[string match u_* $class]} {
    dict set owner [$inst getName] $class
    lappend frontier $inst
  }
}
while {[llength $frontier]} {
  set reached [dict create]
  foreach inst $frontier {
    set unit [dict get $owner [$inst getName]]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] > 64} {
        continue
      }
      foreach other [$net getITerms] {
        set name [[$other getInst] getName]
        if {[dict exists $owner $name] || ![dict exists $cell_classes $name]
            || [dict get $cell_classes $name] ni {unnamed repair}} {
          continue
        }
        if {[dict exists $reached $name] && [lindex [dict get $reached $name] 1] ne $unit} {
          dict set reached $name [list [$other getInst] shared]
        } elseif {![dict exists $reached $name]} {
          dict set reached $name [list [$other getInst] $unit]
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

# Unit of a cell for the net tables: named units as they are, inferred ones with ~
proc unit_of {inst} {
  set name [$inst getName]
  if {[[$inst getMaster] isBlock]} {
    regexp $::unit_pattern $name -> unit
    return $unit
  }
  set class [dict get $::cell_classes $name]
  if {[string match u_* $class]} {
    return $class
  }
  if {[dict exists $::owner $name]} {
    return "[dict get $::owner $name]~"
  }
  return $class
}

# Repair, clock, port and unnamed buffers and inverters are looked through
proc transparent {inst} {
  if {[[$inst getMaster] isBlock]} {
    return 0
  }
  set class [dict get $::cell_classes [$inst getName]]
  return [expr {$class in {repair clock port unnamed other} && [regexp $::pass_pattern [[$inst getMaster] getName]]}]
}

proc inst_position {inst} {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    return [position [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return [position [$box xMin] [$box yMin]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Real driver of a net behind buffers: stem, unit and position
proc source_of {net} {
  for {set depth 0} {$depth < 20} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      foreach port [$net getBTerms] {
        return [list "port [regsub {\[[0-9]+\]$} [$port getName] {}]" port port]
      }
      return [list undriven - -]
    }
    set inst [$driver getInst]
    if {![transparent $inst]} {
      break
    }
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input [$iterm getNet]
      }
    }
    if {$input eq "" || [$input getSigType] ne "SIGNAL"} {
      break
    }
    set net $input
  }
  set name [string map {\\ {}} [$inst getName]]
  set unit [unit_of $inst]
  if {[regexp {^_[0-9]+_$} $name] || [regexp $::repair_pattern $name]} {
    set stem "logic of $unit"
  } else {
    regsub {\$_.*$} $name {} name
    regsub -all {\[[0-9]+\]} $name {} name
    set stem "$name/[[$driver getMTerm] getName]"
  }
  return [list $stem $unit [inst_position $inst]]
}

# Real loads of a net through buffers: list of {unit position}
proc sinks_of {net} {
  set found {}
  set nets [list $net]
  set seen [dict create]
  while {[llength $nets] && [llength $found] < 400} {
    set next {}
    foreach current $nets {
      if {[dict exists $seen $current]} {
        continue
      }
      dict set seen $current 1
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[transparent $inst]} {
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
              lappend next [$out getNet]
            }
          }
        } else {
          lappend found [list [unit_of $inst] [inst_position $inst]]
        }
      }
      foreach port [$current getBTerms] {
        lappend found [list port port]
      }
    }
    set nets $next
  }
  return $found
}

# Section 1: macro pins facing each region
# A pin faces the region that holds the point one halo and one micron out from
# it, square to its edge.
set facing [dict create]
set facing_pins [dict create]
set step [expr {$halo + $dbu}]
foreach inst $srams {
  set box [$inst getBBox]
  set macro [regsub {\.u_sram$} [$inst getName] {}]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$net getITermCount] + [$net getBTermCount] < 2} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    set bus [regsub {\[[0-9]+\]$} $pin {}]
    set pin_box [$iterm getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set distances [list \
      left [expr {[$pin_box xMin] - [$box xMin]}] right [expr {[$box xMax] - [$pin_box xMax]}] \
      bottom [expr {[$pin_box yMin] - [$box yMin]}] top [expr {[$box yMax] - [$pin_box yMax]}]]
    set edge left
    foreach {side distance} $distances {
      if {$distance < [dict get $distances $edge]} {
        set edge $side
      }
    }
    switch $edge {
      left { set x [expr {[$box xMin] - $step}] }
      right { set x [expr {[$box xMax] + $step}] }
      bottom { set y [expr {[$box yMin] - $step}] }
      top { set y [expr {[$box yMax] + $step}] }
    }
    foreach name $region_names {
      if {[inside $x $y [dict get $regions $name]]} {
        dict incr facing "$name|$macro $edge|$bus"
        dict lappend facing_pins [$net getName] $name
      }
    }
  }
}

# Cell positions in the regions
set cell_regions [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach name $region_names {
    if {[inside [$box xMin] [$box yMin] [dict get $regions $name]]} {
      dict lappend cell_regions [$inst getName] $name
    }
  }
}

# Section 2 and 3: wires by region, and the nets that cross the cut lines and mouths
# Lengths are those of the drawn segments clipped to the region, line ends included.
set layer_length [dict create]
set region_nets [dict create]
set cut_nets [dict create]
set mouth_nets [dict create]
set wire_nets 0
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  incr wire_nets
  set net_name [$net getName]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      continue
    }
    set layer [[$shape getTechLayer] getName]
    if {$layer ni $study_layers} {
      continue
    }
    set sx0 [$shape xMin]
    set sy0 [$shape yMin]
    set sx1 [$shape xMax]
    set sy1 [$shape yMax]
    foreach {name box} $regions {
      lassign $box x0 y0 x1 y1
      if {$sx1 <= $x0 || $sx0 >= $x1 || $sy1 <= $y0 || $sy0 >= $y1} {
        continue
      }
      set dx [expr {min($sx1, $x1) - max($sx0, $x0)}]
      set dy [expr {min($sy1, $y1) - max($sy0, $y0)}]
      dict set region_nets $name $net_name 1
      dict incr layer_length "$name $layer" [expr {max($dx, $dy)}]
      set index 0
      foreach cut [dict get $cuts $name] {
        lassign $cut axis at low high
        if {$axis eq "x"} {
          set crosses [expr {$sx0 < $at && $sx1 > $at && $sy1 > $low && $sy0 < $high}]
        } else {
          set crosses [expr {$sy0 < $at && $sy1 > $at && $sx1 > $low && $sx0 < $high}]
        }
        if {$crosses} {
          dict set cut_nets "$name $index $layer" $net_name 1
          dict set cut_nets "$name $index all" $net_name 1
        }
        incr index
      }
    }
    dict for {mouth cut} $mouths {
      lassign $cut axis at low high
      if {$sx0 < $at && $sx1 > $at && $sy1 > $low && $sy0 < $high} {
        dict set mouth_nets $mouth $net_name 1
      }
    }
  }
}
if {$wire_nets == 0} {
  error "channel study: the database holds no routed wires"
}

# Obstructions on the study layers: power and ground shapes, and the SRAMs'
# obstructions and pins, as boxes
set obstructions [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        foreach via_box [$sbox getViaBoxes] {
          set layer [[$via_box getTechLayer] getName]
          if {$layer in $study_layers} {
            dict lappend obstructions $layer [list [$via_box xMin] [$via_box yMin] [$via_box xMax] [$via_box yMax]]
          }
        }
      } else {
        set layer [[$sbox getTechLayer] getName]
        if {$layer in $study_layers} {
          dict lappend obstructions $layer [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        }
      }
    }
  }
}
set power_shapes [dict size $obstructions]
foreach inst $srams {
  set location [$inst getLocation]
  lassign $location ox oy
  set master [$inst getMaster]
  set boxes [$master getObstructions]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      lappend boxes {*}[$mpin getGeometry]
    }
  }
  foreach box $boxes {
    set layer [$box getTechLayer]
    if {$layer eq "NULL" || [$layer getName] ni $study_layers} {
      continue
    }
    dict lappend obstructions [$layer getName] [list [expr {$ox + [$box xMin]}] [expr {$oy + [$box yMin]}] \
      [expr {$ox + [$box xMax]}] [expr {$oy + [$box yMax]}]]
  }
}
if {$power_shapes < [llength $study_layers]} {
  error "channel study: power shapes on only $power_shapes of the layers [join $study_layers {, }]"
}

# Tracks of a layer that run along a cut's length and cross it, and those of
# them blocked where they cross: a wire of the layer's width on the track would
# come within its spacing of an obstruction there
proc cut_tracks {layer_name cut} {
  lassign $cut axis at low high
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [[ord::get_db_block] findTrackGrid $layer]
  if {$grid eq "NULL"} {
    error "channel study: no track grid on $layer_name"
  }
  set preferred [expr {($axis eq "x") == ([$layer getDirection] eq "HORIZONTAL")}]
  set patterns {}
  if {$axis eq "x"} {
    for {set i 0} {$i < [$grid getNumGridPatternsY]} {incr i} {
      lappend patterns [$grid getGridPatternY $i]
    }
  } else {
    for {set i 0} {$i < [$grid getNumGridPatternsX]} {incr i} {
      lappend patterns [$grid getGridPatternX $i]
    }
  }
  set reach [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
  set intervals {}
  foreach box [dict get $::obstructions $layer_name] {
    lassign $box bx0 by0 bx1 by1
    if {$axis eq "x"} {
      if {$bx0 <= $at && $bx1 >= $at && $by1 > $low - $reach && $by0 < $high + $reach} {
        lappend intervals [list [expr {$by0 - $reach}] [expr {$by1 + $reach}]]
      }
    } elseif {$by0 <= $at && $by1 >= $at && $bx1 > $low - $reach && $bx0 < $high + $reach} {
      lappend intervals [list [expr {$bx0 - $reach}] [expr {$bx1 + $reach}]]
    }
  }
  set tracks 0
  set blocked 0
  foreach pattern $patterns {
    lassign $pattern origin count spacing
    set first [expr {max(0, ($low - $origin) / $spacing)}]
    for {set index $first} {$index < $count} {incr index} {
      set track [expr {$origin + $index * $spacing}]
      if {$track <= $low} {
        continue
      }
      if {$track >= $high} {
        break
      }
      incr tracks
      foreach interval $intervals {
        if {$track > [lindex $interval 0] && $track < [lindex $interval 1]} {
          incr blocked
          break
        }
      }
    }
  }
  return [list $preferred $tracks $blocked]
}

# Section 4: cell area by class and row area
set cell_area [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cell_regions $name]} {
    continue
  }
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  set class [dict get $cell_classes $name]
  if {$class in {unnamed repair} && [dict exists $owner $name]} {
    set class "$class [dict get $owner $name]"
  }
  foreach region [dict get $cell_regions $name] {
    dict set cell_area $region $class [expr {[lookup [lookup $cell_area $region {}] $class 0.0] + $area}]
  }
}
set row_area [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach {name region_box} $regions {
    lassign $region_box x0 y0 x1 y1
    set dx [expr {min([$box xMax], $x1) - max([$box xMin], $x0)}]
    set dy [expr {min([$box yMax], $y1) - max([$box yMin], $y0)}]
    if {$dx > 0 && $dy > 0} {
      dict set row_area $name [expr {[lookup $row_area $name 0.0] + $dx * double($dy) / $dbu / $dbu}]
    }
  }
}

# Readback path of the turn buffer: the cells between the eight macros' dout1
# pins and the first registers, then those between these registers and the next.
# Scan inputs and antenna diodes are not followed, so the scan chains do not
# join the cone.
proc forward_cone {nets} {
  set cells [dict create]
  set registers [dict create]
  set seen [dict create]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      if {[dict exists $seen $net] || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      dict set seen $net 1
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {SCD SCE}} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[string match *__diode_* [$master getName]]} {
          continue
        }
        if {[$master isBlock] || [regexp $::sequential_pattern [$master getName]]} {
          dict set registers [$inst getName] $inst
          continue
        }
        if {[dict exists $cells [$inst getName]]} {
          continue
        }
        dict set cells [$inst getName] $inst
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend next [$out getNet]
          }
        }
      }
    }
    set nets $next
  }
  return [list $cells $registers]
}

set dout_nets {}
foreach inst $srams {
  if {![string match u_turn.* [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[string match dout1* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend dout_nets [$iterm getNet]
    }
  }
}
if {[llength $dout_nets] != 256} {
  error "channel study: [llength $dout_nets] turn buffer dout1 nets, not 256"
}
lassign [forward_cone $dout_nets] capture_cells capture_registers
set register_nets {}
dict for {name inst} $capture_registers {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend register_nets [$iterm getNet]
    }
  }
}
lassign [forward_cone $register_nets] mux_cells mux_registers

proc count_by_position {cells} {
  set counts [dict create]
  dict for {name inst} $cells {
    dict incr counts [inst_position $inst]
  }
  set text {}
  foreach {position count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {
    lappend text "$position $count"
  }
  return [join $text ", "]
}

proc count_by_master {cells} {
  set counts [dict create]
  dict for {name inst} $cells {
    dict incr counts [regsub {^sky130_fd_sc_hd__} [[$inst getMaster] getName] {}]
  }
  set text {}
  foreach {master count} [lrange [lsort -stride 2 -index 1 -integer -decreasing $counts] 0 19] {
    lappend text "$master $count"
  }
  return [join $text ", "]
}

# Report
file mkdir $out_dir
set partial $report_file.partial
set out [open $partial w]
set written [dict create]
puts $out "Channel study of $database"
puts $out "Generated by flow/channel_study.tcl. Lengths in um, areas in um2. Regions between the SRAM halos as in"
puts $out "scripts/check_floorplan.py, plus the gap between the keep-out and the field; the strip and the south"
puts $out "band share the south-west corner, and the row and column channels share their crossings."
puts $out "Routed nets: $wire_nets"
puts $out ""
foreach name $region_names {
  lassign [dict get $regions $name] x0 y0 x1 y1
  puts $out "== region $name ([dict get $region_titles $name]) ([um $x0] [um $y0]) to ([um $x1] [um $y1]), [um [expr {$x1 - $x0}]] x [um [expr {$y1 - $y0}]]"

  # Pins
  set edges [dict create]
  dict for {key count} $facing {
    lassign [split $key |] region edge bus
    if {$region eq $name} {
      dict set edges $edge $bus $count
    }
  }
  if {[dict size $edges] == 0} {
    error "channel study: no macro edge faces region $name"
  }
  set total 0
  foreach edge [lsort [dict keys $edges]] {
    set line [format "pins  %-22s" $edge]
    set edge_total 0
    foreach bus $sram_buses {
      set count [lookup [dict get $edges $edge] $bus 0]
      if {$count} {
        append line " $bus $count"
      }
      incr edge_total $count
    }
    incr total $edge_total
    puts $out "$line  total $edge_total"
  }
  puts $out "pins  total $total"
  dict set written $name pins 1

  # Nets
  if {![dict exists $region_nets $name]} {
    error "channel study: no routed wire in region $name"
  }
  set local 0
  set passing {}
  foreach net_name [dict keys [dict get $region_nets $name]] {
    set net [$block findNet $net_name]
    set is_local [expr {[dict exists $facing_pins $net_name] && $name in [dict get $facing_pins $net_name]}]
    if {!$is_local} {
      foreach iterm [$net getITerms] {
        set cell [[$iterm getInst] getName]
        if {[dict exists $cell_regions $cell] && $name in [dict get $cell_regions $cell]} {
          set is_local 1
          break
        }
      }
    }
    if {$is_local} {
      incr local
    } else {
      lappend passing $net
    }
  }
  set line "nets  [dict size [dict get $region_nets $name]] routed, local $local, passing [llength $passing]; length"
  set length_total 0
  foreach layer $study_layers {
    set length [lookup $layer_length "$name $layer" 0]
    append line " $layer [um $length]"
    incr length_total $length
  }
  puts $out "$line total [um $length_total]"
  set groups [dict create]
  set group_sources [dict create]
  set group_sinks [dict create]
  foreach net $passing {
    lassign [source_of $net] stem unit where
    set key "$stem|$unit"
    dict incr groups $key
    dict lappend group_sources $name|$key $where
    foreach sink [sinks_of $net] {
      dict lappend group_sinks $name|$key {*}$sink
    }
  }
  set shown 0
  foreach {key count} [lsort -stride 2 -index 1 -integer -decreasing $groups] {
    if {$shown == 15} {
      break
    }
    incr shown
    lassign [split $key |] stem unit
    set sources [dict create]
    foreach where [dict get $group_sources $name|$key] {
      dict incr sources $where
    }
    set sink_units [dict create]
    set sink_places [dict create]
    foreach {sink_unit sink_place} [lookup $group_sinks $name|$key {}] {
      dict incr sink_units $sink_unit
      dict incr sink_places $sink_place
    }
    set format_counts {{counts} {
      set text {}
      foreach {item number} [lsort -stride 2 -index 1 -integer -decreasing $counts] {
        lappend text "$item:$number"
      }
      return [join [lrange $text 0 4] " "]
    }}
    puts $out [format "pass  %4d %-44s from %-14s at %s to %s at %s" $count $stem $unit \
      [apply $format_counts $sources] [apply $format_counts $sink_units] [apply $format_counts $sink_places]]
  }
  set rest [expr {[dict size $groups] - $shown}]
  if {$rest > 0} {
    set rest_nets 0
    foreach {key count} [lrange [lsort -stride 2 -index 1 -integer -decreasing $groups] [expr {2 * $shown}] end] {
      incr rest_nets $count
    }
    puts $out "pass  $rest_nets nets in $rest more groups"
  }
  dict set written $name nets 1

  # Tracks
  set index 0
  foreach cut [dict get $cuts $name] {
    lassign $cut axis at low high
    set line [format "cut   %s = %s, %s to %s:" $axis [um $at] [um $low] [um $high]]
    foreach layer $study_layers {
      set crossing [dict size [lookup $cut_nets "$name $index $layer" {}]]
      set horizontal [expr {[[[ord::get_db_tech] findLayer $layer] getDirection] eq "HORIZONTAL"}]
      if {($axis eq "x") == $horizontal} {
        lassign [cut_tracks $layer $cut] preferred tracks blocked
        if {$tracks == 0} {
          error "channel study: no $layer tracks across the cut of region $name"
        }
        append line " $layer tracks [expr {$tracks - $blocked}] of $tracks nets $crossing;"
      } else {
        append line " $layer across, nets $crossing;"
      }
    }
    puts $out "$line nets [dict size [lookup $cut_nets "$name $index all" {}]]"
    incr index
  }
  dict set written $name tracks 1

  # Cells
  set rows [lookup $row_area $name 0.0]
  if {$rows <= 0.0} {
    error "channel study: region $name holds no rows"
  }
  set classes [lookup $cell_area $name {}]
  set placed 0.0
  set filler 0.0
  set line "cells"
  foreach class [lsort [dict keys $classes]] {
    set area [dict get $classes $class]
    append line [format " %s %.0f;" $class $area]
    if {$class in {fill decap}} {
      set filler [expr {$filler + $area}]
    } else {
      set placed [expr {$placed + $area}]
    }
  }
  puts $out $line
  puts $out [format "rows  %.0f um2, cells %.0f um2 without fill and decap, density %.1f%% (%.1f%% with decap and fill)" \
    $rows $placed [expr {100.0 * $placed / $rows}] [expr {100.0 * ($placed + $filler) / $rows}]]
  dict set written $name cells 1
  puts $out ""
}

puts $out "== row channel mouths"
dict for {mouth cut} $mouths {
  lassign $cut axis at low high
  puts $out [format "mouth %-11s x = %s, %s to %s: nets %d" $mouth [um $at] [um $low] [um $high] \
    [dict size [lookup $mouth_nets $mouth {}]]]
}
puts $out ""
puts $out "== turn buffer readback"
puts $out "dout1 to first registers: [dict size $capture_cells] cells ([count_by_position $capture_cells]),\
 [dict size $capture_registers] registers ([count_by_position $capture_registers])"
puts $out "  cells by master: [count_by_master $capture_cells]"
puts $out "first to next registers: [dict size $mux_cells] cells ([count_by_position $mux_cells]),\
 [dict size $mux_registers] registers ([count_by_position $mux_registers])"
puts $out "  cells by master: [count_by_master $mux_cells]"
puts $out "  next registers by master: [count_by_master $mux_registers]"
close $out

# Every region must have all four sections
set missing {}
foreach name $region_names {
  foreach section {pins nets tracks cells} {
    if {![dict exists $written $name $section]} {
      lappend missing "$name $section"
    }
  }
}
if {[llength $region_names] != 4 + $field_rows + $field_columns - 1 || [llength $missing]} {
  error "channel study: [llength $region_names] regions, missing [join $missing {, }]"
}
file rename -force $partial $report_file
puts "channel study: $report_file"
