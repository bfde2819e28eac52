==============================================================================
r35: a copy of a unit's gate for each tap region, at the tree stage
==============================================================================

r33 and r34 traced the ``core_clk`` misses of the gated RTL to a unit's gate
whose registers spread over several tap regions: its far regions are reached
behind the gate, a driver beside it and a long wire. This trial, on r34's
placement in a working copy, gave each such gate a copy in each region
instead of the driver and region buffers (``runs/r35_gate_copies.patch``
against ``flow/clock_trunk.tcl``): the copy stands among the region's
registers, takes the gate's enable and test enable, and listens on the
nearest tap like any gate. 24 gates became 92 (the port gates aside).

.. list-table::
   :header-rows: 1

   * - Tree stage, ss, on estimates
     - r32 (release 1.4)
     - r34's trunk
     - r35, every gate copied
     - r35, the equalizer's tap gate left single
   * - latest branch, first round
     - 5.271 ns
     - 5.516 ns
     - 4.740 ns
     - 5.273 ns (the tap gate's region)
   * - pins after the second balance
     - 5.101 to 5.380 ns
     - 5.310 to 5.630 ns
     - 4.572 to 4.901 ns
     - 5.084 to 5.361 ns
   * - cells of the tree
     - 1,654
     - 1,861
     - 1,499
     - 1,538
   * - setup at ss, hold at ff after the tree stage's repair
     - +0.188 ns, +0.057 ns
     - +0.361 ns, +0.041 ns
     - +0.514 ns, +0.052 ns
     - +0.316 ns, +0.057 ns

With every gate copied, the tree came out 0.5 ns earlier than release 1.4's
with fewer cells, which would leave the insertion target a wide margin.

The equivalence check could not prove the copies. On the tree stage's
netlist it ended INCONCLUSIVE (exit 2) in each form tried: as the project
runs it (mode replace, registers free), with the gates read as enables, with
the reset named for two cycles (budget used up after 499 s), with registers
paired and cloned gates allowed, and in mode settled. Each time 598 to 600
registers of the equalizer's compression tree (``g_level[3]``) found no
partner, also with the equalizer's own gate left single, and 544 with only
the four turn buffer queue gates copied (12 copies; that tree's latest branch
then moved to the packet FIFO's regions, 5.887 ns on estimates). The same check on
r34's tree-stage netlist, without copies, passed in 16 s. The copies are
therefore not taken: a routed netlist that the check cannot prove equal to
the RTL is no release. The copies' latches start in any state, where the one
latch of the RTL starts in one, and every copy follows the enable from the
first low phase of the clock on; the check found no relation between the
registers that it could prove.

Not run: routing, the ECO stage and the clock check with the copies.

A second way was tried on r34's synthesis at the placement stage: after the
first global placement, the registers of each gate of 8 to 400 registers that
lay over 200 um from their median were drawn into a box of that reach around
it, and placement ran again from the present places. Six gates were drawn
(the framer's header gate, 11 of 31 registers far; the packet settings gate,
245 of 336; each turn buffer queue gate, 12 to 23 of 33). Legalization then
failed (DPL-0036, 1,922 um2 of cells without a place): the queue gates' boxes
in the south band fell inside the packet unit's region, where no other cell
may stand. Not kept; a box must leave the other regions out.
