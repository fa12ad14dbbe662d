--- a/tests/gates/dpd_gate_check.sv
+++ b/tests/gates/dpd_gate_check.sv
@@ -3,7 +3,11 @@
   // UNIT GATES
   localparam int MAX_LANES = 6;
   localparam int GATE_HUB = MAX_LANES;
-  localparam int GATES = MAX_LANES + 7;
+  localparam int UNIT_GATES = MAX_LANES + 7;
+
+  // Gates of the skip counts, one a band
+  localparam int GATE_SKIP = UNIT_GATES;
+  localparam int GATES = UNIT_GATES + 2;
 
   // Per update at quarter rate, on top of the bound on the update interval
   localparam int LANE_EXTRA = 1 + 20;
@@ -15,7 +19,8 @@
     "g_lane[4].u_lane.u_clock_gate.u_icg", "g_lane[5].u_lane.u_clock_gate.u_icg",
     "u_hub.u_clock_gate.u_icg", "u_gain.u_clock_gate.u_icg", "u_basis.u_gate.u_icg",
     "u_capture0.u_gate.u_icg", "u_capture1.u_gate.u_icg",
-    "u_threshold0.u_gate.u_icg", "u_threshold1.u_gate.u_icg"};
+    "u_threshold0.u_gate.u_icg", "u_threshold1.u_gate.u_icg",
+    "u_sequencer.u_skip0_gate.u_icg", "u_sequencer.u_skip1_gate.u_icg"};
   longint edges [GATES];
   longint seen [GATES];
   longint mark [GATES];
@@ -96,7 +101,7 @@
 
   always @(dpd_adapter_tb.quiet_end) begin
     report("while stopped");
-    for (int i = 0; i < GATES; i++)
+    for (int i = 0; i < UNIT_GATES; i++)
       if (gate_used(i) && count(i) != 0)
         dpd_adapter_tb.fail($sformatf("%0d edges of %s while stopped with both halves full", count(i),
                                       gate_names[i]));
@@ -128,6 +133,33 @@
     end
   end
 
+  // SKIP COUNT GATES
+  // A skip gate gives an edge at exactly the rising edges that take the core
+  // reset or the swap of a sample with the silent flag of its band. The
+  // swap is seen after its edge, on phi_swap with the sample's flags in
+  // cur_silent, and not on the enable itself.
+  logic core_reset = 1'bx;
+  longint skip_mark [2];
+  longint skip_edges [2];
+
+  always @(negedge dpd_adapter_tb.clk) begin
+    logic due;
+    longint given;
+    for (int band = 0; band < 2; band++) begin
+      given = edges[GATE_SKIP + band] - skip_mark[band];
+      skip_mark[band] = edges[GATE_SKIP + band];
+      due = core_reset | (dpd_adapter_tb.dut.u_sequencer.phi_swap & dpd_adapter_tb.dut.u_sequencer.cur_silent[band]);
+      if (!$isunknown(due) && given != longint'(due))
+        dpd_adapter_tb.fail($sformatf("%0d edges of %s at an edge %s", given, gate_names[GATE_SKIP + band],
+                                      due ? "that takes the core reset or a skip of its band"
+                                          : "without the core reset or a skip of its band"));
+      if (due === 1'b1 && core_reset === 1'b0 && skip_edges[band]++ == 0)
+        $display("gated edges of %s: first skip at core cycle %0d", gate_names[GATE_SKIP + band],
+                 dpd_adapter_tb.core_cycle);
+    end
+    core_reset = dpd_adapter_tb.dut.rst;
+  end
+
   // A run whose window never came checked nothing, so it must not pass.
   final begin
     if (dpd_adapter_tb.test_name == "idle" && !quiet_done)
