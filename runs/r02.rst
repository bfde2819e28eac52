===============================================
r02: TAPS 10 in the revised outline
===============================================

Synthesis with TAPS 10 gave 41,665 cells (0.47 mm2 of standard cells, 8,727
flops, 24 clock gates). The die is now 2,617 x 2,016 um: a strip of 427 um
west of the field and a south band of 66 um. Placement put 47,247 logic cells,
18,828 taps and 1,911 spare cells (49 groups, 2.8% of instances); the eight
chains hold 1,101 or 1,102 flops each. Utilization by the plan's definition is
42.1%, below the 55% target, because the field and the keep-out set the die.

Three RTL paths missed at the slow corner with ideal clocks:

.. code-block:: text

   u_normalizer  -2.052  u_divider1.divisor[16][1] -> u_divider1.result[14]
   u_turn        -1.644  stream_index[2] -> stream_index[11]
   u_equalizer   -0.330  tap_diff_work[105] -> g_level[4]...stored[1124]
   u_orbit       -0.001  stage_ctl[46] -> write_data[31]
   u_framer      +0.866
   u_packet      +0.692

The divider's last stage holds an 18-bit compare (3.8 ns) and then a 16-bit
negation and saturation chain (6.5 ns). The turn buffer's stream index
increments through a chain of buffered OR, NOR and AND gates whose bits also
fan out to the record lookup. The equalizer's first stage spends 1.9 ns on the
Booth recoding of a tap and its fanout of 45 before three full-adder levels of
1.2 to 1.5 ns each.

Fixes: the divider's sign and saturation move to a stage of their own (one
cycle more of latency); the taps are recoded when they are copied into the
working registers, and the compression levels are rebalanced; the stream
index's successor is computed a cycle ahead. Static drop with default activity
was 0.38% on each rail.

.. image:: r02_placed.png
   :width: 600
