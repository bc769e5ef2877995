Kildare-FDU plan
================

Kildare-FDU is the delay, beamforming and fringe-stopping block of a radio-telescope beamformer ASIC.
Each of the sixteen beamformer chips takes 32 elements of a 64-element phased-array feed over
1.875 MHz. The block corrects each element's delay as a phase per channel, forms 16 partial beams as
weighted sums over its 32 elements, and removes the fringe rotation of each beam. Partial beams are
summed downstream. The block is one flat level, ``fdu``, in IHP SG13G2, clocked at 120 MHz, with
about 32,000 cells and nine SRAMs. What you see at the ports is given in the Kildare-FDU interface.

Frame and throughput
--------------------

A frame holds 64 channels of 32 elements, and the block forms 16 beams for each channel, so one
frame needs 64 x 32 x 16 = 32,768 complex multiply-accumulates. The channelizer delivers a frame as
1,024 sample beats at one beat per four cycles on average, so a frame arrives every 4,096 cycles.
The number of lanes ``L`` must therefore be at least 32,768 / 4,096 = 8. With eight lanes the lanes
have no spare cycle, so they must never leave a bubble between elements, passes, channels or frames.
A lost lane cycle is never recovered and becomes back-pressure on the element stream.

The lanes step through a frame in a fixed order. For each channel there are two passes, and in each
pass the 32 elements. In pass ``p`` lane ``l`` sums beam ``8p + l``. That is 64 x 2 x 32 = 4,096 read
steps a frame.

Data flow
---------

.. list-table::
   :header-rows: 1
   :widths: 18 20 44 18

   * - Unit
     - Module
     - Function
     - Pipeline
   * - Input parser
     - ``fdu_parser``
     - Skid buffer, header decode, sample writes into the corner turn, weight words, delay and
       fringe writes into the shadow set, counters, frame sync monitor, status requests
     - 2
   * - Corner turn
     - ``fdu_corner_turn``
     - Four 512x32 banks holding two frames, written element-major and read channel-major
     - read 2
   * - Advance control
     - ``fdu_advance``
     - Decides each cycle whether the pipeline steps, whether a read issues and which macro takes
       the pending weight word. Holds the read position.
     - 1
   * - Delay rotator
     - ``fdu_delay_rotator``
     - Phase ``d_e (c - 32)``, table, complex multiply, requantize to 8 + 8 bits
     - 4
   * - Weight store
     - ``fdu_weight_store``
     - Four 512x64 weight macros, two read a cycle
     - read 2, then 1 to the lanes
   * - Lanes
     - ``fdu_lane`` x 8
     - Complex 8 + 8 by 8 + 8 multiply, 32-element accumulate, 22 bits a part
     - 3
   * - Fringe rotator
     - ``fdu_fringe_rotator``
     - Beam phase and rate, channel term, table, 16 + 16 rotation, requantize
     - 5
   * - Output
     - ``fdu_out_fifo``
     - Packet framing, 256x32 two-port FIFO with Gray pointers, ``out_clk`` stream stage
     - 2 + 2

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instances
     - Macro
     - Size (um)
     - Use
   * - ``u_ct_bank0`` to ``u_ct_bank3``
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - 416.64 x 191.34
     - Corner turn
   * - ``u_wt_ram0`` to ``u_wt_ram3``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 784.48 x 191.34
     - Weights
   * - ``u_out_fifo_ram``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 702.83 x 136.97
     - Output FIFO, port A written on ``core_clk``, port B read on ``out_clk``

Every macro sits behind a wrapper. The BIST inputs are tied off, ``A_DLY`` and ``B_DLY`` are tied to
1, and the bit masks are tied high because every write is a whole word. Memory enables are held off
while ``scan_en`` is high, so shifting never writes a macro.

Corner turn
~~~~~~~~~~~

Banks 0 and 1 form buffer 0 and banks 2 and 3 buffer 1. A buffer holds one frame. Element ``e`` of a
frame goes to the first bank of its buffer if ``e < 16`` and to the second otherwise, at address
``(e mod 16) x 32 + c / 2``. A word holds channels ``c`` and ``c + 1`` of one element, as one sample
beat carries them. The read of step ``(c, p, e)`` takes the word and selects its low half for an even
channel and its high half for an odd one.

The parser fills one buffer while the lanes read the other. A buffer is released to the parser only
after the lanes have issued their last read of the frame that it holds, at step ``(63, 1, 31)``. Until
then the parser holds ``elem_ready`` low for sample beats. So a single-port bank is never read and
written in one cycle and no sample is overwritten before its last read.

Weight store
~~~~~~~~~~~~

A weight macro word holds the weights of four beams for one element and one group of four
channels. Macro ``m`` holds beams ``4m`` to ``4m + 3``, at address ``32g + e``. Pass 0 reads
macros 0 and 1 and pass 1 reads macros 2 and 3, which is 128 weight bits a cycle. Lane ``l`` takes
the 16 bits of slot ``l mod 4`` in macro ``2p + l / 4``.

The word of macros 0 and 1 for element 0 of a channel is read one cycle early, in the last step of
the preceding pass 1, and the capture register holds it for one cycle. So no macro at all is read in
the first step of a channel, and macros 2 and 3 are free through every pass 0. A pending weight word
is written in a cycle in which its macro is free, so weight updates never stall the lanes.

The held word carries a valid flag. A write that hits the held word's address in macro 0 or 1 while
the flag is set clears the flag, and the next step then reads the macro itself. A weight word
therefore takes effect for every read issued after its write.

Macro timing
~~~~~~~~~~~~

Every macro address comes from a register (the address stage), with the read and write addresses
of a bank selected in front of it. The read data is captured by a register placed at the macro's
pins, with no logic before it, because the read access leaves little of the cycle. A macro is read
only in a cycle that issues a read. While the pipeline stalls, no read issues and every stage holds,
and the capture register keeps the data of the last read. The macro's own output also holds until its
next read, as the macro's datasheet and model show, and a write without the read enable leaves it
unchanged.

The weight reads issue four cycles after the corner-turn reads, so that the weights meet the rotated
samples at the lanes without a delay line of 512 flops. The early read, the held-word flag and the
slot decision are all taken at that later read stage, which is the weight store's read address.

The advance loop
----------------

This is the block's hardest path. Each cycle the advance logic decides, from the corner-turn frame
state, the pending weight word and the FIFO space, whether the pipeline steps, whether a new read
issues, and which weight macro takes the pending write. Its sources sit at the west (corner-turn
state), the east (FIFO space) and the centre (weight slot), and it has about 1,500 loads.

``advance`` is true when the FIFO has room for every word that the pipeline already holds plus one
pass. It steps every stage behind the read counters, the lanes and both rotators. ``read_step`` is
``advance`` while the read buffer holds a complete frame. It steps the read position and enables the
corner-turn and weight reads. Every stage carries a valid bit, so after the last read of a frame its
tail drains on FIFO room alone, and the lanes accumulate only valid samples. Because the frame order
is cycle-exact, a stalled cycle holds every stage.

The decision is computed one cycle ahead from registered state and registered in six copies, one
near each group of loads: the corner turn and delay rotator in the west, lanes 0 to 3, lanes 4 to 7,
the north weight row, the south weight row, and the fringe rotator. The copies carry a keep
attribute so that synthesis does not merge them. No clock gate is enabled by ``advance``, because a
gate's enable must arrive earlier than a flop's.

The FIFO room flag is true with at least 64 free words, as seen from the core side with the
synchronized read pointer. The read side never holds more than 56 beam words between the read issue
and the FIFO, and the other 8 cover a packet header, a status reply and the flag's lag.

The write-side banks follow the parser, weight writes follow the slot logic, the FIFO write port
follows the output framer and the FIFO read port follows the ``out_clk`` stage. Only read-side
accesses follow ``advance``, so none of them can deadlock the input or the output.

Weight slots
~~~~~~~~~~~~

In the base revision the pending word for macro ``m`` is written in the first cycle in which the
lanes do not read macro ``m`` and ``scan_en`` is low. In a running frame macros 0 and 1 are free for
32 of every 64 cycles and macros 2 and 3 for the other 32, so a word waits at most 32 cycles.

The ECO revision allows the write only in the first cycle of each weight group, in which the lanes
use the held early word and read no other word, or while the lanes stand at the start of a frame with no complete frame to read and no read
of the previous frame in the weight read stages. A word aimed at element 0 of that group in macro 0
or 1, which was read early, is written in the group's first cycle too, and pair 0 is read at the same
address in that cycle. The written macro passes the new word through to its output and the capture
takes it, so the group uses the new word. The slot
decision is kept in ``fdu_advance`` with the read position that it needs, so that the slot change
stays inside that module. The only other change of the ECO is the revision field of the status
reply in ``fdu_parser``.

The sustained workload sends one weight word after each sample segment, which is 16 words a frame.
Both revisions accept that rate without back-pressure. A sample frame is sent as 16 segments of 64
beats so that one weight word can pass in every group. A whole frame in one packet would hold the
16 words back until the frame had passed, and the ECO revision, with one slot in each group, could
then not keep pace.

Configuration shadow set
~~~~~~~~~~~~~~~~~~~~~~~~

The delay rotator holds 32 delay slopes and the fringe rotator holds the phase, rate and channel slope
of 16 beams, each as a shadow set written by the parser and an active set that the pipeline uses,
with a dirty bit for each entry. A delay or fringe write applies to the first frame that is not yet
complete. The parser records that frame in a two-bit tag. The load travels with the pipeline. While
the read position waits at the start of the tagged frame, the delay rotator copies its dirty entries
into the active set, whose slope is looked up as each step enters the rotator. The shadow set cannot
change once that frame is complete, so the copy at the frame's first step is the one that counts.
The first read step carries a load flag down the pipeline, and the fringe rotator copies its dirty
entries when the frame's first beam sum reaches it. At every frame's first sum the fringe rotator advances the phase of each beam
that was not loaded by that beam's rate. The parser clears its pending flag when the fringe rotator
reports the load. A further write for a later frame waits until then, so the shadow set never holds
values for two frames.

Output and resets
-----------------

Beam words enter the FIFO in the cycle in which the fringe rotator produces them. Packet headers and
status replies use free cycles of the write port. After the last word of a beam packet the framer
writes a waiting status reply and then the next packet's header. At least 24 free cycles separate
two frames' words, which covers the six words that this needs.

The only crossings between ``core_clk`` and ``out_clk`` are the FIFO's Gray pointers, the reset
bridges and the filler count, each behind ``fdu_sync`` or ``fdu_reset_sync``. Each domain's FIFO
pointers are cleared asynchronously by their own reset and on a clock edge of their own by the other's.
The other reset arrives through ``fdu_sync``: the output reset flag as ``output_down`` on the core
side, and the ``core_rst_n`` pin as ``core_running`` on the output side. So no register of one clock is
cleared between its edges by the other domain's reset. While the output side is in reset the framer
writes nothing, drops whole packets and treats the FIFO as empty, so the lanes keep running. After a
core reset alone the ``out_clk`` stage completes the packet that it has open with filler words, so
the receiver never sees a cut packet. Words that it has read from the FIFO macro but not yet queued
when ``core_running`` falls are dropped, because the core reset can write the macro at an undefined
address while it clears the write side. The Kildare-FDU interface gives each reset's effect and its
minimum length.

The weight macros keep their contents through a core reset. Every register that drives their
address, data or enable pins resets on a clock edge rather than asynchronously (the north and south
advance copies, the weight read stage, the early word, the read position, the weight stages,
``buffer_full`` and ``weight_pending``), so those pins change only at a clock edge. Their read and
write enables are gated by ``core_reset_n``, so at the first edge after the reset arrives the macros
are closed before any of those registers can present a wrong address. The gate path is an ordinary
timed path from the reset synchronizer. The Kildare-FDU interface, section Resets, gives what a core
reset leaves in the weight memories.
The FIFO's write side is built in the same way: the write pointer resets on a clock edge and the
write port is gated by ``core_reset_n``, so a write that the reset cuts can disturb only the free word
after the last one written.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - ``func`` (120 MHz part)
     - ``func133`` (133 MHz grade)
     - ``shift``
     - Source
   * - ``core_clk``
     - 8.333 ns
     - 7.5 ns
     - 20 ns
     - North edge, at the east end, next to the chip's clock pad
   * - ``out_clk``
     - 10 ns
     - 10 ns
     - 20 ns
     - East edge, from the downstream link

The two clocks are asynchronous. ``core_clk`` must reach the corner-turn banks at the far west. Its
tree is the tree builder's own, with root buffers from the pin towards the centre of the sinks, then
balanced levels down to leaf clusters, routed on Metal4 and Metal5 at the default width and spacing.
Each clock has at most 2.7 ns of insertion delay and 0.6 ns of skew, measured over registers and
macro clock pins. The library's fanout limit of 8 binds the tree. ``out_clk`` clocks only the FIFO
read port and the output stage.

Clock gates use ``sg13g2_slgcp_1`` behind ``fdu_clock_gate``, with ``scan_en`` on the test enable.
They gate whole register banks on coarse enables: configuration registers on their write strobes,
and the lanes and rotators when no frame is in flight.

Timing budgets
--------------

Setup is checked at the slow corner (1.08 V, 125 C) with 5% on-chip variation, hold at the slow and
fast corners. Port delays count from the mean clock arrival at the registers, so the clock tree's
insertion delay does not eat into them.

.. list-table:: Port budgets in function
   :header-rows: 1

   * - Interface
     - Clock
     - Outside delay
     - Left inside in ``func``, after 250 or 300 ps of uncertainty
     - Left inside in ``func133``
   * - Element stream inputs
     - ``core_clk``
     - 3.75 ns
     - 4.33 ns to the first register
     - 3.5 ns
   * - ``elem_ready``
     - ``core_clk``
     - 4.2 ns
     - 3.88 ns from the register
     - 3.05 ns
   * - ``frame_sync``
     - ``core_clk``
     - 4.5 ns
     - 3.58 ns to the first register
     - 2.75 ns
   * - Beam stream outputs
     - ``out_clk``
     - 4.0 ns
     - 5.7 ns from the register
     - 5.7 ns
   * - ``beam_ready``
     - ``out_clk``
     - 4.0 ns
     - 5.7 ns to the first register
     - 5.7 ns
   * - Scan ports
     - ``core_clk``, ``out_clk`` for chain 7
     - 4.0 ns
     - 4.08 ns
     - 3.25 ns on ``core_clk``

Every port is registered at the block edge, so each budget holds a register, the port's buffer and
the wire to the pin.

SRAM read path
~~~~~~~~~~~~~~

At the slow corner the read access is 6.42 ns (512x64), 6.38 ns (512x32) and 5.25 ns (two-port).
With 5% derate the 512x64 access is 6.74 ns. From 8.333 ns that leaves 8.333 - 0.25 - 6.74 = 1.34 ns,
and after the capture register's setup of about 0.1 ns and some skew about 1.0 ns for the wire. So
every read data bit is captured by a register placed at the macro's pins. Address and write data have
about 5 ns to spare.

Macro input hold
~~~~~~~~~~~~~~~~

The macros' hold times on address and data are 0.87 to 1.06 ns at the slow corner and 0.35 to
0.41 ns at the fast corner, against a register's clock-to-output of about 0.35 ns at the slow corner.
Letting the macro clock lead the register clocks by the 0.7 to 0.8 ns that hold alone would need is
beyond the 0.6 ns skew limit. The macro clocks may lead by about 0.3 ns, which also helps the read
path, and one delay cell (``sg13g2_dlygate4sd3_1`` or similar) at the pins of each of the about 530
functional macro inputs covers the rest. These cells are counted in the area.

Timing
------

Release 1.3 adds a speed grade. The same block, in both revisions, is signed off in a second
functional mode, ``func133``, with ``core_clk`` at 7.5 ns (133 MHz). The 120 MHz part keeps its own
sign-off in ``func``, the first and main mode. ``out_clk`` stays at 10 ns, the uncertainties are those
of ``func`` (250 ps setup and 50 ps hold on ``core_clk``), and the port budgets stay the same in ns,
since the neighbouring blocks' delays and the wire across the die do not shrink with the grade.
Power is still judged at 120 MHz, in ``func``.

Exceptions at 7.5 ns
~~~~~~~~~~~~~~~~~~~~

Every exception of ``constraints/fdu_common.tcl`` was read again against the shorter period.

.. list-table::
   :header-rows: 1

   * - Exception
     - At 8.333 ns
     - At 7.5 ns
   * - Crossing bound, ``core_clk`` to ``out_clk`` and back, with ``-ignore_clock_latency``
     - 8.0 ns, below the shorter functional period
     - 8.0 ns is above 7.5 ns, so a Gray pointer's bits could arrive more than one write cycle
       apart. The bound is now 7.0 ns in every mode. The worst crossing takes about 0.5 ns.
   * - Hold cut on the crossings
     - no hold between unrelated clocks
     - unchanged
   * - Reset release bound from ``core_rst_n`` and ``out_rst_n``, 6.0 ns
     - inside one cycle, 2.333 ns to spare
     - still inside one cycle, with 1.5 ns to spare, over the 0.25 ns setup uncertainty; the worst
       release path takes about 1.1 ns (slack +4.9 ns)
   * - Case analysis on ``scan_en`` and ``test_mode``
     - 0 in ``func``, 1 in ``shift``
     - 0 in ``func133``, as in ``func``

The flow's own constraints (``constraints/fdu_flow.sdc``) leave ``scan_en`` and ``test_mode`` free,
so that placement and repair see the shift paths. At 7.5 ns their broadcast trees would fall under
the crossing bound and the period, which no sign-off mode times, since every mode holds both by case
analysis. The flow therefore bounds them by 10 ns, one ``out_clk`` period.

Release 1.2 at 7.5 ns
~~~~~~~~~~~~~~~~~~~~~

Release 1.2's routed base, timed in ``func133`` before any change (run 019), misses setup by
0.465 ns in sign-off's timing, on 375 endpoints and 67.45 ns in all. Everything else in sign-off's
timing passes. The project's own timer on the flow's parasitics reads -0.439 ns on 371 endpoints.
``scripts/path_groups.tcl`` sorts the endpoints by kind.

.. list-table:: Endpoints of release 1.2 in ``func133`` at slow, by kind
   :header-rows: 1

   * - Kind
     - Failing endpoints
     - Worst slack (ns)
     - Measure
   * - SRAM output to register
     - 371, on all eight read SRAMs: ``u_wt_ram1`` -0.439, ``u_wt_ram2`` -0.339, ``u_ct_bank3``
       -0.321, ``u_wt_ram3`` -0.308, ``u_ct_bank2`` -0.305, ``u_ct_bank1`` -0.143, ``u_ct_bank0``
       -0.124, ``u_wt_ram0`` -0.054
     - -0.439
     - useful skew on the read paths, below
   * - Register to SRAM input
     - none
     - +1.387 (``u_wt_ram1`` enable)
     - none; this kind gives up the time that the read paths take
   * - Register to register, inside each unit
     - none
     - +0.080 (delay rotator), +0.087 (fringe rotator), +0.208 (parser), +0.622 (lanes)
     - setup repair at 7.5 ns in the flow
   * - Clock-gate enables
     - none
     - over +2.5
     - none
   * - Advance copies to their loads
     - none
     - +0.969
     - none
   * - Port paths
     - none
     - +0.851 (``frame_sync``); ``elem_ready`` over +2.5
     - none
   * - Paths across an SRAM channel
     - none
     - +1.969
     - none

The read paths fail for the clock, not the logic. At the slow corner with derate the read access
takes 6.73 to 6.78 ns, the capture register's setup 0.32 to 0.345 ns (a scan flop, not the 0.1 ns of
the first estimate above), the uncertainty 0.25 ns and the gate in front of the capture register
0.16 to 0.20 ns. That is the whole 7.5 ns before any skew. The tree builder balanced each SRAM against
the registers with 8 to 11 balancing buffers on the SRAM's branch, 0.9 to 1.25 ns, and left each
SRAM clocked 0.35 to 0.47 ns after its capture registers, where the plan asked for a lead of about
0.3 ns (Macro input hold, above). The 20 worst paths are in run 019's excerpt.

Measures
~~~~~~~~

1. **The flow works at 7.5 ns.** The flow's ``core_clk`` period is 7.5 ns, so timing-driven
   placement, the tree's repair and the repair after global route work against ``func133``, and
   ``func`` follows with 0.833 ns more. Hold is repaired at both corners, as before.
2. **Useful skew on the read paths** (``flow/clock_skew.tcl``), after the power sizing of the tree
   and before repair, in three steps:

   - A register that captures a read path short of 0.25 ns but hangs on a branch net, beside the
     buffers that the branch drives, moves to the nearest leaf below that branch with room. The tree
     builder left five such capture registers, and they were the earliest of their SRAM's captures.
   - Each SRAM whose read paths lack 0.25 ns gets its own copy of the buffer at its clock pin, in
     the same place, fed from an earlier net of its branch: as far up as its read paths need, no
     earlier than the clock's latest register arrival less 0.47 ns, no more than 400 um from that
     net's driver, and never onto a net at the fanout limit of 8. The old buffer, and the balancing
     chain above it, go where they drive nothing else. SRAMs that share a chain so move apart, each
     only as far as it needs. The budget of 0.47 ns holds on placement parasitics; with 0.43 ns the
     routed spread over registers and SRAM clock pins was 0.502 ns (run 021), against the limit of
     0.6 ns.
   - Each leaf that holds a register capturing a read path still short of 0.25 ns gets a
     ``sg13g2_buf_4`` ahead of its leaf buffer, up to four, while the paths that start at its
     registers keep 0.4 ns and one more stage (0.13 ns) keeps the leaf at or before the clock's
     latest arrival.

   An earlier SRAM clock gives its inputs more hold margin, and the read paths' hold at the fast
   corner, over 1.79 ns on release 1.2, loses the same time. The power-aware leaf sizing stays; only
   capture leaves get a stage.
3. **Room for the metal-only change.** The ECO revision's weight-slot logic, built from spare gates,
   lies on the paths into the weight SRAMs' enables and addresses and added 1.18 ns to them in
   release 1.2 (``u_wt_ram1`` enable: +1.387 ns in the base at 7.5 ns, +0.212 ns in the ECO
   revision). An earlier weight SRAM clock takes that margin. The flow's constraints bound those
   paths by 6.0 ns, so the base keeps 1.5 ns of the period for the change, which its script cannot
   repair.
4. **The clock ECO stage keeps setup.** ``flow/clock_eco.tcl`` puts no hold delay cell on an
   endpoint with under 0.5 ns of setup slack at the slow corner, and reports it. After the hold
   cells it repairs setup on the routed wires against 7.5 ns, legalizing only the cells that
   change.
5. **No change of RTL, floorplan, pins or SRAM positions.** None of the other kinds fails, and the
   worst register paths (+0.080 ns) are left to repair. Placement follows the flow's constraints.
   The outline stays.

On release 1.2's tree database with placement parasitics, the steps took the worst slack from
-0.473 ns to -0.333 ns (capture registers), -0.157 ns (SRAM clocks, the rest of it on a fringe
rotator register path) and, with one capture stage on 12 leaves and setup repair, to -0.002 ns, with
the spread over registers and SRAMs unchanged at 0.389 ns (run 019's trial).

Results
~~~~~~~

Four builds decided the measures (runs 020 to 022):

.. list-table:: The base at 7.5 ns, the project's routed timing at slow
   :header-rows: 1

   * - Run
     - Skew steps
     - ``func133`` WNS (ns)
     - ``core_clk`` skew (ns)
   * - 019
     - none (release 1.2)
     - -0.439
     - 0.482
   * - 020
     - balancing buffers taken from the top of shared chains; leaf stage within 0.1 ns of the latest
     - +0.047
     - 0.733, over the limit
   * - 021
     - capture registers off branch nets, each SRAM on its own buffer, budget 0.43 ns
     - -0.172
     - 0.502
   * - 022
     - every path group judged, budget 0.47 ns, setup repair on the routed wires
     - -0.012
     - 0.538
   * - 024
     - as 022, and the capture-leaf stages again on the routed database
     - +0.098
     - 0.539

After run 022, ``u_ct_bank0``'s read paths still missed 7.5 ns by 0.012 ns on the flow's parasitics
(0.022 ns in sign-off). What limited them was where the corner-turn SRAM and its capture registers
are clocked: the tree stage judges the capture leaves on placement parasitics, which read the clock
nets near the corner-turn banks about 0.3 ns late, so it stopped those leaves after one stage, while
the routed skew of 0.538 ns left room. Run 024 therefore puts the capture-leaf stages again on the
routed database, in the clock ECO stage (``flow/clock_skew_routed.tcl``): one stage ahead of each of
36 capture leaves, each within the latest register arrival. A capture register that the tree left on
a branch net gets stages ahead of its own clock pin there, by the same count. Sign-off's timing then passes in every
mode: ``func133`` setup +0.058 ns at slow, hold +0.026 ns at fast. A change of RTL was not needed:
each read path holds one gate.

Two faults that the runs found are fixed in the flow. The final stage now fails on a net that
extraction reads as partly unrouted, which a spare's tie net was in runs 021 and 022 (a patch that
extraction drops), and moves such a spare input to another tie cell of its island before routing
both nets again. An island whose ties are full gets one more tie cell for it.
The clock ECO stage repairs setup on the routed wires before the final stage.

Release 1.3 (commit 6a35088, run 027) passed sign-off with ``func133`` setup +0.058 ns at slow, every
endpoint under +0.3 ns an SRAM read path (``runs/024-worst-paths.txt``). The layout of release 1.4,
from the RTL changed for the design faults, has ``func133`` setup +0.136 ns and hold +0.022 ns at
fast in the base (run 031), with the worst path again an SRAM read (``u_wt_ram2`` into
``u_weight_store.capture[184]``).

Floorplan
---------

The outline is a 1.6:1 rectangle at 53% utilization, counting standard cells and macros over the
core. The macros take 1.016 mm2. With about 0.72 mm2 of standard cells after scan, tree, hold cells
and repair, the core is about (1.016 + 0.72) / 0.53 = 3.28 mm2, or roughly 2,290 x 1,430 um.

The first synthesis came out larger, so the floorplan script derived the core from the measured
area instead: 0.740 mm2 of cells, the tie cells that scan flops need, one hold cell at each macro
input, 20% growth for the tree and repair, and the macros, at 53%. That gave a core of
2,435.04 x 1,523.34 um. The routed block measured 0.933 mm2 of cells and 52.5% utilization on it
(run 003 of the run records). Deriving the core again from that area, (0.933 + 1.016) / 0.53 =
3.68 mm2, would move each side by about 0.4%, so at RTL freeze the outline was fixed at the core in
use. With the margins for the rows the die is 2,455.20 x 1,546.02 um, or 3,795,788 um2.

::

   north: frame_sync                                        core_clk, core_rst_n (NE)
   +----------+     +--------------+ +--------------+
   | ct_bank0 |     |  wt_ram0  R0 | |  wt_ram1  R0 |       pins face south
   +----------+     +--------------+ +--------------+
    capture          weight capture   weight capture
   +----------+
   | ct_bank1 |         lanes 0-3          lanes 4-7, fringe rotator
   +----------+
   parser, delay         advance
   rotator, config       control
   +----------+                      +-----------------+
   | ct_bank2 |                      | out_fifo_ram MX |  east: beam_*,
   +----------+                      +-----------------+  out_clk, out stage
    capture                         weight capture, FIFO pins face north
   +----------+     +--------------+ +--------------+
   | ct_bank3 |     |  wt_ram2  MX | |  wt_ram3  MX |       pins face north
   +----------+     +--------------+ +--------------+
   west: elem_* (centred)        south: test_mode, scan_en, scan_in, scan_out

The weight macros form a north row and a south row, flush with the core edge, with their pins
facing the lanes. Lanes 0 to 3 lie between macros 0 and 2, lanes 4 to 7 between macros 1 and 3.
The corner-turn banks stand in the west column in two facing pairs, with their capture registers,
tie cells and hold cells in a channel of about 100 um between the banks of each pair. The parser and
the delay rotator sit between the pairs, next to the element ports. A channel of about 100 um
separates the west column from the weight rows.

The north row needs 416.64 + 100 + 784.48 + 40 + 784.48 = 2,126 um of the 2,290 um, so neither the
FIFO nor the fringe rotator fits east of the weight rows. The FIFO stands against the east edge in
the south half, above macro 3, with its pins facing north. A capture channel lies between it and
macro 3, and a channel of at least 40 um at its west end carries macro 3's weights north. No signal
can cross a macro vertically, because Metal4 is blocked over the macros and Metal5 runs horizontally,
so these channels carry every vertical route. Halos are set for each macro and no macro is rotated
by 90 degrees.

The element stream enters on the west edge, centred, the beam stream leaves on the east edge, frame
sync enters on the north edge and the test ports on the south edge. The placement pads
``fdu_advance`` and its register copies, which keeps their neighbourhood loose for the spare islands
of the next section.

Power grid
----------

Metal1 follows the rows. In SG13G2 Metal5 is horizontal and TopMetal1 vertical. Metal5 carries
horizontal straps, which also cross the SRAMs' vertical Metal4 supply pins (``VDD!``, ``VDDARRAY!``
and ``VSS!``). TopMetal1 carries vertical straps, which are the block's supply pins, so the chip's
horizontal TopMetal2 crosses them. TopMetal2 is left to the chip. Metal5 is the only layer that can
carry signals over a macro, so the strap pitch leaves it most of its tracks. Static IR drop is at most
3% on each rail at the workload's power. Signals use Metal1 to Metal5.

Power
-----

The power goal is at most 57.0 mW on the sustained workload, at the typical corner in ``func`` mode,
as sign-off measures it from the workload's gate-level activity. Release 1.1 drew 63.76 mW in the
base. Its breakdown (run 014, ``make power-breakdown``) shows where that goes.

.. list-table:: Release 1.1 base by class (run 014)
   :header-rows: 1

   * - Class
     - mW
     - Main consumers
   * - Clock
     - 22.75
     - 1,204 leaf buffers (13.15 mW), 350 buffers above them (8.07), 374 dummy loads (1.11)
   * - Sequential
     - 19.76
     - 6,157 flops, 93% of it internal power, drawn mostly at the clock pins
   * - Combinational
     - 13.55
     - logic, repair and hold cells
   * - Macro
     - 7.70
     - the four weight macros (6.00), the corner-turn banks (1.32), the FIFO (0.38)

Internal power is 45.75 mW and switching power 18.00 mW. Leakage (0.016 mW) does not count at
this corner.

.. list-table:: Release 1.1 base by unit, mW (run 014)
   :header-rows: 1

   * - Unit
     - Clock
     - Sequential
     - Combinational
     - Macro
     - Total
   * - Lanes
     - 6.44
     - 8.97
     - 8.80
     - 0
     - 24.20
   * - Weight store
     - 0.80
     - 1.54
     - 0.37
     - 6.00
     - 8.71
   * - Clock trunk (shared by several units)
     - 8.26
     - 0
     - 0
     - 0
     - 8.26
   * - Delay rotator
     - 2.12
     - 1.55
     - 1.81
     - 0
     - 5.48
   * - Fringe rotator
     - 2.10
     - 1.58
     - 1.07
     - 0
     - 4.76
   * - Input parser
     - 1.06
     - 2.62
     - 0.80
     - 0
     - 4.48
   * - Corner turn
     - 0.52
     - 1.05
     - 0.46
     - 1.32
     - 3.35
   * - Output
     - 1.06
     - 1.31
     - 0.11
     - 0.38
     - 2.86
   * - Spare cells
     - 0.23
     - 0.54
     - 0.02
     - 0
     - 0.79
   * - Advance control
     - 0.17
     - 0.58
     - 0.05
     - 0
     - 0.79
   * - Ports, scan and reset synchronizers
     - 0
     - 0.02
     - 0.06
     - 0
     - 0.08

A clock cell belongs to the unit of every register below it, or to the trunk where they span units.
A logic cell belongs to the unit of the nearest register or macro that its output reaches.

The tree builder gave every clock buffer the largest size, ``sg13g2_buf_16``, and the leaves hold
only 5.3 registers on average. A leaf buffer drives at most eight clock pins within 60 um, which a
``sg13g2_buf_4`` drives with a sharp edge, and a ``sg13g2_buf_16`` has 4.6 times the input
capacitance of a ``sg13g2_buf_4`` and about four times its internal energy. The leaf buffers are
therefore the largest single consumer that can be cut without touching the function. The tree's
skew of 0.58 ns is close to its 0.6 ns limit, though, and comes from the gated branches, which the
tree builder balances coarsely. A uniform change of the leaves breaks it. Smaller leaves on every
register tree, for example, moved the latest register by 0.07 ns and left the earliest, which hang
directly on clock gates, where they were.

The other classes offer less. Of the 6,157 flops, 1,844 are clocked while their output changes in
under 1% of their clock cycles, for 3.9 mW of internal power, and 1.55 mW of it lies in the
parser's configuration and status registers. Gating them needs RTL changes, against a bench and a
port trace that must stay as they are. The 99 spare flops take 0.54 mW and their own leaf buffers
0.20 mW, so stopping their clock saves under 0.8 mW. Every SRAM read is used, since the macros are
read only in cycles that step the pipeline, and their read counts per frame are the architecture's:
2,048 per weight macro, 2,048 per corner-turn bank for the frame that it holds. Their input buses
toggle while the macros are idle, because one address and one write-data bus serve every bank, but
that reaches only the macros' input pins and their delay cells. Logic above the smallest drive
strength takes 2.2 mW.

The measures are therefore taken on the clock tree, after it is built and before timing repair
(``flow/clock_sizing.tcl``):

#. The tree builder's dummy loads are removed. They only slow early branches, and smaller buffers
   slow them instead.
#. Every leaf buffer that drives only register clock pins starts at ``sg13g2_buf_4``. A leaf whose
   latest register then arrives later than 0.02 ns before its clock's latest arrival from the tree
   steps up to ``sg13g2_buf_8``, and then to ``sg13g2_buf_16``, until no leaf does.
#. Every ``sg13g2_buf_16`` above the leaves whose registers and macros all have that room steps
   down to ``sg13g2_buf_8``. Round by round, each one with a late register or macro below steps
   back up, until none is late. A buffer that drives a register or macro clock pin directly is
   left as it is. A clock gate passes the clock on, so a buffer that drives one is a branch.
#. The same is done once more from ``sg13g2_buf_8`` to ``sg13g2_buf_4``.

The latest arrival of each clock, and so its insertion delay, stays as the tree builder left it.
The earliest registers, the lanes' gated registers, move later, because the branches above their
clock gates have the most room, so skew falls. Each measure was judged at the clock-tree stage on
release 1.1's database with the workload's activity and placement parasitics (run 014).

.. list-table:: Budget at the clock-tree stage (run 014)
   :header-rows: 1

   * - Step
     - Estimate at typical (mW)
     - Skew at slow (ns)
   * - Release 1.1 tree
     - 64.5
     - 0.511
   * - Dummy loads removed
     - 62.8
     - 0.521
   * - Leaves sized
     - 55.0
     - 0.529
   * - Branches sized to ``sg13g2_buf_8``
     - 54.3
     - 0.440
   * - Branches sized to ``sg13g2_buf_4``
     - 54.2
     - 0.389

The estimate reads 0.7 mW above sign-off's figure on release 1.1, so the base should come to about
54 mW. The ECO revision adds about 0.01 mW, as it did in release 1.1, which leaves about 3 mW of
margin under the goal for both revisions. Skew from placement parasitics reads low, because the
routed tree's earliest registers arrive about 0.2 ns earlier than the estimate gives and its latest
about 0.15 ns earlier. On release 1.1 the estimate gave 0.511 ns and the routed tree 0.58 ns, so the
last step, which adds about 0.05 ns of room, is taken for skew rather than for power.

The rebuilt base draws 53.36 mW and the ECO revision 53.37 mW (runs 015 and 016), with 12.47 mW of
clock power in place of 22.75 mW. Routed, the skew at slow is 0.482 ns and the insertion 2.284 ns.
The worst clock-pin slew at typical rose from 62 to 128 ps, against sign-off's limit of 150 ps.

The measures that the breakdown also shows, clock gates on the parser's registers, gated spare
flops and cell power recovery, are held back for a later revision, since the goal is met without
them. The RTL is therefore unchanged.

Scan
----

The block has full scan with eight chains. Seven hold ``core_clk`` registers, balanced within 5%,
and one holds the ``out_clk`` registers. No chain mixes clocks or ends on a synchronizer's first
stage. In ``test_mode`` the reset synchronizers pass the reset pins straight through. In ``shift``
mode the constraints hold ``scan_en`` and ``test_mode`` at 1, and both clocks run at 50 MHz. The scan
ports stand in the RTL, with ``scan_out`` driven low until the chains are stitched.

Spare cells
-----------

The base carries islands of spare cells, so that a later change to the function can be made on the
metal and via masks alone. The ECO revision is such a change (see the next section). An island is a
small group of cells placed together, with every input tied low and every output left unread.

.. list-table:: One island
   :header-rows: 1

   * - Cell
     - Count
     - Use
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 2 each
     - general logic
   * - ``sg13g2_nand3_1``, ``sg13g2_nand4_1``, ``sg13g2_nor4_1``
     - 1 each
     - wide AND and OR, compares
   * - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - 1 each
     - AND-OR and OR-AND terms
   * - ``sg13g2_xor2_1``, ``sg13g2_xnor2_1``
     - 1 each
     - compares and parity
   * - ``sg13g2_mux2_1``
     - 1
     - selects and register hold paths
   * - ``sg13g2_inv_1``
     - 2
     - polarity
   * - ``sg13g2_buf_2``
     - 1
     - fanout and long nets
   * - ``sg13g2_dlygate4sd3_1``
     - 1
     - hold repair
   * - ``sg13g2_sdfrbpq_1``
     - 1
     - new register, the block's own scan flop
   * - ``sg13g2_antennanp``
     - 2
     - antenna repair on rewired nets
   * - ``sg13g2_tielo``
     - 5
     - input ties, at most 8 loads each

An island holds 15 logic gates, one delay cell, one flop, two diodes and five tie cells, 24 cells and
272.2 um2, in four rows of at most 24 um. Hold can only be repaired on metal with cells that are
already there, so each island keeps a delay cell. A small gate input (0.24 um2) reaches the antenna
ratio of 200 with about 240 um of 0.2 um wire, so a rewired net that runs that far needs a diode
close by, and two rewired inputs of one island may need two.

Islands stand on a regular grid of 13 by 8 points over the core, about 187 by 190 um apart, so that
every standard cell is within 150 um of an island's centre. Grid points over a macro and its 15 um
clearance are left out, and every island moves to the nearest place where all four of its rows lie
on the core and clear of the macros. Points every 10 um along every row stand for the standard-cell
area, because the tree and repair add cells later wherever there is room. Islands are then added
where rows are still out of reach, each at the place that reaches most of them. The 40 um channels
between the weight macros of one row are narrower than an island, so they hold none, and their far
ends are up to about 200 um from one. In release 1.3 a wire buffer of the detailed placement stage's repair,
on the 1.9 mm scan-out net of chain 6, was legalized into the channel between ``u_wt_ram2`` and
``u_wt_ram3``, 161.9 um from the nearest island, and ``make check-spares`` fails on it (run 027).
Since then (commit 77caa21, run 029) the spares stage puts a hard
placement blockage over every row segment farther than ``spare_reach`` less ``spare_block_margin``
(5 um) from every island's centre, and fails if that covers more than ``spare_block_limit`` (1%) of
the rows. On the base it blocks the far ends of both channels and five slivers of under 2 um at the
west core edge, 0.15% of the rows, and the farthest cell is 143.1 um from an island. Release 1.3
was made before this change. A denser block of 4 by 3 islands, 70 um apart, is centred on the registers that the
weight slot reads (``u_advance.early_*``, ``u_advance.weight_*`` and ``u_parser.weight_*``), where the
advance control, the weight read stage and the logic of the weight macros' write enables meet. Grid
points inside that block are left out.

The block's expected change is the ECO of the requirements: about 40 to 80 gates and two flops in
the advance loop. Twice the upper figure is 160 gates and four flops. The dense block alone holds
180 logic gates, 12 flops and 12 delay cells within about 130 um of its centre, so that change can be
built twice over from spares next to the advance logic.

The stage ``flow/spares.py`` places the islands after global placement and before the chains are
stitched, for these reasons:

- Global placement stays as it was without spares, so the base's timing paths keep their shape.
- The spare flops join ``core_clk`` before the tree is built, so they become sinks of the tree on
  ordinary leaves, and the stitching puts them in the seven ``core_clk`` chains by location.
- Detailed placement then legalizes the islands with every other cell.

Each spare flop takes the reset net of the nearest register on the core reset, the reset of
``access_read_north`` in the weight store traced back through its buffers, so it resets to 0 with the
block and, with its
data input tied low, stays at 0 in function mode. Registers without a reset are passed over, because
their reset pin sits on a tie cell. Its scan enable and scan input are stitched like every other
flop, so it shifts like any chain member. The tree builder leaves lone sinks on branch nets, whose
long wires break the clock slew limit, so once the tree is built each spare flop moves to the nearest
``core_clk`` leaf with room under the fanout limit, within 150 um, before timing repair. The spare gates, diodes and
tie cells, and the tie nets, are marked ``dont_touch``, so that repair and buffering never remove,
resize or rebuffer them. The flops are left free, because a ``dont_touch`` flop stops the tree
builder.

The islands come to 99 (70 on the grid, 12 in the dense block and 17 added for reach), 2,376 cells
and 26,944 um2. That is 3.3% of the 0.817 mm2 of standard cells at global placement, and 2.8% of the
routed block's 0.966 mm2, within the 2 to 3% planned for spares. No routed cell lies more than
140 um from an island (run 010). The area buys a metal-only path for
the ECO that the calibration group has not yet approved, and for smaller fixes after the base is on
masks. The added islands lie along the macros' edges, where a dropped grid point leaves rows more
than 150 um away.

A metal-only change connects spares as follows:

#. Take each gate of the change from the nearest island with a free spare of that function, nearest
   to the cells that drive its inputs.
#. Move the spare's inputs from the tie net to the signals, and give its output a new net.
#. Use a spare flop for each new register. Its data input moves from the tie to the next-state
   logic, and its output net, which already carries the scan chain, gets the new loads. Its clock,
   reset and scan connections stay.
#. Where a new path would miss hold, put a spare delay cell in series. The weight-slot change has
   needed none so far, and ``flow/eco_weight_slot.py`` does not time hold, so sign-off's hold at
   fast on the ECO revision judges it. Where a rewired net breaks the antenna rule, connect the
   nearest free spare diode to it and route it again.
#. Remove the wires of every net whose pins changed, the tie nets included, and route them again.
   No cell is added, moved, resized or removed, fill included, and the tree is untouched.

Sign-off takes the spares as they are. Its structure check finds no constant output or unread
input on them, because their outputs have no net, and it fails an ``[[allow]]`` entry that matches
no finding, so the spares are listed nowhere in its configuration (run 010). Its equivalence check
passes with the spare flops, which stay at 0 in function mode.

``make check-spares`` counts the islands and their mix in the final database. It checks that every
spare is still there with its master and ``dont_touch``, that every input is tied in the base, that no
island is spread over more than 40 um, that every spare flop hangs on a leaf of the ``core_clk`` tree,
takes the core reset and shifts into a chain, and that every cell lies within 150 um of an island. A
spare flop in use may take the reset that the change gives it.

ECO revision
------------

The ECO revision is made on the base's routed database, which stays frozen with its clock tree, as
the requirements ask. It changes only metal and via masks, so the base can go to masks first and
take the change later. Its RTL is the base RTL with ``eco/rtl.patch`` applied to a copy in
``build/eco``. The patch adds the register ``weight_read_group``, which marks the first step of a
weight group at the weight read stage and has no reset, the slot logic and the read of a rewritten
early word of the Weight slots section, and the revision field ``0x0002``.

``flow/eco_weight_slot.py`` makes the same change on the routed database as a metal-only change on
the spare islands. It finds every object by its RTL name, because registers keep their names through
synthesis, and it changes the netlist in these steps:

#. Start incremental global routing. The fill stays, because no cell moves.
#. Build the group-start register's next state, the group slot, the idle slot and the early-word
   compare on spare gates, each taken from the nearest island with a free spare of its function.
   The group-start register is the spare flop nearest the weight read stage, which already hangs on
   a ``core_clk`` leaf and sits in a scan chain. Its reset pin moves from the core reset to the output
   of a free spare inverter, whose input stays on the island's tie.
#. Move the write-enable logic's input from ``weight_pending`` to the pending flag gated by the
   open slot. Only the loads whose logic reaches a weight macro's ``A_WEN`` move. The parser's own
   use of the flag stays, so that its clear still follows the writes.
#. Build the rewrite read from the pending flag, the early word and the group slot, gated by
   ``scan_en`` only (a NOR with ``scan_en``): it comes from registers that change only at clock
   edges, so it takes no ``core_reset_n`` gate. OR it into ``A_REN`` and ``A_MEN`` of both pair-0
   macros, after their own ``core_reset_n`` gate and behind their hold cells, and into the data
   input of the weight store's ``access_read_north``.
#. Gate bits 16 and 17 of the FIFO macro's write data with the selection of status word 1, ahead
   of the hold cells at those pins, on spares of the islands beside the FIFO.
#. Take every signal that a spare reads from a net of its buffer tree with room under the fanout
   limit of 8. Where no net has room, the net's scan data load moves behind a spare buffer that the
   change shares.
#. Remove the wires of every net whose pins changed, the tie nets included, and route them again.
   A net that then breaks the antenna rule takes the nearest free spare diode and is routed again,
   and the change stops if a violation remains, because it may not add a diode cell.

.. list-table:: Spares used by the ECO
   :header-rows: 1

   * - Function
     - Spares
   * - Group-start register and its next state
     - 1 scan flop, 2 ``nor4``, 1 ``nand2``, 1 ``inv``, 1 ``mux2``
   * - Group slot and idle slot
     - 2 ``nand3``, 1 ``mux2``, 1 ``nor4``, 2 ``inv``
   * - Early-word compare
     - 4 ``xor2``, 5 ``xnor2``, 1 ``nor4``, 2 ``nand4``, 1 ``nor2``, 1 ``inv``
   * - Open slot and gated pending flag
     - 1 ``o21ai``, 1 ``nand2``, 1 ``inv``
   * - Revision field
     - 1 ``nand3``, 2 ``nand2``, 3 ``inv``

The mix has no OR gate and no gate with an inverted input, so the change is written with NOR, NAND
and inverters: 34 gates and one flop. The estimate was about 40 to 80 gates and two flops. One flop
serves, because the weight read stages already carry the channel bits that mark a group's first step.
Sign-off's ``equiv`` check proves the ECO's final netlist against the ECO RTL synthesized alone, and
its ``frozen`` check holds the ports, pins, pin order, outline, placement, clock tree and base layers
to the base database, with no exception. ``signoff/fdu_eco.toml`` has the same limits as the base. The
testbench's changes for the ECO are ``eco/bench.patch``, and the ECO keeps its own reference trace in
``tests/cases/eco``.

Verification
------------

A bit-exact reference model in Python gives the beam packets and status replies of an element
stream at frame level. Its generator writes the stimulus and expected results of every testbench run
into ``tests/cases``. The self-checking testbench is written from the Kildare-FDU interface. It has at
most twelve runs under 40 seconds together in Verilator, and one of them is the sustained workload,
which prints the throughput figure and gives the activity for power. The first RTL that passes the
testbench is the first release, and its port trace on the sustained workload is the reference for
every later base RTL, cycle for cycle. The workload run compares its ports with that trace in every
cycle and fails at the first difference. ``elem_ready``, ``beam_valid`` and ``beam_last`` are compared
from the first cycle, ``beam_data`` from the first beat that the first release sent, because its
output register has no reset, and ``scan_out`` not at all, because the stitched chains drive it.
``make trace`` writes the trace from the RTL of the first release.

Two runs carry a second case with ``+then``: once the first case passes, the testbench applies both
resets and runs the second. ``reply_order`` sends eight frames back to back to a receiver that is
ready one ``out_clk`` cycle in five and checks where each status reply lands among the beam packets,
then sends 40 requests to idle lanes while the receiver holds the stream. ``stall_weights`` writes a
word for element 0 of group 0 while the lanes stall inside the last group of the frame before, and
checks that the next frame uses it. On the RTL of commit 60e2755 ``make bench-check-fault`` runs
``reply_order`` and ``make eco-bench-check-fault`` runs both with the ECO patch, and each case must
fail there.

Two short simulations of the project's own cover what sign-off does not. ``make xcheck`` runs the RTL
or a netlist in Icarus with four-state values and fails when a control output is unknown after reset.
``make scan-sim`` shifts a pattern through each of the eight chains of the final netlist in ``shift``
mode and fails on any chain that does not return it.

A reset that arrives between clock edges is not seen in a zero-delay simulation, so a static check
covers it. ``make reset-crossings`` synthesizes each revision's RTL into generic gates with the SRAMs
as black boxes. For ``core_rst_n`` alone and ``out_rst_n`` alone, it finds the registers that the
reset clears asynchronously and traces forward from them and from the reset pin, through logic,
with ``test_mode`` and ``scan_en`` at 0. Every register, clock gate or SRAM input that it reaches and
that the reset does not clear is a path. You must remove such a path or list it in
``signoff/reset_crossings.toml`` with its reason. An unlisted path, a listed pattern that matches
nothing and a netlist that the check cannot classify each fail it. ``make reset-crossings-fault``
runs it on the RTL of release 1.3, where it must fail at the framer, the weight SRAMs and the FIFO
read port. The check does not trace what a register that resets on a clock edge does after it has
taken a wrong value at the reset's first edge. The reasons argue that by hand.

The testbench applies both resets through the test-mode bypass before the first clock edge. An
event simulator gives a register no reset edge when its synchronizer starts at 0, and a register
behind a closed clock gate would then keep its start value, where the real flop is held in reset by
the level of its reset pin.

Known weaknesses of the testbench
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's mutant draws leave survivors that no test at the ports reaches: four in the draw over
the whole RTL and one in the draw over the control logic (run 013). The bars pass with them.

* Two mutants of the early-read logic in ``fdu_advance`` keep the weights identical and move only
  the cycle in which a pending word for macro 0 or 1 is written, by up to 32 cycles. The interface
  allows any such cycle, and the workload's weight words never target the group being read.
* A mutant of the fringe rotator's load flag and one of the weight store's pass register change
  an output only if a stall starts at read positions 4, 6 to 9, 36 or 38 to 41 of a pass. A stall
  starts three positions after a FIFO write crosses the room limit, and those writes fall only at
  positions 15 to 22 and 47 to 54, or right after a packet's last word.
* A lost reset of one valid bit in the delay rotator leaves a stale sample two steps ahead of the
  next frame. The lanes add it to an accumulator that the frame's first step restarts.

The old-or-new check of the ``weights`` run accepts a word that lands anywhere inside its window, so
a word that lands a little late is not caught. The 16-bit frame counter's wrap and the saturation of
the missing-pulse count are not tested, and scan is exercised only by ``make scan-sim``. The RTL's
assertions are not disabled during reset. They hold in the testbench because both resets act before
the first clock edge.

The ECO revision's testbench has these further weaknesses. Its mutant draw leaves the same
survivors in the fringe rotator, the weight store and the delay rotator, and one in the early-read
logic that moves a word for macro 0 or 1 by one group. That move shows only when the word becomes
pending in the few cycles between a frame's completion after an input gap and that frame's first
group slot, a latency that the interface does not state, so no test at the ports is tied to it. The
timed cases of the ``weights`` run assume that the lanes start a frame within about 120 cycles of
its last beat. The check on words accepted while the lanes run counts words, so one or two extra
writes in a frame pass unless they mix a group. The group check skips channels in which the old and
new weights give equal beams. The element-0 rule is not tested right after reset, nor after an idle
write that hits the held early word.

Sizes
-----

The first plan estimated about 32,500 cells. The first synthesis of the full RTL came out 31% above
that, so the planned size is corrected here. Nothing was cut or padded. The lanes and rotators are
larger than estimated because of the shadow and active configuration sets (2,560 flops), the 16 beam
phase adders of the fringe rotator, its 16 by 12 complex multiply in eight partial products, and the
four multipliers of each lane.

.. list-table:: Cells by unit
   :header-rows: 1

   * - Unit
     - First estimate
     - Synthesized
     - Flops
   * - Input parser
     - 2,500
     - 2,157
     - 515
   * - Corner turn
     - 1,500
     - 1,214
     - 214
   * - Advance control
     - 500
     - 461
     - 114
   * - Delay rotator
     - 3,500
     - 7,119
     - 1,304
   * - Weight store
     - 1,500
     - 1,543
     - 260
   * - Lanes (8)
     - 17,500
     - 20,840
     - 1,432
   * - Fringe rotator
     - 4,500
     - 12,416
     - 1,899
   * - Output
     - 1,000
     - 1,597
     - 350
   * - Total, hierarchy kept
     - 32,500
     - 47,359
     - 6,092
   * - Total, flattened
     -
     - 41,778
     - 6,058

The unit figures come from a synthesis that keeps the hierarchy, with the flow's mapping and without
the buffers that logic mapping inserts. The flattened figure is the flow's own synthesis, run 001 of
the run records, in which logic is shared across unit boundaries. The planned size of the block is
therefore about 42,000 cells, and about 52,000 after placement with scan ties and repair buffers.
