include = "signoff/dsc_link.limits.toml"

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

# modes

[[mode]]
name = "func"
sdc = ["constraints/dsc_link_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dsc_link_shift.sdc"]

# memories

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

# scan

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into eight chains after placement"

# lockup latches

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "DLLx1 lockup latches where a scan chain passes from one clock tree to another"

# scan chain outputs

[[crossing]]
scheme = "other"
from = ["u_input_fifo.entries[5][1]", "u_lane0.tx_v"]
to = ["scan_out"]
reason = "last flops of scan chains that end outside core_clk; scan_out is read only in shift mode, where every register runs on scan_clk, and the functional output budget on core_clk only bounds the wire"

# input FIFO, fetch_clk to core_clk

[[crossing]]
scheme = "synchroniser"
from = ["u_input_fifo.write_gray", "u_input_fifo.write_binary[3]"]
reason = "Gray-coded input FIFO write pointer, whose top bit equals the binary count's, so synthesis keeps one flop for both"

[[crossing]]
scheme = "synchroniser"
from = ["u_input_fifo.read_gray"]
reason = "Gray-coded input FIFO read pointer back to the fetch side"

[[crossing]]
scheme = "qualified"
from = ["u_input_fifo.entries"]
reason = "input FIFO words, written before the write pointer moves and read only below the synchronized write pointer"

# link FIFO, core_clk to lane_clk

[[crossing]]
scheme = "synchroniser"
from = ["u_link.u_link_fifo.write_gray", "u_link.u_link_fifo.write_binary[4]", "u_link.u_link_fifo.read_gray", "u_link.u_link_fifo.read_binary[4]"]
reason = "Gray-coded link FIFO write and read pointers, whose top bits equal the binary counts'"

[[crossing]]
scheme = "qualified"
from = ["u_link.u_link_fifo.entries"]
reason = "link FIFO words, read by the lane side only below the synchronized write pointer"

# reset handshakes between the FIFO sides

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset_sync.reset_held", "u_fetch_reset_sync.reset_held", "u_input_fifo.core_ack_delay[2]", "u_input_fifo.fetch_ack_delay[2]", "u_link.u_link_fifo.flushing"]
reason = "a side's reset and its acknowledgement, level signals held until the other side has answered"

# configuration snapshot, ring_clk to core_clk

[[crossing]]
scheme = "synchroniser"
from = ["u_config_shadow.ring_state"]
reason = "ring side of the copy handshake, stepping one bit at a time"

[[crossing]]
scheme = "qualified"
from = ["u_config_shadow.cfg_snapshot"]
reason = "configuration snapshot, frozen while the ring side grants the lock, and copied only when the synchronized ring state shows the grant"

# drop bit of the copy handshake, core_clk to ring_clk

[[crossing]]
scheme = "synchroniser"
from = ["u_config_shadow.core_drop"]
reason = "drop bit of the copy handshake, loaded with the LOCKED core state and held until the ring side has counted the frame start, at least four ring_clk edges after it was loaded"

# copy handshake and status, core_clk to ring_clk

[[crossing]]
scheme = "synchroniser"
from = ["u_config_shadow.core_state"]
reason = "core side of the copy handshake, stepping one bit at a time, from which the ring side counts frames and sets STATUS"

# resets in functional mode

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "asynchronous core reset pin, synchronized by two flops on core_clk"

[[crossing]]
scheme = "reset"
from = ["fetch_rst_n"]
modes = ["func"]
reason = "asynchronous fetch reset pin, synchronized by two flops on fetch_clk"

[[crossing]]
scheme = "reset"
from = ["lane_rst_n"]
modes = ["func"]
reason = "asynchronous lane reset pin, synchronized by two flops on lane_clk"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
modes = ["func"]
reason = "asynchronous ring reset pin, synchronized by two flops on ring_clk"

# scan chain outputs in functional mode: nothing outside reads them, and half a core_clk period
# of output budget only bounds their wires
[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.5]

# committed hand-off views, held to the ones that make views builds from the final database

[[rebuilt]]
committed = "views/dsc_link.lef"
built = "build/flow/views/dsc_link.lef"

[[rebuilt]]
committed = "views/dsc_link_SS.lib"
built = "build/flow/views/dsc_link_SS.lib"

[[rebuilt]]
committed = "views/dsc_link_TT.lib"
built = "build/flow/views/dsc_link_TT.lib"

[[rebuilt]]
committed = "views/dsc_link_FF.lib"
built = "build/flow/views/dsc_link_FF.lib"

# own checks, each failing on a damaged copy

[[fault]]
name = "keepout_cell"
build = "openroad -no_init -exit tests/faults/keepout_cell.tcl"
needs = ["build/flow/3_place.odb"]
command = "make check-floorplan"
says = "keep-out free of cells u_lane3/u_forward_driver"

[[fault]]
name = "slvt_slice"
build = "openroad -no_init -exit tests/faults/slvt_slice.tcl"
needs = ["build/flow/3_place.odb"]
command = "make check-floorplan"
says = "FAIL  SLVT"

[[fault]]
name = "fetch_leaf_detour"
build = "CLOCK_DB=build/flow/6_final.odb openroad -no_init -exit tests/faults/fetch_leaf_detour.tcl"
needs = ["build/flow/6_final.odb", "build/flow/5_3_eco.spef"]
command = "SPEF_SS=build/flow/5_3_eco.spef SPEF_TT=build/flow/5_3_eco.spef SPEF_FF=build/flow/5_3_eco.spef make clock-report CLOCK_DB=build/flow/6_final.odb"
says = "FAIL fetch_clk_skew at SS"

[[fault]]
name = "slow_lane_clock"
build = "CLOCK_DB=build/flow/6_final.odb openroad -no_init -exit tests/faults/slow_lane_clock.tcl"
needs = ["build/flow/6_final.odb", "build/flow/5_3_eco.spef"]
command = "SPEF_SS=build/flow/5_3_eco.spef SPEF_FF=build/flow/5_3_eco.spef make lane-window CLOCK_DB=build/flow/6_final.odb"
says = "FAIL lane 2 at SS"

[[fault]]
name = "drop_lane_clock_arc"
build = "tests/faults/drop_lane_clock_arc.sh"
needs = ["views/dsc_link_SS.lib"]
command = "python3 scripts/liberty_window.py --views views"
says = "FAIL lane 2 at SS"

[[fault]]
name = "lane_mode_reset"
patch = "tests/faults/lane_mode_reset.patch"
build = "make flow-synth"
needs = ["build/flow/1_synth.v"]
command = "make xcheck"
says = "XCHECK FAIL tx_v"

[[fault]]
name = "cut_scan_chain"
build = "tests/faults/cut_scan_chain.sh"
needs = ["build/flow/6_final.v"]
command = "scripts/scan_shift.sh --netlist build/flow/6_final.v --build build/scan_shift"
says = "FAIL chain"

[[fault]]
name = "hold_output_cut"
build = "HOLD_DB=build/flow/6_final.odb openroad -no_init -exit tests/faults/hold_output_cut.tcl"
needs = ["build/flow/6_final.odb"]
command = "make hold-classes HOLD_DB=build/flow/6_final.odb"
says = "has no output net"

[[fault]]
name = "slow_sram_leaf"
build = "CLOCK_DB=build/flow/6_final.odb openroad -no_init -exit tests/faults/slow_sram_leaf.tcl"
needs = ["build/flow/6_final.odb", "build/flow/5_3_eco.spef"]
command = "SPEF_SS=build/flow/5_3_eco.spef SPEF_FF=build/flow/5_3_eco.spef make sram-clock CLOCK_DB=build/flow/6_final.odb"
says = "FAIL u_slice0/u_rate_buffer/u_ram clock pin arrives"
