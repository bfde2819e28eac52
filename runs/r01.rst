=====================================
r01: first synthesis and placement
=====================================

The first full-size synthesis (TAPS 8) gave 36,487 cells and 0.415 mm2 of
standard cells, 0.47 mm2 once the flops became scan flops. That is under half
of the planned 1.0 mm2, so the planned outline (2,710 x 2,085 um) was far too
large. This run placed it in an outline sized for a 100 um south band, the
smallest that the plan allowed.

.. list-table::
   :header-rows: 1

   * - TAPS
     - Cells after synthesis
     - Standard-cell area (mm2)
   * - 8
     - 36,487
     - 0.415
   * - 10
     - 41,371
     - 0.468

Placed with ideal clocks, core_clk met (+0.064 ns, equalizer output stage) and
link_clk missed by 0.688 ns on one path, ``scan_lockup_0/Q`` to the SCD pin of
an output register: a scan path that functional mode never selects, but that
the SDC did not yet bound. Utilization was 33.4%.

.. code-block:: text

   instances 64776
   logic_cells 41104
   tap_cells 21680
   spare_cells 1980
   clock core_clk wns 0.064 tns 0.000 failing_endpoints 0
   clock link_clk wns -0.688 tns -0.688 failing_endpoints 1
   PASS utilization: 33.4% of 1615747 um2 free (cells 539955 um2, of which taps 27126 um2)

Decisions: TAPS goes to its largest value, 10, which comes nearest the
planned 85,000 cells as placed; the outline shrinks to the smallest 1.3:1 die
that holds the SRAM field, the keep-out and a 60 um south band (design review
R3-1); the SDC bounds the lockup-latch scan path like the other crossings.

.. image:: r01_placed.png
   :width: 600
