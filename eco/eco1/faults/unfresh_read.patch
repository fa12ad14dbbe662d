Deliberate test bug: SKIPPED shows the held status word before fresh status has arrived.
Caught by: silent

diff -ruN a/rtl/dpd_ring_node.sv b/rtl/dpd_ring_node.sv
--- a/rtl/dpd_ring_node.sv	2026-12-24 15:00:30.610377426 +0000
+++ b/rtl/dpd_ring_node.sv	2026-12-24 15:00:30.612940703 +0000
@@ -410,7 +410,7 @@
       ADDR_STATUS: read_value = {24'd0, status_bits};
       ADDR_UPDATES: read_value = stat_fresh ? stat_updates : '0;
       ADDR_APPLIED: read_value = stat_fresh ? stat_applied : '0;
-      ADDR_SKIPPED: read_value = stat_fresh ? stat_skipped : '0;
+      ADDR_SKIPPED: read_value = stat_skipped;
       default: read_ok = 1'b0;
     endcase
   end
