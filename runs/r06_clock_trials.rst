r06: clock tree trials for release 1.1
======================================

Run r06 took the flow of release 1.0 with the first changes of release 1.1
to the clock tree stage, on 8 threads, to judge them there before any route.
Two questions were open: why the ungated core_clk registers arrive late,
and whether an SRAM leaf hung from the register tree can reach its
launching registers in time.

Hold-repair cells of release 1.0
--------------------------------

The hold-cell class script (make hold-classes) tags every cell of the final
layout that a hold repair added, by the endpoints that its fan-out reaches.
On release 1.0 (r05, ``6_final.odb``):

========================  ======  =========  =========
class                     cells   area um2   share %
========================  ======  =========  =========
register D                2409    175.62     36.0
SRAM input                1687    122.98     25.2
scan hop within a leaf    74      5.39       1.1
scan hop between leaves   1936    141.13     28.9
lockup latch              0       0.00       0.0
clock-gate pin            0       0.00       0.0
other                     25      1.90       0.4
mixed                     561     40.90      8.4
total                     6692    487.92     100.0
========================  ======  =========  =========

All 6,692 are BUFx2_ASAP7_75t_R but one (BUFx6f). The release 1.1 limits are
therefore 3,300 cells and 243.96 um2.

The register D cells were traced further on 1.0 (make hold-skew, FF,
sign-off's extraction). 820 of the 2,409 lie only on crossings into
core_clk (435 from ring_clk, 355 from fetch_clk, 30 from lane_clk), which
have no hold check in functional mode. In shift mode every tree runs on
scan_clk and SDFHx1 times its D pin, and scan_clk reaches the three smaller
trees about 80 ps before the core_clk tree at FF (shift mode, sign-off
extraction of r05):

========  ========  ============  =============
tree      sinks     mean ps, FF   mean ps, SS
========  ========  ============  =============
core_clk  4,664     259.0         389.2
fetch_clk 1,071     180.6         268.1
ring_clk  398       175.4         253.1
lane_clk  142       174.3         267.0
========  ========  ============  =============

Of the rest, 1,310 sit between buffer leaves with a mean skew of 10.3 ps
after the reconvergence credit, and 21 between slice gate copies on
different branches (up to 35 ps).

Late ungated registers
----------------------

The latest core_clk register of r05 was clocked 327.0 ps after the edge and
the earliest 268.7 ps (SS, sign-off extraction). The earliest ones hang
from slice gate copies, the latest from buffer leaves. The tree builder
put the 4,664 ungated registers on a tree of their own below one more
buffer beside the root, and the 480 gate copies on the root's other tree:

.. code-block:: text

   [INFO CTS-0011]  Clock net "core_clock_tree" for macros has 480 sinks.
   [INFO CTS-0011]  Clock net "core_clock_tree_regs" for registers has 4664 sinks.
        2    7.8   19.7   41.9   89.1 ^ core_clock_root/Y (BUFx12_ASAP7_75t_SL)
        1    1.6   11.2   23.7  112.7 ^ clkbuf_regs_0_/Y (BUFx12_ASAP7_75t_SL)

The clock tree stage now takes that buffer out and hangs its tree from the
root net. On r05's placed database, with the placement estimate at SS, that
alone took core_clk from 367.2 to 346.8 ps of insertion and from 69.0 to
48.3 ps of skew, SRAM pins counted (the estimate reads about 25 ps over
sign-off's extraction on the same tree).

SRAM leaves
-----------

Each SRAM's leaf now sits in a site reserved beside its clock pin at the
grid stage, at the largest size the flow may choose, and the clock tree
stage hangs it from a parent net of its launching registers. Hung from the
parent that feeds most of them, every leaf took its largest size and
still clocked its SRAM after the earliest launching register at FF (clock
tree stage log, placement estimate):

.. code-block:: text

   u_reorder/u_line0/u_ram: leaf BUFx16f_ASAP7_75t_SL on clknet_4_11__leaf_core_clock_tree_regs with 159 of its 441 launching registers, +0.5 ps from the earliest of them at FF
   u_slice0/u_line_g/u_ram: leaf ICGx8DC_ASAP7_75t_SL on clknet_leaf_74_core_clock_tree with 15 of its 72 launching registers, +10.0 ps from the earliest of them at FF
   u_slice1/u_rate_buffer/u_ram: leaf BUFx16f_ASAP7_75t_SL on clknet_leaf_87_core_clock_tree with 23 of its 102 launching registers, +4.6 ps from the earliest of them at FF

A second trial also tried the parents of the three earliest launching
registers. The reorder SRAMs then met their earliest register, but the
gated line SRAMs stayed 1.8 to 4.1 ps late: a gate copy drives ten flops,
and the SRAM's leaf drives a 25 fF pin. The stage now also tries the net one
level above the earliest register's parent and accepts an arrival up to
20 ps early.

The first trial also showed that sign-off's early check counts the pins of
an unconnected clock gate as unconstrained endpoints:

.. code-block:: text

   fail endpoints/func: 12 endpoints are unconstrained: u_slice0/u_line_b/u_ram_clock_leaf/ENA, u_slice0/u_line_b/u_ram_clock_leaf/SE, ...

The grid stage now connects each reserved leaf at once, a gate copy to its
slice gate's clock, enable and test enable, a buffer to the SRAM's clock
net, and the clock tree stage only moves its input onto the tree.

Hold margins
------------

make hold-estimate compares the hold slack of every endpoint on the
placement estimate (as the clock tree repair sees it) and on the
global-route estimate (as the repair after global routing sees it) with
r05's extracted wires, on r05's routed netlist. Estimate less extraction
at FF, over the endpoints within 30 ps of a hold miss on extraction, the
clock gates' test enables left out:

==============  =========  ======  ======  ======  ======  ======
estimate        endpoints  median  90%     95%     99%     worst
==============  =========  ======  ======  ======  ======  ======
placement       10,525     0.4     4.7     8.4     15.6    62.2
global route    10,525     0.9     2.4     3.3     5.9     16.6
==============  =========  ======  ======  ======  ======  ======

The tree repair's margin drops from 20 to 8 ps and the global-route
repair's from 5 to 3 ps, each the 95% figure of its estimate; the next
repair on better parasitics takes the endpoints beyond it. The ECO stage
keeps 5 ps on the extracted wires.

What was not checked
--------------------

r06 stopped at the clock tree stage and was not routed. The second SRAM
trial stopped at its end, because its script was edited while it ran, and
its figures are those of its log. Its placement ran
while the scan stitch's constraint files were being wired in, so its
placement and repair stages saw scan hops without bounds for part of the
run. Its figures served to choose the changes above and appear nowhere else.
