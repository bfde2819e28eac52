=============================================================================
r32: release 1.4, release 1.3's design on main's route stage, power breakdown
=============================================================================

Release run of commit ddb09d3: a clean clone with a new build folder, at the
flow's pinned thread counts, ``make signoff`` from the RTL (synthesis, every
layout stage of A0, B1's synthesis, ECO, final stage and GDS, the project's
checks of both, A0's clock check with its failing case, then one whole
``signoff run --record`` of each revision), followed by ``make views``. The
RTL, floorplan and settings are release 1.3's; the route stage routes the
detoured nets again after detailed routing (4990b29, run r31), so the layout
differs slightly from release 1.3's.

Results
=======

.. code-block:: text

   SIGNOFF OPEN htp_core (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record
   figures: ... power_mw=218.81 period_ns=10 setup_slack_ns=0.14677 hold_slack_ns=0.05559 ...
   SIGNOFF OPEN htp_core_b1 (not signed off): 29 passed; open: goals; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - A0
     - B1
   * - setup slack at ss
     - +0.147 ns (core), +1.727 ns (link)
     - +0.139 ns (core), +1.727 ns (link)
   * - hold slack at ff
     - +0.056 ns
     - +0.056 ns
   * - ``core_clk`` insertion and skew at ss
     - 5.234 to 5.490 ns, 0.256 ns (targets 5.5, 0.30)
     - tree unchanged
   * - ``core_clk`` insertion and skew at ff
     - 1.913 to 2.042 ns, 0.128 ns (targets 2.3, 0.15)
     - tree unchanged
   * - ``link_clk`` at ss and ff
     - 1.746 to 1.881 ns, 0.135 ns; 0.650 to 0.696 ns, 0.046 ns
     - tree unchanged
   * - power on the workload at tt
     - 218.81 mW
     - 218.82 mW
   * - static IR drop
     - 0.27% (4.9 mV)
     - 0.27% (4.9 mV)
   * - router violations, DRC, LVS
     - 0, clean, clean
     - 0, clean, clean
   * - equivalence of the routed netlist
     - EQUIVALENT (16 s)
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
(mutant 20). A0's flow read setup +0.146 ns and hold +0.056 ns, the same as
sign-off within 1 ps. ``make views`` then wrote both hand-off sets and passed the hand-off SDC check on all eight constraint files (each mode at each corner, both revisions), with both proofs again EQUIVALENT; it took 40 minutes beside other runs.

Power breakdown
===============

``make power-breakdown`` (``scripts/power_breakdown.py``) on A0's run sums
sign-off's table of instances by kind and by unit; the specification's Power
section gives the table and the load duties that ``make load-duty`` measured
on the RTL of this release. Of 218.81 mW, 66.53 mW is the SRAMs' Liberty
(their clock pins, 5.52 mW a macro whether selected or not), 60.00 mW the
limits' fixed 5 mW a macro, 23.82 mW the clock tree with its delay cells and
gates, 39.85 mW the registers, 26.92 mW the logic and 1.66 mW the spare
cells.

.. code-block:: text

   kind                                          cells       mW  share
   SRAM macros (Liberty)                            12    66.53  30.4%
   SRAM macros (fixed share of the limits file)     12    60.00  27.4%
   clock tree buffers                             1323    22.95  10.5%
   registers, ungated, u_equalizer                3344    15.24   7.0%
   equalizer logic (filter trees)                27312     8.65   4.0%
   registers, ungated, u_normalizer.u_divider0    1281     6.83   3.1%
   registers, ungated, u_normalizer.u_divider1    1231     6.28   2.9%
   other logic, u_orbit                           2635     5.52   2.5%
   divider logic                                  4325     5.07   2.3%

Not run here: the channel study and the clock-level report, which change
nothing that this release records.
