diff -ruN a/tb/dpd_adapter_tb.sv b/tb/dpd_adapter_tb.sv
--- a/tb/dpd_adapter_tb.sv
+++ b/tb/dpd_adapter_tb.sv
@@ -27,6 +27,8 @@
   localparam int STATUS_CEILING1   = 5;
   localparam int STATUS_INIT_BUSY  = 6;
   localparam int STATUS_PENDING    = 7;
+  localparam int STATUS_HISTORY0   = 8;
+  localparam int STATUS_HISTORY1   = 9;
 
   localparam logic [23:0] ID_BLOCK = 24'h445041;
   localparam logic [31:0] LAMBDA_DEFAULT = 32'd32735;
@@ -57,6 +59,17 @@
   localparam int SKIP_INTERVAL_MAX = 240;
   localparam logic [31:0] FLOOR_HIGH = 32'd65535;
 
+  // In the model of the wind-up case the first updates at the ceiling are
+  // sets 138 (band 0) and 139 (band 1), so sets 100 and 150 lie on either
+  // side of the onset. At FLOOR = 60000 band 0 of its block 0 is silent and
+  // band 1 trains alone.
+  localparam int WINDUP_QUIET_SETS = 100;
+  localparam int WINDUP_EPISODE_SETS = 150;
+  localparam logic [31:0] FLOOR_BAND1_ALONE = 32'd60000;
+  localparam int RESET_OFFSET_MAX = 8;
+  localparam int POLL_CYCLES = 2000;
+  localparam int INIT_WAIT = 2000;
+
   localparam int MAX_BEATS = 4096;
   localparam int MAX_COEF_BEATS = 1 << 16;
   localparam int MAX_SETS = 1 << 14;
@@ -823,6 +836,263 @@
     return set_start[set] - set_start[set - 1];
   endfunction
 
+  // CEILING HISTORY
+  task automatic check_ceiling(input logic [1:0] history, input logic [1:0] flags, input string what);
+    logic [31:0] status;
+    read_status(status);
+    if (status[STATUS_HISTORY1:STATUS_HISTORY0] != history || status[STATUS_CEILING1:STATUS_CEILING0] != flags)
+      fail($sformatf("STATUS %08h %s, expected bits 9:8 %b and bits 5:4 %b", status, what, history, flags));
+  endtask
+
+  // A STATUS read with a core reset that starts the given number of ring
+  // cycles after the edge that samples the last request byte. With hold set
+  // the reset stays asserted for the caller to release.
+  task automatic status_beside_reset(input int delay, input bit hold, output logic [31:0] status);
+    frame_t request;
+    frame_t response;
+    request = '{hop: 8'd0, kind: KIND_READ, addr: ADDR_STATUS, data: 32'd0};
+    ring_send(request);
+    repeat (delay) @(ring_sampled);
+    if (hold) begin
+      @(posedge clk);
+      rst_n <= 1'b0;
+      ring_wait(response, "STATUS read beside a core reset");
+    end else begin
+      fork
+        core_reset(CORE_RESET_CYCLES);
+        ring_wait(response, "STATUS read beside a core reset");
+      join
+    end
+    if (response.kind != KIND_DONE)
+      fail($sformatf("STATUS read beside a core reset answered %s", frame_text(response)));
+    take_status(response.data);
+    status = response.data;
+  endtask
+
+  // The largest delay whose response still shows the core reset is the one
+  // that starts the reset in the ring node in the cycle that forms the
+  // response. The node then still shows the flags of the last fresh status
+  // word. The sweep runs stopped, with both flags at 0.
+  task automatic find_reset_offset(output int offset);
+    logic [31:0] status;
+    offset = -1;
+    for (int delay = 0; delay <= RESET_OFFSET_MAX; delay++) begin
+      status_beside_reset(delay, 1'b0, status);
+      if (status[STATUS_CORE_RESET]) begin
+        if (offset != delay - 1)
+          fail($sformatf("a core reset %0d ring cycles after a STATUS request shows in its response, and one earlier did not",
+                         delay));
+        offset = delay;
+      end
+      wait_core_settled($sformatf("a core reset %0d ring cycles after a STATUS request", delay));
+    end
+    if (offset < 0 || offset == RESET_OFFSET_MAX)
+      fail($sformatf("no delay from 0 to %0d ring cycles brings a core reset to the cycle that forms a STATUS response",
+                     RESET_OFFSET_MAX));
+    $display("core reset %0d ring cycles after a STATUS request reaches the node in the cycle of the response", offset);
+  endtask
+
+  // Both bands stopped with their last updates at the ceiling: every poll
+  // shows the flags and the history, INIT keeps the core's flags, and after a
+  // ring reset alone the history comes back with fresh status. A core reset
+  // that starts in the cycle of a read then ends the episode. The read keeps
+  // the flags of its cycle, and the stale word that still holds them while
+  // the reset lasts sets nothing.
+  task automatic ceiling_stopped(input int offset);
+    logic [31:0] status;
+    frame_t request;
+    frame_t response;
+    for (int poll = 0; poll < 4; poll++) begin
+      repeat (POLL_CYCLES) @(posedge clk);
+      check_ceiling(2'b11, 2'b11, $sformatf("at poll %0d while stopped after the wind-up", poll));
+    end
+
+    ring_write(ADDR_CTRL, 32'd2);
+    for (int i = 0; ; i++) begin
+      read_status(status);
+      if (status[STATUS_HISTORY1:STATUS_HISTORY0] != 2'b11 || status[STATUS_CEILING1:STATUS_CEILING0] != 2'b11)
+        fail($sformatf("STATUS %08h during INIT while stopped at the ceiling", status));
+      if (!status[STATUS_INIT_BUSY] && !status[STATUS_PENDING])
+        break;
+      if (i == 20)
+        fail($sformatf("STATUS %08h long after INIT", status));
+    end
+    check_ceiling(2'b11, 2'b11, "after INIT while stopped at the ceiling");
+
+    // The first read may come before fresh status, so it shows either nothing
+    // or the flags with or without the history of its own cycle.
+    ring_reset(RING_RESET_CYCLES);
+    request = '{hop: 8'd0, kind: KIND_READ, addr: ADDR_STATUS, data: 32'd0};
+    ring_send(request, 1'b1);
+    ring_wait(response, "STATUS read in the first cycle after a ring reset");
+    if (response.kind != KIND_DONE)
+      fail($sformatf("STATUS read in the first cycle after a ring reset answered %s", frame_text(response)));
+    take_status(response.data);
+    status = response.data;
+    if ((status[STATUS_HISTORY1:STATUS_HISTORY0] & ~status[STATUS_CEILING1:STATUS_CEILING0]) != 2'b00
+        || status[STATUS_CEILING1:STATUS_CEILING0] == 2'b01 || status[STATUS_CEILING1:STATUS_CEILING0] == 2'b10)
+      fail($sformatf("STATUS %08h in the first read after a ring reset with both flags set", status));
+    $display("first STATUS read after a ring reset at the ceiling: %08h", status);
+    wait_core_settled("a ring reset at the ceiling");
+    check_ceiling(2'b11, 2'b11, "after a ring reset alone at the ceiling");
+    apply_registers();
+
+    status_beside_reset(offset, 1'b1, status);
+    if (!status[STATUS_CORE_RESET] || status[STATUS_HISTORY1:STATUS_HISTORY0] != 2'b11
+        || status[STATUS_CEILING1:STATUS_CEILING0] != 2'b11)
+      fail($sformatf("STATUS %08h in the first cycle of a core reset at the ceiling", status));
+    check_ceiling(2'b11, 2'b00, "in a core reset that started in the cycle of a read at the ceiling");
+    check_ceiling(2'b00, 2'b00, "twice in a core reset that started in the cycle of a read at the ceiling");
+    @(posedge clk);
+    rst_n <= 1'b1;
+    core_release_cycle = core_cycle;
+    wait_core_settled("a core reset at the ceiling");
+    check_ceiling(2'b00, 2'b00, "after a core reset at the ceiling");
+  endtask
+
+  // ONE-UPDATE EPISODE
+  // With band 0 silent, band 1 updates back to back. A first pass polls after
+  // every set to find the set whose update first runs at the ceiling. The
+  // second pass polls before that set only, and a core reset one update
+  // interval after it ends the episode.
+  task automatic ceiling_single_update();
+    logic [31:0] status;
+    int onset;
+    int seen;
+    longint gap;
+    if (!block_silent(0, 0, FLOOR_BAND1_ALONE) || block_silent(0, 1, FLOOR_BAND1_ALONE))
+      fail("the wind-up case at FLOOR = 60000 does not leave band 1 alone in block 0");
+    start_compare(COMPARE_NONE);
+    onset = -1;
+    for (int pass = 0; pass < 2; pass++) begin
+      ring_write(ADDR_CTRL, 32'd0);
+      core_reset(CORE_RESET_CYCLES);
+      wait_core_out_of_reset("a restart with band 1 alone");
+      apply_registers();
+      ring_write(ADDR_FLOOR, FLOOR_BAND1_ALONE);
+      wait_core_settled("a restart with band 1 alone");
+      check_ceiling(2'b00, 2'b00, "before band 1 trains alone");
+      ring_write(ADDR_CTRL, 32'd1);
+      if (pass == 0) begin
+        while (onset < 0) begin
+          seen = set_count;
+          wait_sets(seen + 1);
+          read_status(status);
+          if (status[STATUS_CEILING0] || status[STATUS_HISTORY0] || !status[STATUS_SILENT0] || status[STATUS_SILENT1])
+            fail($sformatf("STATUS %08h with band 1 training alone", status));
+          if (status[STATUS_CEILING1])
+            onset = seen + 1;
+          else if (status[STATUS_HISTORY1])
+            fail($sformatf("STATUS %08h shows band 1's history before its flag", status));
+          if (set_count >= SLOTS_PER_BLOCK)
+            fail("band 1 reached no ceiling in block 0");
+        end
+        for (int set = 0; set < set_count; set++)
+          if (set_band[set] != 1'b1 || !set_held[set])
+            fail($sformatf("set %0d has band %0d held %0d with band 0 silent", set, set_band[set], set_held[set]));
+      end else begin
+        wait_sets(onset - 1);
+        check_ceiling(2'b00, 2'b00, $sformatf("after set %0d, the last one below the ceiling", onset - 1));
+        gap = interval(onset - 2);
+        wait_sets(onset);
+        repeat (gap) @(posedge clk);
+        if (set_count > onset + 1)
+          fail($sformatf("%0d sets, the one-update episode was to end after %0d", set_count, onset + 1));
+        core_reset(CORE_RESET_CYCLES);
+        check_ceiling(2'b10, 2'b00, "after a one-update episode of band 1 ended by a core reset");
+        check_ceiling(2'b00, 2'b00, "twice after a one-update episode of band 1");
+        $display("band 1 alone: first update at the ceiling is set %0d, episode of %0d cycles caught", onset, gap);
+      end
+    end
+    ring_write(ADDR_CTRL, 32'd0);
+    wait_core_settled("the one-update episode");
+  endtask
+
+  // A core reset alone in the middle of a set ends an episode of about a
+  // dozen updates. No STATUS read follows until the core reset, RUN = 0,
+  // INIT, refused writes to STATUS and accesses of other registers have
+  // passed, and the history must still show, also while the status is stale.
+  task automatic ceiling_core_reset();
+    logic [31:0] status;
+    logic [31:0] data;
+    load_case("windup");
+    load_expected(0, "coef.hex");
+    restart_on_case();
+    check_ceiling(2'b00, 2'b00, "before the wind-up");
+    start_compare(COMPARE_ONE);
+    ring_write(ADDR_CTRL, 32'd1);
+    wait_sets(WINDUP_QUIET_SETS);
+    check_ceiling(2'b00, 2'b00, $sformatf("after %0d sets of the wind-up", WINDUP_QUIET_SETS));
+    wait_mid_set(WINDUP_EPISODE_SETS);
+    $display("core reset with coef_valid %b in set %0d of the wind-up", coef_valid, set_count);
+    core_reset(CORE_RESET_CYCLES);
+
+    ring_write(ADDR_CTRL, 32'd0);
+    ring_write(ADDR_CTRL, 32'd2);
+    repeat (INIT_WAIT) @(posedge clk);
+    ring_refused(KIND_WRITE, ADDR_STATUS, 32'hFFFF_FFFF);
+    ring_refused(KIND_WRITE, ADDR_STATUS, 32'd0);
+    ring_refused(KIND_READ, 8'h0A, 32'd0);
+    ring_write(8'hC7, 32'd0);
+    ring_read(ADDR_ID, data);
+    check_control_registers();
+    check_updates_register("after a core reset in the wind-up");
+    ring_read(ADDR_APPLIED, data);
+    ring_read(ADDR_SKIPPED, data);
+
+    @(posedge clk);
+    rst_n <= 1'b0;
+    repeat (RESET_SETTLE) @(ring_sampled);
+    read_status(status);
+    if (!status[STATUS_CORE_RESET] || status[STATUS_HISTORY1:STATUS_HISTORY0] != 2'b11
+        || status[STATUS_CEILING1:STATUS_CEILING0] != 2'b00)
+      fail($sformatf("STATUS %08h during a core reset, after a wind-up episode cut by a core reset, RUN = 0, INIT, refused writes to STATUS and other accesses",
+                     status));
+    check_ceiling(2'b00, 2'b00, "twice during a core reset after a wind-up episode");
+    @(posedge clk);
+    rst_n <= 1'b1;
+    core_release_cycle = core_cycle;
+    wait_core_settled("a core reset after a wind-up episode");
+    check_ceiling(2'b00, 2'b00, "after a core reset after a wind-up episode");
+  endtask
+
+  // Both resets at their minimum lengths in the middle of a wind-up episode
+  // clear the history: the core's flags go with the core reset, and the
+  // history with the ring reset.
+  task automatic ceiling_both_resets();
+    frame_t request;
+    frame_t response;
+    load_case("windup");
+    load_expected(0, "coef.hex");
+    restart_on_case();
+    start_compare(COMPARE_ONE);
+    ring_write(ADDR_CTRL, 32'd1);
+    wait_mid_set(WINDUP_EPISODE_SETS);
+    @(ring_sampled);
+    rst_n <= 1'b0;
+    ring_rst_n <= 1'b0;
+    fork
+      begin
+        repeat (CORE_RESET_CYCLES) @(posedge clk);
+        rst_n <= 1'b1;
+      end
+      begin
+        repeat (RING_RESET_CYCLES) @(ring_sampled);
+        ring_rst_n <= 1'b1;
+      end
+    join
+    shadow_defaults();
+    request = '{hop: 8'd0, kind: KIND_READ, addr: ADDR_STATUS, data: 32'd0};
+    ring_send(request, 1'b1);
+    ring_wait(response, "STATUS read in the first cycle after both resets");
+    if (response.kind != KIND_DONE || response.data[STATUS_HISTORY1:STATUS_HISTORY0] !== 2'b00
+        || response.data[STATUS_CEILING1:STATUS_CEILING0] !== 2'b00)
+      fail($sformatf("STATUS read right after both resets in a wind-up episode answered %s", frame_text(response)));
+    take_status(response.data);
+    wait_core_settled("both resets in a wind-up episode");
+    check_ceiling(2'b00, 2'b00, "once status is fresh after both resets in a wind-up episode");
+  endtask
+
   // HALF SWITCH ON A BASIS READ
   // The last beat of half 0 waits until a fixed cycle after the core reset,
   // so training starts at a known time. A first episode at full rate finds
@@ -995,6 +1265,7 @@
     ring_wait(response, "STATUS read in the core reset");
     if (response.kind != KIND_DONE || !response.data[STATUS_CORE_RESET])
       fail($sformatf("STATUS read in the core reset answered %s", frame_text(response)));
+    take_status(response.data);
   endtask
 
   task automatic test_reset_core();
@@ -1031,6 +1302,7 @@
     check_running();
     stop_and_count();
     skipped_core_reset();
+    ceiling_core_reset();
   endtask
 
   // A core reset in the middle of a silent block clears both counts. The
@@ -1170,6 +1442,7 @@
     check_running();
     stop_and_count();
     skipped_both_resets();
+    ceiling_both_resets();
   endtask
 
   // Both resets in the middle of a silent block clear the counts, which read
@@ -1280,7 +1553,8 @@
   endtask
 
   // Both resets at their minimum lengths from the power-up state, with a
-  // read of SKIPPED as the first frame after the ring reset ends.
+  // read of SKIPPED as the first frame after the ring reset ends and one of
+  // STATUS after it.
   task automatic minimum_power_on();
     frame_t request;
     frame_t response;
@@ -1301,6 +1575,13 @@
     ring_wait(response, "SKIPPED read in the first cycle after the power-on resets");
     if (response.kind != KIND_DONE || response.data != 32'd0)
       fail($sformatf("SKIPPED read after the power-on resets answered %s", frame_text(response)));
+    request = '{hop: 8'd0, kind: KIND_READ, addr: ADDR_STATUS, data: 32'd0};
+    ring_send(request);
+    ring_wait(response, "STATUS read after the power-on resets");
+    if (response.kind != KIND_DONE || response.data[STATUS_HISTORY1:STATUS_HISTORY0] !== 2'b00
+        || response.data[STATUS_CEILING1:STATUS_CEILING0] !== 2'b00)
+      fail($sformatf("STATUS read after the power-on resets answered %s", frame_text(response)));
+    take_status(response.data);
   endtask
 
   task automatic test_ring();
@@ -1321,7 +1602,7 @@
     read_lanes();
     check_control_registers();
     read_status(status);
-    if (status[STATUS_CORE_RESET] || status[STATUS_RUNNING])
+    if (status[STATUS_CORE_RESET] || status[STATUS_RUNNING] || status[STATUS_HISTORY1:STATUS_HISTORY0] != 2'b00)
       fail($sformatf("STATUS %08h after power-on", status));
     ring_read(ADDR_UPDATES, data);
     if (data != 0)
@@ -1845,17 +2126,26 @@
   // their diagonal reaches the ceiling while every even row stays below it.
   task automatic windup_case();
     logic [31:0] status;
+    int offset;
     load_case("windup");
     load_expected(0, "coef.hex");
     restart_on_case();
+    find_reset_offset(offset);
+    check_ceiling(2'b00, 2'b00, "before the wind-up");
     start_compare(COMPARE_ONE);
     ring_write(ADDR_CTRL, 32'd1);
+    wait_sets(WINDUP_QUIET_SETS);
+    check_ceiling(2'b00, 2'b00, $sformatf("after %0d sets of the wind-up", WINDUP_QUIET_SETS));
     wait_sets(expect_sets[0]);
     read_status(status);
     if (!status[STATUS_CEILING0] && !status[STATUS_CEILING1])
       fail($sformatf("STATUS %08h shows neither band at the ceiling after the wind-up", status));
+    if (status[STATUS_HISTORY1:STATUS_HISTORY0] != 2'b11 || status[STATUS_CEILING1:STATUS_CEILING0] != 2'b11)
+      fail($sformatf("STATUS %08h after the wind-up, expected both bands at the ceiling and in the history", status));
     $display("windup: %0d sets matched %s, STATUS %08h", expect_sets[0], expect_name[0], status);
     stop_and_count();
+    ceiling_stopped(offset);
+    ceiling_single_update();
   endtask
 
   // MAIN
diff -ruN a/tb/dpd_ring_host.svh b/tb/dpd_ring_host.svh
--- a/tb/dpd_ring_host.svh
+++ b/tb/dpd_ring_host.svh
@@ -5,6 +5,7 @@
 int ring_reset_age = 0;
 longint ring_cycle = 0;
 event ring_sampled;
+logic [1:0] status_kept = 2'b00;     // ceiling flags of the last STATUS response
 
 // Every ring task of the bench waits on ring_sampled rather than on the
 // clock edge, so it runs after the monitor at each edge whatever order the
@@ -15,6 +16,7 @@
     ring_reset_age++;
     rx_count = 0;
     rx_queue.delete();
+    status_kept = 2'b00;
   end else begin
     ring_reset_age = 0;
   end
@@ -195,10 +197,20 @@
     check_register(addr);
 endtask
 
+// Every STATUS response passes through here. A ceiling flag that a response
+// shows in bit 4 or 5 must show in bit 8 or 9 of the next one, unless a ring
+// reset came between, because the read keeps the flag of its own cycle.
+task automatic take_status(input logic [31:0] status);
+  if ($isunknown(status) || status[31:10] != 22'd0)
+    fail($sformatf("STATUS %08h has unused or unknown bits", status));
+  if ((status_kept & ~status[9:8]) != 2'b00)
+    fail($sformatf("STATUS %08h lost the ceiling flags %b of the read before", status, status_kept));
+  status_kept = status[5:4];
+endtask
+
 task automatic read_status(output logic [31:0] status);
   ring_read(ADDR_STATUS, status);
-  if (status[31:8] != 24'd0)
-    fail($sformatf("STATUS %08h has unused bits set", status));
+  take_status(status);
 endtask
 
 task automatic wait_core_out_of_reset(input string what);
