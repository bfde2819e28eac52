=====================================================
r03: the three slow paths mended in the RTL
=====================================================

Commit b78f9cc carries the fixes that r02 called for: the divider now uses
non-restoring stages of one adder each and builds the negated quotient in
registers a stage behind, the equalizer's taps are Booth-recoded as they are
copied, the record stream index has registered successors, and the orbit
update folds its rounding into the final carry. Synthesis gave 42,914 cells
with 10,289 registers (the negated quotients and the recoded tap copies add
about 1,500 flops).

Placed with ideal clocks at the slow corner, core_clk now has +0.543 ns and
link_clk misses by 0.050 ns on one path, inside the 5% of the period allowed
before routing (0.5 ns on core_clk, 0.4 ns on link_clk):

.. list-table::
   :header-rows: 1

   * - Unit
     - r02 (ns)
     - r03 (ns)
     - Worst path in r03
   * - u_framer
     - +0.866
     - +0.713
     - s1_sum_raw -> o_sum
   * - u_equalizer
     - −0.330
     - +0.793
     - compression level 8 -> low half of the final adder
   * - u_normalizer
     - −2.052
     - +0.543
     - divider quotient stage 15
   * - u_orbit
     - −0.001
     - +0.894
     - divider sideband -> seed flag
   * - u_turn
     - −1.644
     - +0.999
     - SRAM read data -> capture flop (typical view, an estimate)
   * - u_packet
     - +0.692
     - −0.050
     - FIFO read pointer -> out_data (link_clk)

The link path runs from the FIFO's read pointer through the 16-entry read
multiplexer to the output register; it is left to the repair after the clock
tree. Utilization rose to 45.8% (0.65 mm2 of cells and taps over 1.42 mm2
free), still under the 55% target, and the chains hold 1,296 or 1,297 flops
each. Static drop with default activity was 0.45%.

Not run here: the clock tree, routing, hold, and the sign-off timing with
extracted parasitics.

.. image:: r03_placed.png
   :width: 600
