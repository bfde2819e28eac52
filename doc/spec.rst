=====================================
Helmsdale-HTP core: specification
=====================================

The Helmsdale-HTP core (``htp_core``) is the digital part of a hadron-ring
head-tail monitor. A converter die samples the sum and difference outputs of a
stripline pickup at 4 GS/s and forwards a window of 64 samples per channel
around each selected bunch. The core cuts each window into 32 two-sample
slices, measures the vertical position of every slice as difference over sum,
removes that slice's turn-averaged position, and sends the result to the
readout serializer. It also records four tracked bunches over the last 64
turns for readback after a trigger.

The core is one flat hardened block in sky130hd with twelve
``sky130_sram_2kbyte_1rw1r_32x512_8`` macros. It runs on a 100 MHz core clock
and hands its output to the serializer on an asynchronous 125 MHz link clock.
It is taped out as revision A0 and respun metal-only as revision B1.

Ports, word formats, the register map and the outcome of every collision are
given in the Helmsdale-HTP interface document. This document describes how the
core works and gives the derivations behind its sizes.

Data flow
=========

Samples flow west to east through six units. A window arrives as 16
consecutive beats of four samples per channel, and every unit accepts one beat
per cycle, so no unit ever stalls.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Function
     - Latency (cycles)
   * - framer
     - ``htp_framer``
     - input register, window delimiting, configuration decode, pedestal
       subtraction, window header
     - 3
   * - equalizer
     - ``htp_equalizer``
     - polyphase FIR of ``TAPS`` taps per channel
     - 5
   * - normalizer
     - ``htp_normalizer``
     - slice sums and threshold, two ``htp_divider`` pipelines
     - 1 + 17
   * - orbit unit
     - ``htp_orbit``
     - subtracts and updates each slice's average (four SRAMs)
     - 2
   * - turn buffer
     - ``htp_turn_buffer``
     - records four tracked bunches over 64 turns, readback (eight SRAMs)
     - 1, beside the output path
   * - packet unit
     - ``htp_packet``
     - configuration registers, output framing, ``htp_async_fifo`` to the
       link clock
     - 1 + crossing

Beside the samples, every unit passes on a control bus with the beat's valid
bit, its index in the window, a 5-bit window number, the window header and a
few markers. The header is a snapshot taken when the window starts: bunch slot,
reserved header bits, the first-window-of-turn flag, turn number, whether and
where the turn buffer records the window, the orbit shift and a sequence count.
Each unit therefore works on the settings that stood at the window's start,
even when a configuration beat arrives while the window is still in the
pipeline. Settings that a unit needs late (the orbit shift) travel in the
header. Settings that are large (the taps, the threshold) are copied into the
unit's working registers when the window's first beat reaches it, and are only
used at that stage.

Framer
======

Windows
-------

A window is 16 consecutive valid beats, the first with the window-start bit set
and none of them a configuration beat. A window ends early when, before its
16th beat, a cycle without ``in_valid``, a configuration beat or a new
window-start beat arrives. Such a cut window is discarded whole: it produces no
output words and no orbit or turn-buffer writes. A window-start beat that cuts
a window starts the next window at once. A data beat outside a window is
dropped.

The framer knows a window's fate at most 17 cycles after its first beat, when
the 16th beat has been accepted. The first write that a window causes (word 0
of the orbit unit) comes at least 25 cycles after the first beat, so the
verdict is always final before any write. The framer keeps it in a 32-bit
vector indexed by window number: the bit is cleared when the window starts and
set when its 16th beat is accepted. The orbit unit, the turn buffer and the
packet unit commit a beat only while its window's bit is set. A window number
is reused only after 32 further window starts, which is later than the last
commit of the earlier window even when every window in between is cut after
one beat.

Pedestals
---------

Samples are 10-bit offset codes. The framer subtracts a programmable 10-bit
pedestal per channel, giving 11-bit signed samples (−1023 to +1023).

Turns, recording and freeze
---------------------------

The framer counts turns on ``turn_marker``. A window whose start beat is
sampled in the same cycle as the marker belongs to the new turn. The first
window that starts in each turn carries the first-window-of-turn flag; after
reset the turn number is 0 and the first window carries the flag.

The turn buffer records only while the framer's recording state is
*recording*. After reset it is *idle*. A write of the arm bit makes it
*recording* at once, from any state, and clears the record's valid bits in
order with the windows. ``freeze`` sampled high while recording sets *freeze
pending*, and the next turn marker then makes the state *frozen*, so the record
holds the last 64 complete turns. Only another arm write leaves *frozen*.
Readback requests and all other configuration writes leave the record
untouched.

A window is recorded when the state is *recording* at its start and its slot
matches an enabled entry of the track register; the lowest matching entry
gives the track number.

Markers in order
----------------

Four events travel down the control bus in order with the windows, so that
they act on exactly the windows that came before them: a new turn (with its
number, and whether it is recorded), arm, orbit clear, and a readback request.
For example, an orbit clear sent while a window is still in the pipeline
reaches the orbit unit after that window's last word, and the window after the
clear seeds its averages afresh.

Equalizer
=========

Per channel and window, let x[n], n = 0 to 63, be the pedestal-corrected
samples, with x[n] = 0 for n < 0. The equalizer computes

.. math::

   y[n] = \sum_{j=0}^{T-1} h[j] \, x[n-j]

where T = ``TAPS`` and h[j] are the 12-bit signed taps of the channel. Beat b
produces y[4b] to y[4b+3], so each channel needs 4T multiply-accumulates per
cycle: 64 for both channels at the planned 8 taps and 80 at the 10 that the
core is built with. Each output is rounded half
up and saturated to 16 bits, e[n] = sat16((y[n] + 32) >> 6) with an arithmetic
shift. A tap of 0x400 (1.0 in the taps' ten fraction bits) therefore gives
e[n] = 16 x[n]. No history crosses a window boundary.

The taps sit in shadow registers and are copied into the equalizer's working
registers, behind a clock gate, when a window's first beat enters the unit;
they are Booth-recoded on the way, so the multiplier stage starts at the
partial-product select. The multiply-accumulates take five register stages:
the samples and history; partial products with three levels of carry-save
compression; five more levels; the last level with the low half of the final
adder; and the high half with saturation. The rounding constant enters the
tree as one more row.

``TAPS`` is a parameter of 4 to 10 that sets the core's size. The plan named 8;
the core is built with 10, the largest accepted value, because the first
synthesis came out at half the planned size (design review R3-1).

Normalizer
==========

Slice s (0 to 31) takes samples 2s and 2s+1, so beat b gives slices 2b and
2b+1. The normalizer forms the 17-bit signed sums

.. math::

   \Sigma_s = e_\Sigma[2s] + e_\Sigma[2s+1], \qquad
   \Delta_s = e_\Delta[2s] + e_\Delta[2s+1]

A slice is valid when Σ is at least the threshold T, where T is the threshold
register with 0 read as 1, so Σ is always positive in a division. An invalid
slice gives the flag code 8000h. A valid slice gives the 16-bit signed fraction

.. math::

   P_s = \operatorname{sign}(\Delta_s) \left\lfloor \frac{|\Delta_s| \, 2^{15}}{\Sigma_s} \right\rfloor

saturated to ±7FFFh when the magnitude of Δ reaches Σ. A valid result is never
8000h, so the code is free to mark flagged slices all the way to the output.

Each of the two dividers takes one slice per cycle and produces one quotient
bit per stage, over 17 stages: the first registers the inputs, the second takes
magnitudes and detects saturation, fourteen non-restoring stages each add or
subtract the divisor according to the sign of the remainder, and the last
produces the final bit and selects between the quotient and its negation,
which is built in registers a stage behind the quotient. Every stage therefore
holds one 17-bit adder and no carry chain after it, well inside the 7.7 ns
budget; two bits per stage would need about 7.1 ns of cells alone.

Orbit unit
==========

The orbit unit keeps a 16-bit average A for every slot and slice, 128 x 32 in
all. Word w of a window (slices 2w and 2w+1) lives in macro w mod 4 at address
slot x 4 + w / 4, slice 2w in the low half. A 128-bit mask in flip-flops marks
the slots that hold averages. The mask is cleared by reset and by an orbit
clear.

The average of a word is read on port 1 two cycles before the word's positions
arrive, using the slot from the header, and captured in a flip-flop next to
the macro. With the slot's mask bit S sampled at word 0, the position P and the
stored average A, each slice is handled as follows.

.. list-table::
   :header-rows: 1

   * - Case
     - Output
     - New average
   * - P = 8000h (flagged)
     - 8000h
     - A if S, else 8000h
   * - S = 0, or A = 8000h
     - 0
     - P (the slice seeds)
   * - otherwise, d = P − A
     - d saturated to ±7FFFh
     - A + ((d + 2^(k−1)) >> k), with 2^(k−1) read as 0 for k = 0

The shift k (0 to 7) comes from the window's header. The update rounds half
up, so the average moves whenever d lies outside [−2^(k−1), 2^(k−1) − 1], and
stays put inside that dead zone. For k = 4 a slot seeded at 1000 whose position
stays at 1010 settles at 1003, and for k = 7 at 1000 (the step of 10 is inside
the dead zone of −64 to 63). The new average lies between A and P, so it is
never 8000h.

Every word of a window whose verdict bit is set is written back on port 0. A
single net, ``orbit_we``, enables the port-0 writes of all four macros and,
with word 0, sets the slot's mask bit. Revision B1 blocks this net for the
windows of a kick turn (see Revision B1). A word is written four cycles after
its average was read, so a window for the same slot that follows at once reads
the updated averages, twelve cycles later. A macro's two ports can be active in
one cycle, but then on words w and w + 4 of a slot, or on different slots, and
never on one address.

Nothing that the core sends depends on SRAM contents that were never written:
a slot whose mask bit is clear ignores the read data, and within a slot every
word is written by the window that sets the bit.

Turn buffer
===========

The record holds 4,096 words, indexed r = {track, turn[5:0], w}. A tracked
window's word w of turn t goes to macro {track, t[0]} at address {t[5:1], w},
on port 0. The words recorded are the ones sent on the output, after orbit
subtraction.

Each record (track, turn) has a valid bit. An arm clears all 256. A new turn
that is recorded clears its four bits, one per track. The 16th write of a
window sets its bit. A later window of the same slot in the same turn
overwrites the record.

A readback request names a first record index and a word count (up to 4,096).
The turn buffer streams the words in order from port 1, one per cycle while the
packet unit takes them. A word of a record whose valid bit is clear is replaced
by a status word that names the index, so a turn whose tracked window was cut,
or which was never recorded since the last arm, never reads back as old data.

A record is busy while its turn is the current turn and that turn is recorded
(after an arm the turn in progress counts as recorded), or while a window has
written its word 0 but not yet its word 15. The stream waits while the record
is busy only at the first word it reads of each record. Past that word it
never waits: each further word is data as long as the record has stayed valid
and not busy since that first word, and a status word from the first cycle in
which it was not. A new turn that clears a record in the
middle of its readback therefore turns the rest of it into status words, and a
record never reads back with data from two windows. Port 1 is not read for a
word of a busy record, so it never reads an address that port 0 writes in the
same cycle.

Packet unit
===========

The packet unit holds the configuration registers and builds the output. A
completed window gives one header word and 16 data words. Register reads and
the readback stream give readback and status words.

The output FIFO has 16 entries, each two words wide with a bit that marks the
second word valid. The core side writes a window's words in pairs: (header,
D0), (D1, D2) up to (D13, D14), and D15 with a readback word if one is ready,
else alone. The last data word therefore never waits for a later window. A
readback word may also take a whole entry in a cycle without window words, but
only while the write side counts at most two occupied entries. The link side
sends the first word of an entry and then the second, one word per link cycle.

Throughput and latency
======================

A window of 64 samples per channel takes 16 beats, and windows can arrive
back to back, which sustains 6.25 million windows per second against the 5.56
million that 128 slots at a 43.4 kHz revolution frequency need. The core side
writes nine FIFO entries per window, and the link carries 20 words in 160 ns
against 17 needed, so three link slots per window remain for readback.
Reading all 4,096 record words at one word per window slot takes 4,096
windows, about 32 full turns, or far less when windows leave gaps.

The window latency runs from the sampling of a window's last beat to its last
data word on ``out_data``. The limit is 40 core cycles.

.. list-table::
   :header-rows: 1

   * - Step
     - Core cycles
   * - input register, delimiting, pedestal
     - 3
   * - equalizer
     - 5
   * - slice sums and threshold
     - 1
   * - dividers, one quotient bit per stage
     - 17
   * - orbit subtraction
     - 2
   * - pairing and FIFO write
     - 1
   * - two synchronizer stages, read and output register at 8 ns
     - 4
   * - total planned
     - 33
   * - margin for FIFO occupancy and clock phase
     - 7

The workload run measures a worst latency of 32.0 core cycles and 16.0 core
cycles per window (sign-off run r07, on the RTL and both netlists).

The testbench measures the latency of every window and the core cycles per
window over a sustained run of back-to-back windows with readback running.

Memories
========

All twelve macros are ``sky130_sram_2kbyte_1rw1r_32x512_8`` (683.1 x 416.5 um)
behind the wrapper ``htp_sram_512x32``. Port 0 is read-write with its pins on
the bottom and left edges; port 1 is read-only with its pins on the top and
right edges. Read data appears after the falling edge, so it gets about half a
period to reach its capture flip-flop, which sits next to the macro with no
logic in front. The wrapper asserts in simulation that its two ports never
access one address in one cycle.

.. list-table::
   :header-rows: 1

   * - Instances
     - Contents
     - Port 0
     - Port 1
   * - ``u_orbit/u_ram0`` to ``u_ram3``
     - averages, word w of slot s at macro w mod 4, address 4s + w/4
     - write back
     - read ahead
   * - ``u_turn/u_ram0`` to ``u_ram7``
     - record, word w of track k, turn t at macro {k, t[0]}, address
       {t[5:1], w}
     - record write
     - readback

Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period, func
     - Period, shift
   * - ``core_clk``
     - port, from the PLL
     - 10.0 ns
     - 50 ns
   * - ``link_clk``
     - port, from the serializer
     - 8.0 ns
     - 50 ns

The clocks are asynchronous. The only data crossing is the output FIFO, with
Gray-coded pointers through two-stage ``htp_sync`` synchronizers, bounded by a
maximum delay of 8.0 ns without clock latency and with the hold check removed.
The reset levels also cross, each through an ``htp_sync``.

``rst_n`` is synchronous to ``core_clk``. The input register takes a beat
whenever ``in_valid`` is high and ``rst_n`` is sampled high at the same edge.
The rest of the core domain is reset by a register that samples ``rst_n``.
``link_rst_n`` is asynchronous and resets the link domain through an
``htp_reset_sync``, which asserts at once and releases after two link clock
edges.

Reset of the core domain alone
  Everything in flight is lost: the pipeline, the FIFO write side, the seeded
  mask, the record's valid bits and recording state, and the configuration
  registers, which return to their reset values. The link side sees the core
  reset through its synchronizer, holds ``out_valid`` low and empties its side
  of the FIFO. The first beat accepted is the one with ``in_valid`` high at the
  first rising edge at which ``rst_n`` is sampled high; a window that starts
  there is processed normally.

Reset of the link domain alone
  ``out_valid`` falls at once and the link side's pointers clear. The core side
  keeps processing windows and updating averages, sees the link reset through
  its synchronizer, holds its write pointer at 0 and drops every finished
  word, counting it in the status register. After the link reset ends (as seen
  in the core domain) the rest of the window in progress is dropped and
  counted, and it resumes with the next header, so the serializer never
  receives data words without their header. Readback words finished after that point are sent.

``rst_n`` must be low for at least four core cycles and ``link_rst_n`` for at
least four link cycles, so that each reset is seen across the crossing while
the other side's pointer is already at rest.

Modes
-----

In ``func`` both clocks run at speed with ``scan_en`` and ``test_mode`` at 0.
In ``shift`` both clocks run at 20 MHz with ``scan_en`` and ``test_mode`` at 1,
and both reset ports are held inactive. Every flip-flop except the first stage
of a synchronizer is a scan flop, in eight chains balanced within 10%, with a
lockup latch wherever a chain passes from one clock to the other. With
``test_mode`` at 1 every reset synchronizer passes its reset input straight
through, so shifted data never reaches an asynchronous clear. Clock gates are
``sky130_fd_sc_hd__sdlclkp`` behind ``htp_clock_gate``, one per unit enable,
with the test enable driven by ``scan_en``.

Clock trees
-----------

Both trees are built inside the block after placement. ``core_clk`` enters on
the north edge beside the keep-out and clocks 10,546 registers and the 24
SRAM clock pins. Its 24 clock gates (``sdlclkp``, one per unit enable) sit
between the root and 2,340 of the registers. The RTL after release 1.4 adds a
gate on each SRAM port (Power recovery), 48 gates in all. ``link_clk`` enters on the east
edge and clocks the 98 registers of the FIFO's read side and the output port
in the south-east corner.

From A0 of release 1.2 on (run r21), ``core_clk`` has a designed trunk
(``flow/clock_trunk.tcl``): a clkbuf_16 root beside the port in the north
channel; ribs of clkbuf_16 buffers, at most 1.2 mm apart, along the north
channel and every row channel; a spine down the first column channel, with a
buffer at every second row channel, that feeds the row ribs; and clkbuf_16
taps every 370 um along the ribs and every 250 um along the west strip.
Registers hang on the nearest tap. A clock gate moves to the middle of its
registers and becomes ``sdlclkp_4``. A gate whose registers lie in more than
one tap region drives a clkbuf_16 beside it, which feeds one region buffer in
each region; taps and region buffers stay clkbuf_16. Each gate then listens
on the trunk net, of any level but a tap's output, whose driver's output
comes earliest on placement estimates once 0.3 ns a millimetre is counted
for the wire to the gate, among the nets with a pin within 500 um of it, and
a feeder left without loads goes (from run r37 on). Before, a gate listened
on its tap's rib or on a feeder beside the tap, and a gate over several
regions kept synthesis's size: its far regions then came behind the gate, the
driver and the region buffer, 1.6 ns after the taps' inputs on the gated
RTL's placement, and set the balance's target 0.73 ns later than the taps'
latest (r34, r37). The tree builder grows a tree below each
tap, gate and region buffer, from clkbuf_16 and clkbuf_8 cells in clusters
of at most 30 sinks within 250 um, and gives ``link_clk`` a tree of its own
the same way. The SRAM clock pins are taken off before the trees are built
and then joined to the nearest ungated leaf net of their clock, and the
trees' nets get no non-default rule. With the port gates, the gate's clock
input is taken off instead, the gate is placed beside its SRAM pin, and after
the trees are built it becomes ``sdlclkp_4`` and joins the net two levels
above the nearest leaf net, within its tap's tree (one level above, at
synthesis's ``sdlclkp_1``, before run r37: there the 24 port gates were the
latest pins of the routed tree, and the ECO stage's balance can delay a
branch but not speed it up).

The 138 branches of ``core_clk`` (taps, gates and region buffers) are
balanced twice with delay cells ahead of them. The tree stage balances them
on estimates. The ECO stage balances them again in up to eight rounds (five
before run r37) on the routed layout (``flow/clock_balance.tcl``), each round routed and extracted as
sign-off extracts. A branch misses when its middle arrival lies more than
0.03 ns from the target at ss or 0.015 ns at ff (early), or when its latest
pin lies later than 5.45 ns at ss, 0.05 ns inside the insertion target. A
branch that misses gives its delay cells other kinds in place, each tried
and read in the session, where the row has room beside the cell; where that
does not reach, it gets one more delay cell, or loses the one next to its
input, or a larger size of its own cell or of the region driver or gate
ahead of it where the row has room, and the next round's extraction judges
the change. Where taking a late branch's last delay cell out would make it
early by more than it is late, the cell takes the kind whose delay comes
nearest to its own less the lateness instead, so that no branch swings
between two states a round apart. A branch with delay cells that comes
early by less than a cell keeps them when no kind that fits in place
reaches: a rule that gave its last cell a slower kind, whatever its width,
ended the same route at 0.430 ns of skew at ss and 0.191 ns at ff, against
0.235 and 0.173 ns without it (run r37), and was taken out. The rounds stop once the routed reading
lies 0.02 ns inside the insertion limits and 0.02 ns (ss) and 0.015 ns (ff)
inside the skew limits, the allowance that the final stage takes (it moved
the skew at ff by 12 ps in r37's trial; the allowance at ff was 0.01 ns
before). Each round's routing, like the route stage's, routes again every
net that its detailed route laid over three times its pins' half perimeter
and 1 mm longer (``flow/detours.tcl``; r37's second run ended its ECO stage
with 16 limit violations behind one such detour). The last
round makes only the changes of kind, whose reading holds. The target is the latest branch without delay cells, and at most
5.40 ns at ss, 0.10 ns inside the insertion target: a branch may miss it by
its aim of 0.06 ns, its pins spread by about 0.02 ns, and the final stage
moved the latest pin by 14 ps in run r20.

The targets are derived from the distance to the farthest registers. On
``core_clk`` these are the packet FIFO's in the south-east corner, 4.1 mm from
the port along the channels. A tree designed for that distance has eight
stages at the slow corner (the root, three trunk buffers up to 1.2 mm apart, a
tap or gate feeder, the gate and two leaf levels). A clkbuf_16 driving one
segment takes 0.5 to 0.6 ns at ss and a leaf level about 0.35 ns, which gives
4.2 ns on placement estimates, and the routed trunk adds about 1 ns. The fast
corner takes 0.4 of the slow corner's delay. Skew is the 0.3 ns that the
timing budget allows with gated branches. ``link_clk`` reaches its registers
within 1.25 mm through the root, one trunk buffer and two leaf levels.

.. list-table::
   :header-rows: 1

   * - Clock
     - Insertion, ss
     - Skew, ss
     - Insertion, ff
     - Skew, ff
   * - ``core_clk`` target
     - 5.5 ns
     - 0.30 ns
     - 2.3 ns
     - 0.15 ns
   * - ``core_clk`` in A0 of release 1.3 (r27)
     - 5.197 to 5.465 ns
     - 0.268 ns
     - 1.899 to 2.035 ns
     - 0.136 ns
   * - ``core_clk`` in A0 of release 1.2 (r21)
     - 5.226 to 5.469 ns
     - 0.243 ns
     - 1.900 to 2.016 ns
     - 0.115 ns
   * - ``core_clk``, stock tree of releases 1.0 and 1.1 (r13)
     - 6.31 to 6.80 ns
     - 0.486 ns
     - 2.28 to 2.45 ns
     - 0.169 ns
   * - ``link_clk`` target
     - 2.5 ns
     - 0.30 ns
     - 1.0 ns
     - 0.15 ns
   * - ``link_clk`` in A0 of release 1.3 (r27)
     - 1.737 to 1.871 ns
     - 0.134 ns
     - 0.648 to 0.693 ns
     - 0.046 ns
   * - ``link_clk`` in A0 of release 1.2 (r21)
     - 1.749 to 1.805 ns
     - 0.057 ns
     - 0.655 to 0.679 ns
     - 0.024 ns

Insertion is counted from the clock port to each clock pin and skew is the
spread of arrivals, both on the routed layout with sign-off's extraction of
the written DEF (``make check-clock``, which fails above any of these
targets). Up to r18 the check used the router's own extraction, which on a
routed layout of the trunk (r19) read the clock gates' region nets up to
0.28 ns earlier at ss than sign-off's extraction (0.13 ns on average over
138 branches), so the figures of r13 to r18 lean early by up to that much.
In A0 of releases 1.2 and 1.3 both clocks meet all eight targets (r21,
r27). The undamped balance of release 1.2 swung a strip tap between two
states a round apart on two trial placements with more spare groups, and
ended with 1.24 and 1.33 ns of skew at ss (the trials of runs r21 and r22).
The damped balance of release 1.3 converged on both placements it was run
on: in two rounds on release 1.2's placement (r23, trial A: 5.243 to 5.478
ns, 0.235 ns) and in four on release 1.3's, with its 32 added spare groups
(r23's trial B and r27: 5.200 to 5.471 ns and 0.271 ns on the ECO stage's
extraction, each round's spread 0.405, 0.369, 0.297, 0.261 and 0.271 ns).

The stock tree of releases 1.0 and 1.1 missed every ``core_clk`` target
(r13): the builder reached the equalizer's registers through sixteen buffer
levels, whose first eleven fanned out by 1.0 to 2.2 on average and took
4.7 ns of the 6.8 ns at ss, while the wires along the latest way took 0.4 ns,
and none of its own settings shortened that top (r16). A trunk of placed
buffers along the channels was tried on r13's floorplan (r14: 5.18 to
5.55 ns, 0.373 ns at ss); with the clock gates on their taps' trunk nets it
met both insertion targets but not skew (r18); with the balance rounds on
the routed extraction it met skew and missed the slow insertion target by
2 ps (r19, r20), which the late limit and the wider margin above mended.
``make clock-levels`` reports the tree level by level. Because the chip
balances its other ``core_clk`` sinks to the block's insertion, the
integration notes give the figures at both corners.

Floorplan
=========

The die is a 1.3:1 rectangle of 2,617.4 x 2,015.5 um (5.28 mm2). The sampling
PLL takes the north-west corner: 350 x 350 um with a 10 um halo, blocked for
cells, routing and power on every layer. Signals route on met1 to met4. The
power grid uses met1 rails, met4 vertical straps and met5 horizontal straps.

At 55% utilization of the area free of macros, halos and keep-out, the cell
area measured on the routed layout of run r07 (672,282 um2 without taps, fill
and decap) asks for a die of at most 5,085,000 um2, 2,569 x 1,979 um. Three
floorplans at that outline were placed and routed (runs r08 to r10). Each
reached 55% at placement, and none routed: the datapath needs more rows beside
the strip than that outline leaves, so the normalizer spread over the channels
and the north channel, and the wires between them overflowed the gap beside
the keep-out, the mouths of the row channels and a 26 um east channel (2,684
router violations left in r10). The die therefore keeps the outline of r07,
the smallest that has routed, and the 55% target and the die-area goal stay
open. The floorplan inside that outline keeps what the three attempts showed.

The twelve macros form a field of three columns by four rows in the north-east,
unrotated. The west column holds the orbit unit's macros, next to the
normalizer, and the other two hold the turn buffer's. Each macro has port 0
(read and write) on its left and bottom edges, and port 1 (read) on its top
edge (read data and clock) and right edge (address and select), with two
port 1 address pins on the bottom edge as well. The channels are sized from the
pins that face each other across them and from the congestion maps of runs
r07 to r10:

.. list-table::
   :header-rows: 1

   * - Channel
     - Width, macro edge to macro edge
     - What meets in it
   * - north, above the top row
     - 56.58 um
     - port 1 read data of the top row and its capture flops
   * - between rows
     - 59.56 um
     - port 1 read data of the row below, port 0 pins of the row above, the
       orbit and turn buffer pipeline registers of both rows
   * - orbit column to first turn buffer column
     - 48 um
     - the orbit macros' port 1 address (16 pins a macro) and the turn buffer
       macros' port 0 address and controls
   * - between the turn buffer columns
     - 60 um
     - as the first, plus the read data of all eight turn buffer macros on
       its way to the readback multiplexer, the congested stretch of every run
   * - east, along the core edge
     - 40 um
     - port 1 address and select of the east column, and the wires that run
       past the field to the packet unit (166 nets at the second row in r10)

The row pitch is 476.1 um, the smallest multiple of 6.9 um that leaves a 59 um
row channel, because macro tops 0.8 um above a 6.9 um grid line let the router
reach their top-edge pins. Every channel keeps at least 14 um of rows between
the halos, so that every row gets taps. The rows of the row channels are open
to the placer, so that each macro's address, write-data and pipeline registers
sit beside its pins. Each macro's 32 read-capture flops are held in a band of
16 um above its top edge by a placement region of their own, because read data
comes after the falling edge and has half a cycle to reach them (in the open
channels of r10 the placer had put most of them 200 um or more away). The
column channels keep soft blockages away from the port 1 pins, because the
wires between the columns need their tracks. The north channel over the orbit
column keeps a soft blockage above the capture band: logic placed there can
reach the strip only through the 44 um gap between the keep-out and the field,
which overflowed in runs r08 to r10.

The datapath takes the strip west of the field, below the keep-out, with the
framer at the input pins on the west edge, the equalizer east of it and the
normalizer against the orbit column. The packet unit takes the band below the
two turn buffer columns, next to the output pins on the east edge, as a
placement region, so that its FIFO and output registers stay together and the
equalizer does not spill into the band. A 24 um lane along the top of the band
stays outside the region for clock and repair buffers.

.. list-table::
   :header-rows: 1

   * - Item
     - Size
   * - die
     - 2,617.4 x 2,015.5 um, 5,275,422 um2
   * - core
     - 2,606.4 x 2,004.6 um
   * - 12 macros with halos, 703.1 x 436.5 um each
     - 3.68 mm2
   * - keep-out, 360 x 360 um
     - 0.13 mm2
   * - free area
     - 1.42 mm2
   * - datapath strip west of the field
     - 398.5 um wide
   * - gap between the keep-out and the field's west halo
     - 44.0 um
   * - south band
     - 93.2 um tall

Utilization is defined over the area free of macros, their 10 um halos and the
keep-out, with the rows in the channels counted as free. It counts every
placed cell (the synthesized logic, the buffers that repair adds, spares and
taps) over the free area, which gives 47% on this outline. Sign-off's
utilization counts the whole core, so the project's own floorplan check
measures it by this definition, and reports the density of the strip, the
south band and each channel as well.

Study for the 55% outline
-------------------------

The outline that 55% asks for is the die of runs r08 to r10: 2,567.3 x
1,977.4 um (5,076,603 um2), a core of 2,556.3 x 1,966.5 um, 48.4 um narrower
and 36.6 um lower than release 1.2's. Its free area is 1,214,200 um2, and
release 1.2's placed cells and taps (669,314 um2, run r21) fill 55.1% of it.
The three earlier attempts kept the channels of release 1.2 and took the
193,600 um2 from the strip, the gap beside the keep-out, the east channel and
the row channels, where the wires needed room. This study starts from where
the wires go.

What the field's edges need
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each macro's connected signal pins, by edge (``wmask0`` is tied high, and
``dout0`` is unused):

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Where they lie
   * - bottom
     - 40: ``din0`` 32, ``addr0`` 2, ``wmask0`` 4, ``addr1`` 2
     - 80 to 617 um from the left corner, met4
   * - top
     - 35: ``dout1`` 32, ``addr1`` 2, ``clk1``
     - 144 to 654 um, met4
   * - left
     - 10: ``addr0`` 7, ``csb0``, ``web0``, ``clk0``
     - 40 to 185 um above the bottom corner, met3
   * - right
     - 6: ``addr1`` 5, ``csb1``
     - 68 to 396 um, met3

Every macro blocks met1 to met4 over its whole area. The pin-rich edges are the
top and bottom ones, so every row channel, the north channel and the south
band stay; the left and right edges have 16 pins a macro between them, and the
column channels and the east channel carry mostly wires that pass.

Release 1.2's routed layout, measured by ``make channel-study``
(``flow/channel_study.tcl``) on the build of run r22. Tracks are those of the
channel's preferred vertical or horizontal layers that cross a cut through its
middle (between the halos), less the power grid's; nets are those that cross
the same cut:

.. list-table::
   :header-rows: 1

   * - Region
     - Facing pins
     - Free tracks at the cut
     - Nets across the cut
     - What passes along
     - Cells and taps / rows
   * - strip, 398.5 um
     - 33 (orbit left edges)
     - met2 866, met4 377
     - 441
     - the datapath's own wires
     - 405,677 / 656,726 um2, 61.8%: equalizer 302k, normalizer 15k,
       framer 9k
   * - gap, 44.0 um
     - 7
     - met2 95, met4 42
     - 52
     - normalizer wires to the north channel
     - 72.8%
   * - north channel, 46.6 um between halos
     - 105 (three top edges)
     - met1 102, met3 68
     - 59
     - divider wires from the gap
     - 37.1%, of which normalizer 26k
   * - row channels 1 to 3, 39.6 um
     - 225 each (three bottom and three top edges)
     - met1 86, met3 58
     - 81, 104, 77
     - turn buffer write and stream buses, orbit output word to the packet
       unit (22 nets in row channel 3), divider outputs to the orbit macros
     - 46.0, 42.7, 46.3%; normalizer 10k and 9k in rows 1 and 3
   * - column channel 1, 28.3 um
     - 24 + 40
     - met2 61, met4 27
     - 56 to 84
     - orbit logic of row 2, the orbit write data (17)
     - 18.7%
   * - column channel 2, 40.3 um
     - 24 + 40
     - met2 87, met4 38
     - 58 to 134
     - turn buffer logic (35) and write data (31), readback read data
     - 14.5%
   * - east channel, 30.0 um
     - 24
     - met2 65, met4 29
     - 10 to 81
     - turn buffer logic (20), ``record_valid`` (11)
     - 17.8%
   * - south band, 93.2 um
     - 120 (three bottom edges)
     - met1 205, met3 137
     - 126
     - packet unit's own wires
     - 56.9%: packet 51k, equalizer 33k, normalizer 10k

Three things follow. The channels that carry the most wires are the column
channels, not for their pins but for the turn buffer's buses and its readback:
the 256 read-capture outputs of the turn buffer meet in a multiplexer whose
first gates pair macros of one column (``u_ram0`` with ``u_ram1``, ``u_ram2``
with ``u_ram3``), so that read data run from row to row; its 616 cells and
buffers spread over every channel, and column channel 2 at the second row is
the only place in the layout where the wires come near the tracks (134
against 125). The normalizer, which has no room left in the strip, spills
into the gap, the north channel and row channels 1 and 3 (45k), and its
wires then cross the gap and the row channels' mouths, which is what
overflowed in runs r08 to r10. And the south band's density comes from the
equalizer's spill as much as from the packet unit.

Plan
~~~~

The width to give up comes from the column channels, whose rows are 12 to 19%
full, and it goes to the strip and the gap; the height comes from the north
channel and the south band. The plan below is the one that was run first; a
reading of the study's first draft (design review, findings R6-1 to R6-9)
changed it as those findings say.

- Both column channels close to the halos (20.24 um from macro to macro, no
  rows). Their 16 pins a macro (the orbit's read address on the right edges,
  the turn buffer's write address and controls on the left edges) are
  reached through the two halos, 20 um of met2 and met4, about 43 met2 and 17
  met4 tracks after the straps. The logic that sat in them (18,200 um2 at
  placement in release 1.2) moves to the row channels and the east channel.
  Rows under 14 um would get no taps, and no spare group fits them (R6-1,
  R6-2).
- The east channel keeps 40 um (30 um of rows): the turn buffer's logic and
  its buses that run past the field, the clock trunk's spine, and the 6
  right-edge pins a macro. It lies beside the packet unit and the output
  pins, so the traffic that runs down the field ends where it is used
  (R6-3).
- Row channels keep 59.56 um (row pitch 476.1 um), the north channel drops
  to 36.48 um (26.48 um between the halo and the core edge: the 16 um capture
  band, then the clock trunk's north rib above it), and the south band to
  72.52 um. The field's west halo then stands 416.4 um from the core edge,
  and the gap beside the keep-out widens from 44.0 to 61.9 um.
- The packet unit keeps its region in the south band below the turn buffer
  columns, next to the east output pins.
- The readback multiplexer stays as frozen. Pairing the macros of a row in
  the RTL would move about 17 of the 134 nets at column channel 2's worst
  cut, synthesis and the placer decide where its gates go, and the change
  would bring equivalent mutants (R6-7).
- Macros stay unmirrored. Mirroring rows 1 and 3 would put two port 0 edges,
  fed from one write bus, in row channels 1 and 3 and two capture bands in
  row channel 2; it is the third attempt below, for the case where the row
  channels are the limit.

Density budget at placement (cells and taps over rows, as the floorplan
check measures them), from release 1.2's placement (669,314 um2, run r21) and
the channel report's split by unit. The regions do not overlap: the strip
runs from the core's south edge to the keep-out, with the gap; the south
band lies east of the strip.

.. list-table::
   :header-rows: 1

   * - Region
     - Rows, um2
     - Cells and taps, um2
     - Density
     - Routed at
   * - strip, 416.4 um wide, and the gap
     - 693,100
     - 431,000: release 1.2's strip (392,000) and the normalizer that
       spilled into the north and row channels (about 40,000)
     - 62.2%
     - 66.7% (r07), 59.6% (r11)
   * - south band east of the strip, 72.52 um
     - 155,200
     - 100,000: release 1.2's south band less its south-west corner
     - 64.4%
     - 62.4% (r10, which failed elsewhere), 49.3% (r11)
   * - north channel, 26.48 um of rows
     - 56,400
     - 13,000: the top row's capture flops and the orbit and turn buffer
       logic of that row
     - 23%
     - 35.8% (r11)
   * - row channels, 3 x 39.56 um of rows
     - 252,600
     - 110,000: release 1.2's less the normalizer, with the column channels'
       logic
     - 43.5%
     - 40.0 to 42.9% (r11)
   * - east channel, 30 um of rows
     - 52,400
     - 15,300
     - 29%
     - 17.0% (r11)
   * - total
     - 1,209,700
     - 669,300
     - 55.3%
     -

The strip stays between r11's and r07's densities, the row channels at
r11's; the south band rises most, and the north channel keeps room. The
figure that decides the attempt is read from its placement.

Tracks, counted from the pitches and the power grid, not measured: the
column channels' halos give about 43 met2 and 17 met4 tracks each, the east
channel about 87 met2 and 39 met4; release 1.2 ran 56 to 84 nets down column
channel 1, 58 to 134 down column channel 2 and 10 to 81 down the east
channel, counted between the halos, about 280 at the worst row against about
246 tracks. The placer has to move part of that traffic into the row
channels' logic and the strip's east edge; the global route shows whether it
does.

Other checks of the plan:

- Orbit and turn buffer half-cycle read: each capture band keeps 16 um,
  10 to 26 um above its macro's top edge, as in release 1.2 (2.835 ns of
  slack at worst there, ``u_orbit.u_ram3``).
- Clock trunk: the spine takes the widest of the column and east channels,
  the east channel here; the north rib runs above the top row's capture
  band, and the row ribs along the row channels' middles, above the bands.
- Taps and spares: no rows are left under 14 um between halos.

Attempts
~~~~~~~~

Each attempt was planned from what the one before showed, judged at
placement and global route (overflow by layer and where, WNS and TNS at ss,
each region's density against the budget), and would have gone on to
detailed routing only without an overflow hotspot and with setup within 5%
of the period.

.. list-table::
   :header-rows: 1

   * - Run
     - Plan
     - Placement
     - Global route
   * - r24
     - the plan above: both seams closed, the vertical traffic on a 40 um
       east channel
     - 55.3%, strip 63.8%, every region within two points of the budget;
       +0.258 ns at ss after the tree
     - 9% of the die over capacity, 13,014 gcell edges short; wires over
       the turn buffer's macros along the middle seam; −0.672 ns
   * - r25
     - the orbit seam closed, the middle seam at 64.4 um, no east channel
     - 55.1%, strip 65.5%; +0.200 ns after the tree
     - 7% over, 4,856 edges short, at the closed orbit seam over the lower
       two rows; −0.275 ns; detailed routing stopped at its fourth pass
       with 4,185 violations
   * - r26
     - r25 with the orbit unit's write and output registers in a band
       along the strip's east edge, so that its buses run down the strip
     - 56.0%, strip 66.4%; −3.440 ns after the tree
     - 14% over, 15,923 edges short, at the row channels' west mouths and
       still over the orbit and first turn buffer columns; −3.328 ns

None routed. What limits the outline is the field's vertical traffic: the
orbit unit's and the turn buffer's write data each feed macros in all four
rows, and the orbit output word and the readback run from the field to the
south band, so each seam keeps about the width it has in release 1.2
(release 1.2 ran 56 to 84 nets down the orbit seam, counted between its
halos, where a closed seam has about 60 tracks, counted from the pitches). With both seams at release 1.2's widths the 48.4 um that the outline
takes can only come from the strip and the gap, which r08 to r10 showed too
narrow for the datapath. The die therefore stays at release 1.2's outline
(r07's), and the die-area goal and the 55% target stay open in
``signoff/pending`` with this study's figures. A smaller outline would need
fewer buses down the field: for example a write data register per macro row
(a cycle more on the write path), or the turn buffer's macros grouped by row
so that one write bus serves each row; both change the RTL beyond what this
study could give a reason for without a run of its own.

Field buses by macro row
------------------------

The study above ends where the RTL begins: the seams carry buses that feed
macros in several rows, or run from the field to the south band, and no
floorplan of the frozen RTL removes them. This study changes the field's
interfaces in a working copy so that no bus has to run down a seam, and tries
the change at the 55% outline in three runs (r28 to r30). None routed, so
the RTL and layout of release 1.3 stay; the working copy's changes are kept
with run r30 (``runs/r30_row_ports.patch``).

What crosses the seams in release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From the channel study of run r22 and the global routes of runs r24 and r25:

.. list-table::
   :header-rows: 1

   * - Bus
     - Nets
     - Why it runs down a seam
   * - orbit read data, captured above each macro's top edge, and the new
       averages written on the same macro's bottom edge
     - 32 + 32 a row
     - the orbit logic that uses both sits beside the column, so every word
       wraps round a 416.5 um macro
   * - orbit write data and address, broadcast to all four rows
     - 42
     - one register drives the bottom edges of four rows
   * - divider outputs to the orbit rows, orbit output word and control to the
       packet unit in the south band
     - 32 + 20 and more
     - the orbit logic spreads over the rows it serves
   * - turn buffer write data, address and selects, to all four rows
     - 49
     - one register drives the bottom edges of eight macros
   * - readback data of the eight turn buffer macros
     - 256
     - the multiplexer's first gates pair the macros of one column (rows 0
       and 1, rows 2 and 3)
   * - ``record_valid`` and the turn buffer's control logic
     - 11 and more
     - placed in the seams beside the macros they serve

Row ports
~~~~~~~~~

Every register that drives or takes a macro pin stands at the macro's row,
and the units' logic stays west of the field. Each bus between the two runs
up or down the strip's east part, where release 1.2 had 866 met2 and 377 met4
tracks at the strip's middle against 441 nets, and enters its row through the
west mouth of the row's channel. The seams close to the halos, 20.24 um from
macro to macro, and the east column stands at the core edge with its halo.
Row channel c (1 to 3, rows counted from the north) lies between macro rows
c − 1 and c, so it holds the write pins of row c − 1 and the read data of row
c; the north channel holds row 0's read data, and the south band row 3's
write pins.

Each path through a row register takes a cycle more:

.. list-table::
   :header-rows: 1

   * - Path
     - Cycle 1
     - Cycle 2
     - Cycle 3
     - Cycle 4
   * - read
     - request, in the unit
     - read register, at the row
     - macro read, data after the falling edge into the capture flop
     - return register, to the unit
   * - write
     - write stage, in the unit
     - write register, at the row; the macro stores at the falling edge
     -
     -

The orbit unit then requests its read four cycles before the positions
arrive (from the divider's sideband two stages earlier than in release 1.3),
and a word is written six cycles after its average was read at the macro. The
turn buffer's ports both reach the macros one cycle after the write stage and
the issue, so they meet there in the order of those stages, and the stream
needs four cycles from issue to the return register, which an eight-word
queue covers.

Changes weighed
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Change
     - Flip-flops more
     - Nets at a row channel's west mouth
     - Result
   * - a write register per row for each unit, and a read address register
       and return register per row for each unit (the turn buffer's after a
       2:1 multiplexer of the row's two macros)
     - 852, with four more queue words
     - about 178: orbit write 42, orbit read address 10, orbit read data 32,
       turn buffer write 43, its read address 11, its read data 32, clock,
       reset and scan about 8
     - run r28
   * - as above, with one read port per row shared by the two units: one
       address register and one return register behind a 3:1 multiplexer of
       the row's three capture flops, the stream waiting for the cycles in
       which the orbit unit reads its row
     - 702
     - about 137, with the same write buses and 12 to 21 for the read
       requests
     - runs r29 and r30, but it changes the stream's pace at the ports
       (design review R7-6)
   * - the orbit unit reading and writing on port 0 alone, so that no read
       data leave the top edge
     - about 180 for a write queue per macro
     - about 100 for the orbit unit
     - not run: reads and writes of one macro meet for some gap between
       windows, and windows cut after one beat can read macro 0 in every
       cycle, so a write queue per macro would need a bypass for a read of
       the address it holds
   * - the turn buffer's macros grouped by row, one write bus a row
     - none
     - the same 43 a row
     - the row write register gives the same; the record's layout across
       macros stays as frozen

At a mouth cut 59.56 um tall (halos included) a row channel has about 147
met1 and 87 met3 tracks, 179 after the global router's adjustments (0.3 and
0.1), which the first plan's 178 nets would fill; hence the shared read port.
Its wait has a cost at the ports that the study first missed: with a window
start in every cycle the orbit unit reads row 0 in every cycle, and a stream
of a record in row 0 then waits as long as the starts go on (design review
R7-6). The interface document promises that the stream does not wait past a
record's first word, so the shared read port could not be released without a
change of that document.

Tracks and density
~~~~~~~~~~~~~~~~~~

Counted from the pitches and the power grid (met1 0.34 um, met2 0.46, met3
0.68, met4 0.92; met1 rails in every row, met4 straps of 1.6 um every
27.6 um) and the router's adjustments (0.3 on met1, 0.2 on met2, 0.1 on met3
and met4), with the nets measured on r29's placement (design review R7-1 to
R7-5):

.. list-table::
   :header-rows: 1

   * - Place
     - Tracks, raw / after adjustment
     - Nets, shared read port
   * - a row channel's west mouth
     - met1 147, met3 87 / 179
     - 101, 152 and 141, with 20 to 30 of scan data and scan enable
   * - the south band's west end, 82.5 um with the halo
     - met1 188, met3 121 / about 240
     - 257, of which 99 are the packet unit's register reads into its queue
   * - each closed seam, 20.24 um
     - met2 44, met4 22 / 55
     - 18 of the macros' own pins at a row's bottom (3 of them run the whole
       seam to the top-edge address pins); with the units' logic in the
       channels, 126 to 250 more a row through the seams and the east edge
   * - the strip's horizontal cuts, 445.9 um
     - met2 about 930, met4 about 420 / 1,120
     - 685 to 933

Release 1.3's placed cells and taps (about 669,000 um2) with the row ports
(about 19,000 um2 with their scan flops) and 2,100 spares come to about
690,000 um2 over 1,218,100 um2 of free area, 56.7%. The plan needs the units'
logic in the strip, which then holds about 542,000 um2 over 717,000 um2 of
rows, 75%; the highest strip density that has routed is 66.7% (r07), and r25
and r26 failed at 65.5 and 66.4%. The row channels would then hold only
their capture flops, row registers, spares and taps, about 13%. Left to the
placer, the units' logic fills the channels instead (r29: strip 69.7%,
channels 25 to 29%), and its wires run down the seams again.

Timing and hazards
~~~~~~~~~~~~~~~~~~

The capture flops keep their 16 um band above each macro's top edge, so the
half-cycle read stays as in release 1.3 (+3.342 ns at worst on r29's
estimates, ``u_turn.u_ram4``), and the return register takes the capture flop
a full cycle later. On r29's placement after the clock tree the new paths had
+0.684 ns (return register to the orbit unit's first stage) to +5.018 ns (row
write register to port 0) at ss.

.. list-table::
   :header-rows: 1

   * - Hazard
     - Rule in the working copy
     - Where the testbench meets it
   * - port 0 and port 1 on one address in one cycle
     - orbit unit: at the macro a write comes six cycles after its read, so
       the two ports of one macro are active together only for word w + 12 of
       one window and word w of a window that starts 18 cycles after it, on
       other addresses; turn buffer: both ports one cycle later, so the busy
       window of the issue stage still covers port 0
     - the wrapper's assertion in every run; back-to-back windows and gaps of
       0 to 23 cycles in the isolated run; readback beside recording in the
       busy readback and freeze runs
   * - a window for the same slot that follows at once
     - the write lands ten cycles before the next read of its address
     - the average run (1,000 back-to-back windows of one slot)
   * - the orbit unit and the stream on one row's read port
     - the stream waits for a cycle in which the orbit unit does not read its
       row; the read port asserts that the two never meet
     - every run with a stream beside windows: with the wait removed, the
       workload, freeze and busy readback runs fail on readback words and the
       assertion fires; the unbounded wait of R7-6 is not reached
   * - the stream's flow control through four cycles of reads
     - an eight-word queue and a count of the claimed words, cleared by a new
       stream and by reset
     - the freeze run's long stream on an idle link, held to the exact pace
       (with a four-word queue it fails there, 410 errors); a read in the
       cycle after the stream's last word (busy readback run)
   * - an access in the first cycle after a reset
     - every row select is cleared by reset
     - the core reset run, with windows and a stream in flight
   * - revision B1's kick block and framing-error bit
     - ``orbit_we`` stays one net ahead of the four orbit write registers, so
       one AND gate still blocks every write of a kick turn
     - revision B1's kick, kick after reset and framing runs on the rebased
       patch

The working copy's RTL passed every run of the testbench and sign-off's lock,
design, bench, mutants and coverage groups, in both forms; the one survivor
of each mutant draw was the reset value of ``record_first``, which release
1.3 lists too (Helmsdale-HTP core: verification, Results).

Attempts with row ports
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Run
     - Plan
     - Placement and tree
     - Global route
   * - r28
     - a row port per unit and row, registers left to the placer
     - 57.4%, strip 64.4%; +0.298 ns at ss after the tree
     - 9% over, 12,375 edges short, peak 255% beside the orbit seam: the
       placer put row registers in the middle rows, where the nets that feed
       all four rows pull them
   * - r29
     - one read port per row shared by the two units, each row's write and
       read registers in a band along its channel; spares counted with the
       groups for reach by type (2,100 cells, 2.9%)
     - 56.7%, strip 69.7%; +0.491 ns after the tree
     - 12% over, 10,311 edges short, peak 282% at the same place: the
       stream's queue and the units' logic in the south band and the
       channels, their wires down the orbit seam
   * - r30
     - r29 with every row register, return registers included, in a region
       straddling its channel's west mouth, and the clock spine west of them
     - 56.7%, strip 66.0%; tree insertion 8.6 ns and −24.5 ns at ss after
       the tree
     - 32% over, 48,788 edges short: the regions took the strip's rows
       beside the mouths, and the logic and buffers that needed them spread
       along the channels

What limits the outline: at 2,567.3 x 1,977.4 um the field's channels must
hold about 35,000 um2 of the orbit unit's and the turn buffer's logic,
because the strip cannot take it below about 75%, and logic in the channels
puts its wires across the rows, through seams that a smaller outline closes.
The three kinds of attempt (a narrower strip, r08 to r10; closed seams, r24
to r26; field buses by row, r28 to r30) each moved the limit between those
two. The die therefore stays at release 1.2's outline, and the die-area goal
and the 55% target stay open in ``signoff/pending``. A further attempt would
need a smaller datapath or a different field (for example fewer, larger
macros), beyond what these runs give a reason for.

Power
-----

The met5 straps run east-west across the macros and join their met4 rings;
they are fed at both ends on the west and east edges, where the chip's ring
abuts. The static drop limit is 3% per rail, with 5 mW for each SRAM (60 mW
for twelve). The block's drop adds to the drop in the chip's grid up to the
ring, so the block takes half of the limit, 1.5%, and leaves the other half to
the chip. Sign-off's drop check holds the block to the whole 3%, which the
locked limits set; the run records compare its figure with the 1.5% share. Sign-off computes the drop at the typical corner, where 3% of
1.8 V is 54 mV; the layout's own estimate uses the slow corner's 1.60 V, where
it is 48 mV.

Power on the workload
~~~~~~~~~~~~~~~~~~~~~

Sign-off computes power at tt on the bench's workload run (35.2 us, 3,518
``core_clk`` cycles of back-to-back windows with record and register
readback), simulated on the final netlist with extracted parasitics, and adds
the 5 mW for each SRAM that the specification's limits give on top of what the
SRAM's Liberty states. Glitches are not counted. Release 1.4's A0 (run r32)
spends 218.8 mW:

.. list-table::
   :header-rows: 1

   * - Sign-off's figure
     - mW
   * - internal, switching, leakage (cells and the SRAMs' Liberty)
     - 118.04, 40.55, 0.21
   * - clock network, sequential, combinational
     - 23.82, 41.45, 27.00
   * - macros (the SRAMs' Liberty 66.53 and the limits' 60.00)
     - 126.53
   * - total
     - 218.81

``scripts/power_breakdown.py`` sums sign-off's table of instances
(``power/instances.tsv``) by kind of cell and by unit. It attributes an
unnamed cell to the unit whose named nets and cells it touches, so the unit
sums of logic are approximate; the kinds are exact.

.. list-table::
   :header-rows: 1

   * - Kind (r32)
     - Cells
     - mW
     - Share
   * - SRAMs, Liberty (the clock pins: 13.8 pJ a transition, selected or not)
     - 12
     - 66.53
     - 30.4%
   * - SRAMs, the limits' fixed 5 mW each
     - 12
     - 60.00
     - 27.4%
   * - clock tree buffers and their nets
     - 1,323
     - 22.95
     - 10.5%
   * - the balance's delay cells
     - 253
     - 0.80
     - 0.4%
   * - clock gates
     - 24
     - 0.07
     - 0.0%
   * - registers without a gate: equalizer, dividers, orbit, turn buffer,
       framer, packet, normalizer, FIFO
     - 8,089 (3,344, 2,512, 558, 684, 470, 349, 123, 49)
     - 39.20 (15.24, 13.11, 3.01, 2.78, 2.27, 1.94, 0.61, 0.24)
     - 17.9%
   * - registers behind a gate (FIFO, equalizer, others)
     - 2,340
     - 0.65
     - 0.3%
   * - the equalizer's filter trees
     - 27,312
     - 8.65
     - 4.0%
   * - the dividers' logic
     - 4,325
     - 5.07
     - 2.3%
   * - other logic: orbit, turn buffer, packet, framer, FIFO, normalizer
     - 12,640
     - 13.20
     - 6.0%
   * - spare cells
     - 2,508
     - 1.66
     - 0.8%
   * - fill, taps, decap and diodes
     - 105,036
     - 0.00
     - 0.0%

Each SRAM draws 5.52 mW from its two clock pins at every cycle, whether a
port is selected or not, since the Liberty gives the clock pins' energy
without regard to the chip selects.

The load duty of a register group is the share of its clock edges at which it
takes a new value. ``scripts/load_duty.py`` reads it from a value dump of the
workload run on the RTL (``make load-duty``), counting the edges of a gated
register's own clock. The datapath runs one beat a cycle on this workload, so
the free-running registers load at 0.77 on average (equalizer 0.81, dividers
0.78, orbit 0.61, framer 0.75). The ungated groups that load rarely hold 1,433
bits:

.. list-table::
   :header-rows: 1

   * - Group
     - Bits
     - Load duty
   * - second divider's side pipeline (window header half)
     - 425
     - 0.060
   * - turn buffer ``record_valid``
     - 256
     - 0.030
   * - turn buffer SRAMs' read capture flops
     - 256
     - 0 to 0.018
   * - packet unit readback queue
     - 130
     - 0.0004
   * - orbit unit ``seeded``
     - 128
     - 0.0026
   * - others (framer counters, turn buffer stream state, ``dropped``)
     - 238
     - 0.002 to 0.11

The SRAM ports are selected in these shares of the cycles:

.. list-table::
   :header-rows: 1

   * - Macros
     - Port 0 (writes)
     - Port 1 (reads)
   * - orbit unit, each of four
     - 0.2365
     - 0.2365
   * - turn buffer, each of eight
     - 0.0591
     - 0 to 0.0091

The existing gates open at 0.059 (taps, threshold, header), 0.033 (each FIFO
entry), 0.008 (turn buffer queue) and 0.004 (packet settings) of the cycles.

Power recovery
~~~~~~~~~~~~~~

Of release 1.4's 218.8 mW, 60 mW is the limits' fixed share of the twelve
SRAMs, which no change of the design reaches, and 66.5 mW is the SRAMs' clock
pins, which the design reaches only by stopping their clocks. The rest, 92.3
mW, is the cells: 23.8 mW in the clock tree, 41.5 mW in registers and 27.0 mW
in logic. The aim is 186.0 mW or less, 15% under release 1.3's 218.9 mW, so
the measures below must save 32.9 mW. Each is weighed on r32's breakdown and
the workload's load duties. A clock transition into an SRAM costs 13.8 pJ, so
each SRAM clock pin that runs every cycle costs 2.76 mW at 100 MHz.

.. list-table::
   :header-rows: 1

   * - Measure
     - What it reaches (r32)
     - Estimated saving
     - Cost
     - Chosen
   * - a clock gate on each SRAM port, opened by its select
     - 66.5 mW: ports selected in 0.24 (orbit) and 0.06 or less (turn
       buffer) of the cycles
     - 57.0 mW
     - 24 ``sdlclkp`` cells with one pin each, about 0.1 mW; each gate's
       delay in the SRAM's clock path
     - yes
   * - gates on the rarely loaded ungated groups (1,433 bits, 0.0004 to
       0.11 duty)
     - their clock pins and leaf share, about 5 uW a bit
     - 6 to 7 mW
     - up to ten new gates, each a trunk branch for the balance
     - no
   * - the equalizer's pipeline stopped between windows
     - its registers load at 0.81 and its trees toggle on every beat of the
       back-to-back workload
     - under 1 mW on this workload
     - the gate's enable on the first stage's timing
     - no
   * - fewer tree levels or gates higher up
     - 23.8 mW of clock tree, 0.8 mW of it the balance's delay cells
     - under 2 mW, unproven
     - a new trunk and balance for both revisions
     - no
   * - operands of the multipliers and dividers held without valid data
     - 8.7 and 5.1 mW of logic, with valid data in 0.8 to 0.95 of the cycles
     - under 1.5 mW
     - a hold multiplexer or enable on each operand
     - no
   * - repair's upsized cells made smaller on paths with slack
     - leakage 0.2 mW, and internal power of logic cells, mostly on paths
       that still bind
     - under 0.5 mW
     - an extra sizing round at the ECO stage
     - no

The port gates alone reach the aim with margin: 218.8 less 57.0 mW is about
162 mW, 26% under release 1.3. Sign-off measured 162.1 mW on the layout of
run r34, with the SRAMs' Liberty power down from 66.5 to 7.0 mW. The other
measures together would save under 10 mW, at the cost of new trunk branches
and timing on the busiest paths, so they are left for a later release.

Per macro, port 1's clock runs in the cycles that read and port 0's in the
cycles that write or read. The macro model keeps port 0's last select and
address while its clock stands, and would take a read of the last written
address as a collision with an unknown result: the turns run of the bench
failed on exactly that with a gate opened by writes alone. Port 0 therefore
runs at up to 0.47 of the cycles on the orbit macros and 0.07 on the turn
buffer's. With the duties above, the orbit macros save 4 x 2.76 x (0.53 +
0.76) = 14.3 mW and the turn buffer's 42.7 mW.

The gates stand beside their SRAM's clock pin and take their clock within
the register tree of the nearest tap, so that the gate's own delay takes the
place of the leaf buffers' and the SRAM stays clocked with the registers
around it: one level above the nearest leaf at synthesis's ``sdlclkp_1`` up
to run r34, two levels above it at ``sdlclkp_4`` from run r37 on (Clock
trees). As branches of the trunk (run r33, trial A) the 24 gates
and their delay cells made every routed branch 0.4 to 0.7 ns later.

The RTL with the port gates passes the bench, mutants and coverage, and its
routed netlist is proved equal to it, but its layout does not yet meet the
``core_clk`` insertion target at ss (run r33, trials B to D, and r34): the
changed netlist places the registers of some units' gates across several tap
regions, the farthest region's branch comes out 0.35 to 0.4 ns later than
the latest of release 1.4 on the routed extraction, and the ECO stage's
balance cannot take that back. Which gate it is depends on the placement
(the turn buffer's queue, the equalizer's taps, the packet FIFO). A copy of
each such gate in each of its regions brought the whole tree 0.5 ns earlier
than release 1.4's at the tree stage, but the equivalence check could not
prove the copies (run r35). With each gate on the earliest trunk net within
reach (Clock trees, run r37) the tree reaches them early without copies, and
the routed insertion met its target at ss (5.037 to 5.418 ns), but the ECO
stage's balance does not converge on that tree: its gated region branches
swing by 0.2 to 0.46 ns from round to round, and the target jumps when one
without delay cells drifts late; one of four routed balances met the skew
targets (r37). Release 2.0 waits for a balance that converges on this tree.

Spare cells
-----------

Spare cells are placed after global placement in mixed groups, at least 2% of
all instances. Each group holds two scan flip-flops clocked from the ungated
``core_clk`` tree and stitched into a chain, a tie cell, and one each of the
NAND, NOR, AND, OR, XOR, multiplexer, AOI, OAI and inverter cells with their
inputs tied low. A spare flop on a gated branch would miss events while its
gate is closed, and the tree cannot change in a metal-only respin.

Groups cover every placeable row, the channels between the macros included, as
densely as a 150 um grid would: no point of a row lies farther than 106 um
(half the grid's diagonal) from a group. Grid points that fall on a macro or
its halo are replaced by points on the middle lines of the channels, and
further groups are added beside any row point still out of reach, such as the
corners next to the keep-out. A type that a group holds once may stand at the
group's corner, and legalization spreads groups in narrow channels, so the
reach that counts is to the nearest cell of each type: the spare placer then
adds groups beside the row points that lie farther than the radius less a
group's half diagonal (89 um) from all groups. The floorplan check measures
the distance from every row point, taken every 5 um, to the nearest group's
centre and to the nearest spare cell of each type, and fails above 106.1 um;
``make check-spares-fails`` shows it failing with the channel groups' and2_2
cells moved away.

Timing budget
=============

At the slow corner (ss, 1.60 V, 100 C) a core path has 10.0 ns less 0.3 ns of
uncertainty, 1.15 ns of scan flip-flop clock-to-output and setup
(``sdfxtp_1``), about 0.3 ns of clock skew with gated branches, and 5% derate
on the rest:

.. math::

   (10.0 - 0.3 - 1.15 - 0.3) \times 0.95 \approx 7.8 \text{ ns}

Every stage is designed against 7.7 ns of logic and wire. The SRAMs have only a
typical view and take a 10% derate. The read data's half-cycle path to its
capture flop is timed with that view, so its slack at the slow corner is an
estimate: a macro that is slower at ss than 1.1 times its typical delay would
eat into the half period. Port budgets are 5.0 ns on the sample
inputs, 4.0 ns on reset, turn marker and freeze, and 3.5 ns on the outputs.
Placed timing at the slow corner, with scan flops, clock gates, derates and
uncertainty in, must come within 5% of the period before routing starts.

Revision B1
===========

A0 tapes out first. B1 adds two functions with spare cells and metal only. No
base cell is added, moved, resized or removed, and the clock tree stays as
built.

1. A turn whose first window carries the kick bit writes no orbit average and
   seeds no slot, which keeps injection oscillations out of the stored orbit.
   The first window start of the turn decides, even if that window is then
   cut, and the decision travels with the turn's windows. A kick turn's last
   window therefore writes nothing even when it reaches the orbit unit after
   the next turn marker, while the next turn's windows write.
2. A sticky framing-error bit, STATUS bit 19, is set when a window is cut
   short (by a cycle without a beat, a configuration beat or a new window
   start) or a data beat directly follows a window's 16th beat, and is cleared
   by any configuration write. When a configuration write cuts a window,
   setting wins, and a STATUS read that cuts a window already shows the bit.
   Its reset value is 0.

A0 prepares both: it registers the header's reserved bits and echoes them in
the output header, carries the first-window-of-turn flag and the turn with
every window to the orbit unit, keeps the framer's window flag, input register
and beat index, keeps the single ``orbit_we`` net, and reserves bit 19 of the
status register. The framer's registered cut pulse has no load in A0, so
synthesis removed it, and B1 forms the cut again from the window flag and the
input register.

B1 builds its two flops and 23 gates from the spare groups, whose two flops
each sit on an ungated ``core_clk`` leaf, and twelve more spare and2 cells
buffer its long new nets, the first behind a spare flop at the flop (run
r22). The ECO stage places each new register
beside the A0 nets that its next state reads, each cell that drives A0 loads
beside those loads and each gate between the two beside both, then moves
spares by A0's routed timing (``flow/eco_b1.tcl``): it reads A0's
extraction, wires each candidate spare in trial with its buffer chain, times
the changed nets on estimates and every other net on A0's parasitics, and
keeps the choice with the best setup at the change's pins and at the A0
loads and drivers it touches, registers first, then the other cells by least
slack. An estimate of slack from wire length and gate delays, which it
replaced, ranked the choices wrongly on an A0 with more spare groups (r23).
On r20's A0 the spare choice by wire length alone left the framing-error
flop 1,000 um from its set logic and B1 0.808 ns short at ss. The kick flop
(``u_orbit.kick_turn``) is loaded from the header's kick bit when the first
beat of a turn's first window is in the orbit unit's first stage, at the same
edge as ``orbit_we`` for that beat. One AND gate then blocks ``orbit_we``
ahead of the macros' port-0 write enables and the seeded mask alike (design
review DR-10). The port-0 selects, which also open the macros' port-0 clock
gates, keep ``orbit_we``: a kick turn's write cycles then read port 0, and
the gates' enable paths take no spare gate, where the gated select missed
setup by 0.173 ns at ss through the spares (r34). The flag is loaded in order with the
windows, so a kick turn's last window still finds it set, and the next turn's
first window loads its own. Only a window's first beat loads it, so a readback
marker, which travels in the same header field, never does. The flop has no
reset. After a core reset the first window start is that of turn 0, and it
loads the flop before the window's first write.

The framing-error flop (``u_packet.framing_error``) takes its set and clear
from the beat in the framer's input register, one edge before the packet unit
decodes a read of that beat. A data beat is an error when the previous beat's
index, one stage on, is 15: that beat was a 16th beat, or a gap took its place
and set the bit already. Eight gates on the read value's bit 19 select the
flop at address 0x06, where A0 reads 0, and keep every other register's bit
19 as in A0.

RTL freeze
==========

The RTL is frozen at commit b78f9cc (TAPS 10). Synthesis of that RTL measures
42,902 cells and 0.47 mm2 of standard cells (0.52 mm2 once the flops are scan
flops), and the routed layout of run r04 holds 670,170 um2 of cells without
fill, decap and taps, and that of run r07 672,282 um2. The outline was frozen
at 2,617.4 x 2,015.5 um, a die area of 5,275,400 um2. At 55% of the area free
of macros, halos and keep-out, r07's cell area asks for a die of at most
5,085,000 um2, which the specification's limits carry as a goal. The three
floorplans at that outline did not route (see Floorplan), so the outline
stays as frozen and the goal is listed as open. From here on an RTL change
needs a reason from a report, a review or a failing test, and its commit names
that reason.

Changes after the freeze:

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
   * - a clock gate on each port of each SRAM (``htp_sram_512x32``:
       ``u_write_gate`` opened by a write or a read, ``u_read_gate`` by a
       read), with ``scan_en`` into each wrapper
     - release 1.4's power breakdown (run r32): the SRAMs' clock pins draw
       66.5 mW of the 218.8 mW on the workload, 5.52 mW a macro whether a
       port is selected or not, while the ports are selected in 0.24 (orbit)
       and 0.06 or less (turn buffer) of the cycles (Power recovery)
