# Clock arrival at the registers behind each port interface and at the SRAM clock pins, one corner a session

source flow/settings.tcl
set_thread_count $threads

set corner [setting_from_env PORT_CLOCKS_CORNER slow]
set database [setting_from_env PORT_CLOCKS_DB $flow_dir/6_final.odb]
set out_dir [setting_from_env PORT_CLOCKS_OUT $flow_dir/reports]
if {$corner ni {slow fast}} {
  error "port clocks: corner $corner is neither slow nor fast"
}

# Limits
# The registers of one interface may spread by 0.3 ns, and an SRAM clock pin,
# hung on a register leaf, may stand 0.5 ns from the mean arrival of the
# registers that capture its read data.
set port_spread_limit 0.300
set sram_offset_limit 0.500

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty [set ${corner}_lib]
read_liberty $sram_lib
read_db $database

set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]

# Extracted wires, maximum RC at the slow corner and minimum at the fast one
file mkdir $out_dir
set spef $out_dir/port_clocks_$corner.spef
extract_parasitics -ext_model_file [expr {$corner eq "slow" ? $rc_rules_max : $rc_rules_min}]
write_spef $spef
read_spef $spef

# Clock pin of each register, SRAMs left out
set clock_pins [dict create]
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell ref_name] ne $sram_master} {
    dict set clock_pins [get_full_name $cell] $pin
  }
}

# Arrival figures of a list of register names: count, mean, earliest, latest
proc arrivals {names} {
  set values {}
  foreach name $names {
    lappend values [get_property [dict get $::clock_pins $name] arrival_max_rise]
  }
  set count [llength $values]
  if {$count == 0} {
    return {0 0 0 0}
  }
  set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
  return [list $count $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# Registers among cells
proc register_names {cells} {
  set names {}
  foreach cell $cells {
    set name [get_full_name $cell]
    if {[dict exists $::clock_pins $name]} {
      lappend names $name
    }
  }
  return [lsort -unique $names]
}

set report [open $out_dir/port_clocks_$corner.txt w]
set failures 0
puts $report "port clocks $corner corner, [file tail $database], limits: interface spread $port_spread_limit ns,\
  SRAM clock pin $sram_offset_limit ns from its capture registers"
foreach clock {core_clk link_clk} {
  puts $report [format "clock %s mean arrival at its registers %.3f ns" $clock [mean_clock_arrival $clock]]
}

# Port interfaces
foreach {interface clock patterns} {
  input core_clk {in_valid in_data[*]}
  control core_clk {rst_n turn_marker freeze}
  output link_clk {out_valid out_data[*]}
} {
  set ports [get_ports $patterns]
  if {$interface eq "output"} {
    set cells [get_fanin -to $ports -startpoints_only -only_cells]
  } else {
    set cells [get_fanout -from $ports -endpoints_only -only_cells]
  }
  set clocked {}
  foreach cell [all_registers -clock $clock -cells] {
    dict set clocked [get_full_name $cell] 1
  }
  set names {}
  foreach name [register_names $cells] {
    if {[dict exists $clocked $name]} {
      lappend names $name
    }
  }
  lassign [arrivals $names] count mean earliest latest
  set spread [expr {$latest - $earliest}]
  set verdict met
  if {$count == 0} {
    set verdict "FAIL no registers found"
  } elseif {$spread > $port_spread_limit} {
    set verdict FAIL
  }
  if {$verdict ne "met"} {
    incr failures
  }
  puts $report [format "interface %-7s %s ports %d registers %d insertion %.3f ns earliest %.3f latest %.3f spread %.3f ns %s" \
    $interface $clock [llength $ports] $count $mean $earliest $latest $spread $verdict]
}

# SRAM clock pins against the registers that capture their read data
# A port whose read data goes nowhere (port 0 only writes here) is judged
# against the registers that launch its address, data and controls instead.
foreach sram [get_cells -filter "ref_name == $sram_master" *] {
  set sram_name [get_full_name $sram]
  foreach port {0 1} {
    set clock_pin [get_pins $sram_name/clk$port]
    set arrival [get_property $clock_pin arrival_max_rise]
    set kind capture
    set names [register_names [get_fanout -from [get_pins $sram_name/dout$port\[*\]] -endpoints_only -only_cells]]
    if {[llength $names] == 0} {
      set kind launch
      set inputs [get_pins -quiet [lmap name {addr din csb web wmask} {string cat $sram_name/$name$port*}]]
      set names [register_names [get_fanin -to $inputs -startpoints_only -only_cells]]
    }
    lassign [arrivals $names] count mean earliest latest
    set offset [expr {$arrival - $mean}]
    set verdict met
    if {$count == 0} {
      set verdict "FAIL no capture or launch registers found"
    } elseif {abs($offset) > $sram_offset_limit} {
      set verdict FAIL
    }
    if {$verdict ne "met"} {
      incr failures
    }
    puts $report [format "sram %s/clk%d arrival %.3f ns %s registers %d mean %.3f earliest %.3f latest %.3f offset %+.3f ns %s" \
      $sram_name $port $arrival $kind $count $mean $earliest $latest $offset $verdict]
  }
}

puts $report "failures $failures"
close $report
puts [exec cat $out_dir/port_clocks_$corner.txt]
if {$failures > 0} {
  exit 1
}
