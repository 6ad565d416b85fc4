diff -ru a/rtl/pca_chan_detect.sv b/rtl/pca_chan_detect.sv
--- a/rtl/pca_chan_detect.sv
+++ b/rtl/pca_chan_detect.sv
@@ -291,16 +291,21 @@
   // its remaining beats are dropped here. Quiet lines of the fill leave with
   // zero sums through a real AND, never the memory word.
   logic [THRESHOLD_BITS-1:0] threshold;
+  logic                      masked;
   logic [LANES-1:0]          hit;
   logic                      live;
   logic                      shown;
 
+  // Code 255 excludes the zone from detection in this channel. The line
+  // still leaves with its beats, so the merge closes it as a line without
+  // hits.
   assign threshold = THRESHOLD_BITS'(slot_code[d2_slot]) << d2_thr_shift;
+  assign masked    = &slot_code[d2_slot];
   assign live      = d2_valid & ~slot_late[d2_slot];
   assign shown     = live & ~d2_quiet;
 
   for (genvar i = 0; i < LANES; i++) begin : g_hit
-    assign hit[i] = THRESHOLD_BITS'(d2_sum[i]) > threshold;
+    assign hit[i] = ~masked & (THRESHOLD_BITS'(d2_sum[i]) > threshold);
   end
 
   always_ff @(posedge clk_core or negedge rst_core_n) begin
