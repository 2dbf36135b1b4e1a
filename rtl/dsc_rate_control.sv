module dsc_rate_control
  import dsc_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic start,
  input  logic [3:0] bpp,
  input  logic [QP_THRESHOLDS*FULLNESS_BITS-1:0] thresholds,

  // group in its first cycle of slot C
  input  logic update,
  input  logic [6:0] length,

  output logic busy,
  output logic [3:0] fallback_width,
  output logic [2:0] qp,
  output logic [4:0] size_limit,
  output logic history_over,
  output logic [5:0] padding,
  output logic [FULLNESS_BITS-1:0] end_padding
);

  localparam int HISTORY_LENGTH = 2 + 3 * HISTORY_INDEX_BITS;
  localparam int FB = FULLNESS_BITS;

  logic [FB-1:0] fullness;
  logic [FB:0] surplus;
  logic [QP_THRESHOLDS-1:0][7:0] margin;
  logic [FB-1:0] model_size;
  logic [1:0] settle;
  logic [5:0] budget;

  assign model_size = {budget, 7'b0};
  assign busy = settle != 2'd0;

  // fullness and next qp
  always_ff @(posedge clk) begin
    if (reset) begin
      settle <= 2'd0;
    end else if (start) begin
      budget <= 6'(3 * bpp);
      case (bpp)
        4'd6: fallback_width <= 4'd5;
        4'd7: fallback_width <= 4'd6;
        4'd8: fallback_width <= 4'd7;
        default: fallback_width <= 4'd8;
      endcase
      fullness <= {6'(3 * bpp), 7'b0};
      settle <= 2'd2;
    end else begin
      if (settle != 2'd0) begin
        settle <= settle - 2'd1;
      end
      if (update || (settle == 2'd1)) begin
        logic [6:0] size;
        logic [FB+1:0] level;
        logic [2:0] count;
        size = update ? length : {1'b0, budget};
        level = {surplus[FB], surplus} + {{(FB-5){1'b0}}, size};
        count = 3'd0;
        for (int k = 0; k < QP_THRESHOLDS; k++) begin
          count = count + {2'b0, $signed({1'b0, size}) > $signed(margin[k])};
        end
        qp <= count;
        if (level[FB+1]) begin
          fullness <= '0;
          padding <= 6'(-level);
        end else begin
          fullness <= level[FB-1:0];
          padding <= 6'd0;
        end
        end_padding <= model_size - (level[FB+1] ? FB'(0) : level[FB-1:0]);
      end
    end
  end

  // terms that follow the fullness one cycle later
  always_ff @(posedge clk) begin
    logic [FB+1:0] room;
    room = {2'b0, model_size} + {{(FB-4){1'b0}}, budget} - {2'b0, fullness} - (FB+2)'(4);
    surplus <= {1'b0, fullness} - {{(FB-5){1'b0}}, budget};
    size_limit <= (room[FB+1:2] > (FB)'(31)) ? 5'd31 : room[6:2];
    history_over <= (FB+2)'(HISTORY_LENGTH) > room + (FB+2)'(4);
    for (int k = 0; k < QP_THRESHOLDS; k++) begin
      logic [FB+2:0] gap;
      gap = {3'b0, thresholds[FB*k +: FB]} + {{(FB-3){1'b0}}, budget} - {3'b0, fullness};
      if (gap[FB+2]) begin
        margin[k] <= 8'hFF;
      end else if (gap > (FB+3)'(127)) begin
        margin[k] <= 8'd127;
      end else begin
        margin[k] <= gap[7:0];
      end
    end
  end

endmodule
