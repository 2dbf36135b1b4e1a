`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int DEPTH = 8192;
  localparam int WINDOW = 64;

  // shift mode, functional clocks low, resets held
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
  logic [3:0] tx_rdy = '0;
  logic scan_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;

  wire s_axis_tready;
  wire [7:0] ring_out_data;
  wire ring_out_valid;
  wire [7:0] tx_d0;
  wire [7:0] tx_d1;
  wire [7:0] tx_d2;
  wire [7:0] tx_d3;
  wire [3:0] tx_v;
  wire [3:0] tx_lclk;
  wire [CHAINS-1:0] scan_out;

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

  always #5.0 scan_clk = ~scan_clk;

  logic [CHAINS-1:0] sent [0:DEPTH-1];
  logic [CHAINS-1:0] seen [0:DEPTH-1];
  logic [31:0] pattern [0:CHAINS-1];
  int expected_length [0:CHAINS-1];
  int expected_inverting [0:CHAINS-1];
  int latches [0:CHAINS-1];
  int scan_flops;
  int cycles;
  int failures;

  function automatic string polarity(int inverting);
    if (inverting != 0) begin
      return "inverting";
    end
    return "not inverting";
  endfunction

  // chain table from the netlist walk
  task automatic read_table();
    string file;
    int channel;
    int chain;
    int count;
    if (!$value$plusargs("chains=%s", file)) begin
      $display("FAIL scan shift: no +chains=FILE given");
      $finish;
    end
    channel = $fopen(file, "r");
    if (channel == 0) begin
      $display("FAIL scan shift: cannot read %s", file);
      $finish;
    end
    count = $fscanf(channel, "%d %d", scan_flops, chain);
    if (count != 2 || chain != CHAINS) begin
      $display("FAIL scan shift: %s is not a table of %0d chains", file, CHAINS);
      $finish;
    end
    cycles = (scan_flops + CHAINS - 1) / CHAINS;
    for (int c = 0; c < CHAINS; c++) begin
      count = $fscanf(channel, "%d %d %d %d", chain, expected_length[c], expected_inverting[c], latches[c]);
      if (count != 4 || chain != c) begin
        $display("FAIL scan shift: %s has no line for chain %0d", file, c);
        $finish;
      end
      if (expected_length[c] > cycles) begin
        cycles = expected_length[c];
      end
    end
    $fclose(channel);
    cycles = 2 * cycles + WINDOW;
  endtask

  // The delay and polarity of a chain are found from its last WINDOW output bits, and every bit from
  // that delay on is then compared.
  task automatic check_chain(int c);
    int length;
    int inverting;
    int compared;
    int wrong;
    int unknown;
    bit found;
    found = 0;
    for (int lag = 0; lag <= cycles - WINDOW && !found; lag++) begin
      for (int flip = 0; flip < 2 && !found; flip++) begin
        found = 1;
        for (int t = cycles - WINDOW; t < cycles && found; t++) begin
          found = seen[t][c] === (sent[t - lag][c] ^ flip[0]);
        end
        length = lag;
        inverting = flip;
      end
    end

    unknown = 0;
    for (int t = 0; t < cycles; t++) begin
      unknown += $isunknown(seen[t][c]);
    end
    if (!found) begin
      $display("FAIL chain %0d: scan_out[%0d] does not carry the pattern sent into scan_in[%0d], %0d of %0d bits unknown",
        c, c, c, unknown, cycles);
      failures++;
      return;
    end

    compared = 0;
    wrong = 0;
    unknown = 0;
    for (int t = length; t < cycles; t++) begin
      compared++;
      unknown += $isunknown(seen[t][c]);
      wrong += seen[t][c] !== (sent[t - length][c] ^ inverting[0]);
    end
    if (wrong > 0) begin
      $display("FAIL chain %0d: %0d of %0d bits wrong, %0d of them unknown, after %0d cycles of delay",
        c, wrong, compared, unknown, length);
      failures++;
    end else if (expected_length[c] < 0) begin
      $display("FAIL chain %0d: shifts through %0d flops, but the netlist walk found no chain", c, length);
      failures++;
    end else if (length != expected_length[c] || inverting != expected_inverting[c]) begin
      $display("FAIL chain %0d: shifts through %0d flops, %s, the netlist has %0d flops, %s",
        c, length, polarity(inverting), expected_length[c], polarity(expected_inverting[c]));
      failures++;
    end else begin
      $display("chain %0d: %0d flops, %s, %0d bits compared", c, length, polarity(inverting), compared);
    end
  endtask

  initial begin
    read_table();
    if (cycles > DEPTH) begin
      $display("FAIL scan shift: %0d cycles needed, the testbench holds %0d", cycles, DEPTH);
      $finish;
    end
    for (int c = 0; c < CHAINS; c++) begin
      pattern[c] = 32'h1 + 32'h9e3779b9 * (c + 1);
    end

    // pseudo-random bits, one sequence per chain, so a chain that reads another's input is seen
    for (int t = 0; t < cycles; t++) begin
      @(negedge scan_clk);
      seen[t] = scan_out;
      for (int c = 0; c < CHAINS; c++) begin
        pattern[c] = {pattern[c][30:0], pattern[c][31] ^ pattern[c][21] ^ pattern[c][1] ^ pattern[c][0]};
        sent[t][c] = pattern[c][0];
      end
      scan_in = sent[t];
    end

    failures = 0;
    for (int c = 0; c < CHAINS; c++) begin
      check_chain(c);
    end
    $display("simulation: %0d scan_clk cycles, %0d of %0d chains failing", cycles, failures, CHAINS);
    $finish;
  end

endmodule
