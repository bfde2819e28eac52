=======================================
Helmsdale-HTP core: integration notes
=======================================

``htp_core`` is delivered as one hardened sky130hd block. This page says what
the chip team gets and what it must provide. Port functions, word formats and
the register map are in the interface document; the floorplan and clocking
are derived in the specification.

Views
=====

``make views`` writes the hand-off set of each revision from its routed
layout, A0's to ``build/handoff/`` and B1's to ``build/handoff/b1/``. The sets
of release 1.5 were written in run r39, and every figure on this page is that
run's:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``htp_core.gds``
     - layout, SRAM macros included, pins on the drawing and pin layers
   * - ``htp_core.lef``
     - abstract: the outline without the PLL corner as OVERLAP obstructions;
       pins; li1 to met4 obstructed over the outline without the corner, but
       for a gap of the layer's spacing round each pin; met5 obstructed by the
       grid's straps as drawn; nothing in the corner on any layer.
       ``make views`` checks it against the revision's GDS
       (``check-abstract``; ``check-abstract-fails`` shows the check failing
       on an abstract closed over the whole block, on a shape in the corner,
       on met3 left open and on a line it does not know)
   * - ``htp_core_ss_100C_1v60.lib``, ``htp_core_ff_n40C_1v95.lib``
     - timing models for setup (slow) and hold (fast), each written with only
       its own corner loaded
   * - ``htp_core.v``
     - routed netlist
   * - ``htp_core.max.spef``, ``htp_core.min.spef``
     - parasitics with the kit's maximum and minimum extraction rules
   * - ``htp_core.func.ss_100C_1v60.sdc``, ``htp_core.func.ff_n40C_1v95.sdc``,
       ``htp_core.shift.ss_100C_1v60.sdc``, ``htp_core.shift.ff_n40C_1v95.sdc``
     - the block's constraints per mode and corner, each readable alone: the
       port budgets are resolved against the built tree's mean register clock
       arrival at that corner (the header gives the arrival and the register
       it was read at), and clocks are propagated. ``make views`` checks that
       each loads in a session of its own without any other file and gives
       the same port, group and design slacks as the project's constraints
       within 1 ps (``check-handoff-sdc``; ``check-handoff-sdc-fails`` shows
       the check failing on a late input delay, a sourced budget script and a
       dropped output delay)
   * - ``htp_core.equivalence.rpt``
     - the proof that the routed netlist equals the revision's RTL
   * - ``htp_core.spare_map.rst`` (B1 only)
     - every spare group with its position, cells and scan flops, and the
       spare cells that B1 uses with the function each took
   * - ``htp_core.xor_layers.txt`` (B1 only)
     - B1's GDS against A0's, layer by layer through li1

The timing models are written from the functional constraints without the
ports' driving cells. The model generator leaves out path exceptions given
with ``-through`` or ``-to``, so the models can be tighter than the block on
the crossing paths; the block's own sign-off times those paths. Arcs through
the SRAMs rest on the macros' typical-only view with 10% derate.

Revision B1
===========

B1 is a metal-only respin of A0: every layer through li1 is the same, so the
chip's base masks stay as they are and only the block's metal and via masks
change. The chip sees two functional changes, both described in the interface
document: STATUS bit 19 (framing error), which reads 0 in A0, and the kick
rule, under which a turn whose first window carries the kick bit writes no
orbit average and seeds no slot. The pins, their order and positions, the
outline, the power straps and the abstract are the same in both revisions, so
the chip's floorplan and routing need no change. The timing models of B1 are
written from B1's own layout, so the chip times B1 with B1's set; the spare
cells that B1 uses sit on paths between the block's own registers.

Floorplan and pins
==================

The block is 2,617.4 x 2,015.5 um. Its north-west corner, 360 x 360 um, is kept
free of cells, routing and power on every layer for the sampling PLL, and the
abstract has no pin or obstruction there. The abstract's SIZE is the full
rectangle; the L-shaped outline that leaves the corner out is given as
OVERLAP obstructions, last in the abstract's OBS, which a placer reads where
the technology LEF has a layer of type OVERLAP. sky130A's has none: add one,
or a reader drops those obstructions with a warning (OpenROAD does, and keeps
the rest) and sees the block over the PLL.
``in_valid`` and ``in_data`` enter on the west edge below that corner,
``core_clk`` on the north edge just east of it, ``link_clk``, ``link_rst_n``
and the outputs on the east edge near the south-east corner, and the control
and scan ports on the south edge. Signals use met1 to met4; nothing of the
chip may route over the block below met5.

Power
=====

VPWR and VGND are met5 straps that run east-west across the block, with pins
at both ends on the west and east edges, where the chip's ring should abut;
the straps beside the PLL corner start east of it and have their pin at the
east end only. The block's static drop on the workload is 0.27% on the worse
rail (4.9 mV, A0), inside the 1.5% share that the block takes of the 3%
limit; the chip's grid up to the ring keeps the other 1.5%. Power on the
sustained workload is 218.8 mW at the typical corner (A0). The SRAMs' views
give only what their Liberty states, so the figure is an estimate. B1's
figures are in the run's record.

Clocks and resets
=================

``core_clk`` (100 MHz) and ``link_clk`` (125 MHz) are asynchronous, and the
block synchronizes everything that crosses. Each clock's tree is built inside
the block, the same in both revisions. The chip balances its other sinks of
each clock to the block's insertion delay, counted from the clock pin on
the routed layout with sign-off's extraction:

.. list-table::
   :header-rows: 1

   * - Clock
     - ss 1.60 V 100 C: insertion, mean
     - ff 1.95 V −40 C: insertion, mean
   * - ``core_clk``
     - 5.23 to 5.49 ns, 5.38 ns
     - 1.91 to 2.04 ns, 1.97 ns
   * - ``link_clk``
     - 1.75 to 1.88 ns, 1.81 ns
     - 0.65 to 0.70 ns, 0.68 ns

Both clocks meet the specification's insertion and skew targets at both
corners (``core_clk``'s skew is 0.256 ns at ss and 0.128 ns at ff); the
block's own timing includes that skew. Input budgets
are 5.0 ns on the samples and 4.0 ns on ``rst_n``, ``turn_marker`` and
``freeze``, output data is valid 3.5 ns before the next ``link_clk`` edge,
and every port expects a driver like ``sky130_fd_sc_hd__buf_2`` and a 10 fF
load.

``rst_n`` is synchronous to ``core_clk`` and must be low for at least four
core cycles; ``link_rst_n`` is asynchronous and must be low for at least four
link cycles. Either may be released first.

Test
====

Scan runs at 20 MHz on both clocks with ``scan_en`` and ``test_mode`` at 1 and
both resets held inactive. There are eight chains of 1,336 or 1,337 flops,
from ``scan_in[i]`` to ``scan_out[i]``; chain 7 passes from ``core_clk`` to
``link_clk`` through a lockup latch. In functional mode ``scan_en`` and
``test_mode`` must be 0.
