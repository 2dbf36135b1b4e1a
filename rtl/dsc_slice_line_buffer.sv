module dsc_slice_line_buffer
  import dsc_pkg::*;
(
  input  logic clk,
  input  logic start,
  input  logic [2:0] width_units,
  input  logic [1:0] phase,
  input  logic advance,

  // group in slot A
  input  logic a_valid,
  input  logic [1:0] a_offset,

  // window samples above the group in slot A, one cycle after the window settles
  output logic [2:0][2:0][7:0] above,
  output logic [2:0][7:0] above_left,

  // group in slot C and its reconstruction
  input  logic c_valid,
  input  logic c_line_first,
  input  logic [1:0] c_offset,
  input  logic [2:0][2:0][7:0] recon,

  // line memories, one per component
  output logic line_ce,
  output logic line_we,
  output logic [7:0] line_addr,
  output logic [2:0][31:0] line_wdata,
  input  logic [2:0][31:0] line_rdata
);

  logic [2:0][63:0] window;
  logic [2:0][7:0] previous;
  logic [7:0] read_address;
  logic [7:0] write_address;
  logic [7:0] last_address;
  logic [2:0][23:0] staging;
  logic shift;
  logic read;
  logic write;

  // words per slice line, 24 per width unit
  assign last_address = {width_units, 4'b0} + {1'b0, width_units, 3'b0} - 8'd1;

  // one word is fetched for every group that leaves its first word
  assign shift = a_valid && (a_offset != 2'd0);
  assign read = shift && (phase == 2'd1);
  assign write = c_valid && (phase == 2'd0) && (c_offset != 2'd0);

  always_ff @(posedge clk) begin
    if (start) begin
      read_address <= 8'd2;
    end else if (read) begin
      if (read_address == last_address) begin
        read_address <= 8'd0;
      end else begin
        read_address <= read_address + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance && shift) begin
      for (int c = 0; c < 3; c++) begin
        window[c] <= {line_rdata[c], window[c][63:32]};
        previous[c] <= window[c][31:24];
      end
    end
  end

  // above samples of the group
  always_ff @(posedge clk) begin
    for (int c = 0; c < 3; c++) begin
      for (int i = 0; i < 3; i++) begin
        above[i][c] <= window[c][8 * (int'(a_offset) + i) +: 8];
      end
      if (a_offset == 2'd0) begin
        above_left[c] <= previous[c];
      end else begin
        above_left[c] <= window[c][8 * (int'(a_offset) - 1) +: 8];
      end
    end
  end

  // reconstructed line, assembled into whole words
  always_ff @(posedge clk) begin
    if (c_valid && (phase == 2'd0)) begin
      if (c_line_first) begin
        write_address <= 8'd0;
      end else if (write) begin
        write_address <= write_address + 8'd1;
      end
      for (int c = 0; c < 3; c++) begin
        case (c_offset)
          2'd0: staging[c] <= {recon[2][c], recon[1][c], recon[0][c]};
          2'd3: staging[c] <= {staging[c][23:16], recon[2][c], recon[1][c]};
          2'd2: staging[c] <= {staging[c][23:8], recon[2][c]};
          default: staging[c] <= staging[c];
        endcase
      end
    end
  end

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      case (c_offset)
        2'd3: line_wdata[c] = {recon[0][c], staging[c][23:0]};
        2'd2: line_wdata[c] = {recon[1][c], recon[0][c], staging[c][15:0]};
        default: line_wdata[c] = {recon[2][c], recon[1][c], recon[0][c], staging[c][7:0]};
      endcase
    end
  end

  assign line_ce = read || write;
  assign line_we = write;
  assign line_addr = write ? write_address : read_address;

endmodule
