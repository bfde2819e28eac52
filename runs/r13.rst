===========================================
r13: two ECO rounds, A0 from a clean clone
===========================================

Commit 65be39d, built from a clean clone with ``make signoff`` on eight
threads: the flow to GDS, the project's own checks, then ``signoff run
signoff/htp_core.toml -j 6 --record``. The floorplan and clock tree are
r12's; the ECO stage now repairs in up to three rounds on sign-off's
parasitics and used two.

.. code-block:: text

   PASS  slack, electrical, routing, lvs, drc, ir, power, gatesim, bench,
         coverage, mutants, equiv, clocks, sdc, constrained, ... (27 groups)
   OPEN  goals        fail die_area_um2: 5.2754e+06 (at most 5.085e+06) [open: r11 ...]
   N/A   lock         (no locked limits beside the clone, so nothing was compared)
   SIGNOFF OPEN htp_core (not signed off): 27 passed; open: goals

The clone lay outside the workspace, so the lock comparison did not run; the
lock group passes in CI. The ECO stage's own count on the
extraction that sign-off uses:

.. list-table::
   :header-rows: 1

   * - Database
     - Slew / capacitance pins at ss
     - Worst slack (ns)
   * - routed
     - 391 / 41
     - +0.064
   * - after round 1 (219 cells changed)
     - 4 / 1
     - +0.064
   * - after round 2 (26 cells changed)
     - 0 / 0
     - +0.066

Worst path of each group, from sign-off's reports, with the clock arrival at
launch and capture and the slowest cell of the data path
(``scripts/worst_paths.py``):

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

The core_clk path launches 6.83 ns after the clock edge, through sixteen
clkbuf levels of the stock tree, and captures at 6.19 ns, so 0.65 ns of skew
works against it; the reconvergence credit of 0.22 ns makes up only part of
that. The clock check (``make check-clock``) on this layout:

.. code-block:: text

   ss  core_clk insertion 6.309 to 6.795 ns (limit 5.50), skew 0.486 (limit 0.30)  FAIL
       link_clk insertion 1.881 to 1.922 ns (limit 2.50), skew 0.042              met
   ff  core_clk insertion 2.282 to 2.451 ns (limit 2.30), skew 0.169 (limit 0.15)  FAIL
       link_clk insertion 0.686 to 0.715 ns (limit 1.00), skew 0.028              met

The project's checks in ``make signoff`` passed: floorplan (utilization
47.3%, listed), layout (31 items), port clocks, equivalence of the routed
netlist, scan shift and reset from unknown values. Revision B1 was not built
in this run.

.. image:: r13_routed.png
   :width: 600

.. image:: r13_congestion.png
   :width: 600
