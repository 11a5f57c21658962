=======================
SCTCM decoder interface
=======================

``sctcm_dec`` takes symbol metrics from the demodulator on its west edge,
decodes them in frames of 1,024 symbols and sends 2,048 decoded bits per frame
to the deframer on its east edge. Both streams use valid/ready handshakes on
``dec_clk``. An AHB-Lite slave on ``hclk`` holds the configuration, the status
and three event counters. The two clocks are asynchronous to each other.

This document gives every rule that a testbench needs at the ports. The code,
the arithmetic and the expected decisions are defined in the specification
and its reference model.

Where a rule below counts clock edges across a synchronizer, the count is
that of simulation. In silicon, a synchronizer whose input changes close to
an edge can take one more cycle of its receiving clock. The bounds in
nanoseconds and the counting rule after ``hresetn`` already allow for this.
Bounds in ``hclk`` cycles count ``hclk`` edges, and bounds in ns count only
time in which ``hclk`` runs.

Ports
=====

Budgets count from the mean arrival of the port's clock at the port
registers. An input budget of ``d`` means that the signal settles at most
``d`` ns after that edge and changes no earlier than the edge itself (0 ns).
An output budget of ``d`` means that the outside needs the signal ``d`` ns
before the next edge, and the block holds it until the edge. Every port is
driven by ``sg13g2_buf_4`` and loaded with 10 fF.

.. list-table::
   :header-rows: 1
   :widths: 20 6 6 10 10 10 38

   * - Port
     - Dir
     - Width
     - Side
     - Clock
     - Budget (ns)
     - Function
   * - ``dec_clk``
     - in
     - 1
     - south, west end
     - 
     - 
     - decoder clock, 8.8 ns (8.5 ns after the ECO)
   * - ``dec_rst_n``
     - in
     - 1
     - south, west end
     - none
     - 
     - decoder reset, active low, asynchronous
   * - ``sym_valid``
     - in
     - 1
     - west
     - ``dec_clk``
     - 3.4
     - a symbol is offered
   * - ``sym_ready``
     - out
     - 1
     - west
     - ``dec_clk``
     - 3.8
     - the block can take a symbol
   * - ``sym_sof``
     - in
     - 1
     - west
     - ``dec_clk``
     - 3.4
     - the symbol is the first of a frame
   * - ``sym_data``
     - in
     - 48
     - west
     - ``dec_clk``
     - 3.4
     - eight symbol metrics
   * - ``out_valid``
     - out
     - 1
     - east
     - ``dec_clk``
     - 3.8
     - a beat is offered
   * - ``out_ready``
     - in
     - 1
     - east
     - ``dec_clk``
     - 3.4
     - the deframer can take a beat
   * - ``out_eof``
     - out
     - 1
     - east
     - ``dec_clk``
     - 3.8
     - the beat is the last of a frame
   * - ``out_data``
     - out
     - 32
     - east
     - ``dec_clk``
     - 3.8
     - 32 decoded bits
   * - ``hclk``
     - in
     - 1
     - north
     - 
     - 
     - AHB clock, 20 ns
   * - ``hresetn``
     - in
     - 1
     - north
     - ``hclk``
     - 9.0
     - AHB reset, active low, released in step with ``hclk``
   * - ``hsel``, ``htrans[1:0]``, ``hwrite``, ``hready``
     - in
     - 1, 2, 1, 1
     - north
     - ``hclk``
     - 9.0
     - AHB-Lite transfer control
   * - ``haddr[11:0]``, ``hsize[2:0]``, ``hburst[2:0]``, ``hprot[3:0]``
     - in
     - 12, 3, 3, 4
     - north
     - ``hclk``
     - 9.0
     - AHB-Lite address phase
   * - ``hwdata[31:0]``
     - in
     - 32
     - north
     - ``hclk``
     - 9.0
     - write data
   * - ``hreadyout``, ``hresp``
     - out
     - 1, 1
     - north
     - ``hclk``
     - 10.0
     - always 1 and 0 (zero wait states, OKAY)
   * - ``hrdata[31:0]``
     - out
     - 32
     - north
     - ``hclk``
     - 10.0
     - read data
   * - ``scan_en``
     - in
     - 1
     - south
     - 
     - 10.0 (shift)
     - scan shift enable, 0 in ``func``
   * - ``scan_mode``
     - in
     - 1
     - south
     - 
     - static
     - scan mode, 0 in ``func``
   * - ``scan_in[7:0]``
     - in
     - 8
     - south
     - ``hclk`` (0), ``dec_clk`` (7:1)
     - 10.0 (shift)
     - chain inputs
   * - ``scan_out[7:0]``
     - out
     - 8
     - south
     - ``hclk`` (0), ``dec_clk`` (7:1)
     - 10.0 (shift)
     - chain outputs

The budgets of the AHB ports are against the 20 ns ``hclk`` period, and
those of the ``sym_`` and ``out_`` ports against the ``dec_clk`` period. In
``shift`` both clocks run at 40 ns and every port has a 10 ns budget.

Symbol input
============

Handshake
---------

A symbol is accepted at a rising edge of ``dec_clk`` at which ``sym_valid``
and ``sym_ready`` are both high. The block acts only on accepted symbols, so
``sym_sof`` and ``sym_data`` matter only in those cycles, and the demodulator
may lower ``sym_valid`` without a transfer. ``sym_ready`` does not depend on
``sym_valid``, ``sym_sof`` or ``sym_data`` in the same cycle. It is low while
the decoder is in reset and while no frame set is free or filling, and high in
every other cycle from the third ``dec_clk`` edge after the release of
``dec_rst_n``.

The metric of 8PSK point ``y`` (0 to 7) is ``sym_data[6y+5:6y]``, unsigned,
with larger values meaning more likely. The point with label ``y`` is at
phase ``2 pi y / 8``.

Frame sets
----------

The block holds two frame sets. Each moves through the states below, and the
sets are decoded and sent in the order in which they were filled.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - State
     - Entered when
     - Left when
   * - free
     - the decoder reset ends, or the set's 64th output beat is accepted
     - an accepted ``sym_sof`` opens a frame in it
   * - filling
     - an accepted ``sym_sof`` opens a frame in it
     - its 1,024th symbol is accepted
   * - full
     - its 1,024th symbol is accepted
     - decoding starts (``ENABLE`` is 1, no frame is decoding, and it is the
       older full set)
   * - decoding
     - decoding starts and the configuration image is applied
     - the last decision is written
   * - decided
     - decoding ends
     - the output packer takes it (no set is reading)
   * - reading
     - the output packer takes it
     - its 64th beat is accepted

A set starts decoding at the ``dec_clk`` edge after the one at which it may
start, and decoding takes 2 I x 557 cycles (2 I x 1,069 with one worker) for
I iterations. A decided set's first beat is offered at most 5 cycles after
decoding ends or after the previous frame's ``out_eof`` beat is accepted,
whichever is later.

Only one frame decodes at a time, and only one is sent at a time. With
``ENABLE`` at 0 no new frame starts decoding, a frame already decoding runs
to its end, and the input stops (``sym_ready`` low) once both sets are full.
Which free set the input writer takes is not visible at the ports.

Frame starts
------------

An accepted symbol with ``sym_sof`` high opens a frame at symbol 0 in the set
that is filling, or else in a free set. The next 1,023 accepted symbols
without ``sym_sof`` complete it, and the 1,024th symbol makes the set full and
counts in ``FRAMES_IN``. Any ``sym_sof`` in between starts the frame again, as
the table shows.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Case
     - Outcome
     - ``SOF_ERRORS``
   * - Early ``sym_sof`` (on any symbol of an open frame after the first,
       the one that would be its 1,024th included)
     - The open frame is abandoned, and the set stays filling with this
       symbol as symbol 0.
     - +1
   * - Repeated ``sym_sof`` (on consecutive symbols)
     - Each one restarts the frame, as above.
     - Revision A: +1 for each after the first. Revision B: none after the
       first, so only the first can count (as an early ``sym_sof``).
   * - Missing ``sym_sof`` (symbols while no frame is open)
     - The symbols are accepted and dropped.
     - +1 for each run, at its first symbol
   * - Late ``sym_sof`` (symbols, then ``sym_sof``)
     - The symbols before it are dropped, as above, and ``sym_sof`` opens a
       frame.
     - +1 for the run, at its first symbol
   * - ``sym_sof`` while no set is free or filling
     - ``sym_ready`` is low, so the symbol waits.
     - none

Revision B does not count the repeats because the demodulator's frame
synchronizer holds ``sym_sof`` for several symbols when it reacquires. Note
that in revision B a ``sym_sof`` on the symbol after the one that opened the
frame is a repeat and not an early ``sym_sof``.

A run is the sequence of symbols accepted while no frame is open, and it ends
only when an accepted ``sym_sof`` opens a frame, so a gap in ``sym_valid``
does not start a new run. A run after a decoder reset, when the demodulator
is in mid-frame, counts like any other.

Decoded output
==============

Handshake
---------

A beat is accepted at a rising edge of ``dec_clk`` at which ``out_valid`` and
``out_ready`` are both high. Once ``out_valid`` is high, it stays high, and
``out_data`` and ``out_eof`` stay unchanged, until the beat is accepted. The
one exception is a decoder reset, which lowers ``out_valid`` at once.
``out_valid`` does not depend on ``out_ready`` in the same cycle, and it may
be low between the beats of a frame.

Beats
-----

A frame is sent as 64 beats in a row, with no beat of another frame between
them. Beat ``k`` (0 to 63) carries decoded bits ``32k`` to ``32k+31``, with
bit ``32k+j`` on ``out_data[j]``. Bit ``2x`` is ``u1`` and bit ``2x+1`` is
``u2`` of outer step ``x``. ``out_eof`` is high on beat 63 only. The set
becomes free, and ``FRAMES_OUT`` counts, when beat 63 is accepted.

Frames cut by reset
-------------------

A decoder reset cuts short a frame that is being sent, so the deframer can see
fewer than 64 beats before the next frame's beats. The deframer must take a
frame as the last 64 beats up to and including a beat with ``out_eof``. It
discards only the beats left over from a frame cut short by reset, which are
those that precede these 64 since the previous ``out_eof``. Every frame sent
after a reset is complete, so no good frame is discarded.

AHB-Lite registers
==================

Transfers
---------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Item
     - Rule
   * - Transfer taken
     - At an ``hclk`` edge with ``hsel``, ``hready`` and ``htrans[1]`` high
       (NONSEQ or SEQ) while ``hresetn`` is high. IDLE and BUSY do nothing.
   * - Wait states and response
     - None. ``hreadyout`` is always 1 and ``hresp`` always 0 (OKAY), also
       during ``hresetn``.
   * - Register select
     - ``haddr[11:2]`` selects the word. Addresses not in the map below are
       unmapped, and ``haddr[1:0]`` only selects the byte lanes of a write.
   * - Write data
     - Taken from ``hwdata`` at the edge that ends the data phase. The
       register holds the new value from that edge.
   * - Read data
     - The whole 32-bit word on ``hrdata`` during the data phase of a read of
       a mapped address, as the register stands in that cycle, whatever
       ``hsize``. ``hrdata`` is 0 in every other cycle.
   * - ``hsize``
     - Writes of ``CTRL`` change only the lanes in the table below. Sizes
       above a word act as a word.
   * - ``hburst``, ``hprot``, ``htrans[0]``
     - Ignored. A burst acts as its single transfers.
   * - Unmapped addresses
     - Reads return 0, and writes of any size change nothing.
   * - Read-only registers
     - Writes are ignored.
   * - Transfer cut by ``hresetn``
     - A transfer whose data phase overlaps the assertion is dropped (no
       write, ``hrdata`` 0).

.. list-table:: Write lanes
   :header-rows: 1
   :widths: 30 70

   * - ``hsize``
     - Lanes written
   * - 0 (byte)
     - lane ``haddr[1:0]``
   * - 1 (halfword)
     - lanes 1 and 0 when ``haddr[1]`` is 0, lanes 3 and 2 when it is 1
   * - 2 to 7
     - all four lanes, whatever ``haddr[1:0]``

``ENABLE`` is in lane 0 and ``ITER_M1`` in lane 1, so a byte write to 0x006
or 0x007, or a halfword write to 0x006, leaves ``CTRL`` unchanged.

Revisions
---------

The block is built in two revisions from the same RTL. You select revision
B with the define ``SCTCM_REV_B``, and each revision has its own design
description for the sign-off command.

.. list-table::
   :header-rows: 1
   :widths: 12 44 18 26

   * - Revision
     - Builds
     - Define
     - Design description
   * - A
     - the base at 8.8 ns and its timing ECO at 8.5 ns
     - none
     - ``design.json``
   * - B
     - the metal-only revision
     - ``SCTCM_REV_B``
     - ``designs/sctcm_dec_b.json``

The two differ only in the value of ``ID`` and in the count of a repeated
``sym_sof`` (see Frame starts).

Register map
------------

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 16 50

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x000
     - ``ID``
     - RO
     - 0x5C7D_0100 (A), 0x5C7D_0101 (B)
     - constant, with the metal revision numbered in the low byte
   * - 0x004
     - ``CTRL``
     - RW
     - 0x0000_0701
     - configuration
   * - 0x008
     - ``STATUS``
     - RO
     - 0x0000_0000
     - decoder status
   * - 0x010
     - ``FRAMES_IN``
     - RW
     - 0
     - frames completely received (1,024th symbol accepted)
   * - 0x014
     - ``FRAMES_OUT``
     - RW
     - 0
     - frames completely sent (beat with ``out_eof`` accepted)
   * - 0x018
     - ``SOF_ERRORS``
     - RW
     - 0
     - ``sym_sof`` errors, as counted under Frame starts

.. list-table:: ``CTRL`` fields
   :header-rows: 1
   :widths: 12 14 10 64

   * - Bits
     - Field
     - Reset
     - Meaning
   * - 0
     - ``ENABLE``
     - 1
     - 1 lets the decoder start new frames
   * - 10:8
     - ``ITER_M1``
     - 7
     - iterations minus 1 (1 to 8 iterations)
   * - others
     - 
     - 0
     - read 0, writes ignored

.. list-table:: ``STATUS`` fields
   :header-rows: 1
   :widths: 12 16 72

   * - Bit
     - Field
     - Meaning
   * - 0
     - ``DECODING``
     - a frame is decoding
   * - 1
     - ``FILLING``
     - a frame set is filling
   * - 2
     - ``SENDING``
     - a frame set is being sent
   * - 3
     - ``CFG_MATCH``
     - the decoder's copy of the configuration equals ``CTRL``
   * - 31:4
     - 
     - read 0

Bits 2:0 cross from ``dec_clk`` through a synchronizer. A change shows in
``STATUS`` at most 1 ``dec_clk`` cycle plus 3 ``hclk`` cycles after the
``dec_clk`` edge at which it happens.

``CFG_MATCH`` is 1 exactly when the image last sent equals ``CTRL``, a round
that carried it has completed since it was loaded, and the decoder has taken
an image since its last reset. A write that makes ``CTRL`` differ from the
image last sent therefore makes it read 0 from the next cycle. A write of the
value that ``CTRL`` already holds leaves it at 1.

Counters
--------

The three counters are 32 bits wide and wrap. A write of any value and any
size clears a counter. Each counter counts events at the ports, and an event
falls on the ``dec_clk`` edge at which its transfer is accepted.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Counter
     - Event
   * - ``FRAMES_IN``
     - the 1,024th symbol of a frame is accepted
   * - ``FRAMES_OUT``
     - a beat with ``out_eof`` is accepted
   * - ``SOF_ERRORS``
     - a symbol that counts under Frame starts is accepted

Events can fall on consecutive edges, and on two counters at one edge. Each
event reaches its counter within 400 ns. Leave 1 us without events before
you compare counters exactly. The bounds in ns here and under Configuration
are for the 20 ns ``hclk`` and grow in proportion to a longer ``hclk`` period.

The events cross in rounds of a handshake, with up to 255 events of each
counter waiting on the ``dec_clk`` side, besides those of a round already in
flight. A round takes at most about 35 ``dec_clk`` cycles, so the limit is
reached only when ``hclk`` stops, or runs below about 3 MHz, while ``hresetn``
is high. Events beyond it are dropped.

Once 400 ns have passed since the last event, a counter holds the number of
its events after the clear by the last write to it (see Shared resources).
After a release of ``hresetn``, with the ``dec_clk`` edges counted from the
release:

* an event at the first edge is never counted,
* an event at the second or third edge may or may not be counted,
* every event from the fourth edge on is counted.

A testbench therefore puts no event on the second or third edge, or accepts
either count. Events at edges before the release are never counted, and
those not yet in a counter when ``hresetn`` is asserted are discarded with
it. A decoder reset (``dec_rst_n``) leaves the counters as they are, and
every event accepted before it is delivered, also for a frame that the reset
then loses. Nothing else loses or invents a count.

Configuration
-------------

The decoder holds its own copy of ``ENABLE`` and ``ITER_M1``. A handshake that
never stops refreshes it from ``CTRL`` in rounds of at most 9 ``hclk`` and 6
``dec_clk`` cycles (about 235 ns). The copy only ever holds
the reset image or a whole value that ``CTRL`` held.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - After
     - Within
   * - a write to ``CTRL``, until the copy holds it
     - 400 ns from the edge that ends the data phase
   * - a write to ``CTRL``, until ``CFG_MATCH`` reads 1
     - 500 ns from the same edge
   * - the later release of either or both resets, until the copy equals
       ``CTRL`` and ``CFG_MATCH`` reads 1
     - 500 ns

Poll ``CFG_MATCH`` rather than count cycles. A frame is decoded with the copy
held in the cycle in which its decoding starts, and a change never affects a
frame that is already decoding. A frame whose first symbol is offered after
``CFG_MATCH`` has read 1, following the last write to ``CTRL``, is decoded
with the new configuration.

Shared resources
================

Where two requests can meet on one address or resource, the outcome is as
follows.

.. list-table::
   :header-rows: 1
   :widths: 18 36 46

   * - Resource
     - Requests that meet
     - Outcome
   * - Frame set
     - the packer frees the set that the input writer waits for
     - ``sym_ready`` is high from the cycle after the edge at which the beat
       with ``out_eof`` is accepted.
   * - Frame set
     - a set becomes full while ``ENABLE`` is 0, or while the other set is
       decoding
     - The set waits in full. Sets start decoding in the order in which
       they became full.
   * - Frame set
     - a set becomes decided while the other is being sent
     - The set waits in decided until the other's 64th beat is accepted.
   * - Symbol banks
     - input writer, both workers, output packer
     - Never meet. A set belongs to one unit at a time (the writer while
       filling, the workers while decoding, the packer while reading), the
       workers use different halves, and the forward and backward passes
       use different window parities.
   * - Extrinsic banks
     - the two workers
     - Never meet on one port. In inner half-iterations worker ``t`` uses
       bank ``t``, and in outer ones the QPP places the two workers' words
       in different banks.
   * - Extrinsic banks
     - read and write of one address
     - Never in the same cycle. The write of a word follows its read in the
       same half-iteration, and the next half-iteration starts reading only
       after the last write has landed.
   * - Window banks
     - forward write and backward read
     - Never meet. They use the two banks of different window parity.
   * - ``CTRL``
     - a write, then a read in the next cycle
     - The read returns the new value.
   * - ``CTRL``
     - two writes back to back
     - Both land in order, and the last value wins. The first value may
       never reach the decoder.
   * - ``CTRL``
     - a write while a round is in progress, at the edge at which a round
       loads the image, or during ``dec_rst_n``
     - The write takes no wait state. The new value goes with the next round
       after the decoder is out of reset, within the bounds above.
   * - Decoder's copy
     - a new image arriving in the cycle in which a frame starts decoding
     - The order is free. That frame uses either image, and the next frame
       uses the new one.
   * - Counter
     - a clear and a round that delivers events at the same ``hclk`` edge
     - The counter is left holding the events that the round delivers, so
       none is lost. With a single event in flight it reads 1.
   * - Counter
     - a clear, then a read in the next cycle
     - The read returns 0, or the events delivered at the clear edge.
   * - Counter
     - a read in the data phase that ends at the edge at which a count is
       added
     - The read returns the old value, and the next read includes the count.
   * - Counter
     - a clear while events are in flight
     - Which of them fall before the clear is not visible at the ports. The
       counter is at least the number of events after the clear edge and at
       most the number from 400 ns before it.
   * - Counters
     - events of several counters in one cycle, or of one counter on
       consecutive edges
     - Every event is counted.

Resets
======

Both resets are active low and assert asynchronously. ``dec_rst_n`` is
synchronized inside the block, and ``hresetn`` must be released in step with
``hclk`` (it is an ``hclk`` input with a 9 ns budget). No port accepts a
transfer while the logic behind it is in reset.

.. list-table:: Minimum reset lengths
   :header-rows: 1
   :widths: 18 41 41

   * - Reset
     - ``dec_clk``
     - ``hclk``
   * - ``dec_rst_n``
     - 2 cycles (low across at least 2 edges)
     - none, ``hclk`` may be stopped
   * - ``hresetn``
     - at least 4 edges inside the reset, with ``dec_clk`` running
     - 2 cycles

At the specified periods, 2 ``hclk`` cycles (40 ns) always hold 4
``dec_clk`` edges. These lengths cover both reset synchronizers, the two
handshakes and the decoder's copy of the configuration, which takes the reset
image on every ``dec_clk`` edge while the synchronized ``dec_rst_n`` is low.

.. list-table:: One reset alone
   :header-rows: 1
   :widths: 16 42 42

   * - 
     - ``dec_rst_n``
     - ``hresetn``
   * - While asserted
     - ``sym_ready`` and ``out_valid`` fall at once. Every frame set becomes
       free, so a frame that is filling, full, decoding, decided or being
       sent is lost, and an output frame is cut short. The decoder's copy
       takes the reset image (``ENABLE`` 1, ``ITER_M1`` 7). ``STATUS`` bits
       2:0 read 0 after the lag given under Register map, and ``CFG_MATCH``
       reads 0 from at most 3 ``hclk`` cycles after the assertion. The AHB
       port keeps working with no wait state, and ``CTRL`` is unchanged.
     - Every register takes its reset value at once (``CTRL`` 0x701,
       counters 0), ``hrdata`` is 0 and no transfer is taken. Decoding,
       input and output go on with the decoder's current copy of the
       configuration.
   * - After release
     - ``sym_ready`` rises at the third ``dec_clk`` edge after the release,
       so the first symbol can be accepted at the fourth, and it is handled
       like any other. The copy is reloaded from ``CTRL`` within 500 ns of
       running ``hclk`` and applied at the next frame start. With ``hclk``
       running no frame can be complete by then, so none is decoded with the
       reset image unless ``CTRL`` holds it. While ``hclk`` stays stopped
       after the release, frames can be decoded with the reset image.
     - A transfer is taken from the first ``hclk`` edge after the release.
       The first round starts at once, and the copy becomes the reset image
       and is applied at the next frame start. ``STATUS`` bits 2:0 read 0 in
       the data phase of a transfer taken at the first ``hclk`` edge and show
       the levels from the second, and ``CFG_MATCH`` reads 1 once the first
       round has completed.
   * - Counters
     - Unchanged, as given under Counters.
     - Cleared, and counting starts again after the release as given under
       Counters.

Inside the block, ``dec_rst_n`` returns the sequencer (count, half-iteration,
iteration count and frame-set states), the input writer, the output packer
and the schedule flags of each worker to their reset values, and they keep
them until the next frame starts. The datapath registers, the reversal
buffers and the boundary stores are not reset, because a frame writes each of
them before it reads it, and every worker clock is stopped until then.

Both resets together, or a power-up from a random state, give all of the
above. The decoder's copy holds the reset image after one ``dec_clk`` edge
with the synchronized ``dec_rst_n`` low, even when ``dec_rst_n`` is released
long before ``hresetn``.

Note that ``FRAMES_IN`` minus ``FRAMES_OUT`` is not the number of frames in
the block after a decoder reset, because frames that the reset loses stay
counted as received.

Scan
====

In ``shift``, ``scan_mode`` and ``scan_en`` are 1, ``dec_rst_n`` and
``hresetn`` are held high, and ``dec_clk`` and ``hclk`` run at 40 ns from
their ports. ``scan_mode`` bypasses every reset synchronizer, so the tester
controls the resets directly from the ports. Every clock gate is open while
``scan_en`` is 1.

Chain ``c`` runs from ``scan_in[c]`` to ``scan_out[c]``. Chain 0 holds the
``hclk`` flip-flops and chains 1 to 7 the ``dec_clk`` flip-flops, stitched by
placement. The chain lengths are in the flow's scan report. In ``func``,
``scan_mode`` and ``scan_en`` are 0.
