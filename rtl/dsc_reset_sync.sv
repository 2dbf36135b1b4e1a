module dsc_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  input  logic scan_mode,
  output logic rst
);

  logic reset_meta;
  logic reset_held;

  // the port reset is sampled as data, since no flop in the design has an asynchronous reset
  always_ff @(posedge clk) begin
    reset_meta <= ~rst_n_async;
    reset_held <= reset_meta;
  end

  // scan shift must not be disturbed by the functional reset
  assign rst = reset_held & ~scan_mode;

endmodule
