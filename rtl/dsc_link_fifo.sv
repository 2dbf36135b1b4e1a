module dsc_link_fifo (
  input  logic core_clock,
  input  logic core_rst,
  input  logic write_valid,
  input  logic [32:0] write_data,
  output logic write_ready,
  output logic core_hold,

  input  logic lane_clock,
  input  logic lane_rst,
  output logic read_valid,
  output logic [32:0] read_data,
  input  logic read_ready,
  output logic core_reset_lane
);

  localparam int DEPTH = 16;

  logic [32:0] entries [DEPTH];

  logic [4:0] write_binary;
  logic [4:0] write_gray;
  logic [4:0] read_gray_core;
  logic [4:0] write_next;
  logic full;

  logic [4:0] read_binary;
  logic [4:0] read_gray;
  logic [4:0] write_gray_lane;
  logic [4:0] read_next;
  logic flushing;
  logic empty;

  // reset handshake
  // The core side holds, and only then rewinds its pointer, while the lane side flushes. A rewind
  // that the lane side could still sample would read as any pointer value, so neither synchronizer
  // here is reset: a reset of one side must not hide the state of the other.
  dsc_sync #(
    .WIDTH(1)
  ) u_core_reset_sync (
    .clk(lane_clock),
    .rst(1'b0),
    .d(core_rst),
    .q(core_reset_lane)
  );

  always_ff @(posedge lane_clock) begin
    flushing <= lane_rst | core_reset_lane;
  end

  dsc_sync #(
    .WIDTH(1)
  ) u_flush_sync (
    .clk(core_clock),
    .rst(1'b0),
    .d(flushing),
    .q(core_hold)
  );

  // write side
  assign write_next = write_binary + 5'd1;
  assign full = write_gray == {~read_gray_core[4:3], read_gray_core[2:0]};
  assign write_ready = ~core_hold & ~full;

  always_ff @(posedge core_clock) begin
    if (core_hold) begin
      write_binary <= '0;
      write_gray <= '0;
    end else if (write_valid && write_ready) begin
      write_binary <= write_next;
      write_gray <= write_next ^ (write_next >> 1);
    end
  end

  always_ff @(posedge core_clock) begin
    if (write_valid && write_ready) begin
      entries[write_binary[3:0]] <= write_data;
    end
  end

  dsc_sync #(
    .WIDTH(5)
  ) u_read_pointer_sync (
    .clk(core_clock),
    .rst(1'b0),
    .d(read_gray),
    .q(read_gray_core)
  );

  // read side
  assign read_next = read_binary + 5'd1;
  assign empty = read_gray == write_gray_lane;
  assign read_valid = ~empty & ~core_reset_lane & ~lane_rst;
  assign read_data = entries[read_binary[3:0]];

  always_ff @(posedge lane_clock) begin
    if (lane_rst || core_reset_lane) begin
      read_binary <= '0;
      read_gray <= '0;
    end else if (read_valid && read_ready) begin
      read_binary <= read_next;
      read_gray <= read_next ^ (read_next >> 1);
    end
  end

  dsc_sync #(
    .WIDTH(5)
  ) u_write_pointer_sync (
    .clk(lane_clock),
    .rst(1'b0),
    .d(write_gray),
    .q(write_gray_lane)
  );

endmodule
