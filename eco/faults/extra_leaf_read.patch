# deliberate test bug: a lost-leaf install sends its miss buffer walking again once, so a closed-set lookup reads its leaf twice
--- a/rtl/bank/mtu_miss_buffers.sv
+++ b/rtl/bank/mtu_miss_buffers.sv
@@ -147,6 +147,7 @@
   key_state_t  [MISS_BUFFERS-1:0]                    next_key_state;
   logic        [MISS_BUFFERS-1:0]                    next_key_install;
   leaf_state_t [MISS_BUFFERS-1:0]                    next_leaf_state;
+  logic [MISS_BUFFERS-1:0]                           rewalked;
 
   // Request pool
   logic [SLOTS-1:0]                    slot_free;
@@ -412,7 +413,7 @@
       end
 
       if (install_error && (install_select == BUFFER_ID_BITS'(m))) begin
-        next_leaf_state[m] = LEAF_ERROR;
+        next_leaf_state[m] = rewalked[m] ? LEAF_ERROR : LEAF_SEND;
       end
 
       if (key_install_done && (key_install_buffer == BUFFER_ID_BITS'(m))) begin
@@ -434,6 +435,18 @@
 
   assign key_fill_data_valid = fill_valid && fill_key && !fill_error;
 
+  // First lost-leaf install walks the page again
+  always_ff @(posedge clk) begin
+    for (int m = 0; m < MISS_BUFFERS; m++) begin
+      if (!rst_n || allocate_here[m]) begin
+        rewalked[m] <= 1'b0;
+      end
+      else if (install_error && (install_select == BUFFER_ID_BITS'(m))) begin
+        rewalked[m] <= 1'b1;
+      end
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       buffer_valid <= '0;
