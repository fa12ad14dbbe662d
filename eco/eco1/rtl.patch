diff -ru a/rtl/dpd_adapter.sv b/rtl/dpd_adapter.sv
--- a/rtl/dpd_adapter.sv	2026-12-24 14:46:07.242550939 +0000
+++ b/rtl/dpd_adapter.sv	2026-12-24 14:46:07.331016585 +0000
@@ -100,6 +100,7 @@
   logic         stat_pending;
   logic [31:0]  stat_updates;
   logic [31:0]  stat_applied;
+  logic [31:0]  stat_skipped;
 
   // Update engine
   logic [LANES-1:0]        lane_op_valid;
@@ -320,7 +321,8 @@
     .stat_init_busy   (stat_init_busy),
     .stat_pending     (stat_pending),
     .stat_updates     (stat_updates),
-    .stat_applied     (stat_applied)
+    .stat_applied     (stat_applied),
+    .stat_skipped     (stat_skipped)
   );
 
   // UPDATE ENGINE
@@ -331,6 +333,7 @@
   ) u_sequencer (
     .clk            (clk),
     .rst            (rst),
+    .scan_en        (scan_en),
     .full           (full0 & full1),
     .band0_energy0  (band0_energy0),
     .band0_energy1  (band0_energy1),
@@ -358,6 +361,7 @@
     .stat_pending   (stat_pending),
     .stat_updates   (stat_updates),
     .stat_applied   (stat_applied),
+    .stat_skipped   (stat_skipped),
     .lane_op_valid  (lane_op_valid),
     .lane_op_step   (lane_op_step),
     .lane_op_row    (lane_op_row),
diff -ru a/rtl/dpd_ring_bridge.sv b/rtl/dpd_ring_bridge.sv
--- a/rtl/dpd_ring_bridge.sv	2026-12-24 14:46:07.242466660 +0000
+++ b/rtl/dpd_ring_bridge.sv	2026-12-24 14:46:07.330261739 +0000
@@ -39,12 +39,13 @@
   input  logic        stat_init_busy,
   input  logic        stat_pending,
   input  logic [31:0] stat_updates,
-  input  logic [31:0] stat_applied
+  input  logic [31:0] stat_applied,
+  input  logic [31:0] stat_skipped          // release 1.1
 );
 
   localparam int CTL_BITS = 71;
   localparam int THR_BITS = 35;
-  localparam int STAT_BITS = 71;
+  localparam int STAT_BITS = 103;       // release 1.1: 71 bits and the skip counts
 
   logic                 ring_ctl_start;
   logic                 ring_ctl_run;
@@ -108,7 +109,8 @@
     .stat_init_busy (ring_stat_word[65]),
     .stat_pending   (ring_stat_word[64]),
     .stat_updates   (ring_stat_word[63:32]),
-    .stat_applied   (ring_stat_word[31:0])
+    .stat_applied   (ring_stat_word[31:0]),
+    .stat_skipped   (ring_stat_word[102:71])
   );
 
   // CONTROL CHANNEL
@@ -160,7 +162,7 @@
 
   // STATUS CHANNEL
   // The core side starts a new snapshot as soon as the last one is done.
-  assign stat_word = {stat_running, stat_silent, stat_ceiling, stat_init_busy, stat_pending,
+  assign stat_word = {stat_skipped, stat_running, stat_silent, stat_ceiling, stat_init_busy, stat_pending,
                       stat_updates, stat_applied};
 
   dpd_cdc_handshake #(
diff -ru a/rtl/dpd_ring_node.sv b/rtl/dpd_ring_node.sv
--- a/rtl/dpd_ring_node.sv	2026-12-24 14:46:07.242505238 +0000
+++ b/rtl/dpd_ring_node.sv	2026-12-24 14:46:07.330565773 +0000
@@ -41,7 +41,8 @@
   input  logic        stat_init_busy,
   input  logic        stat_pending,
   input  logic [31:0] stat_updates,
-  input  logic [31:0] stat_applied
+  input  logic [31:0] stat_applied,
+  input  logic [31:0] stat_skipped         // release 1.1
 );
 
   localparam logic [7:0]  ADDR_ID       = 8'h00;
@@ -53,6 +54,7 @@
   localparam logic [7:0]  ADDR_STATUS   = 8'h06;
   localparam logic [7:0]  ADDR_UPDATES  = 8'h07;
   localparam logic [7:0]  ADDR_APPLIED  = 8'h08;
+  localparam logic [7:0]  ADDR_SKIPPED  = 8'h09;   // release 1.1
 
   localparam logic [15:0] LAMBDA_MIN   = 16'd32113;
   localparam logic [15:0] LAMBDA_MAX   = 16'd32768;
@@ -408,6 +410,7 @@
       ADDR_STATUS: read_value = {24'd0, status_bits};
       ADDR_UPDATES: read_value = stat_fresh ? stat_updates : '0;
       ADDR_APPLIED: read_value = stat_fresh ? stat_applied : '0;
+      ADDR_SKIPPED: read_value = stat_fresh ? stat_skipped : '0;
       default: read_ok = 1'b0;
     endcase
   end
diff -ru a/rtl/dpd_sequencer.sv b/rtl/dpd_sequencer.sv
--- a/rtl/dpd_sequencer.sv	2026-12-24 14:46:07.242402745 +0000
+++ b/rtl/dpd_sequencer.sv	2026-12-24 14:46:07.329859698 +0000
@@ -4,6 +4,7 @@
 ) (
   input  logic                   clk,
   input  logic                   rst,
+  input  logic                   scan_en,
 
   // Capture
   input  logic [1:0]             full,
@@ -39,6 +40,7 @@
   output logic                   stat_pending,
   output logic [31:0]            stat_updates,
   output logic [31:0]            stat_applied,
+  output logic [31:0]            stat_skipped,      // release 1.1: 31:16 band 1, 15:0 band 0
 
   // Operation stream, one copy for each lane and one for the hub
   output logic [LANES-1:0]       lane_op_valid,
@@ -532,6 +534,49 @@
   assign stat_init_busy = init_due || engine == ENGINE_INIT || engine == ENGINE_DRAIN;
   assign stat_pending = ctl_new;
 
+  // SKIPPED UPDATES (release 1.1)
+  // A band's slot is skipped at the swap that finds the band silent, the
+  // moment the silent-band rule decides it; each band counts its skips
+  // modulo 2^16. Each count has a clock gate of its own, opened by a skip of
+  // its band or by the core reset, so that the reset reaches it.
+  logic [1:0]  skip;
+  logic        skip0_clk;
+  logic        skip1_clk;
+  logic [15:0] skip_count0;
+  logic [15:0] skip_count1;
+
+  assign skip = swap ? next_silent : 2'b00;
+
+  dpd_clock_gate u_skip0_gate (
+    .clk         (clk),
+    .enable      (rst | skip[0]),
+    .test_enable (scan_en),
+    .gated_clk   (skip0_clk)
+  );
+
+  dpd_clock_gate u_skip1_gate (
+    .clk         (clk),
+    .enable      (rst | skip[1]),
+    .test_enable (scan_en),
+    .gated_clk   (skip1_clk)
+  );
+
+  always_ff @(posedge skip0_clk) begin
+    if (rst)
+      skip_count0 <= '0;
+    else
+      skip_count0 <= skip_count0 + 16'd1;
+  end
+
+  always_ff @(posedge skip1_clk) begin
+    if (rst)
+      skip_count1 <= '0;
+    else
+      skip_count1 <= skip_count1 + 16'd1;
+  end
+
+  assign stat_skipped = {skip_count1, skip_count0};
+
   // SERIAL GAP
   // Cycles from the last step 1 issue to the first step 5 issue, counted on
   // the operation stream as the lanes see it.
