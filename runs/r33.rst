==========================================================================
r33: SRAM port gates, four trials of the clock tree in working copies
==========================================================================

The first measure of power recovery (specification, Floorplan, Power
recovery) puts a clock gate on each port of the twelve SRAMs, opened in the
cycles that use the port. Its RTL passed sign-off's lock, design, bench,
coverage and mutant groups (the one survivor is the ``record_first`` reset
value, mutant 20). The trials below ran the flow from synthesis in working
copies at the pinned thread counts and were judged at the tree stage and on
the routed extraction of the ECO stage's first balance, against release
1.4's layout (r32). None reached the clock targets, so none was taken to the
end of the flow; r34 runs the second form to the end for its power.

Hookup of the gates
===================

On the trunk (trial A), each gate was a branch of its own, listening on its
tap's rib or feeder like the units' gates. The balance padded the 24 gates,
which stand far up the trunk beside their macros (2.1 ns at ss on estimates,
against 5.6 ns for the latest branch), with about 3 ns of delay cells each: the tree grew from
1,654 to 1,919 cells, and the extra loads on the ribs made every routed
branch later, the earliest by 0.39 ns and the latest by 0.69 ns. The route
stage missed setup by 0.234 ns (``u_orbit.slice[0].stage_difference`` to
``u_orbit.write_data``), and the ECO stage's balance spread from 0.71 to
1.14 ns in two rounds, so it was stopped.

Above a leaf (trial B, now in ``flow/cts.tcl``), each gate stands beside its
SRAM's clock pin and takes its clock from the input net of the nearest leaf
buffer of the register tree, so that the gate's own delay takes the place of
a leaf buffer's. The trunk is then release 1.4's. The route stage met setup
(+0.061 ns) and hold (+0.070 ns) with no router violation, but the
branches behind the units' own gates came out later than in r32.

.. list-table::
   :header-rows: 1

   * - Trial
     - Tree stage: latest branch on estimates, round 1 (ns)
     - Latest branch there
     - Routed, before the ECO balance (ns)
     - ECO balance
   * - r32 (release 1.4)
     - 5.271
     - ``u_turn`` queue gate, row 4
     - 5.256 to 5.666
     - four rounds, 5.224 to 5.479
   * - A: gates on the trunk
     - 5.566
     - ``u_turn`` queue gates, row 2 and 4
     - 5.650 to 6.359
     - 5.213 to 6.350 after two rounds, stopped
   * - B: gates above a leaf
     - 5.516
     - ``u_turn`` queue gates, row 2
     - 5.460 to 5.995
     - 5.199 to 6.028 after one round, stopped
   * - C: B, with the turn buffer's queue in the packet unit's region
     - 5.561 to 5.570
     - ``u_equalizer`` tap gate, strip tap 2
     - 5.497 to 6.052
     - stopped before the first round
   * - D: C, with one tap gate for each of the equalizer's two digit copies
     - 5.520
     - packet FIFO entry gates, row 4
     - not routed
     - —

In B, 10 of the 33 bits of each turn buffer queue entry were placed 0.5 to
1 mm north of the queue's gate in the south band, 7 of them in row channel
2, so the gate's region there sat behind the gate, its driver and a 1 mm
wire. C kept the
queue in the packet unit's region of the south band, and the equalizer's tap
gate, whose registers spread over six tap regions (three in r32), became the
latest: its driver fed six regions (0.56 ns from gate to driver output,
against 0.43 ns in r32). D split that gate, and the packet FIFO's entry gates,
pressed by the queue's move into the south band, became the latest. Two
changes of the trunk were also tried on C and D at the tree stage and
dropped: a driver for each three regions (C's latest 5.561, the gate then
0.10 ns slower with two loads) and gates of up to three regions driving
their region buffers themselves at ``sdlclkp_4`` (D's latest 5.584).

The cause is the same in each trial: a gate whose registers spread over
several tap regions reaches the far ones behind the gate, a driver and a
long wire, and the placement of a changed netlist decides which gate that
is. In r32 the latest such branches were routed at 5.58 to 5.67 ns and the ECO
balance brought every branch to 5.48 ns or less; in B and C they came out
0.35 to 0.4 ns later, beyond
what the balance can take back by sizes, since it has no delay cell to give
up. In B to D the port gates hang above leaves and are no branch of the trunk.

Not run: the final stage, sign-off and the clock check on any of these
trials. The patch of C and D's RTL and region changes is kept as
``runs/r33_trials.patch``.
