module dsc_lane_output (
  input  logic clk,
  input  logic rst,
  input  logic [7:0] data_in,
  input  logic valid_in,
  output logic [7:0] tx_d,
  output logic tx_v,
  output logic tx_lclk
);

  // launch flops
  always_ff @(posedge clk) begin
    tx_d <= data_in;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tx_v <= 1'b0;
    end else begin
      tx_v <= valid_in;
    end
  end

  // forwarded clock, the same leaf as the launch flops so data and clock leave on one edge
  BUFx4_ASAP7_75t_R u_forward_driver (
    .A(clk),
    .Y(tx_lclk)
  );

endmodule
