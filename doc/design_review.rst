=====================================
Helmsdale-HTP core: design review
=====================================

The plan was reviewed before design work by reviewers who had no part in it
and worked from the requirements and the plan alone. Each finding below came
with a failing case, and the plan was changed before the RTL was written. A
second reading of the plan, done the same way, added the findings numbered
R2-1 to R2-6. The revised floorplan for the 55% outline was read the same
way against the requirements, the specification and its scripts, with its
third placed trial (run r10); those findings are numbered R5-1 to R5-11. The last column names the testbench run (``+test=NAME``) or the
layout run that covers the case.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-01
     - Back-to-back windows give 17 words per 16 cycles into a FIFO written one
       word per cycle; latency passes 40 cycles by the 17th window
     - high
     - FIFO entries of two words, written as pairs and unpacked on the link
       side
     - ``workload``: 128 windows with readback, latency and cycles per window,
       overflow assertion
   * - DR-02
     - Window A, a configuration beat, then window B: settings loaded at B's
       start reach A's slices still in the pipeline
     - high
     - each unit loads its working copy when the window's first beat reaches
       it; late settings travel in the header
     - ``in_flight``
   * - DR-03
     - A 0 shifted through a reset synchronizer clears every link-domain flop
       mid-shift
     - high
     - ``test_mode`` bypasses every reset synchronizer; ``shift`` holds both
       reset ports inactive
     - ``make check-scan``: all eight chains of the routed netlist with a
       0011 and a random pattern; it fails with the bypass cut
   * - DR-04
     - The outline did not say whether channels count as free area; without
       them utilization is 62 to 70%
     - high
     - 10 um halos, channel rows count as free, edge channels added, outline
       derived from the measured cell area
     - the floorplan check's utilization figure, first placement run record
   * - DR-05
     - Port-1 pins of the top row and east column face the core edge with no
       rows; a 300 um read-data wire exceeds 27.6 fF
     - high
     - 60 um channel above the top row, 40 um beside the east column
     - runs r04 to r07; sign-off's electrical check passes on every SRAM pin
       in r07
   * - DR-06
     - Any configuration write re-armed the turn buffer during a readback of
       several turns
     - medium
     - only the ARM bit re-arms
     - ``freeze``: freeze, pedestal write, read all 4,096 words
   * - DR-07
     - Readback of the record being written reads port 1 while port 0 writes
       it, mixing two turns
     - medium
     - the stream waits at a busy record
     - ``busy_readback``: all 16 words from one turn
   * - DR-08
     - A window cut after d beats followed by the same slot makes the orbit
       ports meet on one address
     - medium
     - a cut window writes nothing; its verdict is final before any write; the
       SRAM wrapper asserts on a collision
     - ``malformed``, with the wrapper's assertion on in every run
   * - DR-09
     - A truncating update never moves an average 10 below a position at
       k = 4, and biases it low
     - medium
     - round half up, k limited to 0 to 7, dead zone stated in the
       specification
     - ``average``: constant offset over 1,000 turns at k = 4 and k = 7
   * - DR-10
     - A B1 kick turn blocks average writes but still seeds, so the next turn
       reads never-written SRAM
     - medium
     - one kept ``orbit_we`` net drives the macro writes and the mask set
     - revision B1 gate-level simulation with random SRAM fill (not built yet)
   * - DR-11
     - The slow-corner logic budget of 8.3 ns left out 0.25 ns of scan flop
       and 0.3 ns of skew
     - medium
     - every stage designed against 7.7 ns; dividers at one bit per stage
     - placed slow-corner timing with the worst path of each unit
   * - R2-1
     - A slice below the sum threshold gives 0, which the orbit unit takes as a
       position, moving its average; its flag cannot be sent
     - high
     - flag code 8000h in the result, the average kept, seeding deferred to
       the next valid slice; results saturate to ±7FFFh
     - ``threshold``
   * - R2-2
     - A configuration beat after window A reaches the orbit unit's shift
       before A does; an orbit clear overtakes A's writes, which set the mask
       again
     - high
     - the shift travels in the header; orbit clear travels in order as a
       marker; the mask bit is set only with word 0
     - ``in_flight``
   * - R2-3
     - A turn marker while a window is in the pipeline splits its record over
       two turns; a B1 kick flag in the framer blocks the wrong windows
     - high
     - turn, recording state and first-window flag sampled at window start
       and carried in the header; a start with the marker belongs to the new
       turn
     - ``turns``
   * - R2-4
     - A cut tracked window leaves a 64-turn-old record that reads back as
       valid
     - medium
     - a valid bit per record, cleared when its turn begins and set by its
       16th write
     - ``freeze``
   * - R2-5
     - The 17th word of a window waits for the next window's header to fill
       its pair
     - high
     - a second-word-valid bit in each FIFO entry; the last word is written
       alone if no readback word is ready
     - ``isolated``
   * - R2-6
     - After a link reset the output resumes in the middle of a window without
       its header
     - medium
     - the core side drops window words until the next header
     - ``link_reset``
   * - R3-1
     - The first synthesis measured 0.47 mm2 of cells at 8 taps and 0.52 mm2
       at 10; at 55% the outline formula gives a 2,488 x 1,914 um die, which
       cannot hold the 2,169 x 1,906 um SRAM field with the keep-out beside it,
       and the planned outline gives 31%
     - high
     - TAPS set to its largest value of 10; the die is the smallest 1.3:1 one
       that holds the field, the keep-out and a 60 um south band; the packet
       unit takes the band's east end; utilization stays under 55% and is
       listed as a miss
     - the floorplan check's utilization figure, run records r01 and r02

The revised outline and the specification as a whole then had a second
review of the same kind, which added the findings R3-2 to R3-12.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R3-2
     - A STATUS read right after a READBACK write lands among the record words,
       with the same type, and the host files it under a record index
     - high
     - a read request is answered only when no stream is pending or running;
       otherwise it is lost and counted
     - ``config`` (read during a stream)
   * - R3-3
     - Both resets low at power-up: the link side waits for a write-side flush
       that a core side held in reset might never show
     - high
     - the write side's flush includes the core reset, so either reset may be
       released first
     - every bench run starts from both resets; ``core_reset`` and
       ``link_reset``
   * - R3-4
     - The half-cycle SRAM read path is timed on a typical view with 10%
       derate; a macro more than 1.1 times slower at ss would fail
     - high
     - none in the design; the slack is marked as an estimate in the
       specification and in every timing record
     - listed as an estimate in the run records
   * - R3-5
     - The specification's floorplan still gave the planned 2,710 x 2,085 um
       die, 60 um row channels and 54 mV without saying at which corner
     - medium
     - floorplan section rewritten from the revised outline; row channels are
       66.46 um on the 6.9 um grid; drop limit stated for both corners
     - run record r02
   * - R3-6
     - About 300 configuration bits in the packet unit feed the datapath in
       the west strip across a 60 um band
     - medium
     - none: the flat placement puts each register by its loads; the
       congestion maps of r05 and r07 show mild congestion only in the east
       column channel and at a few gcells of the south band by the packet
       unit, and detailed routing ends with no violation
     - runs r05 and r07, congestion pictures
   * - R3-7
     - Spare groups were not sized, and a spare flop on a gated leaf misses
       events
     - medium
     - 29 cells and a tie per group, flops on the ungated tree
     - the floorplan check's spare count
   * - R3-8
     - B1's framing-error bit has no read path in A0
     - medium
     - B1 builds the flop, its set and clear and the read-mux term from
       spare cells next to the packet unit; STATUS bit 19 is free in A0
     - revision B1 (not built yet)
   * - R3-9
     - B1 kick rule when a turn's first window is cut was open
     - medium
     - the first window start of the turn decides, cut or not
     - revision B1 (not built yet)
   * - R3-10
     - A tracked slot complete and then cut in one turn: the specification
       kept the record, the interface said status words
     - medium
     - interface reworded: the complete window's record stays
     - ``freeze``
   * - R3-11
     - Latency table and readback rule: a readback entry admitted in a free
       cycle sits ahead of a later D15
     - low
     - interface states up to four link cycles of delay; the workload run
       measures the worst latency with readback running
     - ``workload``
   * - R3-12
     - Same-cycle outcomes missing: marker and freeze at the first edge after
       reset, reads beside a marker, READBACK counts above 4,096
     - low
     - each stated in the interface
     - ``turns``, ``core_reset``
   * - R4-1
     - Run r04: at 40 um the column channels, where one macro's port-1 pins
       face the next macro's port-0 pins, left 2,676 congested gcells and
       detours of up to 8.4 mm that broke the 1.5 ns slew limit at 628 pins
     - high
     - column channels widened to 60 um inside the same die; the datapath
       strip narrows from 427 to 386.5 um
     - runs r05 and r07: congestion, the sign-off's electrical check
   * - R4-2
     - The narrower strip holds the equalizer, dividers and framer at an
       estimated 58 to 61% of its rows before repair, near the routable limit
     - high
     - the row channels are open to the placer, the column channels narrower
       (48 and 60 um) and the strip 398.5 um wide, so the strip holds 59.6% of
       its rows at placement in r11 against 66.7% in r07
     - run r11; strip figure in the floorplan check
   * - R4-3
     - The timing budget left out the 5% derate on a 4.8 ns clock tree, worth
       0.33 to 0.43 ns on paths whose clocks part near the root
     - high
     - none in the RTL: sign-off times with derated propagated clocks, and
       every path met with that in r04 (+0.138 ns)
     - sign-off's slack check, r04, r05 and r07
   * - R4-4
     - A plain 150 um grid places spare groups in few channels, leaving points
       500 um from a spare, where a metal-only change may need one
     - high
     - groups on each channel's centre line, and more beside any row point
       still out of reach; the floorplan check measures every row point, every
       5 um, against the 106 um of a 150 um grid
     - runs r10 and r11 (farthest point 100.5 and 99.0 um); spare-cell map
   * - R4-5
     - The utilization figure, the congestion counts and the scan-flop area
       were quoted on different bases
     - medium
     - the specification states what the utilization counts, and each
       congestion figure names its run
     - r05 floorplan check
   * - R4-6
     - The block took the whole 3% drop limit, although the chip's grid adds
       its own drop
     - medium
     - the block takes 1.5% and the chip's grid the rest; sign-off holds the
       locked 3%, and the run records compare the figure with 1.5%
     - sign-off's drop figure in the run records
   * - R5-1
     - The 55% outline leaves too little room: routed cells fill 59.2% of all
       rows, and r10 put 48.7% in the channels and 65.2% in the strip and south
       band; it ended with 8,389 gcell edges short at global route and 2,684
       router violations
     - high
     - after three attempts (r08 to r10) the die returns to r07's outline;
       the die-area goal and the 55% target stay open in the list of open
       items with r10's figures
     - runs r10 and r11
   * - R5-2
     - The 26 um east channel: 166 nets cross it at the second macro row
       against 59 met2 and 28 met4 tracks; 35% of r10's router violations lie
       there
     - high
     - east channel back to 40 um
     - run r11: global route and detailed route
   * - R5-3
     - Row channels of 52.66 um open to the placer: 125 to 155 nets run along
       each beside the orbit column against 126 met1 tracks, shared with the
       cells' pins, and 50 met3 tracks; 171% at global route where row channel
       1 meets the strip
     - high
     - row channels of 59.56 um on r07's outline
     - run r11
   * - R5-4
     - The 17.8 um gap beside the keep-out: 122 nets cross it and seven port 0
       address pins of ``u_orbit.u_ram0`` open into it; 385% at its south end.
       The capture band above ram0 held 53 equalizer flops and 399 other
       cells, and only 6 of ram0's 32 capture flops
     - high
     - gap widened to 44 um; capture flops held in their band by a placement
       region; the north channel over the orbit column stays closed above it
     - run r11
   * - R5-5
     - The normalizer's dividers spill out of the strip: 0.6% of their
       65,911 um2 in it, the rest in the north channel, the south band and the
       row channels, whose wires then cross the channel mouths
     - medium
     - the strip widens to 398.5 um and the south band to 93.2 um on r07's
       outline; no region for the normalizer, which would have filled the
       narrower strip to 74.8%
     - run r11 routes with no violation
   * - R5-6
     - The half-cycle read path: 233 of 384 read-data paths ran over 200 um,
       ``u_orbit.u_ram3`` read data bit 2 was captured 1,337 um away; +0.28 ns
       after the skew budget, zero if the macro is 1.8 times slower at the
       slow corner than typical
     - high
     - each macro's 32 capture flops in a 16 um placement region above its
       top edge
     - run r11 (12 regions of 32 flops)
   * - R5-7
     - The packet region at 67.9% at placement and 74.0% routed in r10
     - medium
     - the south band is 93.2 um tall on r07's outline
     - run r11 routes with no violation
   * - R5-8
     - The clock root at the keep-out corner lies 4,122 um from the farthest
       registers; insertion was 4.5 to 4.7 ns against a 3.5 ns target
     - medium
     - the specification derives the clock targets from the die and the
       tree's levels
     - the project's clock check
   * - R5-9
     - 24 crossings of a met5 strap and a macro ring got no via (PDN-0110)
     - low
     - met5 pitch of 20.7 um, which divides the 476.1 um row pitch, and a
       6 um offset from the field: no crossing without a via
     - run r11 power grid
   * - R5-10
     - The specification missed port 1's two address pins on the bottom edge
       and quoted the RTL freeze outline after the outline changed
     - low
     - corrected
     - this specification
   * - R5-11
     - Spare groups in channels of 16 to 18 um of rows spread over up to 71 um
       of height, so one spare gate can lie 142 um from a row point while the
       check measures to the group's centre
     - low
     - open in the check; on r07's outline every channel has at least 28 um
       of rows between the halos. A probe in run r16 measured, on r15's
       placement, each row point's distance to the nearest spare cell of each
       type (at the cell's origin): 99.3 to 106.4 um, with and2_2, mux2_2 and
       or2_2 just past the 106.1 um reach at the die's south-east corner; the
       same measure on r21's placement reads 106.4 um (and2_2). A placement
       of the groups 10.6 um closer together (a group's half diagonal less)
       brought it to 97.0 um with 186 groups, but the clock balance then
       ended 22 ps over the insertion target with 1.33 ns of skew, so it was
       not taken (r21); 32 groups added beside the 177 gave 96.8 um, and the
       balance ended with 1.24 ns of skew (r22's trial); with a damped
       balance that placement met every clock target, and B1's ECO then
       missed setup by 0.160 to 0.703 ns (r23). Closed in release 1.3: the
       spare placer adds groups beside the row points farther than 89 um
       from all groups, the floorplan check measures the reach to each cell
       type (``check-spares-fails`` shows it failing), the clock balance is
       damped, and B1 chooses its spares by A0's routed timing
     - run r27, floorplan check (reach by type)

Study for the 55% outline
=========================

The floorplan study in the specification (Floorplan, Study for the 55%
outline) was read the same way before any run at that outline, against the
requirements, the specification, the flow's scripts and release 1.2's layout;
its findings are numbered R6-1 to R6-9. The study's first plan changed as
the fixes say, and the study now gives the plan that was run.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R6-1
     - Column channel 1 at 30.4 um keeps 10.4 um of rows between the halos;
       the tap placement leaves rows under 14 um beside a macro without taps
     - high
     - the column channels close to the halos (20.24 um, no rows); the
       channel's logic moves to the row channels and the east channel
     - run r24, floorplan check
   * - R6-2
     - No spare group (at least 10.9 x 14.2 um) fits 10.4 um of rows, and the
       rows' middle lies 234 um from the nearest group
     - high
     - as R6-1: no rows, so no row point to reach
     - run r24, floorplan check (spare reach)
   * - R6-3
     - The track figures count the halos but compare them with nets counted
       between the halos; met4 loses two tracks to each power strap (two or
       three straps per channel); with the east channel's 81 nets sent to
       column channel 2, about 195 nets meet about 125 tracks there
     - high
     - the field's vertical traffic gets the east channel (40 um, 30 um of
       rows) beside the packet unit, and the column channels keep only their
       halos' tracks; the study's track figures are marked as counted from
       pitches until the run measures them. The fix did not hold: the
       placer kept the traffic in the field, which overflowed along the
       closed middle seam (r24), then along the closed orbit seam (r25, r26)
     - runs r24 to r26, global route overflow by region; open (the die stays
       at release 1.2's outline)
   * - R6-4
     - The density budget added to 54.6%, not 55.1%, took a strip figure that
       no derivation gives (the normalizer's 45k back in the strip gives
       about 64 to 67%), and mixed the routed layout's 708,008 um2 with the
       placed 669,314 um2
     - high
     - the budget is taken at placement, as the floorplan check measures it,
       region by region without overlaps; row channels keep release 1.2's
       59.56 um so that they take the column channels' logic at release
       1.2's density
     - run r24, floorplan check's region densities
   * - R6-5
     - The clock trunk's spine runs down column channel 1, and the north rib
       sits inside the top row's capture band
     - medium
     - the spine takes the widest of the column and east channels (the east
       channel in r24); the north rib runs above the capture band
     - run r24, clock check
   * - R6-6
     - The half-cycle read has no figure for the new positions (release 1.2:
       2.835 ns worst, ``u_orbit.u_ram3``); the study placed the north
       capture band wrongly (it lies 10 to 26 um above the macro tops)
     - medium
     - the capture bands stay as in release 1.2, the study says where
     - run r24, slack of the read-capture paths
   * - R6-7
     - The readback multiplexer written as a chain gives equivalent mutants
       (``== 2'd1`` to ``>= 2'd1``), passes an unknown select on where the
       case statement chose ``stored7``, and the readback is only about 17
       of the 134 nets at column channel 2's worst cut
     - medium
     - the RTL stays as frozen: the change is dropped
     - this review
   * - R6-8
     - The study does not check B1's cells within reach of the changed
       channels (the kick gate by the orbit macros, the framing-error flag
       2 mm from its read)
     - medium
     - B1's ECO runs on each A0 that routes, and its spare choice is judged
       on that A0's routed slack
     - B1 on run r24's A0
   * - R6-9
     - Attempts judged before any of the study's figures is measured
     - low
     - every figure of the plan is read back from the run's placement and
       global route and recorded against the budget
     - run r24 record

Field buses by macro row
========================

The study of row ports in the specification (Floorplan, Field buses by macro
row) had an independent review, apart from its writing, against the
requirements, the specification, the working copy's RTL and flow, and r29's
placement; its findings are numbered R7-1 to R7-8. They came after r29 and
decided r30 and the end of the attempts.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R7-1
     - Nothing holds the units' logic in the strip: r29 placed the orbit
       unit's stage flops in row channel 1 at x 1,750 to 2,250 um, the
       stream's queue in the south band and row 0's return register in the
       north channel, so 126, 250, 206 and 188 nets a macro row must cross
       the rows through the seams and the east edge, about 139 tracks less
       38 for the macros' side pins
     - blocking
     - regions that hold every row register at its channel's west mouth
       (r30); holding all the units' logic in the strip runs into R7-2
     - runs r29 and r30, global route; open, the outline stays
   * - R7-2
     - The density budget credits the row channels with 42%, but what the
       plan puts there comes to 12 to 13%; with the units' logic in the strip
       the strip reaches about 75% (542,000 of 717,000 um2), past the 66.7%
       that has routed
     - blocking
     - none within the outline: the die stays at release 1.2's, and the
       study says what limits it
     - runs r29 and r30; open, listed in ``signoff/pending``
   * - R7-3
     - The south band's west end carries 257 nets against about 240 tracks,
       99 of them the packet unit's register reads from the configuration
       registers in the strip into its queue in the band
     - should fix
     - register the read value in the strip and send one word with its
       valid bit into the band (about 33 nets)
     - not run: no attempt was left
   * - R7-4
     - The mouth count allows 8 nets for clock, reset and scan; the scan
       chains and the scan-enable tree take 20, 23 and 10 at the row
       channels' mouths and 46 at the south band
     - should fix
     - the study counts them (101, 152 and 141 nets a mouth); one chain
       segment a channel would keep them off the mouths
     - the specification's track table; not run
   * - R7-5
     - A seam carries 18 of the macros' own wires near a row's bottom, not
       16, because the read register drives two top-edge address pins and
       ``csb1`` at 396 um from the channel below; the north mouth counted
       those pins again
     - note
     - the study's seam count corrected
     - the specification's track table
   * - R7-6
     - With a window start in every cycle the orbit unit reads row 0 in
       every cycle, and a 16-word stream of record 0 sends nothing for as
       long as the starts go on (4 us in a directed run; release 1.3 took
       216 ns), while register reads are refused; the interface document
       says that the stream does not wait past a record's first word
     - should fix
     - the shared read port is not released; a release would need that rule
       in the interface document or a bound on the wait, each with a review
       of its own; the locked testbench does not reach the case
     - the reviewer's directed run; open with the RTL change
   * - R7-7
     - The new full-cycle paths are positive but thin on placement estimates
       (+0.684 ns from the return register to the orbit unit's first stage,
       with 0.46 ns of clock skew against it), and the study's wire estimate
       assumed the strip placement that the placer did not choose
     - note
     - the study gives r29's figures; routed figures would have decided
     - run r29 after the tree
   * - R7-8
     - The spine on the strip's east edge is sound on r29 (branches balanced
       to 5.228 to 5.530 ns), but the trunk cannot be judged until a layout
       routes
     - note
     - r30 moved the spine west of the mouths' regions; its tree did not
       balance below 8.3 ns
     - runs r29 and r30, clock tree
