====================================================================================
r29: one read port per row, row registers in bands along their channels (not routed)
====================================================================================

Second attempt, planned from r28: the orbit unit and the turn buffer share one
read port per macro row (``htp_row_port``: one address register and one
return register behind a 3:1 multiplexer of the row's capture flops, the
stream waiting for the cycles in which the orbit unit reads its row), which
takes the nets through each row channel's west mouth from about 178 to about
137 (specification, Field buses by macro row). Each row's write and read
registers were held in a region of four rows along the top of the channel
below the row, across the channel's whole length. The spare placer now counts
the groups added for reach by cell type before it grows the groups' logic,
which brought the spares from 3,738 to 2,100 cells (2.9% of the instances).
Outline as r28. The testbench passed every run, and sign-off's lock, design,
bench, mutants and coverage groups passed, again with the one known survivor.

Synthesis gave 44,103 cells (10,991 registers).

Two placements failed before the one that was routed, each in a way that the
region's rules explain. Regions over the whole height of each channel kept
every other cell out of the channels, so the read data's repair buffers were
placed in the strip (−29.7 ns from ``u_turn.u_ram5`` to its capture flop).
Bands of four rows over the whole width took the top of the south band's lane
beside the packet unit, where the clock tree's delay cells go, and the tree's
balance ran away from 5.4 to 9.3 ns (legalization moved one cell 792 um).
With row 3's band held beside the orbit column only:

.. list-table::
   :header-rows: 1

   * - Figure
     - r28
     - r29
   * - utilization at placement
     - 57.4%
     - 56.7%
   * - strip / south band / row channels
     - 64.4 / 65.8 / 38.6 to 41.6%
     - 69.7 / 58.5 / 24.5 to 26.2%
   * - setup at ss after the tree
     - +0.298 ns
     - +0.491 ns
   * - hold at ff after the tree
     - +0.014 ns
     - +0.039 ns
   * - share of the die over capacity at global route
     - 9%
     - 12%
   * - gcell edges short
     - 12,375
     - 10,311
   * - peak
     - 255% near (1117.8, 593.4) um
     - 282% near (1117.8, 593.4) um
   * - setup at ss at global route
     - not read
     - −0.743 ns

The congestion map again shows vertical stripes over the orbit column and the
first turn buffer column in rows 1 to 3, and the orbit seam congested along
the field. A probe of the global routes (nets with guides inside a macro's
outline) found 174 such nets, most of them the timing repair's buffers: the
turn buffer's stream queue and part of the packet unit's logic sat in the
south band below the orbit column, so the return registers' outputs went
down the orbit seam from row channel 3 (``rebuffer7056``, from (1159, 523) um
to eight queue entries at y = 14 to 72 um), and the write registers, placed
near x = 1,090 um in their bands, joined their common inputs by a trunk over
the macros (``rebuffer5006`` to ``u_turn.row[1..3].write_data[2]``). The run
was stopped at global route. The next attempt holds every row register,
return registers included, in a region that straddles the channel's west
mouth, so that the nets that feed several rows branch in the strip.

.. image:: r29_congestion.png
   :width: 600

.. image:: r29_placed.png
   :width: 600
