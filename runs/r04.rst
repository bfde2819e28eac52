==================================================
r04: first routed layout and whole sign-off run
==================================================

Commit 3248eed, built from a clean copy of the tree: synthesis, floorplan,
placement, clock trees, routing on met1 to met4, fill and GDS in about six
minutes on eight threads, then one whole sign-off run (47 minutes).

The core_clk tree has 4.8 to 5.9 ns of insertion delay; the 24 SRAM clock
pins hang on the nearest register leaves. Routing ended with 0 router
violations and 0 antennas by the router's count. Global routing left 3,544
congested gcells, nearly all in the 40 um channels between SRAM columns, where
one macro's port-1 pins face the next macro's port-0 pins, and over the third
macro row.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Value
   * - setup slack, func, ss 1.60 V 100 C
     - +0.138 ns
   * - hold slack, func, ff 1.95 V −40 C
     - +0.082 ns
   * - clock latency / skew
     - 5.88 ns / 1.33 ns (gated branches included)
   * - port skew
     - 0.372 ns
   * - die
     - 5,275,400 um2 (2,617 x 2,016 um)
   * - wire length
     - 4.19 m

Sign-off passed design, size, structure, crossings, equivalence, the RTL
comparison, placement, macros, grid, routing, parasitics, corners, slack,
clocks, SDC, constrained, exceptions and LVS. It failed:

.. code-block:: text

   FAIL  antenna      5 nets break an antenna rule: net3072 on met4 at rebuffer6814/A
                      (ratio 3591.76, at most 3030.08), ...
   FAIL  electrical   slew/func/ss_100C_1v60: 628 pins over; worst antbuf15012/A 10.75 ns
                      port_buffers: 11 ports meet logic with no buffer or pad between:
                      freeze, out_data[11], out_data[19], ...
   FAIL  drc          rule/npc.2: 23 markers
   FAIL  bench        3 runs: the bench still expected register reads during a record
                      stream to be answered (workload, freeze, busy_readback)

Coverage, mutants, gate simulation, power, drop and goals could not run
because of those three bench runs; the bench was brought to the read rule
afterwards and passes, with coverage passing on its own (3 of 3 items).

Diagnosis and fixes for the next run:

- npc.2 is the tie cell beside some cells: tie cells get one site of padding
  before every legalization.
- The slow nets are long detours through the column channels, and buffers
  that antenna repair put in front of long wires. The column channels go from
  40 to 60 um, and an ECO stage after routing repairs slew and capacitance
  with the sign-off's RC.
- Ports get a buffer each after the floorplan.
- The antenna repair gets a ratio margin, and a check after detailed routing.

SRAM arcs rest on a typical view with 10% derate: their slack figures are
estimates.

.. image:: r04_routed.png
   :width: 600

.. image:: r04_congestion.png
   :width: 600
