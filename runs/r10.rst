==========================================================================
r10: the 55% outline with a wider gap at the keep-out (third attempt, not routed)
==========================================================================

The outline of r08 and the packet region of r09, with three changes. The
first column channel narrows from 48 to 38 um, which moves the field 10 um east
and widens the gap between the keep-out and the field to 17.8 um (the strip to
372.3 um). A soft blockage closes the north channel over the orbit column to
the placer above a 16 um band for port 1's capture flops. The spare placement
takes row points every 5 um and at both ends, with 8 um left for legalization.

Placement reached 55.0% of the free area, and every row point lay within
100.5 um of a spare group (162 groups, 1,944 cells, 2.73% of instances).

.. list-table::
   :header-rows: 1

   * - Density (cells and taps over rows)
     - r09
     - r10
   * - datapath strip
     - 62.0%
     - 61.7%
   * - north channel
     - 65.2%
     - 47.5%
   * - row channels 1, 2, 3
     - 59.5, 55.4, 62.0%
     - 60.4, 57.4, 60.3%
   * - south band
     - 55.3%
     - 62.4%
   * - column channels 1, 2 / east
     - 18.6, 14.6 / 25.1%
     - 24.0, 13.8 / 21.3%

Worst setup paths at placement, ss, ideal clocks (core WNS −1.687 ns, TNS
−31.27 ns; link +1.947 ns):

.. code-block:: text

   u_turn       -1.687  u_turn.busy_write_record[3] -> u_turn.stream_index[11]
   u_normalizer -1.621  u_normalizer.u_divider1.remainder[9][16] -> g_step[9].quotient[0]
   u_orbit      -1.335  u_normalizer.u_divider0.side[17][22] -> u_orbit.slice[0].stage_seed
   u_equalizer  -0.744  u_equalizer.low_carry[0] -> u_equalizer.result_q[7]
   u_framer +0.213, u_packet +0.501

After the tree the flow's repair reached +0.342 ns (core) and +1.916 ns (link)
at ss, and +0.095 ns of hold at ff. Global routing improved on r09 (12% of the
die over capacity, 8,389 to 9,065 gcell edges short, 11,129 congested gcells
reported) but still peaked at 364% to 385% of capacity near (386.4, 1614.6) um,
in the gap. Setup was −0.301 ns at global route and +0.157 ns after repair,
with hold at −0.046 ns at ff after the second round. Detailed routing ended
after seven iterations with 2,684 violations (1,856 shorts, 824 spacing, 4 cut
shorts), and extraction refused the layout (883 faults), so there is no routed
timing.

A reading of the placed design against the routing tracks found where the
wires do not fit: the east channel at 26 um (166 nets at the second macro row
against 87 met2 and met4 tracks, 35% of the violations), the row channels'
mouths at the strip (125 to 155 nets along each against about 126 met1 and 50
met3 tracks), and the gap, which 122 nets cross. The normalizer's dividers,
with no room left in the strip, spread over the north channel (27% of their
area), the south band (32%) and the row channels (36%), so that their own wires
cross the mouths. The datapath needs more rows next to the strip than the 55%
outline leaves.

This was the third attempt at that outline. The die therefore returns to r07's
outline, the smallest that has routed, and the die-area goal stays open in
``signoff/pending`` with this run's figure. The floorplan inside that outline
keeps what these attempts showed to work.

.. image:: r10_congestion.png
   :width: 600
