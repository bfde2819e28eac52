============================================================================
r31: nets led round a crowded channel mouth are routed again; CI timed alone
============================================================================

Release 1.3's ECO stage gave one net a buf_8 beside its driver and a
double-width wire, because its routed wire broke the slew limit:
``net17234``, from ``load_slew17752/X`` in the strip at (400.3, 1424.0) um
to ``load_slew17720/A`` in row channel 1 at (573.9, 1508.1) um, took
2,498.7 um of wire (met1 1,350.0, met2 1,073.6, met3 10.4, met4 64.6) for a
half perimeter of 257.7 um. Its global route guide, of 101 boxes, ran north
through the gap beside the keep-out, east along the die's top edge and down
the column channel between the orbit and turn buffer columns, and reached the
pin through row channel 1 from its east end; the detailed wire followed the
guide. Both buffers were added by the route stage's first repair round, so
the net was laid by that round's incremental global route, on a grid that
counts row channel 1's west mouth 31 to 41% over its capacity on every gcell
row (capacity 15 to 22, use 21 to 30 at x = 414 um; 248 over-full gcells in
the channel's west 700 um, against 29 and 30 in row channels 2 and 3). The
detailed router fits the same mouth with no violation: at x = 420 um it lays
131 met1 and 76 met3 wires past 15 met1 rails. Layer range, pin access,
blocked tracks and the power grid were ruled out. Seventeen more nets took
1.8 to 2.6 mm detours the same way, eleven of them through that mouth, and
the eighteen carried the route stage's 17 slew and capacitance misses.

Routing such nets again globally before detailed routing left them as they
were (the grid still counted the mouth full), and a region adjustment of the
global router can only take capacity away. Routed again after detailed
routing, on the drawn wires, they take the short way. The route stage now
does that for every net whose wire is over three times its pins' half
perimeter and 1 mm longer (flow/route.tcl, commit 4990b29).

On a clean clone of 4990b29 (CI, below), the step routed 18 nets again:

.. list-table::
   :header-rows: 1

   * - Net
     - Half perimeter (um)
     - Wire before (um)
     - Wire after (um)
   * - net17234 (into ``load_slew17720``)
     - 257.7
     - 2,498.7
     - 288.3
   * - net1988
     - 294.3
     - 2,312.4
     - 340.3
   * - net10786
     - 264.4
     - 2,112.5
     - 354.2
   * - net13620
     - 833.3
     - 2,573.6
     - 944.0

The route stage ended with 0 router violations, 0 antennas and setup at
+0.006 ns at ss (as before), hold +0.079 ns at ff; the global route's 4,449
congested gcells are those of the repair rounds.

Sign-off of A0
==============

A whole run of the sign-off command on that clone's A0 layout (``signoff run
signoff/htp_core.toml -j 6``, 38 minutes) ended OPEN on the die-area goal
alone, which ``signoff/pending`` lists; every other group passed:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 474 s
   PASS  electrical   19 of 19 items passed, 450 s
   PASS  drc          3 of 3 items passed, 2293 s
   OPEN  goals        2 of 3 items passed, 0 s
   figures: ... power_mw=218.81 period_ns=10 setup_slack_ns=0.14677 hold_slack_ns=0.05559 ...
   SIGNOFF OPEN htp_core (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, levels, faults

Against release 1.3 (r27): setup +0.147 ns (+0.145), hold +0.056 ns
(+0.064), 218.8 mW (218.9). The mutant draw's one survivor is again mutant
20. A whole run on the same clone's B1 layout (``signoff run
signoff/htp_core_b1.toml -j 6``, 43 minutes) also ended OPEN on the
die-area goal alone, with its frozen group (A0's base layers) passed: setup
+0.139 ns, hold +0.056 ns, 218.8 mW.

.. code-block:: text

   SIGNOFF OPEN htp_core_b1 (not signed off): 30 passed; open: goals; not applicable: rebuilt, levels, faults

Hand-off check's failing case
=============================

``make check-handoff-sdc-fails`` ran on the CI build of 5cb9263 (release
1.3's layout), after the labels of its cases were renamed in 3beaa61: exit 0
in 13 min 20 s, with every bad copy refused.

.. code-block:: text

   handoff_sdc FAIL input_late.sdc against func_slow.txt: 318 checked, 98 failed
   handoff_sdc FAIL script_sourced.sdc against func_slow.txt: 320 checked, 320 failed
   handoff_sdc FAIL output_hold_dropped.sdc against func_slow.txt: 318 checked, 36 failed
   FAIL budget script named in the file: /opt/signoff
   FAIL hold to_port out_valid none reference 1.300193

CI
==

``make ci`` on a clean clone of 4990b29 with an empty HOME passed in 59 min
1 s with the machine to itself (no other job ran beside it). The ECO stage
gave no net a slew mend: the detoured nets that needed it are gone. A0's
final layout read setup +0.146 ns at ss and hold +0.056 ns at ff in the
flow, with every item of the layout check passed.

.. list-table::
   :header-rows: 1

   * - Part
     - Minutes
   * - sign-off's lock, design, bench, mutants and coverage groups, then
       synthesis
     - 4.7
   * - floorplan and placement
     - 0.6
   * - clock tree
     - 5.4
   * - routing
     - 5.0
   * - ECO stage
     - 17.1
   * - final stage
     - 2.0
   * - GDS and pictures
     - 4.3
   * - A0's checks after the final stage, B1's ECO, its checks and proofs
     - 19.9

A0's flow from synthesis to GDS alone took 34 minutes on this machine, so CI stays over the 30
minutes it is meant to stay within, whatever runs beside it; on the machine
that built release 1.2 and 1.3 the same stages took 3, 2 and 13 minutes for
the tree, routing and ECO, and CI 24 minutes on release 1.2. The ECO stage's
extraction rounds (four balance passes and up to five repair rounds, each
extracted again) are most of it.
