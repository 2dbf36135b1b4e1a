module dsc_bit_packer
  import dsc_pkg::*;
(
  input  logic clk,
  input  logic reset,

  input  logic field_valid,
  input  logic [37:0] field,
  input  logic [5:0] field_length,
  input  logic field_end,
  input  logic [FULLNESS_BITS-1:0] field_end_padding,

  output logic busy,
  output logic word_valid,
  output logic [63:0] word
);

  localparam int WIDTH = 101;

  logic [WIDTH-1:0] bits;
  logic [6:0] count;
  logic [FULLNESS_BITS-1:0] padding;
  logic ending;

  logic full;
  logic flush;
  logic [6:0] base;
  logic [WIDTH-1:0] kept;
  logic [5:0] step;

  assign full = count[6];
  assign flush = ending && (padding == '0) && !full && (count != 7'd0);
  assign base = full ? {1'b0, count[5:0]} : (flush ? 7'd0 : count);
  assign kept = full ? {bits[WIDTH-65:0], 64'b0} : (flush ? '0 : bits);
  assign step = (padding > FULLNESS_BITS'(38)) ? 6'd38 : padding[5:0];
  assign busy = word_valid || full || ending;

  always_ff @(posedge clk) begin
    if (reset) begin
      count <= 7'd0;
      padding <= '0;
      ending <= 1'b0;
      word_valid <= 1'b0;
    end else begin
      word_valid <= full || flush;
      if (field_valid) begin
        count <= base + {1'b0, field_length};
      end else if (ending && (padding != '0)) begin
        count <= base + {1'b0, step};
        padding <= padding - FULLNESS_BITS'(step);
      end else begin
        count <= base;
        if (ending && (padding == '0) && ((full && (count == 7'd64)) || flush)) begin
          ending <= 1'b0;
        end
      end
      if (field_end) begin
        padding <= field_end_padding;
        ending <= 1'b1;
      end
    end
  end

  // bits past the count must stay zero, since fields and padding are merged by OR
  always_ff @(posedge clk) begin
    if (reset) begin
      bits <= '0;
    end else if (field_valid) begin
      bits <= kept | ({field, 63'b0} >> base);
    end else begin
      bits <= kept;
    end
    word <= bits[WIDTH-1 -: 64];
  end

endmodule
