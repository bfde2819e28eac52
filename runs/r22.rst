==========================================================
r22: release 1.2, B1 rebuilt on r21's A0 with its buffers
==========================================================

Release run of commit 0b768d9: a clean clone whose build folder was a copy
of r21's, at the flow's pinned thread counts, ``make signoff``. The commit
changes only B1's ECO stage (the first buffer behind a spare flop stands at
the flop) and the targets (B1's routed-layout check in ``make signoff`` and
CI), so every A0 stage found its inputs equal to r21's and was not redone:
A0's layout is r21's to the byte. B1's ECO, final stage and GDS, the
project's checks of both revisions and both whole sign-off runs ran again.
CI ran ``make ci`` on a clean clone of the same commit alongside it.

B1
==

.. code-block:: text

   delta_instances 25         (2 flops, 23 gates, from B1's own cells)
   spares_used 37             (12 of them and2 buffers on long new nets)
   endpoints_checked 11108    (simulated against B1 before routing, 0 differ)
   nets_touched 84, nets_rerouted 47, detailed_route_violations 0
   cells_changed 0, other_nets_changed 0

The choice of spares is r21's; the chain behind each spare flop now starts
at the flop: the kick register's output (``spare_07_00_flop_1``, 565 um to
its write-enable gate) goes through two and2 buffers, the first beside the
flop, and the framing-error register's through one. The final stage's
check of the written DEF reads no slew, capacitance or fanout violation in
any scene, setup +0.093 ns at ss and hold +0.062 ns at ff, and B1's
routed-layout check passed 31 of 31. Layer XOR against A0: 35 layers
through li1, every XOR empty. Spare map: every B1 function's cells within
reach (kick 2.5 um, framing error 66.8 um); ``doc/spare_map.rst``
regenerated. B1's proof EQUIVALENT; early check passed.

Sign-off
========

A0 (``signoff run signoff/htp_core.toml -j 6 --record``), on r21's layout:

.. code-block:: text

   SIGNOFF OPEN htp_core (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record
   setup_slack_ns=0.093556 hold_slack_ns=0.062264 timed_endpoints=43305 power_mw=218.64

B1 (``signoff run signoff/htp_core_b1.toml -D b1_build=build/b1 -D
a0_flow=build/flow -j 6 --record``):

.. code-block:: text

   SIGNOFF OPEN htp_core_b1 (not signed off): 29 passed; open: goals; not applicable: rebuilt, levels, faults, record
   setup_slack_ns=0.093556 hold_slack_ns=0.062264 timed_endpoints=43309 power_mw=218.66
   ir_drop 0.27% (4.8 mV); frozen 7 of 7; gatesim 24 of 24; survivor mutant 20

A0's figures are r21's to the last digit. The only open group of either
run is the die-area goal, listed in ``signoff/pending``; B1's electrical
group, which failed in r21, passes. B1's worst setup and hold paths are A0's
(r21's record lists them). ``--record`` wrote both revisions' figures to
``runs/signoff.csv``, which the project keeps from this run. The run took
47 minutes.

Not taken: spare groups by cell type, second trial
==================================================

While this run signed off, a working copy tried design-review finding R5-11
again without moving any of the 177 groups: a second pass of the spare
placer added 32 groups beside the row points that lay farther than 89 um (the
radius less a group's half diagonal) from every group, and the floorplan
check's reach to the nearest cell of each type came to 96.8 um (106.4 um in
r21). The clock balance then took a strip tap's middle from 5.196 ns to
4.258 ns in its second round, back to 5.485 ns in the third and to 4.258 ns
in the fourth, and ended at 4.230 to 5.470 ns at ss (1.240 ns of skew). The
trial was stopped in the ECO stage's repair rounds. Both trials show the
balance swinging a branch between two states a round apart, one delay cell
in, one out; until the balance damps that, a changed placement can leave it
far off target, and R5-11 stays open.

CI
==

``make ci`` on a clean clone of 0b768d9, with an empty HOME, passed in
27 min 8 s, with this run and a trial sharing the machine.
