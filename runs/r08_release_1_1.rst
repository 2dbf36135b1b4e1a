r08: release 1.1, SRAM clocks on the extracted wires
====================================================

Run r08 built the block from an empty build folder on 8 threads. Synthesis
to the lane tree ran once and gave the same database as r07, since none of
their inputs had changed. The clock tree stage was started five times on
that database. The first four were stopped during their SRAM step, each
after a fault of that step (below) showed in its log or in a trial of the
stage on r07's database in a scratch folder, and the fifth ran through.
Every later stage ran once, with the flow of commit d90d2ce.

Causes left by r07
------------------

Bare wires in the leaf sizing. The clock tree stage of r07 tried each SRAM
leaf size with swapMaster and read the SRAM arrival without estimating the
wires again. A swapped cell's nets keep no estimate, so every size was
judged without the wire from the parent net to the leaf. In the fourth start
of r08 the size step read -63.6 ps at FF on clknet_1_0_0 with BUFx4, where
the parent step, which estimates after each change, read -22.4 ps for the
same parent and size. r07's SRAMs came out 13 to 19 ps later on the routed
wires than the tree stage had put them, and this is the likely cause of
most of that. With every trial estimated again, the routed wires of r08
(the ECO stage's extraction, before its changes) differ from the tree
stage's figure by -9.4 to +1.9 ps at FF over the twelve SRAMs, eleven of
them within 3.2 ps. The first reorder SRAM read -28.6 ps at the tree stage
and -38.0 ps on the routed wires.

Parent choice. The parent that met the earliest register with the largest
leaf was taken. On a net high in the tree the largest leaf's input slows the
net more than the leaf gains, and the first parent that met the register
could be a whole level early. Each parent is now tried with the smallest
leaf that meets the 55 ps slew limit and with the largest, and the one that
misses the register least wins. A late trial counts four times its amount,
and a trial up to 10 ps early counts as no miss, because the ECO stage can
delay a leaf by its threshold voltage but advance it only by a larger size.
The choice aims 5 ps early. The tree stage logs every trial:

.. code-block:: text

   u_reorder/u_line0/u_ram on clknet_4_11__leaf_core_clock_tree_regs: +12.8 and +1.2 ps from the earliest launching register at FF
   u_reorder/u_line0/u_ram on clknet_3_2_0_core_clock_tree_regs: +16.9 and +7.4 ps from the earliest launching register at FF
   u_reorder/u_line0/u_ram on clknet_2_1_0_core_clock_tree_regs: +13.3 and +4.2 ps from the earliest launching register at FF
   u_reorder/u_line0/u_ram on clknet_1_0_0_core_clock_tree_regs: -22.4 and -31.8 ps from the earliest launching register at FF
   u_reorder/u_line0/u_ram: leaf BUFx8_ASAP7_75t_SL on clknet_1_0_0_core_clock_tree_regs with 0 of its 441 launching registers, -28.6 ps from the earliest of them at FF, clock pin slew 33.6 ps at SS

No parent between the first reorder SRAM's own leaf net and level 1 could
clock it in time, so it hangs from a level-1 net and the ECO stage delays it.

ECO sizing. On the extracted wires each SRAM leaf takes the size and
threshold voltage (SLVT, LVT or RVT) that brings its SRAM at least 2 ps
before its earliest launching register at FF, no earlier at SS than the
latest core_clk register less 56 ps, and with at most 55 ps of slew at SS.
Of those, the one with the SRAM earliest at FF is kept. A wider leaf grows
away from its SRAM and moves row cells aside. A leaf that no size brings in
time moves up one net, which r08 did not need. Trials of this step on r07's
routed database, in a scratch folder and not part of r08:

==========================  =============  ===============  ======================
figure                      r07 as built   ECO step,        ECO step, first
                                           no move          reorder SRAM moved
==========================  =============  ===============  ======================
core_clk skew, SS           74.0 ps        55.5 ps          64.6 ps
core_clk insertion, SS      311.8 ps       312.4 ps         314.1 ps
SRAMs in time at FF         9 of 12        9 of 12          10 of 12
==========================  =============  ===============  ======================

The moved SRAM came out 9.9 ps earlier at FF and 10.2 ps at SS than the
driver's delay alone gave, which put it below the SS floor. A move now takes
10 ps more off its estimate.

r08's ECO log:

.. code-block:: text

   eco            latest core_clk register 308.7 ps at SS, SRAM clock pins from 252.7 ps
   u_reorder/u_line0/u_ram_clock_leaf: BUFx8_ASAP7_75t_SL to BUFx8_ASAP7_75t_R in a gap of 2.05 um, 0 row cells moved aside, SRAM at -24.5 ps from its earliest launching register at FF (was -38.0), at 252.5 ps at SS (was 222.1), clock pin slew 44.1 ps at SS
   u_slice0/u_line_r/u_ram_clock_leaf: ICGx4_ASAP7_75t_SL to ICGx8DC_ASAP7_75t_SL in a gap of 1.73 um, 3 row cells moved aside, SRAM at -17.8 ps from its earliest launching register at FF (was -9.5), at 253.1 ps at SS (was 270.0), clock pin slew 29.0 ps at SS
   u_slice0/u_rate_buffer/u_ram_clock_leaf: BUFx6f_ASAP7_75t_SL to BUFx16f_ASAP7_75t_SL in a gap of 1.30 um, 0 row cells moved aside, SRAM at -10.5 ps from its earliest launching register at FF (was -9.8), at 254.6 ps at SS (was 260.5), clock pin slew 21.0 ps at SS
   u_slice1/u_line_r/u_ram_clock_leaf: ICGx4_ASAP7_75t_SL to ICGx8DC_ASAP7_75t_L in a gap of 1.35 um, 5 row cells moved aside, SRAM at -15.6 ps from its earliest launching register at FF (was -9.8), at 254.4 ps at SS (was 264.3), clock pin slew 33.2 ps at SS
   eco            hold repair added 0 buffers
   net10158: 551.7 ps, driver place10158 BUFx5_ASAP7_75t_L to BUFx24_ASAP7_75t_L in a gap of 0.43 um, 489.7 ps
   net10158: loads cut in two under slow_net_buffer_2 and 3, both under slow_net_buffer_1
   eco            nets over 304 ps: 1

scan_clk delay cells. The cell that passes the core_clk tree takes the size
that lands closest to it. The shift hold stage added 155 cells (r07 260,
release 1.0 172), and functional setup kept its +0.6 ps through that stage,
where r07 lost 125 ps:

.. code-block:: text

   fetch tree: scan_clk at 283.2 ps at FF against core_clk tree's 288.9, 1 delay cells, last HB3xp67_ASAP7_75t_R, was 213.7
   ring tree: scan_clk at 284.6 ps at FF against core_clk tree's 288.9, 1 delay cells, last HB3xp67_ASAP7_75t_R, was 209.4
   lane tree: scan_clk at 293.1 ps at FF against core_clk tree's 288.9, 2 delay cells, last HB2xp67_ASAP7_75t_R, was 203.7

Enable tree slew. The ECO stage now sizes the buffers of the enable and
test-enable trees, which the tree repair places dont_touch, and gives a
logic-gate driver of a slow net the stronger sizes of its function. On r07's
routed wires net4260, the slice 0 gate enable behind an OR3x1, went from
322.5 ps to 183.3 ps with an OR3x2.

Hold-repair cells by class
--------------------------

========================  ===============  ===============  ===============
class                     1.0 final (r05)  r07 final        r08 final
========================  ===============  ===============  ===============
register D                2,409            171              151
SRAM input                1,687            256              155
scan hop within a leaf    74               0                0
scan hop between leaves   1,936            57               56
lockup latch              0                0                0
clock-gate pin            0                0                0
other                     25               1                1
mixed                     561              29               2
total cells               6,692            514              365
total area um2            487.92           52.46            37.25
========================  ===============  ===============  ===============

The repairs' own lines:

.. code-block:: text

   r08 cts_repair   [INFO RSZ-0046] Found 670 endpoints with hold violations.
   r08 cts_repair   [INFO RSZ-0032] Inserted 210 hold buffers.
   r08 shift_hold   [INFO RSZ-0046] Found 597 endpoints with hold violations.
   r08 shift_hold   [INFO RSZ-0032] Inserted 155 hold buffers.
   r08 global_route [INFO RSZ-0046] Found 36 endpoints with hold violations.
   eco            hold repair added 0 buffers

Every hold cell is an HB4xp67_ASAP7_75t_R, as in r07.

Final layout and sign-off
-------------------------

``make signoff SIGNOFF_ARGS=--record`` on r08:

.. code-block:: text

   FAIL  rebuilt      1 of 4 items passed, 0 s
           fail views/dsc_link_SS.lib: 1403 entries differ from build/flow/views/dsc_link_SS.lib: dsc_link/core_clk/timing/cell_rise/values (217.07722 against 226.44136), ...
   FAIL  electrical   13 of 14 items passed, 517 s
           fail pending/slew/*/SS: nothing fails under the pending row dsc_link:electrical:slew/*/SS: remove the row
   PASS  slack        36 of 36 items passed, 524 s
   PASS  drc          3 of 3 items passed, 1184 s
   PASS  routing      6 of 6 items passed, 1060 s
   FAIL  faults       8 of 10 items passed, 542 s
           fail pending/slow_sram_leaf: nothing fails under the pending row dsc_link:faults:slow_sram_leaf: remove the row
           fail fetch_leaf_detour: the command exited with 2 and did not print 'FAIL fetch_clk_skew at SS' [...]
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row dsc_link:record: remove the row
   SIGNOFF FAIL dsc_link (not signed off): 27 passed; failed: electrical, rebuilt, faults, record; not applicable: frozen, antenna, levels

Each failure was in the files around the layout, not in the layout. The
committed timing models were r07's, since the views of a run can only be
committed after it, so they were committed from r08 (make views-commit).
Three pending rows named items that now pass, and the pending list was
emptied. The planted fetch_clk detour swapped a leaf to BUFx2 and raised
fetch_clk skew only to 69.3 ps against 80 ps, so the clock report failed on
the leaf's clock-pin slew (97.5 ps at TT) and not on the skew that the fault
names. The fault now swaps the leaf to HB1xp67, and the clock report then
read 196.5 ps of fetch_clk skew at SS on the same layout. Every own check of
``make signoff`` passed: floorplan and scan, clock report, lane windows,
lane skew, timing-model windows, pin order, hold-cell classes, SRAM clock,
four-state reset check and scan shift through all eight chains.

After the views were committed, the pending list emptied and the fault made
stronger, ``signoff run signoff/dsc_link.toml --release`` on the same
layout and build folder:

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 0 s
   PASS  electrical   13 of 13 items passed, 468 s
   PASS  slack        36 of 36 items passed, 478 s
   PASS  drc          3 of 3 items passed, 1193 s
   PASS  routing      6 of 6 items passed, 1239 s
   PASS  faults       9 of 9 items passed, 483 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS dsc_link: 31 passed; not applicable: frozen, antenna, levels

=====================================  ==================  ==================  ==================
figure                                 release 1.0 (r05)   r07                 r08
=====================================  ==================  ==================  ==================
hold-repair cells                      6,692               514                 365
hold-repair cell area                  487.92 um2          52.46 um2           37.25 um2
placed cells                           88,123              81,843              81,685
standard-cell area                     11,639 um2          11,192 um2          11,177 um2
utilization                            56.0%               54.9%               54.8%
wire length                            548,563 um          522,736 um          522,758 um
power at the workload                  70.4 mW             70.2 mW             70.2 mW
setup, worst, SS                       +12.5 ps            +13.1 ps            +12.9 ps
hold, worst, FF                        +5.7 ps             +6.0 ps             +7.5 ps
core_clk insertion, SS                 343.5 ps            311.8 ps            308.5 ps
core_clk skew, SS                      74.8 ps             74.0 ps             57.5 ps
core_clk skew, FF                      54.4 ps             48.8 ps             41.3 ps
SRAMs in time at FF                    1 of 12             9 of 12             12 of 12
fetch_clk skew, insertion, SS          31.8 ps, 205.9 ps   24.3 ps, 201.3 ps   23.9 ps, 205.6 ps
tx_lclk spread, SS / FF                0.4 / 1.0 ps        0.7 / 0.4 ps        0.4 / 0.6 ps
lane_clk insertion, flops / pins, SS   153.3 / 230.1 ps    148.6 / 217.5 ps    148.3 / 217.3 ps
lane window, SS                        -11.6 to +18.7 ps   -4.8 to +26.9 ps    -5.2 to +27.1 ps
lane window, FF                        -8.5 to +7.0 ps     -4.0 to +12.5 ps    -4.3 to +12.7 ps
worst slew                             304.7 ps            321.2 ps            under 320 ps
clock-pin slew, TT                     43.2 ps             49.7 ps             48.2 ps
IR drop                                1.30%               1.22%               1.16%
=====================================  ==================  ==================  ==================

The SRAM clock check on the final layout (sign-off's extraction), in ps:

.. code-block:: text

   SRAM                              SS sram  SS first  SS off   FF sram  FF first  FF off   registers  leaves  parents  result
   u_reorder/u_line0/u_ram           252.2    288.8     -36.6    156.7    181.5     -24.7    441        28      6        ok
   u_reorder/u_line1/u_ram           260.2    285.9     -25.7    163.1    179.8     -16.8    441        30      5        ok
   u_reorder/u_line2/u_ram           269.3    288.8     -19.4    171.8    181.5     -9.7     441        28      6        ok
   u_reorder/u_line3/u_ram           253.4    285.9     -32.5    159.3    179.8     -20.6    441        30      5        ok
   u_slice0/u_line_b/u_ram           261.1    277.2     -16.2    168.6    175.5     -6.9     72         26      13       ok
   u_slice0/u_line_g/u_ram           253.2    278.9     -25.7    157.9    175.8     -17.9    72         22      10       ok
   u_slice0/u_line_r/u_ram           251.0    277.6     -26.5    157.0    174.8     -17.8    72         25      11       ok
   u_slice0/u_rate_buffer/u_ram      252.3    275.3     -23.0    162.3    173.2     -10.9    102        26      15       ok
   u_slice1/u_line_b/u_ram           253.9    270.7     -16.9    161.1    172.0     -10.9    72         21      14       ok
   u_slice1/u_line_g/u_ram           256.9    272.8     -15.8    163.6    172.5     -8.9     72         24      18       ok
   u_slice1/u_line_r/u_ram           252.7    272.8     -20.1    156.9    172.5     -15.6    72         21      13       ok
   u_slice1/u_rate_buffer/u_ram      253.5    275.3     -21.8    162.3    172.5     -10.2    102        23      17       ok

What was not run
----------------

The ECO step's move of a late SRAM leaf up one net was tried on r07's
routed database only, and r08 did not use it. The move's estimate rests on
that one trial.
