--- a/rtl/core_registers.sv
+++ b/rtl/core_registers.sv
@@ -115,15 +115,25 @@
     end
   end
 
+  // Place of each TID in the order 0, 1, 4, 6, 5, 7, 3, 2 in which queues are handed out at reset
+  localparam int TID_RANK [8] = '{0, 1, 7, 6, 2, 4, 3, 5};
+
   function automatic logic [4:0] tid_map_reset(input int index);
     int iface;
     int tid;
+    int queue;
     iface = index / 8;
     tid = index % 8;
-    if (tid < HALF_QUEUES) begin
-      return {1'b1, 4'(iface * HALF_QUEUES + tid)};
+    if (TID_RANK[tid] >= HALF_QUEUES) begin
+      return 5'd0;
+    end
+    queue = iface * HALF_QUEUES;
+    for (int lower = 0; lower < tid; lower++) begin
+      if (TID_RANK[lower] < HALF_QUEUES) begin
+        queue++;
+      end
     end
-    return 5'd0;
+    return {1'b1, 4'(queue)};
   endfunction
 
   always_ff @(posedge clk) begin
