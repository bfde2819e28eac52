# Copy of a built database with the deepest core_clk leaf buffer fed from the root buffer, for the clock check

source flow/settings.tcl
set source [setting_from_env CLOCK_CHECK_SOURCE $flow_dir/6_final.odb]
set output [setting_from_env CLOCK_CHECK_DB $flow_dir/clock_check_bad/bad.odb]
set parasitics [setting_from_env CLOCK_CHECK_PARASITICS extracted]

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_db $source
set block [ord::get_db_block]

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Root buffer on the port's net
set top NULL
foreach iterm [[[$block findBTerm core_clk] getNet] getITerms] {
  if {[regexp {__clkbuf_} [[[$iterm getInst] getMaster] getName]]} {
    set top [output_net [$iterm getInst]]
  }
}
if {$top eq "NULL"} {
  error "no clock buffer on the core_clk port's net"
}

# Leaf nets by depth, through tree buffers and delay cells only
set queue [list $top 1]
set deepest NULL
set deepest_level 0
while {[llength $queue]} {
  lassign $queue net level
  set queue [lrange $queue 2 end]
  set clocks_registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {__clk(buf|inv|dlybuf4s[0-9]+)_} $master]} {
      lappend queue [output_net $inst] [expr {$level + 1}]
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![string match *lclkp* $master]} {
      set clocks_registers 1
    }
  }
  if {$clocks_registers && $level > $deepest_level} {
    set deepest $net
    set deepest_level $level
  }
}
if {$deepest eq "NULL"} {
  error "no leaf net found under [$top getName]"
}

# Leaf buffer onto the root buffer's output
# Extraction refuses a net that its metal does not join, so on a routed
# database both nets lose their wires and are routed again.
set buffer_input NULL
foreach iterm [$deepest getITerms] {
  if {[$iterm isOutputSignal]} {
    set buffer_input [[$iterm getInst] findITerm A]
  }
}
set old_net [$buffer_input getNet]
foreach net [list $old_net $top] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
# The tree stage keeps its cells dont_touch
[$buffer_input getInst] setDoNotTouch 0
$buffer_input disconnect
$buffer_input connect $top
puts "[[$buffer_input getInst] getName] at level $deepest_level moved from [$old_net getName] to [$top getName]"

if {$parasitics eq "extracted"} {
  set_thread_count $threads
  set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $route_clock_layer_min-$clock_layer_max
  global_route -allow_congestion
  detailed_route -droute_end_iter 5
}

file mkdir [file dirname $output]
write_db $output
