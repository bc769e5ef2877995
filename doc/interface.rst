Kildare-FDU interface
=====================

The ``fdu`` block takes a packet stream of element samples and configuration on ``core_clk`` and
returns a packet stream of partial beams on ``out_clk``. This document gives everything that you can
see at the ports, fully enough to build a testbench from it. The block itself is described in the
Kildare-FDU plan.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 8 10 64

   * - Port
     - Dir
     - Clock
     - Function
   * - ``core_clk``
     - in
     -
     - Core clock, 120 MHz (8.333 ns) in function, 50 MHz in scan shift
   * - ``core_rst_n``
     - in
     - async
     - Core reset, active low, asserted asynchronously, released through a synchronizer
   * - ``elem_data[31:0]``
     - in
     - core_clk
     - Element stream beat
   * - ``elem_valid``
     - in
     - core_clk
     - Element stream beat is valid
   * - ``elem_last``
     - in
     - core_clk
     - Final beat of an element packet
   * - ``elem_ready``
     - out
     - core_clk
     - The block accepts the beat; a beat transfers in a cycle with ``elem_valid`` and ``elem_ready`` high
   * - ``frame_sync``
     - in
     - core_clk
     - Frame epoch from the timing block, a one-cycle pulse every 4,096 cycles
   * - ``out_clk``
     - in
     -
     - Output clock, 100 MHz (10 ns) in function, asynchronous to ``core_clk``
   * - ``out_rst_n``
     - in
     - async
     - Output reset, active low, asserted asynchronously, released through a synchronizer
   * - ``beam_data[31:0]``
     - out
     - out_clk
     - Beam stream beat
   * - ``beam_valid``
     - out
     - out_clk
     - Beam stream beat is valid
   * - ``beam_last``
     - out
     - out_clk
     - Final beat of a beam packet
   * - ``beam_ready``
     - in
     - out_clk
     - The receiver accepts the beat
   * - ``test_mode``
     - in
     - static
     - Test mode; reset synchronizers pass the reset pins straight through. Low in function.
   * - ``scan_en``
     - in
     -
     - Scan shift enable. Low in function.
   * - ``scan_in[7:0]``
     - in
     -
     - Scan chain inputs
   * - ``scan_out[7:0]``
     - out
     -
     - Scan chain outputs

Both streams follow the usual valid/ready rules. Once ``beam_valid`` is high it stays high, with
``beam_data`` and ``beam_last`` unchanged, until the beat transfers. The block accepts element beats
whatever ``elem_valid`` did in earlier cycles, and ``elem_ready`` may fall in any cycle. Where a beat
has to wait with ``elem_ready`` low, the block has already taken that beat and takes at most one more
before ``elem_ready`` falls.

Samples and complex numbers
---------------------------

Every complex number is packed with its real part in the low half and its imaginary part in the high
half, both in two's complement.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Width
     - Packing
   * - Element sample
     - 8 + 8 bits
     - real ``[7:0]``, imaginary ``[15:8]``
   * - Weight
     - 8 + 8 bits
     - real ``[7:0]``, imaginary ``[15:8]``
   * - Beam sample
     - 16 + 16 bits
     - real ``[15:0]``, imaginary ``[31:16]``

A frame holds 64 channels of 32 elements. The block forms 16 beams for each channel. Element ``e``
runs from 0 to 31, channel ``c`` from 0 to 63, beam ``b`` from 0 to 15, and the weight group
``g = c / 4`` from 0 to 15.

Element packets
---------------

The first beat of every packet is a header. Its type is in bits ``[31:28]``. ``elem_last`` marks the
final beat. The stated length counts every beat, the header included.

.. list-table::
   :header-rows: 1
   :widths: 18 8 12 62

   * - Packet
     - Type
     - Length
     - Header fields
   * - Null
     - 0
     - 1
     - none
   * - Sample segment
     - 1
     - 65
     - segment ``s`` in ``[19:16]``, frame number in ``[15:0]``
   * - Weight write
     - 2
     - 1 + 2N
     - macro ``m`` in ``[25:24]``, start address in ``[23:15]``, ``N - 1`` in ``[5:0]``
   * - Delay write
     - 3
     - 2
     - element ``e`` in ``[20:16]``
   * - Fringe write
     - 4
     - 3
     - beam ``b`` in ``[19:16]``
   * - Status request
     - 5
     - 1
     - tag in ``[15:0]``

Header bits that the table does not name are ignored. Types 6 to 15 are unknown.

Sample frames
~~~~~~~~~~~~~

A frame is sent as 16 sample segments, segment 0 first. Segment ``s`` carries elements ``2s`` and
``2s + 1``. After its header, beat ``i`` (1 to 64) carries element ``2s + (i - 1) / 32`` and the
channels ``2k`` and ``2k + 1`` with ``k = (i - 1) mod 32``: channel ``2k`` in ``[15:0]`` and
channel ``2k + 1`` in ``[31:16]``. The frame number of segment 0 labels the frame and is returned in
its beam packet. The numbers in later segments are not checked.

A frame is complete when the last beat of its segment 15 has been accepted. Segments have to arrive
in order. A segment whose number differs from the one expected is discarded through its
``elem_last`` and counted as a sequence error, except segment 0, which always starts the frame again
from its beginning, in the same buffer, and is not counted. A segment out of order is counted only as
a sequence error, whatever its length. After a core reset the next segment expected is segment 0.

The block holds two frames, one that the lanes read and one that the parser fills.

Splitting a frame into 16 segments lets one weight word pass between segments, so that a source can
send a weight update in every weight group at the sustained rate of either revision.

Weight writes
~~~~~~~~~~~~~

A weight word is a 64-bit word of weight macro ``m``. It holds the weights of beams ``4m`` to
``4m + 3`` for one element and one weight group, beam ``4m + j`` in bits ``[16j + 15:16j]``. Its
address is ``32g + e``. A weight write carries ``N`` words (1 to 64) to consecutive addresses from
the start address, wrapping from 511 to 0. Each word takes two beats, bits ``[31:0]`` first.

Delay writes
~~~~~~~~~~~~

The beat after the header holds the delay slope of element ``e`` in ``[15:0]`` as a signed number.
Bits ``[31:16]`` are ignored.

Fringe writes
~~~~~~~~~~~~~

The first beat after the header holds the phase of beam ``b`` in ``[15:0]`` and its rate in
``[31:16]``. The second holds its channel slope in ``[15:0]``. Bits ``[31:16]`` of the second beat are
ignored. Phases and slopes count a full turn as 65,536.

Status requests
~~~~~~~~~~~~~~~

A status request asks for a status reply on the beam stream. The header is decoded one or two cycles
after it is accepted, or, behind a beat that waits, when that wait ends. The counters are taken when
the header is decoded, before an error of the request itself is counted. A ``frame_sync`` pulse, or a
missing pulse, within two cycles of that point may or may not be counted in the reply. A second
request is decoded only once the reply to the first has been written into the output FIFO, or dropped
by an output reset.

Processing
----------

The lanes process complete frames in the order in which they completed, each frame exactly once.
The results below are exact: the reference model gives every bit.

Phase table
~~~~~~~~~~~

A phase ``theta`` is a 16-bit number. Its table index is ``k = theta[15:6]``. The table gives
``C(k) = round(2047 cos(2 pi k / 1024))`` and ``S(k) = round(2047 sin(2 pi k / 1024))``, rounded to
the nearest integer (no value lies halfway). Rotating ``x`` by ``theta`` gives ``xr C - xi S`` and
``xr S + xi C``.

Requantizing ``v`` by ``n`` bits gives ``(v + 2^(n-1)) >> n``, an arithmetic shift, saturated to the
stated range.

Delay rotation
~~~~~~~~~~~~~~

For element ``e`` in channel ``c``, ``theta = (d_e (c - 32)) mod 65536``, where ``d_e`` is the delay
slope of the element. The sample is rotated by ``theta`` and requantized by 11 bits to the range
-128 to 127, for each part.

Beamforming
~~~~~~~~~~~

For beam ``b`` in channel ``c`` the sum over the 32 elements of ``w x`` is formed exactly, where
``w`` is the weight of beam ``b``, element ``e`` and group ``c / 4`` and ``x`` the delay-rotated
sample. Each part of the sum is requantized by 5 bits to the range -32,767 to 32,767.

Fringe rotation
~~~~~~~~~~~~~~~

For beam ``b`` in channel ``c`` of a frame, ``theta = (p_b + r_b c) mod 65536``, where ``p_b`` is the
beam's phase for that frame and ``r_b`` its channel slope. The beam sum is rotated by ``theta`` and
requantized by 11 bits to the range -32,767 to 32,767. The result is the beam sample.

The beam's phase for each frame is its phase for the frame before plus its rate. A fringe write
sets the phase for the frame that it applies to, and the rate and channel slope from that frame on.
After a core reset every phase, rate and slope is 0 until written.

When configuration takes effect
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Delay and fringe writes apply from the first frame that is not yet complete when the write's last
beat is accepted, to all of its channels and beams. They are held in a shadow set, which the lanes
load when they start that frame. A delay or fringe write that finds the shadow set holding values
for an earlier frame waits, with ``elem_ready`` low, until the lanes have started that frame. A
source that sends such writes between frames never waits for long, because the earlier frame is
complete and needs no further input.

After a core reset every delay slope is 0 until written. The weights are held in memories that no
reset clears. You have to write every weight that a frame uses before that frame.

A weight word is written into its macro in a cycle in which the lanes read no other word of that
macro. The lanes read each macro word when they reach it, so a weight word takes effect for every
read that follows its write.

.. list-table:: Weight write rules by revision
   :header-rows: 1
   :widths: 18 82

   * - Revision
     - A pending weight word is written
   * - Base
     - in the first cycle in which its macro is not read. Beams of one group can mix old and new
       weights.
   * - ECO
     - only in the cycle in which the lanes start a weight group, or in any cycle while the lanes
       stand at the start of a frame with no complete frame to read and no read of the previous
       frame still on its way to the macros. In the first cycle of a group the lanes use the word
       for element 0 in macros 0 and 1 that they read early, so the write falls between the last
       read of one group and the first read of the next. A word aimed at that early-read word is
       written in that cycle like any other, and macros 0 and 1 read its address again in that cycle
       (the written macro passes the new word through), so the lanes use the new word in that group.
       In the first group that the lanes start after a core reset, or after a write to the
       early-read word while they are idle, macros 0 and 1 are read in that cycle instead, and a
       word for either waits for the next group. No beam mixes old and new weights within a group.

The block holds one pending weight word. Behind a pending word that is still waiting, the block
accepts at most the next word and the first beat of the word after it, and then holds
``elem_ready`` low until the pending word is written.

.. list-table:: Weight rate accepted without back-pressure
   :header-rows: 1

   * - Revision
     - Lanes running
     - Lanes idle
   * - Base
     - one word every 34 cycles, any macro
     - one word every 2 cycles
   * - ECO
     - one word each weight group (256 cycles)
     - one word every 2 cycles

In the ECO revision, once a word for macro 0 or 1 has waited for the next group in this way, words
sent one a group can see back-pressure. The sustained workload sends one weight word after each
sample segment, 16 a frame, the word after segment ``s`` aimed at group ``(s + 8) mod 16`` of any
macro and element, which either revision accepts.

Beam packets
------------

.. list-table::
   :header-rows: 1
   :widths: 18 8 10 64

   * - Packet
     - Type
     - Length
     - Contents
   * - Beam data
     - 1
     - 1,025
     - header with the frame number in ``[15:0]``, then for each channel 0 to 63 the beam samples of
       beams 0 to 15
   * - Status reply
     - 2
     - 4
     - header with the request's tag in ``[15:0]``, then three status words

The type is in header bits ``[31:28]``. Other header bits are 0. A beam sample never has the value
``0x8000`` in either half, so the filler word ``0x80008000`` is never a beam sample. Status word 2 can
have that value.

A status reply is never placed inside a beam packet. It follows the beam packet that is open when the
request is decoded, and goes ahead of a beam packet that is waiting to start. With no packet open and
none waiting, it starts as soon as the output FIFO has at least 64 of its 256 words free, so a
receiver that holds back the beam stream can delay it. Only a beam packet that starts in the cycle of
the decode or the cycle after it can also come before the reply.

Status words
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 18 72

   * - Word
     - Bits
     - Field
   * - 1
     - ``[15:0]``
     - frames completed since the core reset (wraps)
   * - 1
     - ``[31:16]``
     - revision: ``0x0001`` base, ``0x0002`` ECO
   * - 2
     - ``[7:0]``
     - sequence errors
   * - 2
     - ``[15:8]``
     - long packets
   * - 2
     - ``[23:16]``
     - short packets
   * - 2
     - ``[31:24]``
     - unknown packet types
   * - 3
     - ``[3:0]``
     - beam data and status reply packets closed with filler since the output reset (wraps),
       counted when the filling starts and read when the reply is written
   * - 3
     - ``[15:4]``
     - 0
   * - 3
     - ``[23:16]``
     - frame_sync pulses that came early
   * - 3
     - ``[31:24]``
     - frame_sync pulses that were missing

The error and frame_sync counters saturate at 255. The core reset clears every counter except the
filler count, which the output reset clears.

Frame sync
----------

``frame_sync`` is expected every 4,096 cycles. A pulse 4,096 cycles after the one before is on time,
and one 4,095 or fewer cycles after it is early. The block counts the cycles since the last pulse. A
pulse that comes before the count reaches 4,095 is early and starts the count again. When the count
reaches 4,095 without a pulse, the pulse is missing, and the count starts again as if it had come. A
late pulse therefore counts as missing and then early. Nothing is counted before the first pulse
after a core reset. Frame sync has no effect on the data path or on when configuration takes effect.

Errors
------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Case
     - Outcome
   * - Unknown type
     - The packet is discarded through its ``elem_last`` and counted.
   * - Short packet (``elem_last`` before the stated length)
     - The packet ends there and is counted. A sample segment is completed with zero samples, one a
       cycle with ``elem_ready`` low, and counts as received. A weight write keeps the words that
       arrived whole. A delay or fringe write has no effect.
   * - Long packet (no ``elem_last`` at the stated length)
     - The packet takes effect as if it had ended there. The beats up to ``elem_last`` are discarded,
       and the packet is counted.
   * - Segment out of order
     - See Sample frames.
   * - Sample segment before its buffer is free
     - ``elem_ready`` stays low for sample beats until the lanes have made their last read of the
       frame that the buffer holds.
   * - ``frame_sync`` missing, early or late
     - Counted, see Frame sync.

Resets
------

``core_rst_n`` and ``out_rst_n`` must each be held low for at least 40 ns, which is four cycles of
either clock. Each may be asserted at any time, alone or with the other. No port accepts a transfer
while the logic behind it is in reset: ``elem_ready`` is low while the core side is in reset and
``beam_valid`` is low while the output side is in reset.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset
     - Effect
   * - ``core_rst_n`` alone
     - Clears the parser, the corner-turn frame state, the lanes, both rotators, the delay and fringe
       configuration, the counters and the core side of the FIFO. Weight memories keep their
       contents, apart from the word that is being written as the reset arrives, which can be left
       undefined. Weight words accepted but not yet written, at most the last two, are never
       written, so their addresses keep their old words. After release the parser discards every
       beat through the first ``elem_last`` and counts none of them, so a packet cut by the reset
       is never decoded from its middle. A source that starts
       after a reset sends a null packet first. The output side closes the packet that it has open,
       beam data or status reply, at its stated length with filler words ``0x80008000`` and
       ``beam_last``, without withdrawing ``beam_valid``, and then waits for new packets. A packet
       counts as open once the output side has read its header from the FIFO and queued it for the
       port, even before that header reaches the port.
   * - ``out_rst_n`` alone
     - Clears the output stage and the output side of the FIFO. The core side keeps the lanes
       running, drops the rest of any packet that is open, and drops every packet that starts while
       the output side is in reset. It resumes with the next packet that starts after the release.
       A packet starts when its header is written into the output FIFO, or would be if the output
       side were not in reset. A beam packet starts when the lanes start its frame, or right after
       the packet that is open then, and a status reply at the point described under Beam packets. A
       status reply that is dropped is not sent again.
   * - Both
     - As at power-up.

Each reset is released inside the block two to three cycles of its clock after the pin rises.
From the first cycle after that release the block takes part in transfers again: ``elem_ready`` may
be high and ``beam_ready`` is obeyed. A beat that the source holds from the cycle the pin rises is
accepted once ``elem_ready`` rises.

Scan
----

In ``test_mode`` the reset synchronizers pass the reset pins straight through. With ``scan_en``
high the eight chains shift from ``scan_in`` to ``scan_out``, every clock gate is open and no memory
is enabled. In function ``test_mode`` and ``scan_en`` are low.
