module dsc_config_shadow
  import dsc_pkg::*;
(
  input  logic ring_clk,
  input  logic ring_rst,
  input  logic commit,
  input  config_t committed,
  output logic status_applied,
  output logic [3:0] status_frames,
  output logic [2:0] status_dropped,

  input  logic core_clk,
  input  logic core_rst,
  input  logic cfg_request,
  input  logic drop_pending,
  output logic drop_taken,
  output logic cfg_granted,
  output config_t cfg_snapshot
);

  logic cfg_fresh;

  // Both sides step through 00, 01, 11, 10 and back, one bit at a time, so a
  // state seen through a synchronizer is never a mix of two states. Only a
  // core reset jumps, and every state it passes through is then harmless.
  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] LOCKED = 2'b01;
  localparam logic [1:0] TAKEN = 2'b11;
  localparam logic [1:0] RELEASED = 2'b10;

  logic [1:0] ring_state;
  logic [1:0] core_state;
  logic [1:0] core_state_at_ring;
  logic [1:0] ring_state_at_core;
  logic take;
  logic pending;
  logic copy;
  logic core_drop;
  logic drop_at_ring;

  // core side
  // after a core reset, no request goes out until the ring state has come through
  dsc_sync #(
    .WIDTH(2),
    .RESET_VALUE(TAKEN)
  ) u_ring_state_sync (
    .clk(core_clk),
    .rst(core_rst),
    .d(ring_state),
    .q(ring_state_at_core)
  );

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      core_state <= IDLE;
    end else begin
      case (core_state)
        IDLE: begin
          if (cfg_request && ring_state_at_core == IDLE) begin
            core_state <= LOCKED;
          end
        end
        LOCKED: begin
          if (ring_state_at_core == LOCKED && !cfg_request) begin
            core_state <= TAKEN;
          end
        end
        TAKEN: begin
          if (ring_state_at_core == TAKEN) begin
            core_state <= RELEASED;
          end
        end
        default: begin
          if (ring_state_at_core == RELEASED) begin
            core_state <= IDLE;
          end
        end
      endcase
    end
  end

  assign cfg_granted = core_state == LOCKED && ring_state_at_core == LOCKED;

  // drop bit
  // Loaded as the core state leaves idle and held until the ring side has
  // counted the frame start, so that it is settled at the ring side's count.
  assign drop_taken = core_state == IDLE && cfg_request && ring_state_at_core == IDLE;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      core_drop <= 1'b0;
    end else if (drop_taken) begin
      core_drop <= drop_pending;
    end else if (core_state == TAKEN && ring_state_at_core == TAKEN) begin
      core_drop <= 1'b0;
    end
  end

  // ring side
  dsc_sync #(
    .WIDTH(2)
  ) u_core_state_sync (
    .clk(ring_clk),
    .rst(1'b0),
    .d(core_state),
    .q(core_state_at_ring)
  );

  dsc_sync u_drop_sync (
    .clk(ring_clk),
    .rst(1'b0),
    .d(core_drop),
    .q(drop_at_ring)
  );

  // The lock is not cleared by a ring reset, because the core may be copying
  // the snapshot at that moment. A core side at IDLE (or in reset) frees it.
  // A pending commit is copied before a new lock is granted.
  always_ff @(posedge ring_clk) begin
    if (core_state_at_ring == IDLE) begin
      ring_state <= IDLE;
    end else begin
      case (ring_state)
        IDLE: begin
          if (core_state_at_ring == LOCKED && !ring_rst && !pending) begin
            ring_state <= LOCKED;
          end
        end
        LOCKED: begin
          if (core_state_at_ring == TAKEN) begin
            ring_state <= TAKEN;
          end else if (!core_state_at_ring[0]) begin
            ring_state <= IDLE;
          end
        end
        TAKEN: begin
          if (!core_state_at_ring[0]) begin
            ring_state <= RELEASED;
          end
        end
        default: begin
          if (!core_state_at_ring[1]) begin
            ring_state <= IDLE;
          end
        end
      endcase
    end
  end

  assign take = ring_state == LOCKED && core_state_at_ring == TAKEN;

  // committed to snapshot copy, held while locked
  assign copy = pending && ring_state == IDLE;

  // a ring reset counts as a commit of the reset values
  always_ff @(posedge ring_clk) begin
    if (ring_rst || commit) begin
      pending <= 1'b1;
    end else if (copy) begin
      pending <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (copy) begin
      cfg_snapshot <= committed;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (copy) begin
      cfg_fresh <= 1'b1;
    end else if (take) begin
      cfg_fresh <= 1'b0;
    end
  end

  // status
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      status_frames <= 4'd0;
    end else if (take) begin
      status_frames <= status_frames + 4'd1;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      status_dropped <= 3'd0;
    end else if (take && drop_at_ring) begin
      status_dropped <= status_dropped + 3'd1;
    end
  end

  assign status_applied = !pending && !cfg_fresh;

endmodule
