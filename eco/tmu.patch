--- a/rtl/tmu_arbiter.sv
+++ b/rtl/tmu_arbiter.sv
@@ -1,9 +1,9 @@
 // Arbitration of lookups against posts, the credits, and the operation bus.
 // The lookup and the post at the pin registers are granted in the same cycle
-// unless both need the same bank, and then the lookup wins. An operation is
-// granted only while every credit it needs is left, so nothing behind the merge
-// ever stalls. The granted cycle is registered here (E1) and drives the
-// partitions' input registers directly.
+// unless both need the same bank. The lookup then wins, unless the post has
+// lost eight cycles in a row. An operation is granted only while every credit
+// it needs is left, so nothing behind the merge ever stalls. The granted cycle
+// is registered here (E1) and drives the partitions' input registers directly.
 module tmu_arbiter
   import tmu_pkg::*;
 (
@@ -187,8 +187,24 @@
     end
   end
 
+  // A post that has lost its bank to a lookup in eight cycles in a row wins the
+  // next one, and the lookup waits. The count needs no reset: a reset of either
+  // clock closes the ports, so the count clears at the first edge.
+  logic [3:0] post_losses;
+  logic post_turn;
+
+  assign post_turn = post_losses[3];
+
+  always_ff @(posedge clk) begin
+    if (bank_conflict && !post_turn) begin
+      post_losses <= post_losses + 4'd1;
+    end else begin
+      post_losses <= '0;
+    end
+  end
+
   assign bank_conflict = lookup_request & post_request & post_is_exact & same_bank;
-  assign lookup_grant = lookup_request;
+  assign lookup_grant = lookup_request & !(bank_conflict & post_turn);
   assign post_grant = post_request & !(bank_conflict & lookup_grant);
   assign config_grant = post_grant & post_is_config;
   assign post_sequenced = post_grant & !post_is_config;
