diff -ru a/model/pca_model_pkg.sv b/model/pca_model_pkg.sv
--- a/model/pca_model_pkg.sv
+++ b/model/pca_model_pkg.sv
@@ -15,6 +15,7 @@
   localparam int SLOT       = 256;
   localparam int FIFO_DEPTH = 256;
   localparam int FILL_LINES = 32;
+  localparam int MASK_CODE  = 255;
   localparam int IDLE_LIMIT = 1024;
 
   localparam int CAUSE_REQUEST = 1;
@@ -491,7 +492,7 @@
           if (c > 0) sum += rel_res[c-1];
           if (c < COLUMNS - 1) sum += rel_res[c+1];
           b.sums[i] = sum;
-          b.hits[i] = (sum > threshold);
+          b.hits[i] = (sum > threshold) && (rel_code != MASK_CODE);
         end
       end
       outq.push_back(b);
