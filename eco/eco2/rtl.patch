--- a/rtl/cfg_parser.sv
+++ b/rtl/cfg_parser.sv
@@ -43,6 +43,7 @@
   logic        bad_count;
   logic        packet_good;
   logic [2:0]  beat_flags;
+  logic [2:0]  kept_flags;
 
   // Classify the beat
   assign cfg_beat = beat_valid & beat_cfg;
@@ -112,13 +113,21 @@
       collected_flags <= collected_flags | beat_flags;
   end
 
+  // Keep the configuration and iteration flags of a frame that this first beat cuts short.
+  // Only a cut gives a first beat the framing flag, and the cut frame holds the same slot.
+  always_comb begin
+    kept_flags = '0;
+    kept_flags[FLAG_CONFIG] = beat_framing & frame_flags[beat_slot][FLAG_CONFIG];
+    kept_flags[FLAG_ITERATION] = beat_framing & frame_flags[beat_slot][FLAG_ITERATION];
+  end
+
   // Copy the shadow set into the loading frame's own set
   always_ff @(posedge clk) begin
     if (beat_first) begin
       frame_iterations[beat_slot] <= shadow_iterations;
       frame_alpha[beat_slot] <= shadow_alpha;
       frame_beta[beat_slot] <= shadow_beta;
-      frame_flags[beat_slot] <= collected_flags | beat_flags;
+      frame_flags[beat_slot] <= collected_flags | beat_flags | kept_flags;
     end
   end
 
