=================================================
r16: where core_clk's insertion goes, and trials
=================================================

Analysis of release 1.0's A0 layout (run r15, whose A0 is r13's to the byte)
and trials on it after the release, none of which was taken into the flow:
the tree builder's own settings, the router's evening of a routed tree, a
trunk with the clock gates one level up, and a twin flop for B1's kick
register. No layout of this run replaces r15's, and no sign-off run was
made, so runs/signoff.csv stays at r15. Every run here used four or eight
threads on a working copy of commit ad566c6.

The tree level by level
=======================

``make clock-levels`` (``flow/clock_levels.tcl``, new with this record)
walks the ``core_clk`` tree of the routed block from the port, on the clock
check's extraction, and reports each level's cells, their mean fanout and
load, the routed wire they drive, and the time spent in the cells and in the
wires up to them. On r15's A0 at ss:

.. code-block:: text

   level cells  gates fanout  load pF   wire um   cell ns   wire ns    max ns
   1         1      0    1.0    0.196       914     0.494     0.163     0.494
   2         1      0    1.0    0.216      1041     0.558     0.028     0.558
   3         1      0    2.0    0.153       695     0.515     0.035     0.515
   4         2      0    2.0    0.111       883     0.481     0.008     0.572
   5         4      0    1.2    0.074      1282     0.387     0.010     0.416
   6         5      0    1.6    0.062      1325     0.336     0.006     0.395
   7         8      0    1.0    0.061      2258     0.338     0.007     0.378
   8         8      0    1.4    0.027       803     0.294     0.009     0.379
   9        11      0    1.2    0.068      3400     0.348     0.003     0.404
   10       13      0    1.2    0.022       958     0.297     0.005     0.474
   11       16      0    2.2    0.070      4565     0.308     0.001     0.542
   12       36     20    1.4    0.071     11164     0.420     0.005     0.635
   13       52      1    2.6    0.110     23461     0.417     0.007     0.688
   14      133      3    7.5    0.106     51675     0.431     0.008     0.642
   15      656      0   11.1    0.047     84037     0.372     0.007     0.526
   16      425      0    7.9    0.035     43696     0.335     0.004     0.420
   17       12      0    2.8    0.014       518     0.249     0.001     0.266

The latest pin, ``u_turn.entry0[29]`` at 6.795 ns, is reached through eleven
buffers, the clock gate ``u_turn.u_gate0`` at level 12 and three buffers
below it; the earliest, ``spare_ch46_flop_1`` at 6.309 ns, through sixteen
buffers. Along the latest way the wires take 0.40 ns in all (0.16 ns of it
from the port to the root buffer) and the cells 6.40 ns.

So the insertion lies in the number of stages, not in the wires: the first
eleven levels fan out by 1.0 to 2.2 and hold 70 buffers that take 4.7 ns at
ss, where a fanout of four to eight per level would reach the 1,100 leaf
buffers in five or six stages. Several of them drive 10 to 40 um of wire
(levels 8 and 10 average 0.02 pF of load) and serve only to delay one branch
to the others' time. The three levels round the clock gates (12 to 14) take
0.42 ns a stage, and the gated branches cannot start earlier, since the
builder hangs the gates at levels 12 to 14 of its tree. At ff the latest pin
is reached at 2.45 ns (``build/flow/reports/clock_levels_fast.txt``).

The report was seen to stop, exit 1, on the placed block (``3_place.odb``),
whose unrouted nets cannot be extracted.

The builder's own settings
==========================

The tree stage alone, from r15's placement (the committed ``flow/cts.tcl``
with one option added to ``clock_tree_synthesis`` each time), judged by the
clock check on global routes (``CLOCK_PARASITICS=global``). The first line is
the stage as committed; the router's own names for the options are in
``tools/README.rst``. On global routes the stock tree reads 0.3 to 0.4 ns
later and 0.12 ns wider at ss than routed and extracted (r13: 6.31 to 6.80 ns, skew
0.486).

.. list-table::
   :header-rows: 1

   * - Option
     - Levels
     - core_clk at ss: insertion, skew (ns)
     - at ff
     - Setup after the stage, all groups, placement estimates (ns)
   * - none (as committed)
     - 14 to 17
     - 6.60 to 7.21, 0.610
     - 2.63 to 2.98, 0.350
     - +0.078
   * - ``-distance_between_buffers 800``
     - 12 to 17
     - 6.36 to 7.59, 1.231
     - 2.50 to 3.21, 0.708
     - +0.238
   * - clock gates may be copied (2 were)
     - 17 to 20
     - 7.61 to 8.34, 0.737
     - 3.00 to 3.35, 0.354
     - +0.308
   * - slew aim of 0.21 ns at the registers, looser above them
     - 11 to 17
     - 6.12 to 7.33, 1.204
     - 2.46 to 3.14, 0.680
     - +0.341
   * - ``-sink_clustering_size 40 -sink_clustering_max_diameter 150``
     - 15 to 17
     - 6.89 to 7.44, 0.558
     - 2.72 to 3.00, 0.282
     - +0.062

A still looser aim above the registers gave the same tree: once the
registers' slew is given, the builder aims at that alone. The stock tree on
placement estimates reads 5.64 to 5.86 ns and 0.219 ns at ss, so the builder
balances well on its own estimates, and global routes add about 1 ns and
spread it unevenly. Routing the stock tree's nets on met3 and met4 alone
(met2 allowed in the flow) gave 6.70 to 7.29 ns and 0.591 ns on global
routes, no better. No setting shortens the top of the tree, which is where
the delay goes; each shallower tree came out less balanced.

The router's own command that evens out a routed clock tree, run on r15's
routed A0 with the fill taken out, without timing and with a skew limit of
0.25 ns, changed 403 clock cells and connections in its first round, gained
nothing by its own measure of skew (0.675 ns with derates, before and after),
and took back every step that cost hold.

These settings stay as committed. A tree that meets the specification's
targets needs its top levels laid by design, as r14 tried; the specification's
clock section says so.

One more trunk trial followed, r14's trunk script (not committed) with each
clock gate's clock pin on its tap's trunk net instead of a feeder buffer
beside the tap, to start the gated branches one level earlier. Its own
balance rounds on global routes ended with the clock pins at 4.91 to 5.28 ns
at ss, but the clock check on a new global route read 5.19 to 5.94 ns and
0.748 ns of skew at ss (2.00 to 2.33 ns, 0.334 ns at ff), with the gated
branches last, against r14's 5.43 to 5.85 ns and 0.425 ns on global routes.
The likely causes, not measured apart: each gate, placed in the middle of
its registers, now hangs on a trunk net by a wire of its own, and a balance
made before routing again did not hold from one global route to the next.

A twin flop for B1's kick register
==================================

B1's one electrical miss in r15 is the kick register's spare flop (an
sdfxtp_1) driving six pins at 1.553 ns and 106.4 fF at ss. The trial gave
each register of B1's ECO the other, unused flop of its spare group as a
twin, with the same next state on the same clock leaf, and moved the farther
half of the register's loads onto the twin's output (the and2 buffers 160 um
and 157 um away, for the kick and framing-error registers).

On the final stage's extraction the B1 layout then had no slew, capacitance
or fanout violation in any scene, setup +0.057 ns at ss and hold +0.097 ns at
ff, and the ECO's own simulation against B1 (16,384 vectors, 11,108
endpoints) agreed. The equivalence proof of B1's routed netlist against B1's
RTL gave no answer (exit 2 after 416 s, its search budget spent). The
proof claims that the netlist can replace the RTL from any starting state,
and a twin can power up apart from its register: for the first clock cycle
the orbit unit's write enable then follows the twin while the register's own
next state follows the register, which by this reasoning no starting state
of the RTL gives. The twin is
therefore not taken. Run r17 cleared the kick net by mapping the register's
next state as one hold multiplexer instead.

Spare reach by cell type
========================

The floorplan check measures each row point's distance to the centre of the
nearest spare group (design review R5-11). A probe, a copy of that check
measuring instead to the nearest cell of each spare type at the cell's origin,
gave on r15's placement (``3_place.def``, every 5 um of every free row):

.. code-block:: text

   sdfxtp_1 99.3   a21oi_2 99.5   inv_2 99.5   xor2_2 99.6   o21ai_2 100.4
   nor2_2 100.6    nand2_2 101.1  conb_1 102.4 or2_2 103.7   mux2_2 104.6
   and2_2 106.4    (reach of a 150 um grid: 106.1 um; group centres: 99.0)

Three types lie just past the reach, all at the die's south-east corner,
where the nearest group's cells spread along its row. The check is unchanged,
and R5-11 stays open with these figures.

Hand-off views
==============

Each timing view of ``make views`` is written in a session with only its own
corner loaded. In the hand-off set of r15's A0 layout, ``out_valid``'s clock-to-output arc
from ``link_clk`` reads 3.06 ns at the smallest load in the slow view and
1.05 ns in the fast one, so the fast view carries fast delays.
