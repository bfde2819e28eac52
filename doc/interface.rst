=====================================
Helmsdale-HTP core: interface
=====================================

This document gives everything that can be seen at the ports of ``htp_core``:
the pins, the input beat and configuration words, the register map, the output
words, and the outcome wherever two requests meet on one address or resource.
It is written to verify from. How the core computes its results is in the
Helmsdale-HTP specification.

Ports
=====

Both data interfaces are valid-only. Nothing can push back on the converter die
or on the serializer, so the core keeps up with every beat it accepts, and the
serializer must take every word that the core sends.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     - north, east of the keep-out
     - core clock, 100 MHz
   * - ``rst_n``
     - in
     - 1
     - core_clk
     - south
     - synchronous reset of the core domain, active low
   * - ``turn_marker``
     - in
     - 1
     - core_clk
     - south
     - one cycle high at the start of each turn
   * - ``freeze``
     - in
     - 1
     - core_clk
     - south
     - trigger: stop recording at the end of the current turn
   * - ``in_valid``
     - in
     - 1
     - core_clk
     - west
     - ``in_data`` holds a beat
   * - ``in_data``
     - in
     - 96
     - core_clk
     - west
     - input beat
   * - ``link_clk``
     - in
     - 1
     -
     - east
     - link clock, 125 MHz, asynchronous to the core
   * - ``link_rst_n``
     - in
     - 1
     - asynchronous
     - east
     - reset of the link domain, active low
   * - ``out_valid``
     - out
     - 1
     - link_clk
     - east
     - ``out_data`` holds a word
   * - ``out_data``
     - out
     - 34
     - link_clk
     - east
     - output word
   * - ``scan_en``
     - in
     - 1
     - shift
     - south
     - scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     - shift
     - south
     - test mode, 0 in functional mode
   * - ``scan_in``
     - in
     - 8
     - shift
     - south
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - shift
     - south
     - scan chain outputs

Input timing budgets are 5.0 ns after ``core_clk`` on ``in_valid`` and
``in_data``, and 4.0 ns on ``rst_n``, ``turn_marker`` and ``freeze``. Outputs
are valid 3.5 ns before the next ``link_clk`` edge. The crossing and
``link_rst_n`` are bounded at 8.0 ns.

Input beat
==========

A beat is taken at every rising ``core_clk`` edge at which ``in_valid`` and
``rst_n`` are both high. Header fields are read only on a window-start beat.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 39:0
     - sum samples s0 to s3, 10-bit offset codes, s0 in bits 9:0 and first in
       time
   * - 79:40
     - difference samples d0 to d3, same order, d0 in bits 49:40
   * - 80
     - window start
   * - 87:81
     - bunch slot, 0 to 127
   * - 88
     - configuration beat
   * - 95:89
     - header reserved bits; bit 89 is the kick bit of revision B1

A window is 16 consecutive beats, the first with window start set and none a
configuration beat. It ends early, and is discarded whole, when a cycle without
a beat, a configuration beat or a new window start comes before its 16th beat.
A window start that cuts a window begins a new window. A beat without window
start outside a window is dropped.

Configuration beat
------------------

With bit 88 set, the beat carries a configuration word. Bit 80 is then
ignored, so a configuration beat never starts a window. Configuration beats
are meant for the gaps between windows; one that arrives inside a window still
takes effect, and cuts the window.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31:0
     - write data
   * - 39:32
     - register address
   * - 40
     - 0: write, 1: read request
   * - 87:41, 95:89
     - ignored

A write takes effect for every window that starts after the configuration
beat, including one that starts in the very next cycle, and for none that
started before it.

Registers
=========

Bits outside the listed fields are ignored on write and read as 0. Addresses
not listed ignore writes and read as 0. All registers return to their reset
values when the core domain is reset.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
     - Reset
   * - 0x00
     - CONTROL
     - W
     - bit 0 ARM: restart recording, clear the record's valid bits; bit 1
       ORBIT_CLEAR: forget all averages; bit 2 CLEAR_DROPPED: clear
       STATUS.dropped. Each acts on a write of 1. Reads 0.
     - 0
   * - 0x01
     - PEDESTAL
     - RW
     - 9:0 sum pedestal, 25:16 difference pedestal
     - 0x0200_0200
   * - 0x02
     - THRESHOLD
     - RW
     - 15:0 minimum slice sum; 0 acts as 1
     - 0x0000_0040
   * - 0x03
     - ORBIT_SHIFT
     - RW
     - 2:0 shift k of the average update
     - 0x0000_0003
   * - 0x04
     - TRACK
     - RW
     - byte i (i = 0 to 3): bit 7 enable, bits 6:0 slot of tracked bunch i
     - 0
   * - 0x05
     - READBACK
     - RW
     - 11:0 first record index, 24:12 word count (0 to 4,096); a write starts
       a record readback
     - 0
   * - 0x06
     - STATUS
     - R
     - 15:0 dropped words (saturates at FFFFh), 16 recording, 17 frozen, 18
       freeze pending, 19 framing error (revision B1; reads 0 in A0)
     - 0
   * - 0x07
     - TURN
     - R
     - 15:0 turn counter
     - 0
   * - 0x08
     - ID
     - R
     - 0x4854_5041
     - 0x4854_5041
   * - 0x10 + j
     - TAP_SUM[j]
     - RW
     - 11:0 signed tap j of the sum channel, j = 0 to TAPS − 1
     - 0x400 for j = 0, else 0
   * - 0x20 + j
     - TAP_DIFF[j]
     - RW
     - 11:0 signed tap j of the difference channel
     - 0x400 for j = 0, else 0

The record index is r = track x 1024 + turn x 16 + w, where turn is the turn
counter modulo 64 and w the word of the window.

In revision B1, STATUS bit 19 (framing error) is set whenever a window is not
exactly 16 beats long. A cycle without a beat, a configuration beat or a new
window start before a window's 16th beat sets it, and so does a data beat in
the cycle right after a window's 16th beat. A data beat after a cycle without
a beat does not set it. Any configuration write clears the bit, whatever its
address and data, and a configuration read leaves it as it is. When a configuration write
cuts a window, the bit is set and cleared by one beat, and setting wins. The
bit changes at the edge that takes the beat, so a STATUS read returns it with
its own beat's effect, and a read that cuts a window already shows it set. A
core reset clears the bit (reset value 0), and a reset in the middle of a
window does not set it. In A0 bit 19 reads 0.

Output words
============

Every word is 34 bits: ``out_data[33:32]`` is the type, ``out_data[31:0]`` the
payload. Words are sent one per ``link_clk`` cycle with ``out_valid`` high.

.. list-table::
   :header-rows: 1

   * - Type
     - Name
     - Payload
   * - 0
     - header
     - first word of a window's output, fields below
   * - 1
     - data
     - word w of a window: bits 15:0 slice 2w, bits 31:16 slice 2w+1
   * - 2
     - readback
     - a register value, or a record word
   * - 3
     - status
     - 31:28 = Eh, 27:12 = 0, 11:0 = record index: this record word is not
       valid

A completed window gives one header and then its 16 data words, in order. Other
words may come between them. Windows leave in the order they arrived.

.. list-table::
   :header-rows: 1

   * - Header bits
     - Field
   * - 6:0
     - bunch slot
   * - 13:7
     - header reserved bits, as received (bit 7 is the kick bit)
   * - 14
     - first window of its turn
   * - 20:15
     - turn number modulo 64
   * - 21
     - recorded in the turn buffer
   * - 23:22
     - track: the lowest enabled TRACK entry whose slot matches, else 0;
       it is set whether or not the window is recorded
   * - 26:24
     - orbit shift k used
   * - 27
     - 0
   * - 31:28
     - window sequence count modulo 16; it counts every window start, so a
       gap shows that windows were cut

A slice result is a 16-bit signed fraction of full scale: the slice's position
(difference over sum) less its average, saturated to ±7FFFh. The code 8000h
marks a slice whose sum was below the threshold; its average is left as it
was. A slice that seeds its average gives 0.

In revision B1, a turn whose first window start carries the kick bit
(``in_data[89]``) writes no average and seeds no slot. The first window start
of the turn decides, even when that window is then cut, and the kick bit of
the turn's later windows is ignored. The decision travels with each window, so
a window belongs to the kick turn exactly when it started in that turn. The
kick turn's windows are processed, recorded and sent as usual, with results
against the averages as they stand (0 for a slot not yet seeded), and they
leave the averages and the seeded slots as they were. The next turn writes
again from its first window on. After a core reset the first window start is
that of turn 0 and decides for it. In A0 the kick bit is only echoed in the
header.

Readback
========

A read request gives one readback word with the register's value after all
earlier configuration beats (TURN and STATUS: see Resets). Up to four read
words wait in a queue; a request that finds the queue full is lost and counted
in STATUS.dropped. Register values and record words are both readback words,
so a read request is answered only while no record stream is pending or
running. A request that arrives
after a READBACK write and before that stream's last word has left the turn
buffer is lost and counted in STATUS.dropped. Reads queued before a READBACK
write leave before the stream, so words always leave in the order of their
requests. A count of 0 sends no word; a read request up to 26 core cycles
after such a write is lost and counted.

A write to READBACK starts a stream of record words r = first, first + 1, and
so on modulo 4,096, for the given count. A new write replaces a stream that is
still running. A record word is a readback word with the stored data, or a
status word when the record (track, turn) has not been written completely
since the last arm. The stream waits at the first word it reads of a record
while that record is being written (until its window's 16th write) or belongs
to the current, recorded turn (until the next turn marker). After that first
word it does not wait, and a word of a record that has meanwhile been cleared
or started again is sent as a status word, so the data words of one record
always come from one window. Readback and status words fill link slots that
window words leave free, so a stream never delays a window.

The output FIFO sets the pace of readback and status words. Words cross to the
link clock in entries of one or two words: a header with D0, two data words,
D15 alone or with one readback or status word, or one readback or status word
alone. The core side writes an entry of the last kind only while it sees at
most two entries unread. It sees an entry as read at the second ``core_clk``
edge after the ``link_clk`` edge that sends the entry's first word, and a word
written at a ``core_clk`` edge is sent at the third ``link_clk`` edge after it
at the earliest. A readback or status word alone in its entry is therefore
sent no earlier than the third ``link_clk`` edge after the third ``core_clk``
edge after the first word of the entry three places before it was sent. On an
idle link, from a stream's fourth word on and while the turn buffer has words
ready (as it has for a frozen record), each word is written at that third
``core_clk`` edge, or one core cycle after the previous word's write if that
is later, and it is sent at the third ``link_clk`` edge after its write. With
the clocks at 100 MHz and 125 MHz a stream on an idle link sends eight words
in every 120 ns, two words every three core cycles. In silicon a synchronizer
can take one edge more, which only slows the pace.

Where requests meet
===================

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - configuration write while a window is in the pipeline
     - the window keeps the settings it started with; the next window starting
       after the write uses the new ones
   * - orbit clear while a window is in the pipeline
     - the window completes with its averages; the next window of every slot
       seeds
   * - arm while frozen or recording
     - recording restarts with the first window that starts after the arm;
       every record reads as status words until written again
   * - readback request while recording
     - records of finished turns read back; the current turn's records wait for
       the next turn marker; a record being written waits for its 16th word
   * - configuration write during a readback of a frozen record
     - the record is unchanged; only ARM restarts recording
   * - freeze at any point in a turn
     - the turn in progress is completed and is the last one recorded; freeze
       while frozen or idle has no effect
   * - turn marker in the middle of a window
     - the window belongs to the turn in which it started
   * - turn marker in the same cycle as a window start
     - the window belongs to the new turn and is its first window
   * - turn marker in the middle of a kick turn's window (revision B1)
     - that window writes nothing; the next turn's windows write, also while
       the kick turn's last window is still in the pipeline
   * - orbit clear in or next to a kick turn (revision B1)
     - every slot is unseeded after the clear; the kick turn seeds none, so
       each slot seeds with its first window of the next turn without a kick
   * - any other configuration beat in a kick turn, a READBACK write
       included (revision B1)
     - the turn stays a kick turn
   * - configuration write that cuts a window (revision B1)
     - STATUS bit 19 is set: setting wins over the write's clear
   * - two windows of one slot back to back
     - the second reads the averages that the first wrote
   * - a cut window followed at once by the same slot
     - the cut window writes nothing; the second window processes normally
   * - the same tracked slot twice in one turn
     - the later window's words replace the record
   * - a tracked window cut in some turn, with no complete window of its
       slot in that turn
     - that turn's record of that track reads back as status words
   * - a tracked window cut after a complete window of its slot in the same
       turn
     - the record keeps the complete window's words and reads back as data
   * - readback and window words competing for the link
     - window words are written first; a readback entry written in a cycle
       without window words can delay a later window's words by up to four
       link cycles
   * - register read request during a record stream
     - lost and counted in STATUS.dropped
   * - register read request with four reads pending
     - the request is lost and counted as a dropped word

Resets
======

.. list-table::
   :header-rows: 1

   * - Event
     - Outcome at the ports
   * - ``rst_n`` low (at least 4 core cycles)
     - beats are ignored; windows in flight are lost; ``out_valid`` falls
       within four link cycles and stays low until new words come; registers,
       averages, record and turn counter return to reset values
   * - first ``core_clk`` edge with ``rst_n`` high
     - a beat with ``in_valid`` high at that edge is accepted; a window may
       start there
   * - ``link_rst_n`` low (at least 4 link cycles)
     - ``out_valid`` falls at once; the core keeps processing windows and
       updating averages; finished words are dropped and counted in
       STATUS.dropped
   * - ``link_rst_n`` high again
     - the link domain leaves reset at the second rising ``link_clk`` edge and
       then waits until it has seen the core side empty its write side; the
       core side resumes with the next window header that is ready after it
       has seen the release (two or three core edges after the link domain
       leaves reset); data words of a window whose header was dropped are
       dropped and counted

Words that are already in the FIFO when ``link_rst_n`` falls, and words
written in the two or three core cycles before the core side sees the link
reset, are lost without being counted. STATUS.dropped counts only the words
that the core side drops itself.

A few orderings inside one cycle are fixed as follows. ``turn_marker`` and
``freeze`` are taken at the first edge with ``rst_n`` high, like ``in_valid``,
so a marker there makes the turn counter 1. ``freeze`` sampled with
``turn_marker`` only sets freeze pending, so the turn that begins there is
still recorded. An ARM write wins over ``freeze`` in the same cycle and clears
freeze pending. A TURN or STATUS read returns the value after every earlier
beat, marker and freeze, including those of its own cycle, and STATUS.dropped
as counted up to the core edge after the one that takes the read's beat. The
first window after reset has sequence count 0. CLEAR_DROPPED keeps a word dropped in its own
cycle. A READBACK count above 4,096 wraps past index 4,095 and reads part
of the record twice.

When both resets are low together, as at power-up, the link side counts the
core reset as the write side's flush, so either may be released first.
``out_valid`` falls within four link cycles of the first core edge that samples
``rst_n`` low. The core side sees a link reset's release two or three core
edges after the link domain leaves reset (the second rising ``link_clk`` edge
after ``link_rst_n`` rises), depending on the synchronizer.
