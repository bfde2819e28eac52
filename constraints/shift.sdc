# Scan shift mode: both clocks at 20 MHz from the tester, timed together through the chains' lockup latches

source /opt/signoff/sdc.tcl

# Clocks
create_clock -name core_clk -period 50.0 [get_ports core_clk]
set_clock_uncertainty -setup 0.3 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

create_clock -name link_clk -period 50.0 [get_ports link_clk]
set_clock_uncertainty -setup 0.3 [get_clocks link_clk]
set_clock_uncertainty -hold 0.05 [get_clocks link_clk]

# Scan flops take the scan data input
set_case_analysis 1 [get_ports scan_en]
# Reset synchronizers pass their reset input straight through
set_case_analysis 1 [get_ports test_mode]
# The tester holds the core reset inactive while shifting
set_case_analysis 1 [get_ports rst_n]
# The tester holds the link reset inactive while shifting
set_case_analysis 1 [get_ports link_rst_n]

# Port drive and load
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.010 [all_inputs]
set_load 0.010 [all_outputs]

# Transition limit
# The kit cells allow 1.5 ns; the SRAM's view asks 0.04 ns on its address and
# mask pins, which no cell meets, so those pins are held to this limit instead.
set_max_transition 1.5 [current_design]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM has only a typical view, so it gets twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]

# Scan ports, core_clk
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 10.0 [get_ports {scan_in[*] scan_en test_mode}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {scan_in[*] scan_en test_mode}]
set_output_delay {*}$core_outside -max 10.0 [get_ports scan_out[*]]
set_output_delay {*}$core_outside -min 0.0 [get_ports scan_out[*]]

# Functional ports
# The tester holds the functional inputs steady while shifting and ignores the functional outputs, so they
# are bounded like asynchronous ports
set_max_delay 8.0 -ignore_clock_latency -from [get_ports {in_valid in_data[*] turn_marker freeze}]
# Functional outputs, see above
set_max_delay 8.0 -ignore_clock_latency -to [get_ports {out_valid out_data[*]}]

# Clock crossing
# The chains cross between the clocks only through lockup latches, and those paths are timed in full. The
# functional crossing paths below still exist in shift mode but capture nothing that the chains use, so they
# keep the functional mode's bound and have no hold check
set link_registers {}
foreach pin [all_registers -clock link_clk -data_pins] {
    dict set link_registers [get_full_name $pin] 1
}
set core_synchronizers {}
set link_synchronizers {}
foreach pin [get_pins *sync_stage1*/D] {
    if {[dict exists $link_registers [get_full_name $pin]]} {
        lappend link_synchronizers $pin
    } else {
        lappend core_synchronizers $pin
    }
}
# Core to link synchronizers
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks core_clk] -to $link_synchronizers
# Link to core synchronizers
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks link_clk] -to $core_synchronizers
# No hold check into core to link synchronizers, see above
set_false_path -hold -from [get_clocks core_clk] -to $link_synchronizers
# No hold check into link to core synchronizers, see above
set_false_path -hold -from [get_clocks link_clk] -to $core_synchronizers

set fifo_entries [get_cells *u_fifo.entry*.data*]
# FIFO read path into the link side's functional inputs, see above
set_max_delay 8.0 -ignore_clock_latency -from $fifo_entries -to [get_clocks link_clk]
# No hold check on the FIFO read path, see above
set_false_path -hold -from $fifo_entries -to [get_clocks link_clk]
