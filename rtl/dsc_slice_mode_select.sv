module dsc_slice_mode_select
  import dsc_pkg::*;
(
  input  logic [2:0][3:0] sizes,
  input  logic [2:0] hit,
  input  logic [4:0] size_limit,
  input  logic history_over,
  input  logic [3:0] fallback_width,
  input  logic [2:0][2:0][7:0] predicted,
  input  logic [2:0][2:0][7:0] history_value,
  input  logic [2:0][7:0] fallback_value,
  output logic [1:0] mode,
  output logic [6:0] length,
  output logic [2:0][2:0][7:0] recon
);

  localparam int HISTORY_LENGTH = 2 + 3 * HISTORY_INDEX_BITS;
  localparam int HISTORY_SIZES = (HISTORY_LENGTH - 4) / 4 + 1;

  logic [4:0] size_sum;
  logic prefer_history;
  logic fall_back;

  assign size_sum = 5'(sizes[0]) + 5'(sizes[1]) + 5'(sizes[2]);
  assign prefer_history = (&hit) && (size_sum >= 5'(HISTORY_SIZES));
  assign fall_back = prefer_history ? history_over : (size_sum > size_limit);

  // mode 0 predictive, 2 history, 3 fallback
  always_comb begin
    if (fall_back) begin
      mode = 2'd3;
      length = 7'd2 + 7'(fallback_width) + 7'(fallback_width) + 7'(fallback_width);
      for (int i = 0; i < 3; i++) begin
        recon[i] = fallback_value;
      end
    end else if (prefer_history) begin
      mode = 2'd2;
      length = 7'(HISTORY_LENGTH);
      recon = history_value;
    end else begin
      mode = 2'd0;
      length = 7'd4 + {size_sum, 2'b0};
      recon = predicted;
    end
  end

endmodule
