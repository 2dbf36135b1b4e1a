module dsc_reorder_buffer
  import dsc_pkg::*;
(
  input  logic              core_clock,
  input  logic              core_rst,
  input  logic              frame_start,
  input  logic              frame_drop,
  input  config_t           active_config,
  input  logic [1:0]        write_valid,
  output logic [1:0]        write_ready,
  input  logic [1:0][7:0]   write_address,
  input  logic [1:0]        write_line_end,
  input  logic [1:0][127:0] write_data,
  output logic [1:0]        grp_valid,
  input  logic [1:0]        grp_ready,
  output logic [1:0][71:0]  grp_pixels,
  output logic [1:0]        grp_line_first,
  output logic [1:0]        grp_frame_first_line,
  output logic [1:0]        grp_frame_last
);

  localparam int COMPONENT_STRIDE = 84;

  logic             flush;

  // line SRAMs, index = 2 * tile buffer + line
  logic [3:0]        sram_enable;
  logic [3:0]        sram_write;
  logic [3:0][7:0]   sram_address;
  logic [3:0][127:0] sram_read_data;

  // ownership
  logic [3:0]        filled;
  logic [1:0][3:0]   released;
  logic [1:0][3:0]   release_now;
  logic [1:0]        write_buffer;
  logic [1:0]        write_fire;

  // readers
  logic              phase;
  logic [1:0]        read_buffer;
  logic [1:0]        read_line;
  logic [1:0][1:0]   read_component;
  logic [1:0][5:0]   read_column;
  logic [1:0][7:0]   read_address;
  logic [1:0][7:0]   column_address;
  logic [1:0][10:0]  read_tile_row;
  logic [1:0]        read_finished;
  logic [1:0]        read_fire;
  logic [1:0][1:0]   read_sram;
  logic [1:0][7:0]   slice_base;
  logic [5:0]        last_read_column;
  logic [10:0]       last_tile_row;
  logic [7:0]        last_group;
  logic              return_valid;
  logic              return_slice;
  logic [1:0]        return_component;
  logic [1:0]        return_sram;
  logic [127:0]      return_data;

  // per slice column holding and pixel queue
  logic [1:0][2:0][127:0] holding;
  logic [1:0][2:0]   holding_valid;
  logic [1:0]        queue_load;
  logic [1:0]        queue_pop;
  logic [1:0][17:0][23:0] queue;
  logic [1:0][15:0][23:0] column_pixel;
  logic [1:0][4:0]   queue_count;
  logic [1:0][1:0]   queue_head;
  logic [1:0][7:0]   output_group;
  logic [1:0]        output_line;
  logic [1:0][10:0]  output_tile_row;

  assign flush = frame_start | frame_drop;

  always_ff @(posedge core_clock) begin
    last_read_column <= {1'b0, active_config.width_units, 2'b00} + {2'b00, active_config.width_units, 1'b0} - 6'd1;
    last_tile_row <= active_config.tile_rows - 11'd1;
    last_group <= {active_config.width_units, 5'b00000} - 8'd1;
  end

  // slice 1 starts at column W/32, taken straight from the configuration
  // because positions are reset in the cycle the configuration changes
  assign slice_base[0] = '0;
  assign slice_base[1] = {3'b000, active_config.width_units, 2'b00} + {4'b0000, active_config.width_units, 1'b0};

  // write side
  always_comb begin
    for (int l = 0; l < 2; l++) begin
      write_ready[l] = ~filled[{write_buffer[l], 1'(l)}];
      write_fire[l] = write_valid[l] & write_ready[l];
    end
  end

  always_ff @(posedge core_clock) begin
    if (core_rst || flush) begin
      write_buffer <= '0;
    end else begin
      for (int l = 0; l < 2; l++) begin
        if (write_fire[l] && write_line_end[l]) begin
          write_buffer[l] <= ~write_buffer[l];
        end
      end
    end
  end

  // a line SRAM is filled by its last write and freed when both slices have
  // issued their last read of it, so writes and reads never meet in one SRAM
  always_ff @(posedge core_clock) begin
    if (core_rst || flush) begin
      filled <= '0;
      released <= '0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        if ((released[0][i] | release_now[0][i]) & (released[1][i] | release_now[1][i])) begin
          filled[i] <= 1'b0;
          released[0][i] <= 1'b0;
          released[1][i] <= 1'b0;
        end else begin
          released[0][i] <= released[0][i] | release_now[0][i];
          released[1][i] <= released[1][i] | release_now[1][i];
        end
      end
      for (int l = 0; l < 2; l++) begin
        if (write_fire[l] && write_line_end[l]) begin
          filled[{write_buffer[l], 1'(l)}] <= 1'b1;
        end
      end
    end
  end

  // read side, slice s issues reads in the cycles where phase equals s
  always_ff @(posedge core_clock) begin
    if (core_rst) begin
      phase <= 1'b0;
    end else begin
      phase <= ~phase;
    end
  end

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      read_sram[s] = {read_buffer[s], read_line[s]};
      read_fire[s] = (phase == 1'(s)) & ~read_finished[s] & filled[read_sram[s]] & ~released[s][read_sram[s]]
                     & ~holding_valid[s][read_component[s]];
      release_now[s] = '0;
      if (read_fire[s] && read_component[s] == 2'd2 && read_column[s] == last_read_column) begin
        release_now[s][read_sram[s]] = 1'b1;
      end
    end
  end

  always_ff @(posedge core_clock) begin
    if (core_rst || flush) begin
      read_buffer <= '0;
      read_line <= '0;
      read_component <= '0;
      read_column <= '0;
      read_tile_row <= '0;
      read_finished <= '0;
      read_address <= slice_base;
      column_address <= slice_base;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (read_fire[s]) begin
          if (read_component[s] != 2'd2) begin
            read_component[s] <= read_component[s] + 2'd1;
            read_address[s] <= read_address[s] + 8'(COMPONENT_STRIDE);
          end else begin
            read_component[s] <= '0;
            if (read_column[s] == last_read_column) begin
              read_column[s] <= '0;
              read_address[s] <= slice_base[s];
              column_address[s] <= slice_base[s];
              read_line[s] <= ~read_line[s];
              if (read_line[s]) begin
                read_buffer[s] <= ~read_buffer[s];
                read_tile_row[s] <= read_tile_row[s] + 11'd1;
                if (read_tile_row[s] == last_tile_row) begin
                  read_finished[s] <= 1'b1;
                end
              end
            end else begin
              read_column[s] <= read_column[s] + 6'd1;
              read_address[s] <= column_address[s] + 8'd1;
              column_address[s] <= column_address[s] + 8'd1;
            end
          end
        end
      end
    end
  end

  // SRAM ports
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      sram_write[i] = write_fire[i % 2] & (write_buffer[i % 2] == 1'(i / 2));
      sram_enable[i] = sram_write[i] | (read_fire[phase] & (read_sram[phase] == 2'(i)));
      sram_address[i] = sram_write[i] ? write_address[i % 2] : read_address[phase];
    end
  end

  dsc_sram_256x128 u_line0 (
    .clk   (core_clock),
    .ce    (sram_enable[0]),
    .we    (sram_write[0]),
    .addr  (sram_address[0]),
    .wdata (write_data[0]),
    .rdata (sram_read_data[0])
  );

  dsc_sram_256x128 u_line1 (
    .clk   (core_clock),
    .ce    (sram_enable[1]),
    .we    (sram_write[1]),
    .addr  (sram_address[1]),
    .wdata (write_data[1]),
    .rdata (sram_read_data[1])
  );

  dsc_sram_256x128 u_line2 (
    .clk   (core_clock),
    .ce    (sram_enable[2]),
    .we    (sram_write[2]),
    .addr  (sram_address[2]),
    .wdata (write_data[0]),
    .rdata (sram_read_data[2])
  );

  dsc_sram_256x128 u_line3 (
    .clk   (core_clock),
    .ce    (sram_enable[3]),
    .we    (sram_write[3]),
    .addr  (sram_address[3]),
    .wdata (write_data[1]),
    .rdata (sram_read_data[3])
  );

  // read return
  always_ff @(posedge core_clock) begin
    if (core_rst || flush) begin
      return_valid <= 1'b0;
    end else begin
      return_valid <= read_fire[phase];
    end
    return_slice <= phase;
    return_component <= read_component[phase];
    return_sram <= read_sram[phase];
  end

  assign return_data = sram_read_data[return_sram];

  always_ff @(posedge core_clock) begin
    if (core_rst || flush) begin
      holding_valid <= '0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (queue_load[s]) begin
          holding_valid[s] <= '0;
        end
      end
      if (return_valid) begin
        holding_valid[return_slice][return_component] <= 1'b1;
      end
    end
  end

  always_ff @(posedge core_clock) begin
    if (return_valid) begin
      holding[return_slice][return_component] <= return_data;
    end
  end

  // pixel queue, one 16-pixel column in, 3-pixel groups out
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      grp_valid[s] = (queue_count[s] >= 5'd3);
      queue_pop[s] = grp_valid[s] & grp_ready[s];
      queue_load[s] = (&holding_valid[s]) & (queue_count[s] < 5'd3);
      case (queue_head[s])
        2'd0: grp_pixels[s] = {queue[s][2], queue[s][1], queue[s][0]};
        2'd1: grp_pixels[s] = {queue[s][3], queue[s][2], queue[s][1]};
        default: grp_pixels[s] = {queue[s][4], queue[s][3], queue[s][2]};
      endcase
      for (int j = 0; j < 16; j++) begin
        column_pixel[s][j] = {holding[s][2][8*j +: 8], holding[s][1][8*j +: 8], holding[s][0][8*j +: 8]};
      end
    end
  end

  // a column always lands in entries 2 to 17, and the head moves instead
  always_ff @(posedge core_clock) begin
    if (core_rst || flush) begin
      queue_count <= '0;
      queue_head <= '0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (queue_pop[s]) begin
          queue_count[s] <= queue_count[s] - 5'd3;
        end else if (queue_load[s]) begin
          queue_count[s] <= queue_count[s] + 5'd16;
          queue_head[s] <= 2'd2 - queue_count[s][1:0];
        end
      end
    end
  end

  // pixels left at a load always end at entry 2, because the head plus the
  // count drops by three at every pop from 18, so one step down puts them
  // just ahead of the new column
  always_ff @(posedge core_clock) begin
    for (int s = 0; s < 2; s++) begin
      if (queue_pop[s]) begin
        for (int i = 0; i < 15; i++) begin
          queue[s][i] <= queue[s][i + 3];
        end
      end else if (queue_load[s]) begin
        queue[s][0] <= queue[s][1];
        queue[s][1] <= queue[s][2];
        for (int i = 0; i < 16; i++) begin
          queue[s][i + 2] <= column_pixel[s][i];
        end
      end
    end
  end

  // group position and markers
  always_ff @(posedge core_clock) begin
    if (core_rst || flush) begin
      output_group <= '0;
      output_line <= '0;
      output_tile_row <= '0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (queue_pop[s]) begin
          if (output_group[s] == last_group) begin
            output_group[s] <= '0;
            output_line[s] <= ~output_line[s];
            if (output_line[s]) begin
              output_tile_row[s] <= output_tile_row[s] + 11'd1;
            end
          end else begin
            output_group[s] <= output_group[s] + 8'd1;
          end
        end
      end
    end
  end

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      grp_line_first[s] = (output_group[s] == 8'd0);
      grp_frame_first_line[s] = (output_tile_row[s] == 11'd0) & ~output_line[s];
      grp_frame_last[s] = (output_tile_row[s] == last_tile_row) & output_line[s] & (output_group[s] == last_group);
    end
  end

endmodule
