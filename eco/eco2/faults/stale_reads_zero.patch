Deliberate test bug: bits 9:8 read 0 while the status is stale, like bits 5:4.
Caught by: reset_core

diff -u a/rtl/dpd_ring_node.sv b/rtl/dpd_ring_node.sv
--- a/rtl/dpd_ring_node.sv
+++ b/rtl/dpd_ring_node.sv
@@ -409,7 +409,7 @@
         read_value = {16'd0, power_floor};
         write_ok = 1'b1;
       end
-      ADDR_STATUS: read_value = {22'd0, ceiling_seen, status_bits};
+      ADDR_STATUS: read_value = {22'd0, stat_fresh ? ceiling_seen : 2'b00, status_bits};
       ADDR_UPDATES: read_value = stat_fresh ? stat_updates : '0;
       ADDR_APPLIED: read_value = stat_fresh ? stat_applied : '0;
       ADDR_SKIPPED: read_value = stat_fresh ? stat_skipped : '0;
