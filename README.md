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

![final layout, fill hidden](runs/r03_final.png)

**Status: not signed off.** The block is routed to GDS and the full sign-off has run on it
(`make signoff`, run r03, flow and sign-off configuration of commit 59941fd): 24 checks pass and 5 fail, each listed in signoff/pending with its
figure. Functional timing is met at SS, TT and FF; the misses are hold in
shift mode, gate-enable and clock-pin slew, ports without a buffer, and M4
spacing at the SRAM pin edges. All the project's own checks pass. The design is flat, so the check of
flat timing across a hierarchy does not apply. Figures below are from that
run (runs/signoff.csv, runs/r03_clock_trees_and_route.rst); the SRAM views
are typical only, so paths through the SRAMs rest on an estimate.

## Targets and results

| target | limit | result (r03) | measured by |
|---|---|---|---|
| burst throughput | >= 1,980 pixels per 1,000 core cycles | 1,999 | bench workload run |
| link throughput at 8 bpp | >= 1,200 Mpixel/s | 1,235 | bench workload run |
| setup, func, SS / TT / FF with OCV | slack >= 0 | +7.2 / +20.9 / +26.9 ps | sign-off slack |
| hold, func, SS / TT / FF | slack >= 0 | +14.1 / +8.2 / +5.6 ps | sign-off slack |
| setup, shift | slack >= 0 | +4,252 ps at SS | sign-off slack |
| hold, shift, SS / TT / FF | slack >= 0 | **-85.6 / -74.4 / -69.4 ps** (tx_d, tx_v outputs; scan_in[2] -17.4 ps) | sign-off slack |
| lane data window at the pins, SS and FF | within +-50 ps of tx_lclk | -6.0 to +28.8 ps (SS), -4.3 to +13.1 ps (FF) | lane window script |
| tx_lclk lane-to-lane skew | <= 150 ps | 1.5 ps (SS), 1.0 ps (FF) | clock report |
| lane_clk insertion to launch flops / tx_lclk pins | <= 350 ps | 155.6 / 224.6 ps at SS | clock report |
| core_clk skew, insertion | <= 80 ps, <= 350 ps | 53.0 ps (SS), 40.9 ps (FF), 320.4 ps | clock report |
| fetch_clk skew, insertion | <= 80 ps, <= 350 ps | 36.0 ps (SS), 31.8 ps (FF), 211.6 ps | clock report |
| SLVT share | <= 25% of cells | 2.7% | floorplan check |
| static IR drop | <= 2.5% per rail | 1.14% (8.0 mV) at 70.4 mW | sign-off ir |
| clock-pin slew at TT | <= 60 ps | **89.3 ps** (8 of 10,838 pins) | sign-off clocks |
| slew, capacitance, fanout; a buffer at each port | Liberty's limits | **399 ps on 34 gate-enable pins** (limit 320 ps); **16 ports without a buffer** | sign-off electrical |
| DRC, LVS | clean | **146 M4.S.2 markers, 4 router markers**; LVS clean | sign-off drc, routing, lvs |
| size | about 50,000 placed cells | 88,395 placed (84,353 synthesized) | sign-off placement |

## Closed and open

Closed: the specification with its formats and the review table, the
Murphi models of the link framing, the bit-exact reference model and its
cases, the full RTL (frozen, see the specification's implementation
section), the self-checking testbench (coverage 98.9% of lines and 98.1% of
branches, mutants 96.7% and 100% caught), the constraints of both modes, the
flow from synthesis to GDS with the ECO stage, the clock trees, and the
project's own checks: scan shift through all eight chains of the final
netlist, the four-state reset check, clock skew and insertion, the lane
windows, and the floorplan, SLVT and pin check. Sign-off passes lock,
design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure,
crossings, placement, macros, grid, power, ir, lvs, corners, parasitics,
constrained, sdc, exceptions, goals and faults.

Open, each in signoff/pending with its figure:

- Hold in shift mode: the lane outputs leave about 175 ps before the mean
  scan_clk arrival that their port budget counts from (-85.6 ps at SS), and
  scan_in[2] misses by 17.4 ps at the first flop of chain 2.
- Slew of 399 ps against 320 ps on 34 enable pins of slice 1's split clock
  gates, and clock-pin slew of 89.3 ps against 60 ps at TT on 8 input FIFO
  flops behind one fetch_clk leaf.
- 16 ports (the ring inputs and some AXI control inputs among them) meet
  logic without a buffer, because the flow puts no buffer at its ports.
- 146 M4.S.2 markers of the DRC deck and 4 router markers, all at the pin
  edges of the SRAMs; the router's four sit where two SRAMs are stacked flush.
- The design is about 1.8 times its planned size at placement (88,395
  cells, 7,287 of them hold buffers), with HISTORY_ENTRIES at 8, the bottom
  of its accepted range.
- The bit packer's partial-word flush is a surviving mutant that no input
  can reach, because every frame ends on a whole 64-bit word.
- The func SDC bounds scan hops between fetch_clk, lane_clk and ring_clk
  only for the pairs that the current stitch joins; a different stitch
  needs the list changed. core_clk insertion (320.4 ps) sits 0.4 ps over
  the plan's 320 ps sub-budget for mux and tree, inside the 350 ps limit.
- `make signoff` ran on the existing build with every stage up to date; a
  run from an empty build folder has not been made.
- The hand-off views are written by `make views` (GDS, netlist, abstract
  LEF, Liberty and SPEF per corner, SDC); the abstract LEF keeps every drawn
  obstruction and is about 70 MB.

## Use

| command | what it does |
|---|---|
| `make test` | the project's test command: sign-off's lock, design, bench, coverage and mutants checks |
| `make signoff` | the flow from synthesis to GDS, the hand-off views, the full sign-off and the project's own checks |
| `make cases` | regenerates tests/cases from the reference model |
| `make model` | runs the Murphi models of the link (installs rumur if missing; outside CI) |
| `make flow-place` | synthesis and the flow through placement into build/flow |
| `make early` | sign-off's early check of constraints and taps on the placed database |
| `make check-floorplan` | the floorplan, scan and SLVT check on a database (CHECK_DB; BEFORE_REPAIR=1 leaves the SLVT share to the repaired database) |
| `make flow-cts`, `make clock-report`, `make lane-window` | clock trees and their measurements (CLOCK_DB, SPEF_SS, SPEF_FF) |
| `make flow-final`, `make views` | routing, the ECO stage, fill and GDS, and the hand-off views |
| `make xcheck`, `make scan-shift` | the four-state reset simulation and the scan shift simulation |

CI (.ci/run) runs `make test`, the flow through detailed placement,
sign-off's early check on that database and the floorplan check.

The project needs the installed tools of this machine: the `signoff`
command, which is the project's sign-off, OpenROAD-flow-scripts in
`$FLOW_HOME`, the ASAP7 kit, Yosys, OpenROAD, KLayout, Verilator, Icarus
Verilog and Python 3. `build/` is a scratch folder for every result, and
each flow stage runs again only when the content of its inputs changes.

## Documents

- doc/specification.rst: formats, behaviour, clocks, floorplan and scan
- doc/interface.rst: ports and registers
- doc/constraints.rst: clocks, budgets and exceptions
- doc/design_review.rst: the review findings and what covers them
- doc/link_model.rst: the Murphi models of the link
- doc/verification.rst: reference model, cases, testbench and the own checks
- runs/: the run table and its records
