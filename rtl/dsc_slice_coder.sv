module dsc_slice_coder
  import dsc_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic [1:0] phase,
  input  logic [3:0] fallback_width,

  // group in slot C
  input  logic valid,
  input  logic last,
  input  logic [1:0] mode,
  input  logic [2:0][3:0] sizes,
  input  logic [2:0][2:0][8:0] scaled,
  input  logic [2:0][2:0] negative,
  input  logic [2:0][HISTORY_INDEX_BITS-1:0] index,
  input  logic [2:0][7:0] fallback,
  input  logic [5:0] padding,
  input  logic [FULLNESS_BITS-1:0] end_padding,

  // one field a cycle, most significant bit first
  output logic field_valid,
  output logic [37:0] field,
  output logic [5:0] field_length,
  output logic field_end,
  output logic [FULLNESS_BITS-1:0] field_end_padding
);

  localparam int IB = HISTORY_INDEX_BITS;

  logic [1:0] component;
  logic [3:0] size;
  logic [36:0] body;
  logic [7:0] keep_mask;
  logic [7:0] top_bits;
  logic [2:0][8:0] quantized;

  assign component = (phase == 2'd0) ? 2'd0 : (phase == 2'd1) ? 2'd1 : 2'd2;
  assign size = sizes[component];
  assign keep_mask = 8'hFF << (4'd8 - fallback_width);
  assign top_bits = fallback[component] & keep_mask;

  // residual level is half the scaled magnitude, rounded up
  always_comb begin
    for (int i = 0; i < 3; i++) begin
      logic [9:0] level;
      level = ({1'b0, scaled[i][component]} + 10'd1) >> 1;
      quantized[i] = negative[i][component] ? -level[8:0] : level[8:0];
    end
  end

  // size in unary, then the three residuals in size bits each
  always_comb begin
    body = '0;
    for (int s = 0; s < 10; s++) begin
      logic [36:0] mask;
      logic [36:0] ones;
      logic [36:0] candidate;
      mask = (37'd1 << s) - 37'd1;
      ones = mask << (3 * s + 1);
      candidate = (ones
                   | (({28'b0, quantized[0]} & mask) << (2 * s))
                   | (({28'b0, quantized[1]} & mask) << s)
                   | ({28'b0, quantized[2]} & mask)) << (36 - 4 * s);
      if (size == 4'(s)) begin
        body = candidate;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      field_valid <= 1'b0;
      field_end <= 1'b0;
    end else begin
      field_valid <= valid;
      field_end <= valid && last && (phase == 2'd2);
    end
  end

  always_ff @(posedge clk) begin
    field_end_padding <= end_padding;
    case (mode)
      2'd2: begin
        if (phase == 2'd0) begin
          field <= {2'b10, index[0], index[1], index[2], (36 - 3 * IB)'(0)};
          field_length <= 6'(2 + 3 * IB);
        end else begin
          field <= '0;
          field_length <= (phase == 2'd2) ? padding : 6'd0;
        end
      end
      2'd3: begin
        if (phase == 2'd0) begin
          field <= {2'b11, top_bits, 28'b0};
          field_length <= 6'd2 + 6'(fallback_width);
        end else begin
          field <= {top_bits, 30'b0};
          field_length <= 6'(fallback_width) + ((phase == 2'd2) ? padding : 6'd0);
        end
      end
      default: begin
        if (phase == 2'd0) begin
          field <= {1'b0, body};
          field_length <= {size, 2'b0} + 6'd2;
        end else begin
          field <= {body, 1'b0};
          field_length <= {size, 2'b0} + 6'd1 + ((phase == 2'd2) ? padding : 6'd0);
        end
      end
    endcase
  end

endmodule
