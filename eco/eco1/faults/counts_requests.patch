Deliberate test bug: the counts step at every basis request of a silent band, samples 0 and 1 of a block included, instead of at the swap.
Caught by: silent reset_core reset_ring reset_both unit

diff -ruN a/rtl/dpd_sequencer.sv b/rtl/dpd_sequencer.sv
--- a/rtl/dpd_sequencer.sv	2026-12-24 15:00:30.604668303 +0000
+++ b/rtl/dpd_sequencer.sv	2026-12-24 15:00:30.607184024 +0000
@@ -545,7 +545,7 @@
   logic [15:0] skip_count0;
   logic [15:0] skip_count1;
 
-  assign skip = swap ? next_silent : 2'b00;
+  assign skip = sample_req ? sample_silent : 2'b00;
 
   dpd_clock_gate u_skip0_gate (
     .clk         (clk),
