Runs
====

Each row is one run of the flow, with the commit of the sources it used.
Timing is at SS with OCV and the specification's uncertainty, on the placed
design with ideal clocks until a tree is built, and from sign-off's own
extraction once the design is routed. Cells count the logic cells of the
stage report, without macros, well taps, tie cells and fill. A record of each run that decided something
sits beside this table.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - cells
     - die area um2
     - WNS ps
     - TNS ns
     - hold
     - overflow
     - DRC
     - record
   * - r01
     - f03478f
     - detailed placement
     - 91,645
     - 41,300
     - -1,666
     - -429
     - not run
     - not run
     - not run
     - r01_first_placement.rst
   * - r02
     - c655cd5
     - repair after placement
     - 79,929
     - 38,300
     - +0.1
     - 0
     - not run
     - not run
     - not run
     - r02_placement_met.rst
   * - r03
     - 59941fd
     - GDS and full sign-off
     - 88,392
     - 38,300
     - +7.2 (func, SS)
     - 0 (func)
     - func +5.6 ps; shift -85.6 ps
     - 0
     - 146 deck, 4 router
     - r03_clock_trees_and_route.rst
   * - r04
     - 7e4fec7
     - GDS and full sign-off, from an empty build folder
     - 88,104
     - 38,323
     - +16.3 (func, SS)
     - 0 (func)
     - func and shift -3.9 ps at FF
     - 0
     - 0 deck, 0 router
     - r04_closure.rst
   * - r05
     - a558242
     - GDS and full sign-off, from an empty build folder: SIGNOFF PASS
     - 88,120
     - 38,323
     - +12.5 (func, SS)
     - 0 (func)
     - func +5.7 ps, shift +10.6 ps at FF
     - 0
     - 0 deck, 0 router
     - r05_closure.rst
   * - r06
     - uncommitted, before d204aa1
     - clock tree trials on a new placement
     - 81,221
     - 38,323
     - not routed
     - not routed
     - not run
     - not run
     - not run
     - r06_clock_trials.rst
   * - r07
     - c48958e
     - GDS and full sign-off, from an empty build folder: SIGNOFF FAIL (one slew pin 1.2 ps over, two faults, record)
     - 81,843
     - 38,323
     - +13.1 (func, SS)
     - 0 (func)
     - +6.0 ps at FF
     - 0
     - 0 deck, 0 router
     - r07_release_1_1.rst
   * - r08
     - d90d2ce
     - GDS and full sign-off, from an empty build folder: make signoff failed on the committed views and stale pending rows, every own check passed; release run SIGNOFF PASS
     - 81,685
     - 38,323
     - +12.9 (func, SS)
     - 0 (func)
     - +7.5 ps at FF
     - 0
     - 0 deck, 0 router
     - r08_release_1_1.rst
   * - r09
     - 21add1e
     - GDS and full sign-off of release 1.1, from an empty build folder (detailed route restarted once): SIGNOFF FAIL on rebuilt only, the timing models differing from r08's by about 1 ps
     - 81,688
     - 38,323
     - +13.1 (func, SS)
     - 0 (func)
     - +7.1 ps at FF
     - 0
     - 0 deck, 0 router
     - r09_release_1_1_rebuild.rst
   * - r09 ECO
     - a63d013
     - release 1.2 ECO on r08's final database (trials in a scratch folder); on r09's database stopped by the memory limit
     - 36 added to r08's 81,685
     - 38,323
     - sign-off slack check passed (36 items)
     - 0
     - no repair needed
     - 0
     - 0 deck, 0 router
     - r09_eco1_trials.rst
   * - r10
     - f61b786 to 8edebd9, sign-off at 040d201
     - release 1.2 in full, from an empty build folder (stopped after the detailed route, resumed, ECO stage changed once): SIGNOFF FAIL on slew (43 pins, one net and one port buffer) and on the crossing list of the scan chain ends, which passed after its change
     - 81,831
     - 38,323
     - +11.4 (func, SS)
     - 0 (func)
     - +7.8 ps at FF
     - 0
     - 0 deck, 0 router
     - r10_release_1_2.rst
