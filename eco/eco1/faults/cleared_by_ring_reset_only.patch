Deliberate test bug: the counts are cleared by the ring reset instead of the core reset.
Caught by: silent reset_core reset_ring

diff -ruN a/rtl/dpd_adapter.sv b/rtl/dpd_adapter.sv
--- a/rtl/dpd_adapter.sv	2026-12-24 15:00:30.626441173 +0000
+++ b/rtl/dpd_adapter.sv	2026-12-24 15:00:34.250072336 +0000
@@ -334,6 +334,7 @@
     .clk            (clk),
     .rst            (rst),
     .scan_en        (scan_en),
+    .ring_rst       (ring_rst_at_core),
     .full           (full0 & full1),
     .band0_energy0  (band0_energy0),
     .band0_energy1  (band0_energy1),
diff -ruN a/rtl/dpd_sequencer.sv b/rtl/dpd_sequencer.sv
--- a/rtl/dpd_sequencer.sv	2026-12-24 15:00:30.626385240 +0000
+++ b/rtl/dpd_sequencer.sv	2026-12-24 15:00:34.249979392 +0000
@@ -5,6 +5,7 @@
   input  logic                   clk,
   input  logic                   rst,
   input  logic                   scan_en,
+  input  logic                   ring_rst,
 
   // Capture
   input  logic [1:0]             full,
@@ -549,27 +550,27 @@
 
   dpd_clock_gate u_skip0_gate (
     .clk         (clk),
-    .enable      (rst | skip[0]),
+    .enable      (ring_rst | skip[0]),
     .test_enable (scan_en),
     .gated_clk   (skip0_clk)
   );
 
   dpd_clock_gate u_skip1_gate (
     .clk         (clk),
-    .enable      (rst | skip[1]),
+    .enable      (ring_rst | skip[1]),
     .test_enable (scan_en),
     .gated_clk   (skip1_clk)
   );
 
   always_ff @(posedge skip0_clk) begin
-    if (rst)
+    if (ring_rst)
       skip_count0 <= '0;
     else
       skip_count0 <= skip_count0 + 16'd1;
   end
 
   always_ff @(posedge skip1_clk) begin
-    if (rst)
+    if (ring_rst)
       skip_count1 <= '0;
     else
       skip_count1 <= skip_count1 + 16'd1;
