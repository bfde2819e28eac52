=====================================================
r06: two attempts at the nine scan-enable slew pins
=====================================================

Both attempts started from the routed database of r05 (flow up to detailed
routing unchanged) and changed only the ECO stage. Neither was kept.

.. list-table::
   :header-rows: 1

   * - Attempt
     - ECO result (flow's extraction)
     - Worst setup slack after the rounds
   * - r05: repair at the SDC's 1.5 ns limit
     - 335 slew and 39 capacitance violations cleared in one round
     - +0.083 ns, kept
   * - A: counting and repair at 1.3 ns on every net
     - 531 violations down to 3 after five rounds
     - −0.595 ns after round 1, −4.07 ns at worst; no round kept
   * - B: every buffer of the scan-enable and test-mode trees one drive
       strength up, then repair at 1.5 ns
     - 702 cells sized, 4,075 nets touched in round 1; 2 to 49 violations
       left per round
     - −0.852 ns after round 1, −2.90 ns at worst; no round kept

Attempt A buffers hundreds of data nets whose slew lies between 1.3 and 1.5 ns,
and the new buffers on the crowded strip cost setup. Attempt B sizes 702 cells
at once; legalizing them moves about a tenth of the design and the reroute
breaks setup on paths that had met. Both show that the fix must touch only the
few tree nets that sign-off reads over the limit, so the next attempt sizes up
only the tree buffers whose loads see more than 1.3 ns on the extracted wires.
