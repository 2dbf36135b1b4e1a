`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam realtime RESET_NS = 100.0;
  localparam realtime CHECK_FROM_NS = RESET_NS;
  localparam realtime END_NS = 1200.0;
  localparam realtime SETTLE_NS = 0.010;
  localparam realtime LANE_PERIOD_NS = 3.2;

  // inputs, idle
  logic core_clk = 1'b0;
  logic fetch_clk = 1'b0;
  logic lane_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fetch_rst_n = 1'b0;
  logic lane_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic [127:0] s_axis_tdata = '0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tlast = 1'b0;
  logic s_axis_tuser = 1'b0;
  logic [7:0] ring_in_data = '0;
  logic ring_in_valid = 1'b0;
  logic [3:0] tx_rdy = '1;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;

  wire s_axis_tready;
  wire [7:0] ring_out_data;
  wire ring_out_valid;
  wire [7:0] tx_d0;
  wire [7:0] tx_d1;
  wire [7:0] tx_d2;
  wire [7:0] tx_d3;
  wire [3:0] tx_v;
  wire [3:0] tx_lclk;
  wire [7:0] scan_out;

  dsc_link dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .fetch_clk(fetch_clk),
    .fetch_rst_n(fetch_rst_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tready(s_axis_tready),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_data(ring_in_data),
    .ring_in_valid(ring_in_valid),
    .ring_out_data(ring_out_data),
    .ring_out_valid(ring_out_valid),
    .lane_clk(lane_clk),
    .lane_rst_n(lane_rst_n),
    .tx_d0(tx_d0),
    .tx_d1(tx_d1),
    .tx_d2(tx_d2),
    .tx_d3(tx_d3),
    .tx_v(tx_v),
    .tx_lclk(tx_lclk),
    .tx_rdy(tx_rdy),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clocks at their own periods
  always #0.5 core_clk = ~core_clk;
  always #0.625 fetch_clk = ~fetch_clk;
  always #1.6 lane_clk = ~lane_clk;
  always #5.0 ring_clk = ~ring_clk;
  always #5.0 scan_clk = ~scan_clk;

  // all four resets together for their minimum length
  initial begin
    #(RESET_NS);
    core_rst_n = 1'b1;
    fetch_rst_n = 1'b1;
    lane_rst_n = 1'b1;
    ring_rst_n = 1'b1;
  end

  // last time each output was unknown, for the settling table
  string names [10];
  realtime unknown_at [10];
  bit failed = 1'b0;

  initial begin
    names[0] = "s_axis_tready";
    names[1] = "tx_v";
    names[2] = "ring_out_valid";
    names[3] = "tx_lclk";
    names[4] = "scan_out";
    names[5] = "tx_d0";
    names[6] = "tx_d1";
    names[7] = "tx_d2";
    names[8] = "tx_d3";
    names[9] = "ring_out_data";
    for (int i = 0; i < 10; i++) begin
      unknown_at[i] = -1.0;
    end
  end

  function automatic bit is_known(input logic [7:0] value, input int width);
    for (int i = 0; i < width; i++) begin
      if (value[i] !== 1'b0 && value[i] !== 1'b1) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic report(input string name, input string reason, input logic [7:0] value, input int width);
    string bits;
    bits = "";
    for (int i = width - 1; i >= 0; i--) begin
      bits = {bits, (value[i] === 1'b0) ? "0" : (value[i] === 1'b1) ? "1" : (value[i] === 1'bz) ? "z" : "x"};
    end
    $display("XCHECK FAIL %s = %0d'b%s %s at %0.3f ns (%0.3f ns after reset release)",
             name, width, bits, reason, $realtime, $realtime - RESET_NS);
    failed = 1'b1;
  endtask

  task automatic expect_known(input int index, input logic [7:0] value, input int width);
    if (!is_known(value, width)) begin
      unknown_at[index] = $realtime;
      if ($realtime >= CHECK_FROM_NS && !failed) begin
        report(names[index], "unknown", value, width);
      end
    end
  endtask

  task automatic expect_zero(input string name, input logic [7:0] value, input logic valid);
    if ($realtime >= CHECK_FROM_NS && !failed && valid === 1'b1 && value !== 8'd0) begin
      report(name, "in a null word", value, 8);
    end
  endtask

  task automatic check_outputs();
    expect_known(0, 8'(s_axis_tready), 1);
    expect_known(1, 8'(tx_v), 4);
    expect_known(2, 8'(ring_out_valid), 1);
    expect_known(3, 8'(tx_lclk), 4);
    expect_known(4, scan_out, 8);
    expect_known(5, tx_d0, 8);
    expect_known(6, tx_d1, 8);
    expect_known(7, tx_d2, 8);
    expect_known(8, tx_d3, 8);
    expect_known(9, ring_out_data, 8);

    // no packet can start without input, so every word sent is a null word
    expect_zero("tx_d0", tx_d0, tx_v[0]);
    expect_zero("tx_d1", tx_d1, tx_v[1]);
    expect_zero("tx_d2", tx_d2, tx_v[2]);
    expect_zero("tx_d3", tx_d3, tx_v[3]);
  endtask

  // outputs only move after a clock edge or the reset release, and no two events are closer
  // than 25 ps, so a look 10 ps after each one sees every settled value exactly once.
  always @(core_clk or fetch_clk or lane_clk or ring_clk or scan_clk or core_rst_n) begin
    #(SETTLE_NS);
    check_outputs();
    if (failed) begin
      $finish;
    end
  end

  // forwarded clocks follow lane_clk edge for edge
  int lane_rises = 0;
  int lclk_rises [4];

  initial begin
    for (int n = 0; n < 4; n++) begin
      lclk_rises[n] = 0;
    end
  end

  always @(posedge lane_clk) begin
    if ($realtime > CHECK_FROM_NS) begin
      lane_rises++;
    end
  end

  for (genvar n = 0; n < 4; n++) begin : g_lclk
    always @(posedge tx_lclk[n]) begin
      if ($realtime > CHECK_FROM_NS) begin
        lclk_rises[n]++;
      end
    end
  end

  // verdict
  initial begin
    #(END_NS);
    check_outputs();
    for (int n = 0; n < 4 && !failed; n++) begin
      if (lclk_rises[n] != lane_rises || lane_rises < int'((END_NS - CHECK_FROM_NS) / LANE_PERIOD_NS) - 1) begin
        $display("XCHECK FAIL tx_lclk[%0d] rose %0d times against %0d lane_clk edges after %0.3f ns",
                 n, lclk_rises[n], lane_rises, CHECK_FROM_NS);
        failed = 1'b1;
      end
    end
    // the run must reach the idle state after the lane side's null words
    if (!failed && tx_v !== 4'b0000) begin
      $display("XCHECK FAIL tx_v = 4'b%b at %0.3f ns, the run ends before the link is idle", tx_v, $realtime);
      failed = 1'b1;
    end
    if (failed) begin
      $finish;
    end
    $display("reset released at %0.3f ns, outputs checked from %0.3f to %0.3f ns", RESET_NS, CHECK_FROM_NS, END_NS);
    $display("%-16s %s", "output", "last unknown (ns)");
    for (int i = 0; i < 10; i++) begin
      if (unknown_at[i] < 0.0) begin
        $display("%-16s never", names[i]);
      end else begin
        $display("%-16s %0.3f", names[i], unknown_at[i]);
      end
    end
    $display("tx_lclk rising edges per lane: %0d, lane_clk: %0d", lclk_rises[0], lane_rises);
    $display("at %0.3f ns: s_axis_tready %b, tx_v %b, ring_out_valid %b, tx_d %h %h %h %h, ring_out_data %h, scan_out %h",
             $realtime, s_axis_tready, tx_v, ring_out_valid, tx_d0, tx_d1, tx_d2, tx_d3, ring_out_data, scan_out);
    $display("XCHECK PASS");
    $finish;
  end

endmodule
