r09: release 1.1 rebuilt from an empty build folder
===================================================

Run r09 is `make signoff` of the frozen design (commit 21add1e, whose flow,
RTL, constraints and bench are release 1.1's) on a clean checkout and an
empty build folder, on 8 threads. It repeats release 1.1 as one run and
builds the start database of the release 1.2 ECO.

Synthesis to global route ran once and gave the stage figures of r08
(84,353 synthesized cells, the same figures at every stage report). The
detailed route was stopped by the kernel at iteration 2:

.. code-block:: text

   Out of memory: Killed process 5671 (openroad.bin) total-vm:29888840kB, anon-rss:29156156kB, ... oom_score_adj:0

A sign-off run of the ECO trial and a CI run beside it had taken the memory
that the router needed. make signoff was started again in the same folder;
every stage up to global route was up to date by its content hash, and the
detailed route and every later stage ran once more, alone in memory. The
detailed route's summary time (2,962 s) includes a pause of 5 minutes.

Sign-off
--------

The sign-off command gave SIGNOFF FAIL on one check, rebuilt:

.. code-block:: text

   FAIL  rebuilt      1 of 4 items passed, 0 s
           fail views/dsc_link_SS.lib: 505 entries differ from build/flow/views/dsc_link_SS.lib: dsc_link/s_axis_tlast/timing/rise_constraint/values (-57.47328 against -58.52874), ...
   SIGNOFF FAIL dsc_link (not signed off): 29 passed; failed: rebuilt; not applicable: lock, frozen, antenna, levels

The committed timing models are r08's. r09's detailed route did not repeat
r08's wire for wire (core_clk slack after the route 19.8 against 20.5 ps),
so its models differ by more than 1% or 0.5 ps in 340 to 505 entries, by
about 1 ps each. The layout itself passed every other check, record among
them: its 19 main figures lie within 2% of r08's in runs/signoff.csv. lock
was not applicable only because the clean checkout sat outside the project
folder. The models of release 1.1 stay r08's, because release 1.1 is r08.

======================  ==========  ==========
figure                  r08         r09
======================  ==========  ==========
placed cells            81,685      81,688
cell area               11,177 um2  11,179 um2
wire length             522,758 um  522,816 um
setup slack (sign-off)  +12.9 ps    +13.1 ps
hold slack (sign-off)   +7.5 ps     +7.1 ps
IR drop                 1.16%       1.16%
router / DRC markers    0 / 0       0 / 0
bench cycles            20,317      20,317
======================  ==========  ==========

Own checks
----------

Every own check of make signoff passed on r09's layout, with the extracted
parasitics of its sign-off run:

=======================  ===============================================
check                    r09
=======================  ===============================================
floorplan and scan       passed, 10,825 flops in 8 chains, 8 hop bounds
clock report             core_clk skew 56.5 ps (SS), 40.9 ps (FF),
                         insertion 308.9 ps (r08: 57.5, 41.3, 308.5)
lane windows             every lane within the 50 ps window, both modes
lane skew                tx_lclk spread 0.7 ps (SS), 0.6 ps (FF)
liberty window           every lane's window read from the built models
pin order                report equal to r08's
hold-cell classes        365 cells, 37.25 um2
SRAM clock               12 of 12 before their launching registers at FF
four-state reset check   passed
scan shift               8 chains through the final netlist
=======================  ===============================================

make signoff therefore ended with "own checks and sign-off failed" on the
rebuilt check alone.

Slack per check, mode and corner from sign-off's reports (r08: the release
run; r09: make signoff), with the worst endpoint of each:

============  =====  ======  =======  =======  =================================================  =================================================
check         mode   corner  r08 ps   r09 ps   r08 worst endpoint                                 r09 worst endpoint
============  =====  ======  =======  =======  =================================================  =================================================
setup         func   SS      +20.4    +19.8    u_slice0/u_predictor/recon[13]$_DFF_P_/D           u_slice1/u_history/early_near[18]$_DFF_P_/D
output_setup  func   SS      +12.9    +13.1    tx_d1[7]                                           tx_d2[7]
hold          func   SS      +37.0    +37.5    u_slice1/u_rate_buffer_port/pending$_SDFF_PP0_/SI  u_slice1/u_rate_buffer_port/pending$_SDFF_PP0_/SI
output_hold   func   SS      +34.8    +35.2    tx_d2[6]                                           tx_d3[7]
output_setup  func   TT      +21.9    +22.3    tx_d1[7]                                           tx_d2[7]
setup         func   TT      +250.8   +249.0   u_input_fifo/entries[0][128]$_DFFE_PP_/D           u_input_fifo/entries[0][118]$_DFFE_PP_/D
hold          func   TT      +20.2    +19.4    u_slice0/u_predictor/g1_fallback[6]$_DFF_P_/D      u_slice1/u_predictor/fallback[16]$_DFF_P_/D
output_hold   func   TT      +36.0    +36.4    tx_d2[6]                                           tx_d3[7]
output_setup  func   FF      +27.3    +27.8    tx_d1[7]                                           tx_d1[7]
setup         func   FF      +329.3   +327.4   u_input_fifo/entries[0][119]$_DFFE_PP_/D           u_input_fifo/entries[0][119]$_DFFE_PP_/D
hold          func   FF      +7.5     +7.1     u_slice0/u_predictor/g1_fallback[6]$_DFF_P_/D      u_slice0/u_predictor/g1_fallback[14]$_DFF_P_/D
output_hold   func   FF      +35.7    +36.1    tx_d2[6]                                           tx_d2[4]
setup         shift  SS      +4388.6  +4387.4  u_input_fifo/entries[0][25]$_DFFE_PP_/SI           u_input_fifo/entries[0][25]$_DFFE_PP_/SI
output_setup  shift  SS      +12.9    +13.1    tx_d1[7]                                           tx_d2[7]
hold          shift  SS      +37.0    +37.5    u_slice1/u_rate_buffer_port/pending$_SDFF_PP0_/SI  u_slice1/u_rate_buffer_port/pending$_SDFF_PP0_/SI
output_hold   shift  SS      +34.8    +35.2    tx_d2[6]                                           tx_d3[7]
setup         shift  TT      +4475.6  +4474.4  u_input_fifo/entries[0][25]$_DFFE_PP_/SI           u_input_fifo/entries[0][25]$_DFFE_PP_/SI
output_setup  shift  TT      +21.9    +22.3    tx_d1[7]                                           tx_d2[7]
hold          shift  TT      +20.2    +19.4    u_slice0/u_predictor/g1_fallback[6]$_DFF_P_/D      u_slice1/u_predictor/fallback[16]$_DFF_P_/D
output_hold   shift  TT      +36.0    +36.4    tx_d2[6]                                           tx_d3[7]
setup         shift  FF      +4526.4  +4525.3  u_input_fifo/entries[0][25]$_DFFE_PP_/SI           u_input_fifo/entries[0][25]$_DFFE_PP_/SI
output_setup  shift  FF      +27.3    +27.8    tx_d1[7]                                           tx_d1[7]
hold          shift  FF      +7.5     +7.1     u_slice0/u_predictor/g1_fallback[6]$_DFF_P_/D      u_slice0/u_predictor/g1_fallback[14]$_DFF_P_/D
output_hold   shift  FF      +35.7    +36.1    tx_d2[6]                                           tx_d2[4]
============  =====  ======  =======  =======  =================================================  =================================================
