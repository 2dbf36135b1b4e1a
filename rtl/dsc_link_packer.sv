module dsc_link_packer
  import dsc_pkg::*;
(
  input  logic core_clock,
  input  logic core_rst,
  input  logic lane_clock,
  input  logic lane_rst,

  input  logic frame_start,
  input  logic frame_drop,
  input  config_t active_config,
  output logic frame_sent,

  input  logic [1:0] slice_valid,
  output logic [1:0] slice_ready,
  input  logic [1:0][31:0] slice_word,
  input  logic [1:0][9:0] slice_level,

  input  logic [3:0] tx_rdy,
  output logic [3:0][7:0] lane_data,
  output logic lane_valid
);

  typedef enum logic [1:0] {
    NO_FRAME,
    NEXT_PACKET,
    WRITING,
    DISCARDING
  } state_t;

  state_t state;
  logic abort_pending;
  logic slice;
  logic [11:0] chunk;
  logic [7:0] word_count;
  logic [15:0] held_half;
  logic [1:0] chunk_available;

  logic [7:0] chunk_words_next;
  logic [7:0] chunk_words;
  logic [7:0] last_word;
  logic [11:0] last_chunk;
  logic [3:0] bpp;

  logic write_valid;
  logic write_ready;
  logic [32:0] write_data;
  logic core_hold;
  logic core_reset_lane;
  logic read_valid;
  logic read_ready;
  logic [32:0] read_data;

  logic header_word;
  logic final_word;
  logic source_valid;
  logic [31:0] source_word;
  logic start_packet;
  logic write_middle;
  logic write_last;
  logic write_abort;
  logic discard_word;
  logic packet_done;
  logic frame_last_packet;
  logic [7:0] flags;
  logic [9:0] chunk_bytes;
  logic [31:0] packet_word;

  // frame constants, from the configuration that frame control holds for the whole frame
  assign chunk_words_next = 8'({5'd0, active_config.width_units} * {4'd0, active_config.bpp} * 8'd3);

  always_ff @(posedge core_clock) begin
    chunk_words <= chunk_words_next;
    last_word <= chunk_words_next + 8'd1;
    last_chunk <= {active_config.tile_rows, 1'b0} - 12'd1;
    bpp <= active_config.bpp;
  end

  assign chunk_bytes = {chunk_words, 2'b00};

  // store and forward: a packet starts only when its whole chunk waits in the rate buffer
  always_ff @(posedge core_clock) begin
    if (core_rst || frame_start || frame_drop) begin
      chunk_available <= '0;
    end else begin
      chunk_available[0] <= slice_level[0] >= {2'b00, chunk_words};
      chunk_available[1] <= slice_level[1] >= {2'b00, chunk_words};
    end
  end

  // packet words
  assign header_word = word_count == 8'd0;
  assign final_word = word_count == last_word;
  assign source_valid = slice_valid[slice];
  assign source_word = slice_word[slice];
  assign frame_last_packet = slice & chunk == last_chunk;

  assign flags = {bpp, 1'b0, chunk == last_chunk, ~slice & chunk == 12'd0, slice};

  always_comb begin
    if (header_word) begin
      packet_word = {chunk[7:0], 4'd0, chunk[11:8], flags, SYNC_BYTE};
    end else if (word_count == 8'd1) begin
      packet_word = {source_word[15:0], chunk_bytes[7:0], 6'd0, chunk_bytes[9:8]};
    end else if (final_word) begin
      packet_word = {16'd0, held_half};
    end else begin
      packet_word = {source_word[15:0], held_half};
    end
  end

  assign write_abort = abort_pending & write_ready;
  assign start_packet = state == NEXT_PACKET & ~abort_pending & chunk_available[slice] & write_ready;
  assign write_middle = state == WRITING & ~header_word & ~final_word & source_valid & write_ready;
  assign write_last = state == WRITING & final_word & write_ready;
  assign discard_word = state == DISCARDING & ~final_word & source_valid;
  assign packet_done = write_last | state == DISCARDING & final_word;

  assign write_valid = write_abort | start_packet | write_middle | write_last;
  assign write_data = write_abort ? {1'b1, 32'd0} : {1'b0, packet_word};

  always_comb begin
    slice_ready = '0;
    slice_ready[slice] = write_middle | discard_word;
  end

  assign frame_sent = state == NO_FRAME;

  // packet sequence
  always_ff @(posedge core_clock) begin
    if (core_rst) begin
      state <= NO_FRAME;
      abort_pending <= 1'b0;
      slice <= 1'b0;
      chunk <= '0;
      word_count <= '0;
    end else begin
      if (write_abort || core_hold) begin
        abort_pending <= 1'b0;
      end

      case (state)
        NEXT_PACKET: begin
          if (start_packet) begin
            state <= WRITING;
            word_count <= 8'd1;
          end
        end
        WRITING: begin
          if (core_hold) begin
            state <= DISCARDING;
          end else if (write_middle) begin
            word_count <= word_count + 8'd1;
          end
        end
        DISCARDING: begin
          if (discard_word) begin
            word_count <= word_count + 8'd1;
          end
        end
        default: begin
        end
      endcase

      if (packet_done) begin
        word_count <= '0;
        slice <= ~slice;
        if (slice) begin
          chunk <= chunk + 12'd1;
        end
        if (frame_last_packet) begin
          state <= NO_FRAME;
        end else begin
          state <= NEXT_PACKET;
        end
      end

      // A drop closes the open packet through the lane side, unless a lane flush
      // already took it. A header written in the drop's own cycle opens a packet too.
      if (frame_drop) begin
        state <= NO_FRAME;
        if ((state == WRITING && !write_last) || start_packet) begin
          abort_pending <= 1'b1;
        end
      end

      if (frame_start) begin
        state <= NEXT_PACKET;
        slice <= 1'b0;
        chunk <= '0;
        word_count <= '0;
      end
    end
  end

  always_ff @(posedge core_clock) begin
    if (write_middle || discard_word) begin
      held_half <= source_word[31:16];
    end
  end

  dsc_link_fifo u_link_fifo (
    .core_clock(core_clock),
    .core_rst(core_rst),
    .write_valid(write_valid),
    .write_data(write_data),
    .write_ready(write_ready),
    .core_hold(core_hold),
    .lane_clock(lane_clock),
    .lane_rst(lane_rst),
    .read_valid(read_valid),
    .read_data(read_data),
    .read_ready(read_ready),
    .core_reset_lane(core_reset_lane)
  );

  dsc_lane_control u_lane_control (
    .clk(lane_clock),
    .rst(lane_rst),
    .tx_rdy(tx_rdy),
    .core_reset_lane(core_reset_lane),
    .read_valid(read_valid),
    .read_data(read_data),
    .read_ready(read_ready),
    .lane_data(lane_data),
    .lane_valid(lane_valid)
  );

endmodule
