# dsc_link

dsc_link is the display stream compression bridge of one display pipe with its
forwarded-clock panel link. It takes lossless delta-coded 8x2 pixel blocks from
the GPU over a 128-bit AXI4-Stream on fetch_clk, turns them into raster order
in four reorder SRAMs, codes two slices side by side at 6 to 12 bits per pixel
(median prediction, quantization, an indexed color history and rate control),
and sends the coded stream to the panel PHY in CRC-protected packets over four
byte lanes with a forwarded clock. A daisy-chained register ring configures
it. It is implemented flat in ASAP7, with 12 SRAM macros, for 1.0 GHz on
core_clk at SS (0.63 V, 100 C).

![final layout of run r08, fill hidden](runs/r08_final.png)

**Status: signed off, release 1.1 (commit 36fe4d9, run r08); release 1.2
built and tried, not declared.** Release 1.2 adds a dropped-frame count to
STATUS as a functional ECO on release 1.1's routed database. Run r09 rebuilt
release 1.1 from an empty build folder with the frozen flow
(runs/r09_release_1_1_rebuild.rst). The ECO was tried on r08's final
database (runs/r09_eco1_trials.rst): a patch of 36 cells, 101 nets rerouted,
no unchanged cell moved, resized or removed, and every sign-off check and
own check that ran on it passed. The ECO stage on r09's database was
stopped by the memory limit while r09's sign-off ran, so the ECO'd layout
of the release run, its views and its record rows do not exist yet, and the
release runs of both configurations are open. Release 1.1 was run r08 from
an empty build folder with the flow of commit d90d2ce, recorded by `make
signoff SIGNOFF_ARGS=--record` and passed by `signoff run
signoff/dsc_link.toml --release` (SIGNOFF PASS, 31 checks,
runs/r08_release_1_1.rst). Release 1.0 (commit 270705a, run r05) is the one
before it. The SRAMs have typical timing views only, so paths through them,
their power and the IR drop rest on estimates.

## Targets and results

Release 1.1 (run r08). The last column gives release 1.0's figure where it
differs.

| target | limit | result (r08) | release 1.0 (r05) | measured by |
|---|---|---|---|---|
| burst throughput | >= 1,980 pixels per 1,000 core cycles | 1,999 | | bench workload run |
| link throughput at 8 bpp | >= 1,200 Mpixel/s | 1,235 | | bench workload run |
| setup, func, SS / TT / FF with OCV | slack >= 0 | +20.4 / +250.8 / +329.3 ps | +12.5 / +157.4 / +200.4 ps | sign-off slack |
| hold, func, SS / TT / FF | slack >= 0 | +37.0 / +20.2 / +7.5 ps | +30.1 / +16.0 / +5.7 ps | sign-off slack |
| lane outputs, func, setup / hold, SS / TT / FF | slack >= 0 | +12.9 / +21.9 / +27.3 ps, +34.8 / +36.0 / +35.7 ps | +21.3 / +28.6 / +33.0 ps, +28.4 / +31.2 / +31.5 ps | sign-off slack |
| setup, shift, SS / TT / FF | slack >= 0 | +4,389 / +4,476 / +4,526 ps | +4,232 / +4,363 / +4,435 ps | sign-off slack |
| hold, shift, SS / TT / FF | slack >= 0 | +37.0 / +20.2 / +7.5 ps, the same endpoints as func (below) | +48.1 / +26.2 / +10.6 ps | sign-off slack |
| lane data window at the pins, SS and FF, both modes | within +-50 ps of tx_lclk | -5.2 to +27.1 ps (SS), -4.3 to +12.7 ps (FF), the same in both modes | -11.6 to +18.7 ps (SS), -8.5 to +7.0 ps (FF) | lane window script |
| tx_lclk lane-to-lane skew | <= 150 ps | 0.4 ps (SS), 0.6 ps (FF) | 0.4 ps (SS), 1.0 ps (FF) | clock report |
| lane_clk insertion to launch flops / tx_lclk pins | <= 350 ps | 148.3 / 217.3 ps at SS | 153.3 / 230.1 ps | clock report |
| core_clk skew, insertion, SRAM pins counted | <= 60 ps, <= 320 ps at SS (release 1.1; the specification's 80 and 350 ps) | 57.5 ps (SS), 41.3 ps (FF), 308.5 ps | 74.8 ps (SS), 54.4 ps (FF), 343.5 ps | clock report |
| SRAM clock no later than its earliest launching register at FF | <= 0 ps | 12 of 12, -6.9 to -24.7 ps | 1 of 12 | SRAM clock check |
| hold-repair cells | at most 3,300 and 243.96 um2 (half of 1.0) | 365, 37.25 um2 | 6,692, 487.92 um2 | hold-cell classes |
| fetch_clk skew, insertion | <= 80 ps, <= 350 ps | 23.9 ps (SS), 205.6 ps | 31.8 ps (SS), 205.9 ps | clock report |
| clock-pin slew at TT | <= 60 ps | 48.2 ps at register pins (sign-off clocks); 48.2 ps core_clk, 47.8 fetch_clk, 33.5 lane_clk, 31.7 ring_clk, SRAM pins included (clock report) | 43.2 ps | sign-off clocks, clock report |
| SLVT share | <= 25% of cells | 3.1% | 2.9% | floorplan check |
| static IR drop | <= 2.5% per rail | 1.16% VSS (8.1 mV), 1.12% VDD at 70.2 mW, an estimate | 1.30% VSS, 1.27% VDD at 70.4 mW | sign-off ir |
| slew, capacitance, fanout; a buffer at each port | Liberty's limits | 0 pins over, worst slew 301.9 ps (FF) against 320 ps; every port buffered | worst 304.7 ps | sign-off electrical |
| DRC, LVS, routing | clean | 0 deck markers in the 77 checked windows, 0 router markers, LVS passes | | sign-off drc, routing, lvs |
| die area | <= 38,324 um2 | 38,323 um2 (159.84 x 239.76 um) | | sign-off goals |
| size | about 50,000 placed cells, corrected to the build | 81,685 placed (84,353 synthesized; 76,322 without buffers and ties) at HISTORY_ENTRIES 8 | 88,120 placed | flow stage report, sign-off size |
| cell area, utilization, power at the workload | reported | 11,177 um2, 54.8%, 70.2 mW | 11,639 um2, 56.0%, 70.4 mW | sign-off placement and power |

Sign-off's report of r08 (the release run) gives the same worst hold path
in both modes at every corner: u_slice1/u_rate_buffer_port/pending's SI pin
at SS, and u_slice0/u_predictor/g1_fallback[6]'s D pin at TT and FF. In
shift every register runs on scan_clk through the same trees below the root
muxes, and the library's hold checks on D carry no scan-enable condition,
so the D-pin paths are timed in shift as well. The worst setup paths differ
by mode: u_slice0/u_predictor/recon[13] (D) in func at SS, and
u_input_fifo/entries[0][25] (SI, from a lockup latch) in shift.

## Release 1.2

Release 1.2 adds DROPPED to STATUS (bits 3:1, frames dropped as incomplete,
modulo 8) as a functional ECO on release 1.1's routed database
(doc/specification.rst, sections Dropped-frame count and Release 1.2
build). The frozen RTL, testbench, model, cases, constraints and flow are
release 1.1's, and make rebuilds its database from them. Every change for
release 1.2 is a patch in eco/ that make applies to a copy in build/eco1/src.
The ECO stage (eco/plan.py, eco/eco.tcl) compares the final layout's netlist
with the resynthesized patched netlist register by register, copies the
cones of the seven new registers with every net that the layout already
has taken from the layout, and gives each of ring_out_data[3:1] one AO21
under a STATUS read decode of one AND4, a patch of 36 cells. The new flops
are scan flops on the nearest clock leaf of their domain, stitched into that
leaf's chain, and the new cells go into free sites with every other cell
locked. The changed nets are routed incrementally, hold and slew are checked
and repaired on the extracted wires, and the frozen fill and final stages
follow. Its sign-off configuration is signoff/dsc_link_eco1.toml.

Release 1.2 targets on the second ECO trial, on r08's database
(runs/r09_eco1_trials.rst); the release run on r09's database is open.

| target | limit | trial | measured by |
|---|---|---|---|
| function, equivalence, frozen | pass | bench 19 of 19, gatesim 24 of 24, equiv and rtl pass, frozen 9 of 9 | sign-off of dsc_link_eco1 |
| cells added | <= 100 | 36 (7 scan flops, 29 gates) | sign-off frozen |
| unchanged cells moved, removed, resized | 0 | 0, 0, 0 | sign-off frozen |
| nets rerouted | reported | 101, 0 router violations | sign-off frozen, routing |
| hold-repair cells | <= 3,300 and 243.96 um2 | 365, 37.25 um2 | hold-cell classes |
| core_clk skew, insertion at SS | <= 60 ps, <= 320 ps | 57.5 ps, 309.0 ps | clock report |
| lane windows, tx_lclk spread, lane_clk insertion | within 1 ps of release 1.1 | 72 figures, all within 0.0 ps | eco/compare.py |
| pin order report | equal to release 1.1's | equal | eco/compare.py |

## Release 1.1

Release 1.1 removed the causes of release 1.0's hold-repair cells and thin
core_clk margin in the flow alone: the RTL, the outline, the locked limits
and the testbench are release 1.0's. The scan chains are stitched again by
clock leaf after the trees, each SRAM clock leaf sits in a site reserved
beside its clock pin and is hung from the register tree at the clock tree
stage, then sized with its threshold voltage on the extracted wires at the
ECO stage, the hold repairs use the library's delay cells with margins
measured against extraction, and scan_clk reaches the smaller trees through
delay cells. Run r07 was the first attempt (runs/r07_release_1_1.rst): its
SRAM leaves had been sized on bare wires, which left three SRAMs late at FF
and three so early that core_clk skew read 74.0 ps. Run r08 closed both
(runs/r08_release_1_1.rst).

## Closed and open

Closed: the specification with its formats, sizes and the review table,
the Murphi models of the link framing, the bit-exact reference model and
its cases, the full RTL (frozen, see the specification's implementation
section), the self-checking testbench (coverage 98.98% of lines and 98.28%
of branches, mutants 96.7% and 100% caught), the formal proof that the bit
packer never flushes a partial word, the constraints of both modes, the
flow from synthesis to GDS with the ECO stage, the clock trees, the
hand-off views (abstract LEF of 55 kB, Liberty per corner with functional
and shift arcs, SPEF, netlist, GDS, boundary SDCs), and the project's own
checks: scan shift through all eight chains of the final netlist, the
four-state reset check, clock skew, insertion and clock-pin slew, the lane
windows in both modes, the lane windows of the timing models, and the
floorplan, SLVT and pin check, the hold-cell classes and the SRAM clock
check. The misses of r03 were closed in r04 (runs/r04_closure.rst), the last
ones of r04 (test-enable slew, hold at FF on SRAM inputs, one SRAM
clock-pin slew) in r05 (runs/r05_closure.rst), and those of release 1.1's
first attempt (r07: core_clk skew, three late SRAM clocks, one enable-tree
slew pin, the scan_clk delay overshoot) in r08 (runs/r08_release_1_1.rst).
For release 1.2: the patches of the RTL, bench, model and cases in eco/,
the patched synthesis, the ECO plan and stage, the ECO's sign-off
configuration with its own fault, and the documents (the specification's
dropped-frame count and release 1.2 build, the STATUS register, the
integration notes, review rows E1 to E5, and the verification notes).

Open:

- Release 1.2 is not declared. The ECO stage, fill, final and views on run
  r09's database, make signoff with --record (which runs them and the ECO's
  sign-off and own checks after the frozen part), and the release runs of
  dsc_link and dsc_link_eco1 are still to run. The ECO's detailed route
  (29 GB) and a sign-off run do not fit in memory together, so the ECO stage
  has to run alone.
- Run r09 rebuilt release 1.1 with every own check passing and every
  sign-off check but rebuilt: its detailed route did not repeat r08's wire
  for wire, and its timing models differ from the committed ones (r08's) by
  about 1 ps in 340 to 505 entries (runs/r09_release_1_1_rebuild.rst). The
  release run of 1.2 needs either r08's database as the ECO's start or
  r09's models for the frozen configuration.
- views/eco1 and the dsc_link_eco1 rows of runs/signoff.csv come from that
  run, so the ECO configuration's rebuilt and record checks fail until then.
- On the ECO trial, mutants, macros, levels, goals with the bench figures,
  faults and record of dsc_link_eco1 were not run in that configuration.
  Mutants and coverage of the patched sources passed on a scratch copy of
  the project (doc/verification.rst).
- The ECO plan finds changed registers by random simulation (8,192 values,
  and three held ring transactions for the STATUS decode). A change that
  shows only on rarer values would be missed there, and would then fail
  sign-off's equivalence check, which proves the result.
- The patched synthesis differs from the frozen one in a module whose RTL
  is the same: the predictor of slice 1 came out with 6,867 cells from the
  patched copy against 6,814 from rtl/. The two inputs differ only in the
  files' paths, which yosys writes into its source attributes. The ECO plan
  compares functions, so this changes no register's verdict.
- The bench cannot produce a metastable synchronizer, so the torn count of
  review finding E2 rests on the crossings check, and clearing core_drop at
  a core reset has no visible effect on the bench (doc/verification.rst).
- The ECO stage can move a late SRAM leaf up one net, on an estimate that
  rests on one trial on r07's routed database (10 ps off before its
  correction). r08 did not need the move, so no release layout has used it.
- The first reorder SRAM hangs from a level-1 net of the core_clk tree,
  because on the placement estimate no net nearer its registers could clock
  it in time, and the ECO stage holds it back with an RVT leaf. The ECO
  stage keeps every SRAM clock within 56 ps of the latest core_clk register
  at SS, and core_clk skew has 2.5 ps to spare there.
- Size: 84,353 synthesized and 81,685 placed cells in r08 (88,120 in
  release 1.0) with HISTORY_ENTRIES at 8, the bottom of its range. The
  planned 50,000 cells were an estimate, and the specification gives the
  size of each unit with its reason.
- The timing models give each lane a window 9.4 to 11.0 ps narrower on each
  side at SS (4.9 to 6.2 ps at FF) than the block's own lane skew, close to
  the 5% derate that the model writer sets aside; the 50 ps window is
  judged on the lane skew (doc/integration.rst).
- The abstract LEF has not been tried in a top-level router, and each
  timing model carries late arcs only, so hold at the integrating level is
  checked with the FF model.
- The DRC deck ran on a subset of the die's windows, by sign-off's own rule.

## Use

| command | what it does |
|---|---|
| `make test` | the project's test command: sign-off's lock, design, bench, coverage and mutants checks |
| `make signoff` | the flow from synthesis to GDS, the hand-off views, the full sign-off and the project's own checks |
| `make views` | the hand-off views into build/flow/views: GDS, netlist, abstract LEF, Liberty and SPEF per corner, boundary SDCs of both modes |
| `make views-commit` | copies the built LEF and Liberty files into views/ |
| `make lane-skew`, `make pin-order` | per-lane and lane-to-lane skew at SS and FF, and the pin order of every edge (CLOCK_DB, SPEF_SS, SPEF_FF, PIN_DB) |
| `make liberty-window` | each lane's window as the built timing models give it, at a 5 fF load |
| `make hold-classes`, `make sram-clock` | hold-repair cells by endpoint class against the release limits, and each SRAM's clock against its launching registers at SS and FF (HOLD_DB, CLOCK_DB, SPEF_SS, SPEF_FF) |
| `make hold-skew`, `make hold-estimate` | register hold cells by the skew between their leaves at FF, and hold slack on the flow's estimates against extraction |
| `make cases` | regenerates tests/cases from the reference model |
| `make model` | runs the Murphi models of the link (installs rumur if missing; outside CI) |
| `make formal` | the bit packer's partial-word proof and its failing counterpart (outside CI) |
| `make flow-place` | synthesis and the flow through placement into build/flow |
| `make early` | sign-off's early check of constraints and taps on the placed database |
| `make check-floorplan` | the floorplan, scan and SLVT check on a database (CHECK_DB; BEFORE_REPAIR=1 leaves the SLVT share to the repaired database) |
| `make flow-cts`, `make clock-report`, `make lane-window` | clock trees and their measurements (CLOCK_DB, SPEF_SS, SPEF_TT, SPEF_FF) |
| `make flow-final` | routing, the ECO stage, fill and GDS |
| `make xcheck`, `make scan-shift` | the four-state reset simulation and the scan shift simulation |
| `make eco-src`, `make eco-synth` | release 1.2: the frozen sources with the patches of eco/ applied, in build/eco1/src, and their synthesis by the frozen settings |
| `make eco-plan` | the ECO patch from the final layout's netlist and the patched one: new, changed and removed registers, and the patch's cell count |
| `make eco-stage`, `make eco-final` | the ECO stage on the final database, then fill and GDS, in build/eco1/flow |
| `make eco-views`, `make eco-views-commit` | the hand-off views of release 1.2 from the ECO'd layout, and their copy into views/eco1 |
| `make eco-signoff` | the ECO's sign-off configuration and every own check on the ECO'd layout, and its lane figures and pin order against release 1.1's (`make eco-compare`); `make signoff` runs it last |
| `make eco-test` | lock, design, bench, coverage and mutants of the ECO configuration on the patched sources |

CI (.ci/run) runs `make test`, the lock, design and bench checks of the
ECO configuration on the patched sources, the flow through detailed
placement, sign-off's early check on that database and the floorplan check.
The ECO configuration's coverage and mutants run in `make eco-test` and in
`make signoff`.

The project needs the installed tools of this machine: the `signoff`
command, which is the project's sign-off, OpenROAD-flow-scripts in
`$FLOW_HOME`, the ASAP7 kit, Yosys, OpenROAD, KLayout, Verilator, Icarus
Verilog, SBY with Z3, and Python 3. `build/` is a scratch folder for every
result, and each flow stage runs again only when the content of its inputs
changes.

## Documents

- doc/specification.rst: formats, behaviour, clocks, floorplan, scan and the size of each unit
- doc/interface.rst: ports and registers
- doc/constraints.rst: clocks, budgets and exceptions
- doc/integration.rst: views, clocks, lane interface, pin order, supplies, resets and scan for the integrating level
- doc/design_review.rst: the review findings and what covers them
- doc/link_model.rst: the Murphi models of the link
- doc/verification.rst: reference model, cases, testbench, formal proof and the own checks
- runs/: the run table and its records
