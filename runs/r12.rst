==================================================
r12: A0 from a clean checkout, whole sign-off run
==================================================

Commit ab7b62d, built from a clean clone with ``make gds`` on eight threads
and judged by ``signoff run signoff/htp_core.toml -j 6 --record``. The floorplan
is r11's; the ECO stage repairs once on sign-off's parasitics, the final stage
times on them, and every load of a constant has its own tie cell.

.. code-block:: text

   FAIL  electrical   15 of 19 items passed
         fail slew/func/ss_100C_1v60: 4 pins over; worst antbuf17647/A 1.915 ns (at most 1.5)
         fail capacitance/func/ss_100C_1v60: 1 pins over; worst load_slew17935/X 525.2 fF (at most 495.3)
   PASS  slack, routing, lvs, drc, ir, power, gatesim, bench, coverage, mutants, equiv
   OPEN  goals        fail die_area_um2: 5.2754e+06 (at most 5.085e+06)
   SIGNOFF FAIL htp_core (not signed off): 26 passed; failed: electrical; open: goals

Worst paths of each group (sign-off):

.. code-block:: text

   setup, ss 1.60 V 100 C
   core_clk       +0.062  u_equalizer...g_level[8]...stored[62] -> u_equalizer.low_kept[19]
   path delay     +0.148  u_packet.out_data[33] -> scan_out[7]
   link_clk       +1.804  u_packet.u_fifo.read_pointer[1] -> u_packet.out_data[1]
   asynchronous   +4.149  u_packet.u_link_reset_sync.sync_stage2 -> u_packet.out_data[0]
   hold, ff 1.95 V -40 C
   core_clk       +0.097  u_packet.u_fifo.entry[8].data[11] -> u_packet.u_fifo.entry[5].data[11]
   link_clk       +0.166  ...u_write_pointer_sync.sync_stage1[3] -> sync_stage2[3]
   asynchronous   +0.216  u_packet.u_link_reset_sync.sync_stage2 -> u_packet.out_data[2]

The ECO round cleared 391 of 395 slew and 40 of 41 capacitance violations; the
four slew pins and one capacitance pin left sit on buffers that the round's
own repair inserted. They are listed as open, with the die-area goal and the
clock tree targets. The clock check was not run on this layout. Revision B1 was
not built on it.

.. image:: r12_routed.png
   :width: 600

.. image:: r12_congestion.png
   :width: 600
