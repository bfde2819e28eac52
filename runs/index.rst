====
Runs
====

One line per run that decided something. Timing is setup slack at the slow
corner (ss, 1.60 V, 100 C) with 5% derates and the SDC's uncertainty; before
the clock tree the clocks are ideal. SRAM arcs come from a typical view with
10% derate, so every slack that runs through an SRAM is an estimate.
Utilization is the floorplan check's figure: cells and taps over the area free
of macros, halos and keep-out.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS core / link (ns)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Cells (logic / all)
     - Utilization
   * - `r01 <r01.rst>`_
     - 07f5bad, TAPS 8
     - placement
     - +0.064 / −0.688
     - −0.69
     - not run
     - not run
     - not run
     - 41,104 / 64,776
     - 33.4%
   * - `r02 <r02.rst>`_
     - 27ddc66, TAPS 10
     - placement
     - −2.052 / +2.139
     - −17.02
     - not run
     - not run
     - not run
     - 47,247 / 67,998
     - 42.1%
   * - `r03 <r03.rst>`_
     - b78f9cc
     - placement
     - +0.543 / −0.050
     - −0.05
     - not run
     - not run
     - not run
     - 49,524 / 70,275
     - 45.8%
   * - `r04 <r04.rst>`_
     - 3248eed
     - GDS, whole sign-off
     - +0.138 / ≥ +0.12 (sign-off)
     - 0
     - +0.082 (ff)
     - 3,544 congested gcells
     - 0 (router), 23 npc.2 (DRC deck)
     - 52,334 / 72,469 before fill
     - 45.8%
   * - `r05 <r05.rst>`_
     - 6592949
     - GDS, whole sign-off
     - +0.129 (sign-off, worst of both clocks)
     - 0
     - +0.074 (ff)
     - 802 congested gcells
     - 0 (router), 0 (DRC deck)
     - 51,604 / 70,416 before fill
     - 46.0%
   * - `r06 <r06.rst>`_
     - 6592949, ECO changed
     - ECO, not kept
     - −0.595 to −4.07 (flow)
     - not recorded
     - not run
     - unchanged
     - 0
     - as r05
     - 46.0%
   * - `r07 <r07.rst>`_
     - 32db631
     - GDS, whole sign-off: SIGNOFF PASS
     - +0.127 (sign-off)
     - 0
     - +0.075 (ff)
     - 802 congested gcells
     - 0 (router), 0 (DRC deck)
     - 51,604 / 70,416 before fill
     - 46.0%
   * - `r08 <r08.rst>`_
     - 56e3643 scripts, 55% outline, open channels
     - detailed route, stopped
     - −2.964 / −0.517 (placement); −0.701 (global route)
     - −33.86 (placement)
     - −0.691 (ff, global route)
     - 24,211 to 28,996 gcell edges short
     - 53,587 (router, iteration 5)
     - 53,498 / 71,766 placed
     - 55.3%
   * - `r09 <r09.rst>`_
     - as r08, packet region
     - detailed route, stopped
     - −2.265 / +1.536 (placement); −0.432 (global route)
     - −69.54 (placement)
     - +0.108 (ff, global route)
     - 15,522 to 17,326 gcell edges short
     - over 120,000 (router)
     - 52,562 / 70,830 placed
     - 54.8%
   * - `r10 <r10.rst>`_
     - as r09, 17.8 um gap, north channel closed over the orbit column
     - detailed route, not routed
     - −1.687 / +1.947 (placement); +0.157 (global route)
     - −31.27 (placement)
     - −0.046 (ff, global route)
     - 8,389 to 9,065 gcell edges short
     - 2,684 (router)
     - 53,131 / 71,100 placed
     - 55.0%
   * - `r11 <r11.rst>`_
     - 56e3643, ECO decaps removed
     - GDS, whole sign-off: FAIL (1 slew pin)
     - +0.107 / +1.842 (sign-off)
     - 0
     - +0.110 (ff)
     - 448 gcell edges short
     - 0 (router), 0 (DRC deck)
     - 53,828 logic / 73,528 placed
     - 47.3%
   * - `r12 <r12.rst>`_
     - ab7b62d
     - GDS, whole sign-off: FAIL (electrical, 5 pins)
     - +0.062 / +1.804 (sign-off)
     - 0
     - +0.097 (ff)
     - as r11
     - 0 (router), 0 (DRC deck)
     - as r11
     - 47.3%

   * - `r13 <r13.rst>`_
     - 65be39d, two ECO rounds
     - GDS, whole sign-off: OPEN (die-area goal only)
     - +0.064 / +1.804 (sign-off)
     - 0
     - +0.097 (ff)
     - as r11
     - 0 (router), 0 (DRC deck)
     - 54,003 logic, 3,705 clock buffers, 18,981 taps
     - 47.3%

   * - `r14 <r14.rst>`_
     - 1de6a9c, trunk trial (not committed)
     - routed, ECO round not kept
     - +0.279 / — (routed)
     - 0
     - +0.078 (ff)
     - not recorded
     - 0 (router)
     - 1,418 core_clk tree cells
     - 47.3%

   * - `r15 <r15.rst>`_
     - 3d86673, release run
     - A0 and B1 to GDS, whole sign-off of each: OPEN (listed items only)
     - A0 +0.064 / +1.804, B1 +0.077 / +1.804 (sign-off)
     - 0
     - +0.097 (ff), both
     - as r11
     - 0 (router), 0 (DRC deck), both
     - A0 as r13; B1 35 spare cells used
     - 47.3%

   * - `r16 <r16.rst>`_
     - ad566c6, analysis and trials (not committed)
     - r15's layout read; tree stage and B1 ECO tried
     - as r15
     - 0
     - as r15
     - as r15
     - as r15
     - as r15
     - 47.3%

   * - `r17 <r17.rst>`_
     - b682d88 and 36ed247, release run 1.1
     - A0 and B1 to GDS, whole sign-off of each: A0 OPEN, B1 OPEN after its
       stale pending row was removed (listed items only)
     - A0 +0.064 / +1.804, B1 +0.063 / +1.804 (sign-off)
     - 0
     - +0.097 (ff), both
     - as r11
     - 0 (router), 0 (DRC deck), both
     - A0 as r13; B1 33 spare cells used
     - 47.3%

   * - `r18 <r18.rst>`_
     - 906fa7f, trunk and balance trials (not committed)
     - r15's placement; tree stage to routing, ECO stage's balance tried
     - +0.462 / +1.160 (route stage, first trial)
     - 0
     - +0.081 (ff, route stage)
     - not recorded
     - 0 (router)
     - r13's placement
     - 47.3%

   * - `r19 <r19.rst>`_
     - be0d0f2, release run (reverted)
     - A0 to GDS with the designed trunk; A0's sign-off stopped in the
       netlist groups (a wire and a cell of one name); B1 to GDS
     - +0.088 / +1.591 (final stage)
     - 0
     - +0.071 (ff, final stage)
     - 3,981 congested gcells at global route
     - 0 (router)
     - 54,023 logic cells, 3,618 clock cells
     - 47.3%

   * - `r20 <r20.rst>`_
     - 970d719, release run (reverted)
     - r19 with nets named apart: A0 SIGNOFF OPEN (goals only); B1 to GDS, setup −0.808 ns (final stage)
     - +0.088 / +1.591 (final stage)
     - 0
     - +0.071 (ff, final stage)
     - as r19
     - 0 (router)
     - as r19; B1 39 spare cells used
     - 47.3%

   * - `r21 <r21.rst>`_
     - 380fffc, release run
     - the designed trunk with the balance's late limit: A0 SIGNOFF OPEN
       (goals only), both clocks within their targets at ss and ff; B1
       SIGNOFF FAIL (electrical: the kick flop's output net, 103 fF); a
       trial of spare groups by cell type broke the balance
     - +0.094 / +1.591
     - 0
     - +0.062 (ff)
     - as r19
     - 0 (router)
     - 54,019 logic cells, 3,626 clock cells; B1 36 spare cells used
     - 47.3%

   * - `r22 <r22.rst>`_
     - 0b768d9, release run (release 1.2)
     - A0 as r21 (stages not redone); B1 rebuilt with the first buffer at
       the spare flop: both revisions SIGNOFF OPEN (goals only)
     - +0.094 / +1.591
     - 0
     - +0.062 (ff)
     - as r19
     - 0 (router)
     - as r21; B1 37 spare cells used
     - 47.3%

   * - `r23 <r23.rst>`_
     - working copies after a7f265a (not landed)
     - trials: a damped clock balance met every clock target on r21's
       placement and on one with 32 more spare groups (R5-11); B1's ECO
       then missed setup (−0.267 to −0.703 ns)
     - +0.087 / +1.591 (A), +0.145 / +1.728 (B), final stage
     - 0
     - +0.073 (A), +0.068 (B), final stage
     - not recorded
     - 0 (router)
     - B: 2,508 spare cells in 209 groups
     - 47.3% (A), 47.6% (B)

   * - `r24 <r24.rst>`_
     - working copy of d880f1c (not landed)
     - 55% outline, both seams closed, 40 um east channel: global route
       (stopped)
     - −0.672 / +1.642 (global route)
     - −3.83
     - +0.031 (ff, after the tree)
     - 9% of the die, 13,014 gcell edges short
     - not run
     - 2,982 spare cells in 142 groups
     - 55.3%

   * - `r25 <r25.rst>`_
     - working copy of d880f1c (not landed)
     - 55% outline, orbit seam closed, 64.4 um middle seam: detailed route
       (stopped at its fourth pass)
     - −0.275 / +0.802 (global route)
     - −1.11
     - +0.013 (ff, after the tree)
     - 7% of the die, 4,856 gcell edges short
     - 4,185 (router, fourth pass)
     - as r24
     - 55.1%

   * - `r26 <r26.rst>`_
     - working copy of d880f1c (not landed)
     - r25 with the orbit unit's buses in the strip: global route (stopped)
     - −3.328 / +1.072 (global route)
     - −248.01
     - +0.020 (ff, after the tree)
     - 14% of the die, 15,923 gcell edges short
     - not run
     - as r24
     - 56.0%

   * - `r27 <r27.rst>`_
     - 3ec13a4, release run (release 1.3)
     - release 1.2's floorplan with 32 more spare groups (reach by type
       96.8 um), damped balance (four rounds), slew mend; B1 by routed
       timing: both revisions SIGNOFF OPEN (goals only)
     - +0.145 / +1.825 (A0), +0.139 (B1)
     - 0
     - +0.064 (ff)
     - as r19
     - 0 (router)
     - 54,725 logic cells, 4,072 clock cells; 2,508 spare cells in 209
       groups, B1 38 used
     - 47.6%

   * - `r28 <r28.rst>`_
     - working copy of 5cb9263 (not landed)
     - 55% outline, closed seams, a row port per unit and macro row:
       global route (stopped)
     - +0.303 / +1.312 (global route)
     - 0
     - +0.014 (ff, after the tree)
     - 9% of the die, 12,375 gcell edges short
     - not run
     - 52,405 / 72,593
     - 57.4%

   * - `r29 <r29.rst>`_
     - working copy of 5cb9263 (not landed)
     - r28 with one read port per row shared by both units, row registers
       in bands along their channels: global route (stopped)
     - −0.743 / +1.008 (global route)
     - −9.18
     - +0.039 (ff, after the tree)
     - 12% of the die, 10,311 gcell edges short
     - not run
     - 53,471 / 72,021
     - 56.7%

   * - `r30 <r30.rst>`_
     - working copy of 5cb9263 (not landed)
     - r29 with the row registers in regions at the channels' west mouths:
       clock tree, trial global route (stopped)
     - −24.526 / +1.370 (after the tree)
     - −707.17
     - −0.185 (ff, after the tree)
     - 32% of the die, 48,788 gcell edges short
     - not run
     - 54,036 / 72,586
     - 56.7%

   * - `r31 <r31.rst>`_
     - 4990b29, CI alone
     - release 1.3's floorplan; 18 detoured nets routed again after
       detailed routing: GDS and CI's checks (59 min)
     - +0.146 / +1.727 (flow)
     - 0
     - +0.056 (ff, flow)
     - as r27
     - 0 (router)
     - as r27
     - 47.6%
   * - `r32 <r32.rst>`_
     - ddb09d3, release run (release 1.4)
     - release 1.3's design with r31's route stage; power breakdown: both
       revisions SIGNOFF OPEN (goals only)
     - +0.147 / +1.727 (A0), +0.139 (B1)
     - 0
     - +0.056 (ff)
     - as r27
     - 0 (router)
     - 54,714 logic cells, 4,100 clock cells; B1 38 spares used
     - 47.6%
   * - `r33 <r33.rst>`_
     - SRAM port gates, working copies
     - four trials of the tree with the gated RTL: gates on the trunk,
       above a leaf, the turn queue moved, the equalizer's gate split;
       judged at the tree stage and the first routed balance
     - −0.234 (A) / +0.061 (B), route stage
     - —
     - +0.070 (B, ff)
     - as r27
     - 0 (router)
     - tree 1,919 cells (A)
     - —
   * - `r34 <r34.rst>`_
     - SRAM port gates, working copy
     - r33's trial B to the final stage: 162.12 mW; ``core_clk`` 5.203 to
       6.010 ns at ss, insertion and skew missed
     - +0.277 / +1.729 (flow)
     - 0
     - +0.066 (ff, flow)
     - as r27
     - 0 (router)
     - 48 clock gates
     - —
   * - `r35 <r35.rst>`_
     - gate copies, working copy
     - r34's placement with a copy of each unit gate in each tap region:
       tree stage 4.572 to 4.901 ns at ss; equivalence INCONCLUSIVE, not
       taken
     - +0.514 (tree stage)
     - 0
     - +0.052 (ff, tree stage)
     - not routed
     - not routed
     - tree 1,499 cells
     - —
   * - `r36 <r36.rst>`_
     - cc0f967, CI alone
     - the gated RTL through the route stage, with its checks and proof:
       CI passed in 24 min 0 s
     - +0.061 (route stage)
     - 0
     - +0.009 (ff, route stage)
     - as r34
     - 0 (router)
     - as r34
     - —
   * - `r37 <r37.rst>`_
     - 47424ec, 2ee26bf, 5171dcb
     - each gate on its earliest trunk net: insertion met in the first run
       (5.037 to 5.418 ns at ss), skew not (0.381, 0.430 ns at ss in the
       first and third runs); one trial met every clock target; route and
       ECO stages clean from 5171dcb
     - +0.475 / +1.700 (third, ECO)
     - 0
     - +0.051 (ff, third, ECO)
     - as r34
     - 0 (router)
     - as r34
     - —
   * - `r38 <r38.rst>`_
     - 6af42f6 (release 1.4's), rebuilt
     - both layouts and their checks; sign-off runs stopped by hand;
       abstract check on release 1.4's abstract: 10 items failed
     - +0.146 / +1.727 (A0 flow)
     - 0
     - +0.056 (ff, flow)
     - as r32
     - 0 (router)
     - as r32
     - 47.6%
   * - `r39 <r39.rst>`_
     - 1db88b8, release run (release 1.5)
     - release 1.4's layout with the abstract written anew: both revisions
       SIGNOFF OPEN (goals only), abstract check passed on both
     - +0.147 / +1.727 (A0), +0.139 (B1)
     - 0
     - +0.056 (ff)
     - as r32
     - 0 (router)
     - as r32
     - 47.6%

``runs/signoff.csv`` holds the main figures of both revisions from r39,
written by the sign-off command's ``--record`` option.
