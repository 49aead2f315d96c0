# ============================================================================
# flow_trunk_route.patch
# Release 1.1: one trunk route round in the bank
# ============================================================================
diff -ru a/flow/trunk_route_mtu_bank.tcl b/flow/trunk_route_mtu_bank.tcl
--- a/flow/trunk_route_mtu_bank.tcl
+++ b/flow/trunk_route_mtu_bank.tcl
@@ -3,8 +3,7 @@
 # Trunk route settings of the bank
 # ============================================================================
 
-# One round cures the bank's step, but the views of the changed bank moved
-# the top's detailed route off closure (46 violations at the pin edges of
-# the node data SRAMs after four calls), so release 1.0 keeps the bank's
-# route as the ECO left it (record handover_report)
-set trunk_route_rounds 0
+# Release 1.1 runs the round that release 1.0 left out. Its change to the
+# bank's views no longer moves the top, whose release 1.0 database the ECO
+# keeps; the top is only timed and checked again with them.
+set trunk_route_rounds 1
