r02: placement that meets setup
===============================

The sources of commit c655cd5 (HISTORY_ENTRIES 8, the smaller input side and
the slice select changes) were taken from synthesis through repair with the
flow of that commit, on 8 threads. Timing is at SS with 5% OCV and the
specification's uncertainty, with ideal clocks and placement parasitics.

======================  ==================  ==================  ================
figure                  r01                 r02 before repair   r02 after repair
======================  ==================  ==================  ================
cells                   91,645              79,802              79,929
outline                 166.3 x 248.4 um    159.84 x 239.76 um  same
utilization             53.4%               53.8%               53.9%
SLVT share              24.4%               25.1%               1.7%
core_clk WNS / TNS      -872 ps (core)      -212 ps / -10.1 ns  +2.7 ps / 0
all groups WNS          -1,666 ps           -212 ps             +0.1 ps (tx_lclk0)
global placement time   1,589 s             259 s               
======================  ==================  ==================  ================

Fence fill after repair: slice 0 54.0%, slice 1 51.3%, link strip 40.7% of
the area that each fence's boxes leave free.

What changed since r01 and why:

- Fences are cut into boxes around the SRAMs and the keep-out, and fixed
  blockers cover the rest of each fence's bounding box during global
  placement, because the placer spreads a fence over that whole box.
- Legalization runs with the regions removed and then pulls escaped cells
  back into their fence, because the legalizer's fence mode raised
  wirelength by 59% and TNS from -77 to -279 ns. Buffers that placement adds
  for a fenced net join that fence first.
- Synthesis buffers are removed before global placement. The timing-driven
  iterations had spent most of their time stripping 9,346 of them one by one.
- The flow SDC excludes SI hops between different functional clocks, with
  the reason that scan_en is 0 in functional mode and shift paths are timed
  on scan_clk.
- Repair works without SLVT and then swaps SLVT cells with more than 100 ps
  of slack to LVT, re-estimating parasitics after each round, because
  swapMaster left stale delays behind (repair read +1.3 ps where a fresh
  report read -122 ps).
- In the slice, the early history search compares against every entry and
  b_valid picks the result last, and G1 takes its left pixel from its own
  register. Both paths had spent about 470 ps in buffer trees.

Worst paths after repair (repair.paths.rpt):

.. code-block:: text

   u_slice0/early_select[2] -> u_slice0/u_history/early_near[2]          core_clk  +2.7 ps
   u_slice0/u_rate_control/qp[1] -> u_slice0/u_predictor/sizes[0]        core_clk  +6.0 ps
   u_link/u_link_fifo/entries[11][32] -> u_link/u_lane_control/crc[13]   bound     +74.0 ps
   s_axis_tvalid -> u_input_fifo/entries[*]                              fetch_clk +125.3 ps

The floorplan check passes on this database (utilization, keep-out, pin
sides and order, macro orientation and fences, eight chains of 1,353 or
1,354 flops, layers), and so does sign-off's early check. Not run: hold,
which waits for the clock trees, and everything after placement. The lane
outputs meet here only against an ideal 100 ps forwarded-clock latency.

.. image:: r02_placed.png
   :width: 300
