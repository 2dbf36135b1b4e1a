# core_clk
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# fetch_clk
create_clock -name fetch_clk -period 1250 [get_ports fetch_clk]
set_clock_uncertainty -setup 37.5 [get_clocks fetch_clk]
set_clock_uncertainty -hold 10 [get_clocks fetch_clk]

# lane_clk
create_clock -name lane_clk -period 3200 [get_ports lane_clk]
set_clock_uncertainty -setup 96 [get_clocks lane_clk]
set_clock_uncertainty -hold 10 [get_clocks lane_clk]

# ring_clk
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold 10 [get_clocks ring_clk]

# forwarded lane clocks
create_generated_clock -name tx_lclk0 -source [get_ports lane_clk] -divide_by 1 [get_ports {tx_lclk[0]}]
create_generated_clock -name tx_lclk1 -source [get_ports lane_clk] -divide_by 1 [get_ports {tx_lclk[1]}]
create_generated_clock -name tx_lclk2 -source [get_ports lane_clk] -divide_by 1 [get_ports {tx_lclk[2]}]
create_generated_clock -name tx_lclk3 -source [get_ports lane_clk] -divide_by 1 [get_ports {tx_lclk[3]}]

# Lane data and its forwarded clock leave on the same lane_clk edge, so the period's jitter is common
# to both. Only 10 ps is kept for setup and hold, because 3% of the period would close the window.
set_clock_uncertainty -setup 10 [get_clocks {tx_lclk0 tx_lclk1 tx_lclk2 tx_lclk3}]
set_clock_uncertainty -hold 10 [get_clocks {tx_lclk0 tx_lclk1 tx_lclk2 tx_lclk3}]

# functional mode: every clock mux selects its own clock and the slice clock gates follow their enables
set_case_analysis 0 [get_ports scan_mode]
# functional mode: scan enable low
set_case_analysis 0 [get_ports scan_en]
# scan_clk is stopped in functional mode
set_case_analysis 0 [get_ports scan_clk]
# The chain inputs reach only SI pins, which scan_en deselects, so they are held still in this mode.
set_case_analysis 0 [get_ports {scan_in[*]}]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# derates
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_256x32}]

source /opt/signoff/sdc.tcl

# west, AXI4-Stream on fetch_clk
set axis_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tuser}]
set_input_delay {*}[at_mean_arrival fetch_clk] -max 550 $axis_inputs
set_input_delay {*}[at_mean_arrival fetch_clk] -min 0 $axis_inputs
set_output_delay {*}[at_mean_arrival fetch_clk] -max 500 [get_ports s_axis_tready]
set_output_delay {*}[at_mean_arrival fetch_clk] -min 0 [get_ports s_axis_tready]

# west, scan chain outputs
# They are not read in functional mode. Half a core_clk period keeps their wires bounded, and a
# chain that ends in another domain is bounded by that domain's crossing limit below.
set_output_delay {*}[at_mean_arrival core_clk] -max 500 [get_ports {scan_out[*]}]
set_output_delay {*}[at_mean_arrival core_clk] -min 0 [get_ports {scan_out[*]}]

# north, register ring on ring_clk
set ring_inputs [get_ports {ring_in_data[*] ring_in_valid}]
set ring_outputs [get_ports {ring_out_data[*] ring_out_valid}]
set_input_delay {*}[at_mean_arrival ring_clk] -max 4000 $ring_inputs
set_input_delay {*}[at_mean_arrival ring_clk] -min 0 $ring_inputs
set_output_delay {*}[at_mean_arrival ring_clk] -max 4000 $ring_outputs
set_output_delay {*}[at_mean_arrival ring_clk] -min 0 $ring_outputs

# east, PHY ready on lane_clk
set_input_delay {*}[at_mean_arrival lane_clk] -max 1500 [get_ports {tx_rdy[*]}]
set_input_delay {*}[at_mean_arrival lane_clk] -min 0 [get_ports {tx_rdy[*]}]

# east, lane outputs within 50 ps of their forwarded clock at the pins
set_output_delay -clock tx_lclk0 -max -50 [get_ports {tx_d0[*] tx_v[0]}]
set_output_delay -clock tx_lclk0 -min 50 [get_ports {tx_d0[*] tx_v[0]}]
set_output_delay -clock tx_lclk1 -max -50 [get_ports {tx_d1[*] tx_v[1]}]
set_output_delay -clock tx_lclk1 -min 50 [get_ports {tx_d1[*] tx_v[1]}]
set_output_delay -clock tx_lclk2 -max -50 [get_ports {tx_d2[*] tx_v[2]}]
set_output_delay -clock tx_lclk2 -min 50 [get_ports {tx_d2[*] tx_v[2]}]
set_output_delay -clock tx_lclk3 -max -50 [get_ports {tx_d3[*] tx_v[3]}]
set_output_delay -clock tx_lclk3 -min 50 [get_ports {tx_d3[*] tx_v[3]}]

# Lane 0 data and clock leave on one lane_clk edge and are compared on that same edge at the pins.
set_multicycle_path -setup 0 -to [get_ports {tx_d0[*] tx_v[0]}]
# lane 0 hold is checked on the launching edge too
set_multicycle_path -hold -1 -to [get_ports {tx_d0[*] tx_v[0]}]
# Lane 1 data and clock leave on one lane_clk edge and are compared on that same edge at the pins.
set_multicycle_path -setup 0 -to [get_ports {tx_d1[*] tx_v[1]}]
# lane 1 hold is checked on the launching edge too
set_multicycle_path -hold -1 -to [get_ports {tx_d1[*] tx_v[1]}]
# Lane 2 data and clock leave on one lane_clk edge and are compared on that same edge at the pins.
set_multicycle_path -setup 0 -to [get_ports {tx_d2[*] tx_v[2]}]
# lane 2 hold is checked on the launching edge too
set_multicycle_path -hold -1 -to [get_ports {tx_d2[*] tx_v[2]}]
# Lane 3 data and clock leave on one lane_clk edge and are compared on that same edge at the pins.
set_multicycle_path -setup 0 -to [get_ports {tx_d3[*] tx_v[3]}]
# lane 3 hold is checked on the launching edge too
set_multicycle_path -hold -1 -to [get_ports {tx_d3[*] tx_v[3]}]

# Every path between fetch_clk and core_clk ends on a two-flop synchronizer or on FIFO words that
# a synchronized Gray pointer qualifies. Bound it to one core_clk period so that pointer bits keep
# their order.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks fetch_clk] -to [get_clocks core_clk]
# fetch_clk and core_clk are asynchronous, so a hold check between them has no meaning
set_false_path -hold -from [get_clocks fetch_clk] -to [get_clocks core_clk]
# Read pointer and reset handshake back to the fetch side, synchronized there, bounded like the forward path.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fetch_clk]
# core_clk and fetch_clk are asynchronous, so a hold check between them has no meaning
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fetch_clk]

# Link FIFO write pointer and words into the lane side, synchronized or qualified by the pointer there.
# Bound to one core_clk period, the shorter of the two.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks lane_clk]
# core_clk and lane_clk are asynchronous, so a hold check between them has no meaning
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks lane_clk]
# Link FIFO read pointer and reset handshake back to the core side, synchronized there.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks lane_clk] -to [get_clocks core_clk]
# lane_clk and core_clk are asynchronous, so a hold check between them has no meaning
set_false_path -hold -from [get_clocks lane_clk] -to [get_clocks core_clk]

# Snapshot words and the grant into the core side. The grant is synchronized and the words are held
# until it arrives. Bound to one core_clk period.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# ring_clk and core_clk are asynchronous, so a hold check between them has no meaning
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Copy request and status back to the ring side, synchronized there, bounded like the forward path.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# core_clk and ring_clk are asynchronous, so a hold check between them has no meaning
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# resets, asynchronous at the pins
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_input_delay -clock fetch_clk 0 [get_ports fetch_rst_n]
set_input_delay -clock lane_clk 0 [get_ports lane_rst_n]
set_input_delay -clock ring_clk 0 [get_ports ring_rst_n]

# core_rst_n is asynchronous and reaches only the first stage of its synchronizer. The zero input
# delay above only makes the pin a start point, and the wire is bounded to one core_clk period.
set_max_delay 1000 -ignore_clock_latency -from [get_ports core_rst_n]
# core_rst_n changes at any time, so it has no hold relation
set_false_path -hold -from [get_ports core_rst_n]
# fetch_rst_n is asynchronous and reaches only its synchronizer, bounded to one fetch_clk period.
set_max_delay 1250 -ignore_clock_latency -from [get_ports fetch_rst_n]
# fetch_rst_n changes at any time, so it has no hold relation
set_false_path -hold -from [get_ports fetch_rst_n]
# lane_rst_n is asynchronous and reaches only its synchronizer, bounded to one lane_clk period.
set_max_delay 3200 -ignore_clock_latency -from [get_ports lane_rst_n]
# lane_rst_n changes at any time, so it has no hold relation
set_false_path -hold -from [get_ports lane_rst_n]
# ring_rst_n is asynchronous and reaches only its synchronizer, bounded to one ring_clk period.
set_max_delay 10000 -ignore_clock_latency -from [get_ports ring_rst_n]
# ring_rst_n changes at any time, so it has no hold relation
set_false_path -hold -from [get_ports ring_rst_n]

# fetch_clk, lane_clk and ring_clk share no functional path. The chains run through the domains in
# one order, core, ring, fetch and lane, so they hop from ring_clk to fetch_clk and from fetch_clk to
# lane_clk through lockup latches, and such a hop is read only in shift mode, on scan_clk. A lockup
# latch launches on its clock's falling edge, so each pair is bounded to one period of the
# launching clock.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks fetch_clk] -to [get_clocks lane_clk]
# fetch_clk and lane_clk are asynchronous, so a hold check between them has no meaning
set_false_path -hold -from [get_clocks fetch_clk] -to [get_clocks lane_clk]
# scan hops from ring_clk to fetch_clk, bounded to one ring_clk period
set_max_delay 10000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks fetch_clk]
# ring_clk and fetch_clk are asynchronous, so a hold check between them has no meaning
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks fetch_clk]
