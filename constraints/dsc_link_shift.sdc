# scan_clk
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# The lane clock mux carries scan_clk in shift, so each forwarded clock is generated from the mux
# output with scan_clk as master.
create_generated_clock -name tx_lclk0 -source [get_pins u_lane_clock_mux/u_mux/Y] -master_clock scan_clk -divide_by 1 [get_ports {tx_lclk[0]}]
# forwarded clock of lane 1, from the lane clock mux output
create_generated_clock -name tx_lclk1 -source [get_pins u_lane_clock_mux/u_mux/Y] -master_clock scan_clk -divide_by 1 [get_ports {tx_lclk[1]}]
# forwarded clock of lane 2, from the lane clock mux output
create_generated_clock -name tx_lclk2 -source [get_pins u_lane_clock_mux/u_mux/Y] -master_clock scan_clk -divide_by 1 [get_ports {tx_lclk[2]}]
# forwarded clock of lane 3, from the lane clock mux output
create_generated_clock -name tx_lclk3 -source [get_pins u_lane_clock_mux/u_mux/Y] -master_clock scan_clk -divide_by 1 [get_ports {tx_lclk[3]}]

# Lane data and its forwarded clock leave on the same scan_clk edge through the lane mux, so the
# period's jitter is common to both. Only 10 ps is kept for setup and hold, as in functional mode.
set_clock_uncertainty -setup 10 [get_clocks {tx_lclk0 tx_lclk1 tx_lclk2 tx_lclk3}]
set_clock_uncertainty -hold 10 [get_clocks {tx_lclk0 tx_lclk1 tx_lclk2 tx_lclk3}]

# shift mode: every clock mux selects scan_clk and the slice clock gates are held open
set_case_analysis 1 [get_ports scan_mode]
# shift mode: scan flops take SI
set_case_analysis 1 [get_ports scan_en]
# the functional clocks are stopped while the chains shift
set_case_analysis 0 [get_ports {core_clk fetch_clk lane_clk ring_clk}]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# derates
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_256x32}]

source /opt/signoff/sdc.tcl

# scan ports
set_input_delay {*}[at_mean_arrival scan_clk] -max 4000 [get_ports {scan_in[*]}]
set_input_delay {*}[at_mean_arrival scan_clk] -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}[at_mean_arrival scan_clk] -max 4000 [get_ports {scan_out[*]}]
set_output_delay {*}[at_mean_arrival scan_clk] -min 0 [get_ports {scan_out[*]}]

# functional ports, sampled and driven by the tester on scan_clk
set functional_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tuser ring_in_data[*] ring_in_valid tx_rdy[*]}]
set functional_outputs [get_ports {s_axis_tready ring_out_data[*] ring_out_valid}]
set_input_delay {*}[at_mean_arrival scan_clk] -max 4000 $functional_inputs
set_input_delay {*}[at_mean_arrival scan_clk] -min 0 $functional_inputs
set_output_delay {*}[at_mean_arrival scan_clk] -max 4000 $functional_outputs
set_output_delay {*}[at_mean_arrival scan_clk] -min 0 $functional_outputs

# east, lane outputs within 50 ps of their forwarded clock at the pins, as in functional mode
set_output_delay -clock tx_lclk0 -max -50 [get_ports {tx_d0[*] tx_v[0]}]
set_output_delay -clock tx_lclk0 -min 50 [get_ports {tx_d0[*] tx_v[0]}]
set_output_delay -clock tx_lclk1 -max -50 [get_ports {tx_d1[*] tx_v[1]}]
set_output_delay -clock tx_lclk1 -min 50 [get_ports {tx_d1[*] tx_v[1]}]
set_output_delay -clock tx_lclk2 -max -50 [get_ports {tx_d2[*] tx_v[2]}]
set_output_delay -clock tx_lclk2 -min 50 [get_ports {tx_d2[*] tx_v[2]}]
set_output_delay -clock tx_lclk3 -max -50 [get_ports {tx_d3[*] tx_v[3]}]
set_output_delay -clock tx_lclk3 -min 50 [get_ports {tx_d3[*] tx_v[3]}]

# Lane 0 data and clock leave on one scan_clk edge and are compared on that same edge at the pins.
set_multicycle_path -setup 0 -to [get_ports {tx_d0[*] tx_v[0]}]
# lane 0 hold is checked on the launching edge too
set_multicycle_path -hold -1 -to [get_ports {tx_d0[*] tx_v[0]}]
# Lane 1 data and clock leave on one scan_clk edge and are compared on that same edge at the pins.
set_multicycle_path -setup 0 -to [get_ports {tx_d1[*] tx_v[1]}]
# lane 1 hold is checked on the launching edge too
set_multicycle_path -hold -1 -to [get_ports {tx_d1[*] tx_v[1]}]
# Lane 2 data and clock leave on one scan_clk edge and are compared on that same edge at the pins.
set_multicycle_path -setup 0 -to [get_ports {tx_d2[*] tx_v[2]}]
# lane 2 hold is checked on the launching edge too
set_multicycle_path -hold -1 -to [get_ports {tx_d2[*] tx_v[2]}]
# Lane 3 data and clock leave on one scan_clk edge and are compared on that same edge at the pins.
set_multicycle_path -setup 0 -to [get_ports {tx_d3[*] tx_v[3]}]
# lane 3 hold is checked on the launching edge too
set_multicycle_path -hold -1 -to [get_ports {tx_d3[*] tx_v[3]}]

# resets, asynchronous at the pins
set_input_delay -clock scan_clk 0 [get_ports {core_rst_n fetch_rst_n lane_rst_n ring_rst_n}]

# The resets stay asynchronous in shift and reach only the first stage of their synchronizers,
# whose outputs scan_mode holds inactive. The zero input delay above only makes the pins start
# points, and their wires are bounded to one scan_clk period.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {core_rst_n fetch_rst_n lane_rst_n ring_rst_n}]
# the resets change at any time, so they have no hold relation
set_false_path -hold -from [get_ports {core_rst_n fetch_rst_n lane_rst_n ring_rst_n}]
