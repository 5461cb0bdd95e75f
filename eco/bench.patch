--- a/tb/tmu_tb.sv
+++ b/tb/tmu_tb.sv
@@ -24,7 +24,7 @@
 
   // The respin changes two things at the ports: a post that has lost its bank to a lookup eight
   // cycles in a row wins the next one, and sts_ecc_corr reports corrected reads. Its bench sets this.
-  localparam bit RESPIN = 1'b0;
+  localparam bit RESPIN = 1'b1;
   localparam int POST_LOSSES = 8;
 
   // a post counts as accepted once this many later posts have passed the port
