# deliberate test bug: the install engine evicts the lost way like a dirty victim, written back under the page being installed
--- a/rtl/bank/mtu_line_install.sv
+++ b/rtl/bank/mtu_line_install.sv
@@ -129,6 +129,7 @@
   logic [1:0]           chosen;
   logic                 chosen_dirty;
   logic                 lost_leaf;
+  logic [1:0]           lost_way;
 
   for (genvar w = 0; w < 4; w++) begin : g_way
     logic [MISS_BUFFERS-1:0] pin_match;
@@ -193,6 +194,15 @@
   // after a bump on a hit, and the tag write of each install clears it.
   assign lost_leaf = |(victim_dirty & ~way_valid);
 
+  always_comb begin
+    lost_way = '0;
+    for (int w = 3; w >= 0; w--) begin
+      if (victim_dirty[w] && !way_valid[w]) begin
+        lost_way = 2'(w);
+      end
+    end
+  end
+
   // --------------------------------------------------------------------------
   // Sequence
   // --------------------------------------------------------------------------
@@ -226,8 +236,12 @@
         // back and try again later.
         CHOOSE: begin
           way <= chosen;
+          // Lost way evicted like a dirty victim, under the page being
+          // installed
           if (lost_leaf) begin
-            state <= LOST;
+            way          <= lost_way;
+            wb_req_valid <= 1'b1;
+            state        <= OFFER;
           end
           else if (!any_invalid && !any_usable) begin
             state <= IDLE;
@@ -318,7 +332,7 @@
 
   always_ff @(posedge clk) begin
     if (state == CHOOSE) begin
-      evict_page <= way_page[chosen];
+      evict_page <= lost_leaf ? page : way_page[chosen];
     end
   end
 
