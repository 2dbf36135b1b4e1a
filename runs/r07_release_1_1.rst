r07: release 1.1, hold-repair cells and clock margin
====================================================

Run r07 built the block with the flow of release 1.1 from an empty build
folder (synthesis ran again, since its inputs had changed), on 8 threads.
The clock tree stage ran three times on the same placed database before
the later stages went on, and the ECO, fill and final stages twice on the
same routed database, each time after a fix to that stage described below.

Hold-repair cells by class
--------------------------

Release 1.0 first (make hold-classes on r05's final layout), then the
stages of r07:

========================  =======================  ============  =============
class                     1.0 final (r05)          r07 tree      r07 global
                                                   repair        route
========================  =======================  ============  =============
register D                2,409                    90            170
SRAM input                1,687                    128           256
scan hop within a leaf    74                       0             0
scan hop between leaves   1,936                    25            57
lockup latch              0                        0             0
clock-gate pin            0                        0             0
other                     25                       1             1
mixed                     561                      12            29
total cells               6,692                    256           513
total area um2            487.92                   26.13         52.36
========================  =======================  ============  =============

The repairs' own lines, r05 against r07:

.. code-block:: text

   r05 cts_repair   [INFO RSZ-0046] Found 3955 endpoints with hold violations.
   r05 cts_repair   [INFO RSZ-0032] Inserted 6520 hold buffers.
   r05 shift_hold   [INFO RSZ-0032] Inserted 172 hold buffers.
   r07 cts_repair   [INFO RSZ-0046] Found 730 endpoints with hold violations.
   r07 cts_repair   [INFO RSZ-0032] Inserted 256 hold buffers.
   r07 shift_hold   [INFO RSZ-0046] Found 758 endpoints with hold violations.
   r07 shift_hold   [INFO RSZ-0032] Inserted 260 hold buffers.
   r07 global_route [INFO RSZ-0032] Inserted 3 hold buffers.

Every hold cell of r07 is an HB4xp67_ASAP7_75t_R. Four causes were removed.

Scan chains by clock leaf. The chains are stitched again after the clock
trees, before any repair, by whole leaves in one domain order (core_clk,
ring_clk, fetch_clk, lane_clk):

.. code-block:: text

   before: lengths 1353 1353 1353 1353 1353 1353 1353 1354, spread 0.07%, lockup latches 13, hops in one leaf 5255 of 10817, between leaves 5562
   after: lengths 1353 1353 1354 1353 1353 1353 1353 1353, spread 0.07%, lockup latches 4, hops in one leaf 10125 of 10817, between leaves 692
   after: SI net HPWL 52438 um, SI pin to driver 25017 um

Each stitch writes the flow's bound for each of its lockup latch hops, and
the floorplan check holds the final chains to that file.

scan_clk into the smaller trees. In shift mode a crossing into core_clk is
timed from the fetch_clk, ring_clk or lane_clk tree to the core_clk tree,
about 80 ps later at FF (run r06). One HB4 delay cell in front of the
fetch_clk and ring_clk muxes' scan_clk input, and two in front of the
lane_clk mux's, brought those trees level with core_clk (clock tree stage,
placement estimate):

.. code-block:: text

   fetch tree: scan_clk at 298.5 ps at FF against core_clk tree's 287.6, 1 delay cells, was 213.7
   ring tree: scan_clk at 302.1 ps at FF against core_clk tree's 287.6, 1 delay cells, was 209.6
   lane tree: scan_clk at 312.8 ps at FF against core_clk tree's 287.6, 2 delay cells, was 203.8

The whole cells overshoot by 11 to 25 ps at FF and more at SS, so the
paths from core_clk into those trees now need the hold delay in shift
mode: the shift hold stage found 758 endpoints against 161 in r05 and
added 260 cells, and its cells cost 125 ps of setup at SS on functional
paths, which the repair after global routing took back. Smaller delay
cells chosen to the measured difference would remove most of them.

Hold margins and cells. The tree repair's margin is 8 ps and the
global-route repair's 3 ps (run r06, make hold-estimate), and the library's
delay cells HB1xp67 to HB4xp67 serve every hold repair. The router and the
sign-off deck are the test of whether they route clean (below).

Clock tree
----------

The extra buffer above the ungated registers was taken out
(``clkbuf_regs_0_: taken out, core_clock_tree_regs joins core_clock_tree``),
and each SRAM leaf was hung from the tree and sized at FF with its clock
pin at 55 ps or less at SS. A first pass chose the smallest leaf that met
the earliest register alone, and gave slice 1's red line SRAM 101.9 ps of
clock-pin slew at SS (69.4 ps at TT, over the clock report's 60 ps), so the
stage ran again with the slew limit in the choice. The clock report on the
clock tree database, placement estimate:

.. code-block:: text

   | core_clk_insertion           | SS     |     334.9 |       320 | FAIL   |
   | core_clk_skew                | SS     |      60.0 |        60 | ok     |
   | core_clk_clock_slew          | TT     |      41.9 |        60 | ok     |

The estimate reads about 25 ps over the extracted figures on this tree
(r05). Three SRAMs that only a net high in the tree could clock in time
(slice 1's red and green lines, slice 0's rate buffer) are the earliest
core_clk sinks there, 20 to 25 ps before the earliest register, and set
the skew.

ECO
---

On the routed wires the SRAM leaves were sized again at FF. Three reorder
SRAMs stayed after their earliest launching register even at the largest
leaf that their row left room for (ECO log, flow extraction):

.. code-block:: text

   u_reorder/u_line0/u_ram_clock_leaf: BUFx6f_ASAP7_75t_SL to BUFx16f_ASAP7_75t_SL in a gap of 2.05 um, SRAM at +12.5 ps from its earliest launching register at FF (was +13.6), clock pin slew 20.7 ps at SS
   u_reorder/u_line2/u_ram_clock_leaf: BUFx4_ASAP7_75t_SL to BUFx6f_ASAP7_75t_SL in a gap of 1.30 um, SRAM at +1.9 ps from its earliest launching register at FF (was +13.0), clock pin slew 37.9 ps at SS
   u_reorder/u_line3/u_ram_clock_leaf: BUFx4_ASAP7_75t_SL to BUFx6f_ASAP7_75t_SL in a gap of 2.59 um, SRAM at +3.4 ps from its earliest launching register at FF (was +14.6), clock pin slew 38.1 ps at SS

The placement estimate had put these three 13 to 19 ps earlier on their
parent nets than the extracted wires did.

The first ECO pass left two nets over the 320 ps slew limit. One data net
had room for a BUFx10 driver alone (323.4 ps), and the net from scan_mode
into the test-enable tree and the lane clock mux was 664 ps at its farthest
pin, because it was marked dont_touch with the tree and the ECO skipped it:

.. code-block:: text

   test_enable_1_buffer_71/A             320.00  664.65 -344.65 (VIOLATED)
   u_lane_clock_mux/u_mux/B2             320.00  327.18   -7.18 (VIOLATED)

The tree repair takes the test-enable buffers off and builds the placed
tree after its repair_design, so the net that feeds the tree's top level is
never repaired, and in r07 it spanned the die from a BUFx5 at the west
edge. The ECO now sizes the driver of a dont_touch net when the driver
itself is not dont_touch, frees the row neighbours of a driver that needs
more room than its gap, and gives a net that the largest driver leaves
over the limit a buffer at the centre of its loads over two more, one for
each half of the loads:

.. code-block:: text

   net10158: 547.0 ps, driver place10158 BUFx5_ASAP7_75t_L to BUFx24_ASAP7_75t_L in a gap of 0.43 um, 483.8 ps
   net10158: loads cut in two under slow_net_buffer_2 and 3, both under slow_net_buffer_1
   u_slice0/u_history/net7818: 334.3 ps, driver u_slice0/u_history/place7818 BUFx6f_ASAP7_75t_L to BUFx24_ASAP7_75t_L in a gap of 0.81 um, 316.1 ps

The lasting fix belongs in the tree repair, which should repair the net
above the test-enable tree once the tree is built.

Final layout and sign-off
-------------------------

``make signoff`` on r07's final layout (flow of commit c48958e):

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 346 s
           fail slew/func/SS: 1 pins over; worst net4260_buffer_36/A 0.3212 ns (at most 0.32)
   PASS  slack        36 of 36 items passed, 348 s
   PASS  drc          3 of 3 items passed, 1206 s
   PASS  routing      6 of 6 items passed, 1258 s
   ERROR faults       7 of 9 items passed, 574 s
           error slow_sram_leaf: the command fails without the fault
           error fetch_leaf_detour: the command fails without the fault
   FAIL  record       15 of 19 items passed, 0 s
   SIGNOFF FAIL dsc_link (not signed off): 28 passed; failed: electrical, faults, record; not applicable: frozen, antenna, levels

The one pin over the slew limit is on the slice gate enable tree, whose
buffers are dont_touch, so the ECO stage did not size it. The two faults
fail because their checks fail on the clean layout too (below). The record
check holds the figures to release 1.0's record, and release 1.1 changes
four of them by design. The hold cells are HB4xp67 delay cells throughout,
and the router and the sign-off deck left no marker on them or anywhere
else, so they are kept.

=====================================  ==================  ==================
figure                                 release 1.0 (r05)   r07
=====================================  ==================  ==================
hold-repair cells                      6,692               514
hold-repair cell area                  487.92 um2          52.46 um2
placed cells                           88,123              81,843
standard-cell area                     11,639 um2          11,192 um2
utilization                            56.0%               54.9%
wire length                            548,563 um          522,736 um
power at the workload                  70.4 mW             70.2 mW
setup, worst, SS                       +12.5 ps            +13.1 ps
hold, worst, FF                        +5.7 ps             +6.0 ps
core_clk insertion, SS                 343.5 ps            311.8 ps
core_clk skew, SS                      74.8 ps             74.0 ps
core_clk skew, FF                      54.4 ps             48.8 ps
fetch_clk skew, insertion, SS          31.8 ps, 205.9 ps   24.3 ps, 201.3 ps
tx_lclk spread, SS                     0.4 ps              0.7 ps
lane_clk insertion, flops / pins, SS   153.3 / 230.1 ps    148.6 / 217.5 ps
worst slew                             304.7 ps            321.2 ps
IR drop                                1.30%               1.22%
=====================================  ==================  ==================

The final hold-cell classes: register D 171, SRAM input 256, scan hop
between leaves 57, other 1, mixed 29, none within a leaf, at a lockup latch
or at a clock-gate pin.

What missed, and why
--------------------

- core_clk skew, 74.0 ps against 60 ps. The registers span 267.5 to
  311.8 ps at SS. The minimum is set by three SRAMs that the clock tree
  stage hung from nets high in the tree, because no parent of their
  launching registers could clock them in time: slice 0's rate buffer at
  237.8 ps and slice 1's green and red lines at 247.4 and 248.2 ps. The
  parent choice should also bound how early an SRAM may arrive at SS.
- SRAM clock at FF: 9 of 12 SRAMs meet their earliest launching register.
  u_line0 is 13.9 ps late and u_line2 and u_line3 3.0 ps, because the
  placement estimate put their parent nets 13 to 19 ps earlier than the
  extracted wires, and the ECO stage can size a leaf but not move it.
- The enable tree pin at 321.2 ps. The ECO stage should size the tree's
  buffers too, as it now sizes the drivers of dont_touch nets.

What was not run
----------------

The release run was not made, since the release is not signed off. The
integration notes still carry release 1.0's lane, pin, IR and scan figures.
