# deliberate test bug: the tree fills a leaf as soon as its verify is sent, and the verify model answers every leaf verify 23 cycles after it is taken
--- a/rtl/tree/mtu_walk.sv
+++ b/rtl/tree/mtu_walk.sv
@@ -322,9 +322,15 @@
       WALK_OP: begin
         if (op_done) begin
           case (op_type)
+            // Leaf filled as soon as its verify is sent
             WALK_OP_VERIFY: begin
               counter_load = (kind != KIND_LEAF);
               state_next   = WALK_VERIFY;
+              if (kind == KIND_LEAF) begin
+                half_next  = 1'b0;
+                op_next    = WALK_OP_FILL;
+                state_next = WALK_OP_REQ;
+              end
             end
             WALK_OP_MAC: begin
               mac_load   = 1'b1;
--- a/tb/mtu_vfy_agent.sv
+++ b/tb/mtu_vfy_agent.sv
@@ -150,6 +150,12 @@
           if (level > 0 && req_mac != req_line[511:448])
             model.fail($sformatf("verify of L%0d node 0x%0h carries a MAC other than its own", level, req_addr));
           entry.pass = (mac == req_mac);
+          if (level == 0) begin
+            int leaf_delay;
+            leaf_delay = 23;
+            void'($value$plusargs("leaf_verify_delay=%d", leaf_delay));
+            entry.due = model.cycle + leaf_delay;
+          end
           if (!entry.pass && find(mismatch_expected, {level[3:0], req_addr}) < 0) begin
             bit [31:0] addr;
             addr = level == 0 ? meta_addr(REGION_LEAF, req_addr) : meta_addr(level + 1, req_addr);
