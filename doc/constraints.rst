dsc_link timing constraints
===========================

dsc_link is signed off in two modes, functional (``func``) and scan shift
(``shift``), each with its own SDC in ``constraints/``. A third SDC holds both
modes at once for placement, clock tree synthesis and timing repair. All three
are written in the units of the ASAP7 Liberty files, picoseconds and
femtofarads, and name only ports and leaf pins, because sign-off reads the
layout flat.

=======================  ===================================================
file                     used by
=======================  ===================================================
dsc_link_func.sdc        sign-off, functional mode
dsc_link_shift.sdc       sign-off, scan shift mode
dsc_link_flow.sdc        placement, clock tree, repair and routing stages
=======================  ===================================================

Each file is read again after the clock tree is built, with
``::clock_tree_built`` set to 1. Port budgets are then taken from the mean
clock arrival at the registers, as described under port budgets.

Clocks
------

Every register of a domain is clocked through the clock mux at the root of
that domain (``u_core_clock_mux``, ``u_fetch_clock_mux``, ``u_lane_clock_mux``
and ``u_ring_clock_mux``). In functional mode each mux passes its own clock,
and in shift mode every mux passes scan_clk.

==========  ===============================  ======  ======  =====  =====
clock       source                           period  setup   hold   mode
                                             (ps)    unc.    unc.
==========  ===============================  ======  ======  =====  =====
core_clk    port core_clk                    1000    30      10     func
fetch_clk   port fetch_clk                   1250    37.5    10     func
lane_clk    port lane_clk                    3200    96      10     func
ring_clk    port ring_clk                    10000   300     10     func
scan_clk    port scan_clk                    10000   300     10     shift
tx_lclkn    port tx_lclk[n], from lane_clk   3200    10      10     func
tx_lclkn    port tx_lclk[n], from the lane   10000   10      10     shift
            clock mux output, master
            scan_clk
==========  ===============================  ======  ======  =====  =====

Uncertainties are in picoseconds, and n is the lane number. The setup
uncertainty is 3% of the period and the hold uncertainty 10 ps, with
one exception. The forwarded clocks carry 10 ps for setup and hold in
both modes, because lane data and forwarded clock leave on the same edge
(lane_clk, or scan_clk through the lane clock mux in shift mode) and the
period's jitter is common to both. The lane output
window below shows why 3% cannot be used there.

All cells and nets carry a 5% derate, early and late. The SRAM macros
(fakeram_256x128, fakeram_256x64 and fakeram7_256x32) have a typical Liberty
view only, so their cell delays carry 10%.

Port budgets
------------

Input and output delays count from the mean arrival of their clock at the
registers behind the port. The SDC gets this reference from
``at_mean_arrival`` of the sign-off installation. Before the clock tree it
gives the plain clock edge, and after the tree it adds the clock pin of the
register nearest the mean arrival as reference pin. Every input is driven by
BUFx2_ASAP7_75t_R and every output drives 5 fF.

=====================================  ======  =========  ==========  ===========
ports                                  dir     clock      delay (ps)  mode
=====================================  ======  =========  ==========  ===========
s_axis_tdata, tvalid, tlast, tuser     in      fetch_clk  0 to 550    func
s_axis_tready                          out     fetch_clk  0 to 500    func
ring_in_data, ring_in_valid            in      ring_clk   0 to 4000   func
ring_out_data, ring_out_valid          out     ring_clk   0 to 4000   func
tx_rdy                                 in      lane_clk   0 to 1500   func
tx_d0 to tx_d3, tx_v                   out     tx_lclkn   -50 to 50   func, shift
scan_out                               out     core_clk   0 to 500    func
other data ports, scan_in, scan_out    both    scan_clk   0 to 4000   shift
=====================================  ======  =========  ==========  ===========

The reset inputs are asynchronous in both modes, and are constrained as
described under crossings. The scan chains are not used in functional mode.
scan_in is then held at 0, and scan_out gets half a core_clk period so that
its wires stay bounded. A chain that ends in another domain is bounded by the
crossing limit between that domain and core_clk. The tx_lclk outputs carry
the generated clocks and have no delay of their own. OpenSTA's check_setup
lists them as outputs without a delay, while the sign-off check accepts a
port that carries a generated clock.

Lane output window
------------------

The lane interface is edge-aligned. Data changes with the rising edge of
tx_lclk, and the PHY samples it on the falling edge with 600 ps of setup and
hold, well inside the 1,600 ps half period. The specification requires each
lane's data to change within 50 ps of that lane's rising tx_lclk edge at the
pins, at the SS and FF corners, and the same window holds in shift mode. Each
lane is timed against its own generated clock with an
output delay of -50 ps (max) and +50 ps (min). A multicycle path of 0 for
setup and -1 for hold puts both checks on the edge that launched the data, so
the two checks read:

.. code-block:: text

   setup:  t_data <= t_clock + 50 - u
   hold:   t_data >= t_clock - 50 + u

where t_data and t_clock are the arrival times at the pins and u is the
uncertainty of tx_lclk. With u = 10 ps the data must change within 40 ps of
the clock edge. With 3% of the period (96 ps) the setup check would require
t_data <= t_clock - 46 and the hold check t_data >= t_clock - 40, which no
layout can meet.

The clock path up to the lane's leaf buffer is common to data and clock and is
removed by clock reconvergence pessimism removal. Beyond the leaf, the data
branch is the launch flop's clock-to-output and the wire to the pin, and the
clock branch is the forwarded-clock driver and its wire. Both are about
100 ps at SS. The 5% derate makes the data branch late and the clock branch
early in the setup check, and the opposite in the hold check, which costs
about 10 ps on each side. About 30 ps is left on each side for the mismatch
between the two branches of a lane, at each corner.

Crossings
---------

The functional clocks are asynchronous to each other. Every path between two
of them is bounded with ``set_max_delay -ignore_clock_latency`` and has its
hold check removed with ``set_false_path -hold``. Clock groups are not used,
because they would remove the bound as well. The bound is one core_clk period,
the shortest of the two clocks in every pair, so that the bits of a Gray
pointer arrive within one cycle of each other.

==========================  ==========  ===============================================
from, to                    bound (ps)  what crosses
==========================  ==========  ===============================================
fetch_clk to core_clk       1000        input FIFO write pointer and words, reset handshake
core_clk to fetch_clk       1000        input FIFO read pointer, reset handshake
core_clk to lane_clk        1000        link FIFO write pointer and words, reset handshake
lane_clk to core_clk        1000        link FIFO read pointer, reset handshake
ring_clk to core_clk        1000        snapshot words and handshake state
core_clk to ring_clk        1000        copy handshake state
==========================  ==========  ===============================================

Each reset pin reaches only the first stage of its two-flop synchronizer. It
gets a zero input delay on its own clock, which only makes it a start point,
a bound of one period of that clock and no hold check. In shift mode the four
reset pins are bounded by one scan_clk period.

Shift mode
----------

In shift mode scan_mode and scan_en are held at 1 and the functional clock
pins at 0. scan_clk is the only primary clock, and the forwarded clocks are
generated from the lane clock mux output with scan_clk as master. The lane
outputs keep their functional window against their own forwarded clock.
Counted from the mean scan_clk arrival instead, they would have to change
about 175 ps after the lane launch flops are clocked, because the lane_clk
branch is shorter than the core_clk tree that sets the mean.

SDFHx1 times its D pin whatever scan_en selects, so the functional paths
between two domains appear in shift mode as scan_clk paths between two
different clock trees. They are timed and repaired, not excepted. An
exception would have to name the D pins of every crossing's first stage while
leaving timed the SI paths that cross between trees through lockup latches.
The fetch_clk, ring_clk and lane_clk trees are about 80 ps shorter than the
core_clk tree at FF, so every crossing into core_clk would need that much
hold delay in shift mode (about 800 hold buffers in release 1.0). scan_clk
therefore reaches the clock muxes of those three trees through delay cells,
which bring each tree's mean scan_clk arrival level with the core_clk tree's.
The functional clocks do not pass through them. The setup checks of these
paths have a full scan_clk period and are met without repair.

The scan chains also cross between functional trees through lockup latches.
In functional mode scan_en is 0, so those hops never capture, but SDFHx1
keeps its SI arcs and the hops are timed. Every chain runs through the
domains in the order core_clk, ring_clk, fetch_clk, lane_clk, so the hops
join core_clk to ring_clk, which already has a crossing bound, and ring_clk
to fetch_clk and fetch_clk to lane_clk, which only scan hops join. Those two
pairs get a bound of one period of the launching clock in the functional
SDC, because a lockup latch launches on the falling edge of its clock. The
flow constraints bound each hop alone instead: each stitch writes a
set_max_delay of one launching period and a hold false path from its lockup
latch to the next flop's SI pin, so that every hop of the current stitch is
bounded and no bound names a hop that is gone. The floorplan check holds the
chains of the final layout to that file. An exception through all SI pins
was tried first, but OpenSTA then sorts all 10,825 pins for every path tag
that the mean clock arrival reads, which held the tree stage for over 40
minutes.

The slice clock gates have their test enable tied to scan_mode, so they are
held open in shift mode. OpenSTA passes no rising edge through an ICG whose
enable is held at 1, so a local OpenSTA session reports the registers behind
the slice gates as unconstrained in shift mode. Sign-off times them.

Flow constraints
----------------

The flow SDC holds the functional clocks and scan_clk together, with
scan_mode and scan_en left free, so that every clock mux passes both clocks.
Placement and repair then see the functional paths and the shift paths
between domain trees at once, and hold repair covers both. scan_clk and the
functional clocks are declared logically exclusive, since a mux passes only
one of them. The functional crossings and resets carry the same bounds as in
functional mode. scan_in, scan_en and scan_out get the shift budgets, and
scan_mode is timed from the plain scan_clk edge because it selects the clocks
ahead of every register.

Before the tree is built the clocks are ideal, and the forwarded clocks would
leave out the forwarded-clock driver that the lane data is matched to. Until
then the flow SDC gives them an ideal latency of 100 ps, the driver's delay,
so that placement does not chase the lane outputs. Once the file is read with
``::clock_tree_built`` set, the clocks are propagated and the latency no
longer applies.

Exceptions
----------

Every exception has its reason written above it in the SDC. They are listed
here by kind.

==============================================  =========  ===================================================
exception                                       files      reason
==============================================  =========  ===================================================
scan_mode, scan_en, scan_clk, scan_in at 0      func       every mux selects its own clock, scan_clk is
                                                           stopped, and scan_in reaches only deselected SI pins
scan_mode and scan_en at 1, functional clock    shift      every mux selects scan_clk, and the functional
pins at 0                                                  clocks are stopped
tx_lclk uncertainty of 10 ps                    func,      data and forwarded clock leave on one lane_clk edge
                                                flow
multicycle 0 setup, -1 hold to each lane's      func,      the lane window is checked on the launching edge
tx_d and tx_v                                   flow
max delay and no hold between each pair of      func,      asynchronous clocks, every path ends on a
functional clocks                               flow       synchronizer or on words that one qualifies
max delay and no hold from each reset pin       all        asynchronous reset, sampled only by its synchronizer
scan_clk logically exclusive with the           flow       a clock mux passes one of them at a time
functional clocks
max delay and no hold from ring_clk to          func       only scan hops through lockup latches join these
fetch_clk and from fetch_clk to lane_clk                   clocks, and they are read only in shift mode
max delay and no hold from each lockup latch    flow       the hop is read only in shift mode, and its two
to the next SI pin, written by each stitch                 trees are asynchronous in function
==============================================  =========  ===================================================

The lane multicycle paths relax nothing. Without them the setup check would
fall on the next tx_lclk edge, 3,200 ps after launch, and the hold check on
the launching edge. The setup multicycle of 0 moves the setup check back to
the launching edge, and the hold multicycle of -1 keeps the hold check there
instead of one period earlier. Both checks are then on the edge that the
specification names and neither is looser than the default, so they need no
proof of function.
