diff -ru a/rtl/dpd_ring_node.sv b/rtl/dpd_ring_node.sv
--- a/rtl/dpd_ring_node.sv
+++ b/rtl/dpd_ring_node.sv
@@ -137,6 +137,8 @@
   logic [1:0]  ctl_settle;
   logic        values_pending;
   logic [7:0]  status_bits;
+  logic        status_read;
+  logic [1:0]  ceiling_seen;    // release 1.3
 
   // RECEIVER
   // The input registers have no reset. Three of them cover the two stages of
@@ -407,7 +409,7 @@
         read_value = {16'd0, power_floor};
         write_ok = 1'b1;
       end
-      ADDR_STATUS: read_value = {24'd0, status_bits};
+      ADDR_STATUS: read_value = {22'd0, ceiling_seen, status_bits};
       ADDR_UPDATES: read_value = stat_fresh ? stat_updates : '0;
       ADDR_APPLIED: read_value = stat_fresh ? stat_applied : '0;
       ADDR_SKIPPED: read_value = stat_fresh ? stat_skipped : '0;
@@ -479,4 +481,17 @@
                         stat_fresh && stat_running,
                         core_rst};
 
+  // CEILING HISTORY (release 1.3)
+  // Set in every cycle in which a ceiling bit reads 1, and cleared by the
+  // cycle that forms a STATUS read response unless the bit reads 1 then, so
+  // no ceiling between two reads is lost. Only the ring reset clears it.
+  assign status_read = exec_state == EXEC_REPLY && !resp_write && resp_addr == ADDR_STATUS;
+
+  always_ff @(posedge ring_clk) begin
+    if (ring_rst)
+      ceiling_seen <= '0;
+    else
+      ceiling_seen <= status_bits[5:4] | (status_read ? 2'b00 : ceiling_seen);
+  end
+
 endmodule
