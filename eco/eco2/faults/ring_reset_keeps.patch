Deliberate test bug: the ring reset leaves the history.
Caught by: ring reset_both

diff -u a/rtl/dpd_ring_node.sv b/rtl/dpd_ring_node.sv
--- a/rtl/dpd_ring_node.sv
+++ b/rtl/dpd_ring_node.sv
@@ -488,9 +488,6 @@
   assign status_read = exec_state == EXEC_REPLY && !resp_write && resp_addr == ADDR_STATUS;
 
   always_ff @(posedge ring_clk) begin
-    if (ring_rst)
-      ceiling_seen <= '0;
-    else
       ceiling_seen <= status_bits[5:4] | (status_read ? 2'b00 : ceiling_seen);
   end
 
