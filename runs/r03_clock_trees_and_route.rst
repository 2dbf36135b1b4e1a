r03: clock trees, routing and GDS
=================================

The placement of r02 was taken on through the lane_clk branch, the tree
builder, repair at SS and FF, global and detailed routing, the ECO stage,
fill and GDS. Synthesis and the stages up to placement were reused, because
their inputs had not changed (the placed database is the one of r02, cell
for cell). Every stage ran on 8 threads.

Clock-tree stage
----------------

The first attempt of the tree stage had not finished after 12 minutes. A
stack sample of the process showed it inside OpenSTA's tag printing, sorting
the pins of an exception:

.. code-block:: text

   #2  sta::sortByPathName(sta::PinSet const*, sta::Network const*)
   #3  sta::ExceptionThru::to_string(sta::Network const*) const
   #4  sta::Tag::to_string(bool, bool, sta::StaState const*) const

The flow SDC excepted scan hops with ``-through`` all 10,825 SI pins, and
the mean clock arrival that the SDC reads once the tree is built prints the
tag of every path at every register clock pin. Those exceptions were
replaced by bounds on the three clock pairs that only scan hops join, and
the lane tree stage fell from 1,008 s to 146 s. The func SDC bounds the same
hops, each to one period of its launching clock, because a lockup latch
launches on the falling edge.

On the tree, the earlier trial's figures and this run's, from the clock
report at SS and FF with placement parasitics (each corner in a session of
its own):

==============================  ===========  =================  ========
figure                          trial tree   r03 (4_cts.odb)    limit
==============================  ===========  =================  ========
core_clk insertion, SS          420 ps       364.0 ps           350 ps
core_clk skew, SS / FF          107 ps / -   64.8 / 44.7 ps     80 ps
fetch_clk insertion, SS         231 ps       226.9 ps           350 ps
fetch_clk skew, SS / FF         40 ps / -    37.9 / 33.6 ps     80 ps
lane_clk to launch flops, SS    167 ps       166.1 ps           350 ps
lane_clk to tx_lclk pins, SS    245 ps       236.8 ps           350 ps
tx_lclk lane skew, SS / FF      1.4 ps / -   1.0 / 0.9 ps       150 ps
==============================  ===========  =================  ========

What changed against the trial: the register leaves take up to 30
registers (the trial's took 9, with eight buffer levels), the slice gate
copies drive 12 registers on ICGx5 (ICGx4 with 16 gave 92 ps of clock
slew), and the root buffer sits beside its mux (in the trial it stood
84 um away, so the AO22 mux drove the wire). The registers now arrive
between 299 and 350 ps. The SRAM leaves, sized on placement estimates, came
out 20 to 31 ps after their neighbour registers, so the SRAMs are the
latest core_clk sinks and set the insertion delay. The ECO stage resizes
them on the routed wires.

The lane windows at the pins (lane window script, placement parasitics)
stay inside +-26 ps of each tx_lclk edge at SS and FF, against +-40 ps.

Repair and global route
-----------------------

Repair after the tree added 7,287 hold buffers (2.6% of area), mostly in
front of the SRAM inputs and on scan hops, and ended at +0.2 ps on core_clk.
About 20 hold buffers stayed outside a full fence after every legalization
round and now leave that fence where they stand.

The first global route ran clean (no overflow) but its legalization after
the repair used the legalizer's fence mode, which moved cells up to 52 um
(HPWL +12%) and took core_clk to -425 ps. With the fences lifted, as the
earlier stages do, the stage ended at +1.0 ps:

.. code-block:: text

   global_route   overflow 0
   global_route   cells  88392 flops 10825 macros 12 slvt  2.7% area 21004 um2 util 56.1%
   global_route   slow core_clk 1.0/0.0, fetch_clk 97.7/0.0, lane_clk 1381.4/0.0, path delay -370.5/-370.5

Layer usage at global route: M2 40.9%, M3 48.7%, M4 12.2%, M5 21.4%,
M6 9.1%, M7 3.2%. The path delay group's -370.5 ps is one scan hop from a
lane_clk lockup latch into fetch_clk, bounded in the flow SDC to 1,250 ps
from the latch's falling edge; the func SDC bounds it to one lane_clk period.
The tx_lclk groups read about -80 ps here because a session with both
corners mixes the forwarded clocks' latency; the lane window script, one
corner a session, is the measure for them.

Detailed route, ECO and GDS
---------------------------

Detailed routing took 59 minutes (29.6 GB at peak). The router's iterations
went from 20,407 markers to 2,370, 1,190, 32 and then 4, which stayed for
the remaining iterations:

.. code-block:: text

   violation type: Metal Spacing
     srcs: inst:u_reorder/u_line2/u_ram net:u_reorder/sram_read_data\[0\]
     bbox = (43.9120, 108.8640) - (43.9360, 108.9120) on Layer M4

All four sit where two SRAMs are stacked flush (reorder lines 2 and 0, and
3 and 1, at y = 108.86 um, and the slice line_g and line_b SRAMs at
y = 43.10 and 196.68 um). The floorplan needs a gap between stacked SRAMs.

On the extracted wires, the SRAMs were still 18 to 33 ps after the earliest
register of their neighbour leaves. The ECO stage resized the twelve SRAM
leaves (BUFx4 to BUFx6f or BUFx12, ICGx5 to ICGx6p67DC or ICGx8DC), which
moved them to -0.1 to +13.6 ps, and routed their nets again (44 minutes,
the same 4 markers). Fill and GDS followed (154 MB).

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` with the flow and configuration of
commit 59941fd: 24 checks pass, 5 fail, and the figures went into
runs/signoff.csv.

.. code-block:: text

   FAIL  electrical   6 of 13 items passed
           fail port_buffers: 16 ports meet logic with no buffer or pad between: ring_in_data[0], ...
           fail slew/func/SS: 34 pins over; worst u_slice1/u_gate1/u_icg_2/ENA 0.3989 ns (at most 0.32)
   FAIL  slack        30 of 36 items passed
           fail output_hold/shift/SS: -0.085604 ns (at least 0), u_lane1/tx_d[5]$_DFF_P_/QN to tx_d1[5]; 36 of 54 endpoints miss
           fail hold/shift/SS: -0.017391 ns (at least 0), scan_in[2] to u_slice1/u_predictor/g1_magnitude[4]$_DFF_P_/SI
   FAIL  clocks       14 of 16 items passed
           fail slew/func/TT: 89.323 ps (at most 60), u_input_fifo/entries[1][44]$_DFFE_PP_/CLK; 8 of 10838 pins over
   FAIL  drc          3 of 4 items passed
           fail rule/M4.S.2: 146 of 'Min. horizontal spacing between M4 : 40nm' at (90.39, 41.48) ...
   FAIL  routing      5 of 6 items passed
   SIGNOFF FAIL dsc_link (not signed off): 24 passed; failed: routing, drc, slack, clocks, electrical

======================================  =====================  ==============
figure                                  r03                    limit
======================================  =====================  ==============
setup, func, SS / TT / FF               +7.2 / +20.9 / +26.9   >= 0 ps
hold, func, SS / TT / FF                +14.1 / +8.2 / +5.6    >= 0 ps
setup, shift, SS                        +4,252                 >= 0 ps
hold, shift, SS / TT / FF               -85.6 / -74.4 / -69.4  >= 0 ps
static IR drop                          1.14% (8.0 mV)         2.5%
power at the workload                   70.4 mW                
placed cells, utilization               88,395, 56.1%          
wire length                             540,317 um             
======================================  =====================  ==============

Every functional path meets at every corner. The misses:

- Shift mode, outputs: the lane launch flops sit on their own lane_clk
  branch, clocked about 175 ps before the mean scan_clk arrival that the
  shift port budget counts from, and their cells are dont_touch for the
  functional window, so the flow added no hold delay.
- Shift mode, scan_in[2]: the first flop of chain 2 sits behind an early
  slice gate copy; one hold buffer is missing.
- Gate enables: the enables of the split slice gates reach about 200 copies
  through a buffer tree that repair built before the copies were placed.
- Port buffers: 16 ports, the ring inputs and some AXI control inputs among
  them, meet logic with no buffer between, because no stage of the flow
  buffers the ports.
- Clock slew: one fetch_clk leaf drives too large a cluster of input FIFO
  flops (89.3 ps at TT on 8 pins).
- DRC: every M4.S.2 marker lies on an SRAM pin edge (x = 43.89, 57.91,
  90.39 and 100.68 um); the cause is not found yet. The deck ran on 77 of
  the die's 384 windows.

Own checks in the same run, on the final database with sign-off's parasitics:

- Clock report: core_clk insertion 320.4 ps and skew 53.0 ps at SS
  (40.9 ps at FF), fetch_clk 211.6 ps and 36.0 ps (31.8 ps), lane_clk
  155.6 ps to the launch flops and 224.6 ps to the tx_lclk pins, tx_lclk
  lane skew 1.5 ps (1.0 ps). All within their limits.
- Lane window: tx_d and tx_v change from -6.0 to +28.8 ps of their tx_lclk
  edge at SS and from -4.3 to +13.1 ps at FF, against +-40 ps after 10 ps
  of uncertainty.
- Reset check: XCHECK PASS. Scan shift: all eight chains pass.
- Floorplan check: stopped in this run on its own error (OpenROAD's dbWire
  getBBox returns an object that Tcl cannot read, on the first routed
  database it met). With the wires decoded point by point it passes on the
  final database: utilization 56.1%, SLVT 2.7%, keep-out free of cells,
  wires and pins on M1 to M7, pins on their sides, macros legal, supplies
  connected.

Not run: the views of the slow, typical and fast corners were written by the same
``make signoff`` and nothing reads them back; sign-off's DRC covered 77 of 384 windows.
