Deliberate test bug: a STATUS read returns the history as updated in the forming cycle, so a ceiling that starts in that cycle shows in bits 9:8 at once.
Caught by: unit

diff -u a/rtl/dpd_ring_node.sv b/rtl/dpd_ring_node.sv
--- a/rtl/dpd_ring_node.sv
+++ b/rtl/dpd_ring_node.sv
@@ -409,7 +409,7 @@
         read_value = {16'd0, power_floor};
         write_ok = 1'b1;
       end
-      ADDR_STATUS: read_value = {22'd0, ceiling_seen, status_bits};
+      ADDR_STATUS: read_value = {22'd0, ceiling_seen | status_bits[5:4], status_bits};
       ADDR_UPDATES: read_value = stat_fresh ? stat_updates : '0;
       ADDR_APPLIED: read_value = stat_fresh ? stat_applied : '0;
       ADDR_SKIPPED: read_value = stat_fresh ? stat_skipped : '0;
