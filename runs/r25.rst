=========================================================================================
r25: the 55% outline with the orbit seam closed and a 64 um middle channel (not routed)
=========================================================================================

Second attempt of the study for the 55% outline, in a working copy of
d880f1c, after r24 showed that the seam between the turn buffer columns must
stay wide: column channel 1 (orbit to turn buffer) closed to the halos
(20.24 um, no rows), column channel 2 at 64.4 um (44.4 um of rows, the
middle seam taking the east channel's share), the east column at the core
edge with only its halo (10.16 um), row channels of 59.56 um, a 39.16 um
north channel and a 72.5 um south band; the strip 402.2 um wide, the gap
beside the keep-out 47.7 um. The clock trunk's spine took column channel 2.
RTL as frozen.

Placement reached 55.1% of the free area (671,713 um2 over 1,218,077 um2);
every capture flop lay within 26 um of its macro's top edge, every row point
within 99.2 um of a spare group.

.. list-table::
   :header-rows: 1

   * - Region (cells and taps over rows)
     - r24
     - r25
   * - datapath strip
     - 63.8%
     - 65.5%
   * - south band
     - 62.9%
     - 63.0%
   * - north channel
     - 25.6%
     - 27.4%
   * - row channels 1, 2, 3
     - 42.6, 40.8, 43.8%
     - 45.3, 39.9, 44.8%
   * - column channel 2 / east channel
     - (closed) / 19.3%
     - 14.0% / (closed)

Setup at placement (ss, ideal clocks) was −6.537 ns on core_clk, on the
divider's output to the orbit unit's seed stage; after the clock tree the
flow's repair reached +0.200 ns at ss and +0.013 ns of hold at ff. Global
routing left 7% of the die over capacity, with 14,408 tracks above 115% of
their capacity and 4,856 gcell edges short (r24: 22,572 and 13,014; release
1.2: 3,259 and 510), peaking at 191% beside the closed orbit seam at the
third macro row. Setup at global route was −0.275 ns. The middle seam, at 64
um, no longer overflowed; the overflow moved to the closed seam between the
orbit column and the turn buffer: the wires that cross it over the lower two
macro rows are the orbit unit's write data to its four macros, the turn
buffer's write data, the orbit output word and control on their way to the
packet unit, and the dividers' outputs to the orbit macros. Detailed routing
ran to its fourth pass with 4,185 violations and was stopped there.

What limits the outline: each of the two seams carries vertical buses that
feed macros in several rows (the orbit's and the turn buffer's write data)
or run from the field to the south band; neither seam can close while those
buses run down the field. The strip, at 402.2 um and 65.5%, was not the
limit in either run.

.. image:: r25_congestion.png
   :width: 600
