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

![placed layout](runs/r02_placed.png)

**Status: not signed off.** The design is placed and meets setup at SS
with ideal clocks. The clock-tree, routing, GDS and view stages are written
but have not yet run on this placement, and the full sign-off has not run.
The bench figures come from `make test` at commit c655cd5, the placement
figures from run r02 (runs/r02_placement_met.rst) on the same commit.

## Targets and results

| target | limit | result | from |
|---|---|---|---|
| burst throughput | >= 1,980 pixels per 1,000 core cycles | 1,999 | bench workload run |
| link throughput at 8 bpp | >= 1,200 Mpixel/s | 1,235 | bench workload run |
| setup, func, SS with OCV | slack >= 0 | +0.1 ps placed, ideal clocks (core_clk +2.7 ps) | r02 |
| hold, func and shift, SS and FF; setup in shift | slack >= 0 | not measured (no clock tree) | |
| placed timing within 5% of each period | core_clk WNS >= -50 ps | +2.7 ps | r02 |
| lane data window at the pins, SS and FF | within +-50 ps of tx_lclk | not measured on this placement | |
| tx_lclk lane-to-lane skew | <= 150 ps | not measured on this placement | |
| lane_clk insertion to launch flops and tx_lclk pins | <= 350 ps | not measured on this placement | |
| core_clk and fetch_clk skew, insertion | <= 80 ps, <= 350 ps | not measured on this placement | |
| SLVT share | <= 25% of cells | 1.7% (placed, before the lane branch) | r02 |
| static IR drop | <= 2.5% per rail | not measured | |
| size | about 50,000 placed cells | 79,929 placed, before clock tree and hold buffers | r02 |

## Closed and open

Closed: the specification with its formats and the review table, the
Murphi models of the link framing, the bit-exact Python reference model and
its cases, the full RTL, the self-checking testbench (eleven runs, every one
passing), coverage and mutants, the constraints of both modes, the flow
through placement with the floorplan check, sign-off's early check on the
placed database, and the four-state reset check of the synthesized netlist.

Open:

- Clock trees, routing, GDS, the hand-off views and the full sign-off. Their
  stages and the clock and lane-window scripts are written; a trial of the
  tree stages on an earlier placement gave 420 ps of core_clk insertion and
  107 ps of skew at SS, over the 350 ps and 80 ps limits.
- The design is about 1.6 times its planned size at placement, with
  HISTORY_ENTRIES at 8, the bottom of its accepted range.
- The bit packer's partial-word flush is a surviving mutant that no input
  can reach, because every frame ends on a whole 64-bit word.
- In func mode the SDFH scan input keeps its unconditional setup and hold
  arcs, so sign-off times scan hops between functional clock trees; the
  func SDC has no treatment of them yet.
- The design is flat, so the check of flat timing across a hierarchy does
  not apply.

## Use

| command | what it does |
|---|---|
| `make test` | the project's test command: sign-off's lock, design, bench, coverage and mutants checks |
| `make cases` | regenerates tests/cases from the reference model |
| `make model` | runs the Murphi models of the link (installs rumur if missing; outside CI) |
| `make flow-place` | synthesis and the flow through placement into build/flow |
| `make early` | sign-off's early check of constraints and taps on the placed database |
| `make check-floorplan` | the floorplan and scan check on the placed database |
| `make xcheck` | the four-state reset simulation of the synthesized netlist |
| `make flow-cts`, `make clock-report`, `make lane-window` | clock trees and their measurements |
| `make flow-final`, `make views` | routing to GDS and the hand-off views |

CI (.ci/run) runs `make test`, the flow through detailed placement,
sign-off's early check on that database and the floorplan check, in about 30
minutes on 8 threads.

The project needs the installed tools of this machine: the `signoff`
command, which is the project's sign-off, OpenROAD-flow-scripts in
`$FLOW_HOME`, the ASAP7 kit, Yosys, OpenROAD, Verilator, Icarus Verilog and
Python 3. `build/` is a scratch folder for every result.

## Documents

- doc/specification.rst: formats, behaviour, clocks, floorplan and scan
- doc/interface.rst: ports and registers
- doc/constraints.rst: clocks, budgets and exceptions
- doc/design_review.rst: the review findings and what covers them
- doc/link_model.rst: the Murphi models of the link
- doc/verification.rst: reference model, cases and testbench
- runs/: the run table and its records
