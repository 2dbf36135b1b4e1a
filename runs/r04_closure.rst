r04: closure of the r03 misses, from an empty build folder
==========================================================

Run r03 left five failing sign-off checks and seven pending rows. Each miss
was traced to its cause on r03's databases first, the fix went into the
flow, the constraints or the GDS stream, and r04 then ran the whole flow
from an empty build folder, followed by ``make signoff``. Every stage ran on
8 threads. The diagnoses below were made on r03's databases with the
project's scripts or single OpenROAD sessions, and their figures are from
those sessions.

Shift mode at the lane outputs
------------------------------

The limits now count the lane outputs in shift mode from their own
forwarded-clock pin, as in functional mode, with 10 ps of tx_lclk
uncertainty. The shift SDC times each lane against its tx_lclk generated
clock on the launching edge (multicycle 0 for setup, -1 for hold). On r03's
final database with sign-off's parasitics, one corner a session, the old
-85.6 ps hold miss became a window with room on both sides:

.. code-block:: text

   lane 1 max: 9 ends, worst 11.2 best 24.7      (SS, shift)
   lane 1 min: 9 ends, worst 34.0 best 46.4

In r04, with sign-off's parasitics, the lanes change from -11.5 to +17.9 ps
of their tx_lclk edge at SS and from -8.5 to +6.7 ps at FF, the same in
both modes (lane window script, 16 of 16 windows met).

Shift hold at scan_in[2]
------------------------

The flow's hold repair never saw the shift constraints. With the kit's
sequential Liberty, OpenROAD also makes a constant of each clock gate's
CLK to GCLK arc once scan_mode holds SE high, so 8,430 shift endpoints were
untimed in a flow session, scan_in[2] among them. The new shift hold stage
(flow/shift_hold.tcl, after the clock tree repair) reads the sequential
libraries without that condition, as sign-off does, estimates signal wires
at 0.6 of the platform's RC (at the full RC the wire from scan_in[2] read
104 ps against 52 ps extracted, which hid the miss), and repairs hold at SS
and FF with a 10 ps margin. On r03's clock tree database it added 93
buffers and moved the flow constraints' slacks by at most 0.1 ps:

==============  =================  ================  ==================  ================
constraints     SS setup (ps)      SS hold (ps)      FF setup (ps)       FF hold (ps)
==============  =================  ================  ==================  ================
shift, before   4,246.5            -16.8             4,414.3             -14.4
shift, after    4,246.5            +42.7             4,414.3             +10.0
flow, before    -401.6             +24.0             -218.1              +17.2
flow, after     -401.7             +44.7             -218.1              +17.2
==============  =================  ================  ==================  ================

The flow's -401.6 ps is the scan hop from a lane_clk lockup latch that the
flow SDC bounds more tightly than the func SDC (see the constraints
document). In r04 the stage took shift hold from -1.9 ps (SS) and -6.8 ps (FF) to +49.9 and +10.0 ps with 172 buffers, on the placement estimate.

Gate enable slew
----------------

The slice gates' enables had no buffer before the tree. The clock tree
repair's repair_design built chains of up to eight buffers on them (175 ps
at SS, +3.7 ps of clock gating setup), and the setup repair after global
route then took one buffer out, which left 39 ENA pins on one buffer:
306 ps on the estimate and 399 ps routed. The clock tree repair now takes
off any buffer on a gate enable, builds a tree of BUFx6f over the placed
gate copies (at most 12 pins a buffer, 36 buffers a slice) and marks it
dont_touch. On r03's tree: worst ENA slew 35.8 ps at SS and 20.3 ps at FF,
clock gating setup +19.6 ps. In r04, before routing: worst ENA slew 34.7 ps at SS and 20.5 ps at FF, clock gating setup +18.4 ps.

Clock-pin slew
--------------

The tree builder measures a cluster's diameter on sink coordinates scaled by
the span of each axis. The input FIFO's fetch_clk sinks stand in a narrow
column, so one leaf took 30 flops over 127 um (37.3 fF) and gave 89.3 ps at
TT. The clock tree stage now cuts any leaf over 30 fF or 100 um of sink
extent in two, the lane_clk branch included, whose lane reset synchronizer
sat 113 um from the rest of its leaf (71.8 ps at TT in r03, which sign-off
did not count). The clock report gives the worst clock-pin slew per clock
at SS, TT and FF and fails over 60 ps at TT.

.. code-block:: text

   clkbuf_leaf_22_fetch_clock_tree: 41.7 fF over 147.7 um, cut into 12 and 18 sinks
   clkbuf_3_0_0_lane_branch_out: 40.7 fF over 181.8 um, cut into 2 and 9 sinks

In r04 the clock report read 43.7 ps (fetch_clk) and 30.3 ps (lane_clk) at TT with sign-off's parasitics.

Port buffers
------------

Sign-off counts a port that meets any cell but a buffer, inverter or pad
and switches in some mode. r03's 16 were ring_in_data[7:0], ring_in_valid,
s_axis_tvalid, s_axis_tlast, s_axis_tuser, scan_in[2], scan_out[0],
scan_out[1] and scan_clk. Global placement now starts with buffer_ports
(150 input and 10 output buffers, BUFx2), the scan stitch gives each chain
a buffer at its input and output, and scan_clk reaches its four clock muxes
through one BUFx8 at its pin. The lane outputs keep their matched drivers;
sign-off does not count them, because they are driven by the lane stages'
inverters and forwarded-clock buffers. In r04 the port_buffers item passed.

DRC at the SRAM pin edges
-------------------------

M4.S.2 asks for 40 nm between M4 shapes side by side. In every fakeram LEF
the signal pins span x = 0 to 0.024 um and the VDD and VSS pins on M4 start
at x = 0.048 um, so a signal pin that overlaps a supply pin in y stands
24 nm from it (67 pins of fakeram_256x128, 19 of fakeram7_256x32, 35 of
fakeram_256x64). The GDS stream drew each SRAM from its LEF, so every such
pair became two drawn shapes, 452 pairs over the 12 SRAMs. All 146 markers
of r03 (73 pairs) are among them, for example in window 34 a pin edge at
139.384 um against a supply pin edge at 139.36 um. Orientation, placement
offset and the routed wires play no part, because the pair lies inside one
macro, and the router's pin access cannot move either shape. The installed
flow's own ASAP7 design (gcd) has no macro, and the kit's flow streams the
fakeram cells empty.

The GDS now keeps the fakeram macros as empty cells, as the kit's flow
does, and sign-off takes them by their LEF pins. On r03's layout streamed
that way, sign-off's drc and lvs were run alone:

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 160 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_256x32, fakeram_256x128, fakeram_256x64
   FAIL  drc          3 of 4 items passed, 572 s
           fail pending/rule/M4.S.2: nothing fails under the pending row dsc_link:drc:rule/M4.S.2: remove the row
           note: the deck ran on 77 of the die's 384 windows; --seed draws others

Those are the same 77 windows that held the 146 markers. Since no SRAM
cell holds a shape any more, the pairs are gone at all 12 SRAMs, in the
windows that were not checked too.

Stacked SRAMs
-------------

A first-row pin lies 0.048 um inside its SRAM's edge, and the SRAM's LEF
obstructs M4 over its whole area, which the M4 spacing table keeps 0.072 um
from any wire. Stacked flush, a wire on that pin came 0.048 um from the
SRAM above or below, the four router markers of r03 (bounding boxes at
y = 108.864 to 108.912, 43.104 to 43.152 and 196.632 to 196.680 um). The
stacked SRAMs (reorder lines 0 over 2 and 1 over 3, each slice's line_g
and line_b) now stand one M4 pitch (0.048 um) apart, which leaves 0.096 um
and keeps the upper SRAM's pins on the M4 tracks. A two-SRAM routing test
of each of the four stacks gave one M4 spacing marker flush and none with
the gap. r04's detailed route and both ECO routes ended with no marker.

Hold buffers
------------

r03's clock tree repair added 7,287 hold buffers. By the endpoint of the
worst hold path through each (FF, flow constraints, r03's 4_cts.odb):

==================  =======
endpoint            buffers
==================  =======
register D pins     3,036
SRAM inputs         2,185
scan hops (SI)      2,063
clock gate SE       3
total               7,287
==================  =======

Of the 10,825 scan hops, 5,387 join flops on the same clock leaf and
needed 92 buffers, and 5,417 join flops on different leaves and needed
2,333. The chains are stitched by location after global placement, before
any tree exists. Ordering each chain by clock leaf after the tree is built
would leave about one leaf change per leaf and remove most of the scan-hop
buffers. That change was not made in this run. r04's clock tree repair
added 6,520 hold buffers, and the shift hold stage 172.

Run r04
-------

The build folder was emptied and the flow ran from synthesis, with the
scripts of each stage committed before the stage started. Synthesis gave the
same netlist as r03 (84,353 cells). The stage reports, at SS with the flow
constraints:

.. code-block:: text

   global_place   cells  79969 ... wns -187.5 tns -57149.4 time 316s
   repair         cells  80199 ... slvt  1.9% ... slow core_clk -0.4/-0.4
   cts            clkbuf_leaf_22_fetch_clock_tree: 41.7 fF over 147.7 um, cut into 12 and 18 sinks
   cts_repair     cells  87848 ... slow core_clk -4.4/-4.4
   cts_repair     worst enable slew at slow: 34.7 ps at u_slice1/u_gate3/u_icg_13/ENA
   shift_hold     shift before slow setup 4249.2 hold -1.9, fast setup 4427.7 hold -6.8
   shift_hold     shift after  slow setup 4249.2 hold 49.9, fast setup 4427.7 hold 10.0
   shift_hold     cells added 172
   global_route   overflow 0
   global_route   slow core_clk 0.8/0.0, fetch_clk 41.5/0.0
   detail_route   violations 0 unrouted 0 ... time 2147s
   detail_route   slow core_clk 16.2/0.0, fetch_clk 69.6/0.0

The first clock tree repair of r04 ended at -87.3 ps on core_clk. The path
ran from the core reset synchronizer through three hold buffers to the frame
control. The flow constraints time scan_mode from the ideal scan_clk edge,
so every path from it read as a hold miss of about the tree's insertion
delay (-270 ps at u_reorder/phase), and its hold buffers landed on the reset
trunk that the synchronizer's scan bypass shares with scan_mode. scan_mode
changes only with the clocks stopped and is constant in both sign-off modes,
so the hold repairs now leave it out. The repeated stage ended at -4.4 ps,
which global route's repair took to +0.8 ps. It added 6,520 hold buffers
(r03: 7,287), and the shift hold stage 172.

Detailed routing took 36 minutes and ended with no marker (r03: 4 at the
stacked SRAMs). The ECO stage resized 10 of the 12 SRAM clock leaves on the
extracted wires, which brought the SRAMs from +22 to +40 ps after their
earliest neighbour register to +5 to +18 ps, and routed them again with no
marker.

The first ``make signoff`` on that layout passed slack (36 of 36 items, both
modes), clocks, routing, drc, lvs, mutants and 16 further checks, and
failed four:

.. code-block:: text

   FAIL  crossings    12 of 16 items passed
           fail synchroniser/u_core_reset_sync.reset_held: u_link.u_link_fifo.flushing reaches scan_out[2], which is no flip-flop
   FAIL  grid         6 of 7 items passed
           fail pins: 144 supply pins are on no net of their kind (global_connect ties cells that were added late): u_slice0/gate_enable_buffer_36/VDD, ...
   FAIL  electrical   7 of 13 items passed
           fail slew/func/SS: 6 pins over; worst u_lane_clock_mux/u_mux/A2 0.3766 ns (at most 0.32), u_lane_clock_mux/u_select_inverter/Y 0.3397 ns (at most 0.32)
           fail slew/func/FF: 19 pins over; worst u_slice0/u_gate0/u_icg_63/SE 0.337 ns (at most 0.32), ...
   ERROR ir           0 of 1 items passed
           error run: the current of u_slice0/gate_enable_buffer_36, ... cannot be counted, since their supply pins are on no supply net

That run was stopped before its faults check. The causes and fixes:

- Crossings: the new stitch ends chains on other flops (the link FIFO's
  flushing flag, a configuration snapshot bit, a write pointer bit). The
  scan-output entry of the crossing list names the chain ends of the new
  stitch.
- Grid and IR: the gate enable buffers were made dont_touch before any
  global_connect reached them, and global_connect skips dont_touch cells.
  The final stage releases them for the connection.
- Slew: global placement had pulled the lane clock mux's select inverter
  to the scan_mode pin, 115 um from its mux, and both are dont_touch with
  the lane branch. The ECO stage moves it beside its mux. The clock gates'
  test enables came out of routing at up to 337 ps at FF on nets that the
  estimate had left under the limit, and the ECO stage runs repair_design
  with a 15 ps margin on the extracted wires (34 buffers in 24 nets). Its
  first attempt stopped in legalization (DPL-0036, 14 new buffers inside
  the fences), and new buffers inside a fence now join it.

The second ``make signoff`` passed crossings, grid and electrical (13 of
13 items), but the ECO's new buffers had left 34 nets open:

.. code-block:: text

   FAIL  lvs          6 of 7 items passed
           fail opens: 34 of 88998 nets open: scan_out[6] (wire17456/Y on M1 at 7.489 187.686 um does not reach port scan_out[6]), ...
   FAIL  parasitics   0 of 3 items passed
           fail SS: 34 of 88996 loaded nets have no or partial parasitics (unrouted or open?): ...

repair_design had made its 34 nets before the incremental global route
started, so they got no guides and the router left them unrouted. The
incremental global route now starts before the ECO's edits. That run was
stopped after its power check.

The third ``make signoff`` (flow of commit 7e4fec7, ``SIGNOFF_ARGS=--record``,
views up to date by content) gave 27 passing checks and 3 failing:

.. code-block:: text

   FAIL  electrical   7 of 13 items passed
           fail slew/func/FF: 84 pins over; worst u_slice0/u_gate1/u_icg_21/SE 0.417 ns (at most 0.32), ...
   FAIL  slack        34 of 36 items passed
           fail hold/func/FF: -0.003857 ns (at least 0), u_slice0/u_line_buffer/staging[12]$_DFFE_PP_/QN to u_slice0/u_line_r/u_ram/wd_in[12]; 4 of 23059 endpoints miss
   ERROR faults       5 of 6 items passed
           error fetch_leaf_detour: the command fails without the fault
   SIGNOFF FAIL dsc_link (not signed off): 27 passed; failed: slack, electrical, faults

With the second run's unrouted nets now routed, the ECO's slew buffers show
what they did: repair_design ran on wire-load models (EST-0027) and sized and
placed its buffers without the wires, so the clock gates' SE pins went from
337 ps on 19 pins to 417 ps on 84. The hold miss sits at an SRAM input that
the ECO's second routing touched. The clock report fails on one SRAM clock
pin at TT (66.5 ps), which the sign-off clocks check does not read, and its
planted fault therefore fails on the clean copy too. All four stand in
signoff/pending with their causes. No further run was made.

==================================  =====================  =====================  ==========
figure                              r03                    r04                    limit
==================================  =====================  =====================  ==========
setup, func, SS / TT / FF (ps)      +7.2 / +20.9 / +26.9   +16.3 / +29.1 / +33.3  >= 0
hold, func, SS / TT / FF (ps)       +14.1 / +8.2 / +5.6    +28.5 / +16.0 / -3.9   >= 0
setup, shift, SS (ps)               +4,252                 +22.1 (lane window)    >= 0
hold, shift, SS / TT / FF (ps)      -85.6 / -74.4 / -69.4  +28.5 / +22.1 / -3.9   >= 0
slew over the limit (pins, FF)      63 (ENA)               84 (SE)                0
ports without a buffer              16                     0                      0
clock-pin slew at TT, registers     89.3 ps                44.1 ps                60 ps
DRC deck / router markers           146 / 4                0 / 0                  0
static IR drop                      1.14%                  1.31%                  2.5%
power at the workload               70.4 mW                70.5 mW
placed cells, utilization           88,395, 56.1%          88,107, 56.1%
hold buffers                        7,287                  6,692
==================================  =====================  =====================  ==========

Own checks of that run, with sign-off's parasitics: core_clk insertion
326.4 ps and skew 57.1 ps at SS (46.7 ps at FF), fetch_clk 205.6 ps and
32.0 ps (26.8 ps), lane_clk 153.5 ps to the launch flops and 230.4 ps to the
tx_lclk pins, tx_lclk lane skew 0.5 ps (1.0 ps), worst clock-pin slew at TT
66.5 ps (core_clk, an SRAM pin), 43.7 ps (fetch_clk), 30.3 ps (lane_clk)
and 30.0 ps (ring_clk). Lane windows -11.5 to +17.9 ps (SS) and -8.5 to
+6.7 ps (FF) in both modes. XCHECK PASS. Scan shift PASS through all eight
chains (1,353 flops each, 1,354 in chain 7).

Not run: ``signoff run --release`` was started on the first layout and
stopped unfinished, and the DRC deck covered 77 of 384 windows.
