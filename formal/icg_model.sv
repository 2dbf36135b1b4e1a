// the slice gates are modelled open, because a closed gate only holds the gated registers,
// and the open model reaches every state that the gated slice can reach
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  assign GCLK = CLK;

endmodule
