=======================================
Bitternut-TRN specification
=======================================

Bitternut-TRN trains the per-bit read and write timing of four HBM4 channels.
For every lane it sweeps a grid of 64 delay steps by 32 Vref steps, judges each
point by comparing a burst of PRBS data, keeps the pass map of every lane in
SRAM, and finds the largest passing rectangle of each map and its center. The
results can be read over the management stream and written to the PHY.

The block is built in ASAP7 at 1.0 GHz as two levels. ``trn_channel`` is a
hardened partition that serves one channel, and ``trn_top`` holds four copies
of it together with the management interface, the sweep sequencer, the
centering engine and the result memories.

.. contents::
   :local:
   :depth: 1

Overview
========

.. list-table:: Levels
   :header-rows: 1

   * - Level
     - Contents
     - SRAMs
   * - ``trn_channel`` (x4)
     - PHY port registers, generator and checker pattern sources, lane
       selects, compare pipeline, error counters, pass staging, pass maps,
       channel registers
     - 9 x fakeram_256x64
   * - ``trn_top``
     - management FIFOs and framing, top registers, channel register
       forwarding, sweep sequencer, burst-request and PHY settings streams,
       centering, results, reset synchronizers
     - 2 x fakeram_256x128

The size parameter is ``NUM_SOURCES``, the number of pattern sources in each
of the two source sets of a channel. It is a parameter of ``trn_channel`` with
a fixed default, and the top instantiates the partition without an override.
The default is set from the first synthesis (see `Size`_).

A training of one direction runs as follows. The host programs the ranges
and the channel registers over the management stream and writes the TRAIN
command. The sequencer clears the pass maps, loads the PRBS pattern into the
DRAM for a read training, and then visits every point of the grid, Vref outer
and delay inner, once for each pass. For every point it writes the PHY
settings, requests one burst for all four channels, and tells the partitions
when the point's data arrives. Each partition compares every returning beat
against its checker pattern, counts the bit errors of each lane, closes the
point against the error threshold, and ANDs the pass bits into its pass maps.
When the last point has closed, the centering engine reads all 36 pass maps
(4 channels x 9 byte groups), writes one result record per lane into the
current result set, and marks the set valid. The APPLY command then writes
the centered settings of every lane with an eye to the PHY.

Clocks and modes
================

.. list-table::
   :header-rows: 1

   * - Clock
     - Period (func)
     - Period (shift)
     - Domain
   * - ``clk``
     - 1.0 ns, from the PHY (8.0 Gb/s deserialized 1:8)
     - 10 ns
     - all core logic at both levels
   * - ``mgmt_clk``
     - 5.0 ns, asynchronous to ``clk``
     - 10 ns
     - management stream side of the two FIFOs and the framing logic

``func`` is the mission mode, with ``scan_en`` and ``test_mode`` low.
``shift`` is scan shift, with ``scan_en`` and ``test_mode`` high and both
clocks at 10 ns.

Clock gates are ICG cells behind the ``trn_clock_gate`` wrapper. Their test
enable is ``scan_en``. The functional enable of every gate is the bank's own
enable ORed with the bank's synchronous reset, because a gated bank would
otherwise never see a clock edge during reset and would keep its old or
unknown value.

Resets
======

``rst_n`` and ``mgmt_rst_n`` are asynchronous and active low. Each is
synchronized in the top by a two-flop reset synchronizer (``trn_reset_sync``)
in its own clock domain. Assertion and release both pass the synchronizer, so
every flop in the design uses a synchronous reset, as the ASAP7 scan flops
have no reset pin. In ``test_mode`` the synchronizers are bypassed and the
reset ports act directly.

Each partition gets its reset from a top flop of its own, so ``rst_n`` is a
synchronous input at the partition level. The partition registers it once
more before use, so it takes no transfer at its ports in the cycle in which
its ``rst_n`` rises; the top sends nothing to a partition in that cycle.

Minimum length
--------------

Both resets must be held low for at least 100 ns (20 ``mgmt_clk`` cycles,
100 ``clk`` cycles) with both clocks running. The figure is twice the
longest chain that a reset must complete while it is asserted, counted with
the first synchronizer stage taken as a full cycle late:

.. list-table::
   :header-rows: 1

   * - Step
     - ``rst_n``
     - ``mgmt_rst_n``
   * - own synchronizer, first stage late
     - 3 clk (3 ns)
     - 3 mgmt_clk (15 ns)
   * - top reset flop and partition reset register
     - 2 clk (2 ns)
     - none
   * - clock gate latch and first gated edge
     - 2 clk (2 ns)
     - 2 mgmt_clk (10 ns)
   * - indication to the other domain (two flops, first stage late)
     - 3 mgmt_clk (15 ns)
     - 3 clk (3 ns)
   * - wait before a FIFO half clears its pointers (see below)
     - 16 clk (16 ns), in parallel with the row above
     - 2 mgmt_clk (10 ns)
   * - other domain clears its FIFO half and framing state
     - 2 mgmt_clk (10 ns)
     - 2 clk (2 ns)
   * - longest chain
     - 33 ns
     - 40 ns

Twice the longest chain gives 80 ns, rounded up to 100 ns.

What a reset of each domain does
--------------------------------

``rst_n`` alone
  Clears every register of the ``clk`` domain at both levels: top registers,
  channel registers, the sequencer (a running training stops), the centering
  engine, the role and valid bits of the results, the pass staging and the
  error counters. The SRAM contents are kept but are no longer trusted: all
  valid bits read 0, and the pass maps hold whatever the SRAMs hold until the
  next training clears them. Both halves of both FIFOs are cleared.
  ``cmd_valid`` and ``phy_reg_valid`` fall within 3 cycles of the pin (the
  synchronizer's latency) and stay low while the reset is active, so a
  request or settings word on offer is withdrawn. ``phy_wdata`` is zero
  within 5 cycles of the pin (synchronizer, top reset flop, partition reset
  register, port register). The PHY's command path is
  expected to be reset together with the block, since ``rst_n`` comes from
  the PHY's clock domain; bursts in flight are abandoned and read data that
  still returns is ignored. The ``mgmt_clk`` side keeps its framing state
  and repairs the packet streams, see `Reset of the management stream`_.

``mgmt_rst_n`` alone
  Clears the ``mgmt_clk`` side: its framing state, its record of outstanding
  requests, and both FIFO halves in that domain. The ``clk`` side clears its
  FIFO halves and its packet engine, which abandons the packet in hand and
  then drops FIFO words until one with the start bit. Registers, a running
  training and the results are not touched. The first word accepted on
  ``mgmt_req`` after the reset is a header.

Both together
  Both of the above.

No port accepts a transfer while the logic behind it is in reset.
``mgmt_req_ready`` is low while either domain is in reset, and until both
halves of both FIFOs are out of reset. ``mgmt_rsp_valid`` offers no new word
in that time. A response word already on offer when ``rst_n`` alone is
asserted stays on offer until it is accepted, as the stream rules require,
because the ``mgmt_clk`` side that drives it is not in reset; the repair of
the response starts with the next word. ``mgmt_rst_n`` withdraws it. Each
stream port reacts to its own domain's reset within the latency of its reset
synchronizer (3 cycles of its clock) after the pin falls; ``mgmt_req_ready``
falls, and no new response word is offered, within 4 ``mgmt_clk`` cycles of
the ``rst_n`` pin falling.

Management stream
=================

Both streams are 32-bit valid/ready streams on ``mgmt_clk``. A word transfers
in a cycle where valid and ready are both high. Once valid is high it stays
high with its data unchanged until the transfer. Every request packet gets
exactly one response packet, and responses come in the order of the
requests.

Request packets
---------------

A request is a header word followed, for a write only, by its data words.

.. list-table:: Request header
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 31:28
     - opcode
     - 1 write, 2 read; any other value is a bad opcode
   * - 27:25
     - target
     - 0 to 3 channel, 4 all channels (write only), 7 top; 5 and 6 are bad
   * - 24
     - reserved
     - ignored
   * - 23:16
     - count
     - number of words minus one (1 to 256 words)
   * - 15:0
     - address
     - first word address; the packet covers address to address + count

The length of a request is count + 2 words for opcode 1 (the header and
count + 1 data words) and one word for every other opcode, whatever the other fields hold. The ``mgmt_clk`` side
frames packets by this rule alone.

Response packets
----------------

A response is a header, the data words of a successful read, and a trailer.

.. list-table:: Response header
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 31:28
     - opcode
     - copied from the request (0 in a response made up after a reset)
   * - 27:25
     - target
     - copied from the request (0 after a reset)
   * - 24
     - data
     - 1 when count + 1 data words follow
   * - 23:16
     - count
     - copied from the request
   * - 15:0
     - address
     - copied from the request

.. list-table:: Response trailer and status codes
   :header-rows: 1

   * - Bits 7:0 of the trailer (bits 31:8 are 0)
     - Status
     - Meaning
   * - 0x00
     - OK
     - carried out
   * - 0x01
     - BAD_OPCODE
     - opcode other than 1 or 2
   * - 0x02
     - BAD_TARGET
     - target 5 or 6, or a read of target 4
   * - 0x03
     - BAD_ADDRESS
     - some word of the packet lies outside one region of the target
   * - 0x04
     - BUSY
     - a pass-map read during a training
   * - 0x05
     - RESET
     - the request or its response was cut or lost by ``rst_n``

A packet with status BAD_OPCODE, BAD_TARGET or BAD_ADDRESS is a bad packet.
It has no effect beyond the error counter, and the data words of a bad write
are consumed and discarded. The status is decided from the header before
anything is carried out, in the order BAD_OPCODE, BAD_TARGET, BAD_ADDRESS,
BUSY (the first that applies), and the header's data bit is set only when the
status is OK and the opcode is read. A write to a read-only region (results,
centers, pass maps) is BAD_ADDRESS. The response of a write is sent after all
its data words have been consumed and, for a good write, carried out.

The ``mgmt_clk`` side accepts a new request header only while fewer than 31
requests are outstanding (accepted, with the response not yet complete). The
host must accept responses while it sends requests, because both FIFOs hold
16 words, and it must start again with a header after it is reset.

Address map
-----------

.. list-table::
   :header-rows: 1

   * - Target
     - Region
     - Address
     - Access
   * - 7 (top)
     - top registers
     - 0x0000 to 0x000F
     - read, write
   * - 7
     - result records
     - 0x1000 + 1024 * previous + 288 * direction + 72 * channel + lane
     - read
   * - 7
     - result centers
     - 0x2000 + 1024 * previous + 288 * direction + 72 * channel + lane
     - read
   * - 0 to 3
     - channel registers
     - 0x0000 to 0x00FF (holes read 0, writes to them are ignored)
     - read, write
   * - 0 to 3
     - pass-map words
     - 0x4000 + {group[3:0], word[7:0], half}, group 0 to 8
     - read
   * - 4 (all)
     - channel registers of all four channels
     - 0x0000 to 0x00FF
     - write

A write to a read-only region, or a read of target 4, is a bad packet. In
the result regions ``previous`` selects the previous set (1) or the current
set (0) of the direction. A pass-map word is 64 bits, read as two 32-bit
halves, half 0 holding bits 31:0. Within a result region the index
``288 * direction + 72 * channel + lane`` (0 to 575) is the record's place in
its set, so bits 9:2 give the SRAM word and bits 1:0 the record in it, and
one read can cover the records of several channels.

Top registers
=============

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Reset
     - Access and meaning
   * - 0x00
     - ID
     - 31:0
     - 0x54524E31
     - read only
   * - 0x01
     - STATUS
     - 0 busy, 1 centering, 2 applying, 3 rejected, 8 to 11 valid, 12 to 13
       role
     - 0
     - read; writing 1 to bit 3 clears it, other bits ignore writes. busy
       covers a training (sweep and centering) and an apply. Valid bit
       8 + 2 * set + direction is set A (0) or B (1) for reads (0) or writes
       (1). Role bit 12 + direction is 1 when set B is the current set of
       that direction.
   * - 0x02
     - DELAY_RANGE
     - 5:0 low, 13:8 high
     - low 0, high 63
     - read, write
   * - 0x03
     - VREF_RANGE
     - 4:0 low, 12:8 high
     - low 0, high 31
     - read, write
   * - 0x04
     - PASSES
     - 3:0
     - 1
     - read, write; number of passes over the grid
   * - 0x05
     - BURST
     - 7:0
     - 255
     - read, write; beats per point minus one
   * - 0x06
     - GAP
     - 4:0
     - 16
     - read, write; cycles between two data windows, used clamped to 8 to
       16
   * - 0x07
     - LATENCY
     - 7:0
     - 32
     - read, write; cycles from a burst request's handshake to its first
       returning beat on ``phy_rdata``
   * - 0x08
     - COMMAND
     - 0 TRAIN, 1 APPLY, 4 direction
     - 0
     - write only, reads 0. TRAIN starts a training of the direction (0
       read, 1 write); APPLY writes the current results of the direction to
       the PHY; a write with neither bit does nothing. Writing both bits, or
       either while STATUS.busy is set, is rejected and sets
       STATUS.rejected. TRAIN is also rejected when a range is empty (low
       above high), PASSES is 0 or LATENCY is below 8. A rejected command
       still gets the status OK. COMMAND lies after the settings, so one
       packet can write the settings and start a training.
   * - 0x09
     - ERRORS
     - 7:0
     - 0
     - read; bad packets received, saturating at 255; any write clears it
   * - 0x0A
     - POINTS
     - 15:0
     - 0
     - read; points of the current or last training that were not void,
       counted when their check starts (so at the end of a training, the
       points stored); cleared when TRAIN is accepted
   * - 0x0B
     - VOIDS
     - 15:0
     - 0
     - read; points voided and repeated by the current or last training;
       cleared when TRAIN is accepted

Unlisted addresses in 0x00 to 0x0F read 0 and ignore writes, and so do
writes to the read-only registers. The sequencer copies DELAY_RANGE,
VREF_RANGE, PASSES, BURST, GAP and LATENCY when TRAIN is accepted, so writes
to them during a training take effect at the next one. STATUS.busy is set
when an accepted command is carried out, before the response of its write is
sent, so a STATUS read after that response sees it. An APPLY of a set that is
not valid shows busy for at most 4 cycles. Bits outside the listed fields
read 0 and ignore writes, and every read-write field reads back as written
(GAP unclamped).

Channel registers
=================

Each partition holds its own copy. A write with target 4 reaches all four
partitions in the same cycle.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Reset
     - Meaning
   * - 0x00 + L (L = 0 to 71)
     - LANE_SEL[L]
     - 4:0 source, 8 invert
     - source = (L / 8) mod NUM_SOURCES, invert 0
     - the source of lane L in both sets; a source number of NUM_SOURCES or
       more selects source 0
   * - 0x50 + S (S = 0 to NUM_SOURCES - 1)
     - SEED[S]
     - 30:0
     - S + 1
     - start state of source S in both sets
   * - 0x70
     - THRESHOLD
     - 11:0
     - 0
     - a point passes when its error count is at most this value
   * - 0x80 + L
     - COUNT[L]
     - 11:0
     - 0
     - read only; lane L's error counter, which holds the count of the last
       closed point until the next point's first beat

Bits outside the listed fields read 0 and ignore writes, and LANE_SEL, SEED
and THRESHOLD read back as written (the LANE_SEL source unclamped).

Writes to the channel registers during a training are carried out at once
and change the points measured after them. The host is expected not to
write them while STATUS.busy is set.

Pattern sources
===============

Every source is a PRBS31 generator (x^31 + x^28 + 1) that produces 64 bits a
cycle. Let the bit sequence be b[0], b[1], ... with b[0] to b[30] equal to
SEED bits 0 to 30 and b[n] = b[n-31] xor b[n-28] for n >= 31. The first word
of a run is b[31] to b[94] (bit i of the word is b[31+i]), the second is
b[95] to b[158], and so on. A zero seed gives zeros.

Both sets, the generator set and the checker set, restart from SEED at every
run, so every point of a training sees the same pattern from its first beat.
The generator set runs for every burst that writes (see `Burst requests`_),
and the checker set for every point.

Lane ``L`` lies in byte group ``G = L / 8`` at position ``P = L mod 8``. Its
8 bits in beat ``k`` of a run are bits ``8P+7:8P`` of word ``k`` of its
selected source, inverted when the invert bit is set. Lane ``L`` owns bits
``8L+7:8L`` of ``phy_wdata`` and ``phy_rdata``. Outside a write window
``phy_wdata`` is zero.

Burst requests
==============

The sequencer requests bursts on ``cmd_valid``/``cmd_data``/``cmd_ready``, one
request for all four channels. ``h`` is the cycle in which the request's
handshake takes place.

.. list-table:: ``cmd_data[15:0]``
   :header-rows: 1

   * - Bits
     - Field
   * - 15:14
     - operation: 0 read burst, 1 write burst (pattern load), 2 write burst
       with read-back (write training point), 3 unused
   * - 13:8
     - 0
   * - 7:0
     - beats minus one (BURST)

For operations 1 and 2, write beat ``k`` is on ``phy_wdata`` in cycle
``h + 6 + k``. For operations 0 and 2, the command path returns read beat
``k`` on ``phy_rdata`` in cycle ``h + LATENCY + k``. For operation 2 the beats
returned are the beats that were written, as the DRAM stored them.

PHY settings word
=================

Settings are written on ``phy_reg_valid``/``phy_reg_data``/``phy_reg_ready``.
The PHY applies a word from the cycle after its handshake.

.. list-table:: ``phy_reg_data[31:0]``
   :header-rows: 1

   * - Bits
     - Field
   * - 31
     - broadcast: 1 sets every lane of every channel, and bits 29:21 are 0
   * - 30
     - direction: 0 read capture, 1 write launch
   * - 29:28
     - channel
   * - 27:21
     - lane, 0 to 71
   * - 20:11
     - 0
   * - 10:5
     - delay step, 0 to 63
   * - 4:0
     - Vref step, 0 to 31

Sweep
=====

A training of direction ``D`` visits the points of the programmed ranges in
the order pass (1 to PASSES), Vref (low to high), delay (low to high). Let
``B`` be the burst length (BURST + 1), ``G`` the gap (GAP clamped to 8 to 16)
and ``L`` the latency (LATENCY).

Start
  When TRAIN is accepted, the role bit of ``D`` toggles, so the previous set
  becomes the current one, and the valid bit of the new current set for
  ``D`` is cleared. The sequencer then clears all 36 pass maps, which takes
  264 cycles.

Pattern load
  For a read training, one write burst (operation 1), requested when the
  clear is over, stores the pattern in the DRAM before the first point, at
  the write settings that the PHY holds. The load is presented one cycle
  before the first point's settings word and does not wait for its
  handshake.
  The command path is expected to use the same DRAM location for every
  training burst.

Data window
  The window of a point is the span of cycles in which its beats are at the
  PHY port where the settings act: cycles ``h + L`` to ``h + L + B - 1`` for
  a read point (``phy_rdata``), and ``h + 6`` to ``h + 5 + B`` for a write
  point (``phy_wdata``).

Settings write
  The settings word of a point (broadcast, direction ``D``, its delay and
  Vref) is presented in the first cycle after the previous point's window.
  The first point's word is presented when the clear is over.

Request
  The first point's request is presented 2 cycles after the handshake of
  its settings word (``phy_reg_ready`` is registered at the pin) and, for a read training, ``S`` cycles after the pattern load's
  handshake. Each later request is presented ``S = max(B + G, L - 2)``
  cycles after the previous handshake, and held until accepted. Requests are
  pipelined: with ``L`` larger than ``G`` the next request is made while the
  previous point's data is still arriving. With ``cmd_ready`` and
  ``phy_reg_ready`` held high a point costs ``S`` cycles, which is ``B + G``,
  at most 272, whenever ``L`` is at most ``B + G + 2``. The ``L - 2`` term
  keeps one point in flight at a time: a point's check start (``h + L - 3``)
  and its void decision come before the next request, so a void point is
  repeated before any later point is requested.

Late settings
  A point is void when its settings word is accepted later than cycle
  ``w - 6``, where ``w`` is the first cycle of its window. The burst still
  runs, but the partitions drop its result and VOIDS counts it. The sequencer
  then waits until the settings word has been accepted (the request follows
  2 cycles after its handshake) and until ``S`` cycles have passed since the
  void point's handshake, and requests the same point again without writing its settings again. The repeat is never void,
  so a slow ``phy_reg_ready`` slows the sweep but always lets it finish. The
  PHY applies a word from the cycle after its handshake; the 6 cycles are the
  design's own lead, needed to tell the partitions in time.

End
  The read-back of the last point ends in cycle ``h + L + B - 1`` for both
  directions. The sequencer waits 16 more cycles for the last close and
  commit, and then starts the centering engine.

PHY settings after a training
  A training leaves direction ``D`` of every lane at the last point swept,
  which is normally outside the eye. APPLY writes the trained settings. The
  host therefore applies read results before a write training, whose
  read-back needs a working read capture, and needs working write settings
  before a read training's pattern load. APPLY writes no word for a lane
  without an eye, which keeps the setting that the PHY holds.

The checker of each partition is started so that its first expected beat
meets the first returning beat of the point at the compare, and it carries
the point's attributes (delay, Vref, first pass, first and last step of the
word, void). At the partition boundary the check start is asserted by the
top's boundary register in cycle ``h + L - 3``, and a generator start in
cycle ``h + 2``.

Compare and point close
=======================

Each lane has a four-stage compare pipeline, counted from the cycle ``T``
in which a beat is on ``phy_rdata``:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
   * - T + 1
     - port register of the read data, and the expected data register
   * - T + 2
     - XOR of read and expected bits (8 mismatch flags)
   * - T + 3
     - popcount of the 8 flags (0 to 8)
   * - T + 4
     - 12-bit saturating error counter
   * - T + 5
     - close: pass = counter at most THRESHOLD, staged in the same cycle
       as the counter restarts

A beat therefore reaches its counter four cycles after the port. The counter
loads the popcount on a point's first beat and adds it, saturating at 4095,
on the others. It uses a 12-bit sparse Kogge-Stone prefix adder with carries
every fourth bit ("Improved Fault Tolerant Sparse Kogge Stone Adder",
section 2). With bursts of at most 256 beats a point can count at most 2048
errors, so the saturation is not reached in operation.

The point closes in the cycle after its last beat has been counted. A void
point's close does nothing. For any other point the lane's pass bit is
written into slot ``delay[2:0]`` of the lane's 8-bit staging word. When the
point is the first step of its word inside the range (``delay[2:0]`` is 0,
or the delay is the range's low end), all other slots of the staging word
are set to fail first. When the point is the last step of its word inside
the range (``delay[2:0]`` is 7, or the delay is the range's high end), the
staged word is committed to the pass map. Delays outside the range are
therefore stored as fail, and a partial range or a one-point range never
carries bits into another word.

Pass maps
=========

Each byte group has one 256 x 64 SRAM. Word address ``{vref[4:0],
delay[5:3]}`` holds, at bit ``8P + delay[2:0]``, the pass bit of the lane at
position ``P`` of the group. A commit of the first pass writes the staged
64-bit word of the group. A commit of a later pass reads the stored word,
ANDs the staged word into it and writes it back (the SRAM has no write
mask). The read-modify-write takes two SRAM cycles, a read and then the
write of the AND of the staged word and the SRAM output, and commits are at
least ``B + G`` cycles apart. Words that no point of the training reaches keep the
zero of the clear.

The top reads map words through the ``map_*`` port with a fixed latency.
Sweep accesses (the clear and the commits) and map reads never meet, because
the top only reads maps while no training is in its sweep. If they do meet,
the sweep access is carried out and the map read returns zero.

Centering
=========

For every lane the centering engine finds the passing rectangle of largest
area: Vref rows ``v1`` to ``v2`` and delays ``d1`` to ``d2``, every point of
it passing. It processes one byte group (8 lanes) at a time. For each
``v1`` from Vref low to high, it ANDs rows ``v1``, ``v1 + 1``, ... into an
accumulator, and after each row finds the longest run of ones in each lane's
64-bit accumulated row. The area is run length times ``v2 - v1 + 1``. The
loop over ``v2`` stops when the accumulators of all 8 lanes are zero or
``v2`` passes Vref high.

Tie rule
  A candidate replaces the best only when its area is larger. Candidates
  come in the order ``v1``, then ``v2``, then ``d1``, all ascending, so among
  equal areas the rectangle with the lowest Vref low bound wins, then the
  lowest Vref high bound, then the lowest delay low bound. Within one row
  pair the longest run is taken, and of equally long runs the one with the
  lowest ``d1``.

A lane whose map has no passing point has no eye. The engine reads rows back
to back, one map word a cycle, without waiting for the zero test of the row
before; rows read after the accumulators have become zero give area 0 and
change nothing. Each row therefore costs 8 cycles. A loop over ``v2`` reads
one row after the row that makes all eight accumulators zero, unless it
reaches Vref high first, and a centering keeps STATUS.centering set for 8
cycles per row read plus 23. The worst case, every point passing, is 36
groups x 528 row pairs x 8 cycles, about 152,000 cycles. A typical eye
stops each ``v1`` loop a row or two after its top edge. A full training of
one direction therefore takes the sweep (557,000 cycles at full range and
one pass) plus at most 152,087 cycles of centering.

The center is the rectangle's midpoint rounded down: delay
``(d1 + d2) / 2`` and Vref ``(v1 + v2) / 2``.

Results
=======

Two 256 x 128 SRAMs hold set A and set B. Each direction has a role bit,
which names its current set, and each set has a valid bit per direction.
Role and valid bits reset to 0. When a training of direction ``D`` starts,
role ``D`` toggles and the valid bit of the new current set for ``D`` is
cleared, so that the set being written never reads as valid. When the
centering of ``D`` finishes, that valid bit is set.

.. list-table:: Result record (32 bits, one per lane)
   :header-rows: 1

   * - Bits
     - Field
   * - 5:0
     - delay low bound ``d1``
   * - 11:6
     - delay high bound ``d2``
   * - 16:12
     - Vref low bound ``v1``
   * - 21:17
     - Vref high bound ``v2``
   * - 22
     - eye: 1 when the lane has a passing point
   * - 31:23
     - 0

A lane without an eye stores the record 0. Four records, lanes ``4Q`` to
``4Q + 3`` at bits 31:0 to 127:96, make a word at address ``72 * D + 18 *
channel + Q`` of the set, 144 words a set.

Each result SRAM has one port. A centering write goes first, then an APPLY
read, then a management read, and a read that loses waits a cycle, so the
latency of a management read varies. A management read of a record of a set
that is not valid for its direction returns 0. The center view (region 0x2000) returns
``{9'b0, eye, 9'b0, vref center[4:0], 2'b0, delay center[5:0]}`` computed from
the record, or 0 when the set is not valid.

APPLY writes, for channel 0 to 3 and lane 0 to 71 in that order, one settings
word (broadcast 0, direction ``D``, channel, lane, center delay, center Vref)
for every lane whose record in the current set has the eye bit. A set that is
not valid for ``D`` writes nothing and the apply ends at once. An APPLY of a
valid set reads all 72 record words of its direction, whether or not a lane
has an eye, and shows STATUS.busy for 577 cycles (applying for the last 576),
plus 2 cycles for each settings word written and one for each cycle that a
word waits for its handshake: 1,153 cycles when all 288 lanes have an eye and
``phy_reg_ready`` is held high.

Concurrent requests
===================

See ``interface.rst`` for the outcome at each port. In short: register and
result reads are served at any time; pass-map reads get BUSY while a
training is running (sweep or centering); writes to the top's range
registers during a training affect the next training; commands while busy
are rejected.

Reset of the management stream
==============================

The ``mgmt_clk`` side frames every packet: it counts the words of each
request from its header and marks the header with a start bit that travels
through the request FIFO with the word. It also counts the requests whose
response has not been completed, and frames each response by its header.

After ``rst_n`` alone:

* The ``clk`` side drops FIFO words until one with the start bit.
* A request that was cut (some but not all words accepted) has the rest of
  its words accepted and dropped by the ``mgmt_clk`` side once the reset is
  over.
* A response that was cut is completed by the ``mgmt_clk`` side with zero
  data words up to its stated count and a trailer with status RESET.
* Every other request without a completed response, including the cut one,
  then gets a response of header (all fields 0) and trailer RESET, in order.

After ``mgmt_rst_n`` (alone or with ``rst_n``) the ``mgmt_clk`` side starts
afresh: the first word accepted is a header, and no response is owed for
requests from before the reset.

The FIFOs are 16 words deep and use Gray-coded pointers synchronized by two
flops. The reset indication of each domain crosses to the other by a
two-flop synchronizer too. A FIFO half clears its pointers some time after
its own domain's indication, so that the other domain sees the indication
first: the ``clk`` half waits 16 ``clk`` cycles (more than three
``mgmt_clk`` cycles), and the ``mgmt_clk`` half 2 ``mgmt_clk`` cycles. While
the other domain's indication is high, its synchronized pointer is ignored,
including in the cycle in which the indication arrives. ``mgmt_req_ready``
rises again within 10 ``mgmt_clk`` cycles of the later release.

Ports
=====

``trn_top``
-----------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Budget (func)
   * - ``clk``, ``mgmt_clk``
     - in
     - 1
     -
     -
   * - ``rst_n``, ``mgmt_rst_n``
     - in
     - 1
     - asynchronous
     - synchronized
   * - ``phy_rdata``
     - in
     - 2304
     - clk
     - input delay 60 to 650 ps
   * - ``phy_wdata``
     - out
     - 2304
     - clk
     - output delay 650 ps
   * - ``cmd_valid``, ``cmd_data[15:0]``, ``cmd_ready``
     - out, out, in
     -
     - clk
     - 450 ps
   * - ``phy_reg_valid``, ``phy_reg_data[31:0]``, ``phy_reg_ready``
     - out, out, in
     -
     - clk
     - 450 ps
   * - ``mgmt_req_valid``, ``mgmt_req_data[31:0]``, ``mgmt_req_ready``
     - in, in, out
     -
     - mgmt_clk
     - 2.0 ns
   * - ``mgmt_rsp_valid``, ``mgmt_rsp_data[31:0]``, ``mgmt_rsp_ready``
     - out, out, in
     -
     - mgmt_clk
     - 2.0 ns
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - static
     - held by case analysis
   * - ``scan_in``, ``scan_out``
     - in, out
     - 46
     - clk, mgmt_clk
     - shift mode only

Channel ``c`` uses ``phy_rdata[576c+575:576c]`` and the same bits of
``phy_wdata``. Scan chains 10c to 10c+9 are those of channel ``c``, chains 40
to 44 are the top's ``clk`` chains and chain 45 its ``mgmt_clk`` chain. The
top has 4,021 ``clk`` flops of its own, so it needs five chains to keep each
under 1,000. In
the RTL the scan outputs are tied low; the chains are stitched after
placement.

``trn_channel``
---------------

Every port toward the top is registered on both sides of the boundary.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low, from a top flop
   * - ``phy_rdata``, ``phy_wdata``
     - in, out
     - 576, 576
     - lane ``L`` at bits ``8L+7:8L``
   * - ``cfg_valid``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
     - in
     - 1, 1, 8, 32
     - channel register access
   * - ``cfg_rdata``
     - out
     - 32
     - read data, at the top's input register 3 cycles after the top's
       ``cfg_valid`` register (2 cycles at the partition's ports); a COUNT
       read returns the counter as it stands in the cycle after ``cfg_valid``
       is at the partition's port
   * - ``pt_gen``
     - in
     - 1
     - restart the generator set for a write burst
   * - ``pt_check``, ``pt_void``, ``pt_pass_first``, ``pt_word_first``,
       ``pt_word_last``, ``pt_delay``, ``pt_vref``
     - in
     - 1, 1, 1, 1, 1, 6, 5
     - restart the checker set for a point, with its attributes
   * - ``pt_beats``
     - in
     - 8
     - burst length minus one, valid with ``pt_gen`` and ``pt_check``
   * - ``pt_clear``
     - in
     - 1
     - clear all 9 pass maps (256 cycles)
   * - ``map_read``, ``map_group``, ``map_addr``
     - in
     - 1, 4, 8
     - pass-map word read
   * - ``map_rdata``
     - out
     - 64
     - the word, at the top's input register 4 cycles after the top's
       ``map_read`` register
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 10, 10
     - scan

Timing at the partition ports, with ``t`` the cycle in which the partition's
input register holds the signal (one cycle after the top's output register):
the generator set is at its seed in ``t + 1``, its first word is registered
in ``t + 2`` and the first write beat is in the ``phy_wdata`` port register
in ``t + 3``. The checker set likewise has its first expected byte in the
expected data register in ``t + 3``, which is the port register cycle
``T + 1`` of the first read beat.

Port drivers and loads
----------------------

Every input is driven by a BUFx4_ASAP7_75t_R and every output drives 3 fF.
The PHY's retiming flops and the command and register interfaces sit within
a few micrometres of the block edge on the base die, so a mid-size buffer and
one flop input plus a short wire stand for them. The same driver and load
are used at the partition's ports, where the top's boundary registers sit
next to the pins.

Timing budgets
==============

All budgets count from the mean clock arrival at the registers of each
level (``at_mean_arrival`` of the sign-off SDC helper), so the clock
insertion delay cancels and only the spread of arrivals must be held. At
1.0 ns, with 30 ps setup uncertainty and 5% derate:

.. list-table::
   :header-rows: 1

   * - Path
     - Outside
     - Left inside
   * - ``phy_rdata`` to port register
     - 650 ps (60 ps minimum)
     - 350 ps less uncertainty, setup and derate, about 290 ps for the wire
       from pin to register
   * - port register to ``phy_wdata``
     - 650 ps
     - about 300 ps for clock-to-output and wire
   * - ``cmd_*``, ``phy_reg_*``
     - 450 ps
     - about 500 ps, registered at the pin
   * - ``mgmt_*`` on ``mgmt_clk``
     - 2.0 ns
     - about 2.9 ns

The partition uses the top's PHY budgets unchanged. The top balances its own
registers to the arrival at the partitions' registers, about 350 ps at SS
(the 430 um branch plus the partition's own insertion), so both levels share
one mean arrival and the budgets hold in flat timing. The port registers of
every partition must lie within the sign-off window of that mean.

The management crossing has no common clock. Each Gray pointer and each
reset indication crossing is bounded by ``set_max_delay -ignore_clock_latency``
of one ``clk`` period (1.0 ns) with ``set_false_path -hold``, so that a
pointer's bits arrive at the synchronizer within one cycle of each other. The
FIFO words are read in the other domain only after the pointer has passed
its synchronizer, at least two cycles of the reading clock after they were
written, so the paths from the FIFO storage to the reading domain are bounded
the same way at one period of the reading clock. The reset ports are bounded
into their synchronizers likewise.

The sign-off window for port registers is 30 ps around the mean arrival (5%
of the period would be 50 ps; the smaller figure binds).

Floorplan
=========

Partition
---------

The partition outline is 210 x 105 um, long edge on the PHY. It comes from
the cell area at 53% utilization and the pin slots:

* The synthesis at ``NUM_SOURCES = 3`` gives 3,860 um2 of cells. Scan flops,
  the clock tree and repair add about a quarter, so about 4,800 um2; the 9
  SRAMs are 9 x 16.72 x 42 = 6,320 um2. At 53% the core is
  (4,800 + 6,320) / 0.53 = 21,000 um2. The pin slots fix the width at 210
  um, and the bands (40 + 20 + 42 um) the height at 105 um, which gives a
  core of about 208 x 102 um, 21,260 um2, and 52% utilization.
* Pin slots: 1,152 PHY pins on the bottom edge, lane 0 at the left, each
  lane's 16 pins (8 read, 8 write) together in a slot of 210 / 72 = 2.92 um.
  Read bits go on M3 and write bits on M5; a slot holds 20 M3 tracks (pitch
  0.144 um) and 15 M5 tracks (pitch 0.192 um).
* Front band, 40 um deep: the lane slices in pin order, port registers
  nearest the pins, then compare, popcount, counters and staging. Room is
  kept next to the port registers for the hold buffers of the later ECO.
* Middle band, about 20 um: the two source sets, each source above its byte
  group (spread evenly when ``NUM_SOURCES`` is not 9). Every bit of every
  source word reaches the 9 lanes of its position across the whole width,
  so 2 x 64 x ``NUM_SOURCES`` nets (1,152 at 9) cross every vertical cut.
  They are routed on M4 and M6 over the front and middle bands, 60 um that
  hold about 1,250 M4 and 940 M6 tracks, less the M6 straps. This caps
  ``NUM_SOURCES`` at about 12 for routing.
* Back band, 42 um: the nine SRAMs in one row, SRAM ``g`` behind byte group
  ``g``. Pairs (0,1), (2,3), (4,5) and (6,7) face each other's pin edges
  (M4) across a channel of 10 um that holds the read-modify-write logic; SRAM
  8 faces the right edge. Each group spans 210 / 9 = 23.3 um, so a pair
  channel of 10 um leaves 1.6 um beside the outer edges.
* Back edge: ``cfg_``, ``pt_``, ``map_``, ``scan_``, ``clk`` and ``rst_n``
  on M3 and M5 in the channels of SRAM pairs (2,3) and (4,5) and the gap
  between them. ``clk`` sits about 12 um left of the middle, because SRAM 4
  covers the middle. The SRAMs block M1 to M4 only, so these about 200
  signals can also run over the SRAM row on M5 and M6.

Top
---

The top outline is 900 x 225 um (4:1). The four partitions sit in a row
4.59 um above the bottom edge, channel 0 at the left, 10 um apart: 4 x 210 +
3 x 10 = 870 um, with 15 um at each side (the macro placer's 0.144 um grid
makes the channels 9.888 um). Below them, above the core's 1.35 um margin,
a strip of four rows holds the buffers of the top's PHY ports, then the
2 um row halo. Their PHY pins sit on the top's bottom edge directly below
the partition pins, each joined through its port buffer in the strip by
short wires. With the partitions on the core's edge, the 4,608 PHY port
buffers had no room below them and were placed in the channels, and global
routing overflowed under the partitions. ``cmd_*`` and ``phy_reg_*`` leave on the bottom edge in the middle channel
together with ``clk`` and ``rst_n``, because from the outer margins their
paths to the sequencer missed the 450 ps budgets by up to 90 ps in placement, and
``mgmt_*`` and ``scan_*`` enter on the top edge. The band above the
partitions, about 112 um deep, holds the management logic and FIFOs below the top
edge pins, the registers and sequencer in the middle, and the centering
engine beside the two result SRAMs.

Clock tree
----------

The partition clock pin is at the middle of its back edge. Inside the
partition the tree builder's register tree clocks the flops and clock gates,
and two branches of the flow's own clock script clock the rest
(``flow/common/post_cts.tcl``). Both hang on a root buffer of their own on
the clock port's net, and both are balanced after they are built, by delay
stages whose cell is chosen for the least remaining miss.

* The 1,152 PHY port registers (the registers behind ``phy_rdata`` and in
  front of ``phy_wdata``, found through buffers and inverters from the
  pins) hang on a spine along the front band: a trunk from below the SRAM
  row to the middle of the band, then a binary tree of SLVT buffers along
  the band down to 32 taps, each driving the about 36 registers of its
  6.5 um of the band. The taps' registers differ only by the taps' loads,
  about 5 ps at SS. The spine stands equally far from the registers' mean
  arrival in both modes: in shift mode the timing model passes no edge
  through a clock gate whose test enable is 1, so that mode's mean counts
  only the registers behind no gate, the port registers among them, and it
  read 25 ps later than the func mean in the partition.
* The nine SRAMs hang on a branch that reaches each pair of SRAMs through
  a side buffer below each half of the SRAM row and a feed buffer in the
  pair's channel, with a repeater where a wire would pass 70 um. Each feed
  is balanced to 80 ps ahead of the registers' mean at SS. The SRAM view
  asks 50 ps of hold on its inputs (55 ps with its 10% derate), and the
  write data leave registers on the register tree, so a lead of 80 ps
  covers the hold time and the derate on the registers' clock path without
  hold buffers. It costs the write paths 80 ps of their at least 270 ps of
  setup slack at SS, and gives the read paths as much.

Scan chains are stitched by placement before the tree exists, and are
ordered again by clock net once it stands (``flow/common/scan_restitch.tcl``).
A chain keeps its flops, its first flop and its last; the inner flops are
grouped by the net that clocks them, so that only a link from one group to
the next crosses the tree. A link between flops on one leaf buffer shares
the whole clock path and needs no hold buffer.

The top delivers the clock pin through a branch of about 400 ps at SS. A
``phy_rdata`` bit launches from the top's reference register and is captured
in the partition at the end of that branch, so the flat hold check takes
5% off the one clock path and adds 5% to the other, where the partition's
own check sees only its own insertion. On the routed layout, flat timing
read ``phy_rdata`` hold 13 to 18 ps worse than the partition alone, after
the top's port buffer had given back about 20 ps. The partition's flow
constraints therefore repair ``phy_rdata`` hold against a minimum input
delay lowered by a 25 ps window: 18 ps of derate, 4 ps for the four
partition pins' skew, and the rest as margin. Sign-off keeps the 60 ps
of the budget.

At the top the partitions' clock pins are taken off before the tree is
built, so that the tree builder does not balance them together with the
clock gates. Afterwards they get matched branches of their own
(``flow/common/partition_clocks.tcl``): a trunk buffer beside the ``clk``
port, an H-tree centre midway between the outer pins, and on each side a
repeater and a leaf buffer between two partition pins, one partition step
(220 um) apart. The top's registers are then balanced to the partitions'
registers (DR-1): buffer stages at the root of the register tree, or in the
partition trunk, bring the mean arrival at the top's flops to the arrival at
the partition pins plus the partitions' mean insertion from their slow
timing view, within half a stage (about 11 ps). Clock slew is at most 80 ps
on every clock net at every corner.

Power
-----

Partitions use M1 to M6: M1 and M2 rails, M5 and M6 straps, an M5 macro grid
over the SRAMs, whose supply pins are on M4, and the supplies presented on
M6 straps. The top adds M7 straps that join the partitions' M6 straps.
Static IR drop is at most 3% of 0.63 V (18.9 mV) per rail, shared as 1%
(6.3 mV) inside a partition and 2% (12.6 mV) in the top. Each SRAM counts
with 4 mW.

Size
====

``NUM_SOURCES`` is 3. The first synthesis ran at 9, one source per byte
group, and gave 36,938 cells a partition; at 3 the partition has 26,801
cells, the nearest to the planned 22,000 within the allowed 3 to 18 (runs/,
synthesis of trn_channel and NUM_SOURCES). The planned size is corrected
accordingly: about 27,000 cells a partition and 17,500 for the top's own
logic, about 125,000 cells and 38 SRAMs in all.

Scan
====

Full scan uses mux-D scan flops (SDFHx1), mapped by synthesis with the scan
enable and scan input tied low, connected to ``scan_en`` after the floorplan
and stitched by
placement, in separate chains for each clock domain, of at most about 1,000
flops. No chain ends on the first stage of a synchronizer. The partition's
chains leave on its back edge and reach their own top ports. The top's own
chain ports start beside the management pins and move along the top edge to
the ends of their chains once these are stitched; after routing, the top's ECO
stage moves any chain port that stands more than 50 um along its edge from
its chain's end beside it. In ``func`` ``scan_en`` and ``test_mode`` are
held low.

RTL freeze
==========

The RTL under ``rtl/`` is frozen as of the revision that took both levels
through routing and the whole sign-off run. A later RTL change needs a reason
from a report, a review or a failing test, and names it in its commit
message; the bench, mutant and coverage runs are repeated with it.
