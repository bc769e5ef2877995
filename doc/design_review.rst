Kildare-FDU design review
=========================

The findings below were found by reading the requirements and the plan alone, before design work
started. Each one came with a failing case and was worked into the plan. A second set of cases, also
found by reading, came later and is listed after the first. Testbench runs are named by their
``+test`` argument.

.. list-table:: Findings of the plan review
   :header-rows: 1
   :widths: 5 30 9 34 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A weight write in the cycle after a group closes needs macro 0 or 1, which the lanes read then,
       so each such write costs a lane cycle and 16 a frame add up to unbounded back-pressure.
     - serious
     - The element-0 word of macros 0 and 1 is read early, in the last step of the preceding pass 1,
       so no macro is read in the first step of a channel. Weight writes never stall the lanes.
     - ``workload`` in both revisions (weight word after every segment, ``frame_cycles`` at most
       4,096, bounded backlog)
   * - R2
     - A write taken when the lanes close group ``g`` lands after the macro was read for group
       ``g + 1``, so channel ``4g + 4`` uses the old weight and the rest of the group the new one.
     - serious for the ECO
     - The ECO slot is counted at the weight store's read address. A write aimed at the early-read
       word waits for the next group.
     - ``weights`` (a write to the next group's element-0 word at every boundary); in the ECO
       revision every run checks that a group never mixes weight sets, and ``weights`` times words
       on both sides of each slot, with ``make eco-check-fault`` showing the check fail on an RTL
       copy without the element-0 rule
   * - R3
     - With the lanes idle after reset, a two-word weight packet waits for a group that never closes,
       so the frame behind it never enters.
     - serious
     - While the lanes stand at a frame start with no frame to read, every cycle is a slot.
     - ``weights`` (weight packet right after reset, then frames, and during an input gap)
   * - R4
     - With one slot a group, a 64-word weight packet holds ``elem_ready`` low for about 7,400
       cycles.
     - moderate
     - A weight packet carries whole macro words, the parser holds one pending word, and the
       interface states the weight rate each revision accepts without back-pressure.
     - ``weights`` (64-word burst while frames run, weights checked in later frames); in the ECO
       revision the same run expects back-pressure and bounds the words accepted per group
   * - R5
     - With no write-side release, frame ``N + 2`` overwrites a bank that frame ``N`` is still being
       read from.
     - serious
     - A buffer is released only after the lanes' last read of its frame, and ``elem_ready`` stays
       low for sample beats until then.
     - ``flow`` (frames back to back at one beat a cycle, every beam word checked)
   * - R6
     - A stall that waits for the next frame keeps the last frame's tail, ``beam_last`` and a status
       reply inside the block during an input gap.
     - serious
     - ``advance`` depends on FIFO room alone, ``read_step`` also on a complete frame, and every
       stage carries a valid bit, so the tail drains.
     - ``flow`` (one frame, a long gap, then a status request)
   * - R7
     - Write-side banks or the FIFO read port gated by ``advance`` deadlock after reset or once the
       FIFO is full.
     - serious
     - Only read-side accesses follow ``advance``.
     - every run (frame 0 after reset); ``flow`` (``beam_ready`` low for longer than the FIFO takes)
   * - R8
     - The ECO changes weight timing on purpose, so its port trace cannot equal the first release's.
     - moderate
     - One reference trace for each revision, the ECO's from its first passing RTL.
     - ``make trace-check`` for the base, ``make eco-trace-check`` for the ECO
   * - R9
     - ``out_rst_n`` alone cuts a packet in the middle, and ``core_rst_n`` alone leaves the output
       stage with an open packet.
     - serious
     - The core side drops whole packets while the output side is in reset. After a core reset the
       output stage closes the open packet with filler words and ``beam_last``.
     - ``core_reset``, ``out_reset``, ``both_reset``
   * - R10
     - A macro input hold of about 1 ns at the slow corner cannot be met by an early macro clock
       within the 0.6 ns skew limit.
     - serious
     - The macro clock leads by about 0.3 ns at most, and one delay cell at the pins of each
       functional macro input covers the rest.
     - sign-off hold at the slow and fast corners; the project's skew script
   * - R11
     - Vertical Metal5 straps never cross the SRAMs' vertical Metal4 supply pins, and horizontal
       TopMetal1 pins run parallel to the chip's TopMetal2.
     - serious
     - Metal5 straps are horizontal and TopMetal1 straps vertical.
     - sign-off grid, macros and ir
   * - R12
     - The FIFO and the fringe rotator do not fit east of the weight rows.
     - serious
     - The FIFO stands against the east edge above macro 3, pins facing north, with a capture
       channel and a channel of at least 40 um at its west end.
     - placement and global-route congestion maps in runs/
   * - R13
     - A 40 um corner-turn channel holds too many cells and wires.
     - moderate
     - Channels of about 100 um between facing banks and between the west column and the weight
       rows, with explicit halos.
     - placement and global-route congestion maps in runs/

.. list-table:: Cases of the second review
   :header-rows: 1
   :widths: 5 30 9 34 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - With a frame in one packet, the 16 weight words of the sustained workload must pass between
       frames. The ECO revision takes one a group, so the next frame starts late and the backlog
       grows without limit.
     - serious
     - A frame is sent as 16 segments of 64 beats, and the sustained workload sends one weight word
       after each segment.
     - ``workload`` in both revisions, each at 4,096 frame cycles
   * - S2
     - After a core reset in mid-packet, the next sample beat is decoded as a header and can write a
       weight word.
     - serious
     - After every core reset the parser discards beats through the first ``elem_last``. A source
       that starts after a reset sends a null packet first.
     - ``core_reset`` (reset in mid-packet and between packets)
   * - S3
     - A delay or fringe write takes effect in the middle of a frame, at a point that depends on
       timing, and can give the two passes of one channel different delays.
     - serious
     - Delay and fringe writes go into a shadow set that the lanes load when they start the first
       frame that was not complete at the write. A write for a later frame waits until then.
     - ``workload`` (updates between frames); ``errors`` (a delay and a fringe write inside each of
       two frames)
