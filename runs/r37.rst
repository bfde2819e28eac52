==============================================================================
r37: the gated RTL's clock tree with each gate on its earliest trunk net
==============================================================================

r34 met the power aim with a clock gate on each SRAM port (162.1 mW on the
workload), but ``core_clk`` missed its insertion and skew targets at ss
(5.203 to 6.010 ns, 0.807 ns): the regions of a gate whose registers spread
over several tap regions came behind the gate, a driver beside it and a
region buffer, and set the balance's target 0.73 ns later than the taps'
latest (r33, r35). This run changes the trunk and the balance only; the RTL
is main's gated RTL of r34, and the floorplan and placement settings are
unchanged. Every run below is a clean clone of the commit named, with a new
build folder and the flow's pinned thread counts, running ``make signoff``,
unless it says working copy.

Trials on r34's placement (working copies, an earlier machine)
==============================================================

Their logs were on an earlier build machine, which was
replaced; the figures below are those read then, and no file of theirs is
kept.

- Gates joined, level by level, to the nets further up the trunk: the spine
  and root nets took 20 gates, and the taps' latest input went from 4.003 to
  4.145, 4.756 and 5.420 ns over the levels. Stopped.
- Each gate on the earliest trunk net within 500 um (``choose_gate_nets``,
  first form): the tree stage's first target 4.787 ns (r34: 5.516), pins
  4.588 to 4.946 ns after the balance. Routed clean (setup +0.124 ns, hold
  +0.041 ns at ff), but the ECO stage's balance spread 0.455, 0.532, 0.471
  and 0.940 ns over its first rounds, and was stopped: the 24 SRAM port
  gates, at ``sdlclkp_1`` and one level above a leaf, were the latest pins
  of the routed tree (5.094 to 5.508 ns), and the balance can delay a
  branch but not speed it up.

First run: 47424ec
==================

Each gate listens on the earliest trunk net within 500 um, and the port
gates are ``sdlclkp_4`` two levels above a leaf (specification, Clock
trees). The tree stage's target came at 4.781 ns, with pins from 4.616 to
4.868 ns after its rounds. The route stage met the router (0 violations) but
left one divider path 0.024 ns short at ss (``u_normalizer.u_divider1``,
``remainder[4][16]`` to ``remainder[5][16]``), which its own check fails:

.. code-block:: text

   FAIL slack setup/func/slow: worst slack -0.024 ns
   22 passed, 0 pending, 1 failed

The ECO stage's five balance rounds on the routed extraction:

.. code-block:: text

   before extracted: slow 4.387 to 5.196 (0.809), fast early 1.407 to 1.706 (0.299)
   p1 extracted: slow 4.666 to 5.459 (0.794), fast early 1.520 to 1.832 (0.313)
   p2 extracted: slow 4.784 to 5.351 (0.566), fast early 1.525 to 1.726 (0.201)
   p3 extracted: slow 4.971 to 5.345 (0.374), fast early 1.572 to 1.761 (0.189)
   p4 extracted: slow 4.940 to 5.385 (0.446), fast early 1.561 to 1.755 (0.194)
   p5 extracted: slow 5.032 to 5.408 (0.376), fast early 1.591 to 1.759 (0.168)

``make signoff`` stopped at the clock check (``make check-clock``), on skew
alone; insertion met at both corners for the first time on the gated RTL:

.. code-block:: text

   ss core_clk all pins 10634 insertion min 5.037 max 5.418 (limit 5.50) skew 0.381 (limit 0.30) FAIL skew
   ff core_clk all pins 10634 insertion min 1.761 max 1.947 (limit 2.30) skew 0.186 (limit 0.15) FAIL skew
   ss core_clk sram pins 24 insertion 5.116 to 5.332 ns; free registers 0.288 ns of skew

Read from the branch reports of each round (``clock_branches_p*.txt``):
branches within their aim drifted 0.033 to 0.050 ns later a round, so the
target, the latest branch without delay cells, rose each round (5.028,
5.088, 5.141, 5.227, 5.294 ns), and the turn queue's region branches swung
by up to 0.46 ns from round to round (``u_turn.u_gate3`` at tap 1 of row 4:
4.842, 5.306, 4.948, 5.329 ns).

Trial: eight rounds on the first run's route (working copy)
-----------------------------------------------------------

The first run's routed database with only ``clock_balance_passes`` at 8, at
four threads (its rounds read the same figures as the first run's at eight
to the third decimal). The sixth round met the stopping rule (0.274 ns at
ss, 0.126 ns at ff) and the stage ended there; the ECO's three repair rounds
left no limit violation and +0.051 ns of slack. The clock check passed at
both corners:

.. code-block:: text

   ss core_clk all pins 10634 insertion min 5.140 max 5.422 (limit 5.50) skew 0.282 (limit 0.30) met
   ff core_clk all pins 10634 insertion min 1.808 max 1.946 (limit 2.30) skew 0.138 (limit 0.15) met
   ss link_clk 1.760 to 1.842 ns, 0.082 ns; ff 0.664 to 0.700 ns, 0.036 ns: met

The final stage moved the skew at ff by 12 ps after the round that met
(0.126 to 0.138 ns), more than the 10 ps that the stopping rule kept in hand.
No other check ran on this trial: its route stage fails its own slack check.

Second run: 2ee26bf
===================

04fe892 gives the route stage up to two more repair rounds, with 0.03 ns of
setup in hand, while the reroute leaves a miss at ss; 2ee26bf allows eight
balance rounds. The route stage now passes every check of its own (the
third round read +0.739 ns on the global routes):

.. code-block:: text

   route: after repair round 2 func_slow setup  core_clk wns -0.051
   route: after repair round 3 func_slow setup  core_clk wns 0.739
   23 passed, 0 pending, 0 failed

On this route the balance took all eight rounds and did not meet the
stopping rule at ff:

.. code-block:: text

   p5 extracted: slow 5.078 to 5.558 (0.480), fast early 1.633 to 1.806 (0.173)
   p6 extracted: slow 5.143 to 5.437 (0.294), fast early 1.634 to 1.783 (0.148)
   p7 extracted: slow 5.156 to 5.386 (0.230), fast early 1.625 to 1.783 (0.158)
   p8 extracted: slow 5.156 to 5.387 (0.232), fast early 1.626 to 1.783 (0.158)
   clock_balance targets not met after 8 rounds

The earliest branch at ff, the turn queue's region at tap 1 of row 4
(``clk_region_u_turn_u_gate1_u_cell_row4_tap1``), stayed at 5.207 to
5.215 ns at ss and 1.642 to 1.652 ns at ff from the fourth round to the
eighth, 0.10 ns short of the target: it has delay cells, none of the kinds
that fit in place reached, and a branch with delay cells short by less than
a cell had no other change. Then the ECO stage's second repair round was not
kept (18 limit violations against 16, slack −0.022 ns), so the stage ended
after its first with 16 limit violations, and ``make signoff`` stopped at the
final layout check:

.. code-block:: text

   FAIL electrical limits/func_slow: extracted: 5 over slew, 2 over capacitance, 0 over fanout
   FAIL electrical limits/func_fast: extracted: 1 over slew, 0 over capacitance, 0 over fanout
   27 passed, 0 pending, 4 failed

   load_slew27744/A    1.50    3.91   -2.41 (VIOLATED)
   load_slew27743/X    1.50    3.61   -2.11 (VIOLATED)

The net from ``load_slew27743``, a buffer that the first ECO round put in,
was laid with 2,305.0 um of wire for a span of 388.3 um, and the net of
``_039588_`` with 1,984.4 um for 446.1 um: detours round a crowded channel
mouth of the kind that the route stage routes again after detailed routing
(r31), which the ECO stage's rounds did not do. The clock check did not run.

Third run: 5171dcb
==================

62affbb makes the route stage's detour fix a procedure (``flow/detours.tcl``)
that every ECO round calls after its detailed route as well; 5171dcb gives a
branch with delay cells that comes early by less than a cell a slower kind
for its last cell, whatever its width (legalization makes room, as for the
late branches), and keeps 15 ps of ff skew in hand in the stopping rule.

The route stage was the second run's (23 passed, 0 failed). In the ECO
stage the first repair round routed both detours again (``_000873_``: 2,012.3
to 540.8 um, span 446.1 um; ``net18120`` behind ``load_slew27743``: 2,320.6
to 436.2 um, span 388.7 um), the stage kept two rounds and ended with no
limit violation, no router violation and +0.051 ns of slack in every scene,
and the final layout check passed (31 passed, 0 pending, 0 failed). The
balance did not converge:

.. code-block:: text

   before extracted: slow 4.380 to 5.393 (1.013), fast early 1.409 to 1.730 (0.321)
   p1 extracted: slow 4.464 to 5.559 (1.095), fast early 1.409 to 1.838 (0.428)
   p2 extracted: slow 4.548 to 5.317 (0.769), fast early 1.430 to 1.742 (0.312)
   p3 extracted: slow 4.844 to 5.335 (0.490), fast early 1.539 to 1.765 (0.227)
   p4 extracted: slow 4.843 to 5.411 (0.568), fast early 1.539 to 1.744 (0.206)
   p5 extracted: slow 4.973 to 5.360 (0.387), fast early 1.609 to 1.765 (0.156)
   p6 extracted: slow 4.935 to 5.365 (0.430), fast early 1.566 to 1.765 (0.199)
   p7 extracted: slow 5.166 to 5.600 (0.435), fast early 1.660 to 1.822 (0.162)
   p8 extracted: slow 5.153 to 5.577 (0.424), fast early 1.653 to 1.825 (0.172)

The target stayed between 5.142 and 5.162 ns from the third round to the
sixth, then rose to 5.336 ns in the seventh, set by a region branch without
delay cells that had come 0.17 ns later (``clk_region_u_turn_u_gate2``, tap
4 of row 2), and that round put in 44 delay cells; in the same round a
packet FIFO entry's region swung to 5.594 ns. ``make signoff`` stopped at
the clock check:

.. code-block:: text

   ss core_clk all   pins 10634 insertion min 5.156 max 5.586 (limit 5.50) skew 0.430 (limit 0.30) FAIL insertion and skew
   ss core_clk free  pins  8270 insertion 5.156 to 5.469, skew 0.313
   ss core_clk sram  pins    24 insertion 5.223 to 5.395, skew 0.173
   ff core_clk all   pins 10634 insertion min 1.830 max 2.021 (limit 2.30) skew 0.191 (limit 0.15) FAIL skew
   ss link_clk 1.749 to 1.819 ns, 0.070 ns; ff 0.660 to 0.691 ns, 0.032 ns: met

Not run on the second and third runs: sign-off's groups, the proof of the
final netlist, the scan shift, B1, the views and the power group (the RTL
and its port gates are r34's, whose 162.12 mW was measured on r34's layout).

Trial: the third run without the early-branch rule (working copy)
-----------------------------------------------------------------

The third run's routed database, with 5171dcb's rule for early branches with
delay cells taken out (the ff allowance of 0.015 ns kept), at four threads:
the balance read the second run's figures round for round (its rounds change
clock nets only, which the detour fix left alone) and ended at 0.232 ns (ss)
and 0.158 ns (ff) after eight rounds; the ECO's repair rounds left no limit
violation. The clock check met ss and missed skew at ff:

.. code-block:: text

   ss core_clk all pins 10634 insertion min 5.159 max 5.395 (limit 5.50) skew 0.235 (limit 0.30) met
   ff core_clk all pins 10634 insertion min 1.799 max 1.972 (limit 2.30) skew 0.173 (limit 0.15) FAIL skew

What the routed balances show
=============================

.. list-table::
   :header-rows: 1

   * - Run
     - rounds
     - ``core_clk`` at ss, clock check
     - at ff
   * - first (47424ec)
     - 5
     - 5.037 to 5.418 ns, 0.381 ns
     - 0.186 ns
   * - trial on the first's route, eight rounds
     - 6, met
     - 5.140 to 5.422 ns, 0.282 ns
     - 0.138 ns
   * - second (2ee26bf)
     - 8
     - not run (layout check failed); last round 5.156 to 5.387 ns
     - last round 0.158 ns
   * - third (5171dcb)
     - 8
     - 5.156 to 5.586 ns, 0.430 ns
     - 0.191 ns
   * - trial: third's route without the early-branch rule
     - 8
     - 5.159 to 5.395 ns, 0.235 ns
     - 0.173 ns

With each gate on its earliest trunk net the tree stage reaches every
branch 0.7 ns earlier than r34's, and the routed insertion met its target in
the first run, which release 2.0 needs. But the routed balance on this tree
does not converge: the gated region branches, each behind a gate and a long
wire, swing by 0.2 to 0.46 ns from round to round, and the target, the
latest branch without delay cells, jumps when such a branch drifts late
(third run, seventh round). One of five balances met the targets, and the
run that met did so on a route stage that fails its own slack check; on the
route that passes its check, the balance without the early-branch rule met
ss but not ff, and with it met neither. The
next step is a target that holds from round to round (a late branch without
delay cells made faster by its driver, or kept out of the target while it
swings) and a reading of why the region branches swing, before the release
run.

.. image:: r37_routed.png
   :width: 400

The picture is the third run's final layout (``flow/picture.tcl`` on
``final.def``).

CI
==

``.ci/run`` on a clean clone of 5171dcb with an empty HOME passed in
11 min 10 s (sign-off's lock, design, bench, coverage and mutants groups,
A0 through the route stage with its checks, 23 passed, the floorplan check,
the early constraint check and the proof of the routed netlist,
EQUIVALENT); the third run's last minutes shared the machine with it. On
9fac194 (records only since 5171dcb) it passed again in 11 min 4 s, beside
the trial above at four threads. 39aa1d7 then took the early-branch rule out
of the balance, which CI does not run (the ECO stage is ``make signoff``'s).

Revision B1 on the third run's A0
=================================

``make b1 check-b1-layout`` in the third run's build folder, with B1's
change as it stands (eco/b1.patch of 8eea70c: the kick gates the orbit
macros' port-0 write enables and the seeded mask instead of the port
selects), stopped in the ECO's derivation of the change, before any spare
was placed:

.. code-block:: text

   eco_b1: 11154 endpoints compared, 110 differ, 2 new registers: {u_packet.framing_error$_SDFFE_PP0P_} {u_orbit.kick_turn$_DFFE_PP_}
   Error: eco_b1.tcl, 1514 derive: no A0 net mends the 110 endpoints behind {u_orbit.kick_turn$_DFFE_PP_} (29 nets tried), such as E:u_orbit.u_ram3.u_sram/web0 E:u_orbit.u_ram2.u_sram/web0 E:u_orbit.u_ram0.u_sram/web0

The derivation rectifies all endpoints behind a new register at one A0 net
in the fan-in of every one of them (within 16 cells of the first four); on
this A0 no such net of the 29 nearest flips all 110 (the four macros'
port-0 write enables and the seeded mask's registers) as B1 needs. Read from
the RTL (``htp_orbit``, ``htp_sram_512x32``), not yet from A0's netlist: the
net that B1 gates, ``orbit_we``, is a register whose output A0 also uses for
the port selects (``csb0``) and the port-0 gates' enables, which B1 leaves as
they are, so the change would need one rectification on the write enables'
branch and one on the seeded mask's, where the derivation makes one per
group of endpoints behind a new register. With the kick on the port selects
(before 8eea70c) one net, ``orbit_we``, served them all. B1 of this RTL was checked at the source only (sign-off's lock,
design, bench, coverage and mutants groups, and the kick runs), on
8eea70c. So ``make signoff`` on main now stops at B1 as well,
once A0's clock check passes.
