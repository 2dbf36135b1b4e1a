module dsc_rate_buffer_port (
  input  logic clk,
  input  logic reset,
  input  logic frame_drop,

  // packer words, taken on every clock edge that the gated side also sees
  input  logic write,
  input  logic [63:0] write_word,
  output logic room,

  // rate buffer memory
  output logic ram_ce,
  output logic ram_we,
  output logic [7:0] ram_addr,
  output logic [63:0] ram_wdata,
  input  logic [63:0] ram_rdata,

  output logic out_valid,
  input  logic out_ready,
  output logic [31:0] out_word,
  output logic [9:0] out_level
);

  logic [8:0] write_pointer;
  logic [8:0] read_pointer;
  logic [8:0] used;
  logic read;
  logic pending;
  logic [1:0][63:0] queue;
  logic [1:0] queue_count;
  logic half;
  logic pop;
  logic push;

  assign used = write_pointer - read_pointer;
  assign room = used < 9'd255;

  // writes take the port first, reads fill the two-word queue in between
  assign read = !write && (used != 9'd0) && ({1'b0, queue_count} + {2'b0, pending} < 3'd2);
  assign ram_ce = write || read;
  assign ram_we = write;
  assign ram_addr = write ? write_pointer[7:0] : read_pointer[7:0];

  // first stream byte in the low byte
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      ram_wdata[8 * k +: 8] = write_word[63 - 8 * k -: 8];
    end
  end

  // 32-bit words that the link packer can still take: memory, read in flight and queue
  assign out_level = {used, 1'b0} + {7'd0, pending, 1'b0} + {7'd0, queue_count, 1'b0} - {9'd0, half};

  assign out_valid = queue_count != 2'd0;
  assign out_word = half ? queue[0][63:32] : queue[0][31:0];
  assign pop = out_valid && out_ready && half;
  assign push = pending;

  always_ff @(posedge clk) begin
    if (reset || frame_drop) begin
      write_pointer <= 9'd0;
      read_pointer <= 9'd0;
      pending <= 1'b0;
      queue_count <= 2'd0;
      half <= 1'b0;
    end else begin
      if (write) begin
        write_pointer <= write_pointer + 9'd1;
      end
      if (read) begin
        read_pointer <= read_pointer + 9'd1;
      end
      pending <= read;
      if (out_valid && out_ready) begin
        half <= !half;
      end
      queue_count <= queue_count + {1'b0, push} - {1'b0, pop};
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      queue[0] <= queue[1];
    end
    if (push) begin
      if (queue_count == (pop ? 2'd1 : 2'd0)) begin
        queue[0] <= ram_rdata;
      end else begin
        queue[1] <= ram_rdata;
      end
    end
  end

endmodule
