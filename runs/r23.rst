===============================================================
r23: trials of a damped clock balance and spares by cell type
===============================================================

Trials in working copies after release 1.2, each from the ECO stage (or the
placement) of a copy of a release build, at the flow's pinned thread
counts. None of them is in the flow; the figures say why.

Changes tried
=============

- Clock balance: where taking a late branch's last delay cell out would
  make the branch early by more than it is late, the cell takes the kind
  whose delay comes nearest to its own less the lateness, whatever its
  width; and the rounds stop once the routed reading lies 0.02 ns inside
  the insertion limits and 0.02 ns (ss) and 0.01 ns (ff) inside the skew
  limits. This answers the swing of r21's and r22's trials, where one
  delay cell went in and out a round apart.
- Spare groups (design-review finding R5-11): the placer keeps its 177
  groups and adds groups beside the row points farther than 89 um from all
  of them (32 more, 2,508 spare cells, 3.39% of instances); the floorplan
  check measures the reach to the nearest cell of each type, 96.8 um
  against 106.1 um, and a failing case moves the channel groups' and2_2
  cells away.

Results
=======

.. list-table::
   :header-rows: 1

   * - Trial
     - Balance rounds
     - core_clk at ss (clock check)
     - core_clk at ff
     - A0 setup / hold
     - B1 setup at ss (final stage)
   * - A: r21's placement, damped balance
     - 2 (stopped at 5.227 to 5.476 ns)
     - 5.243 to 5.478 ns, 0.235 ns
     - 1.903 to 2.015 ns, 0.112 ns
     - +0.087 / +0.073 ns
     - −0.267 ns, without the moves by slack
   * - B: 32 more spare groups, damped balance
     - 4 (stopped at 5.200 to 5.471 ns)
     - 5.209 to 5.472 ns, 0.263 ns
     - 1.902 to 2.036 ns, 0.134 ns
     - +0.145 / +0.068 ns
     - −0.703 ns with the moves by slack, −0.352 ns without; one pin
       over its slew limit in both

The damped balance met every clock target on both placements, where the
undamped one had left 1.24 and 1.33 ns of skew on placements with more
groups (r21, r22). B1's ECO did not follow: on trial B the moves by slack
took the framing-error flag's status read gates back beside the status read
logic, so that the spare flop's output ran 842 um north through three and2
buffers and the gates' output 1,081 um back south to the queue registers,
and without the moves the kick register's output path missed instead. The
estimate that drives the moves ranked the choices wrongly (−0.77 ns
estimated where the final stage read −0.703 ns, against −1.28 ns estimated
for the choice it left). A third choice, each new register beside the mean of its next state's A0
drivers and of the A0 loads of its own gates, held on r21's A0 (B1 setup
+0.093 ns, A0's own) and on trial A's (+0.087 ns), and missed on trial B's:
−0.549 ns without the moves by slack (the kick register 491 um from its
write-enable gate, and one A0 buffer input at its 1.5 ns slew limit) and
−0.160 ns with them. With about two hours left in the session and a
whole release run and CI needed for any change of A0, the trials stopped
here: release 1.2 (r21, r22) stands, R5-11 stays open, and the next step is
a B1 spare choice that holds on a changed A0, then both changes above.
