# inputs and outputs
set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
set netlist_file $flow_dir/1_synth.v
set sdc_file [expr {[info exists ::env(FLOW_SDC)] ? $::env(FLOW_SDC) : "constraints/dsc_link_flow.sdc"}]
set report_dir $flow_dir/reports
file mkdir $report_dir

# floorplan
# The outline was taken from the synthesized area (10,213 um2 of cells and 9,129 um2 of SRAM at 52%)
# and is frozen here as {width height}; FLOW_OUTLINE overrides it for a trial.
set outline_frozen [expr {[info exists ::env(FLOW_OUTLINE)] ? $::env(FLOW_OUTLINE) : {159.840 239.760}}]
set utilization 0.52
set aspect_ratio 1.5
set core_margin 1.08
set site_name asap7sc7p5t
set reference_outline {141.0 212.0}
set keepout_size 35.0
set keepout_layers {M1 M2 M3 M4 M5 M6 M7}

# macros, in reference coordinates of the floorplan table
set macro_halo 1.0
set reorder_origin {24.0 22.0}
set reorder_channel 14.0
set slice_x 72.5
set slice_boundary_y 120.0
set line_channel 10.0
set rate_buffer_east 123.0
set rate_buffer_gap 1.0
# A first-row pin lies 0.048 um inside its SRAM edge, and M4 keeps 0.072 um from the wide obstruction
# of the SRAM below or above it, so stacked SRAMs stand one M4 pitch apart.
set sram_stack_gap 0.048

# pins
set west_pitch 0.768
set east_lane_span {40.0 118.0}
set east_pitch 1.152
set north_pitch 1.536
set scan_pin_start 4.0
set pin_depth 0.24

# taps and power grid
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set rail_pitch 0.54
set strap_pitch 5.4
set mesh_pitch 21.6
set mesh_width 1.6

# regions, in reference coordinates, and the cells that each one holds
set slice_west 72.0
set link_strip {129.0 38.0 141.0 142.0}
set fence_type EXCLUSIVE
set fence_members {slice0 {u_slice0/*} slice1 {u_slice1/*} link {u_link/* u_lane[0-9]/*}}

# routing layers for signals; M8 and M9 carry the supply mesh only
set signal_layers {M2 M7}

# placement
set place_density 0.62
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* SDF* ICG*}
# The library's delay cells, barred with every other xp size above, serve the hold repairs alone.
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# repair: SLVT share at most 25% of cells, swapped to LVT above these setup slacks (ps)
set slvt_cells {*_ASAP7_75t_SL}
set vt_swap_slacks {200 100}

# clock leaves of the SRAMs, smallest first; the largest one's site is reserved beside each clock pin
set sram_leaf_sizes {
  BUF {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
  ICG {ICGx2_ASAP7_75t_SL ICGx3_ASAP7_75t_SL ICGx4_ASAP7_75t_SL ICGx5_ASAP7_75t_SL ICGx6p67DC_ASAP7_75t_SL ICGx8DC_ASAP7_75t_SL}
}

# scan
set scan_chains 8
set lockup_latch DLLx1_ASAP7_75t_R
# Chains stitched by clock leaf run through the domains in this order. Its crossings are core_clk to
# ring_clk, a functional one, and ring_clk to fetch_clk and fetch_clk to lane_clk, the two scan-only
# pairs that the functional constraints bound.
set scan_domain_order {core ring fetch lane}
