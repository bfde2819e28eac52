# Pin sides of htp_core, sourced by the floorplan after the SRAM field is placed
# Each group of ports is spread evenly over its stretch of one edge, in bit order.

proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_name $port]
  }
  return [lsort -dictionary $names]
}

proc spread_pins {names edge from to} {
  set count [llength $names]
  set step [expr {($to - $from) / double(max($count - 1, 1))}]
  set position $from
  foreach name $names {
    switch $edge {
      west {set layer $::pin_hor_layer; set size {0.8 0.3}; set location [list 0 $position]}
      east {set layer $::pin_hor_layer; set size {0.8 0.3}; set location [list $::die_width $position]}
      south {set layer $::pin_ver_layer; set size {0.3 0.8}; set location [list $position 0]}
      north {set layer $::pin_ver_layer; set size {0.3 0.8}; set location [list $position $::die_height]}
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

set keepout_y0 [expr {$die_height - $keepout_size}]
set south_band_top [expr {[lindex $field_y end] - $macro_halo}]

# Input bus on the west edge below the keep-out, first bits at the top
spread_pins [concat in_valid [port_names {in_data[*]}]] west [expr {$keepout_y0 - 20}] [expr {$core_y0 + 20}]

# Core clock on the north edge just east of the keep-out
spread_pins core_clk north [expr {$keepout_size + $core_clk_offset}] [expr {$keepout_size + $core_clk_offset}]

# Output link on the east edge within the south band
spread_pins [concat link_clk link_rst_n out_valid [port_names {out_data[*]}]] east \
  [expr {$south_band_top - 10}] [expr {$core_y0 + 10}]

# Reset, turn marker, freeze and scan on the south edge
spread_pins [concat rst_n turn_marker freeze scan_en test_mode [port_names {scan_in[*] scan_out[*]}]] south \
  [expr {$keepout_size}] [expr {$die_width - $keepout_size}]
