diff -ruN a/model/dsc_model.py b/model/dsc_model.py
--- a/model/dsc_model.py
+++ b/model/dsc_model.py
@@ -124,6 +124,9 @@
         self.reset()
 
     def reset(self):
+        self.frames_started = 0
+        self.frames_dropped = 0
+        self.applied = False
         self.staging = {
             REG_WIDTH: 7,
             REG_HEIGHT_LO: 0xD8,
@@ -141,14 +144,24 @@
         if address == REG_COMMIT:
             self.committed = self._clipped(self.staging)
             self.commits += 1
+            self.applied = False
         elif address in self.staging:
             self.staging[address] = data
 
     def read(self, address):
         if address == REG_ID:
             return ID_VALUE
+        if address == REG_STATUS:
+            return (self.frames_started << 4) | (self.frames_dropped << 1) | int(self.applied)
         return self.staging.get(address, 0)
 
+    def frame_start(self, drop):
+        """The snapshot copy at a frame start, counted in STATUS; drop says that it ended an incomplete frame."""
+        self.frames_started = (self.frames_started + 1) % 16
+        if drop:
+            self.frames_dropped = (self.frames_dropped + 1) % 8
+        self.applied = True
+
     @staticmethod
     def _clipped(staging):
         values = dict(staging)
@@ -348,10 +361,13 @@
 
 def frames_from_stream(beats, ring_writes, history_entries=DEFAULT_HISTORY_ENTRIES):
     """Apply the frame rules to a beat stream. ring_writes are (frame, address, data), made after
-    frame - 1 starts and before frame's first beat. Returns (frames, dropped block count)."""
+    frame - 1 starts and before frame's first beat, where frame counts every frame start. An incomplete
+    frame is dropped at the next frame start and has no frame in the result. Returns (frames, dropped
+    block count, STATUS after each frame start)."""
     ring = RingRegisters()
     pending = sorted(ring_writes, key=lambda w: w[0])
     frames = []
+    statuses = []
     open_blocks = None
     open_config = None
     dropped = 0
@@ -362,13 +378,16 @@
 
     for user, data in split_blocks(beats):
         if user:
-            if open_blocks is not None:
+            drop = open_blocks is not None and len(open_blocks) < open_config.blocks
+            if open_blocks is not None and not drop:
                 close()
-            while pending and pending[0][0] <= len(frames):
+            while pending and pending[0][0] <= len(statuses):
                 _, address, value = pending.pop(0)
                 ring.write(address, value)
             open_config = ring.snapshot(history_entries)
             open_blocks = []
+            ring.frame_start(drop)
+            statuses.append(ring.read(REG_STATUS))
         if open_blocks is None or len(open_blocks) == open_config.blocks:
             dropped += 1
             continue
@@ -376,7 +395,7 @@
     if open_blocks is not None:
         close()
     check(not pending, "ring writes for a frame that never starts")
-    return frames, dropped
+    return frames, dropped, statuses
 
 
 # slice coding
@@ -676,11 +695,11 @@
 
 
 def run_link(beats, ring_writes, history_entries=DEFAULT_HISTORY_ENTRIES):
-    """Beats and ring writes in, coded frames and lane words out."""
-    frames, dropped = frames_from_stream(beats, ring_writes, history_entries)
+    """Beats and ring writes in, coded frames, lane words, dropped blocks and STATUS after each frame start out."""
+    frames, dropped, statuses = frames_from_stream(beats, ring_writes, history_entries)
     coded = [code_frame(f) for f in frames]
     words = [w for cf in coded for p in cf.packets for w in lane_words(p)]
-    return coded, words, dropped
+    return coded, words, dropped, statuses
 
 
 # receiver side
diff -ruN a/model/make_cases.py b/model/make_cases.py
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -173,9 +173,9 @@
         return self.rng.random() < 0.25
 
 
-def encode_frame(pixels, config, style=None):
+def encode_frame(pixels, config, style=None, blocks=None):
     beats = []
-    for k, block in enumerate(dm.frame_blocks(pixels, config)):
+    for k, block in enumerate(dm.frame_blocks(pixels, config)[:blocks]):
         user = k == 0
         if style:
             value, length = dm.encode_block(block, style.widths(dm.block_widths(block)))
@@ -216,15 +216,19 @@
         self.configs = []
         self.notes = []
         self.expected_drops = 0
+        self.expected_frame_drops = 0
 
-    def add_frame(self, config, pixels, style=None):
+    def add_frame(self, config, pixels, style=None, blocks=None):
+        """blocks cuts the frame after that many blocks, so the next frame start drops it."""
         config.validate()
         previous = self.configs[-1] if self.configs else None
         if previous != config:
             frame = len(self.configs)
             self.ring += [(frame, a, d) for a, d in dm.config_writes(config, previous)]
         self.configs.append(config)
-        self.beats += encode_frame(pixels, config, style)
+        self.beats += encode_frame(pixels, config, style, blocks)
+        if blocks is not None and blocks < config.blocks:
+            self.expected_frame_drops += 1
 
     def add_stray_block(self, pixels):
         value, length = dm.encode_block(pixels)
@@ -302,6 +306,15 @@
         case.add_frame(config(1344, 2, 7), natural(1344, 2, 912))
         cases.append(case)
 
+    if wanted("drops"):
+        case = Case("drops", "five frame starts of 192 x 2 at 8 bpp; the first four frames are cut after 4, 1, 1 and 1 "
+                             "blocks, so each start after the first drops the open frame while the previous copy "
+                             "handshake may still be finishing; the fifth frame is complete")
+        cfg = config(192, 2, 8)
+        for n, blocks in enumerate([4, 1, 1, 1, None]):
+            case.add_frame(cfg, natural(192, 2, 951 + n), blocks=blocks)
+        cases.append(case)
+
     if wanted("decoder"):
         case = Case("decoder", "random block widths 0 to 8; a quarter of the widths over-wide (fields up to 15), "
                                "early tlast, late tlast, beats past the fourth, random bits after a block's "
@@ -323,8 +336,8 @@
     top = [dm.THRESHOLD_MASK] * 7
     cfg = dm.Config(384, 4, 12, tuple(top), entries).validate()
     pixels = gradient(384, 4)
-    frames, _ = dm.frames_from_stream(encode_frame(pixels, cfg), [(0, a, d) for a, d in dm.config_writes(cfg)],
-                                      entries)
+    frames, _, _ = dm.frames_from_stream(encode_frame(pixels, cfg), [(0, a, d) for a, d in dm.config_writes(cfg)],
+                                         entries)
     coded = dm.code_frame(frames[0])
     dm.check(all(s.fallback == 0 and s.qp_histogram[0] == s.groups for s in coded.stats),
              f"lossless run left QP 0 or fell back: {coded.stats}")
@@ -361,7 +374,7 @@
 
 # output
 
-def write_case(case, coded, words, dropped, directory):
+def write_case(case, coded, words, dropped, statuses, directory):
     directory.mkdir(parents=True, exist_ok=True)
     with open(directory / "beats.hex", "w") as f:
         f.write(f"{len(case.beats):x}\n")
@@ -375,6 +388,10 @@
         f.write(f"{len(words):x}\n")
         for word in words:
             f.write(f"{word:08x}\n")
+    with open(directory / "status.hex", "w") as f:
+        f.write(f"{len(statuses):x}\n")
+        for status in statuses:
+            f.write(f"{status:02x}\n")
 
     packets = []
     word_index = 0
@@ -392,6 +409,8 @@
         f"history entries {case.configs[0].history_entries}",
         f"beats {len(case.beats)}, blocks dropped by the frame rules {dropped}, ring writes {len(case.ring)}, "
         f"lane words {len(words)}, packets {len(packets)}",
+        f"frame starts {len(statuses)}, frames dropped as incomplete {(statuses[-1] >> 1) & 7}, "
+        f"STATUS after the last start {statuses[-1]:02x}",
     ] + case.notes + [""]
     for n, frame in enumerate(coded):
         cfg = frame.config
@@ -407,6 +426,7 @@
     lines += [
         "",
         "packets.txt: frame, first word in lanes.hex, header bytes 0 to 5, CRC (hex)",
+        "status.hex: STATUS after each frame start, dropped frames counted in bits 3:1 (hex)",
     ]
     (directory / "case.txt").write_text("\n".join(lines) + "\n")
 
@@ -433,14 +453,17 @@
         "flat_textured8": lambda st: st.padding_bits > 0 and st.forced_fallback > 0,
     }
     for case in build_cases(entries, set(arguments.cases) or None):
-        coded, words, dropped = dm.run_link(case.beats, case.ring, entries)
+        coded, words, dropped, statuses = dm.run_link(case.beats, case.ring, entries)
         dm.check(dropped == case.expected_drops, f"{case.name}: {dropped} blocks dropped")
+        frame_drops = len(case.configs) - len(coded)
+        dm.check(frame_drops == case.expected_frame_drops and (statuses[-1] >> 1) & 7 == frame_drops % 8,
+                 f"{case.name}: {frame_drops} frames dropped, STATUS {statuses[-1]:02x}")
         verify(case, coded, words)
         for frame in coded:
             for stats in frame.stats:
                 if case.name in requirements:
                     dm.check(requirements[case.name](stats), f"{case.name}: content misses its purpose: {stats}")
-        write_case(case, coded, words, dropped, arguments.out / case.name)
+        write_case(case, coded, words, dropped, statuses, arguments.out / case.name)
         print(f"{case.name}: {len(case.beats)} beats, {len(words)} words")
 
     if arguments.check:
