# Copy of the final database with one SRAM's clk1 back on the root clock net, for the port clock check

source flow/settings.tcl
set output [setting_from_env PORT_CLOCKS_DB $flow_dir/port_clocks_bad/6_final.odb]

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_db $flow_dir/6_final.odb

# Extraction refuses a net that its metal does not join, so both nets lose
# their wires and are routed again.
set block [ord::get_db_block]
set pin [[$block findInst u_turn.u_ram2.u_sram] findITerm clk1]
set leaf [$pin getNet]
set root [[$block findBTerm core_clk] getNet]
foreach net [list $leaf $root] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
$pin disconnect
$pin connect $root
puts "u_turn.u_ram2.u_sram/clk1 moved to [$root getName]"

set_thread_count $threads
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $route_clock_layer_min-$clock_layer_max
global_route -allow_congestion
detailed_route -droute_end_iter 5

file mkdir [file dirname $output]
write_db $output
