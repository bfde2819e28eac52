=====================================
Helmsdale-HTP core: design review
=====================================

The plan was reviewed before design work by reviewers who had no part in it
and worked from the requirements and the plan alone. Each finding below came
with a failing case, and the plan was changed before the RTL was written. A
second reading of the plan, done the same way, added the findings numbered
R2-1 to R2-6. The last column names the testbench run (``+test=NAME``) or the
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
     - scan shift simulation of all chains with a 0011 pattern (not built yet)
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
     - global-route run and sign-off's electrical check on the SRAM pins (not
       run yet)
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
