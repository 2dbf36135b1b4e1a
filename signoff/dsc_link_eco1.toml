include = "signoff/dsc_link_eco1.limits.toml"
design = "eco/design.json"

[files]
synth = "build/eco1/flow/1_synth.v"
odb = "build/eco1/flow/6_final.odb"
gds = "build/eco1/flow/6_final.gds"

# the ECO against the routed release 1.1 database
[frozen]
start = "build/flow/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
layers = ["M8", "M9"]
except = ["u_config_shadow/core_drop$_SDFFE_PP0P_", "u_config_shadow/status_dropped*", "u_config_shadow/u_drop_sync/*", "u_frame_control/drop_pending$_SDFFE_PP0P_"]
reason = "the seven registers that the dropped-frame count adds are new sinks of the core_clk and ring_clk trees"

[[goal]]
figure = "cells_added"
max = 100

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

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
from = ["u_ring.u_commit.committed[28]", "u_lane0.tx_d[7]"]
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

# hand-off views of release 1.2, held to the ones built from the ECO'd layout

[[rebuilt]]
committed = "views/eco1/dsc_link.lef"
built = "build/eco1/flow/views/dsc_link.lef"

[[rebuilt]]
committed = "views/eco1/dsc_link_SS.lib"
built = "build/eco1/flow/views/dsc_link_SS.lib"

[[rebuilt]]
committed = "views/eco1/dsc_link_TT.lib"
built = "build/eco1/flow/views/dsc_link_TT.lib"

[[rebuilt]]
committed = "views/eco1/dsc_link_FF.lib"
built = "build/eco1/flow/views/dsc_link_FF.lib"

# own check of the ECO plan, failing on a damaged copy

[[fault]]
patch = "tests/faults/eco_read_decode.patch"
needs = ["build/flow/6_final.v", "build/eco1/flow/1_synth.v"]
command = "python3 eco/plan.py --frozen build/flow/6_final.v --patched build/eco1/flow/1_synth.v --tcl build/eco1/fault_patch.tcl --report build/eco1/fault_plan.rpt"
says = "new register outputs give its next state under the decode"
