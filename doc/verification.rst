=====================================
Helmsdale-HTP core: verification
=====================================

The core is verified against the specification and the interface document by
a self-checking testbench (``tb/htp_tb.sv``) and a transaction-level reference
model (``model/htp_model.sv``), both written from those documents and not from
the RTL. The bench drives the ports only, predicts every output word with the
model, and checks window words in order and readback words in request order.
Every run also checks the latency limit on every window, that ``out_valid``
is low while ``link_rst_n`` is low, that no readback or status word alone in
its FIFO entry is sent earlier than the pace rule of the interface document's
Readback section allows, and the SRAM wrapper's assertion that a macro's two
ports never meet on one address.

Bench runs
==========

.. list-table::
   :header-rows: 1

   * - Run
     - What it checks
   * - ``workload``
     - 128 back-to-back windows over eight slots after a warm-up, with a
       register readback and a record readback running; prints
       ``FIGURE latency_cycles`` and ``FIGURE window_cycles``
   * - ``config``
     - every register after reset, writes with bits outside the fields, taps,
       pedestals, threshold and shift changed between windows, a burst of
       reads under load, CLEAR_DROPPED
   * - ``core_reset``
     - core reset alone in mid-window with a marker and a freeze during it; a
       window, a marker and a freeze at the first edge after it; reset values
   * - ``link_reset``
     - link reset alone in mid-traffic: ``out_valid`` low at once, words
       dropped and counted, output resuming with a header, a window in the
       first core cycle after the release
   * - ``freeze``
     - 76 turns of five slots with cut and missing tracked windows, freeze, a
       pedestal write, all 4,096 record words, a wrapping stream, a count
       above 4,096 on an idle link, whose words must leave at exactly the
       stated readback pace, a replaced stream
   * - ``malformed``
     - windows cut by a gap, a configuration beat and a new start after 1 to
       15 beats, a cut window followed at once by the same slot, stray beats
   * - ``in_flight``
     - window A, setting writes, window B at once; an orbit clear behind a
       window of a seeded slot
   * - ``busy_readback``
     - readback of the record being written and of the current turn's record;
       register reads before, during and after a stream
   * - ``average``
     - 1,000 turns with a constant offset at k = 4 and k = 7; each slice must
       settle at the edge of the stated dead zone
   * - ``turns``
     - turn markers in mid-window, with a start, on a cut start and on a
       configuration beat; freeze at every point of a turn; ARM with freeze;
       reads in a marker's cycle; the header's track field
   * - ``threshold``
     - threshold 0, sums at and around the threshold, saturation, flagged
       slices keeping or deferring their average
   * - ``isolated``
     - single windows, whose last data word must not wait for a later window

Results
=======

All twelve runs pass with seeds 1 to 10. The workload run measures a worst
window latency of 31.8 core cycles against the limit of 40 and 16.0 core cycles
per window. Sign-off's groups that need only the sources pass: design, bench,
coverage (99.3% of lines and 98.9% of branches reached) and mutants (29 of 30
mutants over all modules and 20 of 20 in control logic caught).

One mutant survives. Mutant 20 sets the reset value of the turn buffer's
``record_first`` to 1. That register is loaded at every stream start before
the stream can issue a word, and its value matters only while a stream issues,
so the reset value never reaches an output and no test at the ports can catch
it. A bench assertion that the register is loaded before it is read would hold
for the mutant as well, and the bench reaches only the ports, as the sign-off
requires. The sign-off's proof that the mutant changes no output did not
finish within its time, so it stays listed as a survivor.

Mutant 108 lets a readback entry be written into the FIFO whatever the write
side's count. Window latency is the same with it, but a stream on an idle link
then sends one word per core cycle instead of two per three (300 words in
2,992 ns instead of 4,488 ns). The bench's readback pace check, which holds
every readback or status word alone in its FIFO entry to the pace rule of the
interface document's Readback section, catches it in seven of the twelve runs.
The ``freeze`` run also holds its long stream on an idle link to the exact
pace, so a slower pace fails as well.

Known limits of the bench: the model predicts a whole record's words at once,
so a word whose record changes after the prediction is also accepted as a
status word (a separate check requires one record's data words to come from
one window); the words dropped across a link reset are checked against a bound,
not an exact count; the pace check skips a readback word sent in the link
cycle after D15, which may share D15's entry, and holds only the ``freeze``
run's idle-link stream to the exact pace; STATUS.dropped saturating at FFFFh
and TAPS values other than the one built are not run.

Revision B1
===========

B1's RTL, model and bench are A0's with the patch ``eco/b1.patch``, which
``make b1-src`` applies to a copy under ``B1_BUILD`` (``build/b1`` by
default). The model adds the kick flag and the framing-error bit as the
interface document states them, and predicts every output word as for A0. The
sign-off takes at most twelve bench runs, so B1's bench takes several tests in
one run, separated by commas, with a core reset between them. A0's twelve
tests share nine runs, as ``eco/design_b1.json`` lists them, and three runs
check B1's functions. The two kick runs also check results without the model:
two windows of one slot with the same samples must give equal results when
the first wrote nothing and different ones when it wrote, and a seeding window
gives 0 in every slice.

.. list-table::
   :header-rows: 1

   * - Run
     - What it checks
   * - ``kick``
     - a kick turn among normal turns, with averages and seeding unchanged
       through it and resumed after it; the kick bit on a cut first window
       (counts, also when a start without it cuts the window after one beat);
       the kick bit on later windows (ignored) and after a cut first window
       without it; turn markers in mid-window before and after a kick turn,
       with the next turn's first window right behind the kick turn's last;
       orbit clears inside and just ahead of a kick turn; READBACK writes in
       a kick turn and in a normal turn
   * - ``kick_after_reset``
     - a kick turn first after reset, and again after a core reset in
       mid-window, then two normal turns over eight slots, whose first must
       seed every slot (design review DR-10)
   * - ``framing``
     - STATUS bit 19 after windows cut by a new start, a gap, a gap in place
       of the 16th beat, a configuration write and a STATUS read, and after a
       data beat right after a 16th beat; complete windows and stray beats
       after a gap leave it clear; reads keep it, and writes of THRESHOLD,
       CONTROL 0 and an unlisted address clear it; a clear right after the
       setting beat; core reset alone with the bit set and in mid-window,
       each with a window in the first cycle after it

In ``kick_after_reset`` a slot that the kick turn seeded would give results
against SRAM words that were never written. The RTL simulation reads them as
unknown, and gate-level simulation fills the SRAMs at random, so the run fails
in both.

Sign-off on the patched copy (``signoff/htp_core_b1.toml``, groups lock,
design, bench, coverage and mutants) passes. All twelve runs pass, A0's tests
included, with a worst window latency of 32 core cycles and 16.0 core cycles
per window. Coverage reaches 99.4% of lines (621 of 625) and 98.9% of
branches (272 of 275), and every line and branch of B1's logic is reached. The
mutant check catches 29 of 30 over all modules and 20 of 20 in control logic.
The survivor is again mutant 20, the reset value of ``record_first``, for the
reason given above. The draw holds no mutant in B1's own logic, so 21 single
changes to it were also run by hand (where the kick flag is loaded from, at
which stage and from which bit, the macros' writes gated without the seeded
mask and the other way round, and the set, clear, reset and read of the
framing bit). The bench
catches every one. Two of these changes are kept as failing cases of
``make b1-bench-fails``.

B1's layout is built by the ECO stage (``flow/eco_b1.tcl``) from B1's
synthesized netlist. The stage finds the endpoints where B1 differs from A0
by simulating both netlists on 16,384 random and guided vectors, takes B1's
own logic for each differing net back to nets that A0 already has, and maps
it onto spare cells. Simulation decides which A0 nets are equal to B1's, so
the stage's result rests on the proof that follows it: ``make
check-equivalence-b1`` proves B1's routed netlist equal to B1's patched RTL,
with scan held off as for A0. That proof was seen to fail on a real fault. An
earlier version of the stage replaced a mended net's logic by the smallest
function of a few signals that matched the vectors, and on A0's final layout
it took "address is not TRACK" for the select of STATUS bit 19; every vector
agreed, the proof did not (bit 19 of every other register read back the
framing error), and the bench's ``config`` run on the routed netlist failed
as well. The search was removed, and the stage now copies B1's own cells. A new
register whose next state holds its value is mapped as one multiplexer with
the register's output on A0, where that takes no more cells (run r17). From
release 1.2 the stage places each new register beside the A0 nets its next
state reads, each cell that drives A0 loads beside them and the gates
between beside both, then moves spares by an estimate of slack, and starts
the chain behind a spare flop at the flop (runs r21 and r22).

B1's gate-level simulation, the DR-10 run with random SRAM contents
included, ran in the sign-off command's ``gatesim`` group on B1's routed
netlist and passed (runs r15, r17 and r22).

The project's own checks
========================

.. list-table::
   :header-rows: 1

   * - Check
     - Target
     - Failing case it is shown on
   * - ``make check-scan``
     - shift a random and a 0011 pattern through all eight chains of the
       routed netlist, with the clocks in phase and with ``link_clk`` late
     - reset bypass cut; lockup latch on the wrong phase
   * - ``make b1-bench-fails``
     - B1's ``kick``, ``kick_after_reset`` and ``framing`` runs pass on B1
       and fail on A0's RTL
     - B1 with the seeded mask set by the ungated ``orbit_we``; B1 with the
       kick flag loaded from any header with the first-of-turn bit
   * - ``make check-bench-pace``
     - the ``freeze`` run in the simulator, with its readback pace checks
     - readback entries written whatever the FIFO's count; written only
       while the FIFO holds at most one entry
   * - ``make check-xprop``
     - the RTL and the synthesized netlist from unknown values: ``out_valid``
       and every register read known after reset
     - ``out_valid`` without its reset
   * - ``make check-floorplan``
     - utilization by the plan's definition, keep-out, pin sides, macro
       arrangement, spare groups and the reach to each spare cell type,
       chains, every clock gate's test enable on ``scan_en``, routing layers
     - a macro turned; the channel groups' and2_2 cells moved away
       (``make check-spares-fails``); one SRAM port gate's test enable tied
       low (``make check-gates-fails``)
   * - ``make check-route`` (CI)
     - the route stage's own verdicts: unmatched constraints, unconstrained
       endpoints, macros, supplies, unrouted nets, router violations and
       negative slack, unless listed open
     - r31's routed database with a macro moved, one unplaced, a supply pin
       cut, a net's wire removed, a router marker and a broken SDC (run by
       hand, not kept as a target)
   * - ``make check-layout``, ``make check-b1-layout``
     - placement, supplies, unrouted nets, unmatched constraints,
       unconstrained endpoints, router DRC, limits and negative slack, unless
       listed open, on A0's and on B1's routed layout
     - a layout with an unplaced macro and unrouted nets
   * - ``make check-equivalence``, ``make check-equivalence-route`` (CI)
     - the final netlist, and in CI the route stage's, proved equal to the
       RTL with scan held off
     - one gate swapped
   * - ``make check-equivalence-b1``
     - B1's routed netlist proved equal to B1's patched RTL
     - one gate swapped
   * - ``make check-xor``
     - B1's GDS against A0's, every layer through li1 by the kit's layer
       map, empty
     - A0 with one cell moved by one site
   * - ``make spare-map``
     - every row within reach of a spare group, and the spare cells that B1
       uses, in ``doc/spare_map.rst``
     - a reach of 1 um
   * - ``make b1-trial-fails``
     - B1's ECO trial wiring on A0's database undoes a clean trial
     - a pin left on a trial net; an A0 folder without its extraction
   * - ``make check-handoff-sdc``, ``make check-handoff-sdc-b1``
     - each mode's hand-off constraints at each corner load alone and give
       the project constraints' port, group and design slacks within 1 ps
     - an input delay 0.1 ns late; the sign-off budget script sourced; an output
       hold delay dropped (``make check-handoff-sdc-fails``)
   * - ``make check-abstract``, ``make check-abstract-b1``
     - each revision's abstract against its GDS: no pin or obstruction in the
       PLL corner on any layer, the outline without it as OVERLAP (last in
       OBS), li1 to met4 closed but for a gap of the layer's spacing round
       each pin, met5 obstructed by the drawn grid alone, every drawn shape
       obstructed or a pin, every line understood; B1's equal to A0's
     - every layer closed over the whole block; a met2 obstruction and a pin
       in the corner; met3 left open; an unknown line
       (``make check-abstract-fails``)
   * - ``make channel-study``
     - pins, passing nets, tracks and cells by floorplan region of a routed
       layout, every region and section present
     - a field with one macro removed (``make channel-study-fails``)
   * - ``make check-clock``
     - insertion and skew of both clocks at ss and ff, gated and free
       branches and SRAM clock pins, against the specification's targets
     - the deepest leaf buffer fed from the root buffer
