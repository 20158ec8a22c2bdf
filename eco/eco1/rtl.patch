--- a/rtl/gldpc_engine.sv
+++ b/rtl/gldpc_engine.sv
@@ -34,6 +34,10 @@
   logic               ready_q;
   logic               dec_valid_q;
   logic               stat_valid_q;
+  logic [31:0]        dec_data_q;
+  logic               dec_sof_q;
+  logic               dec_eof_q;
+  logic [31:0]        stat_word_q;
 
   logic               beat_valid;
   logic               beat_cfg;
@@ -129,6 +133,12 @@
   assign dec_valid = dec_valid_q & port_enable;
   assign stat_valid = stat_valid_q & port_enable;
 
+  // Hold the decoded output and the status at 0 while their valid is low
+  assign dec_data = dec_data_q & {32{dec_valid}};
+  assign dec_sof = dec_sof_q & dec_valid;
+  assign dec_eof = dec_eof_q & dec_valid;
+  assign stat_word = stat_word_q & {32{stat_valid}};
+
   // Tie the scan outputs until scan insertion
   assign scan_out = '0;
 
@@ -323,11 +333,11 @@
     .framer_addr(framer_addr),
     .ext_b_rdata(ext_b_rdata),
     .dec_valid(dec_valid_q),
-    .dec_data(dec_data),
-    .dec_sof(dec_sof),
-    .dec_eof(dec_eof),
+    .dec_data(dec_data_q),
+    .dec_sof(dec_sof_q),
+    .dec_eof(dec_eof_q),
     .stat_valid(stat_valid_q),
-    .stat_word(stat_word)
+    .stat_word(stat_word_q)
   );
 
   // Memories
