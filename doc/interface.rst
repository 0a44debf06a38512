=======================
Bitternut-TRN interface
=======================

This note gives what a user of ``trn_top`` sees at its ports and registers,
fully enough to verify the block from outside. The encodings (packets,
registers, burst and settings words, result records) are in the
specification, sections Management stream, Top registers, Channel registers,
Burst requests, PHY settings word and Results. Here we give the rules of each
port, the order of events, and the outcome wherever two requests can meet on
one address or resource.

Streams
=======

All four streams (``mgmt_req``, ``mgmt_rsp``, ``cmd``, ``phy_reg``) follow
the same valid/ready rules:

* A transfer takes place in a cycle in which valid and ready are both high
  at the rising edge of the stream's clock.
* The block never lowers one of its valid outputs, nor changes the data with
  it, before the transfer. It never waits for ready before raising valid.
* The block's ready output (``mgmt_req_ready``) may be high without valid,
  and may fall without a transfer.
* While ``rst_n`` or ``mgmt_rst_n`` is asserted, and until both domains have
  seen the release, ``mgmt_req_ready`` is low and no new response word is
  offered. A response word already on offer when ``rst_n`` alone is asserted
  stays on offer until accepted; ``mgmt_rst_n`` withdraws it. While ``rst_n``
  is asserted ``cmd_valid`` and ``phy_reg_valid`` are low. So no port accepts
  or offers a transfer while the logic behind it is in reset.
* Each stream port reacts to its own domain's reset within 3 cycles of its
  clock (the reset synchronizer). ``mgmt_req_ready`` falls, and no new
  response word is offered, within 4 ``mgmt_clk`` cycles of the ``rst_n``
  pin falling, once the indication has crossed to ``mgmt_clk``; a request
  accepted in that time is answered with trailer RESET.

``cmd`` (burst requests)
------------------------

One request serves all four channels. With ``h`` the handshake cycle:

.. list-table::
   :header-rows: 1

   * - Operation (``cmd_data[15:14]``)
     - ``phy_wdata``
     - ``phy_rdata`` expected
   * - 0, read
     - zero
     - beat ``k`` in cycle ``h + LATENCY + k``
   * - 1, pattern load
     - beat ``k`` in cycle ``h + 6 + k``
     - nothing
   * - 2, write with read-back
     - beat ``k`` in cycle ``h + 6 + k``
     - beat ``k`` as stored, in cycle ``h + LATENCY + k``

``phy_wdata`` is zero in every cycle outside a write window. Consecutive
handshakes are at least ``S = max(B + G, L - 2)`` cycles apart (B beats, G
the gap, L the latency). With ``cmd_ready`` and ``phy_reg_ready`` high they
are exactly ``S`` apart, so a sweep of 256-beat bursts at GAP 16 costs 272
cycles a point. The first point's request, and the repeat of a void point,
is presented 2 cycles after the handshake of its settings word, or ``S``
cycles after the previous request's handshake if that is later. The pattern
load of a read training is presented in the cycle after the clear, one cycle
before the first point's settings word, and does not wait for that word's
handshake.

When ``cmd_ready`` is held low, ``cmd_valid`` and ``cmd_data`` are held, and
the sweep waits. The data window of the point moves with its handshake.
Nothing times out.

``phy_reg`` (settings)
----------------------

During a training every word is a broadcast for the training's direction,
and the PHY is expected to apply it from the cycle after its handshake. The
word of each point is presented in the first cycle after the previous
point's data window (or first, for a training's first point, before its
request).

When ``phy_reg_ready`` is held low, the word is held. If it is accepted later
than 6 cycles before the first cycle of its point's data window, the point is
void: its burst still runs, its result is dropped, VOIDS counts it, and the
same point is requested again once the word has been accepted and ``S``
cycles have passed since the void point's handshake. The repeat comes without
a second settings write. So a slow PHY makes the sweep slower and never stops
it. A word is never presented during a data window of the training.

During APPLY, one word per lane with an eye is written, channel 0 to 3 and
lane 0 to 71 in that order, each held until accepted.

Management packets
------------------

Every request gets exactly one response, in request order, except as
described under `Resets`_. A write's response comes after all its registers
have been written. The response to a read carries the values at the time of
each word's read, one word after another, so a read of several registers is
not a snapshot.

Resets
======

.. list-table::
   :header-rows: 1

   * - Event
     - Seen at the ports
   * - ``rst_n`` alone, no packet in flight
     - ``cmd_valid``, ``phy_reg_valid`` low; ``phy_wdata`` zero within 5
       cycles of the pin; a running training stops;
       registers, role and valid bits return to reset values; ``mgmt_req_ready``
       and ``mgmt_rsp_valid`` low until both domains are out of reset
   * - ``rst_n`` alone while a request is being sent
     - after the reset the rest of that request is accepted and dropped; the
       request gets a response of header 0 and trailer RESET, which can come
       before the rest of the request has been sent
   * - ``rst_n`` alone while requests are accepted but not answered
     - each gets a response of header 0 and trailer RESET, in order
   * - ``rst_n`` alone while a response is being sent
     - the response is completed with zero data words to its stated count,
       then its trailer carries RESET
   * - ``mgmt_rst_n`` alone
     - no response is owed for earlier requests; the first word accepted
       after the reset is taken as a header; registers and a running training
       are not touched; data words of a cut write that were carried out
       before the reset stay written
   * - both together
     - as ``mgmt_rst_n`` alone, and the ``clk`` domain as for ``rst_n``
   * - first access after either reset
     - carried out normally, as soon as ``mgmt_req_ready`` rises

Each reset must be held low for at least 100 ns with both clocks running
(specification, section Resets). A shorter pulse may be missed or act on one
domain only.

Requests that meet
==================

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - write to DELAY_RANGE, VREF_RANGE, PASSES, BURST, GAP or LATENCY during
       a training
     - carried out; the running training keeps the values copied when its
       TRAIN was accepted; the next training uses the new values
   * - COMMAND write while STATUS.busy is set (training or apply)
     - rejected: nothing starts, STATUS.rejected is set; the response is OK
   * - COMMAND with both TRAIN and APPLY, or TRAIN with an empty range,
       PASSES 0 or LATENCY below 8
     - rejected as above
   * - write to a channel register during a training
     - carried out at once; points measured after it use the new value, so
       the pass maps of that training are not defined by a single setting
   * - read of a channel register during a training
     - served; COUNT gives the live counter of the lane
   * - pass-map read during a training (sweep or centering)
     - response with data bit 0 and trailer BUSY; not a bad packet
   * - pass-map read when idle, or during an apply
     - served; the word is the map of the last training of any direction
   * - result read of the current set of the direction in training, from its
       TRAIN until its centering finishes
     - returns 0 (the set is not valid)
   * - result read of the previous set, or of the other direction, during a
       training
     - served with its stored value
   * - result read during an apply
     - served; order with the apply's own reads is free
   * - APPLY of a direction whose current set is not valid
     - no settings word; STATUS.applying falls at once
   * - bad packet
     - no effect but ERRORS + 1 (saturating at 255); response with data bit 0
       and its status
   * - write to ERRORS and bad packets
     - carried out in packet order, since packets are handled one at a time

Register readback after reset
=============================

Every top and channel register reads its reset value from the first access
after either reset that clears it. Role and valid bits read 0 after
``rst_n``, so every result reads 0 and APPLY writes nothing until a training
finishes.
