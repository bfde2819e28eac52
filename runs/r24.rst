=================================================================================
r24: the 55% outline with closed column channels and a 40 um east channel (not routed)
=================================================================================

First plan of the study for the 55% outline (specification, Floorplan, Study
for the 55% outline), in a working copy of d880f1c: die 2,567.3 x 1,977.4 um
(5,076,603 um2), both column channels closed to the halos (20.24 um from
macro to macro, no rows), a 40.06 um east channel, row channels of 59.56 um,
a 39.16 um north channel and a 72.5 um south band; the strip 416.4 um wide,
the gap beside the keep-out 61.9 um. The clock trunk's spine took the east
channel (the widest), and its north rib ran above the capture band. RTL as
frozen.

Placement
=========

Placement reached 55.3% of the free area (673,622 um2 of cells and taps over
1,218,077 um2). Every capture flop lay within 26 um of its macro's top edge,
and every row point within 100.0 um of a spare group (142 groups, 2,982
cells).

.. list-table::
   :header-rows: 1

   * - Region (cells and taps over rows)
     - Budget
     - r24
   * - datapath strip (with the south-west corner)
     - 62.2%
     - 63.8%
   * - south band
     - 64.4%
     - 62.9%
   * - north channel
     - 23%
     - 25.6%
   * - row channels 1, 2, 3
     - 43.5%
     - 42.6, 40.8, 43.8%
   * - east channel
     - 29%
     - 19.3%

Setup at placement (ss, ideal clocks) was −4.072 ns on core_clk (release
1.2's placement: −4.526 ns), the worst path in the orbit unit
(``slice[1].word_select`` to ``stage_difference``); after the clock tree the
flow's repair reached +0.258 ns at ss and +0.031 ns of hold at ff.

Global route
============

Global routing left 9% of the die over capacity, with 22,572 tracks above
115% of their capacity and 13,014 gcell edges short of free tracks (release
1.2: 6%, 3,259 and 510), and a peak of 207% at the east end of row channel
3. Setup at global route fell to −0.672 ns (release 1.2: +0.175 ns). The
congestion map shows why: the global router ran vertical wires over the turn
buffer's first column and along the seam between the two turn buffer
columns, where the macros leave no track, because the two 20 um seams and
the east channel could not hold the field's vertical traffic. Most of those
wires are repair buffer chains between the turn buffer's logic in the row
channels and the macros of other rows. The run was stopped there, before
detailed routing.

The figures of the study that this run read back: the densities above
(within two points of the budget), and about 246 vertical tracks in the
field at each macro row against a demand that release 1.2 put at about 280
nets at its worst row; the placer did not move the turn buffer's traffic to
the east channel, which stayed at 19.3%.

What limits the outline: the field's vertical traffic needs the middle seam
between the turn buffer columns wide, as release 1.2's 60 um channel was.

.. image:: r24_congestion.png
   :width: 600
