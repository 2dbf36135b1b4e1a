r10: release 1.2 laid out in full
=================================

Run r10 built release 1.2 from an empty build folder on 8 threads, from a
clean checkout of commit f61b786: the RTL with the dropped-frame count and
the corrections of the frame control, the ring node and the link packer, and
release 1.1's constraints, floorplan and flow. It was stopped after the
detailed route and resumed later from the same build folder, where each
stage is redone only when the content of its inputs changes. The ECO stage
failed once in the router and was changed (commit 8edebd9, below), and fill,
GDS, the views and make signoff followed on that commit.

Faults corrected
----------------

Frame control and fetch reset. The input FIFO's flush reached only the
decoder, so an open frame kept block_accept after a fetch reset and took the
blocks that followed it at the places of the blocks that the FIFO had lost.
A frame start already decided went on through its copy and took the next
tuser-high block, a later frame's, as its first block. The frame control now
takes beat_flush. A flush while the open frame lacks blocks sets frame_cut,
which stops block_accept until the next copy, and a flush during a start
sets start_cut, so that the frame opens with frame_cut set and the state
machine goes back to idle with the blocks held. On the RTL before the change
the bench reads:

.. code-block:: text

   frame started on the link with no frame offered
   packet slice 0 chunk 2 has a good CRC but needs 48 blocks, and the fetch reset cut its frame after 30
   frame header B 7 C 84, expected B 12 C 288

Ring node in reset. ring_out_valid and ring_out_data were cleared by the
synchronized ring reset, and the hop byte was still counted down in reset,
so a 100 ns reset lost ten bytes and the next node framed every later
transaction one byte off. The output flops now have no reset and the node
passes every byte unchanged while in reset. The bench reads on the RTL
before the change:

.. code-block:: text

   ring_out: transaction cut after 1 bytes
   ring_out_valid 0 one cycle after ring_in_valid 1 (ring reset 1)

Drop at a header write. The link packer set abort_pending on frame_drop only
in state WRITING, and in the cycle of start_packet the state is still
NEXT_PACKET, so a header written in the cycle of the drop had no close
entry and went out alone. start_packet now also sets abort_pending. The
bench reads on the RTL before the change:

.. code-block:: text

   chunk length 42338: the packet would not end on lane 3
   packet slice 1 chunk 0: CRC 0000, 429c expected

With the corrections the twelve bench runs pass, with line coverage 99.0%,
branch coverage 98.3% and mutants 29 of 30 and 20 of 20 (make test at
136f638).

Stages
------

Stage figures from the flow's summary (build/flow/reports/summary.txt), SS
on the flow's estimates (the detailed route on its own extraction):

===============  =======  ======  =================================  ========
stage            cells    SLVT    core_clk WNS / TNS (ps)            time (s)
===============  =======  ======  =================================  ========
synthesis        84,539                                              271
global place                                                         456
repair           80,306   2.0%    +2.6 / 0                           753
lane tree        80,318   2.0%    +2.6 / 0                           216
clock tree       81,298   3.2%    -1,400.0 (enable nets unbuffered)  11,156
tree repair      81,648   3.2%    +2.0 / 0                           502
shift hold       81,798   3.2%    -61.0 / -11,061.6                  676
global route     81,828   3.2%    -2.0 / -2.0, overflow 0            1,035
detailed route   81,828   3.2%    +15.2 / 0 (extracted)              5,567
===============  =======  ======  =================================  ========

The clock tree stage took 3.1 hours, most of it in the step that tries each
SRAM clock leaf on every parent net of its tree with the wires estimated
again after each trial (about ten minutes an SRAM). Its summary reads
-1,400 ps on core_clk because the slice gate enables are still single nets
of up to 243 pins there. The tree repair builds them as buffer trees and
brings core_clk to +2.0 ps.

The shift-mode hold repair added 150 buffers and took the flow's core_clk
setup from +2.0 to -61.0 ps at SS. The library's hold checks on D carry no
scan-enable condition, so some of its buffers sit on functional D paths.
The global route stage's setup repair (478 endpoints, 18 buffers inserted,
21 cells resized) brought core_clk back to -2.0 ps on one endpoint, with
overflow 0. The tx_lclk groups read about -80 ps in these summaries because
a session with both corners mixes the forwarded clocks' latency, as in every
earlier run; the lane window script is their measure.

Detailed route
--------------

The detailed route ended with no violations and no unrouted net. Its
markers went from 21,104 after the first pass to 2,317, 1,264, 29, 2, 1, 1
and 0, in 77 minutes at a peak of 29.1 GB:

.. code-block:: text

   [INFO DRT-0267] cpu time = 09:34:42, elapsed time = 01:17:15, memory = 25803.86 (MB), peak = 29127.52 (MB)
   detail_route   violations 0 unrouted 0
   detail_route   slow core_clk 15.2/0.0, fetch_clk 108.6/0.0, lane_clk 1245.2/0.0, path delay 56.1/0.0, ring_clk 4598.4/0.0, scan_clk 2134.3/0.0, ...

On the extracted wires of the routed database the flow reads +15.2 ps of
core_clk setup at SS (r09: +19.8 ps at the same stage).

ECO stage
---------

The ECO stage resized ten of the twelve SRAM clock leaves, found no hold
violation on the extracted wires, and sized up the drivers of three slow
nets. The scan_mode net into the test-enable tree and the lane clock mux
read 524.1 ps at SS with a BUFx3 and 394.5 ps with a BUFx24, so its loads
were cut in two under three new buffers, as in r07 and r08.

.. code-block:: text

   u_slice1/u_line_b/u_ram_clock_leaf: ICGx4_ASAP7_75t_SL to ICGx8DC_ASAP7_75t_SL in a gap of 2.59 um, 0 row cells moved aside, SRAM at -4.3 ps from its earliest launching register at FF (was +3.2), at 274.8 ps at SS (was 290.9), clock pin slew 28.8 ps at SS
   eco            hold repair added 0 buffers
   net10250: 524.1 ps, driver place10250 BUFx3_ASAP7_75t_L to BUFx24_ASAP7_75t_L in a gap of 24.89 um, 394.5 ps
   net10250: loads cut in two under slow_net_buffer_2 and 3, both under slow_net_buffer_1

The stage then routed the changed nets with the other wires kept. The
router's markers went from 228 after the first pass to 56 after the second,
and the third pass stopped the stage after 42 minutes of routing:

.. code-block:: text

   [ERROR DRT-1231] Pin u_slice1/u_predictor/pre_eb\[79\]$_DFF_P_/D does not have access point
   [ERROR DRT-1231] Pin u_decoder/staging\[44\]$_DFFE_PP_/SI does not have access point
   Error: eco.tcl, 490 DRT-1231

Both flops are more than 15 um from every changed cell, and the pin access
pass before the route had found an access point for every pin. The router's
own fault was not traced further. Commit 8edebd9 removes the wires of every
signal net after the edits, so that the router works from the global route
as in the detailed route stage, which had run clean on the same placement.
The second attempt made the same edits and routed clean in 73 minutes at a
peak of 31.1 GB, with markers going from 21,057 to 2,335, 1,310, 40, 1 and
0:

.. code-block:: text

   [INFO DRT-0267] cpu time = 09:02:32, elapsed time = 01:13:29, memory = 28241.36 (MB), peak = 31102.81 (MB)
   eco            leaves resized 10, cells changed 19, violations 0
   eco            slow core_clk 11.4/0.0, fetch_clk 104.0/0.0, lane_clk 1245.6/0.0, path delay 57.6/0.0, ring_clk 4598.1/0.0, scan_clk 2140.9/0.0, ...

The stage took 6,519 s. Its routed wires are no longer those of the
detailed route stage, so the hold repair of the ECO stage ran on parasitics
that the final route has replaced. Sign-off's hold check on the
final wires covers that (below).

Sign-off
--------

The views were built from r10's final database and committed (040d201),
and ``make signoff SIGNOFF_ARGS=--record`` ran on that commit with the
build folder of the run:

.. code-block:: text

   FAIL  crossings    14 of 17 items passed, 231 s
           fail unlisted/func: 1 crossings with no [[crossing]] entry: u_lane0.tx_v (lane_clk) to scan_out[7] (core_clk). [...]
           fail other/u_ring.u_commit.committed[28]: u_ring.u_commit.committed[28], u_lane0.tx_d[7], scan_out: matches no crossing that an earlier entry has not taken [...]
           fail qualified/u_input_fifo.entries: scan_out[6] takes u_input_fifo.entries with no select, enable or clock gate that follows from a listed synchroniser out of fetch_clk [...]
   FAIL  electrical   7 of 13 items passed, 1097 s
           fail slew/func/SS: 43 pins over; worst u_slice1/u_line_buffer/_3181_/B 0.3443 ns (at most 0.32), u_slice1/u_line_buffer/_3182_/A2 0.3442 ns (at most 0.32)
           fail slew/func/FF: 44 pins over; worst u_slice1/u_line_buffer/_3181_/B 0.3531 ns (at most 0.32), u_slice1/u_line_buffer/_3182_/A2 0.3531 ns (at most 0.32)
   PASS  slack        36 of 36 items passed, 1107 s
   PASS  drc          3 of 3 items passed, 1788 s
   PASS  routing      6 of 6 items passed, 2207 s
   PASS  faults       9 of 9 items passed, 1081 s
   SIGNOFF FAIL dsc_link (not signed off): 28 passed; failed: crossings, electrical; not applicable: frozen, antenna, levels, record

Crossings. The configuration excepts the path from the last flop of each
scan chain that ends outside core_clk to its scan_out pin, and it named the
chain ends of release 1.1's stitch. The stitch of release 1.2 ends chain 6
on u_input_fifo.entries[5][1] and chain 7 on u_lane0.tx_v. With those names
(e66e0ae), ``signoff run --only crossings`` on the same layout read:

.. code-block:: text

   PASS  crossings    17 of 17 items passed, 189 s
           note: listed with a reason, and not verified: other/u_input_fifo.entries[5][1]

Slew. 42 of the pins over the limit are loads of one net,
u_slice1/u_line_buffer/net7376 (112 loads, driven by a BUFx10), and the
other is the output of the scan_out[2] port buffer. The ECO stage sizes the
driver of every net over 304 ps, measured on the wires of the detailed
route stage, and only then routes every net again. Read with the flow's
extraction at SS:

=========================================  =====================  ==================
pin                                        detailed route wires   final wires
=========================================  =====================  ==================
u_slice1/u_line_buffer/_3181_/B (rise)     282.3 ps               344.3 ps
scan_out_buffer_2/Y (rise)                 326.8 ps               326.0 ps
=========================================  =====================  ==================

So the first net grew slow in the final route, after the stage had judged
it. The second was already over the limit, but the stage reads a net's slew
at the cell inputs that it drives, and this net drives only a port. Both
causes are in the ECO stage, and the fix (a slew pass on the final wires
that reads output-port nets too, with an incremental route of the resized
drivers) has not run. The miss stands in signoff/pending.

Every other check of the command passed, among them slack in both modes at
SS, TT and FF, hold at +7.8 ps at FF, DRC, LVS, routing, IR drop and the
planted faults. The project's own checks of make signoff:

.. code-block:: text

   check_floorplan: passed
   | core_clk_skew                | SS     |      56.6 |        60 | ok     |
   | core_clk_insertion           | SS     |     310.8 |       320 | ok     |
   | tx_lclk_lane_skew            | FF     |       1.4 |       150 | ok     |
   | 2     | func   | SS     |          -12.6 |          18.2 |         21.8 |        27.4 | ok     |
   PASS hold_cells 352, limit 3300
   PASS hold_area 35.93, limit 243.96
   PASS SRAM clock offsets at FF
   XCHECK PASS
   PASS scan shift: 8 chains through build/flow/6_final.v

The pin order report is the same as r08's, pin for pin.

=====================================  ==================  ==================
figure                                 r08 (release 1.1)   r10 (release 1.2)
=====================================  ==================  ==================
placed cells                           81,685              81,831
standard-cell area                     11,177 um2          11,237 um2
utilization                            54.8%               55.0%
wire length                            522,758 um          526,735 um
power at the workload                  70.2 mW             70.3 mW
setup, worst, SS                       +12.9 ps            +11.4 ps
hold, worst, FF                        +7.5 ps             +7.8 ps
worst slew                             under 320 ps        353.1 ps (FF)
clock-pin slew, TT (sign-off)          48.2 ps             50.0 ps
IR drop                                1.16%               1.03%
hold-repair cells                      365                 352
hold-repair cell area                  37.25 um2           35.93 um2
core_clk insertion, SS                 308.5 ps            310.8 ps
core_clk skew, SS                      57.5 ps             56.6 ps
core_clk skew, FF                      41.3 ps             45.3 ps
SRAMs in time at FF                    12 of 12            12 of 12
fetch_clk skew, insertion, SS          23.9 ps, 205.6 ps   15.9 ps, 193.3 ps
tx_lclk spread, SS / FF                0.4 / 0.6 ps        1.7 / 1.4 ps
lane_clk insertion, flops / pins, SS   148.3 / 217.3 ps    155.6 / 232.8 ps
lane window, SS                        -5.2 to +27.1 ps    -12.6 to +18.2 ps
lane window, FF                        -4.3 to +12.7 ps    -9.1 to +6.6 ps
=====================================  ==================  ==================

What was not run
----------------

``signoff run --release`` did not run, because make signoff did not pass.
No repeat of release 1.2 from an empty build folder has run, so the
committed views match r10's own build folder only. The crossings check
passed in a run of its own after the configuration change, not within a
full make signoff.
