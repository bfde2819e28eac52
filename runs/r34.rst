===========================================================================
r34: SRAM port gates above a leaf, run to the end: 162.1 mW, clock missed
===========================================================================

Trial B of r33 (the RTL with a gate on each SRAM port, the gates joined one
level above a leaf of the register tree) ran on through the ECO and final
stages in its working copy, at the pinned thread counts, so that sign-off
could measure its power. Sign-off's power group and the clock check were run
on it first, then the groups and the revision B1 step named below.

.. list-table::
   :header-rows: 1

   * - Figure
     - r32 (release 1.4)
     - r34
   * - sign-off's power on the workload at tt
     - 218.81 mW
     - 162.12 mW (−56.69 mW, −25.9%)
   * - SRAMs by their Liberty
     - 66.53 mW
     - 6.98 mW
   * - SRAMs, the limits' fixed share
     - 60.00 mW
     - 60.00 mW
   * - clock tree buffers, delay cells and gates
     - 23.82 mW
     - 24.63 mW
   * - registers
     - 39.85 mW
     - 39.45 mW
   * - logic (filter trees, dividers, the rest)
     - 26.92 mW
     - 29.40 mW
   * - setup at ss, hold at ff (flow)
     - +0.146 ns, +0.056 ns
     - +0.277 ns, +0.066 ns
   * - ``core_clk`` at ss (clock check)
     - 5.234 to 5.490 ns, 0.256 ns
     - 5.203 to 6.010 ns, 0.807 ns: insertion and skew missed
   * - ``core_clk`` SRAM pins at ss
     - 5.313 to 5.442 ns
     - 5.347 to 5.512 ns
   * - ``link_clk`` at ss
     - 1.746 to 1.881 ns, 0.135 ns
     - 1.739 to 1.799 ns, 0.060 ns

The saving is the estimate of the plan (57.0 mW, specification, Floorplan,
Power recovery) within 0.3 mW: the SRAMs' Liberty power fell by 59.55 mW,
and the 24 gates, their clock pins on the leaf nets and the new netlist's
repair took back 2.86 mW, most of it logic whose sizes repair chose
differently on this placement (``make power-breakdown`` on both runs).

.. code-block:: text

   figures: power_mw=162.12
   kind                                          cells       mW  share
   SRAM macros (fixed share of the limits file)     12    60.00  37.0%
   clock tree buffers                             1504    23.57  14.5%
   registers, ungated, u_equalizer                3388    15.10   9.3%
   equalizer logic (filter trees)                27097     9.02   5.6%
   SRAM macros (Liberty)                            12     6.98   4.3%
   clock gates                                      48     0.16   0.1%

The ECO stage's five balance rounds left the routed branches spread from
5.179 to 6.000 ns at ss, and the clock check read 5.203 to 6.010 ns and
0.807 ns of skew: the latest pins are those behind the turn buffer queue's
gates in row channel 2 (r33). The SRAM pins came out 5.347 to 5.512 ns, 12
ps over the limit at the latest. With the clock missed this layout is no
release; the power figure stands for the RTL's measure.

Sign-off's gatesim, equiv, rtl, structure and crossings groups passed on
this layout: every bench run on the synthesized and the final netlist from
three random starts and all ones (24 of 24), so the port gates' latches and
the SRAM model's gated clocks start cleanly.

.. code-block:: text

   PASS  structure    7 of 7 items passed, 70 s
   PASS  crossings    6 of 6 items passed, 129 s
   PASS  equiv        6 of 6 items passed, 149 s
   PASS  rtl          6 of 6 items passed, 196 s
   PASS  gatesim      24 of 24 items passed, 384 s

Revision B1's ECO (``make b1``) on this A0 stopped within a minute: the
comparison found the two new registers as before, but ``framing_error``'s
rectification came out as the new register's output alone (``net7405 takes
0 gates from B1's cells``; on release 1.4's A0 it took 8), and the patch
left its fix net without a driver (``eco_b1: new net b1_fix3 has no
driver``). The ECO stage had no path for a rectification without gates.

.. code-block:: text

   eco_b1: 4 endpoints behind {u_packet.framing_error$_SDFFE_PP0P_} mended at A0 net net7405 (1 cells ahead, 3 nets tried) by B1 net u_packet.framing_error, 0 B1 cells
   eco_b1: net7405 takes 0 gates from B1's cells
   Error: eco_b1.tcl, 2942 eco_b1: new net b1_fix3 has no driver

Such a rectification now moves the A0 net's loads onto the new register's
own net (``flow/eco_b1.tcl``; release 1.4's B1 has no such case, so its
patch is unchanged). B1's ECO then built a delta of 16 cells on 27 spares
and routed clean, but missed setup at ss by 0.173 ns: the kick change gates
the orbit unit's write enable with a spare multiplexer, and that enable now
also opens port 0's clock gate of each orbit SRAM, whose check comes one
leaf level earlier than a register's. The path runs from ``orbit_we``
(1.52 ns clock to output with four loads) through the spare ``and2`` and
``mux2`` (2.29 ns) and repair buffers to ``u_orbit.u_ram0.u_write_gate``.

.. code-block:: text

   FAIL slack setup/func/slow: worst slack core_clk -0.173, link_clk 1.729, all -0.173
   Endpoint: u_orbit.u_ram0.u_write_gate.u_cell

Not run on this layout: sign-off's other groups but those named here, the
scan shift, the proof of the final netlist (the routed netlist of the route
stage was proved EQUIVALENT), and the clock check at ff.

.. image:: r34_routed.png
   :width: 400
