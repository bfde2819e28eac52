================================
Helmsdale-HTP core: the releases
================================

Release 1.5
===========

Release 1.5 is the commit tagged ``v1.5``; both revisions were built and
judged from a clean checkout of 1db88b8 in run r39, and the commits after it
on that line change only documents. Its RTL, floorplan, settings and layout
are release 1.4's, built again to the same figures. What changes is the
abstract in both hand-off sets: it leaves the PLL corner free on every
layer, gives the L-shaped outline as OVERLAP obstructions, closes li1 to
met4 elsewhere and obstructs met5 by its grid alone, where release 1.4's
closed every layer over the whole block; ``make views`` now checks each
abstract against its revision's GDS before the set is written
(integration notes, Views). The interface document and the specification
state six outcomes at the ports that they left open, and the integration
notes take every figure from this run.

.. list-table::
   :header-rows: 1

   * - Revision
     - Result of the sign-off command
     - Open groups
   * - A0 (``htp_core``)
     - SIGNOFF OPEN, 27 groups passed, lock passed alone (r39)
     - goals: die area 5,275,422 um2 against the 5,085,000 um2 goal
   * - B1 (``htp_core_b1``)
     - SIGNOFF OPEN, 28 groups passed, ``frozen`` among them, lock passed
       alone (r39)
     - goals: the same die area

Neither revision is signed off: only SIGNOFF PASS would sign one off. The
figures of r39 are release 1.4's below to the last digit; the abstract check
passed on both revisions (37 items each), and B1's abstract is A0's byte for
byte.

Still open: as release 1.4.

Release 1.4
===========

Release 1.4 is the commit tagged ``v1.4``; both revisions were built and
judged from a clean checkout of ddb09d3 in run r32, and the commits after it
on that line change only documents and add the power scripts. It holds
release 1.3's RTL, floorplan and settings, with the route stage of 4990b29,
which routes the nets that the global route led round a crowded channel
mouth again after detailed routing (run r31). Its layout therefore differs
slightly from release 1.3's, and the ECO stage mends no slew. It also
records the block's power on the workload by kind of cell and by unit, and
each register group's load duty (specification, Floorplan, Power on the
workload), as the starting point for power recovery.

.. list-table::
   :header-rows: 1

   * - Revision
     - Result of the sign-off command
     - Open groups
   * - A0 (``htp_core``)
     - SIGNOFF OPEN, 28 groups passed (r32)
     - goals: die area 5,275,422 um2 against the 5,085,000 um2 goal
   * - B1 (``htp_core_b1``)
     - SIGNOFF OPEN, 29 groups passed, ``frozen`` among them (r32)
     - goals: the same die area

Neither revision is signed off: only SIGNOFF PASS would sign one off.
Figures of r32:

.. list-table::
   :header-rows: 1

   * - Figure
     - A0
     - B1
   * - setup slack at ss 1.60 V 100 C
     - +0.147 ns
     - +0.139 ns
   * - hold slack at ff 1.95 V −40 C
     - +0.056 ns
     - +0.056 ns
   * - ``core_clk`` insertion and skew, ss
     - 5.234 to 5.490 ns, 0.256 ns (targets 5.5, 0.30)
     - as A0
   * - ``core_clk`` insertion and skew, ff
     - 1.913 to 2.042 ns, 0.128 ns (targets 2.3, 0.15)
     - as A0
   * - power on the workload at tt
     - 218.8 mW
     - 218.8 mW
   * - static IR drop
     - 0.27% (4.9 mV)
     - 0.27% (4.9 mV)
   * - spare cells
     - 2,508 in 209 groups, reach by type 96.8 um
     - 38 used
   * - B1 against A0, layer XOR through li1
     - —
     - every XOR of 35 layers empty

Both routed netlists were proved equal to their RTL. The hand-off sets of both revisions were written from this build, and each mode's constraints at each corner passed the hand-off check.

Still open: the die-area goal and the utilization target (nine floorplans
in three kinds), mutant 20, the SRAMs' typical-only timing and power views,
and the equivalence proofs' settings as release 1.0 lists them.

Release 1.3
===========

Release 1.3 is the commit tagged ``v1.3``; both revisions were built and
judged from a clean checkout in run r27 (3ec13a4), and the commits after it
change only documents. It keeps release 1.2's outline, floorplan and RTL:
the study for the 55% outline (specification, Floorplan) planned three
floorplans at that outline, r24 to r26, and none routed. Its A0 is new: 32
spare groups more, so that every row point lies within 96.8 um of a spare
cell of each type (design-review finding R5-11), a damped clock balance
that converged in four rounds on this placement, and an ECO mend for a pin
that repair left over its slew limit. Its B1 is rebuilt on that A0 by an ECO
stage that chooses spares by trial on A0's routed timing. Each mode's
constraints are handed off per corner, readable without the sign-off
command's budget script (``/opt/signoff/sdc.tcl``).

.. list-table::
   :header-rows: 1

   * - Revision
     - Result of the sign-off command
     - Open groups
   * - A0 (``htp_core``)
     - SIGNOFF OPEN, 28 groups passed (r27)
     - goals: die area 5,275,422 um2 against the 5,085,000 um2 goal
   * - B1 (``htp_core_b1``)
     - SIGNOFF OPEN, 29 groups passed, ``frozen`` among them (r27)
     - goals: the same die area

Neither revision is signed off: only SIGNOFF PASS would sign one off.
Figures of r27:

.. list-table::
   :header-rows: 1

   * - Figure
     - A0
     - B1
   * - setup slack at ss 1.60 V 100 C
     - +0.145 ns
     - +0.139 ns
   * - hold slack at ff 1.95 V −40 C
     - +0.064 ns
     - +0.064 ns
   * - ``core_clk`` insertion and skew, ss
     - 5.197 to 5.465 ns, 0.268 ns (targets 5.5, 0.30)
     - as A0
   * - ``core_clk`` insertion and skew, ff
     - 1.899 to 2.035 ns, 0.136 ns (targets 2.3, 0.15)
     - as A0
   * - power on the workload at tt
     - 218.9 mW
     - 218.9 mW
   * - static IR drop
     - 0.27% (4.9 mV)
     - 0.27% (4.9 mV)
   * - spare cells
     - 2,508 in 209 groups, reach by type 96.8 um
     - 38 used (2 flops, 23 gates, 13 buffers)
   * - B1 against A0, layer XOR through li1
     - —
     - every XOR of 35 layers empty

Both routed netlists were proved equal to their RTL. For the chip, the
hand-off set now carries ``htp_core.MODE.CORNER.sdc`` for each mode and
corner in place of the two project SDCs (``doc/integration.rst``); pins,
outline, power grid and timing budgets are unchanged, and ``core_clk``'s mean
insertion is 5.37 ns at ss and 1.97 ns at ff (5.35 and 1.96 in release 1.2).

Still open: the die-area goal and the utilization target (six floorplans,
r08 to r10 and r24 to r26), mutant 20, the SRAMs' typical-only timing and
power views, and the equivalence proofs' settings as release 1.0 lists
them.

Release 1.2
===========

Release 1.2 is the commit tagged ``v1.2``; both revisions were built and
judged from clean checkouts in runs r21 (380fffc: A0) and r22 (0b768d9:
A0's stages found unchanged, B1 rebuilt, both sign-off runs again), and the
commits after 0b768d9 change only documents. Its A0 is new: ``core_clk`` has a designed trunk
(``flow/clock_trunk.tcl``) in place of the tree builder's own tree, balanced
on the routed extraction in the ECO stage, and meets the specification's
insertion and skew targets at both corners, which releases 1.0 and 1.1
missed. The RTL, floorplan, placement and spare groups are release 1.1's.
Its B1 is rebuilt on that A0 by an ECO stage that places the new registers,
the cells that drive A0 loads and the gates between them first and then
moves spares by an estimate of slack.

.. list-table::
   :header-rows: 1

   * - Revision
     - Result of the sign-off command
     - Open groups
   * - A0 (``htp_core``)
     - SIGNOFF OPEN, 28 groups passed (r21 and r22)
     - goals: die area 5,275,422 um2 against the 5,085,000 um2 goal
   * - B1 (``htp_core_b1``)
     - SIGNOFF OPEN, 29 groups passed, ``frozen`` among them (r22)
     - goals: the same die area

Neither revision is signed off: only SIGNOFF PASS would sign one off.
Figures of r22 (A0's are r21's):

.. list-table::
   :header-rows: 1

   * - Figure
     - A0
     - B1
   * - setup slack at ss 1.60 V 100 C
     - +0.094 ns
     - +0.094 ns
   * - hold slack at ff 1.95 V −40 C
     - +0.062 ns
     - +0.062 ns
   * - ``core_clk`` insertion and skew, ss
     - 5.226 to 5.469 ns, 0.243 ns (targets 5.5, 0.30)
     - as A0
   * - ``core_clk`` insertion and skew, ff
     - 1.900 to 2.016 ns, 0.115 ns (targets 2.3, 0.15)
     - as A0
   * - power on the workload at tt
     - 218.6 mW
     - 218.7 mW
   * - static IR drop
     - 0.27% (4.8 mV)
     - 0.27% (4.8 mV)
   * - spare cells
     - 2,124 in 177 groups
     - 37 used (2 flops, 23 gates, 12 buffers)
   * - B1 against A0, layer XOR through li1
     - —
     - every XOR of 35 layers empty

Both routed netlists were proved equal to their RTL. For the chip, the
change from release 1.1 is ``core_clk``'s insertion: 5.35 ns mean at ss
(6.52 ns before) and 1.96 ns at ff (2.36 ns before), which its balance of
other ``core_clk`` sinks must follow; pins, outline, power grid and the
timing budgets are unchanged, and the hand-off sets of ``make views`` carry
the new layouts.

Still open: the die-area goal and the utilization target (three
floorplans, r08 to r10), design-review finding R5-11 (reach by spare cell
type, 106.4 um against 106.1; a placement for it broke the clock balance,
r21), mutant 20, the SRAMs' typical-only timing and power views, and the
equivalence proofs' settings as release 1.0 lists them.

Release 1.1
===========

Release 1.1 is the commit tagged ``v1.1``. Its A0 is release 1.0's: the
same RTL, the same flow and, built from a clean checkout in run r17, the same
final DEF to the byte, so A0's sign-off result and figures are r15's. Its B1
is rebuilt: the ECO stage now maps a new register's next state, where it is a
hold, as one multiplexer with the register's own output on A0, and a chain
that extends an A0 net starts with a half stretch. B1's kick register then
drives one load in its own logic, and the net that release 1.0 listed over
its slew and capacitance limits is gone.

.. list-table::
   :header-rows: 1

   * - Revision
     - Result of the sign-off command
     - Open groups
   * - A0 (``htp_core``)
     - SIGNOFF OPEN, 28 groups passed (r15, and again in r17)
     - goals: die area 5,275,422 um2 against the 5,085,000 um2 goal
   * - B1 (``htp_core_b1``)
     - SIGNOFF OPEN, 29 groups passed, ``frozen`` among them (r17)
     - goals: the same die area

Neither revision is signed off: only SIGNOFF PASS would sign one off. B1's
figures: setup slack at ss +0.063 ns, hold at ff +0.097 ns, no slew,
capacitance or fanout violation at any corner, 219.5 mW at tt on the
workload, 33 of 2,124 spare cells used (2 flops, 23 gates, 8 buffers), layer
XOR against A0 empty on all 35 layers through li1, routed netlist proved
equal to B1's RTL. The open items of release 1.0 below stand but for B1's
kick net; run r16 adds where the clock tree's delay goes and R5-11's figures
by cell type.

The hand-off sets of ``make views`` follow from the same commands; B1's set
changes with B1's layout, A0's does not.

Release 1.0
===========

Release 1.0 is ``htp_core`` in both revisions: A0, the first tape-out, and
B1, its metal-only respin. It is the commit tagged ``v1.0``; the layouts and
sign-off figures below come from run r15, one ``make signoff`` from a clean
checkout of 3d86673, whose later commits change only documents.

Contents
--------

.. list-table::
   :header-rows: 1

   * - Item
     - A0
     - B1
   * - RTL
     - ``rtl/``, frozen at b78f9cc
     - A0's with ``eco/b1.patch`` (``make b1-src``)
   * - layout
     - ``make gds``: synthesis, floorplan, placement, clock tree, routing,
       ECO rounds, fill, GDS
     - ``make b1``: ECO on A0's routed database with spare cells only, then
       A0's final stage and GDS
   * - hand-off set (``make views``)
     - ``build/handoff/``
     - ``build/handoff/b1/``, with the spare-cell map, the layer XOR and the
       equivalence report
   * - sign-off configuration
     - ``signoff/htp_core.toml``
     - ``signoff/htp_core_b1.toml``, with A0's final layout frozen below the
       metal

Both hand-off sets hold the GDS, LEF, Liberty at the slow and fast corners,
the routed netlist, SPEF at both extraction corners and the SDC of each mode;
``doc/integration.rst`` describes them and what the chip sees change from A0
to B1.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Revision
     - Result of the sign-off command (r15)
     - Open groups
   * - A0 (``htp_core``)
     - SIGNOFF OPEN, 28 groups passed
     - goals: die area 5,275,422 um2 against the 5,085,000 um2 goal
   * - B1 (``htp_core_b1``)
     - SIGNOFF OPEN, 28 groups passed, ``frozen`` among them
     - goals: the same die area; electrical: one net at ss, 6 pins at 1.553
       ns of slew against 1.5 ns and 106.4 fF against 102.5 fF

Neither revision is signed off: only SIGNOFF PASS would sign one off. Every
open group fails only on items that ``signoff/pending`` lists with their
figures and causes, after the attempts that the run records describe. DRC and LVS are
clean on both layouts, both routed netlists are proved equal to their RTL,
and the layer XOR of B1 against A0 is empty on all 35 layers through li1.

Figures
-------

The README's table of targets and results gives every figure of both
revisions with its source. In short: setup slack at ss +0.064 ns (A0) and +0.077 ns (B1), hold
slack at ff +0.097 ns in both, 16.0 core cycles per window and at most 32
cycles of latency, 219.5 mW at tt on the workload, 0.26% static drop, and
B1 built from 35 of 2,124 spare cells.

Open items
----------

Each of these is listed in ``signoff/pending`` with its figures, or in the
document named.

- Die area and utilization: 5,275,422 um2 against the 5,085,000 um2 goal and
  47.3% against the 55% target. Three floorplans at the smaller outline
  reached 55% at placement and did not route (r08 to r10).
- Clock tree: ``core_clk`` has 6.31 to 6.80 ns of insertion and 0.486 ns of
  skew at ss against 5.5 ns and 0.30 ns (r13), and a designed trunk missed
  both too (r14). The integration notes give the insertion that the chip
  balances to.
- B1's kick flop output net: 1.553 ns and 106.4 fF at ss against 1.5 ns and
  102.5 fF, on a spare flop with one drive strength (r15).
- Design review finding R5-11: the spare-reach check measures to a group's
  centre, while groups in narrow channels spread over up to 71 um
  (``doc/design_review.rst``).
- Mutant 20, the reset value of ``record_first``, survives; no output sees it
  (``doc/verification.rst``).
- Slack through the SRAMs rests on their typical-only timing view with a 10%
  derate, and their power on what their Liberty states; both are estimates.
- The equivalence proofs run with glitch and crossing checks off, which the
  sign-off command's crossings check and the synchronizers cover in
  structure only.
- The B1 ECO finds what to change by simulation; its result stands on the
  proof of B1's routed netlist, which is part of CI and ``make signoff``.
