--- a/rtl/unpacker.sv
+++ b/rtl/unpacker.sv
@@ -96,2 +96,3 @@
     logic        b_alloc;
+    logic        b_used_next;   // b_used in the next cycle
     logic [2:0]  byte_pos;
@@ -190,4 +191,8 @@
 
-    // one word in flight or buffered at a time
-    assign space       = ~b_used & ~rd_req;
+    // One word in flight or buffered at a time. The next read goes out as
+    // soon as the buffer is free in the next cycle, that is in the cycle in
+    // which the buffered word's last byte enters the transmit queue. The
+    // buffer then holds no byte still to push, and the read data comes back
+    // three cycles later at the earliest.
+    assign space       = ~b_used_next & ~rd_req;
     assign issue       = busy & ~reads_done & ~boundary & readable & space;
@@ -284,2 +289,14 @@
 
+    always_comb begin
+        b_used_next = b_used;
+        if (!start) begin
+            if (b_alloc) begin
+                b_used_next = 1'b1;
+            end
+            if (word_end) begin
+                b_used_next = 1'b0;
+            end
+        end
+    end
+
     always_ff @(posedge clk or negedge rst_n) begin
@@ -404,2 +421,13 @@
         end
+    end
+
+    // The word buffer is never written over while it still holds a byte to
+    // push: read data and a new grant come only after the word's last byte.
+    always_ff @(posedge clk) begin
+        if (rd_rvalid) begin
+            assert (!b_full);
+        end
+        if (b_alloc) begin
+            assert (!b_full);
+        end
     end
