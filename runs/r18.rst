=====================================================
r18: the trunk again, and a balance on the extraction
=====================================================

Trials of a designed ``core_clk`` tree on r15's placement (``3_place.odb``
identical to r13's, rebuilt from commit 906fa7f in a working copy, eight
threads), none of which was taken into the flow. Each starts from r14's trunk
script (not committed, described in r14) and changes the tree stage or adds
a balance of the branches to the ECO stage. No sign-off run was made; A0,
B1, runs/signoff.csv and the release stay at r17. Every figure below is read
on the routed block with the extraction that sign-off uses, at ss with the
late derate and, where marked, at ff with the early one.

Clock gates on their tap's trunk net
====================================

In r14 the packet FIFO's sixteen entry gates, which stand in the south band
beside the row-4 rib, listened on a feeder buffer beside their tap. Here a
gate within 40 um of its tap's rib listens on the tap's trunk net itself;
the rest of r14's script is unchanged. The tree stage's balance on estimates
then aimed at 5.221 ns.
Routed (setup +0.462 ns, hold +0.081 ns, router clean), ``make check-clock``
on ``5_route.odb`` read:

.. code-block:: text

   core_clk ss  insertion 5.073 to 5.482 ns (limit 5.50)  skew 0.408 ns (limit 0.30)  FAIL skew
   core_clk ff  insertion 1.816 to 2.021 ns (limit 2.30)  skew 0.205 ns (limit 0.15)  FAIL skew

Within the insertion targets at both corners, as only r14's variant with
copied gates had been, but its skew misses both. The latest pin,
``u_packet.u_fifo.entry[2].data[68]``, lies eleven stages down: root 0.77 ns,
spine 1.55, row-4 rib 2.15 and 2.82, the entry's gate (sized down to
``sdlclkp_1`` by the balance on estimates) 3.37, its region driver 3.95, two
delay cells 4.55, the region buffer 4.85 and the builder's two levels 5.48.

A balance of the branches on the extraction
===========================================

A branch is a tap, a clock gate or a region buffer below which the builder
grew its own tree: 138 on this layout. The balance ran in the ECO session on
the extraction of the routed block, read each branch's middle arrival at
both corners, changed the delay cells ahead of it, read again in the same
session, and was then routed, extracted and read once more. Three ways were
tried.

.. list-table::
   :header-rows: 1

   * - Way
     - Before, ss (ns)
     - Read in the session, ss
     - Extracted after routing, ss
     - Extracted, ff early
   * - every delay cell out, new chains tried in place
     - 5.160 to 5.610
     - floors 2.57 to 6.33
     - 6.04 to 7.73
     - 2.02 to 2.53
   * - floors from the extraction, chains fitted and put in, gates and
       branch cells sized up; then two passes of new kinds for the cells
       after each chain's first
     - 5.160 to 5.610
     - targets 5.384
     - 5.157 to 6.394, then 5.268 to 6.264
     - 1.73 to 2.02
   * - an anchor buffer ahead of each chain from the tree stage; kinds
       changed in place where the row has room, three passes
     - 5.332 to 5.798
     - targets 5.779
     - 5.454 to 5.949
     - 1.79 to 1.98

What the trials showed:

- A delay cell given a new kind keeps its instance and connections, and the
  session's reading then held: 5.268 to 6.263 ns read in the session, 5.268
  to 6.264 ns extracted after routing; 5.454 to 5.938 against 5.454 to 5.949
  in the third way.
- Where a long net's pins change (a trunk or region-driver net that loses a
  branch's pin and gains a delay cell's), the session no longer holds that
  net's extraction: with every delay cell out, the floors read 2.57 to
  6.33 ns where the branches had stood at 5.16 to 5.61 ns with their cells.
  A balance that rewires trunk nets can be judged only after routing and
  extraction.
- Cells put in or sized up in the south band were moved far by legalization:
  one delay cell 148 um from its region buffer, whose weak drive then took
  0.93 ns for the 0.49 ns foretold, and a region buffer sized up 176 um from
  its tree. The latest branch came out 1 ns late (6.39 ns).
- With kinds changed only where the row has room, many cells kept their
  kind, and the kinds that fit leave a gap between 0.51 and 0.90 ns at ss
  (``clkdlybuf4s25_1`` and ``clkdlybuf4s50_1``): branches with one tunable
  cell stayed up to 0.2 ns off the target, and the passes ended with 0.49 ns
  of spread.
- Anchors put in after the balance on estimates add 0.19 ns to every branch
  with delay cells, which that balance did not count: routed, 5.33 to
  5.80 ns before the ECO stage's balance. A variant with every branch behind
  an anchor and trunk segments of 1.8 mm instead of 1.2 mm read 5.41 to
  5.92 ns, later than r14's trunk.

Where this leaves the tree
==========================

The insertion targets can be met (the first trial); the skew targets need a
balance made on the routed wires, and that balance holds only if it changes
no long net. A tree for that would carry, from the tree stage on, a fixed
anchor and at least one delay cell with room beside it ahead of every branch
but the latest, counted in the balance on estimates, and the packet FIFO's
gated branches (the latest, and the ones that set the insertion) need about
0.3 ns less than in the first trial to leave room for the anchors (an
estimate from the stage delays above, not measured). None of this was built. The specification's clock section and ``signoff/pending``
cite these figures; A0 keeps the builder's tree.

Afterwards
==========

A fourth way, written after this record, was built and run as r19 and r20:
the first trial's trunk with gates, taps and region buffers kept at their
strongest sizes, and a balance of five rounds in the ECO stage, each routed
and extracted, that gives delay cells other kinds in place where the row has
room, and puts one in or takes one out where that is not enough, judging
each change on the next round's extraction. Both runs met the skew targets
and missed the insertion target at ss by 2 ps; it was reverted after r20,
where B1's ECO on its A0 missed setup.
