--- a/rtl/tmu_bank.sv
+++ b/rtl/tmu_bank.sv
@@ -399,12 +399,15 @@
     cand_handle <= slot_handle;
   end
 
-  // Tied low in this revision. The flop is kept so that a metal-only change can
-  // drive the status bit without adding a cell.
+  // sticky corrected-read flag
   logic sts_ecc_corr_q;
 
   always_ff @(posedge clk) begin
-    sts_ecc_corr_q <= 1'b0;
+    if (!rst_n_q) begin
+      sts_ecc_corr_q <= 1'b0;
+    end else if (|way_corrected_q) begin
+      sts_ecc_corr_q <= 1'b1;
+    end
   end
 
   assign sts_ecc_corr = sts_ecc_corr_q;
