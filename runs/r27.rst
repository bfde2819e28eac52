=============================================================================
r27: release 1.3, spare reach by type, damped clock balance, B1 by routed timing
=============================================================================

Release run of commit 3ec13a4: a clean clone with a new build folder, at the
flow's pinned thread counts, ``make signoff`` from the RTL (synthesis, every
layout stage of A0, B1's synthesis, ECO, final stage and GDS, the project's
checks of both, A0's clock check with its failing case, then one whole
``signoff run --record`` of each revision). A first run of ca97085 stopped
at the scan-shift check, whose lookup of a chain's end missed a spare flop's
plain name (fixed in 3ec13a4; the layout stages were not redone). CI ran
``make ci`` on clean clones of both commits alongside.

What changed from r21 and r22
=============================

- The floorplan, RTL and placement settings are release 1.2's; the die stays
  at r07's outline after the study for the 55% outline (r24 to r26).
- The spare placer adds 32 groups beside the row points that lie farther than
  89 um from the 177 groups of release 1.2, and the floorplan check measures
  the reach to each spare cell type (0b33882; design-review finding R5-11).
- The clock balance is damped: a late branch's last delay cell takes a
  faster kind where taking it out would overshoot, and the rounds stop once
  the routed reading meets the targets with the final stage's allowance
  (bfbe872).
- The ECO stage gives a pin that repair leaves over its slew limit a buffer
  beside its driver and a wire of twice the width and spacing (ca97085).
- B1's ECO chooses its spares by trial on A0's routed timing (6e400b4).

These changes of A0 were run first, the ECO stage onwards, on r23's trial B
(whose placement and tree stage they reproduce), in the build folder of
the main checkout: the same figures as below to the last digit. Before
ca97085, that A0 failed sign-off's electrical group on one pin (1.504 ns
against 1.5 ns at ``load_slew17720/A``, a buf_2 fed by a buf_12 through
2,458 um of wire for a 220 um span round row channel 1's west mouth); a
first mend with buffers halfway along the wire left two pins over the
limit, since their wires took detours of their own.

A0
==

Placement: 73,926 instances, 2,508 spare cells in 209 groups (3.39%),
47.6% of the free area. The balance rounds, each routed and extracted:

.. code-block:: text

   before       slow 5.274 to 5.680 (0.405), fast early 1.752 to 1.886 (0.134)
   p1 extracted: slow 5.257 to 5.627 (0.369), fast early 1.733 to 1.867 (0.134)
   p2 extracted: slow 5.179 to 5.476 (0.297), fast early 1.720 to 1.838 (0.119)
   p3 extracted: slow 5.238 to 5.499 (0.261), fast early 1.728 to 1.839 (0.110)
   p4 extracted: slow 5.200 to 5.471 (0.271), fast early 1.718 to 1.839 (0.120)
   targets met with the final stage's allowance

The spread narrowed round by round and the fourth round stopped the
balance; on release 1.2's placement the same balance stopped after two
(r23, trial A). Four repair rounds followed, the first giving
``load_slew17720/A`` its buffer and wide wire, and ended with no limit
violation. Final stage: 54,725 logic cells, 4,072 clock buffers and delay
cells, 187 diodes; setup +0.145 ns at ss, hold +0.064 ns at ff.

.. image:: r27_routed.png
   :width: 400

Clock check
===========

``make check-clock`` on the final database, sign-off's extraction:

.. code-block:: text

   ss core_clk all   pins 10634 insertion 5.197 to 5.465 (limit 5.50) skew 0.268 (limit 0.30) met
   ss link_clk all   pins    98 insertion 1.737 to 1.871 (limit 2.50) skew 0.134 (limit 0.30) met
   ff core_clk all   pins 10634 insertion 1.899 to 2.035 (limit 2.30) skew 0.136 (limit 0.15) met
   ff link_clk all   pins    98 insertion 0.648 to 0.693 (limit 1.00) skew 0.046 (limit 0.15) met
   failures 0 (each corner, the gated, free and SRAM groups included)

The failing case (the deepest leaf buffer fed from the root) failed with
4.069 ns of skew among the free pins, as it should.

Sign-off of A0
==============

``signoff run signoff/htp_core.toml -j 6 --record``:

.. code-block:: text

   SIGNOFF OPEN htp_core (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record
   setup_slack_ns=0.14549 hold_slack_ns=0.063966 timed_endpoints=43434 power_mw=218.87 die_area_um2=5.2754e+06
   ir_drop 0.27% (4.9 mV); survivor mutant 20 (record_first's reset value)

The open group is the die-area goal, listed in ``signoff/pending``. Worst
paths (``scripts/worst_paths.py`` on sign-off's reports):

.. code-block:: text

   setup, ss 1.60 V 100 C, func
     core_clk       +0.145  u_equalizer.g_level[8].g_compress.g_stage.stored[62] -> u_equalizer.low_kept[19]
                    clock at launch 5.386, at capture 14.826; data 8.756 ns over 13 cells, slowest fa_1 1.217
     path           +0.823  u_packet.out_data[33] -> scan_out[7]
     link_clk       +1.825  u_packet.out_data[19] -> out_data[19]
     asynchronous   +3.985  u_packet.u_link_reset_sync.sync_stage2 -> u_packet.out_data[0]
   hold, ff 1.95 V −40 C, func
     core_clk       +0.064  u_packet.u_fifo.entry[7].data[7] -> u_packet.u_fifo.entry[10].data[16]
     link_clk       +0.167  u_packet.u_fifo.u_write_pointer_sync.sync_stage1[0] -> sync_stage2[0]
     asynchronous   +0.219  u_packet.u_link_reset_sync.sync_stage2 -> u_packet.out_data[2]

The project's checks of A0, all passed: floorplan (40 of 40; every row
point within 90.8 um of a group's centre and within 96.8 um of a spare cell
of each of the 10 types), routed layout (31 of 31), port clocks,
equivalence of the routed netlist and the RTL (EQUIVALENT), scan shift
through all eight chains, reset from unknown values; each failing case
failed.

B1
==

.. code-block:: text

   delta_instances 25         (2 flops, 23 gates, from B1's own cells)
   spares_used 38             (13 of them and2 buffers on long new nets)
   endpoints_checked 11108    (simulated against B1 before routing, 0 differ)
   nets_touched 88, nets_rerouted 50, detailed_route_violations 0
   cells_changed 0, other_nets_changed 0

The kick register took ``spare_ch06_flop_1``, 14 um from its write-enable
gate; the framing-error register stays in the south beside its set logic.
Final stage: setup +0.139 ns at ss (A0: +0.145 ns),
hold +0.064 ns at ff, no limit violation. Layer XOR against A0: 35 layers
through li1, every XOR empty. Spare map: every B1 function's cells within
reach (kick 1.4 um, framing error 67.3 um from the nearest group holding
each type); ``doc/spare_map.rst`` regenerated. B1's proof EQUIVALENT; early
check passed.

Sign-off of B1
==============

``signoff run signoff/htp_core_b1.toml -j 6 --record``:

.. code-block:: text

   SIGNOFF OPEN htp_core_b1 (not signed off): 29 passed; open: goals; not applicable: rebuilt, levels, faults, record
   setup_slack_ns=0.139008 hold_slack_ns=0.063966 timed_endpoints=43438 power_mw=218.88
   ir_drop 0.27% (4.9 mV); frozen 7 of 7; survivor mutant 20 (record_first's reset value)

B1's worst setup path is A0's (``u_equalizer.g_level[8]...stored[62]`` to
``low_kept[19]``), its capture clock 5 ps later than in A0. The open group is
the same die-area goal. ``runs/signoff.csv`` holds both revisions' figures
of this run.

Hand-off
========

``make views`` on this build (after the sign-off runs) wrote both
revisions' hand-off sets; each of the eight hand-off SDCs (A0 and B1, two
modes, two corners) loaded alone and matched the project SDC's port, group
and design slacks: 318 items checked in each, 0 failed.

CI
==

``make ci`` on a clean clone with an empty HOME passed on 3ec13a4 in 31 min
37 s with this release run beside it on the machine (ca97085 had stopped at
the scan-shift check, as the release run did). On 3ec13a4 again, with ``make views`` of
this build beside it, it passed in 36 min 10 s. Neither figure is CI alone,
and both lie over the 30 minutes that CI is meant to stay within (release
1.2: 24 minutes alone).
