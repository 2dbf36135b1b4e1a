module dsc_input_fifo (
  input  logic         fetch_clock,
  input  logic         fetch_rst,
  input  logic [127:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tuser,
  output logic         s_axis_tready,
  input  logic         core_clock,
  input  logic         core_rst,
  output logic         beat_valid,
  input  logic         beat_ready,
  output logic [127:0] beat_data,
  output logic         beat_last,
  output logic         beat_user,
  output logic         beat_flush
);

  localparam int DEPTH = 8;
  localparam int ENTRY_BITS = 130;

  logic [ENTRY_BITS-1:0] entries [DEPTH];

  // fetch side state
  logic [3:0] write_binary;
  logic [3:0] write_gray;
  logic [3:0] read_gray_fetch;
  logic       core_rst_fetch;
  logic       core_ack_fetch;
  logic       fetch_waiting;
  logic [1:0] fetch_hold_delay;
  logic [2:0] fetch_ack_delay;
  logic       fetch_hold;
  logic       fetch_blocked;
  logic       ready_q;
  logic       push;
  logic [3:0] write_binary_next;
  logic [3:0] write_gray_next;
  logic       full_next;

  // core side state
  logic [3:0] read_binary;
  logic [3:0] read_gray;
  logic [3:0] write_gray_core;
  logic       fetch_rst_core;
  logic       fetch_ack_core;
  logic       core_waiting;
  logic [1:0] core_hold_delay;
  logic [2:0] core_ack_delay;
  logic       core_hold;
  logic       core_blocked;
  logic       valid_q;
  logic       pop;
  logic [3:0] read_binary_next;
  logic [3:0] read_gray_next;
  logic [DEPTH-1:0] read_select;
  logic [ENTRY_BITS-1:0] read_entry;

  // reset crossings
  // never reset, so that a side can acknowledge the other's reset while it is
  // in reset itself
  dsc_sync #(.WIDTH(2)) u_core_to_fetch (
    .clk (fetch_clock),
    .rst (1'b0),
    .d   ({core_rst, core_ack_delay[2]}),
    .q   ({core_rst_fetch, core_ack_fetch})
  );

  dsc_sync #(.WIDTH(2)) u_fetch_to_core (
    .clk (core_clock),
    .rst (1'b0),
    .d   ({fetch_rst, fetch_ack_delay[2]}),
    .q   ({fetch_rst_core, fetch_ack_core})
  );

  // pointer crossings
  dsc_sync #(.WIDTH(4)) u_read_pointer_sync (
    .clk (fetch_clock),
    .rst (fetch_rst),
    .d   (read_gray),
    .q   (read_gray_fetch)
  );

  dsc_sync #(.WIDTH(4)) u_write_pointer_sync (
    .clk (core_clock),
    .rst (core_rst),
    .d   (write_gray),
    .q   (write_gray_core)
  );

  // fetch side hold
  // a side clears its pointer two cycles after its hold starts, so the far side
  // always sees the reset before it sees the pointer jump
  assign fetch_hold = fetch_rst | core_rst_fetch | core_ack_fetch | fetch_waiting;
  assign fetch_blocked = fetch_hold | (|fetch_hold_delay);

  always_ff @(posedge fetch_clock) begin
    fetch_hold_delay <= {fetch_hold_delay[0], fetch_hold};
    fetch_ack_delay <= {fetch_ack_delay[1:0], core_rst_fetch};
  end

  always_ff @(posedge fetch_clock) begin
    if (fetch_rst) begin
      fetch_waiting <= 1'b1;
    end else if (core_ack_fetch || core_rst_fetch) begin
      fetch_waiting <= 1'b0;
    end
  end

  // write
  assign s_axis_tready = ready_q & ~fetch_rst & ~core_rst_fetch;
  assign push = s_axis_tvalid & s_axis_tready;
  assign write_binary_next = write_binary + {3'b000, push};
  assign write_gray_next = write_binary_next ^ (write_binary_next >> 1);
  assign full_next = (write_gray_next == {~read_gray_fetch[3:2], read_gray_fetch[1:0]});

  always_ff @(posedge fetch_clock) begin
    if (fetch_hold_delay[1]) begin
      write_binary <= '0;
      write_gray <= '0;
    end else begin
      write_binary <= write_binary_next;
      write_gray <= write_gray_next;
    end
  end

  always_ff @(posedge fetch_clock) begin
    if (fetch_rst) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ~full_next & ~fetch_blocked;
    end
  end

  always_ff @(posedge fetch_clock) begin
    if (push) begin
      entries[write_binary[2:0]] <= {s_axis_tuser, s_axis_tlast, s_axis_tdata};
    end
  end

  // core side hold
  assign core_hold = core_rst | fetch_rst_core | fetch_ack_core | core_waiting;
  assign core_blocked = core_hold | (|core_hold_delay);

  always_ff @(posedge core_clock) begin
    core_hold_delay <= {core_hold_delay[0], core_hold};
    core_ack_delay <= {core_ack_delay[1:0], fetch_rst_core};
  end

  always_ff @(posedge core_clock) begin
    if (core_rst) begin
      core_waiting <= 1'b1;
    end else if (fetch_ack_core || fetch_rst_core) begin
      core_waiting <= 1'b0;
    end
  end

  // read
  assign beat_valid = valid_q & ~core_rst & ~fetch_rst_core;
  assign beat_flush = core_blocked;
  assign pop = beat_valid & beat_ready;
  assign read_binary_next = read_binary + {3'b000, pop};
  assign read_gray_next = read_binary_next ^ (read_binary_next >> 1);
  assign {beat_user, beat_last, beat_data} = read_entry;

  // one-hot read select, so the output is a flat and-or of the entries
  always_comb begin
    read_entry = '0;
    for (int i = 0; i < DEPTH; i++) begin
      read_entry = read_entry | ({ENTRY_BITS{read_select[i]}} & entries[i]);
    end
  end

  always_ff @(posedge core_clock) begin
    if (core_hold_delay[1]) begin
      read_binary <= '0;
      read_gray <= '0;
      read_select <= DEPTH'(1);
    end else begin
      read_binary <= read_binary_next;
      read_gray <= read_gray_next;
      if (pop) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
    end
  end

  always_ff @(posedge core_clock) begin
    if (core_rst) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= (read_gray_next != write_gray_core) & ~core_blocked;
    end
  end

endmodule
