diff -ruN a/tb/dsc_link_tb.sv b/tb/dsc_link_tb.sv
--- a/tb/dsc_link_tb.sv
+++ b/tb/dsc_link_tb.sv
@@ -252,6 +252,12 @@
   int exp_frame_bpp [FRAMES_MAX];
   int exp_frame_chunk [FRAMES_MAX];
 
+  // STATUS after each frame start, and the frames that the next start drops
+  logic [7:0] status_mem [0:FRAMES_MAX];
+  int case_drops = 0;
+  bit frame_dropped [FRAMES_MAX];
+  int frame_lane [FRAMES_MAX];
+
   function automatic logic [15:0] crc16_byte(logic [15:0] crc, logic [7:0] data);
     crc = crc ^ {data, 8'h00};
     for (int i = 0; i < 8; i++) begin
@@ -272,20 +278,32 @@
     return 1;
   endfunction
 
+  // Cases are read from the tests/cases folder of the source tree that holds this file, because the ECO
+  // build compiles a patched copy of the sources, cases included, and runs it from the project root.
+  function automatic string case_folder();
+    string bench;
+    bench = `__FILE__;
+    for (int i = bench.len() - 3; i > 0; i--) begin
+      if (bench.substr(i - 1, i + 2) == "/tb/") return {bench.substr(0, i - 1), "tests/cases/"};
+    end
+    return "tests/cases/";
+  endfunction
+
   task automatic load_case(string name);
     string base;
     int line;
     int packet;
     int frame;
     bit block_start;
-    base = {"tests/cases/", name, "/"};
-    if (!file_exists({base, "beats.hex"}) || !file_exists({base, "ring.hex"}) || !file_exists({base, "lanes.hex"})) begin
-      fail($sformatf("case %s is missing one of beats.hex, ring.hex, lanes.hex", name));
+    base = {case_folder(), name, "/"};
+    if (!file_exists({base, "beats.hex"}) || !file_exists({base, "ring.hex"}) || !file_exists({base, "lanes.hex"}) || !file_exists({base, "status.hex"})) begin
+      fail($sformatf("case %s is missing one of beats.hex, ring.hex, lanes.hex, status.hex", name));
       finish_run();
     end
     $readmemh({base, "beats.hex"}, beat_mem);
     $readmemh({base, "ring.hex"}, ring_mem);
     $readmemh({base, "lanes.hex"}, lane_mem);
+    $readmemh({base, "status.hex"}, status_mem);
     case_beats = int'(beat_mem[0]);
     case_writes = int'(ring_mem[0]);
     case_words = int'(lane_mem[0]);
@@ -311,6 +329,23 @@
     end
     frame_beat_end[case_frames - 1] = case_beats + 1;
 
+    // a frame is dropped when DROPPED steps at the next frame start
+    if (int'(status_mem[0]) != case_frames) begin
+      fail($sformatf("case %s: status.hex gives %0d frame starts, beats.hex %0d", name, int'(status_mem[0]), case_frames));
+      finish_run();
+    end
+    case_drops = 0;
+    for (frame = 0; frame < case_frames; frame++) begin
+      if (status_mem[frame + 1][7:4] != 4'(frame + 1)) fail($sformatf("case %s: status.hex line %0d counts %0d frames started", name, frame + 1, status_mem[frame + 1][7:4]));
+      frame_dropped[frame] = frame + 1 < case_frames && status_mem[frame + 2][3:1] != status_mem[frame + 1][3:1];
+      frame_lane[frame] = frame_dropped[frame] ? -1 : frame - case_drops;
+      if (frame_dropped[frame]) case_drops++;
+    end
+    if (status_mem[1][3:1] != 3'd0 || status_mem[case_frames][3:1] != 3'(case_drops)) begin
+      fail($sformatf("case %s: status.hex drops do not step once a frame", name));
+      finish_run();
+    end
+
     // packets and frames of the expected link stream
     exp_packets = 0;
     exp_frames = 0;
@@ -359,10 +394,11 @@
       exp_packets++;
       line += words;
     end
-    if (exp_frames != case_frames) begin
-      fail($sformatf("case %s: %0d frames in beats.hex but %0d in lanes.hex", name, case_frames, exp_frames));
+    if (exp_frames != case_frames - case_drops) begin
+      fail($sformatf("case %s: %0d frames in beats.hex, %0d of them dropped, but %0d in lanes.hex", name, case_frames, case_drops, exp_frames));
       finish_run();
     end
+    if (case_drops > 0) note($sformatf("case %s: %0d frames dropped as incomplete", name, case_drops));
     note($sformatf("case %s: %0d frames, %0d beats, %0d ring writes, %0d link words, %0d packets, chunk %0d bytes at %0d bpp, height %0d",
                    name, case_frames, case_beats, case_writes, case_words, exp_packets, exp_frame_chunk[0], exp_frame_bpp[0], exp_frame_height[0]));
   endtask
@@ -858,6 +894,9 @@
   int axi_end = 0;
   bit axi_block_start = 1;
   int axi_frame_blocks = 0;
+  int axi_cut = 0;
+  int axi_frames_begun = 0;
+  realtime axi_frame_time = 0.0;
   realtime axi_block_time [BLOCKS_MAX];
   realtime axi_last_time = 0.0;
   longint axi_beats_accepted = 0;
@@ -886,6 +925,10 @@
       axi_beats_accepted++;
       axi_last_time = $realtime - 0.2;
       if (axi_block_start) begin
+        if (axi_frame_blocks == 0) begin
+          axi_frames_begun++;
+          axi_frame_time = $realtime - 0.2;
+        end
         if (axi_frame_blocks < BLOCKS_MAX) axi_block_time[axi_frame_blocks] = $realtime - 0.2;
         axi_frame_blocks++;
       end
@@ -904,10 +947,13 @@
         axi_busy = 0;
         axi_abort = 0;
       end
+      if (axi_busy && axi_block_start && axi_cut > 0 && axi_frame_blocks >= axi_cut) axi_busy = 0;
       if (!axi_busy) axi_abort = 0;
       if (!axi_busy && axi_queue.size() > 0) begin
         int frame;
         frame = axi_queue.pop_front();
+        axi_cut = frame >> 16;
+        frame = frame & 16'hffff;
         axi_beat = frame_beat_first[frame];
         axi_end = frame_beat_end[frame];
         axi_busy = 1;
@@ -925,8 +971,8 @@
   // offer a frame and tell the receiver to expect it
   function automatic void send_frame(int frame, bit expect_it);
     axi_queue.push_back(frame);
-    if (expect_it) begin
-      rx_expect.push_back(frame);
+    if (expect_it && frame_lane[frame] >= 0) begin
+      rx_expect.push_back(frame_lane[frame]);
       rx_expect_bpp.push_back(0);
     end
   endfunction
@@ -934,10 +980,15 @@
   // a frame coded at another rate than the case's, checked for geometry, framing and CRC but not for its words
   function automatic void send_frame_at(int frame, int bpp);
     axi_queue.push_back(frame);
-    rx_expect.push_back(frame);
+    rx_expect.push_back(frame_lane[frame]);
     rx_expect_bpp.push_back(bpp);
   endfunction
 
+  // the first blocks of a frame only, so that the next frame start drops it
+  function automatic void send_frame_cut(int frame, int blocks);
+    axi_queue.push_back(frame | (blocks << 16));
+  endfunction
+
   // register ring driver and monitor
 
   localparam logic [6:0] REG_ID = 7'h00;
@@ -1127,12 +1178,83 @@
     if (read !== value) fail($sformatf("register %02h reads %02h, expected %02h", address, read, value));
   endtask
 
-  task automatic read_status(output int started, output bit applied);
+  // DROPPED as last read, the drops made since then that may still be counted, and whether a reset may have lost one
+  int drops_low = 0;
+  int drops_open = 0;
+  bit drops_lossy = 0;
+
+  function automatic void drop_made();
+    drops_open++;
+  endfunction
+
+  function automatic void drop_maybe();
+    drops_open++;
+    drops_lossy = 1;
+  endfunction
+
+  function automatic void drops_clear();
+    drops_low = 0;
+    drops_open = 0;
+    drops_lossy = 0;
+  endfunction
+
+  // A core reset may lose a drop between its decision and its count. A ring reset clears DROPPED, and
+  // a drop in flight is then counted in the new value only if its frame start comes after the reset.
+  function automatic void drops_at_reset(bit core, bit ring);
+    if ((core || ring) && drops_open > 0) drops_lossy = 1;
+    if (ring) drops_low = 0;
+  endfunction
+
+  // DROPPED never falls and never passes the drops made; settled, every drop made is counted unless a reset may have lost it
+  function automatic void check_status_value(logic [7:0] value, bit settled, string what);
+    int steps;
+    if ($isunknown(value)) begin
+      fail($sformatf("%s: STATUS reads %b", what, value));
+      return;
+    end
+    steps = (int'(value[3:1]) - drops_low) & 7;
+    if (steps > drops_open) begin
+      fail($sformatf("%s: DROPPED reads %0d, expected %0d to %0d", what, value[3:1], drops_low, (drops_low + drops_open) & 7));
+      drops_low = int'(value[3:1]);
+      drops_open = 0;
+      return;
+    end
+    if (settled && !drops_lossy && steps != drops_open) begin
+      fail($sformatf("%s: DROPPED reads %0d, expected %0d", what, value[3:1], (drops_low + drops_open) & 7));
+    end
+    drops_low = int'(value[3:1]);
+    drops_open = settled ? 0 : drops_open - steps;
+    if (settled) drops_lossy = 0;
+  endfunction
+
+  task automatic read_status_all(output int started, output int dropped, output bit applied, input bit settled = 0, input string what = "STATUS");
     logic [7:0] value;
     ring_read(REG_STATUS, value);
+    check_status_value(value, settled, what);
     started = value[7:4];
+    dropped = value[3:1];
     applied = value[0];
-    if (value[3:1] != 3'b000) fail($sformatf("STATUS reads %02h: bits 3:1 set", value));
+  endtask
+
+  task automatic read_status(output int started, output bit applied);
+    int dropped;
+    read_status_all(started, dropped, applied);
+  endtask
+
+  // Every frame start counted since the base is a drop, apart from `normal` of them, and a core reset may have
+  // lost a drop. Reads DROPPED settled.
+  task automatic check_drop_steps(int started_base, int dropped_base, int starts_min, int starts_max, int normal, bit lossy, string what,
+                                  output int steps, output int drops);
+    int started;
+    int dropped;
+    bit applied;
+    read_status_all(started, dropped, applied, 1, what);
+    steps = (started - started_base) & 15;
+    drops = (dropped - dropped_base) & 7;
+    if (steps < starts_min || steps > starts_max) fail($sformatf("%s: %0d frame starts counted, %0d to %0d expected", what, steps, starts_min, starts_max));
+    if (drops > (steps > normal ? steps - normal : 0) || (!lossy && drops != steps - normal)) begin
+      fail($sformatf("%s: DROPPED up by %0d with %0d frame starts counted, %0d of them without a drop", what, drops, steps, normal));
+    end
   endtask
 
   // scenario tasks
@@ -1198,6 +1320,7 @@
       align_ring();
       #(10.0 * ring_period - RESET_MIN_NS);
     end
+    drops_at_reset(core, ring);
     if (core) core_rst_n = 1'b0;
     if (fetch) fetch_rst_n = 1'b0;
     if (lane) lane_rst_n = 1'b0;
@@ -1264,6 +1387,7 @@
     receiver_clear();
     receiver_lane_reset();
     reg_model_reset();
+    drops_clear();
     core_rst_n = 1'b0;
     fetch_rst_n = 1'b0;
     lane_rst_n = 1'b0;
@@ -1291,8 +1415,12 @@
 
   function automatic real frame_time_limit(int frame);
     int words;
+    int lane;
     words = 0;
-    for (int p = exp_frame_pkt[frame]; p < exp_frame_pkt[frame] + 2 * exp_frame_height[frame]; p++) words += exp_pkt_words[p];
+    lane = frame_lane[frame];
+    if (lane >= 0) begin
+      for (int p = exp_frame_pkt[lane]; p < exp_frame_pkt[lane] + 2 * exp_frame_height[lane]; p++) words += exp_pkt_words[p];
+    end
     return 3.0 * (words * lane_period + (frame_beat_end[frame] - frame_beat_first[frame]) * 8.0) + 5000.0;
   endfunction
 
@@ -1315,12 +1443,18 @@
 
   task automatic run_case(string name, bit measure);
     int started;
+    int dropped;
+    int dropped_base;
     bit applied;
     int clean_before;
     real limit;
     load_case(name);
+    if (case_drops > 0) begin
+      fail($sformatf("case %s drops frames, which only the back-to-back drop scenario sends", name));
+      return;
+    end
     clean_before = rx_clean_frames;
-    read_status(started, applied);
+    read_status_all(started, dropped_base, applied);
     status_base = started;
     rx_sequential = 1;
     rx_sequence_line = 1;
@@ -1338,8 +1472,9 @@
     end
     wait_clean_frames(clean_before + case_frames, limit, name);
     if (rx_sequence_line != case_words + 1) fail($sformatf("case %s: %0d of %0d link words received in order", name, rx_sequence_line - 1, case_words));
-    read_status(started, applied);
+    read_status_all(started, dropped, applied, 1, name);
     if (started != ((status_base + case_frames) & 15)) fail($sformatf("STATUS counts %0d frames started, %0d expected", started, (status_base + case_frames) & 15));
+    if (dropped != ((dropped_base + case_drops) & 7)) fail($sformatf("DROPPED reads %0d, %0d expected", dropped, (dropped_base + case_drops) & 7));
     if (ring_commits > 0 && !applied) fail("STATUS.APPLIED low after frames started with the last commit");
     note($sformatf("case %s passed: %0d frames", name, case_frames));
   endtask
@@ -1471,14 +1606,29 @@
     end
   endtask
 
-  // tx_rdy toggling and a ring read in the first cycle after a release
+  // tx_rdy toggling, and STATUS and ID reads from the first ring cycle after a release. After a ring reset two
+  // STATUS reads go back to back from the release cycle, because the node's synchronizer may hold it in reset
+  // for the first.
   task automatic accesses_after_release(bit ring_was_reset);
     rdy_toggle_cycles = 12;
+    ring_response.delete();
     if (ring_was_reset) begin
-      ring_transaction_now(8'h00, {1'b0, REG_ID}, 8'h00);
+      ring_in_valid = 1'b1;
+      ring_in_data = 8'h00;
+      ring_byte(1'b1, {1'b0, REG_STATUS});
+      ring_byte(1'b1, 8'h00);
+      ring_byte(1'b1, 8'h00);
+      ring_byte(1'b1, {1'b0, REG_STATUS});
+      ring_byte(1'b1, 8'h00);
+      ring_byte(1'b0, 8'h00);
+      @(negedge ring_clk);
+      #0.1;
     end else begin
-      ring_expect(REG_ID, 8'hd5);
+      ring_transaction(8'h00, {1'b0, REG_STATUS}, 8'h00);
     end
+    if (ring_response.size() == 0) fail("no read response from STATUS in the first cycles after a reset");
+    foreach (ring_response[i]) check_status_value(ring_response[i][7:0], 0, "STATUS in the first cycles after a reset");
+    ring_expect(REG_ID, 8'hd5);
   endtask
 
   function automatic void swap_frames();
@@ -1509,10 +1659,18 @@
     swap_frames();
   endtask
 
-  task automatic fetch_reset_at(longint beat, real offset_ns);
+  // A frame that the fetch reset cuts after its start is dropped by the next one. starts_min is 2 when the
+  // reset surely comes after the first frame's start.
+  task automatic fetch_reset_at(longint beat, real offset_ns, int starts_min);
     int clean;
+    int started;
+    int dropped;
+    int steps;
+    int drops;
+    bit applied;
     real limit;
     limit = frame_time_limit(frame_a);
+    read_status_all(started, dropped, applied);
     clean = rx_clean_frames;
     send_frame(frame_a, 1);
     wait_beats(beat, limit);
@@ -1520,9 +1678,11 @@
     receiver_disturb(1);
     pulse_resets(0, 1, 0, 0, ALIGN_NONE);
     send_frame(frame_b, 1);
+    drop_maybe();
     accesses_after_release(0);
     wait_clean_frames(clean + 1, 2.0 * limit, "frame after a fetch reset");
     wait_quiet(300.0, limit);
+    check_drop_steps(started, dropped, starts_min, 2, 1, 0, "fetch reset in mid-frame", steps, drops);
     swap_frames();
   endtask
 
@@ -1589,6 +1749,11 @@
     swap_frames();
   endtask
 
+  // core, fetch, lane and ring reset masks
+  logic [3:0] drop_resets [5] = '{4'b1000, 4'b0100, 4'b0010, 4'b0001, 4'b1111};
+  string drop_reset_names [5] = '{"core reset with a drop in flight", "fetch reset with a drop in flight", "lane reset with a drop in flight",
+                                  "ring reset with a drop in flight", "all resets with a drop in flight"};
+
   task automatic run_reset_alone();
     int clean;
     setup_case(case_name == "" ? "resets" : case_name);
@@ -1605,7 +1770,7 @@
     wait_quiet(300.0, frame_time_limit(frame_a));
 
     note("fetch reset in mid-frame");
-    fetch_reset_at(axi_beats_accepted + (frame_beat_end[frame_a] - frame_beat_first[frame_a]) / 2, 0.0);
+    fetch_reset_at(axi_beats_accepted + (frame_beat_end[frame_a] - frame_beat_first[frame_a]) / 2, 0.0, 2);
 
     note("lane reset in mid-packet");
     lane_reset_mid_packet(6, -1.0);
@@ -1619,6 +1784,18 @@
     note("frame dropped while tx_rdy holds the link FIFO full");
     frame_drop_link_full("workload");
 
+    note("back-to-back drops of short frames");
+    frame_drops_back_to_back("drops");
+
+    note("each reset alone and all together with a drop in flight");
+    foreach (drop_resets[i]) begin
+      logic [3:0] mask;
+      int steps;
+      int drops;
+      mask = drop_resets[i];
+      drop_reset(mask[3], mask[2], mask[1], mask[0], 0, real'(random_range(RNG_SCENARIO, 20000, 40000)) / 1000.0, drop_reset_names[i], steps, drops);
+    end
+
     note("scan mode");
     scan_mode_check();
   endtask
@@ -1628,6 +1805,8 @@
   task automatic frame_drop_link_full(string name);
     int clean;
     int drops;
+    int steps;
+    int counted;
     longint words;
     real limit;
     realtime start;
@@ -1648,6 +1827,7 @@
     axi_abort = 1;
     receiver_disturb(0);
     send_frame(0, 1);
+    drop_made();
     start = $realtime;
     while (axi_queue.size() > 0 || axi_frame_blocks < 8) begin
       #10.0;
@@ -1658,6 +1838,9 @@
     end
     #(200.0 * core_period);
     if (lane_words != words) fail($sformatf("drop behind a full link: %0d words sent with tx_rdy low", lane_words - words));
+
+    // counted at the frame start, while the dropped frame's packet still waits to be closed
+    check_drop_steps(0, 0, 2, 2, 1, 0, "drop behind a full link", steps, counted);
     rdy_stall = 0;
 
     wait_clean_frames(clean + 1, 2.0 * limit, "frame after a drop behind a full link");
@@ -1726,6 +1909,7 @@
     receiver_clear();
     receiver_lane_reset();
     reg_model_reset();
+    drops_clear();
     core_rst_n = 1'b0;
     fetch_rst_n = 1'b0;
     lane_rst_n = 1'b0;
@@ -1751,6 +1935,8 @@
   task automatic frame_drop_by_tuser(string name);
     int clean;
     int drops;
+    int steps;
+    int counted;
     real limit;
     idle_reset();
     load_case(name);
@@ -1764,9 +1950,197 @@
     axi_abort = 1;
     receiver_disturb(0);
     send_frame(0, 1);
+    drop_made();
     wait_clean_frames(clean + 1, 2.0 * limit, "frame after a frame drop");
     wait_quiet(300.0, limit);
     if (rx_drops != drops + 1) fail($sformatf("frame drop: %0d packets closed, 1 expected", rx_drops - drops));
+    check_drop_steps(0, 0, 2, 2, 1, 0, "frame drop by tuser", steps, counted);
+  endtask
+
+  // drop scenarios
+
+  int drop_frame = 0;
+
+  // the case's complete frame, which the drop scenarios send whole or cut
+  task automatic setup_drop_case(string name);
+    wait_quiet(300.0, 200000.0);
+    load_case(name);
+    apply_writes(0, 0);
+    for (int f = 0; f < case_frames; f++) begin
+      if (!frame_dropped[f]) drop_frame = f;
+    end
+  endtask
+
+  // The case's frames back to back, so that each start after the first drops a frame of a block or a few,
+  // decided while the copy handshake of the start before is still finishing. STATUS is read all the while.
+  task automatic frame_drops_back_to_back(string name);
+    int started_base;
+    int dropped_base;
+    int started;
+    int dropped;
+    int steps;
+    int drops;
+    int clean;
+    bit applied;
+    bit seen [FRAMES_MAX];
+    realtime seen_time [FRAMES_MAX];
+    real limit;
+    real gap;
+    realtime start;
+    setup_drop_case(name);
+    if (case_drops < 2) fail($sformatf("case %s has %0d dropped frames, too few for back-to-back drops", name, case_drops));
+    read_status_all(started_base, dropped_base, applied);
+    clean = rx_clean_frames;
+    limit = 0.0;
+    receiver_disturb(0);
+    for (int f = 0; f < case_frames; f++) begin
+      limit += frame_time_limit(f);
+      send_frame(f, 1);
+      if (frame_dropped[f]) drop_made();
+      seen[f] = 0;
+    end
+
+    start = $realtime;
+    steps = 0;
+    while (steps < case_frames) begin
+      read_status_all(started, dropped, applied);
+      steps = (started - started_base) & 15;
+      drops = (dropped - dropped_base) & 7;
+      if (steps > case_frames) begin
+        fail($sformatf("%s: %0d frame starts counted, %0d offered", name, steps, case_frames));
+        break;
+      end
+      if (drops != (steps == 0 ? 0 : int'(status_mem[steps][3:1]))) begin
+        fail($sformatf("%s: DROPPED up by %0d after %0d frame starts, %0d expected", name, drops, steps, steps == 0 ? 0 : status_mem[steps][3:1]));
+      end
+      if (steps > 0 && !seen[steps - 1]) begin
+        seen[steps - 1] = 1;
+        seen_time[steps - 1] = $realtime;
+      end
+      if ($realtime - start > limit) begin
+        fail($sformatf("%s: %0d of %0d frame starts counted after %0.0f ns", name, steps, case_frames, limit));
+        finish_run();
+      end
+    end
+
+    // a read between every two starts that drop
+    gap = 0.0;
+    for (int s = 1; s < case_frames; s++) begin
+      if (!frame_dropped[s - 1]) continue;
+      if (!seen[s]) fail($sformatf("%s: no STATUS read after frame start %0d, which drops frame %0d", name, s, s - 1));
+      else if (seen[s - 1] && seen_time[s] - seen_time[s - 1] > gap) gap = seen_time[s] - seen_time[s - 1];
+    end
+    note($sformatf("%s: DROPPED read after each of %0d drops, counts at most %0.0f ns apart", name, case_drops, gap));
+
+    wait_clean_frames(clean + case_frames - case_drops, limit, name);
+    wait_quiet(300.0, limit);
+    check_drop_steps(started_base, dropped_base, case_frames, case_frames, case_frames - case_drops, 0, name, steps, drops);
+  endtask
+
+  // A frame cut after two blocks starts, and a frame of one block then drops it. The resets in the mask are
+  // pulsed offset_ns after that frame's first beat, with the drop in flight, and a whole frame follows. Every
+  // frame start is then a drop, apart from the last after a core reset, which may also have lost the drop.
+  // A negative offset asserts the resets before the frame is offered, and the fetch reset would then take
+  // the frame from the source, so it has none. With behind set, for a core reset only, the two frames go
+  // back to back, so the drop waits for the first frame's handshake to finish, and the first and last starts
+  // are never drops.
+  task automatic drop_reset(bit core, bit fetch, bit lane, bit ring, bit behind, real offset_ns, string what, output int steps, output int drops);
+    int started_base;
+    int dropped_base;
+    int begun;
+    int frames;
+    int clean;
+    bit applied;
+    real limit;
+    realtime start;
+    limit = frame_time_limit(drop_frame);
+    frames = behind ? 2 : 1;
+    read_status_all(started_base, dropped_base, applied);
+    receiver_disturb(0);
+    if (!behind) begin
+      send_frame_cut(drop_frame, 2);
+      wait_started(started_base + 1, limit);
+      #(20.0 * ring_period);
+      read_status_all(started_base, dropped_base, applied);
+    end
+
+    // random phase against every clock
+    #(real'(random_range(RNG_SCENARIO, 0, 9999)) / 1000.0);
+    begun = axi_frames_begun;
+    drop_maybe();
+    fork
+      begin
+        if (offset_ns < 0.0) #(-offset_ns);
+        if (behind) send_frame_cut(drop_frame, 2);
+        send_frame_cut(drop_frame, 1);
+        start = $realtime;
+        while (axi_frames_begun - begun < frames) begin
+          @(posedge fetch_clk);
+          #0.25;
+          if ($realtime - start > limit) begin
+            fail($sformatf("%s: the frame that drops was not taken", what));
+            finish_run();
+          end
+        end
+      end
+      begin
+        if (offset_ns >= 0.0) begin
+          wait (axi_frames_begun - begun >= frames);
+          if (offset_ns > $realtime - axi_frame_time) #(offset_ns - ($realtime - axi_frame_time));
+        end
+        if (ring) reg_model_reset();
+        if (lane) receiver_lane_reset();
+        pulse_resets(core, fetch, lane, ring, ALIGN_NONE);
+        if (ring) align_ring();
+        accesses_after_release(ring);
+      end
+    join
+    if (ring) begin
+      started_base = 0;
+      dropped_base = 0;
+      apply_writes(0, 0);
+    end
+    if (lane) wait_quiet(300.0, limit + NULL_WORDS_AFTER_LANE_RESET * lane_period);
+
+    clean = rx_clean_frames;
+    send_frame(drop_frame, 1);
+    drop_maybe();
+    wait_clean_frames(clean + 1, 2.0 * limit, what);
+    wait_quiet(300.0, limit);
+    check_drop_steps(started_base, dropped_base, 1, frames + 1, behind ? 2 : core ? 1 : 0, core, what, steps, drops);
+    note($sformatf("%s: %0d frame starts counted, DROPPED up by %0d", what, steps, drops));
+  endtask
+
+  // Sixteen steps, from three ring_clk cycles before the frame for a ring reset, whose synchronizer delays
+  // it, and 26 when the drop waits behind a handshake, since two handshakes then follow each other. A core
+  // reset cuts the frame start and its drop before their count and keeps them after it, and a ring reset
+  // clears their count or lets it come after the reset. Each sweep must see both outcomes, and a core reset
+  // in the last step comes after the count.
+  task automatic drop_reset_sweep(bit core, bit fetch, bit lane, bit ring, bit behind, string what);
+    int counted;
+    int cut;
+    int lost;
+    int steps;
+    int drops;
+    int first;
+    int count;
+    counted = 0;
+    cut = 0;
+    lost = 0;
+    first = ring ? -3 : 0;
+    count = behind ? 26 : 16;
+    for (int step = first; step < first + count; step++) begin
+      real offset;
+      offset = step * ring_period + real'(random_range(RNG_SCENARIO, 0, 999)) / 1000.0 * core_period;
+      note($sformatf("%s %0.3f ns after the first beat of a frame that drops", what, offset));
+      drop_reset(core, fetch, lane, ring, behind, offset, what, steps, drops);
+      if (steps == (behind ? 3 : 2)) counted++;
+      else cut++;
+      if (drops < steps - (behind ? 2 : core ? 1 : 0)) lost++;
+    end
+    note($sformatf("%s sweep: frame start and drop counted %0d, not counted %0d, drop lost from a counted start %0d", what, counted, cut, lost));
+    if ((core || ring) && (counted == 0 || cut == 0)) fail($sformatf("%s sweep did not cross the count of the frame start that drops", what));
+    if (core && (steps != (behind ? 3 : 2) || drops != 1)) fail($sformatf("%s after the count of a drop: %0d frame starts counted, DROPPED up by %0d", what, steps, drops));
   endtask
 
   // every reset together at the minimum length, from a state reached by random traffic
@@ -1804,6 +2178,16 @@
       wait_quiet(300.0, limit);
       swap_frames();
     end
+
+    begin
+      real offset;
+      int steps;
+      int drops;
+      offset = real'(random_range(RNG_SCENARIO, 0, 14000)) / 1000.0 * ring_period;
+      note($sformatf("all resets %0.3f ns after the first beat of a frame that drops", offset));
+      setup_drop_case("drops");
+      drop_reset(1, 1, 1, 1, 0, offset, "all resets with a drop in flight", steps, drops);
+    end
   endtask
 
   // reset asserted in successive cycles around a beat's FIFO crossing
@@ -1811,12 +2195,16 @@
     setup_case(case_name == "" ? "resets" : case_name);
     for (int i = 0; i < 8; i++) begin
       note($sformatf("fetch reset %0d fetch cycles after beat 5", i));
-      fetch_reset_at(axi_beats_accepted + 5, i * fetch_period + 0.1);
+      fetch_reset_at(axi_beats_accepted + 5, i * fetch_period + 0.1, 1);
     end
     for (int i = 0; i < 10; i++) begin
       note($sformatf("core reset %0d core cycles after beat 5", i));
       core_reset_at_beat(axi_beats_accepted + 5, i * core_period + 0.15);
     end
+    setup_drop_case("drops");
+    drop_reset_sweep(1, 0, 0, 0, 0, "core reset");
+    drop_reset_sweep(1, 0, 0, 0, 1, "core reset with the drop behind a finishing handshake");
+    drop_reset_sweep(0, 1, 0, 0, 0, "fetch reset");
   endtask
 
   // reset asserted in successive cycles around a link word's crossing
@@ -1830,6 +2218,9 @@
       note($sformatf("lane reset %0d lane cycles after link word 6", i));
       lane_reset_mid_packet(6, i * lane_period + 0.3);
     end
+    setup_drop_case("drops");
+    drop_reset_sweep(0, 0, 0, 1, 0, "ring reset");
+    drop_reset_sweep(0, 0, 1, 0, 0, "lane reset");
   endtask
 
   // register ring from reset values to commits around frame starts
