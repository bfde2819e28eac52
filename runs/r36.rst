=========================================================
r36: CI timed alone, through the route stage: 24 minutes
=========================================================

``make ci`` ran on a clean clone of cc0f967 (the RTL with the SRAM port
gates) with an empty HOME, as CI runs it, and with nothing else running on
the machine. It passed in 1,440 s (24 min 0 s), within the 30 minutes that
CI aims at; on 4990b29 the former CI, through the ECO and final stages, GDS
and revision B1, took 59 min 1 s (r31).

.. list-table::
   :header-rows: 1

   * - Part
     - From start (min)
     - Took (min)
   * - sign-off's lock, design, bench, mutants and coverage groups (beside the
       layout part)
     - 6.5
     - 6.5
   * - synthesis
     - 0.3
     - 0.3
   * - floorplan, power grid and placement; the floorplan check and the early
       check beside the tree stage
     - 1.0
     - 0.7
   * - clock tree
     - 10.7
     - 9.6
   * - route stage with its checks (23 passed, 0 pending, 0 failed)
     - 23.7
     - 13.0
   * - proof of the route stage's netlist (EQUIVALENT)
     - 24.0
     - 0.3

The layout part sets the time. Its tree and route stages took 9.6 and 13.0
minutes here, against 5.4 and 5.0 minutes for release 1.3's design in r31:
the gated RTL's placement needs more repair after the tree and in routing,
and the route stage now also checks its layout. The route stage read setup
+0.061 ns at ss and hold +0.009 ns at ff.

.. code-block:: text

   PASS slack setup/func/slow: worst slack 0.061 ns
   PASS slack hold/func/fast: worst slack 0.009 ns
   23 passed, 0 pending, 0 failed
   Verdict: EQUIVALENT (exit 0)
   ci exit 0 after 1440 s

Not run in CI any more, and run by ``make signoff`` instead: the ECO and
final stages, GDS and pictures, the final layout's checks, the port and SRAM
clock arrivals, the final netlist's proof, the scan shift, the reset from
unknown values, the readback pace, every failing case, and revision B1.
