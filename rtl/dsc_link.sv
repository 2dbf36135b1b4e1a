module dsc_link
  import dsc_pkg::*;
(
  input  logic core_clk,
  input  logic core_rst_n,

  input  logic fetch_clk,
  input  logic fetch_rst_n,
  input  logic [127:0] s_axis_tdata,
  input  logic s_axis_tvalid,
  input  logic s_axis_tlast,
  input  logic s_axis_tuser,
  output logic s_axis_tready,

  input  logic ring_clk,
  input  logic ring_rst_n,
  input  logic [7:0] ring_in_data,
  input  logic ring_in_valid,
  output logic [7:0] ring_out_data,
  output logic ring_out_valid,

  input  logic lane_clk,
  input  logic lane_rst_n,
  output logic [7:0] tx_d0,
  output logic [7:0] tx_d1,
  output logic [7:0] tx_d2,
  output logic [7:0] tx_d3,
  output logic [3:0] tx_v,
  output logic [3:0] tx_lclk,
  input  logic [3:0] tx_rdy,

  input  logic scan_clk,
  input  logic scan_mode,
  input  logic scan_en,
  input  logic [7:0] scan_in,
  output logic [7:0] scan_out
);

  logic core_clock;
  logic fetch_clock;
  logic lane_clock;
  logic ring_clock;
  logic core_rst;
  logic fetch_rst;
  logic lane_rst;
  logic ring_rst;

  logic beat_valid;
  logic beat_ready;
  logic [127:0] beat_data;
  logic beat_last;
  logic beat_user;
  logic beat_flush;

  logic block_start;
  logic block_end;
  logic block_user;
  logic block_waiting;
  logic block_hold;
  logic block_accept;
  logic frame_start;
  logic frame_drop;
  logic frame_sent;
  config_t active_config;

  logic cfg_request;
  logic cfg_granted;
  config_t cfg_snapshot;
  logic commit;
  config_t committed;
  logic status_applied;
  logic [3:0] status_frames;
  logic [2:0] status_dropped;
  logic drop_pending;
  logic drop_taken;

  logic [1:0] write_valid;
  logic [1:0] write_ready;
  logic [1:0][7:0] write_address;
  logic [1:0] write_line_end;
  logic [1:0][127:0] write_data;

  logic [1:0] grp_valid;
  logic [1:0] grp_ready;
  logic [1:0][71:0] grp_pixels;
  logic [1:0] grp_line_first;
  logic [1:0] grp_frame_first_line;
  logic [1:0] grp_frame_last;

  logic [1:0] slice_valid;
  logic [1:0] slice_ready;
  logic [1:0][31:0] slice_word;
  logic [1:0][9:0] slice_level;

  logic [3:0][7:0] lane_data;
  logic lane_valid;

  // clock roots, scan_clk in shift mode
  dsc_clock_mux u_core_clock_mux (
    .clk_func(core_clk),
    .clk_scan(scan_clk),
    .select_scan(scan_mode),
    .clk_out(core_clock)
  );

  dsc_clock_mux u_fetch_clock_mux (
    .clk_func(fetch_clk),
    .clk_scan(scan_clk),
    .select_scan(scan_mode),
    .clk_out(fetch_clock)
  );

  dsc_clock_mux u_lane_clock_mux (
    .clk_func(lane_clk),
    .clk_scan(scan_clk),
    .select_scan(scan_mode),
    .clk_out(lane_clock)
  );

  dsc_clock_mux u_ring_clock_mux (
    .clk_func(ring_clk),
    .clk_scan(scan_clk),
    .select_scan(scan_mode),
    .clk_out(ring_clock)
  );

  // reset synchronizers
  dsc_reset_sync u_core_reset_sync (
    .clk(core_clock),
    .rst_n_async(core_rst_n),
    .scan_mode(scan_mode),
    .rst(core_rst)
  );

  dsc_reset_sync u_fetch_reset_sync (
    .clk(fetch_clock),
    .rst_n_async(fetch_rst_n),
    .scan_mode(scan_mode),
    .rst(fetch_rst)
  );

  dsc_reset_sync u_lane_reset_sync (
    .clk(lane_clock),
    .rst_n_async(lane_rst_n),
    .scan_mode(scan_mode),
    .rst(lane_rst)
  );

  dsc_reset_sync u_ring_reset_sync (
    .clk(ring_clock),
    .rst_n_async(ring_rst_n),
    .scan_mode(scan_mode),
    .rst(ring_rst)
  );

  // input side
  dsc_input_fifo u_input_fifo (
    .fetch_clock(fetch_clock),
    .fetch_rst(fetch_rst),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tready(s_axis_tready),
    .core_clock(core_clock),
    .core_rst(core_rst),
    .beat_valid(beat_valid),
    .beat_ready(beat_ready),
    .beat_data(beat_data),
    .beat_last(beat_last),
    .beat_user(beat_user),
    .beat_flush(beat_flush)
  );

  dsc_frame_control u_frame_control (
    .core_clock(core_clock),
    .core_rst(core_rst),
    .block_start(block_start),
    .block_end(block_end),
    .block_user(block_user),
    .block_waiting(block_waiting),
    .beat_flush(beat_flush),
    .block_hold(block_hold),
    .block_accept(block_accept),
    .frame_start(frame_start),
    .frame_drop(frame_drop),
    .drop_pending(drop_pending),
    .drop_taken(drop_taken),
    .active_config(active_config),
    .frame_sent(frame_sent),
    .cfg_request(cfg_request),
    .cfg_granted(cfg_granted),
    .cfg_snapshot(cfg_snapshot)
  );

  dsc_delta_decoder u_decoder (
    .core_clock(core_clock),
    .core_rst(core_rst),
    .frame_start(frame_start),
    .frame_drop(frame_drop),
    .active_config(active_config),
    .beat_valid(beat_valid),
    .beat_ready(beat_ready),
    .beat_data(beat_data),
    .beat_last(beat_last),
    .beat_user(beat_user),
    .beat_flush(beat_flush),
    .block_start(block_start),
    .block_end(block_end),
    .block_user(block_user),
    .block_waiting(block_waiting),
    .block_hold(block_hold),
    .block_accept(block_accept),
    .write_valid(write_valid),
    .write_ready(write_ready),
    .write_address(write_address),
    .write_line_end(write_line_end),
    .write_data(write_data)
  );

  dsc_reorder_buffer u_reorder (
    .core_clock(core_clock),
    .core_rst(core_rst),
    .frame_start(frame_start),
    .frame_drop(frame_drop),
    .active_config(active_config),
    .write_valid(write_valid),
    .write_ready(write_ready),
    .write_address(write_address),
    .write_line_end(write_line_end),
    .write_data(write_data),
    .grp_valid(grp_valid),
    .grp_ready(grp_ready),
    .grp_pixels(grp_pixels),
    .grp_line_first(grp_line_first),
    .grp_frame_first_line(grp_frame_first_line),
    .grp_frame_last(grp_frame_last)
  );

  // slices
  dsc_slice_encoder u_slice0 (
    .core_clock(core_clock),
    .core_rst(core_rst),
    .scan_mode(scan_mode),
    .frame_start(frame_start),
    .frame_drop(frame_drop),
    .active_config(active_config),
    .grp_valid(grp_valid[0]),
    .grp_ready(grp_ready[0]),
    .grp_pixels(grp_pixels[0]),
    .grp_line_first(grp_line_first[0]),
    .grp_frame_first_line(grp_frame_first_line[0]),
    .grp_frame_last(grp_frame_last[0]),
    .out_valid(slice_valid[0]),
    .out_ready(slice_ready[0]),
    .out_word(slice_word[0]),
    .out_level(slice_level[0])
  );

  dsc_slice_encoder u_slice1 (
    .core_clock(core_clock),
    .core_rst(core_rst),
    .scan_mode(scan_mode),
    .frame_start(frame_start),
    .frame_drop(frame_drop),
    .active_config(active_config),
    .grp_valid(grp_valid[1]),
    .grp_ready(grp_ready[1]),
    .grp_pixels(grp_pixels[1]),
    .grp_line_first(grp_line_first[1]),
    .grp_frame_first_line(grp_frame_first_line[1]),
    .grp_frame_last(grp_frame_last[1]),
    .out_valid(slice_valid[1]),
    .out_ready(slice_ready[1]),
    .out_word(slice_word[1]),
    .out_level(slice_level[1])
  );

  // link
  dsc_link_packer u_link (
    .core_clock(core_clock),
    .core_rst(core_rst),
    .lane_clock(lane_clock),
    .lane_rst(lane_rst),
    .frame_start(frame_start),
    .frame_drop(frame_drop),
    .active_config(active_config),
    .frame_sent(frame_sent),
    .slice_valid(slice_valid),
    .slice_ready(slice_ready),
    .slice_word(slice_word),
    .slice_level(slice_level),
    .tx_rdy(tx_rdy),
    .lane_data(lane_data),
    .lane_valid(lane_valid)
  );

  dsc_lane_output u_lane0 (
    .clk(lane_clock),
    .rst(lane_rst),
    .data_in(lane_data[0]),
    .valid_in(lane_valid),
    .tx_d(tx_d0),
    .tx_v(tx_v[0]),
    .tx_lclk(tx_lclk[0])
  );

  dsc_lane_output u_lane1 (
    .clk(lane_clock),
    .rst(lane_rst),
    .data_in(lane_data[1]),
    .valid_in(lane_valid),
    .tx_d(tx_d1),
    .tx_v(tx_v[1]),
    .tx_lclk(tx_lclk[1])
  );

  dsc_lane_output u_lane2 (
    .clk(lane_clock),
    .rst(lane_rst),
    .data_in(lane_data[2]),
    .valid_in(lane_valid),
    .tx_d(tx_d2),
    .tx_v(tx_v[2]),
    .tx_lclk(tx_lclk[2])
  );

  dsc_lane_output u_lane3 (
    .clk(lane_clock),
    .rst(lane_rst),
    .data_in(lane_data[3]),
    .valid_in(lane_valid),
    .tx_d(tx_d3),
    .tx_v(tx_v[3]),
    .tx_lclk(tx_lclk[3])
  );

  // register ring
  dsc_ring_node u_ring (
    .clk(ring_clock),
    .rst(ring_rst),
    .ring_in_data(ring_in_data),
    .ring_in_valid(ring_in_valid),
    .ring_out_data(ring_out_data),
    .ring_out_valid(ring_out_valid),
    .commit(commit),
    .committed(committed),
    .status_applied(status_applied),
    .status_frames(status_frames),
    .status_dropped(status_dropped)
  );

  dsc_config_shadow u_config_shadow (
    .ring_clk(ring_clock),
    .ring_rst(ring_rst),
    .commit(commit),
    .committed(committed),
    .status_applied(status_applied),
    .status_frames(status_frames),
    .status_dropped(status_dropped),
    .core_clk(core_clock),
    .core_rst(core_rst),
    .cfg_request(cfg_request),
    .drop_pending(drop_pending),
    .drop_taken(drop_taken),
    .cfg_granted(cfg_granted),
    .cfg_snapshot(cfg_snapshot)
  );

  // scan chains are stitched after synthesis
  assign scan_out = '0;

endmodule
