Deliberate test bug: band 0 counts the skips of band 1 and band 1 those of band 0.
Caught by: silent unit

diff -ruN a/rtl/dpd_sequencer.sv b/rtl/dpd_sequencer.sv
--- a/rtl/dpd_sequencer.sv	2026-12-24 15:00:30.598815960 +0000
+++ b/rtl/dpd_sequencer.sv	2026-12-24 15:00:30.601389097 +0000
@@ -545,7 +545,7 @@
   logic [15:0] skip_count0;
   logic [15:0] skip_count1;
 
-  assign skip = swap ? next_silent : 2'b00;
+  assign skip = swap ? {next_silent[0], next_silent[1]} : 2'b00;
 
   dpd_clock_gate u_skip0_gate (
     .clk         (clk),
