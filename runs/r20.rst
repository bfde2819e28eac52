==========================================================
r20: A0 with the designed core_clk trunk, nets named apart
==========================================================

Release run of commit 970d719: r19's flow with each new clock net of the
trunk and the balance named after its cell with a ``_net`` suffix, and the
clock check's failing case lifting the tree's dont_touch mark. A clean clone
with a new build folder, at the flow's pinned thread counts; synthesis,
floorplan, power grid and placement were taken from r19's build, whose
inputs are the same to the byte, and the layout was rebuilt from the tree
stage (``make gds``). Then, side by side, A0's whole sign-off run with
``--record``, B1's ECO, final stage and GDS with the layer XOR, the spare
map (which first stopped on the placement stage's scan-chain report, missing
from the copied build, and ran once it was copied from r19's), both proofs
and B1's early check, and A0's clock check with its failing case. The
floorplan, layout and port-clock checks were not run again: r19
ran them on its layout, whose stage figures r20 repeats to the last digit
(only the new nets' names differ, and the two layouts were not compared).

The tree, the balance and the repair rounds gave r19's figures to the ns:
the five balance rounds read 5.224 to 5.488 ns at ss and 1.731 to 1.843 ns at
ff (early) at the end, the repair rounds ended on the fourth with no limit
violation and +0.071 ns, and the final stage's worst paths are r19's (core
+0.088 ns at ss, link +1.591 ns; hold +0.071 ns at ff). 54,023 logic cells,
3,618 clock buffers and delay cells, 170 diodes. The picture is
``runs/r20_routed.png``.

.. image:: r20_routed.png
   :width: 400

Clock check
===========

``make -k check-clock check-clock-fails`` on the final database, sign-off's
extraction:

.. code-block:: text

   ss core_clk all   pins 10570 insertion 5.226 to 5.502 (limit 5.50) skew 0.275 (limit 0.30)  FAIL insertion
   ss link_clk all   pins    98 insertion 1.738 to 1.794 (limit 2.50) skew 0.056 (limit 0.30) met
   ff core_clk all   pins 10570 insertion 1.915 to 2.038 (limit 2.30) skew 0.123 (limit 0.15) met
   ff link_clk all   pins    98 insertion 0.652 to 0.675 (limit 1.00) skew 0.024 (limit 0.15) met

As in r19: the latest pin, ``u_packet.u_fifo.entry[9].data[28]``, lies 2 ps
over the slow corner's insertion target, behind a packet FIFO entry's gated
branch without delay cells. The failing case (the deepest leaf buffer fed
from the root) failed with 4.077 ns of skew among the free pins, as it
should.

Sign-off
========

A0 (``signoff run signoff/htp_core.toml -j 6 --record``):

.. code-block:: text

   SIGNOFF OPEN htp_core (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record
   setup_slack_ns=0.088781 hold_slack_ns=0.071211 timed_endpoints=43306 power_mw=218.67 die_area_um2=5.2754e+06

The same groups pass as in r15 and r17, drc and lvs among them; only the
die-area goal is open. The record went to the clone's ``runs/signoff.csv``;
the project's copy stays at r17, since this layout was not kept.

B1 on this A0 (``make b1`` and its checks): ECO, final stage and GDS ran;
layer XOR empty on all 35 layers through li1; 39 spare cells used; B1's
proof EQUIVALENT; early check passed; no slew, capacitance or fanout
violation. But the final stage reads setup −0.808 ns at ss on one endpoint
(hold +0.071 ns at ff): the framing-error register's spare flop
(``spare_ch01_flop_1``) is reached from ``u_framer.in_data_q[40]`` through a
``buf_6`` and eight spare gates (``and2_2``, ``or2_2``, ``mux2_2``,
``a21oi_2``) in seven groups, 9.8 ns of data path, where release 1.1's B1 on
the builder's tree met setup by +0.063 ns with 33 spares. The patch that the
ECO derives depends on A0's netlist, which the new tree and its repair
rounds changed. B1's whole sign-off run was not made.

With B1 worse than release 1.1's and ``core_clk`` still 2 ps over at ss,
the trunk was reverted on main after this run: A0 and B1 stay release 1.1's.
The next step is B1's mapping of the framing-error change on this A0, and
about 0.03 ns off the packet FIFO's gated branches.
