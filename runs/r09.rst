========================================================================
r09: the 55% outline with a packet region (second attempt, not routed)
========================================================================

The outline and field of r08, with the packet unit's FIFO, queue, output and
link-side registers, and the logic that only they reach, in an exclusive
placement region over the south band under the two turn buffer columns. A 24 um
lane along the top of the band stays outside the region for clock and repair
buffers. Spare groups that fall inside the region join it.

.. list-table::
   :header-rows: 1

   * - Density (cells and taps over rows)
     - r08
     - r09
   * - datapath strip
     - 63.9%
     - 62.0%
   * - north channel
     - 45.9%
     - 65.2%
   * - row channels 1, 2, 3
     - 65.5, 60.8, 58.8%
     - 59.5, 55.4, 62.0%
   * - south band
     - 60.0%
     - 55.3%
   * - column channels 1, 2 / east
     - 19.6, 14.8 / 18.9%
     - 18.6, 14.6 / 25.1%
   * - utilization of the free area
     - 55.3%
     - 54.8%

Worst setup paths at placement, ss, ideal clocks (core WNS −2.265 ns, TNS
−69.54 ns; link +1.536 ns):

.. code-block:: text

   u_normalizer -2.265  u_normalizer.u_divider1.remainder[9][16] -> remainder[10][16]
   u_orbit      -1.751  u_orbit.u_ram0.read_capture[0] -> u_orbit.slice[0].stage_difference[16]
   u_equalizer  -1.411  ...g_level[3]...stored[1137] -> ...g_level[8]...stored[239]
   u_packet     -0.564  u_framer.s1_sum_raw[39] -> u_packet.queue[0][4]
   u_framer -0.388, u_turn -0.284

The region did what it was for: the link clock went from −0.517 to +1.536 ns
and the south band's corner with the strip cleared. After the tree, repair
reached +0.523 ns (core) and +2.099 ns (link), hold +0.098 ns at ff. But the
normalizer, pushed out of the band, went into the north channel, whose
density rose from 45.9% to 65.2%, and its wires to the equalizer in the strip
all pass the 7.6 um gap beside the keep-out. Global routing found 13% to 16%
of the die over capacity, 15,522 to 17,326 gcell edges short, and up to 797% of
capacity near (331.2, 1614.6) um: the wires were led over the keep-out, where
there are no tracks at all. Setup at global route was −0.375 ns, −0.432 ns
after repair. Detailed routing was stopped after 11 passes with over 120,000
violations. The spare check failed at the east core edge, (2561.7, 798.3) um,
124.8 um from a group, because the spare placement sampled rows only every
20 um and not at their ends.

The third attempt closes the north channel over the orbit column to the
placer, widens the gap and samples rows for spares as the check does.

.. image:: r09_congestion.png
   :width: 600
