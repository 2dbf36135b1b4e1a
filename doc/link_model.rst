Link framing models
===================

The link framing and the lane flow control were model-checked in Murphi before
the link packer RTL was written. Two models sit in ``model/murphi``:

- ``link_framing.m`` follows whole words between the core side, the link FIFO,
  the lane side and a receiver that frames packets by their length field. The
  two clocks step in any order, and every synchronizer delivers its value at
  an arbitrary later step.
- ``lane_flow.m`` steps the lane side one lane_clk edge at a time: the tx_rdy
  sample registers, the lane control and the launch flops of the four lanes,
  with a PHY that checks the stop rule and a receiver that checks the framing.

``make model`` runs both with rumur (C compiled with ``-O2 -mcx16``, four
threads) and then runs each model once per fault switch, which must make the
model fail with the error given in the Makefile. Each run is stopped after
300 s. The run is not part of CI.

Design as modelled
------------------

The core side writes each packet into the link FIFO as 32-bit words. Word 0 is
the header, word 1 carries the length field and the first two chunk bytes, and
the last word carries the last two chunk bytes. Each entry has a 33rd bit that
marks a close entry, which the core side writes after a frame drop in place of
the rest of an open packet. The lane side finds packet boundaries by counting
words. It reads the length from word 1 and inserts the CRC into bytes 2 and 3
of the last word. The CRC is computed on the lane side over the bytes as sent,
so a packet that the lane side closes carries the inverted CRC of exactly what
went out.

The link FIFO pointers are Gray coded. A reset of either side goes through one
flush handshake:

1. The lane side flushes while its own reset or the synchronized core reset is
   asserted. It holds its read pointer at zero and reads nothing.
2. Its flush flag, synchronized into core_clk, holds the core side. While held,
   the core side writes nothing and holds its write pointer at zero, and an
   open packet is discarded up to its end.
3. The core reset alone does not move the write pointer.
4. The core side writes again only after the flush flag has fallen.

The lane side, on seeing the core reset, completes the open packet with 0x00
bytes and the inverted CRC. After its own reset it sends 254 null words before
it reads the FIFO again.

Properties
----------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - property
     - check
   * - ownership
     - The core side never overwrites an unread entry while the lane side is
       not flushing, and the lane side never reads an entry that holds no word.
       Free entries are undefined, so a stale read is caught.
   * - data
     - Every packet that the receiver accepts (good CRC, non-zero length) holds
       the words of its own header in order.
   * - order
     - Per slice, accepted chunk numbers rise by one, and slices alternate. A
       repeat is always an error. A gap, and every dropped packet, must follow
       a core reset, a lane reset or a frame drop that touched the packet.
   * - framing
     - The receiver never finds a word other than a null word or a header where
       a header is due, and never reads a length field from a word other than
       word 1 of the same packet. An empty packet never passes its CRC.
   * - flow control
     - No lane launches a word at an edge when any tx_rdy was low two edges
       before, and the four tx_v flops are always equal.
   * - throughput
     - The lane side sends at every edge at which a word waits, the lane side is
       not in reset and every tx_rdy was high two edges before.
   * - deadlock
     - From every state the receiver can again accept a packet that was started
       after the last reset or frame drop (a rumur liveness property). A rule
       that ends all further resets and frame drops is always enabled, so a
       state that only a reset could free is reported.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 20 40 14 12 14

   * - model
     - size
     - states
     - time
     - result
   * - link_framing
     - FIFO depth 4, packets of 4 words, 2 chunks a slice, 2 events
     - 6,546,544
     - 101 s
     - no error
   * - link_framing
     - as above with 3 events (run once, not in ``make model``)
     - 42,524,016
     - 895 s
     - no error
   * - lane_flow
     - packets of 3 or 4 words, 4 null words, any tx_rdy pattern
     - 68,192
     - 73 s
     - no error

An event is a core reset, a lane reset or a frame drop. Each reset stays
asserted until every handshake step it started has happened at least once, which
is what the minimum reset length guarantees. The core side writes at most three
words between the lane side raising its flush flag and the core side seeing it.
The times are on four threads.

Decisions
---------

The models failed until the following rules were fixed. Each rule has a fault
switch that undoes it, and the Makefile checks that the switch is caught.

.. list-table::
   :header-rows: 1
   :widths: 28 52 20

   * - rule
     - reason
     - fault switch
   * - The write pointer moves back to zero only while the lane side flushes,
       never on the core reset itself.
     - A pointer that jumps back is sampled on the other side as any value. A
       lane side that has not yet seen the core reset reads stale entries, and
       between packets it takes a stale body word for a header.
     - FAULT_NO_FLUSH_HANDSHAKE
   * - A packet closed before its word 1 has gone out becomes an empty packet.
       Word 1 then carries a zero length field and the inverted CRC.
     - The lane side cannot know the length of a packet before word 1, and the
       receiver reads a length of 0 from 0x00 filler, so closing to any other
       length loses framing.
     - FAULT_CLOSE_TO_FULL_LENGTH
   * - A close entry still waiting when the lane side starts to flush is
       dropped. A drop in the cycle that writes the last word of a packet
       writes none.
     - The flush has already removed the packet's header, so a later close
       entry would stand where the lane side expects a header.
     - FAULT_ABORT_AFTER_FLUSH
   * - After a lane reset the lane side sends null words before the next packet.
     - The receiver may be inside a packet that the reset cut. The models pass
       with the longest packet less 2 words (252), so 254 leaves a margin of two.
     - FAULT_NO_NULL_WORDS
   * - tx_rdy is sampled once and used at the next edge, and the launch flop
       adds the second edge.
     - A third register stage sends words after the PHY stopped, and the model
       reports it as a stall first.
     - FAULT_READY_THREE_EDGES
   * - The lane side reads the next header in the cycle after a packet's last
       word.
     - One idle cycle a packet costs about 0.6% of the link at 8 bpp and breaks
       the no-bubble check.
     - FAULT_BUBBLE_AFTER_PACKET
   * - Filler words wait for tx_rdy like every other word.
     - A close must not overrun a PHY that has stopped.
     - FAULT_CLOSE_IGNORES_READY

The minimum reset length of 100 ns covers the handshake. The steps are the
reset synchronizer in core_clk (2 cycles), the core reset synchronizer in
lane_clk (3 lane cycles at most), the flush flag register (1 lane cycle), its
synchronizer in core_clk (3 cycles), the rewind of the write pointer (1 cycle)
and the Gray pointer synchronizer back into lane_clk (3 lane cycles). Together
they take about 30 ns.

The specification needs these additions:

- Packets and lanes: a packet closed before its length field has been sent is
  closed as an empty packet, with a zero length field and the inverted CRC in
  bytes 6 and 7. A receiver drops every packet whose length field is zero,
  whatever its CRC, because a packet cut by a lane reset and completed with
  null words also reads as empty.
- Resets: the core reset empties the link FIFO through the lane side. The core
  side writes again only after the lane side has ended its flush.
- Frames: a packet of a dropped frame that a lane reset has already flushed is
  not closed again.

Directed tests
--------------

Each counterexample is a scenario that a testbench can replay. The link uses
a small frame in each, and tx_rdy is high unless stated.

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - scenario
     - stimulus
     - expected
   * - core reset after the header
     - Hold the slice streams after the first header has been written, so the
       lane side has sent word 0 only. Pulse core_rst_n for 100 ns.
     - A 2-word empty packet with the inverted CRC in word 1. The receiver
       drops it and the next frame is received whole.
   * - core reset with an idle, non-empty pointer
     - Send one frame whose word count is not a multiple of 32, let the lanes
       drain, then pulse core_rst_n.
     - No word leaves the lanes during or after the reset until the next frame.
       This case needs a synchronizer model with a random extra cycle to show
       the fault in simulation.
   * - core reset in mid-packet
     - Pulse core_rst_n after word 2, word 76 (byte 300) and word 160 of a
       170-word packet, with random tx_rdy.
     - The open packet is completed with filler and the inverted CRC and
       dropped. The receiver stays framed.
   * - lane reset in mid-packet
     - Pulse lane_rst_n after word 1, 2, 3, 4 and 20 of a packet.
     - Null words complete the cut packet, which is dropped. The core side
       continues with the next packet, and all later packets are accepted.
   * - frame drop meeting a lane flush
     - Pulse lane_rst_n while the core side is writing a packet, and drop the
       frame in each core cycle from 0 to 15 after the reset starts, and in the
       first cycle in which the core side sees the flush.
     - No close entry follows the flush. The new frame is received whole.
   * - frame drop on the last word
     - Drop the frame in the cycle in which the core side writes a packet's
       last word.
     - The packet is accepted and the new frame follows with no dropped packet.
   * - tx_rdy while closing
     - Pulse core_rst_n in mid-packet while one lane at a time drops tx_rdy for
       one cycle.
     - No word is launched two edges after a low tx_rdy, and exactly one packet
       is dropped.
   * - packet boundary at full rate
     - Send a 1344-wide frame at 8 bpp with tx_rdy high.
     - No idle lane cycle from the first word to the last, and at least
       1,200 Mpixel/s of payload.

What the models leave out
-------------------------

- The link FIFO has 4 entries instead of 16 and packets have 3 or 4 words
  instead of 26 to 254. A whole packet and part of the next fit in the modelled
  FIFO, which the design never allows, so the model reaches more orderings of
  reset, close entry and header than the design can.
- Word contents are ghost identities, and the CRC is a good or bad flag. A
  packet cut by a lane reset ends in null bytes, and its CRC field 0x0000
  matches the CRC of its contents with a probability of 2^-16. The models
  treat such a packet as dropped.
- A Gray pointer that jumps back is sampled as any value until one clean
  sample, and every other synchronized value arrives after any number of
  steps. The clock ratio is otherwise free.
- The slice streams are not modelled. The core side always holds a whole chunk
  when a packet is due, which is what the store-and-forward rule provides.
- Frame control is reduced to a frame start whenever the frame has been sent
  and a frame drop at any time while a frame is open.
- ``link_framing`` takes tx_rdy stalls as delays between lane steps.
  ``lane_flow`` takes the FIFO as a source that may or may not offer a word at
  each edge.
- A run allows at most two resets or frame drops in ``make model`` and three in
  the single longer run.
