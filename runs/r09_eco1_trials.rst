r09 ECO: release 1.2 trials on release 1.1's database
=====================================================

The ECO of release 1.2 (the dropped-frame count) was built and tried on run
r08's final database, which is release 1.1's, in a scratch build folder
with the ECO stage on 4 threads, while run r09 rebuilt that database from
an empty folder. The frozen flow of r08 and r09 is the same. The ECO stage
on r09's own database was started once and stopped by the kernel's memory
limit (below), so no ECO'd layout of r09 exists yet, and release 1.2 is not
declared.

The patch
---------

`make eco-plan` compares the netlist of the final layout with the
resynthesized patched netlist register by register, by simulation of both
on 8,192 random values of every register, SRAM output and input port. It
gave the same patch on r08's and r09's layouts:

.. code-block:: text

   registers: 10825 in the layout, 10832 in the patched netlist
   new registers: 7
   changed registers: 3
     u_ring/ring_out_data[1]$_SDFF_PP0_
     u_ring/ring_out_data[2]$_SDFF_PP0_
     u_ring/ring_out_data[3]$_SDFF_PP0_
   removed registers: 0
   decode term read: u_ring/_0445_
   decode term not reset: u_ring/_0788_
   decode term address 0, 3 to 6: u_ring/_0513_
   decode term address 1 and 2: u_ring/_0870_
   decode high in 3109 of 8192 values with the ring node held at a STATUS read
   patch: 7 flops and 29 gates, 36 cells

The seven new registers take their cones from the patched netlist, 25 gates
once every net that the layout already carries is taken from the layout.
The STATUS read decode is one AND4 of four layout nets, and each changed
register takes one AO21 between its old next state and its D pin, instead
of a second read multiplexer of about 75 cells. A tied synchronizer reset
that left a NOR2 with a constant input in the patched netlist became an
inverter. The check of the terms fails when the decode loses its write bit
(tests/faults/eco_read_decode.patch, a fault of the ECO configuration):

.. code-block:: text

   u_ring/ring_out_data[1]$_SDFF_PP0_: 0 new register outputs give its next state under the decode

First trial: patches dropped
----------------------------

The stage placed the 36 cells within 2.2 um of their starting positions,
hung the four ring_clk flops and three core_clk flops on leaves 1.5 to
10.5 um away, stitched them into the chains of those leaves, and routed 77
nets again without a router violation. Hold on the extracted wires needed
no repair. Sign-off's frozen, equiv, rtl, structure, crossings and
placement checks passed, and its routing check failed:

.. code-block:: text

   FAIL  routing      5 of 19 items passed, 646 s
           fail rules/Min_Area/M2: 20693 in .../routing/violations.txt: active_config[100] at 77.085 147.339 um, ...
           note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it

It counted 55,573 rerouted nets and 28,463 router violations. The stage had
written its database after extract_parasitics, which removes every patch of
the router from the database that it works on. The stage now writes the
routed database first and extracts it in an OpenROAD session of its own,
whose SPEF it reads for the repairs (eco/extract.tcl).

Second trial
------------

===============================  ==========  =================
figure                           1st trial   2nd trial
===============================  ==========  =================
cells added                      36          36
cells removed, resized, moved    0, 0, 0     0, 0, 0
nets rerouted (sign-off)         55,573      101
router violations (sign-off)     28,463      0
hold and slew repairs            none        none
ECO stage wall time, 4 threads   2,806 s     3,144 s
===============================  ==========  =================

Of the 101 rerouted nets, 77 are the nets that the stage routed again and 24
are neighbours that the router moved. The scan-hop bounds written from the
new stitch equal release 1.1's, since every new flop sits between two flops
of its own leaf.

Sign-off of dsc_link_eco1 on the second trial ran in parts, because the
full run was stopped when r09's detailed route needed the memory. These
checks passed: lock, design, bench, coverage, size, structure, crossings
(17 items, the new synchronizer among them), equiv, rtl, frozen (9 items,
with the 7 new clock sinks excepted), placement, grid, routing, lvs, drc,
power, ir, electrical, parasitics, corners, slack (36 items), clocks, sdc,
constrained, exceptions and gatesim (24 items). Not run on the trial:
mutants, macros, levels, goals with the bench figures, faults and record.
rebuilt failed, because views/eco1 does not exist until the release run
builds it.

The own checks on the second trial, with sign-off's extracted parasitics:

============================  ==============================================
check                         result
============================  ==============================================
clock report                  core_clk skew 57.5 ps (SS), 41.3 ps (FF),
                              insertion 309.0 ps (r08 308.5)
lane windows, lane skew,      72 figures within 0.0 ps of r08's, pin order
tx_lclk, pin order            report equal (eco/compare.py)
SRAM clock                    12 of 12 before their earliest launching
                              register at FF
hold-cell classes             365 cells, 37.25 um2 (no ECO repairs)
floorplan and scan            passed, 10,832 flops in 8 chains of 1,353 to
                              1,356, 8 hop bounds
scan shift                    0 of 8 chains failing in simulation
four-state reset check        passed on the patched synthesized netlist
============================  ==============================================

The scan shift check first failed on the chain lengths, because its rule of
one flop between chains cannot hold once seven flops join the chains of
their own leaves. It now holds the ECO's chains to the plan's 2%
(SCAN_CHAIN_SPREAD_PCT), and fails at 0.1%:

.. code-block:: text

   FAIL chains of 1353 to 1356 flops, 0.22% apart against 0.1%

The four-state check runs on the patched synthesized netlist, as it runs on
the synthesized netlist for release 1.1. On the final netlist the chain
outputs read X after reset, since the scan flops have no reset
(scan_out = 8'b11xxxxxx on r08's final netlist).

ECO stage on r09
----------------

r09's final database was ready at 01:39 after its restart (see its record).
The ECO stage on it reached detailed routing while r09's own sign-off ran,
and the kernel stopped it at 28.6 GB:

.. code-block:: text

   Out of memory: Killed process 25086 (openroad.bin) total-vm:30288880kB, anon-rss:28637188kB, ... oom_score_adj:1000

The stage had been given the higher kill score on purpose, so that r09's
sign-off went on. The ECO's detailed route and a sign-off run do not fit in
48 GB together, so the stage has to run alone.

Still open
----------

- The ECO stage, fill, final and views on r09's database, then make
  signoff with --record, and the release runs of dsc_link and dsc_link_eco1.
- views/eco1, the rows of dsc_link_eco1 in runs/signoff.csv, and the
  before-and-after slack table of sign-off's report for the ECO, which need
  that run.
- The ECO stage's wall time on 8 threads against the full flow's (216
  minutes for r08's stages, synthesis to fill); on 4 threads the trial took
  52 minutes.
