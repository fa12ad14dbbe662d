Deliberate test bug: each skip count saturates at 0xFFFF instead of wrapping to 0.
Caught by: unit

diff -ruN a/rtl/dpd_sequencer.sv b/rtl/dpd_sequencer.sv
--- a/rtl/dpd_sequencer.sv	2026-12-24 15:00:30.505436518 +0000
+++ b/rtl/dpd_sequencer.sv	2026-12-24 15:00:30.508842591 +0000
@@ -565,14 +565,14 @@
     if (rst)
       skip_count0 <= '0;
     else
-      skip_count0 <= skip_count0 + 16'd1;
+      skip_count0 <= skip_count0 == 16'hFFFF ? skip_count0 : skip_count0 + 16'd1;
   end
 
   always_ff @(posedge skip1_clk) begin
     if (rst)
       skip_count1 <= '0;
     else
-      skip_count1 <= skip_count1 + 16'd1;
+      skip_count1 <= skip_count1 == 16'hFFFF ? skip_count1 : skip_count1 + 16'd1;
   end
 
   assign stat_skipped = {skip_count1, skip_count0};
