============================================================================
r28: row ports at the 55% outline, registers left to the placer (not routed)
============================================================================

First attempt of release 2.0's plan (specification, Floorplan, Field buses by
macro row), in a working copy of 5cb9263: a write register, a read address
register and a return register per macro row for each of the orbit unit and
the turn buffer, the orbit unit's read requested four cycles ahead, the turn
buffer's stream four cycles from issue to the return register with an
eight-word queue. Die 2,567.3 x 1,977.4 um (5,076,607 um2), both seams
closed to the halos (20.24 and 20.70 um from macro to macro), the east column
at the core edge (10.2 um), row channels 59.56 um, north channel 39.14 um,
south band 72.5 um, strip 445.9 um. The clock trunk's spine runs down the
strip's east edge. The testbench passed every run on the RTL, and sign-off's
lock, design, bench, mutants and coverage groups passed with one survivor,
the known reset value of ``record_first`` (mutant 6 of this draw).

Synthesis gave 43,812 cells (11,142 registers; release 1.3 42,914 and 10,289).

Placement reached 57.4% of the free area (698,586 um2 of cells and taps):
strip 64.4%, south band 65.8%, north channel 23.4%, row channels 40.3, 38.6
and 41.6%. Spares came to 3,738 cells in 178 groups, 5.2% of the instances,
because the closed seams took grid points away and the spare placer then
doubled every group's logic. Setup at placement was −2.270 ns at ss (ideal
clocks); after the clock tree's repair +0.298 ns, hold +0.014 ns at ff.

Global routing left 9% of the die over capacity, 20,847 tracks above 115%
and 12,375 gcell edges short, up to 255% near (1117.8, 593.4) um, beside the
orbit seam at row channel 3. The congestion map shows vertical stripes over
the macros of every row and both seams congested along the whole field. The
placement says why: the placer put the row registers where the nets that
feed all four rows pull them, not in their own rows.

.. list-table::
   :header-rows: 1

   * - Registers
     - Rows they serve
     - Placed at y (um)
   * - ``u_turn.row[3].read_address``
     - 88 to 505
     - 71 to 1,964
   * - ``u_turn.row[1].write_data``
     - 1,040 to 1,457
     - 1,009 to 1,967
   * - ``u_orbit.row[0].read_address``
     - 1,516 to 1,933
     - 1,020 to 1,967
   * - ``u_orbit.row[3].returned``
     - 88 to 505
     - 539 to 1,020

Each such register's wires to its macros then crossed other rows. The run was
stopped at global route. Track accounting on the mouths (specification,
Field buses by macro row, Changes weighed) puts about 178 nets through each
row channel's west mouth, against 179 tracks after the router's adjustments,
even with the registers in place, so the next attempt shares one read port
per row between the two units and holds each row's write and read registers
in a band of their own channel.

.. image:: r28_congestion.png
   :width: 600

.. image:: r28_placed.png
   :width: 600
