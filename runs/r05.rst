===============================================================
r05: 60 um column channels, buffered ports, whole sign-off run
===============================================================

Commit 6592949 with the frozen RTL: column channels of 60 um, a buffer on
every port, tie cells padded before every legalization, and2_0 left out of
repair, the antenna check done as sign-off does it, and the scan-enable and
test-mode nets counted and repaired for slew. The flow ran from the netlist to
GDS in 177 s on eight threads; the whole sign-off run took about 25 minutes.

Global routing left 802 congested gcells (3,544 in r04), detailed routing 0
violations, and the ECO stage cleared 335 slew and 39 capacitance violations in
one round by the flow's own extraction.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - r04
     - r05
   * - setup slack, ss 1.60 V 100 C
     - +0.138 ns
     - +0.129 ns
   * - hold slack, ff 1.95 V −40 C
     - +0.082 ns
     - +0.074 ns
   * - clock skew / latency
     - 1.33 / 5.88 ns
     - 0.63 / 6.86 ns
   * - port skew
     - 0.372 ns
     - 0.219 ns
   * - slew violations at ss
     - 628 pins
     - 9 pins (worst 1.54 ns against 1.5)
   * - ports without a buffer
     - 11
     - 0
   * - antenna nets / npc.2 markers
     - 5 / 23
     - 0 / 0
   * - power (workload, typical)
     - not run
     - 214.6 mW, of which the SRAMs 126.5 mW
   * - static drop
     - not run
     - 0.27% (4.8 mV), inside the block's 1.5% share
   * - window latency / cycles per window
     - not run
     - 32.0 / 16.0

.. code-block:: text

   OPEN  electrical   slew/func/ss_100C_1v60: 9 pins over; worst rebuffer10523/A 1.54 ns
                      (at most 1.5), rebuffer10524/A 1.54 ns (at most 1.5)
   FAIL  antenna      nothing fails under the pending row htp_core:antenna: remove the row
   FAIL  drc          nothing fails under the pending row htp_core:drc: remove the row
   OPEN  record       runs/signoff.csv has no row for htp_core
   SIGNOFF FAIL htp_core (not signed off): 25 passed; failed: antenna, drc;
                      open: electrical, record

Everything else passed: bench, gate simulation on the synthesized and routed
netlists, coverage, mutants (29 of 30 and 19 of 20), equivalence and the RTL
comparison, crossings, structure, placement, macros, grid, routing, power,
drop, every timing check in both modes at three corners, and LVS. The two
failures are pending rows that no longer cover a failure.

The nine slew pins sit on the scan-enable tree: on net10522 sign-off extracts
0.180 pF and 817 ohm where the flow extracts 0.161 pF and 722 ohm, about 12%
more, so the flow's 1.405 ns reads 1.54 ns at sign-off. The project's own
figures on this layout: utilization 46.0%, port interfaces spread 0.24 ns
(input), 0.11 ns (control) and 0.12 ns (output) at the slow corner, and every
SRAM clock pin within 0.29 ns of its registers.

SRAM arcs rest on a typical view with 10% derate, so slack through them is an
estimate.

.. image:: r05_routed.png
   :width: 600

.. image:: r05_congestion.png
   :width: 600
