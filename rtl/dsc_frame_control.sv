module dsc_frame_control
  import dsc_pkg::*;
(
  input  logic       core_clock,
  input  logic       core_rst,
  input  logic       block_start,
  input  logic       block_end,
  input  logic       block_user,
  input  logic       block_waiting,
  input  logic       beat_flush,
  output logic       block_hold,
  output logic       block_accept,
  output logic       frame_start,
  output logic       frame_drop,
  output logic       drop_pending,
  input  logic       drop_taken,
  output config_t    active_config,
  input  logic       frame_sent,
  output logic       cfg_request,
  input  logic       cfg_granted,
  input  config_t    cfg_snapshot
);

  logic       frame_open;
  logic       frame_cut;
  logic       start_cut;

  typedef enum logic [1:0] {
    IDLE,
    WAIT_SENT,
    REQUEST,
    RELEASE
  } state_t;

  state_t     state;
  logic       frame_complete;
  logic [7:0] block_column;
  logic [7:0] last_block_column;
  logic [10:0] tile_row;
  logic [10:0] last_tile_row;
  logic       counted;
  logic       copy;
  config_t    clipped;

  // snapshot clipping
  always_comb begin
    clipped = cfg_snapshot;
    if (cfg_snapshot.width_units == 3'd0) begin
      clipped.width_units = 3'd1;
    end
    if (cfg_snapshot.tile_rows == 11'd0) begin
      clipped.tile_rows = 11'd1;
    end else if (cfg_snapshot.tile_rows > 11'd1496) begin
      clipped.tile_rows = 11'd1496;
    end
    if (cfg_snapshot.bpp < 4'd6) begin
      clipped.bpp = 4'd6;
    end else if (cfg_snapshot.bpp > 4'd12) begin
      clipped.bpp = 4'd12;
    end
  end

  assign copy = (state == REQUEST) & cfg_request & cfg_granted;
  assign block_accept = frame_open & ~frame_complete & ~frame_cut;
  // a block counts once all its beats are in, because a fetch reset can drop
  // a block whose first beat was already taken
  assign counted = block_end & frame_open;

  // frame sequence
  always_ff @(posedge core_clock) begin
    if (core_rst) begin
      state <= IDLE;
      block_hold <= 1'b1;
      frame_open <= 1'b0;
      frame_start <= 1'b0;
      frame_drop <= 1'b0;
      cfg_request <= 1'b0;
    end else begin
      frame_start <= 1'b0;
      frame_drop <= 1'b0;
      case (state)
        IDLE: begin
          if (block_waiting) begin
            if (frame_open && !frame_complete) begin
              frame_drop <= 1'b1;
              frame_open <= 1'b0;
              state <= REQUEST;
            end else if (frame_open) begin
              state <= WAIT_SENT;
            end else begin
              state <= REQUEST;
            end
          end
        end
        WAIT_SENT: begin
          if (frame_sent) begin
            state <= REQUEST;
          end
        end
        REQUEST: begin
          if (!cfg_request && !cfg_granted) begin
            cfg_request <= 1'b1;
          end
          if (copy) begin
            cfg_request <= 1'b0;
            frame_start <= 1'b1;
            frame_open <= 1'b1;
            if (start_cut || beat_flush) begin
              state <= IDLE;
            end else begin
              block_hold <= 1'b0;
              state <= RELEASE;
            end
          end
        end
        RELEASE: begin
          if (beat_flush || (block_start && block_user)) begin
            block_hold <= 1'b1;
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // drop count hand-off
  // The drop waits here until the configuration shadow takes it with the
  // copy request that follows every drop.
  always_ff @(posedge core_clock) begin
    if (core_rst) begin
      drop_pending <= 1'b0;
    end else if (state == IDLE && block_waiting && frame_open && !frame_complete) begin
      drop_pending <= 1'b1;
    end else if (drop_taken) begin
      drop_pending <= 1'b0;
    end
  end

  // fetch reset
  // A fetch reset empties the input FIFO, so an open frame that still lacks
  // blocks takes no more and waits to be dropped. A start already under way
  // lost its first block with the FIFO: the frame still starts but takes no
  // block, and the next tuser-high block starts a frame of its own.
  always_ff @(posedge core_clock) begin
    if (core_rst) begin
      start_cut <= 1'b0;
    end else if (copy) begin
      start_cut <= 1'b0;
    end else if (beat_flush && (state == WAIT_SENT || state == REQUEST || (state == IDLE && block_waiting))) begin
      start_cut <= 1'b1;
    end
  end

  always_ff @(posedge core_clock) begin
    if (core_rst) begin
      frame_cut <= 1'b0;
    end else if (copy) begin
      frame_cut <= start_cut | beat_flush;
    end else if (beat_flush && frame_open && !frame_complete) begin
      frame_cut <= 1'b1;
    end
  end

  // active configuration
  always_ff @(posedge core_clock) begin
    if (core_rst) begin
      active_config.width_units <= 3'd7;
      active_config.tile_rows <= 11'd1496;
      active_config.bpp <= 4'd8;
      for (int k = 0; k < QP_THRESHOLDS; k++) begin
        active_config.thresholds[k*FULLNESS_BITS +: FULLNESS_BITS] <= FULLNESS_BITS'(384 * (k + 1));
      end
    end else if (copy) begin
      active_config <= clipped;
    end
  end

  always_ff @(posedge core_clock) begin
    last_block_column <= {2'b00, active_config.width_units, 3'b000} + {1'b0, active_config.width_units, 4'b0000} - 8'd1;
    last_tile_row <= active_config.tile_rows - 11'd1;
  end

  // block count
  always_ff @(posedge core_clock) begin
    if (core_rst || copy) begin
      block_column <= '0;
      tile_row <= '0;
      frame_complete <= 1'b0;
    end else if (counted) begin
      if (block_column == last_block_column) begin
        block_column <= '0;
        if (tile_row == last_tile_row) begin
          frame_complete <= 1'b1;
        end else begin
          tile_row <= tile_row + 11'd1;
        end
      end else begin
        block_column <= block_column + 8'd1;
      end
    end
  end

endmodule
