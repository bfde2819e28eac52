==============================================================
r21: release 1.2, A0 with the designed trunk and B1 rebuilt
==============================================================

Release run of commit 380fffc: a clean clone with a new build folder, at the
flow's pinned thread counts, ``make signoff`` from the RTL (synthesis, every
layout stage of A0, B1's synthesis, ECO, final stage and GDS, the project's
checks of both, A0's clock check with its failing case, then one whole
``signoff run --record`` of each revision). CI ran ``make ci`` on a clean
clone of the same commit alongside it.

What changed from r20
=====================

- The designed ``core_clk`` trunk of r19 and r20 is back in the flow
  (596cbf4, with the clock check and clock-levels report on sign-off's
  extraction, 0968982).
- The ECO stage's balance counts a branch whose latest pin lies beyond
  5.45 ns at ss as a miss whatever its aim, keeps its targets at most
  5.40 ns (0.10 ns inside the 5.5 ns target, where r20 had 0.08 ns), and
  makes only changes of kind in its last round (951a8c9).
- B1's ECO places each new register beside the A0 nets that its next state
  reads, each cell that drives A0 loads beside those loads and each gate
  between them beside both, and then moves spares where an estimate of the
  delta's paths gains 10 ps (380fffc).

A trial of the last two changes on r20's routed database (the ECO stage
onwards, in a working copy) gave the figures below to the last digit; the
B1 change alone on r20's A0 gave setup +0.048 ns at ss and hold +0.071 ns
at ff, where r20's B1 had −0.808 ns.

A0
==

Placement as in r19 and r20 (73,535 instances, 2,124 spare cells in 177
groups). The balance rounds, each routed and extracted:

.. code-block:: text

   p1 extracted: slow 4.582 to 5.500 (0.919), fast early 1.539 to 1.847 (0.308)
   p2 extracted: slow 5.216 to 5.500 (0.284), fast early 1.705 to 1.823 (0.118)
   p3 extracted: slow 5.209 to 5.468 (0.259), fast early 1.715 to 1.823 (0.108)
   p4 extracted: slow 5.221 to 5.500 (0.279), fast early 1.717 to 1.824 (0.106)
   p5 extracted: slow 5.210 to 5.468 (0.258), fast early 1.715 to 1.824 (0.109)

Rounds 2 and 4 took a delay cell out of a branch beyond the late limit and
put one back into another, so the latest branch moved between 5.468 and
5.500 ns; the last round, changes of kind only, left 5.468 ns. The repair
rounds then ended on the third with no limit violation. Final stage: 54,019
logic cells, 3,626 clock buffers and delay cells, 165 diodes; setup
+0.093 ns at ss, hold +0.062 ns at ff; no slew, capacitance or fanout
violation in any scene. The picture is ``runs/r21_routed.png``.

.. image:: r21_routed.png
   :width: 400

Clock check
===========

``make check-clock`` on the final database, sign-off's extraction:

.. code-block:: text

   ss core_clk all   pins 10570 insertion 5.226 to 5.469 (limit 5.50) skew 0.243 (limit 0.30) met
   ss link_clk all   pins    98 insertion 1.749 to 1.805 (limit 2.50) skew 0.057 (limit 0.30) met
   ff core_clk all   pins 10570 insertion 1.900 to 2.016 (limit 2.30) skew 0.115 (limit 0.15) met
   ff link_clk all   pins    98 insertion 0.655 to 0.679 (limit 1.00) skew 0.024 (limit 0.15) met
   failures 0 (each corner, the gated, free and SRAM groups included)

The failing case (the deepest leaf buffer fed from the root) failed with
4.048 ns of skew among the free pins, as it should.

Sign-off of A0
==============

``signoff run signoff/htp_core.toml -j 6 --record``:

.. code-block:: text

   SIGNOFF OPEN htp_core (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record
   setup_slack_ns=0.093556 hold_slack_ns=0.062264 timed_endpoints=43305 power_mw=218.64 die_area_um2=5.2754e+06
   ir_drop 0.27% (4.8 mV); survivor mutant 20 (record_first's reset value)

The open group is the die-area goal, listed in ``signoff/pending``. Worst
paths (``scripts/worst_paths.py`` on sign-off's reports):

.. code-block:: text

   setup, ss 1.60 V 100 C, func
     core_clk       +0.094  u_orbit.slice[0].stage_difference[7] -> u_orbit.write_data[15]
                    clock at launch 5.370, at capture 14.809; data 8.786 ns over 30 cells, slowest fa_2 0.998
     path           +1.344  u_packet.out_data[33] -> scan_out[7]
     link_clk       +1.591  u_packet.u_fifo.read_pointer_gray[3] -> u_packet.out_data[18]
     asynchronous   +3.719  u_packet.u_link_reset_sync.sync_stage2 -> u_packet.out_data[0]
   hold, ff 1.95 V −40 C, func
     core_clk       +0.062  u_packet.u_fifo.entry[9].data[54] -> u_packet.u_fifo.entry[10].data[54]
     asynchronous   +0.161  u_packet.u_link_reset_sync.sync_stage2 -> u_packet.out_data[2]
     link_clk       +0.169  u_packet.u_fifo.u_write_pointer_sync.sync_stage1[3] -> sync_stage2[3]

The project's checks of A0, all passed: floorplan (39 of 39; 47.3%
utilization; farthest row point 99.0 um from a spare group), routed layout
(31 of 31), port clocks, equivalence of the routed netlist and the RTL
(EQUIVALENT, 10 s), scan shift through all eight chains, reset from unknown
values; each failing case failed.

B1
==

.. code-block:: text

   delta_instances 25         (2 flops, 23 gates, from B1's own cells)
   spares_used 36             (11 of them and2 buffers on long new nets)
   endpoints_checked 11108    (simulated against B1 before routing, 0 differ)
   nets_touched 82, nets_rerouted 46, detailed_route_violations 0
   cells_changed 0, other_nets_changed 0

The framing-error register sits on ``spare_04_00_flop_1`` beside the
framer, its status read gates beside the queue registers that they feed,
and the kick register on ``spare_07_00_flop_1``, moved there by slack. The
estimate read −1.33 ns at the status read loads, where the final stage
reads B1's setup at +0.093 ns at ss, A0's own worst path, and hold at
+0.062 ns at ff: the estimate leans early by about 1.4 ns and only ranks
choices. Layer XOR against A0: 35 layers through li1, every XOR empty. Spare
map: every B1 function's cells within reach (kick 2.5 um, framing error
66.8 um); ``doc/spare_map.rst`` regenerated. B1's proof EQUIVALENT (27 s);
early check passed.

Sign-off of B1
==============

``signoff run signoff/htp_core_b1.toml -j 6 --record``:

.. code-block:: text

   SIGNOFF FAIL htp_core_b1 (not signed off): 28 passed; failed: electrical; open: goals; not applicable: rebuilt, levels, faults, record
   fail slew/func/ss_100C_1v60: 5 pins over; worst spare_ch62_and2_2_0/B 1.509 ns (at most 1.5)
   fail capacitance/func/ss_100C_1v60: 1 pins over; worst spare_07_00_flop_1/Q 103 fF (at most 102.5)
   (the same in shift mode)
   setup_slack_ns=0.093555 hold_slack_ns=0.062264 power_mw=218.66

The failing net is the kick register's output: the chain that buffers it
put its first cell 188 um from the spare flop (a half stretch), and the
flop's small output stage then drove 103 fF. The final stage's own check
of the written DEF had listed the same pins (``def_scene func_slow slew 5
capacitance 1``), but B1's routed-layout check (``make check-b1-layout``)
ran in neither ``make signoff`` nor CI, so the run went on to sign-off.
Commit 0b768d9 puts the first cell at the flop and runs that check in both;
run r22 rebuilds B1 with it. ``--record`` wrote both revisions' figures to
the clone's ``runs/signoff.csv``; the project's copy takes r22's.

Not taken: spare groups by cell type
====================================

Design-review finding R5-11 notes that the floorplan check measures reach to
a group's centre. A working copy measured it to the nearest spare cell of
each type: on this placement the farthest row point, at the die's
south-east corner, lies 106.4 um from the nearest and2_2, past the grid's
106.1 um (the group-centre reach is 99.0 um). A trial that set the spare
placer's radius 10.6 um shorter (a group's half diagonal) placed 186 groups
and brought the farthest point by type to 97.0 um, but the clock balance
then swung a strip tap's middle between 4.22 and 5.44 ns from round to
round and ended at 4.188 to 5.522 ns at ss. The trial was stopped in the ECO stage and
is not in the flow; R5-11 stays open.

CI
==

``make ci`` on a clean clone of 380fffc, with an empty HOME, passed in
28 min 14 s while this release run shared the machine.
