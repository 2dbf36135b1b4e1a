Verification
============

The design is verified against a bit-exact Python reference model. The model
codes frames from AXI beats to lane words, and writes the test cases that the
self-checking top-level testbench replays. The link framing and lane flow
control are also model-checked in Murphi, as described in the link model
document.

Reference model
---------------

model/dsc_model.py implements the specification: block decoding, frame rules,
slice coding with rate control, packets and lane words. It checks its own
bounds while it runs (0 <= F <= D, every group at most 112 bits, exactly H x C
bytes per slice and frame, the two slices' streams within D bits, and the
rate-buffer bound), and it decodes every case from its lane words and compares
the pixels with the encoder's reconstruction.

model/make_cases.py writes the cases into tests/cases with fixed seeds, and
``make cases`` runs it. With ``--check`` it regenerates into a scratch folder
and fails if a committed file differs. The cases depend on HISTORY_ENTRIES,
which the generator reads from the package.

Case files
----------

=============  ==============================================================
file           contents
=============  ==============================================================
beats.hex      line 0 the beat count N, then N lines of 33 hex digits:
               tuser at bit 129, tlast at bit 128, tdata below
ring.hex       line 0 the write count, then {frame, address, data} in 6 hex
               digits: writes made after frame - 1 has started and before
               frame's first beat
lanes.hex      line 0 the word count M, then M words in link order, the byte
               of lane n at bits 8n + 7 to 8n, no null words
packets.txt    one line a packet: frame, first word in lanes.hex, header
               bytes 0 to 5, CRC
case.txt       geometry, rate, content and per-slice statistics
=============  ==============================================================

===============  ====================  =====================================================
case             geometry              content
===============  ====================  =====================================================
workload         1344 x 16, 8 bpp      smooth gradients with mild texture
noisy6           192 x 8, 6 bpp        uniform random pixels, mostly fallback
flat_textured8   384 x 8, 8 bpp        flat lines, then random lines that fill the model
bpp12            192 x 6, 12 bpp       columns of smooth, random, flat and palette content
history          192 x 8, 8 bpp        a 24-colour palette, with three new colours inserted
                                       just before a match on an evicted entry
commit_straddle  three frames          width, height, bpp and thresholds change between
                                       frames
resets           192 x 4, 8 bpp        base frame sent again after each reset scenario
decoder          192 x 4, 8 bpp        random and over-wide delta widths, early and late
                                       tlast, extra beats, stray blocks
starve12         1344 x 6, 12 bpp      left half flat, right half random
odd9             192 x 4, 9 bpp, then  natural content, chunks of 27 and 147 words, an odd
                 1344 x 2, 7 bpp       number of words
drops            five frames of        natural content, with the first four frames cut after
                 192 x 2, 8 bpp        4, 1, 1 and 1 blocks; the model codes only the fifth
                                       frame and counts 4 drops (STATUS 59 after the fifth
                                       start)
fetch_cut        192 x 4 at 8 bpp      uniform random pixels: two frames at 8 bpp (the frame
                 and 7 bpp, then       that a fetch reset cuts and the next one), two at
                 384 x 4, 12 bpp       7 bpp (frames A and B) and one at 12 bpp (frame C)
===============  ====================  =====================================================

Testbench
---------

tb/dsc_link_tb.sv drives the ports at their real clock periods and checks
every packet on the lanes: sync byte, slice alternation and chunk order,
flags, length, CRC, the end of every packet on lane 3, and equal tx_v on all
lanes. Each lane is sampled on the falling edge of its tx_lclk. Good packets
are compared word for word with lanes.hex. A packet with an inverted CRC is
a deliberate drop, allowed only after a reset or a frame drop, and its tail
must be zero filler. The tx_rdy rule, the ports during and right after each
reset, and the one-cycle ring pass-through are checked all the time. A
watchdog stops every run at 400 us of simulated time.

===================  ========================================================================
run                  checks
===================  ========================================================================
workload             the workload case word for word; prints the burst and link figures
content              noisy6, flat_textured8 and bpp12, each bit-exact; a second run on odd9
history              history, decoder and starve12
stress               random per-lane tx_rdy, random AXI gaps, ring reads during traffic
ring                 register reset values, reads and writes, pass-through, cut and
                     back-to-back transactions, clipping, commit_straddle with half of the
                     writes before a frame start, a COMMIT swept around a frame start
reset_alone          each reset alone in mid-traffic: core reset in mid-packet (one packet
                     closed, receiver stays framed), fetch reset in mid-frame, lane reset in
                     mid-packet (254 null words), ring reset; an access in the first cycle
                     after each reset; a frame dropped by an early tuser; drops at a header
                     write; fetch resets that cut a frame
reset_all            all four resets together for 100 ns at seeded times, then a clean frame
reset_sweep_input    fetch and core resets swept over the cycles of a beat's FIFO crossing;
                     fetch resets swept over a waiting frame start
reset_sweep_link     core and lane resets swept over the cycles of a word's link crossing
===================  ========================================================================

The workload run prints two figures. ``burst_pixels_per_kcycle`` counts the
pixels of the first three tile rows over the core cycles from the first beat
of block 0 to the first beat of tile row 3, with beats offered back to back.
``link_mpixels_per_s`` is the payload rate over the second half of the
frame's packets, timed between their header words, with tx_rdy high.

Checks on the netlist and layout
--------------------------------

The sign-off command checks function, logic, timing, layout and the decks.
The project's own scripts measure what it does not, and ``make signoff`` runs
them after it on the final database, with the parasitics that it extracted.
Each script exits non-zero on a miss, and each is planted with a fault in the
sign-off configuration, so that the faults check shows it failing on a
damaged input.

====================  ===============================================  ==========================
script                measures                                         fault that it must catch
====================  ===============================================  ==========================
scan_shift.sh         every scan chain shifts a pseudo-random          one SI pin tied low
                      pattern from scan_in to scan_out in Icarus,
                      with the length and polarity that a walk of
                      the netlist gives
reset_xcheck.sh       no control output is unknown after the resets    the reset of the lane
                      are released, four-state Icarus simulation of    framing state removed
                      the synthesized netlist
clock_report.tcl      core_clk and fetch_clk skew and insertion,       a fetch_clk leaf buffer
                      lane_clk insertion to the launch flops and the   swapped to a delay cell
                      tx_lclk pins, tx_lclk lane-to-lane skew, the     and moved across the core
                      worst clock-pin slew of each clock at SS, TT
                      and FF (at most 60 ps at TT), each corner in a
                      session of its own
lane_window.tcl       per lane, the change of tx_d and tx_v against    the forwarded-clock
                      the rising edge of its tx_lclk at the pins, at   driver of lane 2 swapped
                      SS and FF, in functional and shift mode          to a slow cell
check_floorplan.tcl   utilization, keep-out, pin sides and layers,     a cell moved into the
                      macro legality, scan chains, signal layers,      keep-out, and slice cells
                      supply connections, SLVT share of cells          swapped to SLVT
liberty_window.py     per lane and corner, the window that the         the lane_clk arc of
                      timing models give: each tx_d and tx_v arc       tx_lclk[2] taken out of
                      from lane_clk less the tx_lclk arc, at a 5 fF    the SS model
                      load, read from the Liberty files
hold_classes.tcl      every cell that a hold repair added, by the      one hold cell's output
                      class of the endpoints that its fan-out          disconnected
                      reaches, with count and area against the
                      release limits of 3,300 cells and 243.96 um2
sram_clock.tcl        each SRAM's clock pin against the earliest       slice 0's rate buffer
                      register that launches into its inputs, at SS    leaf swapped to the
                      and FF, judged at FF (no later)                  weakest buffer
====================  ===============================================  ==========================

Two reports serve the flow and stop with an error when they cannot run.
hold_skew.tcl takes each register hold cell's worst hold path at FF and
gives the clock arrival difference between its launching and capturing
leaves, by leaf kind and parent net. hold_estimate.tcl compares each
endpoint's hold slack on the placement and global-route estimates with the
extracted wires, which sets the hold repair margins.

Two more scripts write the hand-off reports from the same database and
parasitics, and exit non-zero when a figure cannot be read. lane_skew.tcl
gives each lane's tx_lclk insertion, the earliest and latest tx_d and tx_v
change against that lane's rising tx_lclk edge, and the spread of the four
tx_lclk pins, at SS and FF. pin_order.tcl lists every east-edge pin from north
to south with its lane, layer, centre and width, and the other edges by port
group. Both are quoted in the integration notes.

The scan shift simulation holds scan_mode and scan_en at 1 and the resets
asserted, and shifts twice the longest chain plus 64 cycles. The kit's model
of the scan flop updates in zero time and races against a clock that passes
through a buffer tree, so the simulation uses its own model of SDFHx1 to x4
(tests/scan_shift_cells.v), which updates non-blocking.

The SDC does not limit clock-path slew. The clock report still reads the
slew at every register, gate and SRAM clock pin, and holds it to the
specification's 60 ps at TT, as the sign-off command's clocks check does. On
run r03's final database it failed as that check did (89.3 ps at an input
FIFO flop), and also on a lane reset synchronizer flop at 71.8 ps that the
sign-off command did not count. The design is implemented flat, so no flat
timing across a hierarchy is needed.

Formal proof
------------

One mutant of the bit packer, which flushes a partial word at the end of a
frame, survives every bench run, because no input reaches it. A slice codes
64 x (W/192) x (H/2) groups a frame, and at every rate from 6 to 12 bpp that
is a whole number of 64-bit words, so the packer never holds a partial word
when the frame ends. ``make formal`` proves this with SBY (k-induction, smtbmc
with z3) on the slice encoder with its coder, rate control, mode select and
bit packer. The predictor, history, line buffer, SRAMs and rate buffer port
are free inputs. The environment resets the slice in the first cycle, keeps
bpp between 6 and 12, starts a frame only when the slice is idle, and ends
it only after a multiple of 64 groups. The assertion is that the packer's
flush never meets a non-zero bit count. The same harness with frames that may
end after any group (task any_length) must fail, and does, with a one-group
frame at 8 bpp that leaves 24 bits. The proof rests on the reorder buffer
marking the last group of a frame at that count, which only the bench checks.

Dropped-frame count
-------------------

The model keeps STATUS as the design does: frames started modulo 16, frames
dropped modulo 8, and APPLIED, which a COMMIT clears and a frame start sets. A
frame-start block that arrives while the open frame still lacks blocks counts
as a drop, and the dropped frame is not coded. make_cases.py can cut a frame
after a given number of blocks. It checks that the model drops as many frames
as were cut, and that DROPPED after the last frame start equals that number
modulo 8. Every case gets a status.hex file (line 0 the frame start count,
then STATUS after each frame start in 2 hex digits) and a line in case.txt
with the frame starts, the frames dropped and STATUS after the last start.

The testbench reads status.hex with every case, checks it against beats.hex
and lanes.hex, and takes from it which frames the case drops. It checks
DROPPED as follows:

- Every STATUS read checks DROPPED against the drops that the bench has
  made. DROPPED never falls and never steps past the drops made since the
  previous read. Once the traffic has settled it equals them, unless a core
  or ring reset may have lost a drop in flight. A ring reset sets the
  expected value back to 0.
- check_drop_steps reads STATUS after a scenario has settled and compares the
  step of DROPPED with the step of the frames-started count. Every frame
  start counted is a drop, apart from a stated number of normal ones.
- run_case compares the step of DROPPED over each case with status.hex. The
  cases of the workload, content, history and stress runs drop no frame, so
  DROPPED must not move there.
- After every reset, the access in the first ring cycle is a STATUS read,
  followed by a read of ID. After a ring reset two STATUS reads go back to
  back from the release cycle, because the ring node's reset synchronizer
  holds the node in reset for the first, and at least one response must
  come.

frame_drops_back_to_back sends case drops with its frames back to back, so
that each drop is decided while the copy handshake of the previous frame start
may still be running. It compares DROPPED after each counted frame start with
status.hex, and requires a read between every two drops. drop_reset starts a
frame cut after two blocks and drops it with a frame of one block. The resets
of its mask are pulsed at a given offset after the first beat of the one-block
frame, with the drop in flight, and a whole frame follows. Every frame start
counted is then a drop. After a core reset the last start is not a drop, and
the drop in flight may be lost. drop_reset_sweep steps drop_reset one ring_clk
cycle at a time, each step with a random core_clk phase.

Fetch resets, ring resets and drops at a header write
-----------------------------------------------------

The receiver notes the blocks accepted before a fetch reset. A packet with a
good CRC then fails if its chunk number needs more whole blocks than that,
because the rate buffer never lets chunk n go out before line n is coded.
Good packets of a cut frame are still compared word for word with the model,
and a cut frame that cannot have reached the link is taken off the expected
frames, so anything that it sends is caught.

=======================  =================  =================================================
scenario                 run                stimulus and outcome
=======================  =================  =================================================
fetch_reset_frame        reset_alone        case fetch_cut at 192 x 4, 8 bpp. The first k
                                            blocks back to back, k = 2 to 12, and a 100 ns
                                            fetch reset while block k waits in the input
                                            FIFO, then the frame's other blocks with tuser
                                            low. Again with 30 blocks decoded before the
                                            reset. No block after the reset may join the
                                            frame, and the next frame start counts exactly
                                            one drop.
fetch_reset_start        reset_sweep_input  frames A and B at 7 bpp with tx_rdy low, B's
                                            first block waiting for A's last packet. A
                                            100 ns fetch reset 420 to 648 ns after tx_rdy
                                            rises in 12 ns steps, then a commit of
                                            WIDTH 2 and BPP 12 and frame C. Again with A
                                            sent beforehand and the reset 0 to 28 ns after
                                            B's first beat in 2 ns steps. C must run at
                                            W = 384 and B = 12, and DROPPED must step by
                                            one less than the frame starts counted. The
                                            sweep must see resets both before and after
                                            B's start takes blocks.
ring_reset_stream        ring               back-to-back writes for a node five hops on,
                                            one byte every ring_clk cycle, through nine
                                            ring resets of 10 to 12 cycles that fall and
                                            rise on each byte position. ring_out is framed
                                            as the next node would frame it: whole
                                            three-byte transactions in the order sent, and
                                            no write taken by this node.
drop_at_header_sweep     reset_alone        case noisy6 with tx_rdy low until the link FIFO
                                            is full, four words let out, then a frame
                                            start that drops the frame while one more word
                                            goes out, on 3 lane edges by 6 fetch edges from
                                            one phase of the three clocks. Each lane edge
                                            must give both outcomes (no packet, and a
                                            closed packet), DROPPED steps once, and the next
                                            frame comes out clean.
=======================  =================  =================================================

The ring monitor holds ring_out_valid to ring_in_valid one cycle earlier at
every edge, in reset too. A transaction whose hop byte arrives while the node
is in reset must pass unchanged to its end. Within two ring_clk cycles of an
edge of ring_rst_n the node may be in reset or out of it, so there a hop byte
that passes unchanged marks its transaction as begun in the reset. An empty
packet must carry the inverted CRC of its six header bytes.

Each scenario can also run alone under its own name (for example
+test=fetch_reset_frame). Sign-off takes at most twelve bench runs, so the
scenarios join the runs named above.

Results
-------

=======================================  ======================  =========================
figure                                   result                  run
=======================================  ======================  =========================
bench                                    12 of 12 runs pass      make test at 136f638
line coverage                            99.007% (1196 of 1208)  make test at 136f638
branch coverage                          98.330% (530 of 539)    make test at 136f638
mutants over all modules                 29 of 30 caught         make test at 136f638
mutants in control logic                 20 of 20 caught         make test at 136f638
=======================================  ======================  =========================

The mutant that survives the default draw is the bit packer's partial-word
flush (dsc_bit_packer.sv, line 33), which the formal proof above covers. Each
new scenario fails on the RTL before the corresponding correction, with the
bench's own lines:

==================  ===================================================================
scenario            first failure on the RTL before the correction
==================  ===================================================================
fetch_reset_frame   "frame started on the link with no frame offered" (k = 2, 7 to 12);
                    with 30 blocks decoded "packet slice 0 chunk 2 has a good CRC but
                    needs 48 blocks, and the fetch reset cut its frame after 30", then
                    "DROPPED reads 0, expected 1"
fetch_reset_start   "frame header B 7 C 84, expected B 12 C 288", then "DROPPED reads 0,
                    expected 1"
ring_reset_stream   "ring_out: transaction cut after 1 bytes", and the ring monitor's
                    "ring_out_valid 0 one cycle after ring_in_valid 1 (ring reset 1)"
drop_at_header      "chunk length 42338: the packet would not end on lane 3", then
                    "packet slice 1 chunk 0: CRC 0000, 429c expected"
==================  ===================================================================

The empty-packet CRC check fails on a copy of the lane control whose empty
packets carry the inverted CRC with one bit flipped ("empty packet slice 1
chunk 0: CRC e14b, the inverted e04b of its header expected").

Known limitations
-----------------

- Metastability cannot be produced in RTL simulation, so the torn count of
  design review finding E2 cannot be tested on the bench. The crossings
  check holds the structure of the synchronizer of core_drop, and the sweeps
  show only that a reset at each step gives one of the outcomes that the
  specification allows.
- A core reset clears core_drop, but the next hand-over loads it from
  drop_pending before any count, so that reset has no visible effect. A
  mutant that removes it cannot be caught.
- The fetch resets at beat 5 in reset_sweep_input never produce a drop. They
  check only that DROPPED does not move.
- The check that DROPPED is read after each drop in frame_drops_back_to_back
  assumes that counted frame starts are at least about 12 ring_clk cycles
  apart.
- On the RTL before the correction, fetch_reset_frame was seen failing for
  k = 2 and 7 to 12 only, and the copy-window sweep at its first two offsets,
  because a run stops after ten errors.
- fetch_reset_start tells a reset during B's start from a later one by the
  number of B's blocks sent (at most two), which only approximates the state
  of the start.
- From the lanes alone, a drop in the cycle of the header write looks like a
  drop after an earlier header. That the sweep of drop_at_header_sweep meets
  the cycle (two attempts in eighteen) was seen on an instrumented copy of
  the RTL, and the sweep is phase-aligned only at a core_clk period of 1.0
  ns. The sweep check fails if either outcome goes missing.
- The framing check of ring_reset_stream accepts hop 0x05 or 0x04 anywhere.
  The ring monitor holds the exact rule.
