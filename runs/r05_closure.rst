r05: the last misses of r04, from an empty build folder
=======================================================

Run r04 ended with four pending rows: slew on the clock gates' test enables,
hold at FF on four SRAM inputs, the clock-pin slew of one SRAM, and the
clock report's planted fault, which could not be told apart while that slew
failed. Each was traced to its cause on r04's databases, the fixes went into
the clock tree repair and the ECO stage, and r05 ran the whole flow from an
empty build folder, followed by ``make signoff``. Every stage ran on 8
threads, and the stages up to the clock tree gave the same databases as in
r04.

Test-enable slew
----------------

scan_mode reaches the SE pins of 486 clock gates over both slices, the
split gate copies and the SRAM leaves among them. repair_design buffered
them in the tree repair as nets of 30 to 66 pins, each under one BUFx24
(r04's ``4_cts.odb``). On the placement estimate they met the 320 ps limit;
on the routed wires 19 pins read up to 337 ps at FF. The ECO stage's
repair_design then ran on wire-load models (EST-0027), since the session
held extracted parasitics, and its buffers took the worst pin to 417 ps
on 84 pins.

The tree repair now takes off every buffer that feeds SE pins alone and
gives the pins a placed tree, as the gate enables have: BUFx6f buffers of
at most 12 pins each at the centre of their pins, dont_touch. The ECO
stage runs no repair_design. In r05 the tree repair took off 10 buffers
and built 72:

.. code-block:: text

   test enable buffers taken off: 10, tree buffers: 72
   worst test enable slew at slow: 34.9 ps at u_slice1/u_gate3/u_icg_8/SE
   worst test enable slew at fast: 21.2 ps at u_slice1/u_gate3/u_icg_8/SE

On the routed wires no SE pin is over the limit (sign-off electrical, below).

SRAM clock leaf, slew and hold
------------------------------

r04's ECO stage sized each SRAM clock leaf for arrival alone. At slice 0's
red line SRAM it chose an ICGx8DC, which had no room in the 10 um channel
between the line SRAMs, and the legalizer, with every other cell locked,
put it 25.5 um from the SRAM's clock pin. That wire gave the pin 63 to 73 ps
of slew (FF to SS) and 27.4 ps of delay, and the later SRAM clock made the
hold miss at its data inputs (sign-off, FF):

.. code-block:: text

     1   29.6038    0.0162    0.0247    0.1867 ^ u_slice0/u_line_r/u_ram_clock_leaf/GCLK (ICGx8DC_ASAP7_75t_SL)
                    0.0631    0.0274    0.2141 ^ u_slice0/u_line_r/u_ram/clk (fakeram7_256x32)
                                       -0.0039   slack (VIOLATED)

The ECO stage now takes only the sizes that fit in the gap of the leaf's
row, between its neighbours and any fence edge, and prefers sizes that
keep the SRAM clock pin at 55 ps or less at SS. In r05 two reorder leaves
were sized up in place (BUFx4 to BUFx6f, the SRAMs moved from +27.5 and
+29.7 ps to +8.3 and +10.7 ps after their earliest neighbour register), and
the other leaves had no room and kept their size. The ECO stage also
repairs hold at SS and FF on the extracted wires before routing, with the
lane outputs left out (their dont_touch stages stopped the repair at its
first endpoint, and their windows are judged one corner at a time by the
lane window script). It found no hold miss in r05.

Slow nets on the routed wires
-----------------------------

Without the ECO's repair_design, the first r05 layout showed one more net
over the limit, on the flow's extraction and on sign-off's alike:

.. code-block:: text

   fail slew/func/FF: 6 pins over; worst u_decoder/_20294_/C2 0.3211 ns (at most 0.32)

u_decoder/net10127 has 64 loads under one BUFx6f placed by the repair
after placement, and the estimate had left it just under the limit. The
ECO stage now sizes up, in place and within the gap of its row, the
buffer or inverter of every net whose load pins read more than 304 ps (95%
of the limit) at SS or FF on the extracted wires. In r05 it changed two:

.. code-block:: text

   u_decoder/_12018_: 309.0 ps, driver u_decoder/_18311_ INVx4_ASAP7_75t_L to INVx5_ASAP7_75t_L in a gap of 0.43 um, 288.6 ps
   u_decoder/net10127: 321.1 ps, driver u_decoder/place10127 BUFx6f_ASAP7_75t_L to BUFx16f_ASAP7_75t_L in a gap of 1.19 um, 303.0 ps

One net, u_decoder/_01432_ (304.7 ps, driven by a scan flop), is over the
margin and under the limit, and is left as it is.

Timing models against the lane window
-------------------------------------

``make liberty-window`` reads each lane's window from the built Liberty
files (``scripts/liberty_window.py``): every tx_d and tx_v arc from lane_clk
less the lane's tx_lclk arc, at a 5 fF load. A fault takes the tx_lclk[2]
arc out of the SS model, and the script fails on it. The comparison with
the block's own lane skew is in the integration notes.

Run r05
-------

The build folder was empty, and the flow ran from synthesis on 8 threads
(flow of commit 285aa57). The stages up to the clock tree gave the same
reports as r04's. Global routing ended with no overflow and core_clk at
0.0 ps on its parasitics. Detailed routing took 36 minutes and ended with
no marker. The ECO stage found no hold miss, resized two SRAM leaves and
two drivers, moved the lane mux select inverter, and routed again with no
marker (27 minutes). A first ECO without the driver sizing gave the layout
that showed u_decoder/net10127 in a preview of sign-off's slack,
electrical and clocks checks (the only other item that failed there was
the then stale pending row for hold at FF); the ECO, fill and final stages
were then run again from the same routed database. The stages are
repeatable at a fixed thread count: r04 and r05 gave byte-identical
databases from synthesis through the clock tree (1_synth.v, 3_place.odb and
4_2_clock_tree.odb compared by md5sum), so the second ECO on r05's routed
database stands for what a single pass from an empty folder gives.

``make views`` and ``make views-commit`` rebuilt the views (commit a558242),
and ``make signoff SIGNOFF_ARGS=--record`` ran on that layout with an empty
pending list:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 599 s
   PASS  slack        36 of 36 items passed, 600 s
   PASS  clocks       16 of 16 items passed, 931 s
   PASS  drc          3 of 3 items passed, 1214 s
           note: the deck ran on 77 of the die's 384 windows; --seed draws others
   PASS  faults       7 of 7 items passed, 478 s
   SIGNOFF PASS dsc_link: 30 passed; not applicable: frozen, antenna, levels, record
   make signoff: own checks and sign-off passed

==================================  =========================  =========================  ==========
figure                              r04                        r05                        limit
==================================  =========================  =========================  ==========
setup, func, SS / TT / FF (ps)      +16.3 / +158.1 / +200.8    +12.5 / +157.4 / +200.4    >= 0
lane outputs setup, SS (ps)         +22.1                      +21.3                      >= 0
hold, func, SS / TT / FF (ps)       +28.5 / +16.0 / -3.9       +30.1 / +16.0 / +5.7       >= 0
hold, shift, SS / TT / FF (ps)      +28.5 / +22.1 / -3.9       +48.1 / +26.2 / +10.6      >= 0
slew over the limit (pins)          84 (SE, FF)                0 (worst 304.7 ps)         0
SRAM clock-pin slew at TT           66.5 ps                    42.9 ps (core_clk)         60 ps
core_clk skew / insertion, SS       57.1 / 326.4 ps            74.8 / 343.5 ps            80 / 350
DRC deck / router markers           0 / 0                      0 / 0                      0
static IR drop                      1.31%                      1.30%                      2.5%
power at the workload               70.5 mW                    70.4 mW
placed cells                        88,104                     88,120
hold buffers                        6,692                      6,692
==================================  =========================  =========================  ==========

The r04 README gave the lane outputs' setup slack at TT and FF (+29.1 and
+33.3 ps) as the func setup figures; the table takes both from r04's
sign-off report.

The price of keeping the SRAM leaves in their rows is core_clk skew and
insertion: most leaves had no room to grow, so slices' line SRAMs are
clocked 22 to 24 ps and reorder line 2 39 ps after their earliest neighbour
register, and the latest core_clk sinks are SRAMs. Skew at SS rose from 57.1
to 74.8 ps and insertion from 326.4 to 343.5 ps, both under their limits
with 5.2 and 6.5 ps to spare.

Own checks of that run, with sign-off's parasitics: fetch_clk insertion
205.9 ps and skew 31.8 ps at SS (26.8 ps at FF), lane_clk 153.3 ps to the
launch flops and 230.1 ps to the tx_lclk pins, tx_lclk lane skew 0.4 ps
(1.0 ps), worst clock-pin slew at TT 42.9 ps (core_clk), 43.2 ps
(fetch_clk), 31.8 ps (lane_clk) and 28.4 ps (ring_clk). Lane windows -11.6
to +18.7 ps (SS) and -8.5 to +7.0 ps (FF) in both modes, 16 of 16 met.
Floorplan check passed. XCHECK PASS. Scan shift PASS through all eight
chains (1,353 flops each, 1,354 in chain 7). The timing models' lane
windows and their comparison with the lane skew are in the integration
notes.

Release
-------

``signoff run signoff/dsc_link.toml --release -j 6`` ran on the same
layout and files (commit a558242, with the figures recorded above) in 33
minutes:

.. code-block:: text

   PASS  faults       7 of 7 items passed, 473 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS dsc_link: 31 passed; not applicable: frozen, antenna, levels

The record check held each measured figure to runs/signoff.csv within its
tolerance. Release 1.0 is commit 270705a, which adds the recorded figures and
this record to a558242. Not run: the DRC deck on the 307 windows
that sign-off did not draw, and any top-level use of the views.
