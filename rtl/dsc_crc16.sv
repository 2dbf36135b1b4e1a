module dsc_crc16 (
  input  logic [15:0] crc_in,
  input  logic [15:0] data,
  output logic [15:0] crc_out
);

  // CRC-16/CCITT-FALSE over two bytes, the byte in data[7:0] first, most significant bit first
  logic [15:0] state;
  logic feedback;

  always_comb begin
    state = crc_in;
    for (int b = 0; b < 2; b++) begin
      for (int i = 7; i >= 0; i--) begin
        feedback = state[15] ^ data[8*b + i];
        state = {state[14:0], 1'b0} ^ ({16{feedback}} & 16'h1021);
      end
    end
    crc_out = state;
  end

endmodule
