# Hand-off views of the routed block for one corner ($::env(VIEW_CORNER): slow or fast), run in a
# session of its own so that each timing model gets only its corner's delays

source flow/settings.tcl
set_thread_count $threads
set corner $::env(VIEW_CORNER)
set out $flow_dir/views_out
file mkdir $out

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty [set ${corner}_lib]
read_liberty $sram_lib
read_db $flow_dir/6_final.odb

# Constraints without the port driving cells
# A timing model otherwise counts the driver of the clock port into every arc.
set sdc_copy $out/func_$corner.sdc
set source [open $func_sdc]
set copy [open $sdc_copy w]
foreach line [split [read $source] \n] {
  if {![string match set_driving_cell* [string trim $line]]} {
    puts $copy $line
  }
}
close $source
close $copy
set ::clock_tree_built 1
read_sdc $sdc_copy
set_propagated_clock [all_clocks]

# Parasitics of the routed wires
read_spef $flow_dir/6_final.[expr {$corner eq "slow" ? "max" : "min"}].spef

# Abstract of the block, as the integration notes describe it
# li1 to met4 are closed over the outline outside the PLL corner, but for a gap
# of the layer's spacing round each pin of that layer; met5 carries the grid's
# straps as drawn; the outline without the corner is an OVERLAP obstruction; the
# corner holds nothing. The keep-out's own obstructions in the database are not
# written: the corner is left out by construction.
set abstract_closed_layers {li1 met1 met2 met3 met4}
set abstract_grid_layers {met5}

proc abstract_um {value} {
  global dbu
  set text [format %.3f [expr {$value / double($dbu)}]]
  return [string trimright [string trimright $text 0] .]
}

# Rectangles {x0 y0 x1 y1} of list $rects less the rectangle $hole
proc abstract_subtract {rects hole} {
  lassign $hole hx0 hy0 hx1 hy1
  set out {}
  foreach rect $rects {
    lassign $rect x0 y0 x1 y1
    if {$hx0 >= $x1 || $hx1 <= $x0 || $hy0 >= $y1 || $hy1 <= $y0} {
      lappend out $rect
      continue
    }
    if {$hx0 > $x0} { lappend out [list $x0 $y0 $hx0 $y1] }
    if {$hx1 < $x1} { lappend out [list $hx1 $y0 $x1 $y1] }
    set mx0 [expr {max($x0, $hx0)}]
    set mx1 [expr {min($x1, $hx1)}]
    if {$hy0 > $y0} { lappend out [list $mx0 $y0 $mx1 $hy0] }
    if {$hy1 < $y1} { lappend out [list $mx0 $hy1 $mx1 $y1] }
  }
  return $out
}

proc write_block_abstract {path} {
  global dbu keepout_size abstract_closed_layers abstract_grid_layers
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set die [$block getDieArea]
  set width [$die xMax]
  set height [$die yMax]
  if {[$die xMin] != 0 || [$die yMin] != 0} {
    error "views: the die does not start at 0 0"
  }
  set corner [expr {round($keepout_size * $dbu)}]
  set allowed [list [list 0 0 $width [expr {$height - $corner}]] [list $corner [expr {$height - $corner}] $width $height]]

  # Pins, and the gap that each leaves in its layer's obstruction
  array set holes {}
  set pin_text {}
  foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
    set name [$bterm getName]
    set use [$bterm getSigType]
    append pin_text "  PIN $name\n    DIRECTION [$bterm getIoType] ;\n    USE $use ;\n"
    set ports 0
    foreach bpin [$bterm getBPins] {
      append pin_text "    PORT\n"
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        set layer_name [$layer getName]
        append pin_text "      LAYER $layer_name ;\n        RECT [abstract_um [$box xMin]] [abstract_um [$box yMin]]\
          [abstract_um [$box xMax]] [abstract_um [$box yMax]] ;\n"
        set spacing [$layer getSpacing]
        lappend holes($layer_name) [list [expr {max(0, [$box xMin] - $spacing)}] [expr {max(0, [$box yMin] - $spacing)}] \
          [expr {min($width, [$box xMax] + $spacing)}] [expr {min($height, [$box yMax] + $spacing)}]]
      }
      append pin_text "    END\n"
      incr ports
    }
    if {$ports == 0} {
      error "views: pin $name has no shape"
    }
    append pin_text "  END $name\n"
  }

  # Obstructions, OVERLAP last: a reader whose technology has no such layer
  # drops the whole OBS section at an unknown layer, or only what follows it
  set obs_text "  OBS\n"
  foreach layer_name $abstract_closed_layers {
    set rects $allowed
    if {[info exists holes($layer_name)]} {
      foreach hole $holes($layer_name) { set rects [abstract_subtract $rects $hole] }
    }
    append obs_text "    LAYER $layer_name ;\n"
    foreach rect $rects {
      append obs_text "      RECT [join [lmap value $rect {abstract_um $value}]] ;\n"
    }
  }
  foreach layer_name $abstract_grid_layers {
    set rects {}
    foreach net [$block getNets] {
      if {![$net isSpecial]} { continue }
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} { continue }
          lappend rects [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    if {[info exists holes($layer_name)]} {
      foreach hole $holes($layer_name) { set rects [abstract_subtract $rects $hole] }
    }
    append obs_text "    LAYER $layer_name ;\n"
    foreach rect $rects {
      append obs_text "      RECT [join [lmap value $rect {abstract_um $value}]] ;\n"
    }
  }
  append obs_text "    LAYER OVERLAP ;\n"
  foreach rect $allowed {
    append obs_text "      RECT [join [lmap value $rect {abstract_um $value}]] ;\n"
  }
  append obs_text "  END\n"

  set lef [open $path w]
  puts $lef "# Abstract of [$block getName], written by flow/views.tcl from the routed database"
  puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;"
  puts $lef "UNITS\n  DATABASE MICRONS $dbu ;\nEND UNITS\n"
  puts $lef "MACRO [$block getName]"
  puts $lef "  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  FOREIGN [$block getName] 0 0 ;"
  puts $lef "  SIZE [abstract_um $width] BY [abstract_um $height] ;"
  puts -nonewline $lef $pin_text
  puts -nonewline $lef $obs_text
  puts $lef "END [$block getName]\n\nEND LIBRARY"
  close $lef
}

# Timing model, and the abstract and netlist once
set library_name [expr {$corner eq "slow" ? "ss_100C_1v60" : "ff_n40C_1v95"}]
write_timing_model -library_name htp_core_$library_name $out/htp_core_$library_name.lib
if {$corner eq "slow"} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  write_block_abstract $out/htp_core.lef
  write_verilog $out/htp_core.v
}
