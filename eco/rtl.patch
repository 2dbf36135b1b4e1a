diff -ru a/rtl/dsc_config_shadow.sv b/rtl/dsc_config_shadow.sv
--- a/rtl/dsc_config_shadow.sv
+++ b/rtl/dsc_config_shadow.sv
@@ -7,10 +7,13 @@
   input  config_t committed,
   output logic status_applied,
   output logic [3:0] status_frames,
+  output logic [2:0] status_dropped,
 
   input  logic core_clk,
   input  logic core_rst,
   input  logic cfg_request,
+  input  logic drop_pending,
+  output logic drop_taken,
   output logic cfg_granted,
   output config_t cfg_snapshot
 );
@@ -32,6 +35,8 @@
   logic take;
   logic pending;
   logic copy;
+  logic core_drop;
+  logic drop_at_ring;
 
   // core side
   // after a core reset, no request goes out until the ring state has come through
@@ -76,6 +81,21 @@
 
   assign cfg_granted = core_state == LOCKED && ring_state_at_core == LOCKED;
 
+  // drop bit
+  // Loaded as the core state leaves idle and held until the ring side has
+  // counted the frame start, so that it is settled at the ring side's count.
+  assign drop_taken = core_state == IDLE && cfg_request && ring_state_at_core == IDLE;
+
+  always_ff @(posedge core_clk) begin
+    if (core_rst) begin
+      core_drop <= 1'b0;
+    end else if (drop_taken) begin
+      core_drop <= drop_pending;
+    end else if (core_state == TAKEN && ring_state_at_core == TAKEN) begin
+      core_drop <= 1'b0;
+    end
+  end
+
   // ring side
   dsc_sync #(
     .WIDTH(2)
@@ -86,6 +106,13 @@
     .q(core_state_at_ring)
   );
 
+  dsc_sync u_drop_sync (
+    .clk(ring_clk),
+    .rst(1'b0),
+    .d(core_drop),
+    .q(drop_at_ring)
+  );
+
   // The lock is not cleared by a ring reset, because the core may be copying
   // the snapshot at that moment. A core side at IDLE (or in reset) frees it.
   // A pending commit is copied before a new lock is granted.
@@ -157,6 +184,14 @@
     end
   end
 
+  always_ff @(posedge ring_clk) begin
+    if (ring_rst) begin
+      status_dropped <= 3'd0;
+    end else if (take && drop_at_ring) begin
+      status_dropped <= status_dropped + 3'd1;
+    end
+  end
+
   assign status_applied = !pending && !cfg_fresh;
 
 endmodule
diff -ru a/rtl/dsc_frame_control.sv b/rtl/dsc_frame_control.sv
--- a/rtl/dsc_frame_control.sv
+++ b/rtl/dsc_frame_control.sv
@@ -11,6 +11,8 @@
   output logic       block_accept,
   output logic       frame_start,
   output logic       frame_drop,
+  output logic       drop_pending,
+  input  logic       drop_taken,
   output config_t    active_config,
   input  logic       frame_sent,
   output logic       cfg_request,
@@ -117,6 +119,19 @@
     end
   end
 
+  // drop count hand-off
+  // The drop waits here until the configuration shadow takes it with the
+  // copy request that follows every drop.
+  always_ff @(posedge core_clock) begin
+    if (core_rst) begin
+      drop_pending <= 1'b0;
+    end else if (state == IDLE && block_waiting && frame_open && !frame_complete) begin
+      drop_pending <= 1'b1;
+    end else if (drop_taken) begin
+      drop_pending <= 1'b0;
+    end
+  end
+
   // active configuration
   always_ff @(posedge core_clock) begin
     if (core_rst) begin
diff -ru a/rtl/dsc_link.sv b/rtl/dsc_link.sv
--- a/rtl/dsc_link.sv
+++ b/rtl/dsc_link.sv
@@ -70,6 +70,9 @@
   config_t committed;
   logic status_applied;
   logic [3:0] status_frames;
+  logic [2:0] status_dropped;
+  logic drop_pending;
+  logic drop_taken;
 
   logic [1:0] write_valid;
   logic [1:0] write_ready;
@@ -180,6 +183,8 @@
     .block_accept(block_accept),
     .frame_start(frame_start),
     .frame_drop(frame_drop),
+    .drop_pending(drop_pending),
+    .drop_taken(drop_taken),
     .active_config(active_config),
     .frame_sent(frame_sent),
     .cfg_request(cfg_request),
@@ -340,7 +345,8 @@
     .commit(commit),
     .committed(committed),
     .status_applied(status_applied),
-    .status_frames(status_frames)
+    .status_frames(status_frames),
+    .status_dropped(status_dropped)
   );
 
   dsc_config_shadow u_config_shadow (
@@ -350,9 +356,12 @@
     .committed(committed),
     .status_applied(status_applied),
     .status_frames(status_frames),
+    .status_dropped(status_dropped),
     .core_clk(core_clock),
     .core_rst(core_rst),
     .cfg_request(cfg_request),
+    .drop_pending(drop_pending),
+    .drop_taken(drop_taken),
     .cfg_granted(cfg_granted),
     .cfg_snapshot(cfg_snapshot)
   );
diff -ru a/rtl/dsc_ring_node.sv b/rtl/dsc_ring_node.sv
--- a/rtl/dsc_ring_node.sv
+++ b/rtl/dsc_ring_node.sv
@@ -12,7 +12,8 @@
   output logic commit,
   output config_t committed,
   input  logic status_applied,
-  input  logic [3:0] status_frames
+  input  logic [3:0] status_frames,
+  input  logic [2:0] status_dropped
 );
 
   localparam logic [7:0] IDENTITY = 8'hD5;
@@ -151,7 +152,7 @@
     read_value = 8'd0;
     case (address)
       ADDRESS_ID: read_value = IDENTITY;
-      ADDRESS_STATUS: read_value = {status_frames, 3'd0, status_applied};
+      ADDRESS_STATUS: read_value = {status_frames, status_dropped, status_applied};
       ADDRESS_WIDTH: read_value = width;
       ADDRESS_HEIGHT_LO: read_value = height_lo;
       ADDRESS_HEIGHT_HI: read_value = height_hi;
