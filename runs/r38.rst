=====================================================================
r38: release 1.4's commit rebuilt; the abstract check on its abstract
=====================================================================

A clean clone of 6af42f6 (tag ``v1.4``) with a new build folder, ``make
signoff`` at the flow's pinned thread counts (8). The run was stopped by hand
once it had the layouts of both revisions, the project's own checks of both
and A0's clock check; the two runs of the sign-off command were cut off
(A0's ended FAIL with every group stopped, B1's was not started), so this
run is no sign-off result. Its purpose: to see that release 1.4's layout is
built again on this machine, and to read the abstract that the views step
wrote until now.

Layout
======

The flow's figures are release 1.4's (r32) to the last digit printed: the
ECO stage ended at setup +0.146 ns and hold +0.056 ns, and the clock check
read ``core_clk`` at 5.234 to 5.490 ns with 0.256 ns skew at ss and 1.913 to
2.042 ns with 0.128 ns at ff, ``link_clk`` at 1.746 to 1.881 ns (0.135 ns)
and 0.650 to 0.696 ns (0.046 ns), all met. B1's layer XOR against A0 was
empty on all 35 layers through li1.

The abstract
============

The views step of that commit (``write_abstract_lef -bloat_occupied_layers``)
was run by hand on the final database in a folder of its own, and
``scripts/check_abstract.py`` (d0087e3) read its LEF against the GDS:

.. code-block:: text

   FAIL corner obstruction li1: 1 shapes, 129600.000 um2, such as (0 1655.52 360 2015.52)
   (the same on met1 to met5, nwell and pwell)
   FAIL overlap: missing
   FAIL grid met5 only: beyond the drawn shapes: 160 shapes, 2453240.328 um2, such as (0 0 2617.4 8.31), ...
   abstract check: 29 passed, 10 failed

The router's writer in its other forms, with the floorplan's keep-out
obstructions taken out of the loaded database first, failed the check as
well: the default form on 8 items (li1 to met4 open between the shapes it
obstructs, 2,065,308 li1 shapes of the cells not obstructed, no OVERLAP,
met5 closed beyond the grid), the form that keeps detail within 20 um of
the edge on 15 (the interior of every layer closed over the corner). The
writer of c1f4908, run in the same way on the same database, passed all 37
items; ``check-abstract-fails`` on a draft of it refused each of its five
bad copies (run again in r39).

OpenROAD, reading that abstract with the kit's technology LEF, which has no
OVERLAP layer, warned once (ODB-0176) and kept every other obstruction (384
shapes); with OVERLAP first in OBS it had kept none, so the writer puts it
last.
