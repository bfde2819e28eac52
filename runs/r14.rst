=====================================
r14: a designed core_clk trunk, trial
=====================================

A trial of a designed ``core_clk`` tree on r13's placement (commit 1de6a9c's
flow, with the tree stage replaced in a working copy on four threads). The
trunk script was not taken into the flow, so this run cannot be repeated from
a commit; its figures stand here because the specification's clock section
cites them.

The tree: 67 placed clkbuf_16 trunk and tap cells along the channels from the
north-edge root, one clkbuf_16 beside each clock gate feeding a region buffer
in every tap region that the gate's registers reach, the builder's trees below
the taps and region buffers, and delay cells and sizes that balance each
branch to the middle of all arrivals on the mean of placement and global-route
estimates, again after timing repair. 1,418 cells in all (285 delay cells),
against 1,360 in the stock tree.

.. list-table::
   :header-rows: 1

   * - core_clk
     - Global route, ss
     - Global route, ff
     - Routed, ss
     - Routed, ff
   * - stock tree (r13's)
     - 6.60 to 7.21 ns, skew 0.610
     - 2.63 to 2.98 ns, 0.350
     - 6.31 to 6.80 ns, 0.489
     - 2.28 to 2.45 ns, 0.170
   * - trunk, gates copied 24 to 90
     - 4.53 to 4.87 ns, 0.338
     - 1.79 to 1.94 ns, 0.142
     - 4.21 to 4.68 ns, 0.465
     - 1.53 to 1.75 ns, 0.217
   * - trunk, gates not copied
     - 5.43 to 5.85 ns, 0.425
     - 2.10 to 2.34 ns, 0.242
     - 5.18 to 5.55 ns, 0.373
     - 1.84 to 2.08 ns, 0.241

Within a branch the arrivals spread by 0.05 ns at most; between branches the
south band's taps came early and the north taps late, and untouched north
taps moved by up to 0.15 ns from one global route to the next, which limits a
balance done before routing. Without copies the gated branches sit about
0.5 ns lower in the tree than the taps, so the rest are padded to them, which
costs the insertion. The equivalence check gave no answer (exit 2) on the
layout with copied gates and passed on the one without.

Routed, the trunk without copies timed +0.279 ns setup and +0.078 ns hold,
but the ECO stage's repair round reached -0.201 ns and was not kept, so the
layout kept 532 slew and capacitance violations, most on the scan-enable
tree. With the tree missing both targets and the layout failing its limits,
A0 keeps the stock tree; the miss is listed in ``signoff/pending``. Sign-off,
the port clocks and B1 were not run on this trial.
