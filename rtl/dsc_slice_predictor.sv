module dsc_slice_predictor (
  input  logic clk,
  input  logic [3:0] fallback_width,

  // group in slot A, stable for the three cycles of the slot
  input  logic [2:0][2:0][7:0] pixels,
  input  logic line_first,
  input  logic first_line,
  input  logic [2:0][2:0][7:0] above,
  input  logic [2:0][7:0] above_left,

  // loop state: last reconstructed pixel and quantization parameter
  input  logic start,
  input  logic update,
  input  logic [2:0][7:0] next_left,
  input  logic [2:0][7:0] left,
  input  logic [2:0] qp,

  // first cycle of slot B
  output logic [2:0][2:0][7:0] current,

  // third cycle of slot B
  output logic [2:0][2:0][7:0] recon,
  output logic [2:0][3:0] sizes,
  output logic [2:0][2:0][8:0] scaled,
  output logic [2:0][2:0] negative,
  output logic [2:0][7:0] fallback
);

  // operands that do not depend on the left pixel
  logic [2:0][2:0][7:0] pre_x;
  logic [2:0][2:0][7:0] pre_b;
  logic [2:0][2:0][7:0] pre_c;
  logic [2:0][2:0][8:0] pre_d;
  logic [2:0][2:0][9:0] pre_xbc;
  logic [2:0][2:0][8:0] pre_eb;
  logic [2:0][2:0] pre_cb_ge;
  logic [2:0][2:0] pre_cb_le;
  logic pre_first_line;
  logic [2:0][7:0] pre_fallback;
  logic [7:0] keep_mask;
  logic [7:0] half_step;

  assign keep_mask = 8'hFF << (4'd8 - fallback_width);
  assign half_step = 8'(({8'b0, 1'b1} << (4'd8 - fallback_width)) >> 1);

  always_ff @(posedge clk) begin
    pre_first_line <= first_line;
    for (int c = 0; c < 3; c++) begin
      logic [7:0] b;
      logic [7:0] cc;
      logic [8:0] eb;
      pre_fallback[c] <= (pixels[1][c] & keep_mask) | half_step;
      for (int i = 0; i < 3; i++) begin
        b = above[i][c];
        if (i > 0) begin
          cc = above[i - 1][c];
        end else if (line_first) begin
          cc = above[0][c];
        end else begin
          cc = above_left[c];
        end
        pre_x[i][c] <= pixels[i][c];
        pre_b[i][c] <= b;
        pre_c[i][c] <= cc;
        eb = {1'b0, pixels[i][c]} - {1'b0, b};
        pre_d[i][c] <= {1'b0, b} - {1'b0, cc};
        pre_xbc[i][c] <= {eb[8], eb} + {2'b0, cc};
        pre_eb[i][c] <= eb;
        pre_cb_ge[i][c] <= cc >= b;
        pre_cb_le[i][c] <= cc <= b;
      end
    end
  end

  assign current = pre_x;

  // left pixel of the group, loaded at the same edge as the history front
  // the line start is chosen ahead of this register so that G1 starts at a flop, and the new
  // reconstruction enters through the last mux so that the recon loop is no longer than before
  logic [2:0][7:0] group_left;

  always_ff @(posedge clk) begin
    for (int c = 0; c < 3; c++) begin
      if (update && !start && !line_first) begin
        group_left[c] <= next_left[c];
      end else if (line_first) begin
        group_left[c] <= first_line ? 8'd128 : above[0][c];
      end else if (start) begin
        group_left[c] <= 8'd0;
      end else begin
        group_left[c] <= left[c];
      end
    end
  end

  // G1 prediction and residual
  logic [2:0][2:0][7:0] g1_prediction;
  logic [2:0][2:0][7:0] g1_magnitude;
  logic [2:0][2:0] g1_negative;
  logic [2:0][7:0] g1_fallback;

  always_ff @(posedge clk) begin
    g1_fallback <= pre_fallback;
    for (int c = 0; c < 3; c++) begin
      logic [7:0] a;
      a = group_left[c];
      for (int i = 0; i < 3; i++) begin
        logic ca_ge;
        logic ca_le;
        logic ab_ge;
        logic ab_le;
        logic [1:0] select;
        logic [10:0] ea;
        logic [10:0] ed;
        logic [10:0] e;
        ca_ge = pre_c[i][c] >= a;
        ca_le = pre_c[i][c] <= a;
        ab_ge = a >= pre_b[i][c];
        ab_le = a <= pre_b[i][c];
        // 0 left, 1 above, 2 gradient
        if (pre_first_line) begin
          select = 2'd0;
        end else if (ca_ge && pre_cb_ge[i][c]) begin
          select = ab_le ? 2'd0 : 2'd1;
        end else if (ca_le && pre_cb_le[i][c]) begin
          select = ab_ge ? 2'd0 : 2'd1;
        end else begin
          select = 2'd2;
        end
        ea = {3'b0, pre_x[i][c]} - {3'b0, a};
        ed = {pre_xbc[i][c][9], pre_xbc[i][c]} - {3'b0, a};
        case (select)
          2'd0: begin
            e = ea;
            g1_prediction[i][c] <= a;
          end
          2'd1: begin
            e = {{2{pre_eb[i][c][8]}}, pre_eb[i][c]};
            g1_prediction[i][c] <= pre_b[i][c];
          end
          default: begin
            e = ed;
            g1_prediction[i][c] <= 8'({1'b0, a} + pre_d[i][c]);
          end
        endcase
        g1_negative[i][c] <= e[10];
        g1_magnitude[i][c] <= e[10] ? 8'(-e) : e[7:0];
      end
    end
  end

  // G2 quantization, reconstruction and size
  logic [7:0] round;
  logic [8:0] keep;

  assign round = 8'((9'd1 << qp) >> 1);
  assign keep = 9'h1FF << qp;

  always_ff @(posedge clk) begin
    fallback <= g1_fallback;
    negative <= g1_negative;
    for (int c = 0; c < 3; c++) begin
      logic [8:0] fits;
      fits = 9'h1FF;
      for (int i = 0; i < 3; i++) begin
        logic [8:0] rounded;
        logic [8:0] step;
        logic [9:0] sum;
        logic [8:0] shifted;
        rounded = {1'b0, g1_magnitude[i][c]} + {1'b0, round};
        step = rounded & keep;
        if (g1_negative[i][c]) begin
          sum = {2'b0, g1_prediction[i][c]} - {1'b0, step};
          recon[i][c] <= sum[9] ? 8'd0 : sum[7:0];
        end else begin
          sum = {2'b0, g1_prediction[i][c]} + {1'b0, step};
          recon[i][c] <= sum[8] ? 8'd255 : sum[7:0];
        end
        // twice the magnitude over the step, so the size test needs no rounding adder
        shifted = {g1_magnitude[i][c], 1'b0} >> qp;
        scaled[i][c] <= shifted;
        fits[0] = fits[0] & (shifted == 9'd0);
        for (int s = 1; s < 9; s++) begin
          if (g1_negative[i][c]) begin
            fits[s] = fits[s] & (shifted <= 9'(1 << s));
          end else begin
            fits[s] = fits[s] & (shifted <= 9'((1 << s) - 2));
          end
        end
      end
      sizes[c] <= 4'd9;
      for (int s = 8; s >= 0; s--) begin
        if (fits[s]) begin
          sizes[c] <= 4'(s);
        end
      end
    end
  end

endmodule
