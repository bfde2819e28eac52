===========================================================
r19: A0 with the designed core_clk trunk, and B1 on it
===========================================================

Release run of commit be0d0f2 (the designed trunk, the balance of its
branches on the routed extraction, and the clock check on sign-off's
extraction), from a clean clone with an empty build folder, at the flow's
pinned thread counts. ``make signoff`` built A0 from the RTL to GDS and ran
the floorplan, layout and port-clock checks, then stopped at the clock check
(below). The failing case of the clock check then stopped on a dont_touch
tree cell; with its test script fixed to lift that mark (committed after the
run; it touches no layout), the remaining prerequisites ran with ``make -k``
(the clock check's failing case, A0's equivalence, scan and X checks, B1's
ECO, final stage and GDS, the layer XOR, the spare map, B1's equivalence and
B1's early check), and the two whole sign-off runs were started by hand with
``--record``, one after the other.

The tree
========

``core_clk``: a clkbuf_16 root beside the port, ribs along the north and row
channels fed by a spine down the first column channel, 42 taps, the 24 clock
gates (23 of them with 95 region buffers behind them), the builder's trees
below, 1,434 cells in the tree after the tree stage. The tree stage balanced
the 138 branches on estimates to 5.221 ns. The ECO stage's five rounds on the
routed extraction (``build/flow/reports/eco_summary.txt``), branch middles
and pins at ss late and ff early:

.. code-block:: text

   before  slow 5.164 to 5.568 (0.403)  fast early 1.704 to 1.867 (0.163)
   p1      slow 4.582 to 5.515 (0.934)  fast early 1.539 to 1.847 (0.308)
   p2      slow 5.249 to 5.523 (0.275)  fast early 1.726 to 1.842 (0.116)
   p3      slow 5.227 to 5.524 (0.297)  fast early 1.720 to 1.842 (0.123)
   p4      slow 5.256 to 5.474 (0.218)  fast early 1.731 to 1.842 (0.112)
   p5      slow 5.224 to 5.488 (0.264)  fast early 1.731 to 1.843 (0.112)

The first round's cells put in and taken out landed 0.9 ns off on a few
branches, which the next round's extraction showed and mended; the fourth
round was the best and the fifth no better. The repair rounds after it: the
first kept on trial (slew misses 216 to 9, setup −0.513 ns on a repair
buffer whose routed wire, 0.39 pF, took a detour between the turn buffer and
the packet FIFO), the second back at +0.054 ns with three slew misses, the
third on trial again, the fourth with none left and +0.071 ns.

Why the clock check changed its extraction: on a routed trunk layout of the
working copy that led to this commit (the same tree and balance, the repair
rounds of the previous rule), the 138 branch middles read at ss with the
router's own extraction came 0.016 to 0.282 ns (0.134 ns on average)
earlier than with sign-off's extraction of the same database; the most, on
the framer's header gate's region nets.

The clock check on the final database (``make check-clock``, sign-off's
extraction):

.. code-block:: text

   ss core_clk all   pins 10570 insertion 5.226 to 5.502 (limit 5.50) skew 0.275 (limit 0.30)  FAIL insertion
   ss core_clk free  pins  8206 insertion 5.308 to 5.457            skew 0.149                 met
   ss core_clk sram  pins    24 insertion 5.328 to 5.445            skew 0.116                 met
   ss link_clk all   pins    98 insertion 1.738 to 1.794 (limit 2.50) skew 0.056 (limit 0.30) met
   ff core_clk all   pins 10570 insertion 1.915 to 2.038 (limit 2.30) skew 0.123 (limit 0.15) met
   ff link_clk all   pins    98 insertion 0.652 to 0.675 (limit 1.00) skew 0.024 (limit 0.15) met

``core_clk``'s latest pin, ``u_packet.u_fifo.entry[9].data[28]``, lies 2 ps
over the slow corner's target; the gated group (2,340 pins) holds it. The
packet FIFO entries' gated branches carry no delay cells, so the balance
cannot make them earlier: the fourth balance round had them at 5.474 ns, and
the repair rounds and the final stage added the rest. The miss is listed in
``signoff/pending``. The failing case (the deepest leaf buffer fed from the
root) failed as it should, with 4.077 ns of skew among the free pins.

Timing and layout of A0
=======================

From the final stage (``build/flow/reports/final_timing.rpt``), worst path of
each group:

.. code-block:: text

   group         scene       slack  from -> to
   core_clk      func_slow   0.088  u_orbit.slice[0].stage_difference[7] -> u_orbit.write_data[15]
   link_clk      func_slow   1.591  u_packet.u_fifo.read_pointer_gray[3] -> u_packet.out_data[18]
   asynchronous  func_slow   3.734  u_packet.u_link_reset_sync.sync_stage2 -> u_packet.out_data[0]
   path delay    func_slow   1.344  u_packet.out_data[33] -> scan_out[7]
   core_clk      func_fast   0.071  u_packet.u_fifo.entry[1].data[68] -> u_packet.u_fifo.write_pointer[1]   (hold)
   link_clk      func_fast   0.169  u_packet.u_fifo.u_write_pointer_sync.sync_stage1[3] -> sync_stage2[3]  (hold)
   asynchronous  func_fast   0.161  u_packet.u_link_reset_sync.sync_stage2 -> u_packet.out_data[2]      (removal)

No slew, capacitance or fanout violation in any scene; router and antennas
clean; 54,023 logic cells, 3,618 clock buffers and delay cells, 170 diodes.
The picture is ``runs/r19_routed.png``.

.. image:: r19_routed.png
   :width: 400

Sign-off
========

A0's whole run (``signoff run signoff/htp_core.toml -j 6 --record``) read
the layout and stopped in every group that reads the netlist: rtl,
structure, equiv, crossings, power, ir and one item of gatesim ended ERROR,
sign-off's netlist reader refusing ``final.v``:

.. code-block:: text

   ERROR: Cannot add cell `\clk_pad_clk_region_u_equalizer_u_tap_gate_u_cell_strip_tap5_135'
          because a signal with the same name was already created

The trunk script and the balance name each new clock net after the cell
that drives it, and a Verilog module cannot hold a wire and a cell of one
name. Among the groups that ran, parasitics failed (140 of 62,424 loaded
nets at ss without parasitics, all of them delay-cell nets of the tree, so
named) and slack failed at every corner (setup −0.066 ns at ss on
``u_orbit.u_ram0.read_capture[0]``; hold −0.053 ns at ss, −0.097 ns at tt and
−0.125 ns at ff, 3 to 24 endpoints), read with those clock nets unannotated;
placement, antenna, macros, grid, routing, electrical, corners, clocks, sdc,
constrained, exceptions, design, bench, coverage and mutants passed; the run
was stopped there, before drc and lvs, once the cause was known. The
record went to ``runs/signoff.csv`` of the run's clone only; the project's
copy stays at r17. The project's own proof of A0's routed netlist
against the RTL, which reads the netlist with the tool named in
``tools/README.rst``, gave EQUIVALENT. B1's ECO, final stage and GDS on this
A0 ran: layer XOR empty on all 35 layers through li1, 39 spare cells used,
B1's proof EQUIVALENT, its early check passed; B1's whole run was not made.

The flow change was reverted on main after this run (the A0 of releases 1.0
and 1.1 came back), then applied again with the nets named apart from their
cells for run r20, and reverted once more after it.
