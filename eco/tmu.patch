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
@@ -187,14 +187,18 @@
     end
   end
 
-  // The post's turn already holds back the lookup of a conflict, so that the
-  // timing of the base covers that path, but this revision holds it low. The
-  // respin drives it from a loss counter of spare cells, which reads the
-  // conflict, so that is kept as a net of its own.
+  // A post that has lost its bank to a lookup in eight cycles in a row has its
+  // turn in the next one, and the lookup waits. The count needs no reset: a
+  // reset of either clock closes the ports, so it clears at the first edge.
   logic post_turn;
+  logic [2:0] post_losses;
 
   always_ff @(posedge clk) begin
-    post_turn <= 1'b0;
+    if (bank_conflict && !post_turn) begin
+      {post_turn, post_losses} <= {post_turn, post_losses} + 4'd1;
+    end else begin
+      {post_turn, post_losses} <= '0;
+    end
   end
 
   assign bank_conflict = lookup_request & post_request & post_is_exact & same_bank;
