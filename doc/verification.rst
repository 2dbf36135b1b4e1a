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
                     after each reset; a frame dropped by an early tuser
reset_all            all four resets together for 100 ns at seeded times, then a clean frame
reset_sweep_input    fetch and core resets swept over the cycles of a beat's FIFO crossing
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

Release 1.2
-----------

Release 1.2 adds DROPPED in STATUS bits 3:1 as a functional ECO. The model,
cases and bench of release 1.1 stay as described above. Their release 1.2
versions are patches in eco/, which ``make eco-src`` applies to a copy of the
sources in build/eco1/src in the order RTL, cases, model, bench. The
sign-off configuration of the ECO, dsc_link_eco1, takes its RTL, bench, cases
and model from that copy.

Model and cases
~~~~~~~~~~~~~~~

The patched model keeps STATUS as the design does: frames started modulo
16, frames dropped modulo 8, and APPLIED, which a COMMIT clears and a frame
start sets. A frame-start block that arrives while the open frame still
lacks blocks counts as a drop, and the dropped frame is not coded.
make_cases.py can cut a frame after a given number of blocks. It checks that
the model drops as many frames as were cut, and that DROPPED after the last
frame start equals that number modulo 8. Every case gets a status.hex
file and a line in case.txt with the frame starts, the frames dropped and
STATUS after the last start. Run with ``--check`` from the patched copy, the
generator reproduces the patched cases unchanged.

=============  ==============================================================
file           contents
=============  ==============================================================
status.hex     line 0 the frame start count, then STATUS after each frame
               start in 2 hex digits
=============  ==============================================================

=====  ====================  =====================================================
case   geometry              content
=====  ====================  =====================================================
drops  five frames of        natural content, with the first four frames cut after
       192 x 2, 8 bpp        4, 1, 1 and 1 blocks. Each later frame start drops
                             the open frame, so the model codes only the fifth
                             frame and counts 4 drops (STATUS 59 after the fifth
                             start).
=====  ====================  =====================================================

Testbench
~~~~~~~~~

The patched bench finds its cases in the tests/cases folder of the source
tree that holds its own source file, so that when compiled from the patched
copy it reads the patched cases. It reads status.hex with every case, checks
it against beats.hex and lanes.hex, and takes from it which frames the case
drops. It adds these checks:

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
- The drop scenarios of release 1.1 read DROPPED after their drop: the fetch
  reset in mid-frame, the frame dropped by an early tuser, and the drop
  behind a link FIFO that tx_rdy holds full, which must be counted at the
  frame start while the dropped frame's packet still waits to be closed.
- After every reset, the access in the first ring cycle is now a STATUS read,
  followed by a read of ID. After a ring reset two STATUS reads go back to
  back from the release cycle, because the ring node's reset synchronizer
  holds the node in reset for the first, and at least one response must
  come.

Three scenarios are new. frame_drops_back_to_back sends case drops with its
frames back to back, so that each drop is decided while the copy handshake of
the previous frame start may still be running. It reads STATUS all the while,
compares DROPPED after each counted frame start with the model's value in
status.hex, and requires a read between every two drops. drop_reset starts a
frame cut after two blocks and drops it with a frame of one block. The resets
of its mask are pulsed at a given offset after the first beat of the one-block
frame, with the drop in flight, and a whole frame follows. Every frame start
counted is then a drop. After a core reset the last start is not a drop, and
the drop in flight may be lost. For a core reset the bench can also send the
two cut frames back to back, so that the drop waits behind the previous
handshake. drop_reset_sweep steps drop_reset one ring_clk cycle at a time,
each step with a random core_clk phase. A sweep of the core or ring reset must
see the frame start that drops both counted and cut, and a core reset in the
last step, after the count, must leave the drop counted.

The bench keeps its twelve runs under the same names, and the new cases join
them. The workload, content, history and stress runs check DROPPED on every
STATUS read and its step over each case against status.hex, and the ring run
checks it on every read from the reset values on. Every run that pulses a
reset reads STATUS first after it. reset_alone runs with +seed=4, and
reset_all with +seed=5 and +seed=6.

===================  ========================================================================
run                  release 1.2 checks
===================  ========================================================================
reset_alone          DROPPED after the fetch reset in mid-frame, the early tuser and the
                     drop behind a full link, four back-to-back drops on case drops, each
                     reset alone and all four together 20 to 40 ns after the first beat of
                     the frame that drops
reset_all            all four resets with a drop in flight at a seeded offset of 0 to
                     140 ns
reset_sweep_input    the fetch resets at beat 5 leave DROPPED unchanged, core reset in 16
                     steps over 0 to 150 ns, core reset with the drop behind the previous
                     handshake in 26 steps over 0 to 250 ns, fetch reset in 16 steps over
                     0 to 150 ns
reset_sweep_link     ring reset in 16 steps over -30 to 120 ns, lane reset in 16 steps over
                     0 to 150 ns
===================  ========================================================================

Results
~~~~~~~

The bench figures come from running the bench under Verilator on the
patched copy and on the frozen sources. Coverage and mutants come from
sign-off's function checks (``signoff run`` with ``--only
design,bench,coverage,mutants``) on a copy of the project in which the
patched sources replace the frozen ones.

=======================================  ======================  =========================
figure                                   result                  run
=======================================  ======================  =========================
bench, patched bench on patched RTL      12 of 12 runs pass,     Verilator, patched copy
                                         5.68 s together (40 s
                                         allowed)
bench, frozen bench on frozen RTL        12 of 12 runs pass,     Verilator, frozen sources
                                         3.17 s together
bench, patched bench on frozen RTL       9 of 12 runs pass       Verilator, patched bench
                                                                 with the frozen RTL
line coverage                            98.998% (1186 of 1198)  sign-off function checks
branch coverage                          98.499% (525 of 533)    sign-off function checks
mutants over all modules                 29 of 30 caught         sign-off function checks
mutants in control logic                 20 of 20 caught         sign-off function checks
=======================================  ======================  =========================

On the frozen RTL, which reads 0 in bits 3:1, the patched bench fails
reset_alone (+seed=4) with "fetch reset in mid-frame: DROPPED up by 0 with 2
frame starts counted", and fails reset_sweep_input and reset_sweep_link. The
other runs make no drop, or only drops that a reset of the same scenario may
lose, so they pass there. The mutant that survives the default draw is the bit
packer's partial-word flush (dsc_bit_packer.sv, line 33), which the formal
proof above covers. No mutant of the new logic survives.

``make eco-test`` applies the patches and runs the lock, design, bench,
coverage and mutants checks of dsc_link_eco1. CI runs its lock, design and
bench checks after ``make eco-src``. ``make signoff`` runs every check of
dsc_link_eco1 on the ECO'd layout, gate-level simulation of the patched bench
included.

Known limitations
~~~~~~~~~~~~~~~~~

- Metastability cannot be produced in RTL simulation, so the torn count of
  design review finding E2 cannot be tested on the bench. The crossings
  check holds the structure of the synchronizer of core_drop, and the sweeps
  show only that a reset at each step gives one of the outcomes that the
  specification allows.
- A core reset clears core_drop, but the next hand-over loads it from
  drop_pending before any count, so that reset has no visible effect. A
  mutant that removes it cannot be caught.
- The fetch resets at beat 5 in reset_sweep_input, kept from release 1.1,
  never produce a drop. They check only that DROPPED does not move, and the
  fetch-reset drops are covered by the fetch reset in mid-frame and the
  fetch-reset sweep of drop_reset_sweep.
- The check that DROPPED is read after each drop in frame_drops_back_to_back
  assumes that counted frame starts are at least about 12 ring_clk cycles
  apart.
- The patched bench runs on netlists only in sign-off's gatesim check, which
  make signoff runs and make eco-test and CI do not.
