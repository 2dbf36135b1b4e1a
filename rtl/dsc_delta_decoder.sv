module dsc_delta_decoder
  import dsc_pkg::*;
(
  input  logic             core_clock,
  input  logic             core_rst,
  input  logic             frame_start,
  input  logic             frame_drop,
  input  config_t          active_config,
  input  logic             beat_valid,
  output logic             beat_ready,
  input  logic [127:0]     beat_data,
  input  logic             beat_last,
  input  logic             beat_user,
  input  logic             beat_flush,
  output logic             block_start,
  output logic             block_end,
  output logic             block_user,
  output logic             block_waiting,
  input  logic             block_hold,
  input  logic             block_accept,
  output logic [1:0]       write_valid,
  input  logic [1:0]       write_ready,
  output logic [1:0][7:0]  write_address,
  output logic [1:0]       write_line_end,
  output logic [1:0][127:0] write_data
);

  localparam int REGION_BITS = 120;
  localparam int BLOCK_BITS = 396;
  localparam int COMPONENT_STRIDE = 84;

  // beat assembly
  logic         assembling;
  logic         discarding;
  logic [1:0]   beat_index;
  logic         block_ready;
  logic [127:0] slot0;
  logic [127:0] slot1;
  logic [127:0] slot2;
  logic [11:0]  slot3;
  logic [2:0][3:0] slot_width;
  logic [8:0]   green_select;
  logic [16:0]  blue_select;
  logic         boundary;
  logic         head_first;
  logic         assembly_free;
  logic         take_first;
  logic         keep;
  logic         take_next;
  logic         assembled;
  logic [2:0][3:0] beat_width;
  logic [4:0]   red_green_width;

  // decode engine
  logic         engine_busy;
  logic [2:0]   engine_cycle;
  logic         engine_half;
  logic         engine_stall;
  logic         engine_advance;
  logic         engine_last;
  logic         engine_load;
  logic [2:0][REGION_BITS-1:0] region;
  logic [2:0][7:0] base;
  logic [2:0][3:0] width;
  logic [BLOCK_BITS-1:0] block_bits;
  logic [2:0][REGION_BITS-1:0] aligned;
  logic [2:0][7:0] even_delta;
  logic [2:0][7:0] odd_delta;
  logic [2:0][7:0] first_delta;
  logic [2:0][7:0] second_delta;
  logic [2:0][7:0] held_delta;

  // sample stage, one cycle behind the engine
  logic         sample_valid;
  logic [2:0]   sample_cycle;
  logic         sample_half;
  logic [2:0][7:0] sample_base;
  logic [2:0][7:0] sample_even_delta;
  logic [2:0][7:0] sample_odd_delta;
  logic [2:0][7:0] even_sample;
  logic [2:0][7:0] odd_sample;

  // write staging, one word per line and component
  logic [1:0][2:0][15:0][7:0] staging;
  logic [1:0]       line_pending;
  logic [1:0][1:0]  write_component;
  logic [1:0]       line_last_column;
  logic [6:0]       pair_column;
  logic [6:0]       last_pair_column;
  logic             flush;

  function automatic logic [3:0] clamp_width(input logic [3:0] value);
    return (value > 4'd8) ? 4'd8 : value;
  endfunction

  function automatic logic [7:0] extend_delta(input logic [7:0] field, input logic [3:0] bits);
    logic [7:0] result;
    for (int j = 0; j < 8; j++) begin
      if (4'(j) < bits) begin
        result[j] = field[j];
      end else if (bits == 4'd0) begin
        result[j] = 1'b0;
      end else begin
        result[j] = field[3'(bits - 4'd1)];
      end
    end
    return result;
  endfunction

  assign flush = frame_start | frame_drop;

  // block boundaries and frame rules
  assign boundary = ~assembling & ~discarding;
  assign head_first = beat_valid & boundary;
  assign assembly_free = ~block_ready | engine_load;
  assign take_first = head_first & assembly_free & (~beat_user | ~block_hold);
  assign keep = beat_user | block_accept;
  assign take_next = beat_valid & assembling;
  assign beat_ready = discarding | assembling | take_first;
  assign block_start = take_first;
  assign assembled = (take_first & keep & beat_last) | (take_next & (beat_last | (beat_index == 2'd3)));
  assign block_end = assembled;
  assign block_user = beat_user;
  assign block_waiting = head_first & beat_user;

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      beat_width[c] = clamp_width(beat_data[24 + 4*c +: 4]);
    end
  end

  assign red_green_width = {1'b0, beat_width[0]} + {1'b0, beat_width[1]};

  always_ff @(posedge core_clock) begin
    if (core_rst || beat_flush) begin
      assembling <= 1'b0;
      discarding <= 1'b0;
      beat_index <= '0;
    end else begin
      if (take_first) begin
        beat_index <= 2'd1;
        assembling <= keep & ~beat_last;
        discarding <= ~keep & ~beat_last;
      end
      if (take_next) begin
        beat_index <= beat_index + 2'd1;
        if (beat_last || beat_index == 2'd3) begin
          assembling <= 1'b0;
          discarding <= ~beat_last;
        end
      end
      if (discarding && beat_valid && beat_last) begin
        discarding <= 1'b0;
      end
    end
  end

  // a one-beat block can be taken in the cycle of frame_start, so the take is
  // written after the flush
  always_ff @(posedge core_clock) begin
    if (core_rst) begin
      block_ready <= 1'b0;
    end else begin
      if (flush || engine_load) begin
        block_ready <= 1'b0;
      end
      if (assembled) begin
        block_ready <= 1'b1;
      end
    end
  end

  // slots beyond the block's last beat read as zero
  always_ff @(posedge core_clock) begin
    if (take_first && keep) begin
      slot0 <= beat_data;
      slot1 <= '0;
      slot2 <= '0;
      slot3 <= '0;
      slot_width <= beat_width;
      for (int k = 0; k < 9; k++) begin
        green_select[k] <= (beat_width[0] == 4'(k));
      end
      for (int k = 0; k < 17; k++) begin
        blue_select[k] <= (red_green_width == 5'(k));
      end
    end
    if (take_next) begin
      case (beat_index)
        2'd1: slot1 <= beat_data;
        2'd2: slot2 <= beat_data;
        default: slot3 <= beat_data[11:0];
      endcase
    end
  end

  // component regions
  assign block_bits = {slot3, slot2, slot1, slot0};

  // green and blue start 15 bits further on for every delta bit before them
  always_comb begin
    aligned[0] = block_bits[36 +: REGION_BITS];
    aligned[1] = '0;
    aligned[2] = '0;
    for (int k = 0; k < 9; k++) begin
      aligned[1] = aligned[1] | ({REGION_BITS{green_select[k]}} & block_bits[36 + 15*k +: REGION_BITS]);
    end
    for (int k = 0; k < 17; k++) begin
      aligned[2] = aligned[2] | ({REGION_BITS{blue_select[k]}} & block_bits[36 + 15*k +: REGION_BITS]);
    end
  end

  // engine, two pixels of all three components a cycle
  // the first cycle of a pair's first block overwrites line 0 staging and its
  // fifth cycle line 1 staging, so those cycles wait for the previous pair's writes
  assign engine_stall = ~engine_half & (((engine_cycle == 3'd0) & line_pending[0]) | ((engine_cycle == 3'd4) & line_pending[1]));
  assign engine_advance = engine_busy & ~engine_stall;
  assign engine_last = engine_advance & (engine_cycle == 3'd7);
  assign engine_load = block_ready & (~engine_busy | engine_last);

  always_ff @(posedge core_clock) begin
    if (core_rst || flush) begin
      engine_busy <= 1'b0;
      engine_cycle <= '0;
      engine_half <= 1'b0;
    end else begin
      if (engine_advance) begin
        engine_cycle <= engine_cycle + 3'd1;
        if (engine_cycle == 3'd7) begin
          engine_half <= ~engine_half;
        end
      end
      if (engine_load) begin
        engine_busy <= 1'b1;
      end else if (engine_last) begin
        engine_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge core_clock) begin
    if (engine_load) begin
      region <= aligned;
      base <= {slot0[23:16], slot0[15:8], slot0[7:0]};
      width <= slot_width;
    end else if (engine_advance) begin
      for (int c = 0; c < 3; c++) begin
        region[c] <= region[c] >> {width[c], 1'b0};
      end
    end
  end

  // the region drops two fields every cycle, so the second field of a cycle
  // is held over as the even delta of the next and the shifter has no
  // special first step
  always_comb begin
    for (int c = 0; c < 3; c++) begin
      logic [7:0] second_field;
      second_field = 8'(region[c][15:0] >> width[c]);
      first_delta[c] = extend_delta(region[c][7:0], width[c]);
      second_delta[c] = extend_delta(second_field, width[c]);
      even_delta[c] = (engine_cycle == 3'd0) ? 8'd0 : held_delta[c];
      odd_delta[c] = first_delta[c];
    end
  end

  always_ff @(posedge core_clock) begin
    if (engine_advance) begin
      held_delta <= second_delta;
    end
  end

  // the base addition is a stage of its own to keep the delta extraction and
  // the 8-bit add out of one cycle
  always_ff @(posedge core_clock) begin
    if (core_rst || flush) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= engine_advance;
    end
    if (engine_advance) begin
      sample_cycle <= engine_cycle;
      sample_half <= engine_half;
      sample_base <= base;
      sample_even_delta <= even_delta;
      sample_odd_delta <= odd_delta;
    end
  end

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      even_sample[c] = sample_base[c] + sample_even_delta[c];
      odd_sample[c] = sample_base[c] + sample_odd_delta[c];
    end
  end

  // staging
  always_ff @(posedge core_clock) begin
    if (sample_valid) begin
      for (int c = 0; c < 3; c++) begin
        staging[sample_cycle[2]][c][{sample_half, sample_cycle[1:0], 1'b0}] <= even_sample[c];
        staging[sample_cycle[2]][c][{sample_half, sample_cycle[1:0], 1'b1}] <= odd_sample[c];
      end
    end
  end

  // word writes, line 0 after the second block's row 0, line 1 after its row 1
  always_ff @(posedge core_clock) begin
    last_pair_column <= {1'b0, active_config.width_units, 3'b000} + {2'b00, active_config.width_units, 2'b00} - 7'd1;
  end

  always_ff @(posedge core_clock) begin
    if (core_rst || flush) begin
      line_pending <= '0;
      write_component <= '0;
      pair_column <= '0;
    end else begin
      for (int l = 0; l < 2; l++) begin
        if (write_valid[l] && write_ready[l]) begin
          write_component[l] <= write_component[l] + 2'd1;
          write_address[l] <= write_address[l] + 8'(COMPONENT_STRIDE);
          if (write_component[l] == 2'd2) begin
            line_pending[l] <= 1'b0;
            write_component[l] <= '0;
          end
        end
      end
      if (sample_valid && sample_half && sample_cycle == 3'd3) begin
        line_pending[0] <= 1'b1;
        write_address[0] <= {1'b0, pair_column};
        line_last_column[0] <= (pair_column == last_pair_column);
      end
      if (sample_valid && sample_half && sample_cycle == 3'd7) begin
        line_pending[1] <= 1'b1;
        write_address[1] <= {1'b0, pair_column};
        line_last_column[1] <= (pair_column == last_pair_column);
        pair_column <= (pair_column == last_pair_column) ? 7'd0 : pair_column + 7'd1;
      end
    end
  end

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      write_valid[l] = line_pending[l];
      write_data[l] = staging[l][write_component[l]];
      write_line_end[l] = line_last_column[l] & (write_component[l] == 2'd2);
    end
  end

endmodule
