# Functional mode: core_clk at 100 MHz and link_clk at 125 MHz, asynchronous to each other

source /opt/signoff/sdc.tcl

# Clocks
create_clock -name core_clk -period 10.0 [get_ports core_clk]
set_clock_uncertainty -setup 0.3 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

create_clock -name link_clk -period 8.0 [get_ports link_clk]
set_clock_uncertainty -setup 0.25 [get_clocks link_clk]
set_clock_uncertainty -hold 0.05 [get_clocks link_clk]

# Scan is off in functional mode
set_case_analysis 0 [get_ports scan_en]
# Reset synchronizers use their flops, not the test bypass
set_case_analysis 0 [get_ports test_mode]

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

# West input and south controls, core_clk
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 5.0 [get_ports {in_valid in_data[*]}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {in_valid in_data[*]}]
set_input_delay {*}$core_outside -max 4.0 [get_ports {rst_n turn_marker freeze}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {rst_n turn_marker freeze}]

# East output, link_clk
set link_outside [at_mean_arrival link_clk]
set_output_delay {*}$link_outside -max 3.5 [get_ports {out_valid out_data[*]}]
set_output_delay {*}$link_outside -min 0.0 [get_ports {out_valid out_data[*]}]

# Link reset
# link_rst_n is asynchronous to both clocks, so it has no input delay and its paths are bounded instead
set_max_delay 8.0 -ignore_clock_latency -from [get_ports link_rst_n]

# Clock crossing
# Gray pointers and reset levels enter the other clock's synchronizers, which resolve any timing, so the
# bound only limits skew between pointer bits and there is no hold check. The first stages are sorted by
# the clock that captures them, so that a reset or enable from their own clock keeps its full check.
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

# The link side reads a FIFO entry only after the write pointer that covers it has passed its synchronizer,
# so the entry has been stable for two link cycles. The read path is bounded and has no hold check.
set fifo_entries [get_cells *u_fifo.entry*.data*]
set_max_delay 8.0 -ignore_clock_latency -from $fifo_entries -to [get_clocks link_clk]
# No hold check on the FIFO read path, see above
set_false_path -hold -from $fifo_entries -to [get_clocks link_clk]

# Scan chains
# The chains exist once the layout has stitched them, with a buffer behind each scan input
if {[llength [get_cells -quiet *scan_in_buffer*]]} {
    # With scan_en at 0 the scan data ports carry nothing, so they are bounded like asynchronous ports
    set_max_delay 8.0 -ignore_clock_latency -from [get_ports scan_in[*]]
    # Scan outputs are bounded like asynchronous ports, see above
    set_max_delay 8.0 -ignore_clock_latency -to [get_ports scan_out[*]]
    # The scan path from a lockup latch into the other clock's flip-flop is never selected in functional
    # mode, so it is bounded like the FIFO crossing
    set_max_delay 8.0 -ignore_clock_latency -from [get_cells *scan_lockup*]
    # No hold check on the unused scan path across clocks, see above
    set_false_path -hold -from [get_cells *scan_lockup*]
}
