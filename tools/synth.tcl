# Synthesis of htp_core at the slow corner, run from the repository root as: gatesyn tools/synth.tcl THREADS

set threads [lindex $argv 0]
set output build/synth
set kit $::env(PDK_ROOT)/sky130A/libs.ref
file mkdir $output
set_thread_count $threads

# Libraries
# The first Liberty sets the units, so the SRAM's comes last
read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $kit/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
read_lef -tech $kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $kit/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
read_lef $kit/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef

# Cells left out
# The scan swap knows the twins of dfxtp, dfrtp and dfstp only, and adds the scan flops and lockup latches
# itself. Delay cells are kept for hold repair in the layout.
set_dont_use {
    sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*
    sky130_fd_sc_hd__dlygate4sd* sky130_fd_sc_hd__dlymetal6s*
    sky130_fd_sc_hd__dlr* sky130_fd_sc_hd__dlx* sky130_fd_sc_hd__dlclkp_*
    sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__edf*
    sky130_fd_sc_hd__dfbb* sky130_fd_sc_hd__dfrtn_* sky130_fd_sc_hd__df?bp_*
}

# Registers
# Every register of the RTL keeps its own flop and stores its own value, so that the netlist pairs with the
# RTL register by register
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {rst_n link_rst_n}

# Sources
if {[file exists rtl/files.f]} {
    set sources {}
    set list [open rtl/files.f]
    foreach line [split [read $list] \n] {
        set line [string trim $line]
        if {$line ne "" && ![string match #* $line]} {
            lappend sources $line
        }
    }
    close $list
} else {
    set sources [lsort [glob rtl/*.v]]
}
read_rtl -top htp_core -include rtl -ignore_assertions {*}$sources

# Constraints
read_sdc -read_dir /opt/signoff constraints/func.sdc

# Kept cells and nets
# An always-enabled clock gate would be removed without dont_touch
set registers {}
foreach cell [all_registers -cells] {
    dict set registers [get_full_name $cell] 1
}
set clock_gates {}
foreach cell [get_cells *] {
    if {[dict exists $registers [get_full_name $cell]]} {
        continue
    }
    if {[string match sky130_fd_sc_hd__sdlclkp_* [get_property $cell ref_name]]} {
        lappend clock_gates $cell
    }
}
if {![llength $clock_gates]} {
    error "no sky130_fd_sc_hd__sdlclkp clock gate found"
}
set_dont_touch $clock_gates

# The revision B1 change gates the orbit write enable with one spare cell, so it stays one named net
set orbit_write_enable [get_nets *orbit_we]
if {[llength $orbit_write_enable] != 1} {
    error "expected one net named orbit_we, found [llength $orbit_write_enable]"
}
set_dont_touch $orbit_write_enable

# Synthesis
# Aim at 90% of each period, since the scan swap's multiplexer and the skew of the gated clock tree come
# later and take about 0.5 ns. In a trial placement with ideal clocks this left 0.13 ns more slack after
# repair than a full-period aim, with no more area.
set_layout_estimate -figures {aim 0.9}
synthesize -stages $output/stages

# Netlist and reports
write_netlist $output/htp_core.v
report_cell_usage > $output/htp_core.cells.rpt
report_results > $output/htp_core.results.rpt
report_estimate -path_count 4 > $output/htp_core.estimate.rpt
report_checks -path_count 20 > $output/htp_core.timing.rpt

# Worst setup slack at each unit's registers, with ideal clocks and wires by fan-out, before layout repair
set unit_slack {}
foreach pin [all_registers -data_pins] {
    set name [get_full_name $pin]
    set dot [string first . $name]
    set unit [expr {$dot > 0 ? [string range $name 0 [expr {$dot - 1}]] : "top level"}]
    set slack [get_property $pin slack_max]
    if {![dict exists $unit_slack $unit] || $slack < [lindex [dict get $unit_slack $unit] 0]} {
        dict set unit_slack $unit [list $slack $name]
    }
}
set report [open $output/htp_core.units.rpt w]
puts $report [format "%-20s %10s  %s" unit slack_ns endpoint]
foreach unit [lsort [dict keys $unit_slack]] {
    lassign [dict get $unit_slack $unit] slack name
    puts $report [format "%-20s %10.3f  %s" $unit $slack $name]
}
close $report
