Deliberate test bug: a refused write to STATUS clears the history like a read.
Caught by: reset_core

diff -u a/rtl/dpd_ring_node.sv b/rtl/dpd_ring_node.sv
--- a/rtl/dpd_ring_node.sv
+++ b/rtl/dpd_ring_node.sv
@@ -485,7 +485,7 @@
   // Set in every cycle in which a ceiling bit reads 1, and cleared by the
   // cycle that forms a STATUS read response unless the bit reads 1 then, so
   // no ceiling between two reads is lost. Only the ring reset clears it.
-  assign status_read = exec_state == EXEC_REPLY && !resp_write && resp_addr == ADDR_STATUS;
+  assign status_read = exec_state == EXEC_REPLY && resp_addr == ADDR_STATUS;
 
   always_ff @(posedge ring_clk) begin
     if (ring_rst)
