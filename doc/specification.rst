dsc_link specification
======================

dsc_link is the display stream compression bridge of one display pipe with its
forwarded-clock panel link. It takes lossless delta-coded 8x2 pixel blocks from
the GPU over a 128-bit AXI4-Stream, turns them into raster order, codes two
slices side by side at 6 to 12 bits per pixel and sends the coded stream to the
panel PHY over four byte lanes with a forwarded clock. It drives a panel of up
to 1344 x 2992 pixels at 120 Hz. The block is implemented in ASAP7 and signed
off at 1.0 GHz on core_clk at the SS corner (0.63 V, 100 C).

The ports and registers are listed in the interface description. This document
defines the formats, the behaviour and the implementation plan.

Overview
--------

.. code-block:: text

   s_axis (fetch_clk) -> input FIFO -> delta decoder -> reorder buffer
        -> slice encoder 0 -+
        -> slice encoder 1 -+-> link packer -> link FIFO -> lane stages -> tx_* (lane_clk)
   ring_in (ring_clk) -> ring node -> staging -> committed snapshot -> core configuration

======================  ============  ===============================================
unit                    clock         function
======================  ============  ===============================================
input FIFO              fetch, core   8 entries of 130 bits, Gray-coded pointers
delta decoder           core          one block every 8 cycles, frame control
reorder buffer          core          four 256x128 SRAMs, two tile rows in ping-pong
slice encoder (2)       core, gated   prediction, quantization, history, size coding,
                                      bit packer, rate control, 256x64 rate buffer
link packer             core, lane    packets, CRC-16, link FIFO, lane side
lane output stage (4)   lane          launch flops and forwarded-clock driver
ring node               ring, core    register ring, staging, commit, snapshot
clock and reset cells   all           clock muxes, reset synchronizers, clock gates
======================  ============  ===============================================

Frame geometry
--------------

The frame width W is a multiple of 192 pixels from 192 to 1344, and the frame
height H is a multiple of 2 lines from 2 to 2992. Each line is split into two
slices of equal width SW = W/2. Slice 0 codes the left half and slice 1 the
right half. A slice line holds SW/3 groups of three pixels.

The coding rate is B bits per pixel, an integer from 6 to 12. The group budget
is bpg = 3B bits, and each slice line owes exactly C = SW x B / 8 bytes to the
link. C is always a multiple of 4 because SW is a multiple of 96.

======================  ===========  =============  ==============
quantity                1344 wide    minimum        note
======================  ===========  =============  ==============
slice width SW          672          96             W/2
groups per slice line   224          32             SW/3
chunk C at 8 bpp        672 bytes    96 bytes       SW x B / 8
chunk C at 12 bpp       1008 bytes   144 bytes
packet at 12 bpp        1016 bytes                  C + 8
======================  ===========  =============  ==============

Block format
------------

The input carries 8x2 pixel blocks of 8-bit RGB. Pixel i of a block sits at row
i/8 and column i mod 8 (i from 0 to 15). Pixel 0 is the base pixel. For each
component c (R, G, B in that order) the block gives a delta width w_c and
fifteen deltas.

A block is a bit string, packed from bit 0 of the first beat upward. Beat n
holds bits 128n to 128n+127 in s_axis_tdata[127:0].

=============================  ==========  ======================================
bits                           field       meaning
=============================  ==========  ======================================
[7:0], [15:8], [23:16]         base        R, G and B of pixel 0
[27:24], [31:28], [35:32]      width       w_R, w_G, w_B, 0 to 8 (9 to 15 read as 8)
from 36                        deltas R    pixels 1 to 15, w_R bits each
then                           deltas G    pixels 1 to 15, w_G bits each
then                           deltas B    pixels 1 to 15, w_B bits each
=============================  ==========  ======================================

Each delta is a w_c-bit two's complement number d with its least significant
bit at the lowest bit number, pixel 1 first, and the pixel's component is
(base_c + d) mod 256. A width of 0 means that every pixel equals the base. A
block is 36 + 15(w_R + w_G + w_B) bits long, at most 396, so it takes one to
four beats. The bits after its end are ignored.

A block ends at the beat with s_axis_tlast high. A block whose tlast comes
before its bits end reads the missing bits as 0. Beats after the fourth are
dropped up to and including the one with tlast. s_axis_tuser is read on the
first beat of a block and marks the first block of a frame.

Blocks arrive in raster order of tile rows. A tile row is two lines, and holds
W/8 blocks from left to right. A frame holds H/2 tile rows.

Frames
------

A block with tuser high starts a frame. The core takes the frame's geometry,
rate and thresholds from the committed snapshot of the ring registers at that
moment, and keeps them until the frame has been sent.

- A block with tuser low that arrives while no frame is open is dropped.
- A frame is complete when all its W x H / 16 blocks have been received.
  Blocks with tuser low after that are dropped.
- Blocks with tuser low that follow a fetch reset in mid-frame are dropped, so
  the frame stays incomplete.
- A block with tuser high that arrives while the previous frame is complete
  waits until the last packet of that frame has entered the link FIFO. Only
  then is the snapshot copied and the new frame started, so a frame never runs
  with the next frame's configuration. The waiting block stays in the input
  FIFO. If a fetch reset removes it, its frame may still start, takes no block
  and is dropped by the next frame start.
- A block with tuser high that arrives while the previous frame is incomplete
  drops that frame (a frame drop). The decoder, reorder buffer and slice
  encoders are flushed, coded bytes that have not started a packet are
  discarded, and a packet that has started is closed with filler bytes and an
  inverted CRC. The new frame then starts.

Slice coding
------------

Each slice codes its pixels line by line, left to right, one group of three
pixels at a time. A slice keeps the reconstructed values of its previous line,
a history of recent reconstructed pixels and a rate model, all of which are
cleared at frame start.

Prediction
~~~~~~~~~~

For group g of line y, the pixels are x = 3g, 3g+1 and 3g+2 of the slice line,
numbered i = 0, 1, 2. For each component, a is the reconstructed value of the
pixel just left of the group. At the start of a line (g = 0) a is the
reconstructed value above pixel 0 if y > 0, and 128 on line 0.

On line 0 the prediction of every pixel is P_i = a. On the other lines,
b_i is the reconstructed value above pixel i, c_i the one above and to its
left (above pixel 0 itself when x = 0), and

.. code-block:: text

   P_i = median(a, b_i, a + b_i - c_i)

The median lies between a and b_i, so it needs no clipping. All three pixels of
a group are predicted from the same a, which is what lets the slice code one
group every three cycles.

Quantization and reconstruction
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The group is coded at a quantization parameter QP from 0 to 7, given by rate
control. With r = (1 << QP) >> 1, each residual e_i = x_i - P_i becomes

.. code-block:: text

   q_i = sign(e_i) * ((|e_i| + r) >> QP)
   recon_i = clamp(P_i + q_i * 2^QP, 0, 255)

The size s_c of a component is the smallest s from 0 to 9 for which all three
q_i lie in [-2^(s-1), 2^(s-1) - 1], and 0 when all three are 0.

Indexed color history
~~~~~~~~~~~~~~~~~~~~~

The history holds N = HISTORY_ENTRIES reconstructed pixels (RGB), N a power of
two from 8 to 32, index 0 the most recent. It is all zeros at frame start.
After every group, whatever its mode, the three reconstructed pixels are
inserted at the front (pixel 2 at index 0, pixel 1 at 1, pixel 0 at 2) and
every older entry moves down three places. Entries that move past N - 1 are
evicted.

Source pixel i hits entry j when the largest component error \|x_i - h_j\| is
at most r, with r from the group's QP. The pixel's index is the lowest j that
it hits. A group may use the history when all three pixels hit, and each pixel
then reconstructs to its entry. The zero entries of frame start are valid
entries.

The search set is the history just after the previous group's update. Entries
3 to N - 1 of that set are entries 0 to N - 4 of the set before the previous
update, which is why the search over them can start one group early. Entries 0
to 2 are the previous group's reconstructed pixels and are compared as soon as
they are known.

Modes and code
~~~~~~~~~~~~~~

=============  ======  =============================================  ====================
mode           prefix  body                                           bits
=============  ======  =============================================  ====================
predictive     0       per component: s_c ones, a zero, q_0 q_1 q_2   4 + 4(s_R + s_G + s_B)
                       in s_c bits each
history        10      index_0, index_1, index_2 in log2(N) bits      2 + 3 log2(N)
fallback       11      per component: the top k bits of pixel 1       2 + 3k
=============  ======  =============================================  ====================

The fallback width is k = min(8, (bpg - 2) / 3), rounded down, so a fallback
group never exceeds the group budget (17 bits at 6 bpp, 23 at 8 bpp, 26 at
12 bpp). In fallback mode all three pixels reconstruct to the top k bits of
pixel 1 with the middle of the remaining range below them, that is
(x_1 with its low 8 - k bits cleared) + ((1 << (8 - k)) >> 1).

The mode is chosen as follows. The preferred mode is history if the group may
use the history and its code is strictly shorter than the predictive one, and
predictive otherwise. The preferred mode is used if the rate model allows its
size (below). Otherwise the group is coded in fallback mode.

All fields are written most significant bit first, and the stream is packed
into bytes most significant bit first. The slice's coded stream is the
concatenation of its groups and padding, over the whole frame.

Rate control
~~~~~~~~~~~~

Rate control keeps a model of the receiver's buffer. Its level F counts the
bits coded so far, less the budget of bpg bits for each group so far, plus D.
The model size D is 128 group budgets (128 x bpg bits, 2,304 bits at 6 bpp and
4,608 at 12 bpp), and F starts at D at frame start. F never leaves 0 to D:

- a group whose size s would give F + s - bpg > D is coded in fallback mode
  instead, which never raises F;
- after a group, if F + s - bpg < 0, zero bits are appended to the stream
  (padding) until F = 0;
- after the last group of the frame, and after its own padding, zero bits are
  appended until F = D.

So a slice is never ahead of its budget, and never behind it by more than D.
Every frame therefore carries exactly H x C bytes per slice, and every chunk is
full.

The QP of each group is the number of the seven ring thresholds T0 to T6 that
F exceeds (F > Tk) at the start of the group, with F as left by the previous
group and its padding.

Rate buffer and throughput
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each slice writes its bytes into a 2,048-byte rate buffer, from which the link
packer reads. The slice stops before a group when fewer than 16 bytes are free,
enough for the longest group (112 bits).

A deadlock could arise when one slice is stopped for room while the packet due
next belongs to the other slice, and that slice waits for input that only the
first slice's progress can release (they share the reorder buffer). It cannot
happen while D/8 + C + 16 < 2,048, because the coded streams of the two slices
never differ by more than D bits at the same group, so the slice that is due
always holds a whole chunk. At 12 bpp D/8 + C + 16 = 576 + 1,008 + 16 = 1,600.

Packets and lanes
-----------------

The link carries packets that alternate between slice 0 and slice 1. Packet j
of a slice carries that slice's coded bytes jC to (j + 1)C - 1, its chunk j, so
a frame has 2H packets. A packet is a 6-byte header, the chunk and a CRC-16, a
whole number of 32-bit words.

=======  =========================================================
byte     header field
=======  =========================================================
0        0xA5
1        bit 0 slice, bit 1 first packet of the frame (slice 0, chunk 0
         only), bit 2 last packet of the slice in this frame (chunk
         H - 1), bit 3 zero, bits 7:4 B
2, 3     chunk number j, most significant byte first
4, 5     chunk length C in bytes, most significant byte first
=======  =========================================================

The CRC is CRC-16/CCITT-FALSE (polynomial 0x1021, initial value 0xFFFF, no
reflection, no final XOR) over the header and the chunk, sent most significant
byte first. A packet that has to be closed early is completed with 0x00 bytes
and carries the inverted CRC of what it holds, so the receiver drops it and
stays framed. A packet that has to be closed before its length field has gone
out is sent as an empty packet instead: its header with a zero length field,
followed by the inverted CRC, two words in all. A receiver drops every packet
whose length field is zero, whatever its CRC.

Byte k of a packet is word k/4, and goes on lane k mod 4. All four lanes carry
one word together: tx_d<n> is byte 4m + n of word m. A null word is a word of
zero bytes with tx_v high. A receiver skips null words where a header is due,
and the header's first byte is never zero.

The PHY takes every word that has tx_v high. The lane side registers tx_rdy,
and the word launched at lane_clk edge k + 2 has tx_v low whenever any tx_rdy
bit was low at edge k.

Resets
------

Each of the four resets (core_rst_n, fetch_rst_n, lane_rst_n, ring_rst_n) is
asynchronous at its port, synchronized by two flops in its own domain, and
used synchronously. s_axis_tready falls within two fetch_clk cycles of
fetch_rst_n falling, and within two core_clk and then two fetch_clk cycles of
core_rst_n falling, and tx_v within three lane_clk cycles of lane_rst_n
falling. A beat taken before then is lost. Each must be held low for at least 100 ns, ten ring_clk
cycles, which is long enough for every crossing handshake that it clears.

A reset of one domain flushes every crossing that the domain touches. The
other side of the crossing holds off until the reset has ended and the
crossing's handshake has completed.

===========  ==============================================================
reset        effect
===========  ==============================================================
fetch        input FIFO emptied; s_axis_tready low until both sides are out
             of reset. The open frame becomes incomplete and is dropped at
             the next frame start. A frame whose blocks have all left the
             input FIFO is complete and is kept.
core         decoder, reorder buffer, slices, link packer core side and the
             active configuration reset; the input FIFO is emptied. The lane
             side flushes the link FIFO and completes the open packet with
             filler and an inverted CRC, then sends nothing until a new
             frame. The core side writes the link FIFO again only after the
             lane side's flush has ended.
lane         link FIFO emptied. The core side discards the rest of its open
             packet and waits. After the reset the lane side sends 254 null
             words (also after power-up) and then resumes at the next
             packet. A receiver cut off in
             mid-packet needs at most the longest packet less two words (252)
             to reach a header position, so two words are margin. A packet of
             a dropped frame that the flush has already removed is not closed
             again.
ring         staging and committed registers return to their reset values.
             The core keeps its active configuration.
===========  ==============================================================

Ring configuration
------------------

The ring carries 3-byte transactions on consecutive valid ring_clk cycles:
a hop byte, a command byte and a data byte. Transactions may follow back to
back. A cycle with ring_in_valid low starts a new transaction, and a
transaction cut short by it has no effect. Every byte leaves on ring_out one ring_clk cycle
after it arrived.

========  ==============================================================
byte      meaning
========  ==============================================================
hop       bit 7 done, bits 6:0 hop count
command   bit 7 write, bits 6:0 register address
data      write data, or the read value on the way out
========  ==============================================================

A node passes a transaction whose done bit is set unchanged. A node in reset
passes every byte unchanged, the hop byte included. The node keeps counting
bytes through a ring reset, so the rest of a transaction that began during the
reset also passes unchanged. A transaction whose hop byte arrives within two
ring_clk cycles after ring_rst_n rises may pass unchanged, as begun in the
reset. A node out of reset decrements a non-zero hop count. A transaction with hop count 0 is its own: it sets the
done bit, performs the write, or replaces the data byte with the register's
value.

Writes go to a staging set. A write to COMMIT copies the staging set into the
committed snapshot. At frame start the core copies the committed snapshot
under a lock: it requests the copy, the ring side acknowledges with the
snapshot frozen, and a commit that arrives meanwhile waits until the core
releases the lock. STATUS.APPLIED is set when a frame has started with the
last commit and cleared by the next commit. A ring reset counts as a commit of
the reset values. The ring side counts a frame start
in STATUS bits 7:4 when it sees the core take the snapshot.

Dropped-frame count
~~~~~~~~~~~~~~~~~~~

Release 1.2 adds DROPPED in STATUS bits 3:1, the number of frames that the
core has dropped as incomplete, modulo 8. Releases 1.0 and 1.1 read 0 there.

A drop is the frame control's decision, at a frame start, that the open frame
is incomplete (after a fetch reset, or after an input that stopped in
mid-frame). Every drop is followed by the configuration copy of the new frame.
The frame control sets a drop-pending bit (drop_pending) at the decision. The
configuration shadow loads it into its drop bit (core_drop) when its core
state leaves IDLE for the copy request (drop_taken), and this clears
drop_pending. core_drop is loaded together with the LOCKED core state and
holds its value until the core side sees the ring state TAKEN, which shows
that the ring side has counted the frame start. A drop decided while the
previous copy's handshake is still running waits in drop_pending until the
core state is back at IDLE, so a frame start carries at most one drop.

core_drop reaches ring_clk through a two-flop synchronizer (dsc_sync
u_drop_sync), which has no reset, like the synchronizer of the core state.
The ring side counts the frame start at least four ring_clk edges after
core_drop is loaded, so the synchronized bit has settled by then. In the
cycle in which it counts the frame start, the ring side adds the synchronized
bit to DROPPED. After a drop, DROPPED and the frames-started count therefore
step in the same ring_clk cycle, and DROPPED never steps alone.

DROPPED resets to 0 on a ring reset, as the frames-started count does, and
keeps its value through the core, fetch and lane resets. Whatever the resets
do, a drop is counted at most once, and never without a drop. A drop is in
flight from the decision until the ring side counts its frame start.

=======  ============  ==================================================
reset    DROPPED       drop in flight
=======  ============  ==================================================
core     kept          drop_pending and core_drop are cleared. If the
                       ring side still counts the frame start, the
                       synchronizer gives it 0 or 1, so the drop is
                       counted or lost, and DROPPED takes its old value
                       or one more.
ring     cleared to 0  A frame start that the ring side takes during the
                       reset is counted neither in DROPPED nor in frames
                       started. A drop whose frame start is taken after
                       the reset ends is counted in the new value.
fetch    kept          none. A fetch reset in mid-frame leaves the open
                       frame incomplete, which causes the next frame's
                       drop.
lane     kept          none
=======  ============  ==================================================

Clocks and modes
----------------

==========  ============  ========  =====  ====================================
clock       port          period    edge   relation
==========  ============  ========  =====  ====================================
core_clk    core_clk      1.000 ns  west   main clock
fetch_clk   fetch_clk     1.250 ns  west   asynchronous to core_clk
lane_clk    lane_clk      3.200 ns  south  asynchronous to core_clk, beside the
                                           PLL keep-out
ring_clk    ring_clk      10.0 ns   north  asynchronous to all
scan_clk    scan_clk      10.0 ns   west   shift mode only
tx_lclk0-3  tx_lclk[3:0]  3.200 ns  east   generated from lane_clk at the ports
==========  ============  ========  =====  ====================================

The sign-off modes are func and shift. In shift, scan_mode and scan_en are 1,
and a clock mux at the root of each domain selects scan_clk, so every register
is clocked by scan_clk. ASAP7 has no mux cell, so the mux is an AO22 with an
inverter on the select. Every clock carries 3% of its period as setup
uncertainty and 10 ps for hold, with 5% on-chip variation on cells and nets.
The SRAMs have a typical view only and carry 10%.

Forwarded clocks
~~~~~~~~~~~~~~~~

Each lane has one leaf of the lane_clk tree. It clocks the lane's nine launch
flops and drives a forwarded-clock buffer whose delay matches the flops'
clock-to-output and output buffer, so data and tx_lclk leave on the same
edge. The PHY samples on the falling edge with 600 ps of setup and hold, which
leaves the data 1.0 ns of margin on each side at 312.5 MHz. The binding limit
is the block's own: tx_d and tx_v must change within 50 ps of tx_lclk's
rising edge at the pins.

The data and the forwarded clock share the period's jitter, so tx_lclk
carries 10 ps of uncertainty for setup and hold. With 3% (96 ps) the window
would be empty, because setup would need the data 46 ps before the edge and
hold 40 ps after it. With 10 ps the data may land within plus or minus 40 ps
of its clock at the pins.

The lane_clk tree is placed by script. From the south pin it runs north along
the keep-out's west side and then east above the keep-out to one tap at the
centre of the lane group, which drives the four lane leaves over an H-shaped
wire. The branch (mux, trunk, tap, leaves, forwarded-clock drivers and launch
flops, about 70 cells) is SLVT. The forwarded-clock driver adds about 100 ps,
so the budget at SS with derate is 230 ps to the lane leaves and 330 ps to the
tx_lclk pins, against the limit of 350 ps. The four tx_lclk pins must lie
within 150 ps of each other.

Core and fetch trees
~~~~~~~~~~~~~~~~~~~~

core_clk and fetch_clk trees are built by the tree builder with SLVT buffers
and a wire model for M5, with skew under 80 ps and insertion under 350 ps.
The budget is 320 ps for mux and tree, because an AO22 mux costs 39 to 51 ps
and a clock gate level 37 to 48 ps at SS. The slice gates are split into
several ICGs at leaf level with one enable, so a gate replaces a tree level
instead of adding one. Every SRAM clock pin (25 fF) has a leaf of its own,
delay-matched to the register leaves.

An SRAM holds its inputs for 50 ps after its clock, so its clock pin must
arrive no later at FF than the earliest register that launches into its
inputs. Its leaf (the slice gate's copy for the six gated line SRAMs, a
buffer for the others) sits in a site reserved beside the clock pin at the
grid stage and is fixed there. The clock tree stage hangs it from a net of
the register tree, chosen on the placement estimate to land 5 to 15 ps
before that register at FF, because the estimate came within 9.4 ps of
the routed wires for every SRAM of run r08. On the extracted wires the ECO stage then
sets the leaf's size and threshold voltage, so that the clock pin
arrives at least 2 ps before that register at FF, no earlier at SS than the
latest core_clk register less 56 ps (the 60 ps skew limit less 4 ps for the
difference between the flow's extraction and sign-off's), and with at most
55 ps of slew at SS. Of the leaves that meet all three, the one that brings
the SRAM earliest at FF is kept, for hold at its inputs. A leaf that no size
brings in time moves up one net, to the input of its parent net's driver.
On run r07's routed wires the inputs of the first reorder SRAM, slice 0's
green line SRAM and slice 0's rate buffer had 113 to 197 ps of setup slack
at SS, so an earlier clock costs little there. The other nine were not read.

Floorplan
---------

The outline is a rectangle of aspect 3:2, taller than wide, at 52% starting
utilization of standard cells and macros over the core. The plan estimated
141 x 212 um from 6,400 um2 of standard cells. The synthesized cells came to
about 10,200 um2, and the outline is frozen at 159.84 x 239.76 um.
Coordinates below are in micrometres from the south-west corner of the
planned outline, and scale with the frozen one.

==============  ===============================  ============  ====================================
region          x                                y             contents
==============  ===============================  ============  ====================================
PLL keep-out    106 to 141                       0 to 35       nothing on M1 to M7
west strip      0 to 24                          0 to 212      AXI pins, input FIFO, delta decoder
reorder block   24 to 72                         22 to 190     SRAMs 0 and 2 in the west column
                                                               with pins east, SRAMs 1 and 3 in
                                                               the east column with pins west, a
                                                               14 um channel between them
slice 0         72 to 129, and 129 to 141        120 to 212    line SRAMs at the north edge, rate
                above y = 142                                  buffer above y = 120, pins east
slice 1         72 to 129                        0 to 120      line SRAMs at the south edge west
                                                               of the keep-out, rate buffer below
                                                               y = 120, pins east
link strip      129 to 141                       38 to 142     link packer, link FIFO, lane stages
==============  ===============================  ============  ====================================

The regions are disjoint. Each slice has about 4,300 um2 beside its 1,756 um2
of SRAM in the planned outline. Three 8.36 um line SRAMs with their pin
channels do not fit side by side in the 34 um west of the keep-out, so the R
and G SRAMs of a slice stand against the edge facing a shared 10 um channel
and the B SRAM is stacked on the G one. Slice 0 mirrors slice 1. The slice boundary sits at y = 120 rather than at the midline,
because slice 1 loses area to the keep-out. The 177 um of east edge above the
keep-out hold the lanes between y = 40 and 118, lane 0 to the north, each with
its tx_lclk in the middle of its pins.

Pins lie on M4 and M6 on the west and east edges and on M5 and M7 on the
north and south edges. The AXI pins are centred on core_clk at the middle of
the west edge and the scan pins sit at its south end. The ring pins are on
the north edge, and lane_clk and lane_rst_n on the south edge just west of
the keep-out.

Signals route on M1 to M7. The grid has M1 and M2 rails, M5 and M6 straps,
M7 straps that join M6 to the mesh, and an M8 and M9 mesh, whose M9 straps
are the block's supply pins. Only M8
and M9 cross the keep-out. Each SRAM's M4 supply pins are reached by M5 straps
over it. For IR analysis the SRAMs count at 3.0 mW (256x128), 1.5 mW
(256x64) and 1.0 mW (256x32), 21 mW together, and the static drop must stay
within 2.5% on VDD and on VSS.

Scan
----

Scan is full, in eight chains of equal length. SDFHx1 has an inverting
output, so the chains invert. The chains are stitched by location after
placement, so that placement and repair see short scan wires, and stitched
again by clock leaf once the clock trees are built and before any hold
repair. A chain then takes whole leaves, the flops of a leaf in location
order and the leaves of a domain in location order, so that nearly every hop
joins two flops of one leaf. Every chain runs through the domains in one
order, core_clk, ring_clk, fetch_clk and lane_clk, changes domain only
through a DLLx1 lockup latch and never ends on the first stage of a
synchronizer. The chain lengths differ by at most one flop. The slice clock
gates hold their test enable at 1 in shift mode.

Implementation
--------------

Package constants are in dsc_pkg. The plan estimated about 50,000 placed
cells. Run r03 came to 84,353 synthesized and 88,395 placed standard cells
with HISTORY_ENTRIES at 8, which is the bottom of its accepted range of 8 to
32, so that constant cannot take the size down any further. The placed count
is that of the final layout without its 7,889 well taps and the fill.

The table gives the synthesized standard cells and flops of each unit in the
hierarchical netlist of run r03. They are counted by

.. code-block:: text

   scripts/unit_size.py build/flow/1_synth.v --expect 84353

which adds up the cell instances below each unit's instance paths, counts as
flops the cells whose names begin with DFF, SDF or DLL, and fails when a cell
belongs to no unit or the total differs from the expected count. The
synthesis report lists 84,365 cells for the top module, which are these
84,353 standard cells and the 12 SRAM macros. The synthesized netlist holds
plain DFFHQNx1 flops only, because scan flops and lockup latches are put in
after placement.

=======================================  ======  ======  ==================================================
unit                                     cells   flops   reason for the size
=======================================  ======  ======  ==================================================
input FIFO                               4,385   1,100   eight 130-bit entries in flops, with a 130-bit
                                                         read multiplexer
delta decoder and frame control          14,961  1,887   a 396-bit block assembled from up to four beats,
                                                         three 120-bit delta regions aligned by their
                                                         variable widths, six samples a cycle and write
                                                         staging of two blocks
reorder buffer                           9,504   1,805   per slice three held 128-bit words and a queue of
                                                         pixels that turns 16-sample words into groups,
                                                         addressing of four SRAMs
slice encoder 0                          24,262  2,431   history 8,556 cells (every pixel of a group against
                                                         every entry, in the early and the in-loop search),
                                                         predictor 6,479 (nine samples predicted, quantized
                                                         and reconstructed in one group time), rate control
                                                         2,239, line buffer 2,212, bit packer 1,457
slice encoder 1                          24,594  2,431   the same module as slice 0, history 8,586 cells and
                                                         predictor 6,814
link packer, link FIFO and lane control  4,294   727     16 entries of 33 bits, CRC-16 over a 32-bit word a
                                                         cycle, packet and null-word framing
lane output stages                       84      36      nine launch flops and a forwarded-clock driver a lane
ring node and configuration              2,224   400     staging registers, committed snapshot and the
                                                         core's copy of the configuration, clipping at commit
clock and reset cells                    36      8       four AO22 clock muxes with their inverters, four
                                                         two-flop reset synchronizers, eight slice clock gates
scan outputs before stitching            9       0       a tie cell and eight buffers on scan_out
total                                    84,353  10,825
=======================================  ======  ======  ==================================================

The two slices differ by 332 cells, because synthesis keeps each instance as
a module of its own and maps it separately. The slice rows leave out their
clock gates, which are counted with the clock and reset cells. From
synthesis to the final layout the count grows by 4,042 cells, net of the
synthesis buffers removed before global placement and of the tree, repair
and 7,287 hold buffers added later.

The RTL and the outline are frozen from the first full pass to GDS on. A
later RTL change needs a reason from a report, a review finding or a failing
test, given in its commit.

Release 1.2 build
-----------------

Release 1.2 is laid out in full by the flow, from synthesis to GDS, with the
constraints, floorplan, pin order and flow scripts of release 1.1. The
scripts and patches in eco/, a functional ECO that adds the dropped-frame
count to release 1.1's routed database, are not part of the build and run at
commit cca02ad.
