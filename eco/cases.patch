diff -ruN a/tests/cases/bpp12/case.txt b/tests/cases/bpp12/case.txt
--- a/tests/cases/bpp12/case.txt
+++ b/tests/cases/bpp12/case.txt
@@ -2,9 +2,11 @@
 case bpp12: columns of 48 pixels: smooth, random, two flat colours, small palette; thresholds at eighths of D
 history entries 8
 beats 201, blocks dropped by the frame rules 0, ring writes 18, lane words 456, packets 12
+frame starts 1, frames dropped as incomplete 0, STATUS after the last start 11
 
 frame 0: W 192, H 6, B 12, C 144 bytes, D 4608 bits, thresholds 576 1152 1728 2304 2880 3456 4032
   slice 0: groups 192, predictive 178, history 14, fallback 0 (forced 0), padding 0 bits, end padding 1798 bits, fullness 2470 to 4576, longest group 64 bits, evicted-entry hits 4 pixels 0 groups, QP use 0 0 0 0 67 58 46 21
   slice 1: groups 192, predictive 166, history 26, fallback 0 (forced 0), padding 0 bits, end padding 3202 bits, fullness 1291 to 4588, longest group 84 bits, evicted-entry hits 0 pixels 0 groups, QP use 0 0 31 56 33 29 23 20
 
 packets.txt: frame, first word in lanes.hex, header bytes 0 to 5, CRC (hex)
+status.hex: STATUS after each frame start, dropped frames counted in bits 3:1 (hex)
diff -ruN a/tests/cases/bpp12/status.hex b/tests/cases/bpp12/status.hex
--- a/tests/cases/bpp12/status.hex
+++ b/tests/cases/bpp12/status.hex
@@ -0,0 +1,2 @@
+1
+11
diff -ruN a/tests/cases/commit_straddle/case.txt b/tests/cases/commit_straddle/case.txt
--- a/tests/cases/commit_straddle/case.txt
+++ b/tests/cases/commit_straddle/case.txt
@@ -2,6 +2,7 @@
 case commit_straddle: three frames; frame 1 changes width, height, bpp and thresholds, frame 2 changes them again
 history entries 8
 beats 321, blocks dropped by the frame rules 0, ring writes 39, lane words 616, packets 20
+frame starts 3, frames dropped as incomplete 0, STATUS after the last start 31
 
 frame 0: W 192, H 4, B 8, C 96 bytes, D 3072 bits, thresholds 384 768 1152 1536 1920 2304 2688
   slice 0: groups 128, predictive 102, history 26, fallback 0 (forced 0), padding 0 bits, end padding 1882 bits, fullness 1190 to 3052, longest group 36 bits, evicted-entry hits 0 pixels 0 groups, QP use 0 0 0 39 26 24 19 20
@@ -14,3 +15,4 @@
   slice 1: groups 128, predictive 110, history 18, fallback 0 (forced 0), padding 0 bits, end padding 1458 bits, fullness 846 to 2290, longest group 20 bits, evicted-entry hits 0 pixels 0 groups, QP use 0 0 0 0 23 21 16 68
 
 packets.txt: frame, first word in lanes.hex, header bytes 0 to 5, CRC (hex)
+status.hex: STATUS after each frame start, dropped frames counted in bits 3:1 (hex)
diff -ruN a/tests/cases/commit_straddle/status.hex b/tests/cases/commit_straddle/status.hex
--- a/tests/cases/commit_straddle/status.hex
+++ b/tests/cases/commit_straddle/status.hex
@@ -0,0 +1,4 @@
+3
+11
+21
+31
diff -ruN a/tests/cases/decoder/case.txt b/tests/cases/decoder/case.txt
--- a/tests/cases/decoder/case.txt
+++ b/tests/cases/decoder/case.txt
@@ -2,6 +2,7 @@
 case decoder: random block widths 0 to 8; a quarter of the widths over-wide (fields up to 15), early tlast, late tlast, beats past the fourth, random bits after a block's end, tuser set on later beats; a stray block before the frame and one after it
 history entries 8
 beats 129, blocks dropped by the frame rules 2, ring writes 5, lane words 208, packets 8
+frame starts 1, frames dropped as incomplete 0, STATUS after the last start 11
 blocks: over-wide fields 32, fields above 8 20, early tlast 9, late tlast 3, beats past the fourth 5
 
 frame 0: W 192, H 4, B 8, C 96 bytes, D 3072 bits, thresholds 384 768 1152 1536 1920 2304 2688
@@ -9,3 +10,4 @@
   slice 1: groups 128, predictive 114, history 14, fallback 0 (forced 0), padding 0 bits, end padding 694 bits, fullness 2359 to 3060, longest group 44 bits, evicted-entry hits 1 pixels 0 groups, QP use 0 0 0 0 0 0 92 36
 
 packets.txt: frame, first word in lanes.hex, header bytes 0 to 5, CRC (hex)
+status.hex: STATUS after each frame start, dropped frames counted in bits 3:1 (hex)
diff -ruN a/tests/cases/decoder/status.hex b/tests/cases/decoder/status.hex
--- a/tests/cases/decoder/status.hex
+++ b/tests/cases/decoder/status.hex
@@ -0,0 +1,2 @@
+1
+11
diff -ruN a/tests/cases/drops/beats.hex b/tests/cases/drops/beats.hex
--- a/tests/cases/drops/beats.hex
+++ b/tests/cases/drops/beats.hex
@@ -0,0 +1,70 @@
+45
+24a213def5a54a3908410c1e3558a9446
+1000000037ad9f01768c52a0e7194c308
+09045040c34b2c72480c50c14468a9a4b
+1002736f37783c87f804d44c80bc0047f
+01921a92c5a0e52986017c215458b9956
+1002f5c5b19ce77cf77fee31bbabb2a91
+0f89f31ae5a96749ca3207ff435839d5b
+10000000000988bdcded0f1011fcf4bbf
+2cfa01d076216c6675ce743f3657d6c2a
+10006fa9d6e9c5fc79d7bf0618f65d9eb
+2585933d030b24b24a1070c0556408151
+0b62b9f83bfef7cb61ca6203ec514e618
+1000000000000000000000000000b6ab7
+25144d34d20a1c9183182fc23468f8651
+10000000b65e4048218d055518b83fc00
+25040f34f34a2c61c61c41424468e9544
+1002ee72f76eef2fbf595599149151088
+099ffb9af6ad2b398c32881e4458b984d
+100000066d5775df76ff7823191118891
+090183ded6318a49d0828ca1445869a52
+10000005d5e776fe7f8079aa131aa1801
+0f808b56c5ace839062f8bdf545839c5d
+100297c5afadef7ce77e0f1892229a17f
+0d03d034d38a2462481840825467e9b60
+094e95ae2d5d73bdef089545514087cc7
+100000000000000000000000000000012
+0e5b8b9ae5adab59d2840c64535729b67
+100000042549db19edfbde80020124ba9
+0688935cd63567314e7214646456a956f
+05b85f96dc73af1c75efc009080221e60
+100000000000000000000000000000017
+07f07b9aa5292a41cc620c636455e9076
+0dd8df867bedae9cf3cf9f70fa2131687
+100000000000000000000000000000015
+0ef07ad494294741063204636454f8c7e
+0db75fa6fc759f1cf5dfff70ff081a55d
+100000000000000000000000000000015
+07fff2126394a428062f7ba0645448887
+0535df8e9ae7a69c73cf5df6f7f9104ee
+100000000000000000000000000000015
+0ff889d253906410880087e164535818a
+05f95f96dbeba6fbf1e7dea08909a2f07
+100000000000000000000000000000017
+04ddc011e5464746500220f254427818d
+100000042929d738be3bef77a33122004
+07ed11f33310141151e10fde444207d90
+10000000000fdcd9b9a7745343e3f1423
+0f0f471e5b34a9749914423d533257c90
+1000000000000003007ddeef6b41cc310
+0520113f1de10ff32bdfffd054432778e
+1000000107ff6b3ab94832045f2155534
+0e686a288682337c8158219354338768a
+100000000005a9062881c41d282948cea
+000f9252320c3fd21072848334541788b
+10000000000db6a88c29dd22222131891
+0ffdfad2838c8402d6b31c624353d7a95
+10000000000c99ccff1c9bbcddecbffb9
+0081a2d69310a0f31694a0a53453676a1
+10000000000186e0bf37e123221311898
+077fe99242045f0a508420414453179ad
+10000001898a1008f8888f800f708fd5f
+0f99898843041eea90a31c424453173b7
+1000000222007906e6667fa012aaaaf97
+0ef6e148510421ead05290815452e74c0
+100107494a6314401fc63fd5e68097dd4
+0e98acbfe342ff0ff67635315442f6fc8
+1000000310b5194838c6229081bbbed01
+06acdfe0fe0dcadab65411f05443165d0
+100000039ef6a94a5a507398610d00343
diff -ruN a/tests/cases/drops/case.txt b/tests/cases/drops/case.txt
--- a/tests/cases/drops/case.txt
+++ b/tests/cases/drops/case.txt
@@ -0,0 +1,12 @@
+generated by model/make_cases.py, do not edit
+case drops: five frame starts of 192 x 2 at 8 bpp; the first four frames are cut after 4, 1, 1 and 1 blocks, so each start after the first drops the open frame while the previous copy handshake may still be finishing; the fifth frame is complete
+history entries 8
+beats 69, blocks dropped by the frame rules 0, ring writes 5, lane words 104, packets 4
+frame starts 5, frames dropped as incomplete 4, STATUS after the last start 59
+
+frame 0: W 192, H 2, B 8, C 96 bytes, D 3072 bits, thresholds 384 768 1152 1536 1920 2304 2688
+  slice 0: groups 64, predictive 61, history 3, fallback 0 (forced 0), padding 0 bits, end padding 1179 bits, fullness 1893 to 3052, longest group 16 bits, evicted-entry hits 0 pixels 0 groups, QP use 0 0 0 0 1 23 20 20
+  slice 1: groups 64, predictive 57, history 7, fallback 0 (forced 0), padding 0 bits, end padding 1139 bits, fullness 1933 to 3056, longest group 24 bits, evicted-entry hits 0 pixels 0 groups, QP use 0 0 0 0 0 22 21 21
+
+packets.txt: frame, first word in lanes.hex, header bytes 0 to 5, CRC (hex)
+status.hex: STATUS after each frame start, dropped frames counted in bits 3:1 (hex)
diff -ruN a/tests/cases/drops/lanes.hex b/tests/cases/drops/lanes.hex
--- a/tests/cases/drops/lanes.hex
+++ b/tests/cases/drops/lanes.hex
@@ -0,0 +1,105 @@
+68
+000082a5
+00006000
+00000000
+00000000
+00000017
+5c110000
+00080000
+40e58bc2
+55190001
+440000c0
+0400b890
+20320060
+0008ec02
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+6db30000
+000081a5
+00176000
+18000000
+04396151
+0000002e
+002aab0c
+04000000
+65001040
+4a000040
+05064000
+000068d9
+80ca0000
+10440028
+00200000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+dd500000
+010084a5
+00006000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+47c20000
+010085a5
+00006000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+e6a40000
diff -ruN a/tests/cases/drops/packets.txt b/tests/cases/drops/packets.txt
--- a/tests/cases/drops/packets.txt
+++ b/tests/cases/drops/packets.txt
@@ -0,0 +1,4 @@
+00 00000000 a58200000060 b36d
+00 0000001a a58100000060 50dd
+00 00000034 a58400010060 c247
+00 0000004e a58500010060 a4e6
diff -ruN a/tests/cases/drops/ring.hex b/tests/cases/drops/ring.hex
--- a/tests/cases/drops/ring.hex
+++ b/tests/cases/drops/ring.hex
@@ -0,0 +1,6 @@
+5
+000201
+000301
+000400
+000508
+001f01
diff -ruN a/tests/cases/drops/status.hex b/tests/cases/drops/status.hex
--- a/tests/cases/drops/status.hex
+++ b/tests/cases/drops/status.hex
@@ -0,0 +1,6 @@
+5
+11
+23
+35
+47
+59
diff -ruN a/tests/cases/flat_textured8/case.txt b/tests/cases/flat_textured8/case.txt
--- a/tests/cases/flat_textured8/case.txt
+++ b/tests/cases/flat_textured8/case.txt
@@ -2,9 +2,11 @@
 case flat_textured8: four flat lines, then four lines of uniform random pixels; T6 at D keeps QP at 6 or below, so the texture fills the model
 history entries 8
 beats 576, blocks dropped by the frame rules 0, ring writes 13, lane words 800, packets 16
+frame starts 1, frames dropped as incomplete 0, STATUS after the last start 11
 
 frame 0: W 384, H 8, B 8, C 192 bytes, D 3072 bits, thresholds 400 800 1200 1600 2000 2400 3072
   slice 0: groups 512, predictive 328, history 71, fallback 113 (forced 113), padding 1423 bits, end padding 5 bits, fullness 0 to 3072, longest group 108 bits, evicted-entry hits 25 pixels 0 groups, QP use 99 25 34 39 42 39 234 0
   slice 1: groups 512, predictive 331, history 71, fallback 110 (forced 110), padding 1423 bits, end padding 6 bits, fullness 0 to 3072, longest group 112 bits, evicted-entry hits 12 pixels 0 groups, QP use 99 25 34 40 42 37 235 0
 
 packets.txt: frame, first word in lanes.hex, header bytes 0 to 5, CRC (hex)
+status.hex: STATUS after each frame start, dropped frames counted in bits 3:1 (hex)
diff -ruN a/tests/cases/flat_textured8/status.hex b/tests/cases/flat_textured8/status.hex
--- a/tests/cases/flat_textured8/status.hex
+++ b/tests/cases/flat_textured8/status.hex
@@ -0,0 +1,2 @@
+1
+11
diff -ruN a/tests/cases/history/case.txt b/tests/cases/history/case.txt
--- a/tests/cases/history/case.txt
+++ b/tests/cases/history/case.txt
@@ -2,9 +2,11 @@
 case history: 24-colour palette, groups reuse colours in the history; in every 16 groups a colour enters, three new colours evict it and the next group needs it
 history entries 8
 beats 322, blocks dropped by the frame rules 0, ring writes 19, lane words 416, packets 16
+frame starts 1, frames dropped as incomplete 0, STATUS after the last start 11
 
 frame 0: W 192, H 8, B 8, C 96 bytes, D 3072 bits, thresholds 2900 2950 3000 8191 8191 8191 8191
   slice 0: groups 256, predictive 34, history 129, fallback 93 (forced 93), padding 0 bits, end padding 186 bits, fullness 2867 to 3072, longest group 104 bits, evicted-entry hits 37 pixels 21 groups, QP use 12 28 46 170 0 0 0 0
   slice 1: groups 256, predictive 41, history 167, fallback 48 (forced 48), padding 0 bits, end padding 179 bits, fullness 2886 to 3072, longest group 104 bits, evicted-entry hits 26 pixels 19 groups, QP use 8 39 64 145 0 0 0 0
 
 packets.txt: frame, first word in lanes.hex, header bytes 0 to 5, CRC (hex)
+status.hex: STATUS after each frame start, dropped frames counted in bits 3:1 (hex)
diff -ruN a/tests/cases/history/status.hex b/tests/cases/history/status.hex
--- a/tests/cases/history/status.hex
+++ b/tests/cases/history/status.hex
@@ -0,0 +1,2 @@
+1
+11
diff -ruN a/tests/cases/noisy6/case.txt b/tests/cases/noisy6/case.txt
--- a/tests/cases/noisy6/case.txt
+++ b/tests/cases/noisy6/case.txt
@@ -2,9 +2,11 @@
 case noisy6: uniform random pixels, so most groups fall back
 history entries 8
 beats 384, blocks dropped by the frame rules 0, ring writes 5, lane words 320, packets 16
+frame starts 1, frames dropped as incomplete 0, STATUS after the last start 11
 
 frame 0: W 192, H 8, B 6, C 72 bytes, D 2304 bits, thresholds 384 768 1152 1536 1920 2304 2688
   slice 0: groups 256, predictive 13, history 0, fallback 243 (forced 243), padding 0 bits, end padding 9 bits, fullness 2277 to 2304, longest group 44 bits, evicted-entry hits 2 pixels 0 groups, QP use 0 0 0 0 0 256 0 0
   slice 1: groups 256, predictive 12, history 0, fallback 244 (forced 244), padding 0 bits, end padding 16 bits, fullness 2278 to 2304, longest group 44 bits, evicted-entry hits 0 pixels 0 groups, QP use 0 0 0 0 0 256 0 0
 
 packets.txt: frame, first word in lanes.hex, header bytes 0 to 5, CRC (hex)
+status.hex: STATUS after each frame start, dropped frames counted in bits 3:1 (hex)
diff -ruN a/tests/cases/noisy6/status.hex b/tests/cases/noisy6/status.hex
--- a/tests/cases/noisy6/status.hex
+++ b/tests/cases/noisy6/status.hex
@@ -0,0 +1,2 @@
+1
+11
diff -ruN a/tests/cases/odd9/case.txt b/tests/cases/odd9/case.txt
--- a/tests/cases/odd9/case.txt
+++ b/tests/cases/odd9/case.txt
@@ -2,6 +2,7 @@
 case odd9: chunks of an odd number of words: 192 x 4 at 9 bpp and 1344 x 2 at 7 bpp
 history entries 8
 beats 458, blocks dropped by the frame rules 0, ring writes 9, lane words 828, packets 12
+frame starts 2, frames dropped as incomplete 0, STATUS after the last start 21
 
 frame 0: W 192, H 4, B 9, C 108 bytes, D 3456 bits, thresholds 384 768 1152 1536 1920 2304 2688
   slice 0: groups 128, predictive 117, history 11, fallback 0 (forced 0), padding 0 bits, end padding 2303 bits, fullness 1143 to 3433, longest group 36 bits, evicted-entry hits 0 pixels 0 groups, QP use 0 0 3 31 23 19 18 34
@@ -11,3 +12,4 @@
   slice 1: groups 448, predictive 298, history 150, fallback 0 (forced 0), padding 0 bits, end padding 1838 bits, fullness 751 to 2675, longest group 40 bits, evicted-entry hits 32 pixels 15 groups, QP use 0 43 288 34 28 26 29 0
 
 packets.txt: frame, first word in lanes.hex, header bytes 0 to 5, CRC (hex)
+status.hex: STATUS after each frame start, dropped frames counted in bits 3:1 (hex)
diff -ruN a/tests/cases/odd9/status.hex b/tests/cases/odd9/status.hex
--- a/tests/cases/odd9/status.hex
+++ b/tests/cases/odd9/status.hex
@@ -0,0 +1,3 @@
+2
+11
+21
diff -ruN a/tests/cases/resets/case.txt b/tests/cases/resets/case.txt
--- a/tests/cases/resets/case.txt
+++ b/tests/cases/resets/case.txt
@@ -2,9 +2,11 @@
 case resets: base frame that the testbench sends again after each reset scenario
 history entries 8
 beats 120, blocks dropped by the frame rules 0, ring writes 5, lane words 208, packets 8
+frame starts 1, frames dropped as incomplete 0, STATUS after the last start 11
 
 frame 0: W 192, H 4, B 8, C 96 bytes, D 3072 bits, thresholds 384 768 1152 1536 1920 2304 2688
   slice 0: groups 128, predictive 103, history 25, fallback 0 (forced 0), padding 0 bits, end padding 1745 bits, fullness 1319 to 3052, longest group 32 bits, evicted-entry hits 2 pixels 1 groups, QP use 0 0 0 31 31 24 22 20
   slice 1: groups 128, predictive 97, history 31, fallback 0 (forced 0), padding 0 bits, end padding 1783 bits, fullness 1281 to 3052, longest group 28 bits, evicted-entry hits 0 pixels 0 groups, QP use 0 0 0 34 28 24 22 20
 
 packets.txt: frame, first word in lanes.hex, header bytes 0 to 5, CRC (hex)
+status.hex: STATUS after each frame start, dropped frames counted in bits 3:1 (hex)
diff -ruN a/tests/cases/resets/status.hex b/tests/cases/resets/status.hex
--- a/tests/cases/resets/status.hex
+++ b/tests/cases/resets/status.hex
@@ -0,0 +1,2 @@
+1
+11
diff -ruN a/tests/cases/starve12/case.txt b/tests/cases/starve12/case.txt
--- a/tests/cases/starve12/case.txt
+++ b/tests/cases/starve12/case.txt
@@ -2,9 +2,11 @@
 case starve12: 12 bpp at full width, left half flat and right half uniform random, so slice 1 fills its rate buffer while slice 0 runs ahead; the rate model keeps a whole chunk in the slice that is due
 history entries 8
 beats 1260, blocks dropped by the frame rules 0, ring writes 5, lane words 3048, packets 12
+frame starts 1, frames dropped as incomplete 0, STATUS after the last start 11
 
 frame 0: W 1344, H 6, B 12, C 1008 bytes, D 4608 bits, thresholds 384 768 1152 1536 1920 2304 2688
   slice 0: groups 1344, predictive 1325, history 19, fallback 0 (forced 0), padding 38231 bits, end padding 4608 bits, fullness 0 to 4583, longest group 28 bits, evicted-entry hits 0 pixels 0 groups, QP use 1207 12 12 16 12 12 12 61
   slice 1: groups 1344, predictive 1339, history 5, fallback 0 (forced 0), padding 0 bits, end padding 2285 bits, fullness 2299 to 4600, longest group 56 bits, evicted-entry hits 161 pixels 7 groups, QP use 0 0 0 0 0 15 1146 183
 
 packets.txt: frame, first word in lanes.hex, header bytes 0 to 5, CRC (hex)
+status.hex: STATUS after each frame start, dropped frames counted in bits 3:1 (hex)
diff -ruN a/tests/cases/starve12/status.hex b/tests/cases/starve12/status.hex
--- a/tests/cases/starve12/status.hex
+++ b/tests/cases/starve12/status.hex
@@ -0,0 +1,2 @@
+1
+11
diff -ruN a/tests/cases/workload/case.txt b/tests/cases/workload/case.txt
--- a/tests/cases/workload/case.txt
+++ b/tests/cases/workload/case.txt
@@ -2,9 +2,11 @@
 case workload: smooth gradients with soft spots and +-2 texture, default thresholds
 history entries 8
 beats 2738, blocks dropped by the frame rules 0, ring writes 5, lane words 5440, packets 32
+frame starts 1, frames dropped as incomplete 0, STATUS after the last start 11
 
 frame 0: W 1344, H 16, B 8, C 672 bytes, D 3072 bits, thresholds 384 768 1152 1536 1920 2304 2688
   slice 0: groups 3584, predictive 2567, history 1017, fallback 0 (forced 0), padding 0 bits, end padding 2305 bits, fullness 726 to 3052, longest group 64 bits, evicted-entry hits 275 pixels 120 groups, QP use 0 1454 2018 27 26 20 19 20
   slice 1: groups 3584, predictive 2407, history 1177, fallback 0 (forced 0), padding 0 bits, end padding 2293 bits, fullness 717 to 3052, longest group 72 bits, evicted-entry hits 327 pixels 120 groups, QP use 0 1530 1935 28 24 23 21 23
 
 packets.txt: frame, first word in lanes.hex, header bytes 0 to 5, CRC (hex)
+status.hex: STATUS after each frame start, dropped frames counted in bits 3:1 (hex)
diff -ruN a/tests/cases/workload/status.hex b/tests/cases/workload/status.hex
--- a/tests/cases/workload/status.hex
+++ b/tests/cases/workload/status.hex
@@ -0,0 +1,2 @@
+1
+11
