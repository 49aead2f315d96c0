# deliberate test bug: ERROR_LEAF takes the page of a lost-leaf install, with IRQ_STATUS left alone
--- a/rtl/top/mtu_apb_regs.sv
+++ b/rtl/top/mtu_apb_regs.sv
@@ -44,6 +44,8 @@
   input  logic                          event_integrity,
   input  logic [PAGE_BITS-1:0]          event_integrity_leaf,
   input  logic                          event_walk,
+  input  logic                          event_lost,
+  input  logic [PAGE_BITS-1:0]          event_lost_leaf,
 
   // Responses sent, index 0 read and 1 write
   input  logic [1:0]                    sent,
@@ -116,6 +118,8 @@
     .event_integrity      (event_integrity),
     .event_integrity_leaf (event_integrity_leaf),
     .event_walk           (event_walk),
+    .event_lost           (event_lost),
+    .event_lost_leaf      (event_lost_leaf),
     .sent                 (sent),
     .sent_integrity       (sent_integrity),
     .sent_retry           (sent_retry)
--- a/rtl/top/mtu_core_regs.sv
+++ b/rtl/top/mtu_core_regs.sv
@@ -40,6 +40,8 @@
   input  logic                          event_integrity,
   input  logic [PAGE_BITS-1:0]          event_integrity_leaf,
   input  logic                          event_walk,
+  input  logic                          event_lost,
+  input  logic [PAGE_BITS-1:0]          event_lost_leaf,
 
   // Responses sent, index 0 read and 1 write
   input  logic [1:0]                    sent,
@@ -293,6 +295,9 @@
       else if (write_effect && access_address_q == WORD_IRQ_STATUS && access_data_q[0]) begin
         irq_status_q <= 1'b0;
       end
+      if (event_lost && !event_integrity_q) begin
+        error_leaf_q <= event_lost_leaf;
+      end
       core_irq <= irq_status_q & irq_enable_q;
     end
   end
--- a/rtl/top/mtu_top.sv
+++ b/rtl/top/mtu_top.sv
@@ -202,6 +202,30 @@
   logic [PAGE_BITS-1:0]      event_integrity_leaf;
   logic                      event_walk;
   logic                      event_writeback;
+  logic                      event_lost;
+  logic [PAGE_BITS-1:0]      event_lost_leaf;
+
+  // Lost-leaf installs of the banks, by reference for this fault alone
+  always_comb begin
+    event_lost      = 1'b0;
+    event_lost_leaf = '0;
+    if (u_bank_0.install_error) begin
+      event_lost      = 1'b1;
+      event_lost_leaf = u_bank_0.install_request_page;
+    end
+    if (u_bank_1.install_error) begin
+      event_lost      = 1'b1;
+      event_lost_leaf = u_bank_1.install_request_page;
+    end
+    if (u_bank_2.install_error) begin
+      event_lost      = 1'b1;
+      event_lost_leaf = u_bank_2.install_request_page;
+    end
+    if (u_bank_3.install_error) begin
+      event_lost      = 1'b1;
+      event_lost_leaf = u_bank_3.install_request_page;
+    end
+  end
   logic                      tree_vfy_req_valid;
   logic                      tree_mdp_req_valid;
 
@@ -641,6 +665,8 @@
     .event_integrity      (event_integrity),
     .event_integrity_leaf (event_integrity_leaf),
     .event_walk           (event_walk),
+    .event_lost           (event_lost),
+    .event_lost_leaf      (event_lost_leaf),
     .sent                 (sent),
     .sent_integrity       (sent_integrity),
     .sent_retry           (sent_retry)
