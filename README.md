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

![final layout of run r07, fill hidden](runs/r07_final.png)

**Status: signed off, release 1.0 (commit 270705a). Release 1.1 is in
progress and not signed off.** Run r05 built the block from an empty
build folder with the flow of this repository (synthesis to GDS, the ECO
stage included; the ECO, fill and final stages ran a second time after a
change to the ECO stage, on the same routed database), and `make signoff`
on it gave SIGNOFF PASS (30 checks passed; frozen, antenna, levels and
record not applicable) with an empty pending list, and every one of the
project's own checks passed. `signoff run signoff/dsc_link.toml --release`
on the same layout gave SIGNOFF PASS (31 checks passed, among them the
record check). Release 1.0 is commit 270705a: the files of a558242 with the
figures that the run recorded and its documents. The table below is release
1.0's (runs/signoff.csv, runs/r05_closure.rst), and the next section gives
release 1.1's state. The SRAMs have typical timing views only, so paths
through them, their power and the IR drop rest on estimates.

## Targets and results

| target | limit | result (r05) | measured by |
|---|---|---|---|
| burst throughput | >= 1,980 pixels per 1,000 core cycles | 1,999 | bench workload run |
| link throughput at 8 bpp | >= 1,200 Mpixel/s | 1,235 | bench workload run |
| setup, func, SS / TT / FF with OCV | slack >= 0 | +12.5 / +157.4 / +200.4 ps | sign-off slack |
| hold, func, SS / TT / FF | slack >= 0 | +30.1 / +16.0 / +5.7 ps | sign-off slack |
| lane outputs, func, setup / hold, SS / TT / FF | slack >= 0 | +21.3 / +28.6 / +33.0 ps, +28.4 / +31.2 / +31.5 ps | sign-off slack |
| setup, shift, SS / TT / FF | slack >= 0 | +4,232 / +4,363 / +4,435 ps | sign-off slack |
| hold, shift, SS / TT / FF | slack >= 0 | +48.1 / +26.2 / +10.6 ps | sign-off slack |
| lane data window at the pins, SS and FF, both modes | within +-50 ps of tx_lclk | -11.6 to +18.7 ps (SS), -8.5 to +7.0 ps (FF), the same in both modes | lane window script |
| tx_lclk lane-to-lane skew | <= 150 ps | 0.4 ps (SS), 1.0 ps (FF) | clock report |
| lane_clk insertion to launch flops / tx_lclk pins | <= 350 ps | 153.3 / 230.1 ps at SS | clock report |
| core_clk skew, insertion | <= 80 ps, <= 350 ps | 74.8 ps (SS), 54.4 ps (FF), 343.5 ps | clock report |
| fetch_clk skew, insertion | <= 80 ps, <= 350 ps | 31.8 ps (SS), 26.8 ps (FF), 205.9 ps | clock report |
| clock-pin slew at TT | <= 60 ps | 43.2 ps at register pins (sign-off clocks); 42.9 ps core_clk, 43.2 fetch_clk, 31.8 lane_clk, 28.4 ring_clk, SRAM pins included (clock report) | sign-off clocks, clock report |
| SLVT share | <= 25% of cells | 2.9% | floorplan check |
| static IR drop | <= 2.5% per rail | 1.30% VSS (9.1 mV), 1.27% VDD at 70.4 mW, an estimate | sign-off ir |
| slew, capacitance, fanout; a buffer at each port | Liberty's limits | 0 pins over, worst slew 304.7 ps (SS) against 320 ps; every port buffered | sign-off electrical |
| DRC, LVS, routing | clean | 0 deck markers in the 77 checked windows, 0 router markers, LVS passes | sign-off drc, routing, lvs |
| die area | <= 38,324 um2 | 38,323 um2 (159.84 x 239.76 um) | sign-off goals |
| size | about 50,000 placed cells, corrected to the build | 88,120 placed (84,353 synthesized; 76,322 without buffers and ties) at HISTORY_ENTRIES 8 | flow stage report, sign-off size |

## Release 1.1, in progress

Release 1.1 removes the causes of release 1.0's hold-repair cells and thin
core_clk margin in the flow alone: the RTL, the outline, the locked limits
and the testbench are unchanged. Run r07 built it from an empty build folder
with the flow of commit c48958e, and `make signoff` on it gave SIGNOFF FAIL
(28 checks passed) on one slew pin 1.2 ps over its limit, two planted faults
that the failing own checks below cannot tell apart, and the record of
release 1.0's figures, which release 1.1 changes by design. Of the
project's own checks, the floorplan and scan check (with every scan-hop bound
held to the stitch), the lane windows, the timing models' lane windows, the
hold-cell classes, the four-state reset check and the scan shift through all
eight chains passed; the clock report failed on core_clk skew and the SRAM
clock check on three reorder SRAMs. Each miss stands in signoff/pending with
its cause (runs/r07_release_1_1.rst).

| target | limit | r07 | release 1.0 (r05) | measured by |
|---|---|---|---|---|
| hold-repair cells | at most 3,300 and 243.96 um2 (half of 1.0) | 514, 52.46 um2 (all HB4xp67) | 6,692, 487.92 um2 | hold-cell classes |
| core_clk insertion at SS, SRAM pins counted | <= 320 ps | 311.8 ps | 343.5 ps | clock report |
| core_clk skew at SS, SRAM pins counted | <= 60 ps | 74.0 ps, missed | 74.8 ps | clock report |
| SRAM clock no later than its earliest launching register at FF | <= 0 ps | 9 of 12 met; u_line0 +13.9, u_line2 and u_line3 +3.0 ps | 1 of 12 met, up to +35.0 ps | SRAM clock check (flow extraction) |
| setup, SS with OCV / hold, FF | slack >= 0 | +13.1 ps / +6.0 ps | +12.5 ps / +5.7 ps | sign-off slack |
| lane data window at the pins, SS and FF, both modes | within +-50 ps of tx_lclk | -4.8 to +26.9 ps (SS), -4.0 to +12.5 ps (FF) | -11.6 to +18.7 ps (SS), -8.5 to +7.0 ps (FF) | lane window script |
| tx_lclk spread; lane_clk insertion to flops / pins at SS | <= 150 ps; <= 350 ps | 0.7 ps (SS), 0.4 ps (FF); 148.6 / 217.5 ps | 0.4 / 1.0 ps; 153.3 / 230.1 ps | clock report |
| slew | <= 320 ps | 1 pin at 321.2 ps, missed | 0 pins over, 304.7 ps | sign-off electrical |
| clock-pin slew at TT | <= 60 ps | 49.7 ps (sign-off clocks) | 43.2 ps | sign-off clocks |
| static IR drop | <= 2.5% per rail | 1.22% (8.5 mV) at 70.2 mW, an estimate | 1.30% at 70.4 mW | sign-off ir and power |
| DRC, LVS, routing | clean | 0 deck markers, 0 router markers, LVS passes | the same | sign-off drc, lvs, routing |
| placed cells, cell area, utilization | reported | 81,843, 11,192 um2, 54.9% | 88,123, 11,639 um2, 56.0% | sign-off size |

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
floorplan, SLVT and pin check. The misses of r03 were closed in r04
(runs/r04_closure.rst), and the last ones of r04 (test-enable slew, hold
at FF on SRAM inputs, one SRAM clock-pin slew) in r05 (runs/r05_closure.rst).

Open:

- Release 1.1 (run r07) is not signed off. One pin of the slice gate enable
  tree reads 321.2 ps against 320 ps at SS, because the ECO stage leaves the
  dont_touch tree buffers alone. core_clk skew is 74.0 ps at SS against the
  release's 60 ps: the registers span 44 ps, and three SRAMs that only a net
  high in the tree could clock in time arrive up to 30 ps before them. Three
  reorder SRAMs arrive 3.0 to 13.9 ps after their earliest launching
  register at FF, because their parents were chosen on the placement
  estimate. These are first attempts, listed in signoff/pending.
- The scan_clk delay cells before the smaller trees' muxes overshoot the
  core_clk tree by 11 to 25 ps at FF, and the shift hold stage adds 260
  cells for it. The net above the test-enable tree is not repaired once
  the tree is built.
- Size: 84,353 synthesized and 81,843 placed cells in r07 (88,120 in
  release 1.0) with HISTORY_ENTRIES at 8, the bottom of its range. The
  planned 50,000 cells were an estimate, and the specification gives the
  size of each unit with its reason.
- The timing models give each lane a window 10 to 11 ps narrower on each
  side at SS (5 to 6.5 ps at FF) than the block's own lane skew in release
  1.0, close to the 5% derate that the model writer sets aside; the 50 ps
  window is judged on the lane skew (doc/integration.rst).
- The abstract LEF has not been tried in a top-level router, and each
  timing model carries late arcs only, so hold at the integrating level is
  checked with the FF model.
- The DRC deck ran on a subset of the die's windows, by sign-off's own rule.
- doc/integration.rst still quotes release 1.0's figures (run r05).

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

CI (.ci/run) runs `make test`, the flow through detailed placement,
sign-off's early check on that database and the floorplan check.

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
