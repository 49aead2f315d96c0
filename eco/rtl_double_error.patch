# ============================================================================
# rtl_double_error.patch
# Release 1.1: counter tag double errors answered with integrity error
# ============================================================================
diff -ru a/rtl/bank/mtu_bank.sv b/rtl/bank/mtu_bank.sv
--- a/rtl/bank/mtu_bank.sv
+++ b/rtl/bank/mtu_bank.sv
@@ -269,6 +269,7 @@
   logic [BUFFER_ID_BITS-1:0]       install_request_buffer;
   logic [PAGE_BITS-1:0]            install_request_page;
   logic                            install_done;
+  logic                            install_error;
   logic [BUFFER_ID_BITS-1:0]       install_buffer;
   logic [LINE_BITS-1:0]            install_line;
   logic [MISS_BUFFERS-1:0]         pinned;
@@ -635,6 +636,7 @@
     .install_buffer        (install_request_buffer),
     .install_page          (install_request_page),
     .install_done          (install_done),
+    .install_error         (install_error),
     .install_select        (install_buffer),
     .install_line          (install_line),
     .pinned                (pinned),
@@ -651,6 +653,7 @@
     .request_buffer       (install_request_buffer),
     .request_page         (install_request_page),
     .done                 (install_done),
+    .done_error           (install_error),
     .buffer               (install_buffer),
     .pinned               (pinned),
     .pinned_page          (pinned_page),
diff -ru a/rtl/bank/mtu_line_install.sv b/rtl/bank/mtu_line_install.sv
--- a/rtl/bank/mtu_line_install.sv
+++ b/rtl/bank/mtu_line_install.sv
@@ -9,6 +9,10 @@
 // first offered on wb_req and dropped only after the grant. Lookups that
 // read the old tag before the drop may still bump it, so its data is read
 // out after they have passed and the write buffer has let go of the line.
+// A set that holds a lost leaf (a dirty way whose tag reads invalid, after a
+// double error in its tag word) takes no leaf: the install ends in the next
+// cycle with done_error in place of done, and the way stays as it is until
+// the core reset.
 module mtu_line_install
   import mtu_pkg::*;
 #(
@@ -23,6 +27,7 @@
   input  logic [BUFFER_ID_BITS-1:0]                 request_buffer,
   input  logic [PAGE_BITS-1:0]                      request_page,
   output logic                                      done,
+  output logic                                      done_error,
   output logic [BUFFER_ID_BITS-1:0]                 buffer,
   input  logic [MISS_BUFFERS-1:0]                   pinned,
   input  logic [MISS_BUFFERS-1:0][PAGE_BITS-1:0]    pinned_page,
@@ -93,7 +98,8 @@
     SEND_LOW,
     READ_HIGH,
     SEND_HIGH,
-    WRITE_LINE
+    WRITE_LINE,
+    LOST
   } state_t;
 
   state_t                    state;
@@ -122,6 +128,7 @@
   logic [1:0]           first_clean;
   logic [1:0]           chosen;
   logic                 chosen_dirty;
+  logic                 lost_leaf;
 
   for (genvar w = 0; w < 4; w++) begin : g_way
     logic [MISS_BUFFERS-1:0] pin_match;
@@ -182,6 +189,10 @@
 
   assign chosen_dirty = way_valid[chosen] && victim_dirty[chosen];
 
+  // Only a double error makes a dirty way read invalid: a way is dirty only
+  // after a bump on a hit, and the tag write of each install clears it.
+  assign lost_leaf = |(victim_dirty & ~way_valid);
+
   // --------------------------------------------------------------------------
   // Sequence
   // --------------------------------------------------------------------------
@@ -211,10 +222,14 @@
           end
         end
 
-        // No usable way: give the leaf back and try again later
+        // A lost leaf in the set: no install. No usable way: give the leaf
+        // back and try again later.
         CHOOSE: begin
           way <= chosen;
-          if (!any_invalid && !any_usable) begin
+          if (lost_leaf) begin
+            state <= LOST;
+          end
+          else if (!any_invalid && !any_usable) begin
             state <= IDLE;
           end
           else if (chosen_dirty) begin
@@ -283,6 +298,10 @@
           end
         end
 
+        LOST: begin
+          state <= IDLE;
+        end
+
         default: begin
           state <= IDLE;
         end
@@ -324,14 +343,15 @@
   // --------------------------------------------------------------------------
   // Outputs
   // --------------------------------------------------------------------------
-  assign done = (state == WRITE_LINE) && data_done;
+  assign done       = (state == WRITE_LINE) && data_done;
+  assign done_error = (state == LOST);
 
   // Tags are read in a free slot. The new tag of a clean replacement is
   // written in the next cycle, with lookups held so that none can read the
   // old tag in between.
   logic replace_clean;
 
-  assign replace_clean = (state == CHOOSE) && (any_invalid || any_usable) && !chosen_dirty;
+  assign replace_clean = (state == CHOOSE) && !lost_leaf && (any_invalid || any_usable) && !chosen_dirty;
   assign tag_request   = (state == READ_TAGS) || (state == DROP) || replace_clean;
   assign tag_force     = replace_clean;
   assign tag_write    = (state != READ_TAGS);
diff -ru a/rtl/bank/mtu_lookup_pipe.sv b/rtl/bank/mtu_lookup_pipe.sv
--- a/rtl/bank/mtu_lookup_pipe.sv
+++ b/rtl/bank/mtu_lookup_pipe.sv
@@ -443,7 +443,9 @@
     else if (s5_out_of_range || key_fault) begin
       status = STATUS_KEY_FAULT;
     end
-    else if (s5_replay && copy_error) begin
+    // A replay whose leaf no longer hits (a double error in its tag word)
+    // has no counter to answer from
+    else if (s5_replay && (copy_error || !s5_counter_hit)) begin
       status = STATUS_INTEGRITY;
     end
     else if (s5_write && overflow && reencrypt_busy) begin
@@ -744,10 +746,12 @@
 
   assign replays_busy = replay_valid || (replay_in_pipe != '0);
 
-  // A replay always finds its leaf, which stays pinned until the buffer frees
+  // A replay finds its leaf, which stays pinned until the buffer frees,
+  // unless a double error in its tag word lost it; it then hands out no
+  // counter
   always_ff @(posedge clk) begin
-    if (rst_n && s5_valid && s5_replay && !copy_error) begin
-      assert (s5_counter_hit);
+    if (rst_n && s5_valid && s5_replay && !s5_counter_hit) begin
+      assert (status != STATUS_OK);
     end
     if (rst_n && allocate) begin
       assert (free_buffers != '0);
diff -ru a/rtl/bank/mtu_miss_buffers.sv b/rtl/bank/mtu_miss_buffers.sv
--- a/rtl/bank/mtu_miss_buffers.sv
+++ b/rtl/bank/mtu_miss_buffers.sv
@@ -7,6 +7,8 @@
 // replayed through the pipeline. The buffer keeps its own copy of the key
 // entry, so replays never miss the key cache, and the page's leaf is pinned
 // in the counter cache from the moment it is there until the buffer frees.
+// An install that ends with an error (a set holding a lost leaf) leaves the
+// buffer's leaf in error, so its requests are answered with integrity error.
 module mtu_miss_buffers
   import mtu_pkg::*;
 #(
@@ -99,6 +101,7 @@
   output logic [BUFFER_ID_BITS-1:0]                 install_buffer,
   output logic [PAGE_BITS-1:0]                      install_page,
   input  logic                                      install_done,
+  input  logic                                      install_error,
   input  logic [BUFFER_ID_BITS-1:0]                 install_select,
   output logic [LINE_BITS-1:0]                      install_line,
   output logic [MISS_BUFFERS-1:0]                   pinned,
@@ -408,6 +411,10 @@
         next_leaf_state[m] = LEAF_CACHED;
       end
 
+      if (install_error && (install_select == BUFFER_ID_BITS'(m))) begin
+        next_leaf_state[m] = LEAF_ERROR;
+      end
+
       if (key_install_done && (key_install_buffer == BUFFER_ID_BITS'(m))) begin
         next_key_install[m] = 1'b0;
       end
