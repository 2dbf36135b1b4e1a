module dsc_slice_encoder
  import dsc_pkg::*;
(
  input  logic core_clock,
  input  logic core_rst,
  input  logic scan_mode,
  input  logic frame_start,
  input  logic frame_drop,
  input  config_t active_config,

  input  logic grp_valid,
  output logic grp_ready,
  input  logic [71:0] grp_pixels,
  input  logic grp_line_first,
  input  logic grp_frame_first_line,
  input  logic grp_frame_last,

  output logic out_valid,
  input  logic out_ready,
  output logic [31:0] out_word,
  output logic [9:0] out_level
);

  localparam int IB = HISTORY_INDEX_BITS;
  localparam int GATES = 4;

  // clock gates, one per leaf group, all on the same enable
  logic gate_enable;
  logic busy;
  logic room;
  logic [GATES-1:0] gated_clock;

  dsc_clock_gate u_gate0 (
    .clk(core_clock),
    .enable(gate_enable),
    .test_enable(scan_mode),
    .gated_clk(gated_clock[0])
  );

  dsc_clock_gate u_gate1 (
    .clk(core_clock),
    .enable(gate_enable),
    .test_enable(scan_mode),
    .gated_clk(gated_clock[1])
  );

  dsc_clock_gate u_gate2 (
    .clk(core_clock),
    .enable(gate_enable),
    .test_enable(scan_mode),
    .gated_clk(gated_clock[2])
  );

  dsc_clock_gate u_gate3 (
    .clk(core_clock),
    .enable(gate_enable),
    .test_enable(scan_mode),
    .gated_clk(gated_clock[3])
  );

  logic flush;
  logic start;

  assign flush = core_rst || frame_drop;
  assign start = frame_start && !flush;
  assign gate_enable = core_rst || frame_start || frame_drop || (busy && room);

  // group cadence, one slot of three cycles per stage
  logic [1:0] phase;
  logic advance;
  logic take;
  logic a_valid;
  logic b_valid;
  logic c_valid;
  logic rate_busy;

  assign advance = phase == 2'd2;
  assign grp_ready = advance && room && !rate_busy && !flush && !frame_start;
  assign take = grp_valid && grp_ready;

  always_ff @(posedge gated_clock[0]) begin
    if (flush) begin
      phase <= 2'd0;
      a_valid <= 1'b0;
      b_valid <= 1'b0;
      c_valid <= 1'b0;
    end else begin
      phase <= advance ? 2'd0 : phase + 2'd1;
      if (advance) begin
        a_valid <= take;
        b_valid <= a_valid;
        c_valid <= b_valid;
      end
    end
  end

  // one-hot copy of the phase for the pixel select of the early history search, so that the
  // phase flops do not also drive its 24 multiplexers
  logic [2:0] early_select;

  always_ff @(posedge gated_clock[0]) begin
    if (flush) begin
      early_select <= 3'b001;
    end else begin
      early_select <= {early_select[1:0], early_select[2]};
    end
  end

  // slot A intake
  logic [2:0][2:0][7:0] a_pixels;
  logic a_line_first;
  logic a_first_line;
  logic a_last;
  logic [1:0] a_offset;
  logic [1:0] next_offset;

  always_ff @(posedge gated_clock[0]) begin
    if (take) begin
      a_pixels <= grp_pixels;
      a_line_first <= grp_line_first;
      a_first_line <= grp_frame_first_line;
      a_last <= grp_frame_last;
      a_offset <= grp_line_first ? 2'd0 : next_offset;
      next_offset <= grp_line_first ? 2'd3 : next_offset + 2'd3;
    end
  end

  // prior line
  logic [2:0][2:0][7:0] above;
  logic [2:0][7:0] above_left;
  logic line_ce;
  logic line_we;
  logic [7:0] line_addr;
  logic [2:0][31:0] line_wdata;
  logic [2:0][31:0] line_rdata;
  logic c_line_first;
  logic [1:0] c_offset;
  logic [2:0][2:0][7:0] c_recon;

  dsc_slice_line_buffer u_line_buffer (
    .clk(gated_clock[0]),
    .start(start),
    .width_units(active_config.width_units),
    .phase(phase),
    .advance(advance),
    .a_valid(a_valid),
    .a_offset(a_offset),
    .above(above),
    .above_left(above_left),
    .c_valid(c_valid),
    .c_line_first(c_line_first),
    .c_offset(c_offset),
    .recon(c_recon),
    .line_ce(line_ce),
    .line_we(line_we),
    .line_addr(line_addr),
    .line_wdata(line_wdata),
    .line_rdata(line_rdata)
  );

  dsc_sram_256x32 u_line_r (
    .clk(gated_clock[0]),
    .ce(line_ce),
    .we(line_we),
    .addr(line_addr),
    .wdata(line_wdata[0]),
    .rdata(line_rdata[0])
  );

  dsc_sram_256x32 u_line_g (
    .clk(gated_clock[0]),
    .ce(line_ce),
    .we(line_we),
    .addr(line_addr),
    .wdata(line_wdata[1]),
    .rdata(line_rdata[1])
  );

  dsc_sram_256x32 u_line_b (
    .clk(gated_clock[0]),
    .ce(line_ce),
    .we(line_we),
    .addr(line_addr),
    .wdata(line_wdata[2]),
    .rdata(line_rdata[2])
  );

  // pipe of the group flags through slot B
  logic b0_line_first;
  logic b0_last;
  logic b1_line_first;
  logic b1_last;
  logic b2_line_first;
  logic b2_last;
  logic [1:0] b0_offset;
  logic [1:0] b1_offset;
  logic [1:0] b2_offset;

  always_ff @(posedge gated_clock[1]) begin
    b0_line_first <= a_line_first;
    b0_last <= a_last;
    b0_offset <= a_offset;
    b1_line_first <= b0_line_first;
    b1_last <= b0_last;
    b1_offset <= b0_offset;
    b2_line_first <= b1_line_first;
    b2_last <= b1_last;
    b2_offset <= b1_offset;
  end

  // recon loop
  logic [2:0] qp;
  logic [3:0] fallback_width;
  logic [2:0][7:0] newest;
  logic [2:0][2:0][7:0] front;
  logic [2:0][2:0][7:0] current;
  logic [2:0][2:0][7:0] predicted;
  logic [2:0][3:0] sizes;
  logic [2:0][2:0][8:0] scaled;
  logic [2:0][2:0] negative;
  logic [2:0][7:0] fallback_value;
  logic [2:0] hit;
  logic [2:0][IB-1:0] index;
  logic [2:0][2:0][7:0] history_value;
  logic [2:0][2:0][7:0] recon;
  logic [1:0] mode;
  logic [6:0] length;
  logic [4:0] size_limit;
  logic history_over;
  logic history_update;

  assign history_update = advance && b_valid;

  dsc_slice_predictor u_predictor (
    .clk(gated_clock[1]),
    .fallback_width(fallback_width),
    .pixels(a_pixels),
    .line_first(a_line_first),
    .first_line(a_first_line),
    .above(above),
    .above_left(above_left),
    .start(start),
    .update(history_update),
    .next_left(recon[2]),
    .left(newest),
    .qp(qp),
    .current(current),
    .recon(predicted),
    .sizes(sizes),
    .scaled(scaled),
    .negative(negative),
    .fallback(fallback_value)
  );

  dsc_slice_history u_history (
    .clk(gated_clock[1]),
    .phase(phase),
    .start(start),
    .update(history_update),
    .recon(recon),
    .early_pixels(a_pixels),
    .early_select(early_select),
    .b_valid(b_valid),
    .current(current),
    .qp(qp),
    .hit(hit),
    .index(index),
    .value(history_value),
    .newest(newest),
    .front(front)
  );

  dsc_slice_mode_select u_mode_select (
    .sizes(sizes),
    .hit(hit),
    .size_limit(size_limit),
    .history_over(history_over),
    .fallback_width(fallback_width),
    .predicted(predicted),
    .history_value(history_value),
    .fallback_value(fallback_value),
    .mode(mode),
    .length(length),
    .recon(recon)
  );

  // slot C, size coding
  logic [1:0] c_mode;
  logic [6:0] c_length;
  logic [2:0][3:0] c_sizes;
  logic [2:0][2:0][8:0] c_scaled;
  logic [2:0][2:0] c_negative;
  logic [2:0][IB-1:0] c_index;
  logic [2:0][7:0] c_fallback;
  logic c_last;

  always_ff @(posedge gated_clock[2]) begin
    if (advance) begin
      c_mode <= mode;
      c_length <= length;
      c_sizes <= sizes;
      c_scaled <= scaled;
      c_negative <= negative;
      c_index <= index;
      c_fallback <= fallback_value;
      c_last <= b2_last;
      c_line_first <= b2_line_first;
      c_offset <= b2_offset;
    end
  end

  // the newest entries are the reconstruction of the group in slot C

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      c_recon[i] = front[2 - i];
    end
  end

  // rate loop
  logic [5:0] padding;
  logic [FULLNESS_BITS-1:0] end_padding;

  dsc_rate_control u_rate_control (
    .clk(gated_clock[2]),
    .reset(flush),
    .start(start),
    .bpp(active_config.bpp),
    .thresholds(active_config.thresholds),
    .update(c_valid && (phase == 2'd0)),
    .length(c_length),
    .busy(rate_busy),
    .fallback_width(fallback_width),
    .qp(qp),
    .size_limit(size_limit),
    .history_over(history_over),
    .padding(padding),
    .end_padding(end_padding)
  );

  logic field_valid;
  logic [37:0] field;
  logic [5:0] field_length;
  logic field_end;
  logic [FULLNESS_BITS-1:0] field_end_padding;

  dsc_slice_coder u_coder (
    .clk(gated_clock[2]),
    .reset(flush),
    .phase(phase),
    .fallback_width(fallback_width),
    .valid(c_valid),
    .last(c_last),
    .mode(c_mode),
    .sizes(c_sizes),
    .scaled(c_scaled),
    .negative(c_negative),
    .index(c_index),
    .fallback(c_fallback),
    .padding(padding),
    .end_padding(end_padding),
    .field_valid(field_valid),
    .field(field),
    .field_length(field_length),
    .field_end(field_end),
    .field_end_padding(field_end_padding)
  );

  // bit packer
  logic packer_busy;
  logic word_valid;
  logic [63:0] word;

  dsc_bit_packer u_bit_packer (
    .clk(gated_clock[3]),
    .reset(flush),
    .field_valid(field_valid),
    .field(field),
    .field_length(field_length),
    .field_end(field_end),
    .field_end_padding(field_end_padding),
    .busy(packer_busy),
    .word_valid(word_valid),
    .word(word)
  );

  // work anywhere between intake and packer keeps the gates open
  assign busy = grp_valid || a_valid || b_valid || c_valid || field_valid || packer_busy || rate_busy;

  // rate buffer on the ungated clock
  logic ram_ce;
  logic ram_we;
  logic [7:0] ram_addr;
  logic [63:0] ram_wdata;
  logic [63:0] ram_rdata;

  dsc_rate_buffer_port u_rate_buffer_port (
    .clk(core_clock),
    .reset(core_rst),
    .frame_drop(frame_drop),
    .write(word_valid && gate_enable && !flush),
    .write_word(word),
    .room(room),
    .ram_ce(ram_ce),
    .ram_we(ram_we),
    .ram_addr(ram_addr),
    .ram_wdata(ram_wdata),
    .ram_rdata(ram_rdata),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_word(out_word),
    .out_level(out_level)
  );

  dsc_sram_256x64 u_rate_buffer (
    .clk(core_clock),
    .ce(ram_ce),
    .we(ram_we),
    .addr(ram_addr),
    .wdata(ram_wdata),
    .rdata(ram_rdata)
  );

endmodule
