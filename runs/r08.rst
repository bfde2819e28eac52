==================================================================
r08: the 55% outline with open channels (first attempt, not routed)
==================================================================

First of three floorplans at the outline that 55% utilization asks for: a die
of 2,567.3 x 1,977.4 um (5,076,603 um2) instead of r07's 2,617.4 x 2,015.5 um.
The field keeps its three columns and four rows, with column channels of 48
and 60 um, row channels of 52.66 um, a 53.0 um north channel and a 26.2 um east
channel, all open to the placer. The strip narrows to 362.1 um and the gap
between the keep-out and the field's west halo to 7.6 um; the south band grows
to 79.4 um. No placement region is set. The flow was run to detailed routing
with the layer RC of ``flow/layer_rc.tcl`` on four threads, from the scripts of
the commit that follows r10, with these settings.

Placement met the target, 55.3% of the free area, and the densities read:

.. list-table::
   :header-rows: 1

   * - Area
     - Density (cells and taps over rows)
   * - datapath strip
     - 63.9%
   * - north channel
     - 45.9%
   * - row channels 1, 2, 3
     - 65.5%, 60.8%, 58.8%
   * - south band
     - 60.0%
   * - column channels 1, 2
     - 19.6%, 14.8%
   * - east channel
     - 18.9%

Worst setup paths at placement, ss, ideal clocks (core WNS −2.964 ns, TNS
−33.86 ns; link −0.517 ns):

.. code-block:: text

   u_orbit     -2.964  u_orbit.slice[0].stage_shift[4] -> u_orbit.write_data[15]
   u_equalizer -0.555  u_equalizer.history_sum[85] -> ...g_level[3]...stored[215]
   u_packet    -0.517  u_packet.u_fifo.read_pointer[0] -> u_packet.second_word[24]
   u_framer    +0.445, u_normalizer +0.614, u_turn +0.512

After the clock tree the flow's repair reached +0.309 ns (core) and +0.499 ns
(link) at ss and +0.093 ns of hold at ff. Global routing then found 17% of the
die asking for more tracks than detailed routing can fill, 24,211 to 28,996
gcell edges short of free tracks, and up to 670% of capacity near (386.4, 96.6)
um, where the equalizer's overflow out of the strip meets the packet unit in
the south band. Setup at global route was −0.687 ns and repair did not recover
it (−0.701 ns after two rounds, hold −0.691 ns at ff). Detailed routing was
stopped at its fifth iteration with 53,587 violations, since it was not
converging. The spare check failed too: a row point at (367.5, 1614.3), beside
the keep-out, lay 110.1 um from the nearest group (at most 106.1).

The congestion map shows three hot areas: the gap beside the keep-out, which
carries every wire between the strip and the north channel; the corner where
the strip meets the south band; and the mouths of the row channels. The next
attempt gives the packet unit its own region in the south band.

.. image:: r08_congestion.png
   :width: 600
