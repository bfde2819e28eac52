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

# Timing model, and the abstract once
set library_name [expr {$corner eq "slow" ? "ss_100C_1v60" : "ff_n40C_1v95"}]
write_timing_model -library_name htp_core_$library_name $out/htp_core_$library_name.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/htp_core.lef
  write_verilog $out/htp_core.v
}
