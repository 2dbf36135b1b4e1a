module dsc_config_commit
  import dsc_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic load,
  input  logic [7:0] width,
  input  logic [7:0] height_lo,
  input  logic [7:0] height_hi,
  input  logic [7:0] bpp,
  input  logic [7:0] threshold_lo [QP_THRESHOLDS],
  input  logic [7:0] threshold_hi [QP_THRESHOLDS],
  output config_t committed
);

  localparam logic [10:0] MAX_TILE_ROWS = 11'(MAX_HEIGHT / 2);
  localparam logic [3:0] MIN_BPP = 4'd6;
  localparam logic [3:0] MAX_BPP = 4'd12;
  localparam int THRESHOLD_STEP = 384;

  logic [15:0] tile_rows;
  logic [2:0] clipped_width;
  logic [10:0] clipped_tile_rows;
  logic [3:0] clipped_bpp;
  logic [QP_THRESHOLDS*FULLNESS_BITS-1:0] clipped_thresholds;
  logic [QP_THRESHOLDS*FULLNESS_BITS-1:0] reset_thresholds;

  // out-of-range staging values are clipped here, so reads still return the raw bytes
  assign tile_rows = {height_hi, height_lo};

  always_comb begin
    if (width == 8'd0) begin
      clipped_width = 3'd1;
    end else if (width > 8'd7) begin
      clipped_width = 3'd7;
    end else begin
      clipped_width = width[2:0];
    end
  end

  always_comb begin
    if (tile_rows == 16'd0) begin
      clipped_tile_rows = 11'd1;
    end else if (tile_rows > 16'(MAX_TILE_ROWS)) begin
      clipped_tile_rows = MAX_TILE_ROWS;
    end else begin
      clipped_tile_rows = tile_rows[10:0];
    end
  end

  always_comb begin
    if (bpp < 8'(MIN_BPP)) begin
      clipped_bpp = MIN_BPP;
    end else if (bpp > 8'(MAX_BPP)) begin
      clipped_bpp = MAX_BPP;
    end else begin
      clipped_bpp = bpp[3:0];
    end
  end

  for (genvar k = 0; k < QP_THRESHOLDS; k++) begin : g_threshold
    localparam logic [FULLNESS_BITS-1:0] RESET_THRESHOLD = FULLNESS_BITS'(THRESHOLD_STEP * (k + 1));

    assign clipped_thresholds[k*FULLNESS_BITS +: FULLNESS_BITS] =
        threshold_hi[k] >= 8'(1 << (FULLNESS_BITS - 8)) ? '1 : {threshold_hi[k][FULLNESS_BITS-9:0], threshold_lo[k]};
    assign reset_thresholds[k*FULLNESS_BITS +: FULLNESS_BITS] = RESET_THRESHOLD;
  end

  // reset configuration is 1344 x 2992 at 8 bpp
  always_ff @(posedge clk) begin
    if (rst) begin
      committed <= {3'd7, MAX_TILE_ROWS, 4'd8, reset_thresholds};
    end else if (load) begin
      committed <= {clipped_width, clipped_tile_rows, clipped_bpp, clipped_thresholds};
    end
  end

endmodule
