===================================================
r15: release run, A0 and B1 from one clean checkout
===================================================

Commit 3d86673, cloned beside the workspace and built with ``make signoff``
on eight threads: A0's flow to GDS and its checks, B1's ECO on A0's final
database with its final stage, GDS, layer XOR, spare map, proof and early
check, then a whole ``signoff run --record`` of each revision. A0's layout is
r13's to the byte (the same final DEF); what is new is B1 and the lock
comparison, which ran here.

Sign-off
========

.. code-block:: text

   htp_core (A0)
   PASS  lock, size, structure, antenna, design, placement, grid, equiv,
         crossings, parasitics, electrical, macros, slack, corners, coverage,
         rtl, clocks, sdc, constrained, exceptions, power, bench, routing,
         gatesim, ir, mutants, lvs, drc                            (28 groups)
   OPEN  goals        fail die_area_um2: 5.2754e+06 (at most 5.085e+06) [open: r11: ...]
   SIGNOFF OPEN htp_core (not signed off): 28 passed; open: goals

   htp_core_b1 (B1)
   PASS  lock, size, structure, antenna, grid, crossings, macros, placement,
         parasitics, slack, corners, equiv, bench, design, clocks,
         constrained, sdc, exceptions, frozen, coverage, rtl, gatesim, power,
         routing, ir, mutants, lvs, drc                            (28 groups)
   OPEN  electrical   fail slew/func/ss_100C_1v60: 6 pins over; worst spare_ch62_and2_2_0/A 1.553 ns (at most 1.5) [open: r15: ...]
                      fail capacitance/func/ss_100C_1v60: 1 pins over; worst spare_ch61_flop_1/Q 106.4 fF (at most 102.5) [open: ...]
                      (the same in shift mode)
   OPEN  goals        fail die_area_um2: 5.2754e+06 (at most 5.085e+06) [open: B1 keeps A0's outline ...]
   SIGNOFF OPEN htp_core_b1 (not signed off): 28 passed; open: electrical, goals

Both runs end OPEN on listed items only. ``frozen`` passed on B1 against
A0's final DEF with ports, pins, pin order, outline, placement, base layers
and clock tree kept and nothing excepted, and B1's gate-level simulation,
the DR-10 run with random SRAM contents included, passed in ``gatesim``.

The project's checks
====================

.. list-table::
   :header-rows: 1

   * - Check
     - A0
     - B1
   * - equivalence of the routed netlist and the RTL
     - equivalent, exit 0, 9 s
     - equivalent against B1's patched RTL, exit 0, 24 s
   * - floorplan, layout, port clocks, scan shift, reset from unknown values
     - pass (utilization 47.3% listed)
     - early constraint check on B1's DEF: placement, sdc, constrained and
       exceptions pass
   * - layer XOR against A0, through li1
     - —
     - 35 layers compared, every XOR empty, 180 s
   * - spare map
     - 177 groups, 2,124 spares, every row point within 99.0 um of a group
     - 35 spares used, every B1 function's cells within reach (kick at 1.5
       um, framing error at 67.6 um)

The XOR counts 33 more li1 shapes in B1 than in A0 (8,930,472 against
8,930,439) with an empty XOR, so the extra shapes lie inside A0's li1 and the
mask is the same; the layer comparison is of areas, as the masks are.

B1's ECO
========

.. code-block:: text

   delta_instances 25         (2 flops, 23 gates, from B1's own cells)
   spares_used 35             (10 of them and2 buffers on long new nets)
   endpoints_checked 11108    (simulated against B1 before routing, 0 differ)
   nets_touched 79, nets_rerouted 44, detailed_route_violations 0
   cells_changed 0, other_nets_changed 0

The slew repair of the B1 stage was reworked on this A0 database before the
run, each layout judged on the final stage's extraction at ss:

.. list-table::
   :header-rows: 1

   * - Slew repair in the B1 stage
     - Slew / capacitance pins
     - Setup (ns)
   * - spare inputs of A0 nets only, 350 um stretches (as in 1bc704a)
     - 10 / 3
     - +0.054
   * - loads of spare-driven nets too
     - 4 / 1
     - −0.038
   * - with loads far apart on chains of their own, 400 um stretches
     - 11 / 2
     - +0.054
   * - lower threshold, cells beside every driver, chains placed one spare
       at a time, further passes on global routes (five layouts)
     - 5 to 54 / 2 to 13
     - −10.4 to −0.37
   * - spare placement weighed by SRAM detours
     - 9 to 14 / 3 to 4
     - −1.53 to −0.004
   * - ways past the SRAMs' ends, no cell behind near loads (this run)
     - 6 / 1
     - +0.079
   * - the same with or2 cells as buffers too
     - 6 / 1
     - −0.35
   * - the same with a buffer beside every spare flop (two layouts)
     - 0 / 0
     - −0.33

The last row cleared every limit but put a buffer on the kick flop's path to
the orbit unit's write enable, which then missed setup; the run keeps the
row before it, whose one net over its limits is listed.

Worst paths
===========

From sign-off's reports, with the clock arrival at launch and capture and the
slowest cell of the data path (``scripts/worst_paths.py``). A0:

.. code-block:: text

   setup, ss 1.60 V 100 C, func
     core_clk       +0.064  u_equalizer.g_level[8].g_compress.g_stage.stored[62] -> u_equalizer.low_kept[19]
                    clock at launch 6.833, at capture 16.186; data 8.743 ns over 13 cells, slowest sky130_fd_sc_hd__fa_1 1.219
     path           +0.148  u_packet.out_data[33] -> scan_out[7]
                    clock at launch 0.000, at capture none; data 7.852 ns over 10 cells, slowest sky130_fd_sc_hd__dlygate4sd3_1 1.217
     link_clk       +1.804  u_packet.u_fifo.read_pointer[1] -> u_packet.out_data[1]
                    clock at launch 1.929, at capture 9.779; data 5.605 ns over 13 cells, slowest sky130_fd_sc_hd__or3_1 1.045
     asynchronous   +4.149  u_packet.u_link_reset_sync.sync_stage2 -> u_packet.out_data[0]
                    clock at launch 1.929, at capture 9.765; data 3.776 ns over 9 cells, slowest sky130_fd_sc_hd__sdfrtp_1 0.715
   hold, ff 1.95 V -40 C, func
     core_clk       +0.097  u_packet.u_fifo.entry[8].data[11] -> u_packet.u_fifo.entry[5].data[11]
                    clock at launch 2.204, at capture 2.477; data 0.196 ns over 2 cells, slowest sky130_fd_sc_hd__sdfxtp_1 0.196
     link_clk       +0.166  u_packet.u_fifo.u_write_pointer_sync.sync_stage1[3] -> u_packet.u_fifo.u_write_pointer_sync.sync_stage2[3]
                    clock at launch 0.658, at capture 0.727; data 0.177 ns over 2 cells, slowest sky130_fd_sc_hd__dfxtp_1 0.177
     asynchronous   +0.216  u_packet.u_link_reset_sync.sync_stage2 -> u_packet.out_data[2]
                    clock at launch 0.657, at capture 0.727; data 0.451 ns over 6 cells, slowest sky130_fd_sc_hd__sdfrtp_1 0.202

B1, whose worst core path is A0's with 13 ps more slack:

.. code-block:: text

   setup, ss 1.60 V 100 C, func
     core_clk       +0.077  u_equalizer.g_level[8].g_compress.g_stage.stored[62] -> u_equalizer.low_kept[19]
                    clock at launch 6.839, at capture 16.199; data 8.738 ns over 13 cells, slowest sky130_fd_sc_hd__fa_1 1.219
     path           +0.148  u_packet.out_data[33] -> scan_out[7]
                    clock at launch 0.000, at capture none; data 7.852 ns over 10 cells, slowest sky130_fd_sc_hd__dlygate4sd3_1 1.217
     link_clk       +1.804  u_packet.u_fifo.read_pointer[1] -> u_packet.out_data[1]
                    clock at launch 1.929, at capture 9.779; data 5.605 ns over 13 cells, slowest sky130_fd_sc_hd__or3_1 1.045
     asynchronous   +4.149  u_packet.u_link_reset_sync.sync_stage2 -> u_packet.out_data[0]
                    clock at launch 1.929, at capture 9.765; data 3.776 ns over 9 cells, slowest sky130_fd_sc_hd__sdfrtp_1 0.715
   hold, ff 1.95 V -40 C, func
     core_clk       +0.097  u_packet.u_fifo.entry[8].data[11] -> u_packet.u_fifo.entry[5].data[11]
                    clock at launch 2.203, at capture 2.476; data 0.196 ns over 2 cells, slowest sky130_fd_sc_hd__sdfxtp_1 0.196
     link_clk       +0.166  u_packet.u_fifo.u_write_pointer_sync.sync_stage1[3] -> u_packet.u_fifo.u_write_pointer_sync.sync_stage2[3]
                    clock at launch 0.658, at capture 0.727; data 0.177 ns over 2 cells, slowest sky130_fd_sc_hd__dfxtp_1 0.177
     asynchronous   +0.216  u_packet.u_link_reset_sync.sync_stage2 -> u_packet.out_data[2]
                    clock at launch 0.657, at capture 0.727; data 0.451 ns over 6 cells, slowest sky130_fd_sc_hd__sdfrtp_1 0.202

Figures
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - A0
     - B1
   * - setup slack at ss (sign-off)
     - +0.064 ns
     - +0.077 ns
   * - hold slack at ff
     - +0.097 ns
     - +0.097 ns
   * - static IR drop, VPWR / VGND
     - 4.61 / 4.74 mV (0.26%)
     - 4.61 / 4.74 mV (0.26%)
   * - power at tt on the workload
     - 219.5 mW
     - 219.5 mW
   * - wire length
     - 4.579 m
     - 4.588 m
   * - cells from synthesis
     - 42,902
     - 42,961

``make views`` then wrote both hand-off sets from this run's layouts; the two
LEF abstracts are identical. The clock check was not run again: A0's layout
is r13's, whose figures stand.

.. image:: r15_routed.png
   :width: 600

.. image:: r15_congestion.png
   :width: 600
