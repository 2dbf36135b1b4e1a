module dsc_bit_packer_flush
  import dsc_pkg::*;
#(
  // a frame holds a multiple of this many groups a slice
  parameter int FRAME_GROUPS = 64,
  parameter bit LEMMAS = 1
)
(
  input  logic core_clock,
  input  logic core_rst,
  input  logic frame_start,
  input  logic frame_drop,
  input  config_t active_config,
  input  logic grp_valid,
  input  logic [71:0] grp_pixels,
  input  logic grp_line_first,
  input  logic grp_frame_first_line,
  input  logic grp_frame_last,
  input  logic out_ready
);

  localparam int IB = HISTORY_INDEX_BITS;

  logic grp_ready;
  logic out_valid;
  logic [31:0] out_word;
  logic [9:0] out_level;

  dsc_slice_encoder dut (
    .core_clock(core_clock),
    .core_rst(core_rst),
    .scan_mode(1'b0),
    .frame_start(frame_start),
    .frame_drop(frame_drop),
    .active_config(active_config),
    .grp_valid(grp_valid),
    .grp_ready(grp_ready),
    .grp_pixels(grp_pixels),
    .grp_line_first(grp_line_first),
    .grp_frame_first_line(grp_frame_first_line),
    .grp_frame_last(grp_frame_last),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_word(out_word),
    .out_level(out_level)
  );

  // frame bookkeeping
  logic started = 1'b0;
  logic flush;
  logic take;
  logic running;
  logic frame_open;
  logic closed;
  logic [5:0] groups;

  assign flush = core_rst || frame_drop;
  assign take = grp_valid && grp_ready;

  always_ff @(posedge core_clock) begin
    started <= 1'b1;
    if (flush) begin
      running <= 1'b0;
      frame_open <= 1'b0;
      closed <= 1'b0;
    end else if (frame_start) begin
      running <= 1'b1;
      frame_open <= 1'b1;
      closed <= 1'b0;
      groups <= 6'd0;
    end else begin
      if (take) begin
        groups <= groups + 6'd1;
        if (grp_frame_last) begin
          frame_open <= 1'b0;
        end
      end
      if (dut.field_end) begin
        closed <= 1'b1;
      end
    end
  end

  // environment of the slice
  always_comb begin
    if (!started) begin
      assume (core_rst);
    end

    // the frame control clips bpp before the copy
    assume (active_config.bpp >= 4'd6 && active_config.bpp <= 4'd12);

    // the reorder buffer offers groups only inside a frame, and ends a frame after a multiple of FRAME_GROUPS
    if (!frame_open) begin
      assume (!grp_valid);
    end
    if (grp_valid && grp_frame_last) begin
      assume (((groups + 6'd1) & 6'(FRAME_GROUPS - 1)) == 6'd0);
    end

    // a frame starts after reset, after a drop or once the last one has left the slice
    if (frame_start) begin
      assume (!frame_open && !dut.busy);
    end
  end

  // bits of the group in slot C and of the coder output that the packer has not taken yet
  logic [5:0] first_length;
  logic [5:0] pending;
  logic [5:0] updated;

  always_comb begin
    case (dut.c_mode)
      2'd2: first_length = 6'(2 + 3 * IB);
      2'd3: first_length = 6'd2 + 6'(dut.fallback_width);
      default: first_length = {dut.c_sizes[0], 2'b0} + 6'd2;
    endcase
    case (dut.phase)
      2'd0: pending = dut.field_valid ? dut.field_length : 6'd0;
      2'd1: pending = dut.c_valid ? dut.c_length[5:0] + dut.padding : 6'd0;
      default: pending = dut.c_valid ? dut.c_length[5:0] + dut.padding - first_length : 6'd0;
    endcase
    updated = groups - 6'(dut.a_valid) - 6'(dut.b_valid) - 6'(dut.c_valid && dut.phase == 2'd0);
  end

  logic [5:0] count_low;
  logic [5:0] fullness_low;
  logic [5:0] budget;

  assign count_low = dut.u_bit_packer.count[5:0];
  assign fullness_low = dut.u_rate_control.fullness[5:0];
  assign budget = dut.u_rate_control.budget;

  always_comb begin
    if (started && !core_rst) begin
      // both sides of the flush select in base are equal
      assert (!dut.u_bit_packer.flush || dut.u_bit_packer.count == 7'd0);
    end

    // induction lemmas, left out where only a counterexample is wanted
    if (started && !core_rst && LEMMAS) begin
      // slot cadence
      assert (dut.phase != 2'd3);

      if (frame_open) begin
        assert (running && !closed);
      end

      // idle until the first frame start
      if (!running) begin
        assert (count_low == 6'd0 && !dut.u_bit_packer.ending);
        assert (!dut.a_valid && !dut.b_valid && !dut.c_valid && !dut.field_valid && !dut.field_end);
      end

      // rate model settles with an empty pipeline
      if (running && dut.u_rate_control.settle != 2'd0) begin
        assert (groups == 6'd0 && !dut.a_valid && !dut.b_valid && !dut.c_valid && !dut.field_valid);
      end

      // the rate model owes the packer the bits that it has counted (mod 64)
      if (running && !closed) begin
        assert (6'(count_low + pending) == 6'(fullness_low + updated * budget));
        assert (!dut.u_bit_packer.ending);
      end
      if (running && dut.u_rate_control.settle == 2'd0) begin
        assert (6'(dut.end_padding[5:0] + fullness_low) == 6'd0);
        if (dut.phase == 2'd0) begin
          assert (6'(dut.u_rate_control.surplus[5:0] + budget) == fullness_low);
        end
      end
      if (dut.field_end) begin
        assert (6'(dut.field_end_padding[5:0] + fullness_low) == 6'd0);
      end

      // only the youngest group of a frame is its last
      if (dut.a_valid && dut.a_last) begin
        assert (!frame_open);
      end
      if (dut.b_valid && dut.b2_last) begin
        assert (!frame_open && !dut.a_valid);
      end
      if (dut.c_valid && dut.c_last) begin
        assert (!frame_open && !dut.a_valid && !dut.b_valid);
      end
      if (dut.field_end) begin
        assert (running && !closed && !frame_open && !dut.a_valid && !dut.b_valid && !dut.c_valid && dut.field_valid);
      end
      if (running && !frame_open && !closed) begin
        assert ((groups & 6'(FRAME_GROUPS - 1)) == 6'd0);
        assert ((dut.a_valid && dut.a_last) || (dut.b_valid && dut.b2_last) || (dut.c_valid && dut.c_last)
                || dut.field_end);
      end

      // after the last field only the end padding is left, and it completes a word
      if (closed) begin
        assert (running && !frame_open);
        assert (!dut.a_valid && !dut.b_valid && !dut.c_valid && !dut.field_valid && !dut.field_end);
        assert (6'(count_low + (dut.u_bit_packer.ending ? dut.u_bit_packer.padding[5:0] : 6'd0)) == 6'd0);
      end
    end
  end

endmodule
