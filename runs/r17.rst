===================================================
r17: B1 with the hold multiplexer, release run 1.1
===================================================

Commit 177cb78 maps a new register's next state, where it has the form of a
hold, as one multiplexer with the register's own output on A0 and the load
condition on S, and starts a chain that extends an A0 net with a half
stretch. B1's kick register had taken two multiplexers that each read its
output, 160 um apart, which left its spare flop's output net over the slew
and capacitance limits at ss (r15: 6 pins at 1.553 ns, 106.4 fF).

The run: a clean clone of b682d88 beside the workspace, ``make signoff`` on
eight threads (A0's flow and checks, B1's ECO, final stage, GDS, layer XOR,
spare map, proof and early check, then a whole ``signoff run --record`` of
each revision), 50 minutes. B1's run ended FAIL on one item only: the pending
row for B1's electrical group, under which nothing failed any more. The row
was removed (36ed247), and B1's whole sign-off run was made again in the same
clone at that commit with ``--record``.

A0's final DEF is r15's (and r13's) to the byte, so A0's layout, figures and
sign-off result are r15's.

Sign-off
========

.. code-block:: text

   htp_core (A0), make signoff at b682d88
   PASS  lock, size, structure, antenna, design, placement, grid, equiv,
         crossings, parasitics, electrical, macros, slack, corners, coverage,
         rtl, clocks, sdc, constrained, exceptions, power, bench, routing,
         gatesim, ir, mutants, lvs, drc                            (28 groups)
   OPEN  goals        fail die_area_um2 (listed)
   SIGNOFF OPEN htp_core (not signed off): 28 passed; open: goals

   htp_core_b1 (B1), make signoff at b682d88
   FAIL  electrical   19 of 20 items passed
         fail pending/*: nothing fails under the pending row htp_core_b1:electrical: remove the row
   OPEN  goals        (listed die area)
   SIGNOFF FAIL htp_core_b1 (not signed off): 28 passed; failed: electrical; open: goals

The second B1 run, at 36ed247 with the stale row removed:

.. code-block:: text

   htp_core_b1 (B1), signoff run signoff/htp_core_b1.toml -D b1_build=build/b1 -D a0_flow=build/flow -j 6 --record
   PASS  lock, size, structure, grid, antenna, crossings, macros, placement,
         bench, parasitics, electrical, corners, slack, design, equiv, frozen,
         clocks, sdc, constrained, exceptions, coverage, rtl, power, routing,
         gatesim, ir, mutants, lvs, drc                            (29 groups)
   OPEN  goals        fail die_area_um2: 5.2754e+06 (at most 5.085e+06) [open: B1 keeps A0's outline ...]
   SIGNOFF OPEN htp_core_b1 (not signed off): 29 passed; open: goals

``electrical`` passed all 19 items, ``frozen`` passed on B1 against A0's
final DEF with nothing excepted, and the mutants group again reports mutant
20 as the survivor (listed). ``runs/signoff.csv`` holds this run's B1
figures.

Worst paths
===========

B1's worst paths at ss and ff are A0's (``scripts/worst_paths.py`` on B1's
sign-off reports of the first run):

.. code-block:: text

   setup, ss 1.60 V 100 C, func
     core_clk       +0.064  u_equalizer.g_level[8].g_compress.g_stage.stored[62] -> u_equalizer.low_kept[19]
                    clock at launch 6.838, at capture 16.186; data 8.739 ns over 13 cells, slowest sky130_fd_sc_hd__fa_1 1.219
     path           +0.148  u_packet.out_data[33] -> scan_out[7]
     link_clk       +1.804  u_packet.u_fifo.read_pointer[1] -> u_packet.out_data[1]
     asynchronous   +4.149  u_packet.u_link_reset_sync.sync_stage2 -> u_packet.out_data[0]
   hold, ff 1.95 V -40 C, func
     core_clk       +0.097  u_packet.u_fifo.entry[8].data[11] -> u_packet.u_fifo.entry[5].data[11]
     link_clk       +0.166  u_packet.u_fifo.u_write_pointer_sync.sync_stage1[3] -> u_packet.u_fifo.u_write_pointer_sync.sync_stage2[3]
     asynchronous   +0.216  u_packet.u_link_reset_sync.sync_stage2 -> u_packet.out_data[2]

B1's ECO
========

.. code-block:: text

   delta_instances 25         (2 flops, 23 gates, from B1's own cells)
   spares_used 33             (8 of them and2 buffers on long new nets)
   endpoints_checked 11108    (simulated against B1 before routing, 0 differ)
   nets_touched 76, nets_rerouted 43, detailed_route_violations 0
   cells_changed 0, other_nets_changed 0

The kick register (``u_orbit.kick_turn``) now sits on ``spare_ch05_flop_1``
beside the orbit unit's write-enable multiplexer, with its next state from
one and2 (``stage_ctl[1]`` and ``stage_ctl[36]``) and one mux; the
``stage_ctl[29]`` net reaches that mux through two and2 buffers, the first
128 um from the net. On the final stage's extraction B1 has no slew,
capacitance or fanout violation in any scene, setup +0.066 ns at ss and hold
+0.097 ns at ff.

The project's checks
====================

.. list-table::
   :header-rows: 1

   * - Check
     - B1
   * - equivalence of the routed netlist and B1's RTL
     - equivalent, exit 0, 19 s
   * - layer XOR against A0, 35 layers through li1
     - empty
   * - spare map
     - 33 spares used, every B1 function's cells within reach;
       ``doc/spare_map.rst`` regenerated
   * - early constraint check on B1's DEF
     - placement, sdc, constrained and exceptions pass

Figures
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - A0 (as r15)
     - B1
   * - setup slack at ss (sign-off)
     - +0.064 ns
     - +0.063 ns
   * - hold slack at ff
     - +0.097 ns
     - +0.097 ns
   * - power at tt on the workload
     - 219.5 mW
     - 219.5 mW
   * - wire length
     - 4.579 m
     - 4.587 m
   * - cells from synthesis
     - 42,902
     - 42,961

The picture is B1's routed layout; it differs from A0's only in metal.

.. image:: r17_b1_routed.png
   :width: 600
