module dsc_slice_history
  import dsc_pkg::*;
(
  input  logic clk,
  input  logic [1:0] phase,
  input  logic start,
  input  logic update,
  input  logic [2:0][2:0][7:0] recon,

  // group in slot A, one-hot pixel of the slot, and whether slot B holds a group during that slot
  input  logic [2:0][2:0][7:0] early_pixels,
  input  logic [2:0] early_select,
  input  logic b_valid,

  // group in its first cycle of slot B
  input  logic [2:0][2:0][7:0] current,
  input  logic [2:0] qp,

  // third cycle of slot B
  output logic [2:0] hit,
  output logic [2:0][HISTORY_INDEX_BITS-1:0] index,
  output logic [2:0][2:0][7:0] value,
  output logic [2:0][7:0] newest,
  output logic [2:0][2:0][7:0] front
);

  localparam int N = HISTORY_ENTRIES;
  localparam int IB = HISTORY_INDEX_BITS;
  localparam int EARLY = N - 3;

  logic [N-1:0][2:0][7:0] entries;

  // insert the group at the front, pixel 2 first
  always_ff @(posedge clk) begin
    if (start) begin
      entries <= '0;
    end else if (update) begin
      entries <= {entries[N-4:0], recon[0], recon[1], recon[2]};
    end
  end

  assign newest = entries[0];
  assign front = entries[2:0];

  // thermometer over qp of max |x - h| <= ((1 << qp) >> 1), from the signed difference alone
  function automatic logic [7:0] near(input logic [2:0][7:0] x, input logic [2:0][7:0] h);
    logic [7:0] result;
    result = 8'hFF;
    for (int c = 0; c < 3; c++) begin
      logic [8:0] d;
      d = {1'b0, x[c]} - {1'b0, h[c]};
      result[0] = result[0] & (d == 9'd0);
      for (int k = 0; k < 7; k++) begin
        logic above_zero;
        logic low_zero;
        logic below_ones;
        above_zero = (d >> (k + 1)) == 9'd0;
        low_zero = (d & 9'((1 << k) - 1)) == 9'd0;
        below_ones = (d >> k) == (9'h1FF >> k);
        result[k + 1] = result[k + 1] & ((above_zero && (!d[k] || low_zero)) || below_ones);
      end
    end
    return result;
  endfunction

  // early search, one pixel a cycle over slot A
  // every entry is compared and b_valid picks among the results, because as a select ahead of
  // the compare its fanout tree sat at the start of this cone
  logic [2:0][7:0] early_pixel;
  logic [N-1:0][7:0] near_any;
  logic [EARLY-1:0][7:0] early_near;

  always_comb begin
    early_pixel = '0;
    for (int i = 0; i < 3; i++) begin
      early_pixel = early_pixel | (early_pixels[i] & {24{early_select[i]}});
    end
    for (int j = 0; j < N; j++) begin
      near_any[j] = near(early_pixel, entries[j]);
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < EARLY; j++) begin
      early_near[j] <= b_valid ? near_any[j] : near_any[j + 3];
    end
  end

  // lowest surviving hit for every qp, already moved past the three new entries
  logic [2:0][7:0] old_hit;
  logic [2:0][7:0][IB-1:0] old_index;
  logic [7:0] early_hit;
  logic [7:0][IB-1:0] early_index;

  always_comb begin
    for (int q = 0; q < 8; q++) begin
      early_hit[q] = 1'b0;
      early_index[q] = '0;
      for (int j = EARLY - 1; j >= 0; j--) begin
        if (early_near[j][q]) begin
          early_hit[q] = 1'b1;
          early_index[q] = IB'(j + 3);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    case (phase)
      2'd1: begin
        old_hit[0] <= early_hit;
        old_index[0] <= early_index;
      end
      2'd2: begin
        old_hit[1] <= early_hit;
        old_index[1] <= early_index;
      end
      default: begin
        old_hit[2] <= early_hit;
        old_index[2] <= early_index;
      end
    endcase
  end

  // G1 compare against the three newest entries
  logic [2:0][2:0][7:0] recent;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 3; i++) begin
      for (int k = 0; k < 3; k++) begin
        recent[i][k] <= near(current[i], entries[k]);
      end
    end
  end

  // G2 index at the group qp
  always_ff @(posedge clk) begin
    for (int i = 0; i < 3; i++) begin
      if (recent[i][0][qp]) begin
        hit[i] <= 1'b1;
        index[i] <= IB'(0);
      end else if (recent[i][1][qp]) begin
        hit[i] <= 1'b1;
        index[i] <= IB'(1);
      end else if (recent[i][2][qp]) begin
        hit[i] <= 1'b1;
        index[i] <= IB'(2);
      end else begin
        hit[i] <= old_hit[i][qp];
        index[i] <= old_index[i][qp];
      end
    end
  end

  // G3 entry values for the history mode
  always_comb begin
    for (int i = 0; i < 3; i++) begin
      value[i] = entries[index[i]];
    end
  end

endmodule
