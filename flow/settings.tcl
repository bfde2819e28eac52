# Layout settings of htp_core, by stage of the flow

proc setting_from_env {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Run
set design htp_core
set flow_dir [setting_from_env FLOW_DIR build/flow]
set netlist [setting_from_env NETLIST build/synth/htp_core.v]
set sdc_file [setting_from_env SDC constraints/func.sdc]
set threads [setting_from_env FLOW_THREADS 8]

# Kit
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set tech_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
set cell_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
set slow_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set site unithd
# The npc of and2_0 stands under 0.27 um from that of 65 other cells when they
# abut, every decap among them, which breaks npc.2 (and2_1, of the same outline,
# breaks it beside none), so repair may not size a cell down to it.
set dont_use_cells {
  sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*
  sky130_fd_sc_hd__and2_0
}

# SRAM views
# The Makefile writes run-time copies of the kit's views: the Liberty without the
# 0.04 ns transition limit on address and mask pins that no driver meets, and the
# LEF with a gate area on each input so that antenna repair protects its nets.
set sram_master sky130_sram_2kbyte_1rw1r_32x512_8
set sram_lef $flow_dir/views/$sram_master.lef
set sram_lib $flow_dir/views/${sram_master}_TT_1p8V_25C.lib

# Outline
# At 55% of the area free of macros, halos and keep-out, the cell area of the
# routed layout of run r07 (672,282 um2, without taps, fill or decap)
# needs a core of 5,035,106 um2 at 1.3:1, and a die within 5,085,000 um2.
# Three floorplans at that outline (runs r08 to r10) left the router with
# thousands of violations, so the die stays at the outline of run r07, the
# smallest that has routed: the core that holds the SRAM field with 60 um
# channels above a 60 um south band.
set cell_area_plan 0.672282e6
set utilization_target 0.55
set aspect_ratio 1.3
set core_margin_x 5.52
set core_margin_y 5.44
set core_width 2606.36
set core_height 2004.64
set die_area_goal 5085000.0
set south_band_min 60.0

# The floorplan check fails above this utilization.  Taps are counted already,
# and repair and the clock tree add 7 to 10 points more, which from 60% reaches
# the 68% that was the highest seen to route on met1 to met4.
set utilization_limit 0.60

# PLL keep-out in the north-west corner: 350 um and a 10 um halo
set keepout_size 360.0

# SRAM field
set macro_width 683.1
set macro_height 416.54
set macro_halo 10.0
set field_columns 3
set field_rows 4
# Column channels, west to east, from macro edge to macro edge.  Between the
# orbit column and the first turn buffer column only the orbit's read address
# (right edge) meets the turn buffer's write address and controls (left edge),
# 16 pins a macro; between the two turn buffer columns the read data of all
# eight macros also meets on its way to the readback multiplexer, which in r07
# held the only congested stretch of the field, so that channel keeps its 60
# um.  What the narrower channels give up widens the strip and the gap between
# the keep-out and the field: every wire between the strip and the north
# channel passes that gap, which overflowed at 7.6 and 17.8 um (r08 to r10).
# Row channels are open to the placer, and their mouths at the strip carry the
# wires of the logic in them, which overflowed at 52.66 um (r10).  The east
# channel carries the east column's port 1 address and select and the wires
# that run past the macros to the packet unit: 166 nets crossed it at the
# second row, against 87 met2 and met4 tracks at 26 um (r10).
set column_channels {48.0 60.0}
set row_channel_min 59.0
set north_channel_min 52.0
set east_channel 40.0
# The north channel over the orbit column keeps only the band along the macro
# tops that port 1's capture flops need; the datapath that the placer put there
# reached the strip only through the gap beside the keep-out.
set north_channel_closed_columns 1
set column_patterns {
  {^u_orbit\\?[/.]u_ram([0-3])\\?[/.]}
  {^u_turn\\?[/.]u_ram([0-3])\\?[/.]}
  {^u_turn\\?[/.]u_ram([4-7])\\?[/.]}
}

# Macro tops sit 0.8 um above a multiple of 6.9 um, where the router was seen to
# reach their top-edge pins; the row pitch is the smallest multiple of 6.9 um that
# leaves the row channel, so the row channels come out at 59.56 um.
set macro_top_grid 6.9
set macro_top_offset 0.8

# Row pitch and blocked area
set row_pitch [expr {ceil(($macro_height + $row_channel_min) / $macro_top_grid) * $macro_top_grid}]
set macro_halo_area [expr {($macro_width + 2 * $macro_halo) * ($macro_height + 2 * $macro_halo)}]
set blocked_area [expr {$field_columns * $field_rows * $macro_halo_area + $keepout_size * $keepout_size}]
set core_area_plan [expr {$cell_area_plan / $utilization_target + $blocked_area}]
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]

# Channel blockages
# Rows next to port 1 (top and right macro edges) stay open for the read capture
# flops over this band; the rest of each channel gets a soft blockage.  Beside
# the right-edge port 1 pins the open rows reach this far east of the halo, so
# the side of a column channel that faces the next column's port 0 pins stays
# free for their wires.
set port1_band 16.0
set port1_reach 20.0
# Row channels hold the read capture flops and the write buses of the macros
# on both sides, and the orbit and turn buffer logic that serves them, so they
# stay open to the placer.
set row_channels_open 1

# Pins
set pin_hor_layer met3
set pin_ver_layer met2
set core_clk_offset 20.0

# Routing layers
set signal_layer_min met1
set signal_layer_max met4
set clock_layer_min met3
set clock_layer_max met4

# Power grid
set power_net VPWR
set ground_net VGND
set rail_width 0.48
set strap4_width 1.6
set strap4_pitch 27.6
set strap4_offset 13.8
# The met5 pitch divides the SRAM row pitch (476.1 = 23 x 20.7), so every macro
# is crossed at the same heights; a pitch that does not divide it left crossings
# over the halos without vias.  The offset from the field's bottom edge keeps
# strap edges off the ends of the macro rings and of the met4 straps at the
# halos, where pdngen leaves partly covered crossings without vias (at this
# pitch 6 um is clean, 2 and 8 um are not).  Fed only at the die edges, a 0.83 W trial netlist with
# everything packed into the strip and south band dropped 3.6% with 6.4 um met5
# straps at 69 um; 9.6 um at 34.5 um gave 1.8%, and 5.7 um at 20.7 um keep
# that share of met5.
set strap5_width 5.7
set strap5_pitch 20.7
set strap5_macro_offset 6.0

# Static IR drop at the slow corner's supply, fed at the met5 block pins
set supply_voltage 1.60
set sram_power 0.005
set ir_drop_limit 0.03

# Taps
set tap_master sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14

# Placement
set place_density 0.65
set region_lane 24.0
set placement_regions [setting_from_env PLACE_REGIONS 1]
set scan_flow [setting_from_env SCAN_FLOW 1]

# Port buffers
# Every switching port meets a buffer of its own.  They are dont_touch from the
# placement on, so that no repair removes, resizes or bypasses them; buf_4 is
# strong enough for the nets behind them, which repair still buffers.
set port_buffer sky130_fd_sc_hd__buf_4
set port_buffer_forced {scan_en test_mode}
set port_buffer_inset 2.0
set buffer_master_pattern {__(buf|bufbuf|clkbuf|dlygate[a-z0-9]*|dlymetal[a-z0-9]*)_[0-9]+$}

# The buffer that a port's net meets alone, antenna diodes aside, or "" if none
proc port_buffer {net} {
  if {$net eq "NULL"} {
    return ""
  }
  set iterms {}
  foreach iterm [$net getITerms] {
    if {![string match *__diode_* [[[$iterm getInst] getMaster] getName]]} {
      lappend iterms $iterm
    }
  }
  if {[llength $iterms] != 1 || [$net getBTermCount] != 1} {
    return ""
  }
  set iterm [lindex $iterms 0]
  set inst [$iterm getInst]
  if {![regexp $::buffer_master_pattern [[$inst getMaster] getName]]} {
    return ""
  }
  set port [lindex [$net getBTerms] 0]
  set pin [[$iterm getMTerm] getName]
  if {[$port getIoType] eq "INPUT" && $pin eq "A"} {
    return $inst
  }
  if {[$port getIoType] eq "OUTPUT" && $pin eq "X"} {
    return $inst
  }
  return ""
}

# Signal ports other than the clocks, with their buffers or "", as pairs
proc port_buffers {block} {
  set pairs {}
  foreach port [$block getBTerms] {
    set name [$port getName]
    if {[$port getSigType] in {POWER GROUND} || $name in {core_clk link_clk}} {
      continue
    }
    lappend pairs $name [port_buffer [$port getNet]]
  }
  return $pairs
}

# Buffers for the ports that buffer_ports leaves out, each behind its port
proc insert_port_buffers {block} {
  foreach name $::port_buffer_forced {
    set net [[$block findBTerm $name] getNet]
    if {$net ne "NULL" && [port_buffer $net] eq ""} {
      insert_buffer -buffer_cell $::port_buffer -net [get_nets [$net getName]] -buffer_name ${name}_port_buffer
    }
  }
}

proc protect_port_buffers {block {skip {}}} {
  set protected 0
  foreach {name buffer} [port_buffers $block] {
    if {$buffer ne "" && ![regexp "^($skip)\\\[" $name]} {
      $buffer setDoNotTouch 1
      incr protected
    }
  }
  return $protected
}

# Spare cells
set spare_pitch 150.0
set spare_fraction 0.02
set spare_flop sky130_fd_sc_hd__sdfxtp_1
set spare_logic {
  sky130_fd_sc_hd__nand2_2 sky130_fd_sc_hd__nor2_2 sky130_fd_sc_hd__and2_2
  sky130_fd_sc_hd__or2_2 sky130_fd_sc_hd__xor2_2 sky130_fd_sc_hd__mux2_2
  sky130_fd_sc_hd__a21oi_2 sky130_fd_sc_hd__o21ai_2 sky130_fd_sc_hd__inv_2
}
set spare_tie sky130_fd_sc_hd__conb_1

# Scan targets, held by the floorplan check
set scan_chains 8
set scan_balance 0.10
set sync_first_stage_pattern {sync_stage1}

# Placed timing
set timing_derate 0.05
set sram_derate 0.10
set units {u_framer u_equalizer u_normalizer u_orbit u_turn u_packet}

# Corners and modes after placement
# Hold is repaired at the fast corner, in both modes; the SRAM has only its
# typical view, which serves every corner.
set fast_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
set func_sdc constraints/func.sdc
set shift_sdc constraints/shift.sdc
set scenes {func_slow func slow func_fast func fast shift_slow shift slow shift_fast shift fast}

# Clock tree
# The skew bound keeps the builder from spending skew on data paths; 0.15 ns
# stays inside the 0.3 ns that the timing budget allows for gated branches.
# With clkbuf_4 and clusters of 20 sinks within 60 um the core_clk tree took
# 6.2 ns at the slow corner and 1,950 buffers; the larger buffers and clusters
# below took 4.8 ns and 1,200, with 180 ps of clock slew at the registers.
set cts_buffers {sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set cts_root_buffer sky130_fd_sc_hd__clkbuf_16
set cts_max_skew 0.15
set cts_cluster_size 30
set cts_cluster_diameter 100
set sram_clock_pins {clk0 clk1}

# Ports held by case analysis in both modes
# Their nets carry no slew in the timer while held, yet sign-off holds them to
# the limits, so repair and the limit counts see them released.  The values
# are those of the SDCs, set again for timing.
set case_ports {scan_en test_mode}
set case_values {func 0 shift 1}

proc release_case_ports {} {
  foreach {mode value} $::case_values {
    set_mode $mode
    unset_case_analysis [get_ports $::case_ports]
  }
  set_mode func
}

proc hold_case_ports {} {
  foreach {mode value} $::case_values {
    set_mode $mode
    set_case_analysis $value [get_ports $::case_ports]
  }
  set_mode func
}

# Clock nets may use met2 from here on.  Held to met3 and met4, a trunk through
# a 40 um column channel between the SRAMs took a 2.1 mm detour for 0.3 mm and
# put 1.4 ns of skew into the routed tree.
set route_clock_layer_min met2

# Timing repair
# Hold keeps more margin on placement estimates than on global routes.
set setup_margin 0.0
set cts_hold_margin 0.10
set route_hold_margin 0.05
# The route stage repairs in two rounds, and in up to two more, with this much
# setup in hand, while the reroute of the last leaves a setup miss at ss: on
# the gated netlist with its gates on earlier trunk nets the second round's
# reroute left a divider path 0.051 ns short, 0.024 ns after detailed
# routing (r37).
set route_repair_rounds 4
set route_late_setup_margin 0.03

# Global routing
# The adjustments of 0.6, 0.45, 0.2 and 0.15 that halve detailed routing on
# smaller sky130hd blocks left 14,219 congested gcells here, 0.45, 0.35, 0.1 and
# 0.1 left 5,721 and these about 3,000, most of them at the SRAM pins in the
# 40 um column channels that the field had then.  Detailed routing then ends clean.
set layer_adjustments {met1 0.3 met2 0.2 met3 0.1 met4 0.1}
set diode_cell sky130_fd_sc_hd__diode_2
set antenna_ratio_margin 30

# Diodes on the detailed routes for what antenna repair on the global routes
# left, one more detailed route, and the check of its result; cells that were
# already placed stay where they are
proc diode_round {drc_report antenna_report} {
  global diode_cell antenna_ratio_margin fill_cells route_iterations
  set block [ord::get_db_block]
  remove_fillers

  # remove_fillers keeps the decaps that fill placed, which are no spacers
  foreach inst [$block getInsts] {
    if {[string match FILLER_* [$inst getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
  }
  repair_antennas $diode_cell -diode_only -ratio_margin $antenna_ratio_margin
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  filler_placement $fill_cells
  global_connect
  detailed_route -output_drc $drc_report -droute_end_iter $route_iterations
  return [check_antennas -report_file $antenna_report]
}

# Extraction rules, min and max, from the kit's calibre-derived files
set rc_rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set rc_rules_max $rc_rules_dir/rules.openrcx.sky130A.max.calibre
set rc_rules_min $rc_rules_dir/rules.openrcx.sky130A.min.calibre

# Detailed routing stops after this many iterations, with what is left reported
set route_iterations 30

# Electrical clean-up after routing
# The stage extracts its layout as sign-off does: OpenROAD, the kit's rules,
# and these cut resistances in ohms, which sign-off sets on the database
# whatever set_layer_rc said.
set eco_extractor [setting_from_env OPENROAD openroad]
set eco_cut_resistance {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38}
# Repair keeps this share of each slew and capacitance limit, in percent, in
# hand for the difference between its estimate of the new wires and their
# extraction once routed.  At 20% it also buffered nets that met their limits,
# in the crowded column channels, and the rerouted pieces took detours of up to
# 2 mm that broke the limits, so the margin stays small.
set eco_slew_margin 5
set eco_cap_margin 5

# A round can leave a few misses on the buffers that it added itself, whose
# routed wires differ from repair's estimate; the next round repairs those.
# Behind the designed clock tree a first round lost 0.5 ns of setup on one
# such buffer and three rounds left three slew misses (r19), hence five.
set eco_rounds 5

# Fill, largest first
set fill_cells {
  sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6 sky130_fd_sc_hd__decap_4
  sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1
}

# Reports
# Worst and total setup or hold slack of each clock in one scene, and the worst
# of all path groups (bounded crossings and ports too), as one line
proc clock_slack_line {scene delay} {
  set line "$scene [expr {$delay eq "max" ? "setup" : "hold"}]"
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set worst ""
    set total 0.0
    set failing 0
    foreach path_end [find_timing_paths -path_delay $delay -scenes $scene -path_group $name \
        -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0] {
      set total [expr {$total + [get_property $path_end slack]}]
      incr failing
    }
    set worst_end [find_timing_paths -path_delay $delay -scenes $scene -path_group $name -group_path_count 1]
    if {[llength $worst_end] > 0} {
      set worst [format %.3f [get_property $worst_end slack]]
    }
    append line [format "  %s wns %s tns %.3f failing %d" $name $worst $total $failing]
  }
  append line [format "  all wns %.3f" [sta::worst_slack -$delay -scene $scene]]
  return $line
}
