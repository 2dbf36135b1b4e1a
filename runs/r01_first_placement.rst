r01: first full-size placement
==============================

The first synthesis of the complete RTL (commit f03478f, HISTORY_ENTRIES 16)
was taken through placement on the planned floorplan with exclusive fences
for the two slices and the link strip.

==========================  ==================  ==========================
figure                      planned             r01
==========================  ==================  ==========================
synthesized cells           about 50,000        97,216
standard-cell area          6,400 um2           11,784 um2
flops                                           11,368
outline                     141 x 212 um        166.3 x 248.4 um
SLVT share after placement  25% at most         24.5%
global placement time                           1,589 s (8 threads)
==========================  ==================  ==========================

At global placement core_clk met with 56 ps to spare, and only the lane
outputs failed (-97 ps), which is expected before the lane clock tree exists.
Detailed placement then legalized only with a displacement limit of 2,000
sites by 400 rows. It moved cells up to 171 um and TNS fell from -3.8 ns to
-429 ns:

.. code-block:: text

   Startpoint: scan_lockup_0_1 (negative level-sensitive latch clocked by lane_clk)
   Endpoint: u_slice1/u_predictor/pre_d[41]$_DFF_P_ (rising edge-triggered flip-flop clocked by core_clk)
   ...
                            -393.7   slack (VIOLATED)

Causes found:

- Global placement spreads each fence over its bounding box, SRAMs and
  keep-out included, so the legalizer had to pull cells out of the macros.
- Timing-driven global placement spent most of its 26 minutes on the
  unbuffered scan_en net (11,368 loads after the scan swap).
- The flow SDC leaves scan_en free, so scan hops through lockup latches
  between functional clocks were timed, and lane_clk to fetch_clk had no
  bound at all (-1,666 ps).
- The design is about twice its planned size. The two histories (13,300
  cells each), the decoder (15,000) and the reorder buffer (11,000) are the
  largest parts.

Fixes that followed: HISTORY_ENTRIES set to 8, the bottom of its accepted
range; the input side reduced by about 2,600 cells; fences cut around the
macros; scan_en buffered before global placement; bounds for every
asynchronous pair in the flow SDC.

.. image:: r01_placed.png
   :width: 300
