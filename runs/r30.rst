=========================================================================
r30: row registers in regions at their channels' west mouths (not routed)
=========================================================================

Third and last attempt of the study (specification, Floorplan, Field buses by
macro row), planned from r29: the same RTL (one read port per row shared by
the orbit unit and the turn buffer), with every row register, the return
registers and their select flops included, held in a region that straddles
its channel's west mouth, 200 um into the strip and 300 um into the channel,
over the rows above the capture band. The north channel's blockage over the
orbit column starts 300 um east of the field's west halo to leave room for
row 0's region. The clock trunk's spine moved west of the regions, after the
first tree on this placement had its rib buffers pushed up to 450 um out of
the regions at the mouths (balance target 7.5 ns). Outline as r28. The
working copy's changes against 5cb9263 are in ``r30_row_ports.patch``.

Placement reached 56.7% (690,126 um2 of cells and taps): strip 66.0%, north
channel 20.6%, row channels 28.6, 38.6 and 38.9%, south band 58.6%. Setup at
placement was −1.955 ns at ss (ideal clocks), every spare type within
102.8 um of every row point.

The clock tree did not recover. Its branches into the packet unit's FIFO
gates started at 8.55 ns, and twelve balance rounds ended between 8.31 and
8.84 ns (release 1.3: 5.2 to 5.5 ns), with legalization moving delay cells
up to 744 um in every round. After the tree's repair, setup at ss was
−24.526 ns (325 endpoints, the worst into ``u_orbit.slice[1].stage_seed``)
and hold at ff −0.185 ns.

A global route of the tree's database (``global_route -allow_congestion``)
left 32% of the die over capacity, 80,852 tracks above 115% and 48,788 gcell
edges short, up to 403% near (2359.8, 648.6) um; 909 nets had guides inside
a macro's outline (r29: 174). The congestion map shows the row channels'
west halves overflowing along their length and a block of overflow over the
south-east macros: the regions took the strip's rows beside the mouths, and
the logic and repair buffers that wanted those rows spread along the
channels and into the south band. The run was stopped there.

.. list-table::
   :header-rows: 1

   * - Figure
     - r28
     - r29
     - r30
   * - utilization, strip
     - 57.4%, 64.4%
     - 56.7%, 69.7%
     - 56.7%, 66.0%
   * - setup at ss after the tree
     - +0.298 ns
     - +0.491 ns
     - −24.526 ns
   * - over capacity, edges short
     - 9%, 12,375
     - 12%, 10,311
     - 32%, 48,788

With r28 and r29 this ends the attempts: at this outline the orbit unit's
and the turn buffer's logic either fills the strip past any density that has
routed or sits in the channels, whose wires then cross the rows through the
closed seams (design review, R7-1 and R7-2). Release 1.3's layout stays.

.. image:: r30_congestion.png
   :width: 600

.. image:: r30_placed.png
   :width: 600
