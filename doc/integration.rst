dsc_link integration notes
==========================

dsc_link is delivered as a flat hard block of 159.84 x 239.76 um in ASAP7,
with its 12 SRAMs inside. It takes AXI4-Stream beats on the west edge, is
configured over the register ring on the north edge, and drives the panel PHY
over four byte lanes with forwarded clocks on the east edge. The PHY PLL's
keep-out takes the south-east corner. The block is integrated as a black box
from the views below, and everything that the top level has to respect at the
block's boundary is given here. Figures are from run r10, the layout of
release 1.2, unless a table says otherwise.

Views
-----

``make views`` writes the views from the final database into
``build/flow/views``. The abstract and the three timing models are also kept
under ``views/`` in the repository, and ``make views-commit`` copies the built
ones there. Each timing model comes from OpenROAD sessions that load its own
corner alone, because a session with several corners gives every model the
slow corner's clock-to-output and hides hold misses at the top level.

================================  ========================  ==========================================
file                              corner                    contents
================================  ========================  ==========================================
dsc_link.gds                      all                       final layout, SRAMs as empty cells
dsc_link.v                        all                       scan-inserted netlist, without taps and fillers
dsc_link.lef                      all                       abstract for the top-level router
dsc_link_SS.lib                   SS, 0.63 V, 100 C         timing model, func and shift arcs
dsc_link_TT.lib                   TT, 0.70 V, 25 C          timing model, func and shift arcs
dsc_link_FF.lib                   FF, 0.77 V, 0 C           timing model, func and shift arcs
dsc_link_SS.spef and TT, FF       one per corner            parasitics extracted from the final layout
dsc_link_func.sdc                 all                       functional constraints at the boundary
dsc_link_shift.sdc                all                       scan shift constraints at the boundary
================================  ========================  ==========================================

The kit has one extraction rule set, so the three SPEF files differ only in
their headers. In run r03 they differed from the parasitics that the sign-off
command extracted in the header alone.

Abstract
~~~~~~~~

Every signal pin is a rectangle on its edge layer, 0.24 um deep from the
block edge. The supply pins are the eight VDD and eight VSS straps of the M9
mesh, 1.6 um wide and 237.6 um long. M1 to M7 are obstructed over the whole
outline, the PLL keep-out included, except for one spacing of the layer around
each pin, so the top level reaches a pin from outside the edge only. The M8
straps of the mesh are obstructions as drawn. M9 is free between the supply
straps.

Timing models
~~~~~~~~~~~~~

Each model is written by ``write_timing_model`` from the routed database with
the corner's extracted parasitics, once with the functional constraints and
once with the shift constraints, and the two are joined pin by pin. The
derates of the sign-off constraints are set aside by the model writer, so the
arcs are nominal delays at the corner, and the integrating level applies its
own variation. Each clocked output has one arc from its clock, with the late
arrival. Each input has the worst setup and hold margin against its clock.

=====================================  ==========================  =============================
pins                                   func arcs                   shift arcs
=====================================  ==========================  =============================
s_axis_tdata, tvalid, tlast, tuser     setup, hold to fetch_clk    setup, hold to scan_clk
s_axis_tready                          from fetch_clk              from scan_clk
ring_in_data, ring_in_valid            setup, hold to ring_clk     setup, hold to scan_clk
ring_out_data, ring_out_valid          from ring_clk               from scan_clk
tx_rdy                                 setup, hold to lane_clk     setup, hold to scan_clk
tx_d0 to tx_d3, tx_v                   from lane_clk               from scan_clk
tx_lclk                                lane_clk to tx_lclk         scan_clk to tx_lclk
scan_in                                none (held at 0)            setup, hold to scan_clk
scan_out                               from the last flop's clock  from scan_clk
core_rst_n, fetch_rst_n, lane_rst_n,   setup to their clock        setup to scan_clk
ring_rst_n
core_clk, fetch_clk, lane_clk,         clock tree paths            scan_clk tree paths
ring_clk, scan_clk
=====================================  ==========================  =============================

The reset pins carry no hold arc, because they are asynchronous. scan_en and
scan_mode carry no arc, because both sign-off modes hold them constant.

A forwarded clock is a clock path from lane_clk to an output pin, and the
model writer would give it one arc for each edge of lane_clk, each with a
valid delay for one output edge only. Each tx_lclk pin therefore gets one
positive unate arc from lane_clk (and one from scan_clk) that takes its rise
delay from the rising-edge arc and its fall delay from the falling-edge arc.
The forwarded clocks are not created as clocks in the model, because a clock
defined at the model's own output would become an arc from that pin to
itself.

Constraints at the boundary
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The two SDC files are the sign-off constraints of the timing constraints
document (section Port budgets), written for a reader who sees the block from
outside. Port delays name their clock alone, the forwarded clocks of shift
mode are generated from the scan_clk pin, and the bounds between the block's
internal clocks and the SRAM derates are left out. Note that the port budgets
count from the mean clock arrival at the registers behind each port, not from
the clock pin. The models' setup and hold arcs already contain that clock
latency, so the top level times against the arcs and uses the budgets to split
its own wiring.

Clocks
------

All functional clocks are asynchronous to each other. Every crossing between
them is inside the block and synchronized there, and no combinational path
joins two clocks through the block. The tree paths below are the models'
clock tree path arcs for the rising edge, early to late.

=============  ==========================  ========  =======================  =================  =================
clock          pin                         period    relation                 tree path SS (ps)  tree path FF (ps)
=============  ==========================  ========  =======================  =================  =================
core_clk       west, M6, y = 119.888 um    1.000 ns  main clock               226 to 289         142 to 187
fetch_clk      west, M6, y = 120.656 um    1.250 ns  asynchronous             163 to 192         102 to 124
lane_clk       south, M7, x = 122.832 um   3.200 ns  asynchronous, PHY PLL    131 to 245         87 to 166
ring_clk       north, M7, x = 39.824 um    10.0 ns   asynchronous             134 to 145         84 to 92
scan_clk       west, M6, y = 3.984 um      10.0 ns   shift mode only          307 to 437         190 to 272
tx_lclk0 to 3  east, M6, one a lane        3.200 ns  forwarded from lane_clk  see below          see below
=============  ==========================  ========  =======================  =================  =================

In shift mode scan_mode and scan_en are 1, every domain's clock mux selects
scan_clk, and the functional clock pins are held at 0. The lane clock mux
then forwards scan_clk on tx_lclk.

Lane interface
--------------

Each lane n launches tx_d<n>[7:0] and tx_v[n] on the rising edge of lane_clk
and forwards that edge on tx_lclk[n]. The data must change within 50 ps of
the rising edge of its own tx_lclk at the block's pins, at SS and FF (the
specification, section Forwarded clocks). The PHY samples on the falling edge
with 600 ps of setup and hold. The block's own scripts sign off the 50 ps
window and the lane-to-lane skew with one corner loaded at a time.

At the top level each forwarded clock is created at the instance's tx_lclk
pin from its lane_clk pin, so that the model's lane_clk to tx_lclk arc becomes
its latency, and it is carried to the PHY's clock input:

.. code-block:: tcl

   create_generated_clock -name tx_lclk0 -source [get_pins u_dsc_link/lane_clk] \
     -divide_by 1 [get_pins {u_dsc_link/tx_lclk[0]}]
   set_clock_uncertainty 10 [get_clocks tx_lclk0]

The PHY's capture on the falling edge is then timed by the PHY's own model.
Between the block's pins and the PHY, the half period of 1,600 ps less the
600 ps setup or hold and the 50 ps window leaves 950 ps on each side for the
difference between a lane's data and clock wires and the PHY's own skew. Even
so, the ten wires of a lane are best routed together. The 10 ps uncertainty
is the block's own value for a forwarded clock (the timing constraints
document, section Lane output window). Note that the model's data and clock
arcs of one lane share no common path, so a top-level derate on them widens
the window by about 5% of 195 ps on each side at SS. The model therefore
serves the PHY's capture, and the 50 ps window stays with the figures below.

Lane skew
~~~~~~~~~

Run r10, final database, with the parasitics that the sign-off command
extracted, one corner in each session (``make lane-skew``). The insertion is
the late arrival of lane_clk's rising edge at the tx_lclk pin. A change is
the arrival of tx_d or tx_v at its pin less the arrival of tx_lclk at its pin,
with the pessimism of the shared path up to the lane leaf removed, and it is
negative before the edge.

====  ======  ==============  =============  ===========
lane  corner  insertion (ps)  earliest (ps)  latest (ps)
====  ======  ==============  =============  ===========
0     SS      232.8           -11.9          13.6
1     SS      231.1           -12.0          14.1
2     SS      232.3           -12.6          18.2
3     SS      231.2           -12.2          11.8
0     FF      147.3           -8.6           4.7
1     FF      145.9           -8.8           4.9
2     FF      146.7           -9.1           6.6
3     FF      146.6           -9.0           4.0
====  ======  ==============  =============  ===========

The four tx_lclk pins lie within 1.7 ps of each other at SS and 1.4 ps at FF,
against the limit of 150 ps.

The timing models give each lane's window as its tx_d and tx_v arcs from
lane_clk less its tx_lclk arc, at a 5 fF pin load (``make liberty-window``,
the models of run r10). The table compares them with the lane skew above.

====  ======  ===============  ===============  ===================
lane  corner  model (ps)       lane skew (ps)   model less lane
                                                skew (ps)
====  ======  ===============  ===============  ===================
0     SS      -0.6 to 3.5      -11.9 to 13.6    +11.3, -10.1
1     SS      -0.7 to 4.0      -12.0 to 14.1    +11.3, -10.1
2     SS      -1.4 to 7.9      -12.6 to 18.2    +11.2, -10.3
3     SS      -1.0 to 1.8      -12.2 to 11.8    +11.2, -10.0
0     TT      -0.8 to 1.0      not measured
1     TT      -1.0 to 1.2      not measured
2     TT      -1.4 to 3.8      not measured
3     TT      -1.2 to -0.2     not measured
0     FF      -2.3 to -0.5     -8.6 to 4.7      +6.3, -5.2
1     FF      -2.4 to -0.3     -8.8 to 4.9      +6.4, -5.2
2     FF      -2.7 to 1.2      -9.1 to 6.6      +6.4, -5.4
3     FF      -2.6 to -1.3     -9.0 to 4.0      +6.4, -5.3
====  ======  ===============  ===============  ===================

The model's window is narrower by 10.0 to 11.3 ps on each side at SS and
5.2 to 6.4 ps at FF, close to 5% of the tx_lclk insertion at each corner. That is
the early and late derate of the sign-off constraints, which the lane skew
applies beyond the shared path and the model writer sets aside. No run has
separated this from other differences, such as the lane_clk input slew that
the model assumes. The 50 ps window is therefore judged on the lane skew,
not on the model.

Pin order
---------

The lanes sit on the east edge in the PHY's lane order, lane 0 to the north.
Each lane's pins are 1.152 um apart with tx_lclk in the middle on M6, and
tx_rdy at the north end of the group. ``make pin-order`` writes the table
from the final database. Run r10, the same as release 1.1's (run r08):

.. list-table:: East-edge pins, north to south
   :header-rows: 1

   * - pin
     - lane
     - layer
     - centre x (um)
     - centre y (um)
     - width (um)
   * - tx_rdy[0]
     - 0
     - M4
     - 159.720
     - 114.012
     - 0.024
   * - tx_d0[7]
     - 0
     - M4
     - 159.720
     - 112.860
     - 0.024
   * - tx_d0[6]
     - 0
     - M4
     - 159.720
     - 111.708
     - 0.024
   * - tx_d0[5]
     - 0
     - M4
     - 159.720
     - 110.556
     - 0.024
   * - tx_d0[4]
     - 0
     - M4
     - 159.720
     - 109.404
     - 0.024
   * - tx_lclk[0]
     - 0
     - M6
     - 159.720
     - 108.240
     - 0.032
   * - tx_d0[3]
     - 0
     - M4
     - 159.720
     - 107.100
     - 0.024
   * - tx_d0[2]
     - 0
     - M4
     - 159.720
     - 105.948
     - 0.024
   * - tx_d0[1]
     - 0
     - M4
     - 159.720
     - 104.796
     - 0.024
   * - tx_d0[0]
     - 0
     - M4
     - 159.720
     - 103.644
     - 0.024
   * - tx_v[0]
     - 0
     - M4
     - 159.720
     - 102.492
     - 0.024
   * - tx_rdy[1]
     - 1
     - M4
     - 159.720
     - 94.524
     - 0.024
   * - tx_d1[7]
     - 1
     - M4
     - 159.720
     - 93.372
     - 0.024
   * - tx_d1[6]
     - 1
     - M4
     - 159.720
     - 92.220
     - 0.024
   * - tx_d1[5]
     - 1
     - M4
     - 159.720
     - 91.068
     - 0.024
   * - tx_d1[4]
     - 1
     - M4
     - 159.720
     - 89.916
     - 0.024
   * - tx_lclk[1]
     - 1
     - M6
     - 159.720
     - 88.720
     - 0.032
   * - tx_d1[3]
     - 1
     - M4
     - 159.720
     - 87.612
     - 0.024
   * - tx_d1[2]
     - 1
     - M4
     - 159.720
     - 86.460
     - 0.024
   * - tx_d1[1]
     - 1
     - M4
     - 159.720
     - 85.308
     - 0.024
   * - tx_d1[0]
     - 1
     - M4
     - 159.720
     - 84.156
     - 0.024
   * - tx_v[1]
     - 1
     - M4
     - 159.720
     - 83.004
     - 0.024
   * - tx_rdy[2]
     - 2
     - M4
     - 159.720
     - 74.988
     - 0.024
   * - tx_d2[7]
     - 2
     - M4
     - 159.720
     - 73.836
     - 0.024
   * - tx_d2[6]
     - 2
     - M4
     - 159.720
     - 72.684
     - 0.024
   * - tx_d2[5]
     - 2
     - M4
     - 159.720
     - 71.532
     - 0.024
   * - tx_d2[4]
     - 2
     - M4
     - 159.720
     - 70.380
     - 0.024
   * - tx_lclk[2]
     - 2
     - M6
     - 159.720
     - 69.264
     - 0.032
   * - tx_d2[3]
     - 2
     - M4
     - 159.720
     - 68.076
     - 0.024
   * - tx_d2[2]
     - 2
     - M4
     - 159.720
     - 66.924
     - 0.024
   * - tx_d2[1]
     - 2
     - M4
     - 159.720
     - 65.772
     - 0.024
   * - tx_d2[0]
     - 2
     - M4
     - 159.720
     - 64.620
     - 0.024
   * - tx_v[2]
     - 2
     - M4
     - 159.720
     - 63.468
     - 0.024
   * - tx_rdy[3]
     - 3
     - M4
     - 159.720
     - 55.500
     - 0.024
   * - tx_d3[7]
     - 3
     - M4
     - 159.720
     - 54.348
     - 0.024
   * - tx_d3[6]
     - 3
     - M4
     - 159.720
     - 53.196
     - 0.024
   * - tx_d3[5]
     - 3
     - M4
     - 159.720
     - 52.044
     - 0.024
   * - tx_d3[4]
     - 3
     - M4
     - 159.720
     - 50.892
     - 0.024
   * - tx_lclk[3]
     - 3
     - M6
     - 159.720
     - 49.744
     - 0.032
   * - tx_d3[3]
     - 3
     - M4
     - 159.720
     - 48.588
     - 0.024
   * - tx_d3[2]
     - 3
     - M4
     - 159.720
     - 47.436
     - 0.024
   * - tx_d3[1]
     - 3
     - M4
     - 159.720
     - 46.284
     - 0.024
   * - tx_d3[0]
     - 3
     - M4
     - 159.720
     - 45.132
     - 0.024
   * - tx_v[3]
     - 3
     - M4
     - 159.720
     - 43.980
     - 0.024

The other edges hold the AXI, scan, clock and reset pins on the west edge,
the ring on the north edge, and lane_clk and lane_rst_n on the south edge
just west of the keep-out. Run r10, the same as run r08:

.. list-table:: Pins of the other edges, along each edge (y on the west edge, x on the north and south edges)
   :header-rows: 1

   * - edge
     - ports
     - layers
     - pins
     - from (um)
     - to (um)
   * - west
     - scan_clk
     - M6
     - 1
     - 3.984
     - 3.984
   * - west
     - scan_mode
     - M4
     - 1
     - 4.764
     - 4.764
   * - west
     - scan_en
     - M4
     - 1
     - 5.532
     - 5.532
   * - west
     - scan_in[7:0]
     - M4
     - 8
     - 6.300
     - 17.052
   * - west
     - scan_out[7:0]
     - M4
     - 8
     - 7.068
     - 17.820
   * - west
     - s_axis_tdata[127:0]
     - M4
     - 128
     - 69.180
     - 172.860
   * - west
     - s_axis_tready
     - M4
     - 1
     - 118.332
     - 118.332
   * - west
     - core_rst_n
     - M4
     - 1
     - 119.100
     - 119.100
   * - west
     - core_clk
     - M6
     - 1
     - 119.888
     - 119.888
   * - west
     - fetch_clk
     - M6
     - 1
     - 120.656
     - 120.656
   * - west
     - fetch_rst_n
     - M4
     - 1
     - 121.404
     - 121.404
   * - west
     - s_axis_tuser
     - M4
     - 1
     - 122.172
     - 122.172
   * - west
     - s_axis_tlast
     - M4
     - 1
     - 122.940
     - 122.940
   * - west
     - s_axis_tvalid
     - M4
     - 1
     - 123.708
     - 123.708
   * - north
     - ring_clk
     - M7
     - 1
     - 39.824
     - 39.824
   * - north
     - ring_rst_n
     - M5
     - 1
     - 41.340
     - 41.340
   * - north
     - ring_in_valid
     - M5
     - 1
     - 42.876
     - 42.876
   * - north
     - ring_in_data[7:0]
     - M5
     - 8
     - 44.412
     - 55.164
   * - north
     - ring_out_valid
     - M5
     - 1
     - 56.700
     - 56.700
   * - north
     - ring_out_data[7:0]
     - M5
     - 8
     - 58.236
     - 68.988
   * - south
     - lane_rst_n
     - M5
     - 1
     - 121.308
     - 121.308
   * - south
     - lane_clk
     - M7
     - 1
     - 122.832
     - 122.832

PLL keep-out
------------

The south-east corner of the block, x from 124.84 to 159.84 um and y from 0
to 35 um, is reserved for the PHY PLL. The block has no cells, pins or wires
on M1 to M7 there. Only the supply mesh crosses it, on the M8 straps and the
M9 pins. The abstract obstructs M1 to M7 over the whole outline, so the top
level cannot route there either. The keep-out stops at the outline, and a
quiet zone that the PLL needs beyond it is the top level's to keep.

Supplies and IR drop
--------------------

VDD and VSS are the M9 straps of the block's mesh, 21.6 um apart and
alternating, over the full height of the core. The top level connects its
grid to every strap.

======  =====  ==========================================================
supply  layer  strap x (um, left edge; each 1.6 um wide, y 1.071 to 238.689)
======  =====  ==========================================================
VDD     M9     5.88, 27.48, 49.08, 70.68, 92.28, 113.88, 135.48, 157.08
VSS     M9     2.28, 23.88, 45.48, 67.08, 88.68, 110.28, 131.88, 153.48
======  =====  ==========================================================

The static drop inside the block, with ideal supplies on the M9 straps, was
1.03% (7.2 mV, VDD; VSS 0.97%) at 70.3 mW, the workload's power at TT (run
r10, sign-off ir and power). The SRAMs count at their stated powers, so the
figure is an estimate. The limit of 2.5% per rail holds for the block and
the top-level grid together, because their drops add. The top level may
therefore drop at most 1.47% up to the straps.

Resets
------

Each reset is asynchronous at its pin, synchronized by two flops in its own
domain and used synchronously. Each must be held low for at least 100 ns, ten
ring_clk cycles. While the logic behind a port is in reset, the port accepts
no transfer: s_axis_tready and tx_v stay low. The effects are defined in the
specification, section Resets.

===========  =====  ==========  ===========================================================
reset        edge   clock       effect
===========  =====  ==========  ===========================================================
fetch_rst_n  west   fetch_clk   input FIFO emptied, the open frame dropped at the next
                                frame start unless all its blocks had left the FIFO
core_rst_n   west   core_clk    decoder, reorder buffer, slices, link packer and active
                                configuration reset; the open packet is closed with filler
                                and an inverted CRC, and nothing is sent until a new frame
lane_rst_n   south  lane_clk    link FIFO emptied; after the reset, and after power-up, 254
                                null words go out before the next packet
ring_rst_n   north  ring_clk    staging and committed registers return to their reset
                                values; the core keeps its active configuration; ring
                                bytes pass unchanged
===========  =====  ==========  ===========================================================

Configuration
-------------

The ring carries 3-byte transactions (hop, command, data) on ring_clk, and
each byte leaves on ring_out one cycle after it arrived (the specification,
section Ring configuration). Writes go to a staging set. The host writes the
geometry, rate and threshold registers first and COMMIT (0x1F) last. A commit
copies the staging set into the committed snapshot, and the next frame start
copies that snapshot into the core. STATUS.APPLIED is set when a frame has
started with the last commit, so a frame never runs on a half-written update.
The register map is in the interface description, section Registers.

Scan
----

Scan is full, in eight chains, each from scan_in[n] to scan_out[n] on the
west edge. The chains are stitched by location after placement and again by
whole clock leaves after the clock trees, with the domains in one order, so
chains 0 to 5 stay within core_clk. A chain passes from one clock tree to
another only through a lockup latch, DLLx1 as inserted, and the tree repair
sized three of the four up to DLLx2. The lengths below are from a walk of the
final netlist of run r10 (``scripts/scan_chains.tcl``).

=====  =========  ===============  ==========
chain  flops      lockup latches   polarity
=====  =========  ===============  ==========
0      1,355      0                inverting
1      1,355      0                inverting
2      1,354      0                not inverting
3      1,354      0                not inverting
4      1,354      0                not inverting
5      1,354      0                not inverting
6      1,354      2                not inverting
7      1,354      2                not inverting
=====  =========  ===============  ==========

Shifting needs scan_mode and scan_en at 1 and scan_clk at up to 100 MHz,
with the functional clock pins held at 0. scan_mode holds the synchronized
resets inactive, so the reset pins do not disturb the chains. scan_in and
scan_out have 4.0 ns budgets on scan_clk. Capture is not a sign-off mode, so
capture timing at speed is not covered by the views.

Release 1.2
-----------

Release 1.2 adds DROPPED to STATUS (0x01) in bits 3:1, the number of frames
that the core has dropped as incomplete, modulo 8. Releases 1.0 and 1.1 read
0 there. After a frame drop, DROPPED steps in the same ring_clk cycle as the
frames-started count in bits 7:4. A ring reset clears both counts, and the
core, fetch and lane resets keep them. The register map and each reset's
effect on a drop are in the interface description, section Registers.

Release 1.2 also changes three behaviours that the integrating level sees.
Blocks with tuser low that follow a fetch reset in mid-frame are dropped, and
the next frame start counts the drop. The ring node passes every byte on
ring_out one cycle after it arrived through its own reset too, so ring_out_valid
no longer falls while ring_rst_n is low. A frame drop in the cycle of a packet
header closes that packet as an empty packet.

The count adds one crossing inside the block, from core_clk to ring_clk: the
drop bit of the configuration shadow (u_config_shadow.core_drop) passes
through a two-flop synchronizer (u_config_shadow.u_drop_sync) without reset.
The bit is held from the copy request until the ring side has counted the
frame start. Like the other crossings, it needs no constraint at the top
level.

Release 1.2 is laid out in full with the floorplan, pin order and flow of
release 1.1, so its abstract is release 1.1's. The timing models under
``views/`` are release 1.2's, from run r10. Release 1.2 is not signed off:
42 inputs on one net of slice 1's line buffer and the scan_out[2] port
buffer's output are over the library's 320 ps slew limit (344.3 and 326.0
ps at SS). The port's own budget and every timing check pass with these
slews.

Open items
----------

- The SRAMs have typical timing only, so the arcs through them in the SS and
  FF models are estimates, and so are their power and the IR drop.
- Each model holds one arc for each output and clock edge, with the late
  arrival of its corner, so hold at the top level is checked with the FF
  model.
- scan_en has no arc, so its change between shift and capture is not timed
  by the views.
- The abstract has not been read by a top-level router yet.
