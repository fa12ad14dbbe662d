Deliberate test bug: a ring write to SKIPPED (0x09) is answered as done instead of refused.
Caught by: ring silent

diff -ruN a/rtl/dpd_ring_node.sv b/rtl/dpd_ring_node.sv
--- a/rtl/dpd_ring_node.sv	2026-12-24 15:00:30.512791296 +0000
+++ b/rtl/dpd_ring_node.sv	2026-12-24 15:00:30.590248908 +0000
@@ -410,7 +410,10 @@
       ADDR_STATUS: read_value = {24'd0, status_bits};
       ADDR_UPDATES: read_value = stat_fresh ? stat_updates : '0;
       ADDR_APPLIED: read_value = stat_fresh ? stat_applied : '0;
-      ADDR_SKIPPED: read_value = stat_fresh ? stat_skipped : '0;
+      ADDR_SKIPPED: begin
+        read_value = stat_fresh ? stat_skipped : '0;
+        write_ok = 1'b1;
+      end
       default: read_ok = 1'b0;
     endcase
   end
