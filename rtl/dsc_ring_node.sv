module dsc_ring_node
  import dsc_pkg::*;
(
  input  logic clk,
  input  logic rst,

  input  logic [7:0] ring_in_data,
  input  logic ring_in_valid,
  output logic [7:0] ring_out_data,
  output logic ring_out_valid,

  output logic commit,
  output config_t committed,
  input  logic status_applied,
  input  logic [3:0] status_frames,
  input  logic [2:0] status_dropped
);

  localparam logic [7:0] IDENTITY = 8'hD5;

  localparam logic [6:0] ADDRESS_ID = 7'h00;
  localparam logic [6:0] ADDRESS_STATUS = 7'h01;
  localparam logic [6:0] ADDRESS_WIDTH = 7'h02;
  localparam logic [6:0] ADDRESS_HEIGHT_LO = 7'h03;
  localparam logic [6:0] ADDRESS_HEIGHT_HI = 7'h04;
  localparam logic [6:0] ADDRESS_BPP = 7'h05;
  localparam logic [6:0] ADDRESS_THRESHOLD_FIRST = 7'h08;
  localparam logic [6:0] ADDRESS_THRESHOLD_LAST = 7'h15;
  localparam logic [6:0] ADDRESS_COMMIT = 7'h1F;

  localparam logic [7:0] RESET_WIDTH = 8'd7;
  localparam logic [7:0] RESET_HEIGHT_LO = 8'hD8;
  localparam logic [7:0] RESET_HEIGHT_HI = 8'h05;
  localparam logic [7:0] RESET_BPP = 8'd8;
  localparam int THRESHOLD_STEP = 384;


  // byte position within a transaction
  localparam logic [1:0] BYTE_HOP = 2'd0;
  localparam logic [1:0] BYTE_COMMAND = 2'd1;
  localparam logic [1:0] BYTE_DATA = 2'd2;

  logic [1:0] position;
  logic own;
  logic write;
  logic [6:0] address;

  logic [7:0] width;
  logic [7:0] height_lo;
  logic [7:0] height_hi;
  logic [7:0] bpp;
  logic [7:0] threshold_lo [QP_THRESHOLDS];
  logic [7:0] threshold_hi [QP_THRESHOLDS];

  logic hop_byte;
  logic command_byte;
  logic data_byte;
  logic hop_is_own;
  logic [7:0] hop_out;
  logic register_write;
  logic [7:0] read_value;
  logic [7:0] data_out;
  logic [3:0] threshold_index;
  logic threshold_address;

  // transaction framing
  assign hop_byte = ring_in_valid && position == BYTE_HOP;
  assign command_byte = ring_in_valid && position == BYTE_COMMAND;
  assign data_byte = ring_in_valid && position == BYTE_DATA;

  // the byte position keeps counting through a reset, so the tail of a
  // transaction that began during the reset is passed on and not taken as new
  always_ff @(posedge clk) begin
    if (!ring_in_valid || position == BYTE_DATA) begin
      position <= BYTE_HOP;
    end else begin
      position <= position + 2'd1;
    end
  end

  // hop byte
  assign hop_is_own = !ring_in_data[7] && ring_in_data[6:0] == 7'd0;

  always_comb begin
    if (ring_in_data[7]) begin
      hop_out = ring_in_data;
    end else if (hop_is_own) begin
      hop_out = 8'h80;
    end else begin
      hop_out = ring_in_data - 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      own <= 1'b0;
    end else if (hop_byte) begin
      own <= hop_is_own;
    end
  end

  // command byte
  always_ff @(posedge clk) begin
    if (command_byte) begin
      write <= ring_in_data[7];
      address <= ring_in_data[6:0];
    end
  end

  // register writes
  assign register_write = data_byte && own && write && !rst;
  assign commit = register_write && address == ADDRESS_COMMIT;
  assign threshold_address = address >= ADDRESS_THRESHOLD_FIRST && address <= ADDRESS_THRESHOLD_LAST;
  assign threshold_index = 4'((address - ADDRESS_THRESHOLD_FIRST) >> 1);

  always_ff @(posedge clk) begin
    if (rst) begin
      width <= RESET_WIDTH;
      height_lo <= RESET_HEIGHT_LO;
      height_hi <= RESET_HEIGHT_HI;
      bpp <= RESET_BPP;
    end else if (register_write) begin
      case (address)
        ADDRESS_WIDTH: width <= ring_in_data;
        ADDRESS_HEIGHT_LO: height_lo <= ring_in_data;
        ADDRESS_HEIGHT_HI: height_hi <= ring_in_data;
        ADDRESS_BPP: bpp <= ring_in_data;
        default: ;
      endcase
    end
  end

  for (genvar k = 0; k < QP_THRESHOLDS; k++) begin : g_threshold
    localparam logic [15:0] RESET_THRESHOLD = 16'(THRESHOLD_STEP * (k + 1));

    always_ff @(posedge clk) begin
      if (rst) begin
        threshold_lo[k] <= RESET_THRESHOLD[7:0];
        threshold_hi[k] <= RESET_THRESHOLD[15:8];
      end else if (register_write && threshold_address && threshold_index == 4'(k)) begin
        if (address[0]) begin
          threshold_hi[k] <= ring_in_data;
        end else begin
          threshold_lo[k] <= ring_in_data;
        end
      end
    end
  end

  // register reads
  always_comb begin
    read_value = 8'd0;
    case (address)
      ADDRESS_ID: read_value = IDENTITY;
      ADDRESS_STATUS: read_value = {status_frames, status_dropped, status_applied};
      ADDRESS_WIDTH: read_value = width;
      ADDRESS_HEIGHT_LO: read_value = height_lo;
      ADDRESS_HEIGHT_HI: read_value = height_hi;
      ADDRESS_BPP: read_value = bpp;
      default: begin
        if (threshold_address) begin
          read_value = address[0] ? threshold_hi[threshold_index[2:0]] : threshold_lo[threshold_index[2:0]];
        end
      end
    endcase
  end

  // ring output
  // Bytes keep flowing through a ring reset, unchanged, so that the nodes
  // further on still frame every transaction. own is cleared in reset, so the
  // rest of a transaction begun in the reset passes unchanged too.
  always_comb begin
    if (hop_byte && !rst) begin
      data_out = hop_out;
    end else if (data_byte && own && !write && !rst) begin
      data_out = read_value;
    end else begin
      data_out = ring_in_data;
    end
  end

  always_ff @(posedge clk) begin
    ring_out_valid <= ring_in_valid;
    ring_out_data <= data_out;
  end

  // committed snapshot
  dsc_config_commit u_commit (
    .clk(clk),
    .rst(rst),
    .load(commit),
    .width(width),
    .height_lo(height_lo),
    .height_hi(height_hi),
    .bpp(bpp),
    .threshold_lo(threshold_lo),
    .threshold_hi(threshold_hi),
    .committed(committed)
  );

endmodule
