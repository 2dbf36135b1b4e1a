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

![final layout of run r10, fill hidden](runs/r10_final.png)

**Status: not signed off.** Release 1.2 adds a dropped-frame count to
STATUS and corrects three faults of release 1.1 (below). Run r10 laid it
out in full, and make signoff on its final database (commit 040d201) ended
in SIGNOFF FAIL on two checks, with every other check of the command and
every own check passed:

- electrical: 43 pins over the 320 ps slew limit at SS (44 at FF, worst
  353.1 ps), 42 of them loads of one 112-load net in slice 1's line buffer
  (u_slice1/u_line_buffer/net7376, 344.3 ps at SS) and one the scan_out[2]
  port buffer (326.0 ps). It stands in signoff/pending.
- crossings: the sign-off configuration still named the scan chain ends
  of release 1.1. With the ends of release 1.2's stitch (commit e66e0ae)
  the crossings check passed on the same layout (17 of 17 items).

Release 1.1 (commit 36fe4d9, run r08), which keeps the three faults, is no
longer offered, and its figures stand beside r10's below for comparison.

## Targets and results

Release 1.2, run r10 (make signoff at 040d201, runs/r10_release_1_2.rst),
against release 1.1, run r08.

| target | limit | r10 | release 1.1 (r08) | measured by |
|---|---|---|---|---|
| burst throughput | >= 1,980 pixels per 1,000 core cycles | 1,999 | 1,999 | bench workload run |
| link throughput at 8 bpp | >= 1,200 Mpixel/s | 1,235 | 1,235 | bench workload run |
| setup, func, SS / TT / FF with OCV | slack >= 0 | +11.4 / +249.3 / +323.7 ps | +20.4 / +250.8 / +329.3 ps | sign-off slack |
| hold, func, SS / TT / FF | slack >= 0 | +35.8 / +17.6 / +7.8 ps | +37.0 / +20.2 / +7.5 ps | sign-off slack |
| lane outputs, func, setup / hold, SS / TT / FF | slack >= 0 | +21.8 / +29.0 / +33.4 ps, +27.4 / +30.4 / +30.9 ps | +12.9 / +21.9 / +27.3 ps, +34.8 / +36.0 / +35.7 ps | sign-off slack |
| setup, shift, SS / TT / FF | slack >= 0 | +4,389 / +4,474 / +4,524 ps | +4,389 / +4,476 / +4,526 ps | sign-off slack |
| hold, shift, SS / TT / FF | slack >= 0 | +35.8 / +17.6 / +7.8 ps, the same endpoints as func | +37.0 / +20.2 / +7.5 ps | sign-off slack |
| lane data window at the pins, SS and FF, both modes | within +-50 ps of tx_lclk | -12.6 to +18.2 ps (SS), -9.1 to +6.6 ps (FF), the same in both modes | -5.2 to +27.1 ps (SS), -4.3 to +12.7 ps (FF) | lane window script |
| tx_lclk lane-to-lane skew | <= 150 ps | 1.7 ps (SS), 1.4 ps (FF) | 0.4 ps (SS), 0.6 ps (FF) | clock report |
| lane_clk insertion to launch flops / tx_lclk pins | <= 350 ps | 155.6 / 232.8 ps at SS | 148.3 / 217.3 ps at SS | clock report |
| core_clk skew, insertion, SRAM pins counted | <= 60 ps, <= 320 ps at SS (release 1.1; the specification's 80 and 350 ps) | 56.6 ps (SS), 45.3 ps (FF), 310.8 ps | 57.5 ps (SS), 41.3 ps (FF), 308.5 ps | clock report |
| SRAM clock no later than its earliest launching register at FF | <= 0 ps | 12 of 12, -4.9 to -25.5 ps | 12 of 12, -6.9 to -24.7 ps | SRAM clock check |
| hold-repair cells | at most 3,300 and 243.96 um2 (half of 1.0) | 352, 35.93 um2 | 365, 37.25 um2 | hold-cell classes |
| fetch_clk skew, insertion | <= 80 ps, <= 350 ps | 15.9 ps (SS), 193.3 ps | 23.9 ps (SS), 205.6 ps | clock report |
| clock-pin slew at TT | <= 60 ps | 50.0 ps at register pins (sign-off clocks); 50.0 ps core_clk, 43.4 fetch_clk, 31.9 lane_clk, 33.9 ring_clk, SRAM pins included (clock report) | 48.2 ps | sign-off clocks, clock report |
| SLVT share | <= 25% of cells | 3.2% | 3.1% | floorplan check |
| static IR drop | <= 2.5% per rail | 1.03% VDD (7.2 mV), 0.97% VSS at 70.3 mW, an estimate | 1.16% VSS, 1.12% VDD at 70.2 mW | sign-off ir |
| slew, capacitance, fanout; a buffer at each port | Liberty's limits | **missed**: 43 pins over the slew limit at SS, 41 at TT, 44 at FF, worst 353.1 ps (FF) against 320 ps; capacitance 0 pins over; every port buffered | 0 pins over, worst slew 301.9 ps (FF) | sign-off electrical |
| DRC, LVS, routing | clean | 0 deck markers in the 77 checked windows, 0 router markers, LVS passes | the same | sign-off drc, routing, lvs |
| die area | <= 38,324 um2 | 38,323 um2 (159.84 x 239.76 um) | the same | sign-off goals |
| size | about 50,000 placed cells, corrected to the build | 81,831 placed (84,539 synthesized; 76,438 without buffers and ties) at HISTORY_ENTRIES 8 | 81,685 placed (84,353 synthesized) | flow stage report, sign-off size |
| cell area, utilization, power at the workload | reported | 11,237 um2, 55.0%, 70.3 mW | 11,177 um2, 54.8%, 70.2 mW | sign-off placement and power |

## Release 1.2

Release 1.2 adds DROPPED to STATUS (bits 3:1, frames dropped as incomplete,
modulo 8) and corrects three faults of release 1.1:

- The frame control now sees a fetch reset. An open frame that still lacks
  blocks takes no more and is dropped by the next frame start, and a frame
  start that lost its first block with the input FIFO takes no block, so the
  next tuser-high block starts a frame of its own.
- The ring node passes every byte on ring_out one cycle after it arrived
  through its own reset, the hop byte unchanged, so the nodes further on keep
  their transaction framing.
- The link packer closes a packet whose header is written in the cycle of a
  frame drop, as an empty packet.

Each correction has a bench scenario that fails on the RTL before it
(doc/verification.rst). The release is laid out in full with release 1.1's
constraints, floorplan, pin order and flow.

## Closed and open

Closed: the specification with its formats, sizes and the review table,
the Murphi models of the link framing, the bit-exact reference model and
its cases, the RTL, the self-checking testbench (coverage 99.0% of lines and
98.3% of branches, mutants 29 of 30 and 20 of 20 caught, make test at
136f638), the formal proof that the bit packer never flushes a partial word,
the constraints of both modes, the flow from synthesis to GDS, the clock
trees, the hand-off views (abstract LEF, Liberty per corner with functional
and shift arcs, SPEF, netlist, GDS, boundary SDCs), and the project's own
checks: scan shift through all eight chains of the final netlist, the
four-state reset check, clock skew, insertion and clock-pin slew, the lane
windows in both modes, the lane windows of the timing models, the floorplan,
SLVT and pin check, the hold-cell classes and the SRAM clock check.

Open:

- Slew (signoff/pending). The ECO stage sizes the drivers of slow nets on
  the wires of the detailed route stage and then routes every signal net
  again (below), so it measures wires that the final route replaces. The
  112-load net u_slice1/u_line_buffer/net7376 (driver BUFx10) read 282.3 ps
  at SS on the detailed route's wires and 344.3 ps on the final ones. The
  stage also measures a net's slew at its cell inputs only, so the net from
  the scan_out[2] port buffer to its pin (326.8 ps on the detailed route's
  wires, 326.0 ps on the final ones) was never a candidate. The fix is a
  slew pass on the final wires that also reads output-port nets, with an
  incremental route of the resized drivers, and it has not run.
- The ECO stage's incremental route stopped on a router error (DRT-1231)
  on r10's layout, so the stage now routes every signal net again (73
  minutes at 31 GB). Its hold repair therefore ran on the wires of the
  detailed route stage. Sign-off's hold check on the final wires passed.
- make signoff has not given SIGNOFF PASS on release 1.2, so the release
  bars (signoff run --release) have not run. The crossings check passed on
  its own after the configuration change, not in a full run.
- Each sign-off figure above comes from one run. r08 and r09, two runs of
  release 1.1 from empty build folders with the same flow inputs, did not
  route wire for wire alike (their timing models differ by about 1 ps in 340
  to 505 entries), so a repeat of r10 from an empty build folder may fail
  the rebuilt check against the committed views by that much. r10's views
  were built and committed from r10's own build folder, and no repeat from
  an empty build folder has been run for release 1.2.
- The clock tree stage took 3.1 hours of r10's flow, most of it in the step
  that tries each SRAM clock leaf on every parent net with an estimate after
  each trial.
- The functional ECO in eco/ is kept but no longer built or checked. Its
  make targets run at commit cca02ad, on release 1.1's sources.
- The bench cannot produce a metastable synchronizer, so the torn count of
  review finding E2 rests on the crossings check, and clearing core_drop at
  a core reset has no visible effect on the bench. The other weaknesses of
  the new bench scenarios are listed in doc/verification.rst.
- core_clk skew has little room at SS against the release limit of 60 ps.
  In r10 the ECO stage held u_reorder/u_line1 back by giving its clock leaf
  the regular threshold voltage instead of SLVT.
- Size: 84,539 synthesized and 81,831 placed cells in r10 with
  HISTORY_ENTRIES at 8, the bottom of its range. The planned 50,000 cells
  were an estimate, and the specification gives the size of each unit with
  its reason.
- The timing models give each lane a window narrower on each side than the
  block's own lane skew, close to the 5% derate that the model writer sets
  aside; the 50 ps window is judged on the lane skew (doc/integration.rst).
- The abstract LEF has not been tried in a top-level router, and each
  timing model carries late arcs only, so hold at the integrating level is
  checked with the FF model.
- The DRC deck ran on a subset of the die's windows, by sign-off's own rule.
- The SRAMs have typical timing views only, so paths through them, their
  power and the IR drop rest on estimates.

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

The functional ECO in eco/ (its patches, plan and stage scripts, and
signoff/dsc_link_eco1.toml) added the dropped-frame count to release 1.1's
routed database. Release 1.2 is laid out in full instead, so make and CI no
longer run it. Its make targets (`make eco-src` to `make eco-signoff`) run at
commit cca02ad.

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
