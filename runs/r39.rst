=====================================================================
r39: release 1.5, release 1.4's layout with the abstract written anew
=====================================================================

Release run of commit 1db88b8: a clean clone with a new build folder, at the
flow's pinned thread counts, ``make signoff`` from the RTL (synthesis, every
layout stage of A0, B1's synthesis, ECO, final stage and GDS, the project's
checks of both, A0's clock check with its failing case, then one whole
``signoff run --record`` of each revision), followed by ``make views`` and
``make check-abstract-fails``. The RTL, floorplan and settings are release
1.4's; the views step writes the abstract with the project's own writer
(c1f4908) and checks it against the GDS before a set is copied (d0087e3).
The clone lay in a folder beside which no copy of the specification's lock
was found, so the sign-off command's lock group was not applicable in these
runs; it was run alone on the same commit from the project's own checkout
and passed for both revisions (3 of 3 items each).

Results
=======

.. code-block:: text

   SIGNOFF OPEN htp_core (not signed off): 27 passed; open: goals; not applicable: lock, frozen, rebuilt, levels, faults, record
   figures: ... power_mw=218.81 period_ns=10 setup_slack_ns=0.14677 hold_slack_ns=0.05559 ...
   SIGNOFF OPEN htp_core_b1 (not signed off): 28 passed; open: goals; not applicable: lock, rebuilt, levels, faults, record
   figures: ... power_mw=218.82 period_ns=10 setup_slack_ns=0.13896 hold_slack_ns=0.05559 ...
   PASS  lock         3 of 3 items passed (each revision, run alone)

Every figure is release 1.4's (r32) to the last digit printed: the layout
was built again unchanged.

.. list-table::
   :header-rows: 1

   * - Figure
     - A0
     - B1
   * - setup slack at ss
     - +0.147 ns
     - +0.139 ns
   * - hold slack at ff
     - +0.056 ns
     - +0.056 ns
   * - ``core_clk`` insertion and skew at ss
     - 5.234 to 5.490 ns (mean 5.379), 0.256 ns (targets 5.5, 0.30)
     - tree unchanged
   * - ``core_clk`` insertion and skew at ff
     - 1.913 to 2.042 ns (mean 1.973), 0.128 ns (targets 2.3, 0.15)
     - tree unchanged
   * - ``link_clk`` at ss and ff
     - 1.746 to 1.881 ns (mean 1.810), 0.135 ns; 0.650 to 0.696 ns (mean
       0.676), 0.046 ns
     - tree unchanged
   * - power on the workload at tt
     - 218.81 mW
     - 218.82 mW
   * - static IR drop
     - 0.27% (4.9 mV, VGND)
     - 0.27% (4.9 mV, VGND)
   * - layout check, router violations, DRC, LVS
     - 31 passed; 0; clean; clean
     - 0; clean; clean
   * - equivalence of the routed netlist
     - EQUIVALENT
     - EQUIVALENT
   * - layer XOR against A0 through li1
     - —
     - empty on all 35 layers
   * - spare cells
     - 2,508 in 209 groups, 3.39%, every row point within 96.8 um of each type
     - 38 used
   * - scan
     - 8 chains of 1,336 to 1,337 flops, shift simulated on the final netlist
     - as A0

The mutant draw's one survivor is again the ``record_first`` reset value
(mutant 20).

Hand-off sets
=============

``make signoff`` took 1 h 17 min and ``make views`` 19 min more, with the
machine to itself. ``make views`` wrote both hand-off sets; each abstract
passed the check against its revision's GDS, and B1's equals A0's byte for
byte (sha256 b6f0295a...):

.. code-block:: text

   abstract check: 37 passed, 0 failed (build/flow/views_out/abstract_check.txt.new)
   cmp build/flow/views_out/htp_core.lef build/b1/flow/views_out/htp_core.lef
   abstract check: 37 passed, 0 failed (build/b1/flow/views_out/abstract_check.txt.new)

Both proofs were EQUIVALENT again, all eight hand-off constraint files passed
the hand-off check (318 items each), and B1's XOR against A0 was empty on all
35 layers. ``make check-abstract-fails`` then refused each bad copy of A0's
abstract:

.. code-block:: text

   whole_cover: abstract check: 27 passed, 8 failed
   corner_obstruction: abstract check: 36 passed, 1 failed
   corner_pin: abstract check: 34 passed, 3 failed
   met3_open: abstract check: 33 passed, 2 failed
   unknown_line: abstract check: FAILED
   (cannot read build/flow/views_out/fails/unknown_line.lef: line 11: 'DENSITY' is not understood in MACRO htp_core)

The integration notes take their figures from this run: insertion and skew
from the clock check, chain lengths from the scan report, the static drop
and power from A0's sign-off run.
