=========================================================
r07: the scan-enable tree sized where sign-off reads slow
=========================================================

Commit 32db631. The ECO stage now sizes up, by one drive strength, only the
scan-enable or test-mode tree buffers whose loads see more than 1.3 ns on the
extracted wires of the round before. Round 1 sized 50 buffers and broke setup
by 0.826 ns through the repair that followed, so it was not kept; round 2
sized 9 more and left no slew, capacitance or fanout violation and no negative
slack by the flow's extraction, and was kept (520 cells changed, 559 nets
rerouted over both rounds). Everything up to detailed routing is the same as
in r05. A build of the same commit from a clean clone gave a byte-identical
final DEF.

The whole sign-off run, with the lock compared against the specification's
limits, ended:

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   PASS  slack        42 of 42 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          10 of 10 items passed
   SIGNOFF PASS htp_core: 29 passed; not applicable: frozen, rebuilt, levels,
   faults, record

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - r05
     - r07
   * - setup slack, ss 1.60 V 100 C
     - +0.129 ns
     - +0.127 ns
   * - hold slack, ff 1.95 V −40 C
     - +0.074 ns
     - +0.075 ns
   * - slew pins over the limit at ss
     - 9
     - 0
   * - clock skew / latency / clock-pin slew at tt
     - 0.63 / 6.86 ns
     - 0.62 / 6.85 ns / 113.5 ps
   * - port skew
     - 0.219 ns
     - 0.213 ns
   * - power / of it the SRAMs
     - 214.6 / 126.5 mW
     - 214.6 / 126.5 mW
   * - static drop
     - 0.27%
     - 0.27% (4.8 mV), inside the block's 1.5% share
   * - window latency / cycles per window
     - 32.0 / 16.0
     - 32.0 / 16.0

The project's own checks on the same layout, from the clean-clone build:
check-layout 31 passed and 0 failed; port interfaces spread 0.24 ns (input),
0.11 ns (control) and 0.12 ns (output), every SRAM clock pin within 0.5 ns of
its registers; the routed netlist proved equal to the RTL in 8 s; the scan
shift passed on all eight chains in phase and with link_clk late; the reset
check passed on the RTL and the synthesized netlist. Utilization stays 46.0%
against the 55% target, which this sign-off does not measure and which remains
open.

SRAM arcs rest on a typical view with 10% derate, so slack through them is an
estimate.

.. image:: r07_routed.png
   :width: 600

.. image:: r07_congestion.png
   :width: 600
