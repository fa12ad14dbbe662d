Deliberate test bug: the history is set from the held status word's ceiling flags even while that word is stale.
Caught by: saturation

diff -u a/rtl/dpd_ring_node.sv b/rtl/dpd_ring_node.sv
--- a/rtl/dpd_ring_node.sv
+++ b/rtl/dpd_ring_node.sv
@@ -491,7 +491,7 @@
     if (ring_rst)
       ceiling_seen <= '0;
     else
-      ceiling_seen <= status_bits[5:4] | (status_read ? 2'b00 : ceiling_seen);
+      ceiling_seen <= stat_ceiling | (status_read ? 2'b00 : ceiling_seen);
   end
 
 endmodule
