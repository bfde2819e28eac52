===============================================================
r11: the redrawn floorplan inside r07's outline, whole sign-off
===============================================================

After the three attempts at the 55% outline (r08 to r10), the die returns to
r07's 2,617.4 x 2,015.5 um, and the floorplan inside it keeps what those
attempts showed: row channels open to the placer at 59.56 um, column channels
of 48 and 60 um, a 40 um east channel, a 44 um gap between the keep-out and the
field, the north channel over the orbit column closed above the capture band,
the packet unit and each macro's read-capture flops in placement regions, met5
straps at 20.7 um, and spare groups in every channel. The flow ran on four
threads with the stock clock tree and the ECO stage of up to five rounds on the
router's extraction. The scripts are those of commit 56e3643, with the ECO
stage's decaps removed before its legalization (which otherwise failed with
DPL-0036).

Placement reached 47.3% of the free area. Every capture flop lies within 26 um
above its macro's top edge, and every row point within 99.0 um of one of 177
spare groups (2,124 cells, 2.89% of instances).

.. list-table::
   :header-rows: 1

   * - Density (cells and taps over rows)
     - r07
     - r11
   * - datapath strip
     - 66.7%
     - 59.6%
   * - north channel / row channels 1, 2, 3
     - soft-blocked
     - 35.8% / 42.2, 40.0, 42.9%
   * - south band
     - not measured
     - 49.3%
   * - column channels 1, 2 / east
     - soft-blocked
     - 17.1, 12.3 / 17.0%

Global routing left 448 gcell edges short of tracks (r10: 8,389), with a peak
of 160% in the column channel between the turn buffer columns at the second
row, the stretch that was congested in every run, and 4,520 congested gcells
reported (r07: 802). Detailed routing ended with no violation. By the flow's
extraction setup was +0.258 ns at ss and hold −0.011 ns at ff after routing;
the ECO stage then cleared 480 of 481 slew violations and 49 capacitance
violations.

The whole sign-off run, without the lock, which this trial did not compare:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed
         fail slew/func/ss_100C_1v60: 1 pins over; worst load_slew19057/A 1.611 ns (at most 1.5)
   PASS  slack        42 of 42 items passed
   PASS  routing      6 of 6, lvs 10 of 10, drc 3 of 3 items passed
   OPEN  goals        fail die_area_um2: 5.2754e+06 (at most 5.085e+06)
   FAIL  record       cell_area_um2, excepted_endpoints, power_mw, wire_length_um
                      differ from r07's recorded figures
   SIGNOFF FAIL htp_core (not signed off): 26 passed; failed: electrical, record

Worst paths of each group in sign-off's timing:

.. code-block:: text

   setup, ss 1.60 V 100 C
   core_clk       +0.107  u_orbit.slice[0].stage_difference[6] -> u_orbit.write_data[4]
   path delay     +0.333  u_packet.out_data[33] -> scan_out[7]
   link_clk       +1.842  u_packet.out_data[19] -> out_data[19]
   asynchronous   +4.462  u_packet.u_link_reset_sync.sync_stage2 -> u_packet.out_data[0]
   hold, ff 1.95 V -40 C
   core_clk       +0.110  u_packet.u_fifo.entry[0].data[68] -> u_packet.u_fifo.entry[14].data[68]
   link_clk       +0.166  ...u_write_pointer_sync.sync_stage1[3] -> sync_stage2[3]
   asynchronous   +0.220  u_packet.u_link_reset_sync.sync_stage2 -> u_packet.out_data[2]

The core's worst path is the orbit unit's subtraction into its write-data
register, where the launch clock arrives about 7 ns after the edge; the link
paths have 1.8 ns to spare. Sign-off read 0.15 ns less setup slack than the
flow, which is the difference between the router's extraction and sign-off's.
The one slew miss is on a long net from an equalizer register
(``u_equalizer.g_level[8]...stored[255]``) that repair had already buffered
three times, and which the flow's extraction read within the limit.

Two things changed after this run. Timing-driven placement had replaced the
buffer on ``in_valid`` with inverters, so that port had none (fixed in
91d5e39). The ECO stage now extracts the layout as sign-off does and repairs
once on those parasitics (157db08): on this run's routed database its SPEF
files equalled sign-off's, and the round cleared every slew and capacitance
violation, after which sign-off's electrical and slack checks passed (setup
+0.104 ns, hold +0.111 ns). Comparison of the route stage's extraction with
sign-off's on the 61,945 routed nets (median ratio to sign-off, maximum rules):

.. list-table::
   :header-rows: 1

   * - Nets
     - C
     - R
     - Elmore delay
   * - up to 20 um (34,821)
     - 1.292
     - 0.985
     - 0.966
   * - 300 to 1,000 um (4,444)
     - 1.001
     - 0.986
     - 0.924
   * - over 1,000 um (189)
     - 0.972
     - 0.987
     - 0.923
   * - all
     - 1.203
     - 0.985
     - 0.944

On the worst setup path the wire delay was 494.4 ps by the route stage's
extraction and 620.0 ps by sign-off's and by the ECO stage's.

.. image:: r11_routed.png
   :width: 600

.. image:: r11_congestion.png
   :width: 600
