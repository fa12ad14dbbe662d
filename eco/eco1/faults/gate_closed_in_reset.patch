Deliberate test bug: the counts' clock gates are opened by a skip alone, so the core reset does not reach the counts.
Caught by: silent reset_core

diff -ruN a/rtl/dpd_sequencer.sv b/rtl/dpd_sequencer.sv
--- a/rtl/dpd_sequencer.sv	2026-12-24 15:00:30.616205446 +0000
+++ b/rtl/dpd_sequencer.sv	2026-12-24 15:00:30.618757663 +0000
@@ -549,14 +549,14 @@
 
   dpd_clock_gate u_skip0_gate (
     .clk         (clk),
-    .enable      (rst | skip[0]),
+    .enable      (skip[0]),
     .test_enable (scan_en),
     .gated_clk   (skip0_clk)
   );
 
   dpd_clock_gate u_skip1_gate (
     .clk         (clk),
-    .enable      (rst | skip[1]),
+    .enable      (skip[1]),
     .test_enable (scan_en),
     .gated_clk   (skip1_clk)
   );
