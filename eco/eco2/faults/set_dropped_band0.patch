Deliberate test bug: the ceiling of band 0 never sets bit 8.
Caught by: saturation reset_core

diff -u a/rtl/dpd_ring_node.sv b/rtl/dpd_ring_node.sv
--- a/rtl/dpd_ring_node.sv
+++ b/rtl/dpd_ring_node.sv
@@ -491,7 +491,7 @@
     if (ring_rst)
       ceiling_seen <= '0;
     else
-      ceiling_seen <= status_bits[5:4] | (status_read ? 2'b00 : ceiling_seen);
+      ceiling_seen <= {status_bits[5], 1'b0} | (status_read ? 2'b00 : ceiling_seen);
   end
 
 endmodule
