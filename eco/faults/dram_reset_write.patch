# deliberate test bug: the DRAM model lands a posted write of the lost dirty leaf at the core reset, with the line unchanged
--- a/tb/mtu_mdp_agent.sv
+++ b/tb/mtu_mdp_agent.sv
@@ -64,6 +64,7 @@
   longint          writes;
   longint          errors_sent;
   longint          credit_stall_cycles;
+  lost_leaf        lost_seen [$];
 
   initial begin
     bit [63:0] seed;
@@ -106,6 +107,13 @@
   // ==========================================================================
   always @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
+      // Posted write of a lost dirty leaf lands at the core reset, with the
+      // line as DRAM holds it
+      foreach (lost_seen[i])
+        if (lost_seen[i].dirty)
+          model.meta_write(meta_addr(REGION_LEAF, lost_seen[i].page),
+                           model.read_line(meta_addr(REGION_LEAF, lost_seen[i].page)));
+      lost_seen.delete();
       armed        <= 1;
       unit_credits  = 8;
       credit_due.delete();
@@ -115,6 +123,8 @@
       req_credit   <= 0;
       rsp_valid    <= 0;
     end else if (armed) begin
+      lost_seen = model.lost_leaves;
+
       // Read ID of the response taken in this cycle is free again
       if (rsp_valid) id_busy[rsp_id] = 0;
 
