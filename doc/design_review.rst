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

Spare cells and the metal-only ECO
----------------------------------

The plan's section on spare cells and the mapping of the ECO onto them were reviewed against the
requirements and the plan alone, with the placed and routed databases of the first two base builds
with spares (run 010 of the run records) to work the cases on.

.. list-table:: Findings of the spare-cell review
   :header-rows: 1
   :widths: 5 30 9 34 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - Each spare flop took the reset net of the nearest register. 4,226 registers have no reset
       and hold ``RESET_B`` on a tie cell, so 67 of 98 spare flops were tied out of reset, among
       them the flops of four dense islands. A new register built on one would never reset.
     - serious
     - The flops take the reset net of the nearest register whose reset traces back, through its
       buffers, to the reset of ``weight_read_first``.
     - ``make check-spares`` fails a spare flop on any other reset; run 010
   * - P2
     - The tree builder left 68 of 98 spare flops on branch nets, 42 of them over 150 um from
       their driver (639 um at worst). The clock sink repair on the routed database moved some by
       over 400 um, left 16 in place, and one moved clock pin broke the antenna ratio (213 against
       200).
     - serious
     - After the tree is built, each spare flop moves to the nearest ``core_clk`` leaf with room,
       within 150 um, ahead of timing repair.
     - ``make check-spares`` fails a spare flop on a net that drives a clock buffer; sign-off's
       ``antenna`` and clock slew checks; run 010
   * - P3
     - A 0.24 um2 gate input reaches the antenna ratio of 200 with about 240 um of 0.2 um wire, so
       the wire rule of 500 um does not keep a rewired input safe, and one diode an island is thin
       where two inputs of one island are rewired far. The plan's two sections disagreed on what the
       ECO does on a violation.
     - moderate
     - Two diodes an island. The ECO connects the nearest free spare diode to a violating net and
       routes again, and stops if a violation remains. The plan now says so in both sections.
     - ECO log of run 011 (antenna check after the route)
   * - P4
     - Islands added for reach were laid out over a macro or past the core's edge
       (``spare_i089`` began inside ``wt_ram2`` and legalization moved its flop 174 um), and islands
       in the 16 um gap between the halos of ``wt_ram0`` and ``wt_ram1`` were spread over 89 um.
     - moderate
     - Every island moves to the nearest place where its four rows lie on the core and clear of
       the macros. Channels narrower than an island hold none.
     - ``make check-spares`` fails an island spread over more than 40 um; run 010
   * - P5
     - Legalization moved a repair buffer (``wire20246``) 160 um, from over ``wt_ram2`` to the
       nearest row. The spares did not cause it, and nine more buffers of that run moved 91 to
       143 um the same way.
     - minor
     - None. The buffers come from ``repair_design`` on long nets, as in the base without spares,
       and timing is judged after the move.
     - sign-off's ``slack`` and ``electrical`` checks
   * - P6
     - The plan gave the figures of a superseded run and cited a spare area that no document
       requires.
     - minor
     - The figures are those of the signed-off base, and the 2 to 3% is the plan's own budget.
     - this document

Power recovery
--------------

The plan's Power section, with the breakdown of release 1.1 and the clock sizing script, was checked
against the requirements by reading, and by timing the sizing's decisions on release 1.1's routed
database with sign-off's extracted parasitics. The fixes are in the committed script and plan.

.. list-table:: Findings on the power recovery
   :header-rows: 1
   :widths: 5 30 9 34 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Q1
     - The sizing is judged with placement parasitics and a guard of 0.02 ns, but routed arrivals
       differ by far more. On release 1.1's routed database the leaves sized alone gave 0.652 ns of
       skew, over the 0.6 ns limit, and the whole sizing 0.597 ns, against 0.469 ns from placement
       parasitics. Smaller leaves unload their parents, so the lanes' gated registers, the earliest,
       arrive earlier still.
     - serious
     - Branch buffers above the clock gates are sized too, and a second round steps branches from
       ``sg13g2_buf_8`` to ``sg13g2_buf_4``, which moves the earliest registers about 0.05 ns later.
       Every build is judged on routed parasitics by ``make check-clocks``, and the runs record the
       skew at the tree stage and after routing.
     - ``make check-clocks`` in both modes; runs 015 and 016
   * - Q2
     - The latest arrival that the sizing keeps is a macro clock pin (``u_ct_bank3``), but branch
       buffers were stepped down on register arrivals alone. The FIFO macro's clock pin then came
       later than that limit, and nothing checked it.
     - moderate
     - Macro clock pins join the arrival test of every branch, and leaf buffers that drive a macro
       keep their size.
     - ``make check-clocks`` over registers and macro clock pins; sign-off ``slack`` hold at fast
   * - Q3
     - With ``sg13g2_buf_4`` leaves the worst clock-pin slew at typical rose from 62 to 116 ps on
       release 1.1's wires, and ``flow/clock_eco.tcl`` later moves distant sinks onto a leaf up to
       150 um away without checking the leaf's size. One such move adds about 28 ps.
     - moderate
     - None in the script. The rebuilt base is judged by sign-off's clock-pin slew limit of 150 ps
       at typical, in both revisions.
     - sign-off ``clocks`` (``clock_slew_ps``) in runs 015 and 016
   * - Q4
     - A table of the release's clock nets, written for the review, held an object handle where it
       claimed a wire length, so leaf loads could not be judged from it.
     - minor
     - The table is not part of the project. ``scripts/power_netlist.tcl`` writes no wire column.
     - none needed
   * - Q5
     - The plan says that the metal-only ECO puts a spare delay cell in series where a new path
       misses hold, but ``flow/eco_weight_slot.py`` has no such step, and the base's hold slack at
       fast falls after the sizing.
     - moderate
     - The plan now says that the weight-slot change has needed no delay cell, that the script does
       not time hold, and that sign-off's hold at fast on the ECO revision judges it.
     - sign-off ``slack`` hold at fast on the ECO revision (run 016)

The check found no fault in these: no clock gate or enable is added, so the function and the port
trace are as before; no cell on the advance decision's path changes; no new gated clock exists in
scan shift; insertion stays under 2.7 ns; the port registers stay within 300 ps of the mean arrival;
a spare flop 150 um from an ``sg13g2_buf_4`` leaf sees about 90 ps of slew at typical; the spare
flops stay clocked, so the ECO keeps its flops on existing leaves; and the flops' clock-pin energy at
typical is flat against the slower edges of smaller leaves.

Speed grade at 133 MHz
----------------------

The requirements, the plan's Timing section and run 019's worst-path excerpt were read for faults
between the parts, and the first version of ``flow/clock_skew.tcl`` was run on release 1.2's clock
tree database with the flow's constraints. The read-only timing runs behind the cases below were made
on release 1.2's routed databases in ``func133``. The fixes are in the committed flow and plan.

.. list-table:: Findings on the speed grade
   :header-rows: 1
   :widths: 5 30 9 34 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R13-1
     - The ECO revision's weight-slot logic lies on the paths into the weight SRAMs' enables and
       addresses. In release 1.2 at 7.5 ns, ``u_parser.weight_address[1]`` through seven spare gates
       to ``u_wt_ram1`` ``A_MEN`` has +0.212 ns in the ECO revision against +1.387 ns in the base.
       Moving that SRAM's clock 0.365 ns earlier, as the first skew script did, leaves the ECO
       revision at about -0.15 ns, and the metal-only script cannot repair timing.
     - serious
     - The flow's constraints bound the paths into the weight SRAMs' enables and addresses by
       6.0 ns, so the base keeps 1.5 ns of the period for the change.
     - the ECO revision's timing in ``func133`` on the new base (run 023)
   * - R13-2
     - The first script left the read paths failing: -0.163 ns on release 1.2's tree. SRAMs share
       balancing chains and pin buffers (``u_ct_bank2`` and ``u_ct_bank3``, ``u_ct_bank0`` and
       ``u_ct_bank1``, ``u_wt_ram3`` and the FIFO SRAM's write clock), so removing a chain's top
       buffers moved SRAMs that needed little to the floor, and they then blocked the others.
     - serious
     - Each SRAM gets its own copy of its pin buffer, fed from an earlier net of its branch, and
       moves only as far as its read paths need.
     - run 019's trial; runs 021 and 022
   * - R13-3
     - Five capture registers of failing read paths hung on branch nets, where the leaf step could
       not reach them; they were among the worst endpoints (``u_weight_store.capture[80]`` was
       clocked at 1.666 ns against 1.805 ns for its SRAM's other captures). ``flow/clock_eco.tcl``
       then moved three of them to leaves after routing, without a setup check.
     - serious
     - Those registers move to a leaf below their branch before the skew steps.
     - run 019's trial (WNS -0.473 to -0.333 ns from this step alone); runs 021 and 022
   * - R13-4
     - The leaf step checked the leaf's arrival before adding a stage, so leaves ended up to
       0.027 ns past the latest register, and the spread went to 0.490 ns against a budget of
       0.47 ns. On release 1.2 the routed spread came out up to 0.135 ns wider than the estimate, not
       0.1 ns, so 0.47 ns could read about 0.59 ns routed against the limit of 0.6 ns.
     - moderate
     - A stage is added only while one more (0.13 ns) keeps the leaf at or before the latest
       arrival. The budget was 0.43 ns in run 021, whose routed spread of 0.502 ns let it rise to
       0.47 ns.
     - ``make check-clocks`` in ``func``, ``func133`` and ``shift`` at both corners: 0.502 ns
       (run 021) and 0.538 ns (run 022)
   * - R13-5
     - ``flow/clock_eco.tcl`` adds a delay cell at every fast-corner hold endpoint under 0.03 ns
       without a setup check. It did no harm on release 1.2, where every such endpoint had over
       1.93 ns of setup slack in ``func133``, but the margin is thinner at 7.5 ns.
     - minor
     - An endpoint with under 0.5 ns of setup slack at slow gets no cell and is reported.
     - the stage's log: no endpoint left alone in runs 021 and 022
   * - R13-6
     - The plan's measure said placement does not change, though placement now runs at 7.5 ns; the
       port budget table gave only ``func``; the routed timing reports did not follow a change of
       their constraints.
     - minor
     - The plan is corrected and gives the ``func133`` budgets; the routed reports depend on the
       constraint files.
     - reading; ``make routed-timing``

The check found no fault in these. The SRAMs' read access at slow is 6.27 to 6.73 ns in the Liberty
and about 0.17 ns more with a slow clock edge; their Liberty gives no minimum period, and the minimum
clock pulse width is 0.40 ns at slow. Read-path hold at fast is at least 1.79 ns on release 1.2, so
an SRAM clock 0.4 ns earlier keeps it. The reset bound of 6.0 ns and the crossing bound of 7.0 ns
hold with over 4.9 ns and 6.1 ns of slack; every sign-off entry with modes lists ``func133``.
``elem_ready`` has +2.384 ns in ``func133``, ``frame_sync`` +0.851 ns (the tightest port), and the
clock-gate enables at least +2.797 ns. Not checked at the time of the review: the new base's power,
clock-pin slew, IR drop, spares, scan and sign-off, which the release runs judge.

Two faults were found by the runs after the review, not by it. The skew steps first took the worst
path of the first path group only, so some capture leaves were judged on a reset recovery path and
got no stage (run 021); every group is now judged. A spare's tie net reached one input through a
patch that extraction drops, and sign-off's ``parasitics`` check failed the net (runs 021 and 022);
the final stage now fails on such a net, and moves the input to another tie cell before routing
both nets again.

The release run found one more, after the review and the working build's runs (run 027). A wire
buffer that ``repair_design`` adds at detailed placement was legalized into the 40 um channel
between ``u_wt_ram2`` and ``u_wt_ram3``, 161.9 um from the nearest spare island, and
``make check-spares`` fails both revisions on it against its reach of 150 um. The buffer is on the
scan-out net of chain 6, which runs about 1.9 mm from the chain's last flop, a spare flop in the
south-east island, to ``scan_out[6]`` at the west end of the south edge. The plan's Spare cells
section had named those channels as out of reach; no cell had been placed that deep in one before.
Every scan port lies in the gap between ``u_ct_bank3`` and ``u_wt_ram2``, so the eastern chains'
scan nets run along the south macro row. The fix that the cause points to, a hard placement
blockage over the far part of each such channel, changes the base's placement and was not made in
release 1.3; the miss is listed in the README. The flow has it since (commit 77caa21): both
revisions pass sign-off and ``check-spares`` in a working build, farthest cell 143.1 um (run 029).
No release has been made with it.
