# deliberate test bug: a miss buffer probes its set for a lost leaf while its walk is still out, so a closed-set lookup is answered before the leaf is verified
--- a/rtl/bank/mtu_bank.sv
+++ b/rtl/bank/mtu_bank.sv
@@ -270,6 +270,7 @@
   logic [PAGE_BITS-1:0]            install_request_page;
   logic                            install_done;
   logic                            install_error;
+  logic                            install_early;
   logic [BUFFER_ID_BITS-1:0]       install_buffer;
   logic [LINE_BITS-1:0]            install_line;
   logic [MISS_BUFFERS-1:0]         pinned;
@@ -635,6 +636,7 @@
     .install_request       (install_request),
     .install_buffer        (install_request_buffer),
     .install_page          (install_request_page),
+    .install_early         (install_early),
     .install_done          (install_done),
     .install_error         (install_error),
     .install_select        (install_buffer),
@@ -652,6 +654,7 @@
     .request              (install_request),
     .request_buffer       (install_request_buffer),
     .request_page         (install_request_page),
+    .request_early        (install_early),
     .done                 (install_done),
     .done_error           (install_error),
     .buffer               (install_buffer),
--- a/rtl/bank/mtu_line_install.sv
+++ b/rtl/bank/mtu_line_install.sv
@@ -26,6 +26,7 @@
   input  logic                                      request,
   input  logic [BUFFER_ID_BITS-1:0]                 request_buffer,
   input  logic [PAGE_BITS-1:0]                      request_page,
+  input  logic                                      request_early,
   output logic                                      done,
   output logic                                      done_error,
   output logic [BUFFER_ID_BITS-1:0]                 buffer,
@@ -107,6 +108,7 @@
   logic [PAGE_BITS-1:0]      page;
   logic [1:0]                way;
   logic [1:0]                settle_count;
+  logic                      early;
 
   assign buffer     = buffer_latched;
   assign victim_set = page[6:2];
@@ -229,6 +231,9 @@
           if (lost_leaf) begin
             state <= LOST;
           end
+          else if (early) begin
+            state <= IDLE;
+          end
           else if (!any_invalid && !any_usable) begin
             state <= IDLE;
           end
@@ -312,7 +317,8 @@
   // Page of the leaf being installed, then of the victim
   always_ff @(posedge clk) begin
     if (state == IDLE && request) begin
-      page <= request_page;
+      page  <= request_page;
+      early <= request_early;
     end
   end
 
@@ -351,7 +357,7 @@
   // old tag in between.
   logic replace_clean;
 
-  assign replace_clean = (state == CHOOSE) && !lost_leaf && (any_invalid || any_usable) && !chosen_dirty;
+  assign replace_clean = (state == CHOOSE) && !lost_leaf && !early && (any_invalid || any_usable) && !chosen_dirty;
   assign tag_request   = (state == READ_TAGS) || (state == DROP) || replace_clean;
   assign tag_force     = replace_clean;
   assign tag_write    = (state != READ_TAGS);
--- a/rtl/bank/mtu_miss_buffers.sv
+++ b/rtl/bank/mtu_miss_buffers.sv
@@ -100,6 +100,7 @@
   output logic                                      install_request,
   output logic [BUFFER_ID_BITS-1:0]                 install_buffer,
   output logic [PAGE_BITS-1:0]                      install_page,
+  output logic                                      install_early,
   input  logic                                      install_done,
   input  logic                                      install_error,
   input  logic [BUFFER_ID_BITS-1:0]                 install_select,
@@ -318,14 +319,22 @@
     key_install_buffer = '0;
     install_request    = 1'b0;
     install_buffer     = '0;
+    install_early      = 1'b0;
     for (int m = MISS_BUFFERS - 1; m >= 0; m--) begin
       if (buffer_valid[m] && key_install[m] && (key_state[m] == KEY_HAVE)) begin
         key_install_valid  = 1'b1;
         key_install_buffer = BUFFER_ID_BITS'(m);
       end
+      // Set probed for a lost leaf while the walk is still out
+      if (buffer_valid[m] && (leaf_state[m] == LEAF_WAIT)) begin
+        install_request = 1'b1;
+        install_buffer  = BUFFER_ID_BITS'(m);
+        install_early   = 1'b1;
+      end
       if (buffer_valid[m] && (leaf_state[m] == LEAF_READY) && (key_state[m] != KEY_ERROR)) begin
         install_request = 1'b1;
         install_buffer  = BUFFER_ID_BITS'(m);
+        install_early   = 1'b0;
       end
     end
   end
