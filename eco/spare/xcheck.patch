--- a/tests/xcheck/xcheck_tb.sv
+++ b/tests/xcheck/xcheck_tb.sv
@@ -1,5 +1,8 @@
 `timescale 1ns/1ps
 
+// Spare clock gates found by the netlist scan beside this file
+`include "xcheck_spare_gates.svh"
+
 module xcheck_tb;
 
   // REGISTER MAP
@@ -134,6 +137,8 @@
   bit core_known = 1'b0;
   bit core_acted = 1'b0;
   bit gates_held = 1'b0;
+  int spare_seen = 0;
+  int spare_exempt_seen = 0;
   bit wake_due = 1'b0;
   bit wake_seen = 1'b0;
   longint core_edges = 0;
@@ -450,6 +455,11 @@
     reset_throttled();
 
     phase = "end";
+    $display("XCHECK %0d of %0d spare clock gates probed, %0d of %0d exempt from the reset rule",
+             spare_seen, XCHECK_SPARE_GATES, spare_exempt_seen, XCHECK_SPARE_EXEMPT);
+    if (spare_seen != XCHECK_SPARE_GATES || spare_exempt_seen != XCHECK_SPARE_EXEMPT)
+      fail("spare clock gates differ from the netlist scan",
+           $sformatf("%0d probed, %0d exempt", spare_seen, spare_exempt_seen));
     if (failure_total == 0) begin
       $display("XCHECK PASS after %0d core cycles", core_edges);
     end else begin
@@ -484,18 +494,34 @@
   // reset. The gates that synthesis infers for register groups without a
   // reset are closed then, and a reset flop behind a closed or unknown gate
   // shows at the outputs instead.
+  //
+  // A spare gate is left out of the rule only where the netlist scan found
+  // that its gated clock drives spare flops alone. Any other spare gate is
+  // held to it like the gates of dpd_clock_gate.
   bit own_gate = 1'b0;
+  bit held_gate = 1'b0;
 
   initial begin
     string path;
+    string gate;
+    bit spare_gate;
+    bit exempt;
     path = $sformatf("%m");
     for (int i = 0; i + 5 <= path.len(); i++)
       if (path.substr(i, i + 4) == "u_icg")
         own_gate = 1'b1;
+    gate = path.substr(0, path.len() - 16);  // less ".u_xcheck_probe"
+    spare_gate = gate.len() >= XCHECK_SPARE_PREFIX.len() + XCHECK_SPARE_SUFFIX.len()
+                 && gate.substr(0, XCHECK_SPARE_PREFIX.len() - 1) == XCHECK_SPARE_PREFIX
+                 && gate.substr(gate.len() - XCHECK_SPARE_SUFFIX.len(), gate.len() - 1) == XCHECK_SPARE_SUFFIX;
+    exempt = spare_gate && xcheck_spare_exempt(gate);
+    held_gate = own_gate || (spare_gate && !exempt);
+    xcheck_tb.spare_seen += spare_gate;
+    xcheck_tb.spare_exempt_seen += exempt;
   end
 
   always @(negedge CLK)
-    if (own_gate && xcheck_tb.gates_held && (ENA | SE) !== 1'b1)
+    if (held_gate && xcheck_tb.gates_held && (ENA | SE) !== 1'b1)
       xcheck_tb.fail("clock gate not held open in reset", $sformatf("%m latches ENA %b SE %b", ENA, SE));
 
   always @(xcheck_tb.gate_census) begin
