==========================================================================================
r26: r25's outline with the orbit unit's write and output registers in the strip (not routed)
==========================================================================================

Third attempt of the study for the 55% outline, in a working copy of
d880f1c. r25 showed that the closed seam between the orbit column and the
turn buffer overflowed with the orbit unit's write data and output word, so
this plan takes them out of the field: r25's outline and channels, and a
placement region 12 um wide along the strip's east edge, beside the orbit
column from the south band to the keep-out, for the orbit unit's write data,
write enable, output word and output control registers (233 cells with the
logic that only they reach). Their wires were to run down the strip, which
has vertical tracks to spare (866 met2 tracks and 314 nets at the strip's
middle in release 1.2), and enter each row channel at its west mouth.
RTL as frozen.

Placement reached 56.0% of the free area (681,745 um2): the strip 66.4%,
north channel 30.4%, row channel 1 46.5%. Setup at placement (ss, ideal
clocks) was −2.502 ns on core_clk, and the clock tree's repair ended at
−3.440 ns at ss (r25: +0.200 ns): the registers in the band lie up to 700 um
from the orbit logic that computes them and from the macros' pins, in every
row but their own. Global routing left 14% of the die over capacity, with
30,626 tracks above 115% and 15,923 gcell edges short, peaking at 251% at
the band's south end; the row channels' west mouths overflowed, where the
four write buses and the output word turn into the field, and vertical
wires still crossed the macros of the orbit column and of the turn buffer's
first column (the turn buffer's write data, which this plan did not move).
Setup at global route was −3.328 ns. The run was stopped before detailed
routing.

What this shows: the orbit unit's buses cannot leave the seam for the strip
without costing their paths most of a cycle and without crowding the row
channels' mouths. With r24 and r25, the three attempts say that at this
outline the field's seams must keep release 1.2's widths, so the width must
come from the strip, which r08 to r10 showed too narrow for the datapath at
372 um and less.

.. image:: r26_congestion.png
   :width: 600
