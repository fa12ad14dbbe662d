diff -ruN a/tb/dpd_adapter_tb.sv b/tb/dpd_adapter_tb.sv
--- a/tb/dpd_adapter_tb.sv	2026-12-24 14:58:02.203313535 +0000
+++ b/tb/dpd_adapter_tb.sv	2026-12-24 14:58:33.775424672 +0000
@@ -12,6 +12,7 @@
   localparam logic [7:0] ADDR_STATUS   = 8'h06;
   localparam logic [7:0] ADDR_UPDATES  = 8'h07;
   localparam logic [7:0] ADDR_APPLIED  = 8'h08;
+  localparam logic [7:0] ADDR_SKIPPED  = 8'h09;
 
   localparam logic [7:0] KIND_READ    = 8'd0;
   localparam logic [7:0] KIND_WRITE   = 8'd1;
@@ -50,6 +51,12 @@
   // which covers the synchronizer and the registered capture ready.
   localparam int CAPTURE_WAKE = 8;
 
+  // A block has 254 update slots per band. With both bands silent a slot
+  // passes every 48 to 120 cycles; the bench allows twice the longest.
+  localparam int SLOTS_PER_BLOCK = 254;
+  localparam int SKIP_INTERVAL_MAX = 240;
+  localparam logic [31:0] FLOOR_HIGH = 32'd65535;
+
   localparam int MAX_BEATS = 4096;
   localparam int MAX_COEF_BEATS = 1 << 16;
   localparam int MAX_SETS = 1 << 14;
@@ -650,6 +657,136 @@
       fail($sformatf("UPDATES reads %0d %s, with %0d to %0d sets seen", updates, what, earlier, set_count));
   endtask
 
+  // SKIPPED-UPDATE COUNTS
+  function automatic longint block_energy(input int block, input int band);
+    longint energy;
+    longint part_i;
+    longint part_q;
+    logic [127:0] beat;
+    energy = 0;
+    for (int i = block * BEATS_PER_HALF; i < (block + 1) * BEATS_PER_HALF; i++) begin
+      beat = band == 0 ? cap0_mem[i] : cap1_mem[i];
+      for (int sample = 0; sample < 2; sample++) begin
+        part_i = longint'($signed(beat[64 * sample + 32 +: 16]));
+        part_q = longint'($signed(beat[64 * sample + 48 +: 16]));
+        energy += part_i * part_i + part_q * part_q;
+      end
+    end
+    return energy;
+  endfunction
+
+  function automatic bit block_silent(input int block, input int band, input logic [31:0] floor_value);
+    return (block_energy(block, band) >> 16) < longint'(floor_value[15:0]);
+  endfunction
+
+  function automatic logic [31:0] skipped_word(input int band0, input int band1);
+    return {band1[15:0], band0[15:0]};
+  endfunction
+
+  // Skips since the core reset implied by the sets seen, at a point where no
+  // sample is in flight. A sample of a block with an active band leaves one
+  // set for each active band. A block with both bands silent leaves none, and
+  // its slots count once a later block has left a set.
+  task automatic expected_skips(input logic [31:0] floor_value, output logic [31:0] expected);
+    int remaining;
+    int held;
+    int active;
+    int samples;
+    int counts [2];
+    bit silent [2];
+    remaining = set_count;
+    held = 0;
+    counts = '{0, 0};
+    for (int block = 0; block < cap_beats / BEATS_PER_HALF; block++) begin
+      for (int band = 0; band < 2; band++)
+        silent[band] = block_silent(block, band, floor_value);
+      active = 2 - silent[0] - silent[1];
+      if (active == 0) begin
+        held += SLOTS_PER_BLOCK;
+        continue;
+      end
+      if (remaining == 0)
+        break;
+      samples = remaining / active;
+      if (samples > SLOTS_PER_BLOCK)
+        samples = SLOTS_PER_BLOCK;
+      remaining -= samples * active;
+      for (int band = 0; band < 2; band++)
+        counts[band] += held + (silent[band] ? samples : 0);
+      held = 0;
+      if (samples < SLOTS_PER_BLOCK)
+        break;
+    end
+    if (remaining != 0)
+      fail($sformatf("%0d sets do not make whole samples of the fed blocks", set_count));
+    expected = skipped_word(counts[0], counts[1]);
+  endtask
+
+  task automatic check_skipped(input logic [31:0] expected, input string what);
+    logic [31:0] data;
+    ring_read(ADDR_SKIPPED, data);
+    if (data != expected)
+      fail($sformatf("SKIPPED reads %08h %s, expected %08h (band 0 %0d, band 1 %0d)", data, what, expected,
+                     expected[15:0], expected[31:16]));
+  endtask
+
+  // Polls SKIPPED while a block with both bands silent is walked, until both
+  // counts reach the target. Both counts step in the same cycle, never fall
+  // and stay within the block's slots.
+  task automatic wait_skipped(input int target, output logic [31:0] data);
+    longint limit;
+    int last;
+    limit = core_cycle + START_BUDGET + longint'(target) * SKIP_INTERVAL_MAX;
+    last = 0;
+    forever begin
+      ring_read(ADDR_SKIPPED, data);
+      if (data[31:16] != data[15:0])
+        fail($sformatf("SKIPPED reads %08h with both bands silent", data));
+      if (data[15:0] < last || data[15:0] > SLOTS_PER_BLOCK)
+        fail($sformatf("SKIPPED reads %0d in each band after %0d, in a block of %0d slots", data[15:0], last,
+                       SLOTS_PER_BLOCK));
+      if (set_count != 0)
+        fail($sformatf("%0d coefficient sets in a block with both bands silent", set_count));
+      last = data[15:0];
+      if (last >= target)
+        return;
+      if (core_cycle > limit)
+        fail($sformatf("SKIPPED reads %0d in each band by the time-out, %0d expected", last, target));
+    end
+  endtask
+
+  // The silent case at FLOOR = 65535 has both bands silent in block 0 and
+  // both active in block 1, so the core walks block 0 with no update and then
+  // trains on block 1. The core restarts on the case with RUN = 0, and the
+  // walk starts with the RUN write.
+  task automatic start_silent_walk();
+    load_case("silent");
+    if (!block_silent(0, 0, FLOOR_HIGH) || !block_silent(0, 1, FLOOR_HIGH)
+        || block_silent(1, 0, FLOOR_HIGH) || block_silent(1, 1, FLOOR_HIGH))
+      fail("the silent case at FLOOR = 65535 has no silent block 0 and active block 1");
+    start_compare(COMPARE_NONE);
+    feed_valid_percent = 100;
+    feed_enable = 1'b1;
+    ring_write(ADDR_CTRL, 32'd0);
+    core_reset(CORE_RESET_CYCLES);
+    wait_core_out_of_reset("the restart on the silent case");
+    apply_registers();
+    ring_write(ADDR_FLOOR, FLOOR_HIGH);
+    wait_core_settled("the restart on the silent case");
+    check_skipped(32'd0, "before the walk");
+    ring_write(ADDR_CTRL, 32'd1);
+  endtask
+
+  // A set of block 1 shows that the walk of block 0 has ended.
+  task automatic finish_silent_walk(input string what);
+    logic [31:0] expected;
+    wait_sets(2, SLOTS_PER_BLOCK * SKIP_INTERVAL_MAX);
+    stop_and_count();
+    expected_skips(FLOOR_HIGH, expected);
+    check_skipped(expected, what);
+    $display("SKIPPED %08h %s", expected, what);
+  endtask
+
   task automatic check_running();
     logic [31:0] status;
     read_status(status);
@@ -893,6 +1030,31 @@
     wait_sets(6);
     check_running();
     stop_and_count();
+    skipped_core_reset();
+  endtask
+
+  // A core reset in the middle of a silent block clears both counts. The
+  // feed is off through the reset, so no block can start, and the counts
+  // must read 0 in the first frame after the reset and once status is fresh.
+  task automatic skipped_core_reset();
+    logic [31:0] data;
+    frame_t request;
+    frame_t response;
+    start_silent_walk();
+    wait_skipped(SLOTS_PER_BLOCK / 2, data);
+    feed_enable = 1'b0;
+    core_reset(CORE_RESET_CYCLES);
+    @(ring_sampled);
+    request = '{hop: 8'd0, kind: KIND_READ, addr: ADDR_SKIPPED, data: 32'd0};
+    ring_send(request, 1'b1);
+    ring_wait(response, "SKIPPED read right after a core reset");
+    if (response.kind != KIND_DONE || response.data != 32'd0)
+      fail($sformatf("SKIPPED read right after a core reset in a silent block answered %s, %08h before",
+                     frame_text(response), data));
+    wait_core_settled("a core reset in a silent block");
+    check_skipped(32'd0, "once status is fresh after a core reset in a silent block");
+    feed_enable = 1'b1;
+    finish_silent_walk("after a core reset in a silent block");
   endtask
 
   task automatic test_reset_ring();
@@ -938,6 +1100,40 @@
     wait_sets(set_count + 6);
     check_running();
     stop_and_count();
+    skipped_ring_reset();
+  endtask
+
+  // A ring reset in the middle of a silent block leaves both counts. The
+  // first frame after it reads 0 until fresh status has arrived, and the
+  // count after that. The defaults hold RUN = 0, so the walk stops until the
+  // registers are written again, and the block then ends at its full count.
+  task automatic skipped_ring_reset();
+    logic [31:0] data;
+    logic [31:0] held;
+    frame_t request;
+    frame_t response;
+    start_silent_walk();
+    wait_skipped(SLOTS_PER_BLOCK / 2, data);
+    ring_reset(RING_RESET_CYCLES);
+    request = '{hop: 8'd0, kind: KIND_READ, addr: ADDR_SKIPPED, data: 32'd0};
+    ring_send(request, 1'b1);
+    ring_wait(response, "SKIPPED read in the first cycle after a ring reset");
+    if (response.kind != KIND_DONE || (response.data != 32'd0 && (response.data[31:16] != response.data[15:0]
+        || response.data[15:0] < data[15:0] || response.data[15:0] > SLOTS_PER_BLOCK)))
+      fail($sformatf("SKIPPED read right after a ring reset in a silent block answered %s, %08h before",
+                     frame_text(response), data));
+    wait_core_settled("a ring reset in a silent block");
+    ring_read(ADDR_SKIPPED, held);
+    if (held[31:16] != held[15:0] || held[15:0] < data[15:0] || held[15:0] >= SLOTS_PER_BLOCK)
+      fail($sformatf("SKIPPED reads %08h once status is fresh after a ring reset, %08h before", held, data));
+    repeat (8 * SKIP_INTERVAL_MAX) @(posedge clk);
+    check_skipped(held, "while stopped by the ring reset's defaults");
+    $display("SKIPPED %08h before a ring reset in a silent block, %08h after it, first frame %08h", data, held,
+             response.data);
+    apply_registers();
+    ring_write(ADDR_FLOOR, FLOOR_HIGH);
+    ring_write(ADDR_CTRL, 32'd1);
+    finish_silent_walk("after a ring reset in a silent block");
   endtask
 
   task automatic test_reset_both();
@@ -973,6 +1169,46 @@
     wait_sets(6);
     check_running();
     stop_and_count();
+    skipped_both_resets();
+  endtask
+
+  // Both resets in the middle of a silent block clear the counts, which read
+  // 0 in the first frame after the ring reset ends and stay 0 with the
+  // defaults' RUN = 0.
+  task automatic skipped_both_resets();
+    logic [31:0] data;
+    frame_t request;
+    frame_t response;
+    start_silent_walk();
+    wait_skipped(SLOTS_PER_BLOCK / 2, data);
+    feed_enable = 1'b0;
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
+    request = '{hop: 8'd0, kind: KIND_READ, addr: ADDR_SKIPPED, data: 32'd0};
+    ring_send(request, 1'b1);
+    ring_wait(response, "SKIPPED read in the first cycle after both resets");
+    if (response.kind != KIND_DONE || response.data != 32'd0)
+      fail($sformatf("SKIPPED read right after both resets in a silent block answered %s, %08h before",
+                     frame_text(response), data));
+    wait_core_settled("both resets in a silent block");
+    check_skipped(32'd0, "once status is fresh after both resets in a silent block");
+    feed_enable = 1'b1;
+    apply_registers();
+    ring_write(ADDR_FLOOR, FLOOR_HIGH);
+    ring_write(ADDR_CTRL, 32'd1);
+    finish_silent_walk("after both resets in a silent block");
   endtask
 
   task automatic test_reset_crossing();
@@ -1043,6 +1279,30 @@
     stop_and_count();
   endtask
 
+  // Both resets at their minimum lengths from the power-up state, with a
+  // read of SKIPPED as the first frame after the ring reset ends.
+  task automatic minimum_power_on();
+    frame_t request;
+    frame_t response;
+    rst_n = 1'b0;
+    ring_rst_n = 1'b0;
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
+    request = '{hop: 8'd0, kind: KIND_READ, addr: ADDR_SKIPPED, data: 32'd0};
+    ring_send(request, 1'b1);
+    ring_wait(response, "SKIPPED read in the first cycle after the power-on resets");
+    if (response.kind != KIND_DONE || response.data != 32'd0)
+      fail($sformatf("SKIPPED read after the power-on resets answered %s", frame_text(response)));
+  endtask
+
   task automatic test_ring();
     logic [31:0] data;
     logic [31:0] status;
@@ -1052,8 +1312,9 @@
     frame_t second;
     logic [31:0] lambda_writes [] = '{32'd0, 32'd32112, 32'd32113, 32'd32114, 32'd32735, 32'd32767,
                                       32'd32768, 32'd32769, 32'd65535, 32'hFFFF_7FDF, 32'h0001_0000};
-    logic [7:0] refused_reads [] = '{8'h09, 8'h3F, 8'h7F, 8'h80, 8'hC5, 8'hFF};
+    logic [7:0] refused_reads [] = '{8'h0A, 8'h3F, 8'h7F, 8'h80, 8'hC5, 8'hFF};
     logic [7:0] hops [] = '{8'd1, 8'd2, 8'd7, 8'd255};
+    minimum_power_on();
     power_on();
 
     // Identification and defaults
@@ -1066,6 +1327,7 @@
     if (data != 0)
       fail($sformatf("UPDATES reads %0d after power-on", data));
     ring_read(ADDR_APPLIED, data);
+    check_skipped(32'd0, "after power-on");
 
     // Every writable register
     ring_write(ADDR_CTRL, 32'd3);
@@ -1096,6 +1358,8 @@
     ring_refused(KIND_WRITE, ADDR_UPDATES, 32'd7);
     ring_refused(KIND_WRITE, ADDR_APPLIED, 32'd7);
     ring_refused(KIND_WRITE, 8'h09, 32'd1);
+    ring_refused(KIND_WRITE, ADDR_SKIPPED, 32'hFFFF_FFFF);
+    check_skipped(32'd0, "after refused writes");
     ring_refused(KIND_WRITE, 8'h7F, 32'd1);
     read_lanes();
     check_control_registers();
@@ -1161,6 +1425,7 @@
     ring_read(ADDR_UPDATES, data);
     if (data != 0)
       fail($sformatf("UPDATES reads %0d during a core reset", data));
+    check_skipped(32'd0, "during a core reset");
     ring_refused(KIND_WRITE, 8'h88, 32'h0000_1000);
     ring_write(ADDR_THROTTLE, 32'd100);
     @(posedge clk);
@@ -1464,6 +1729,7 @@
     read_status(status);
     if (!status[STATUS_SILENT1] || status[STATUS_SILENT0])
       fail($sformatf("STATUS %08h with band 1 silent", status));
+    check_skipped_block0();
     wait_sets(split_start + block2_sets);
     for (int set = 0; set < split_start; set++)
       if (set_band[set] != 1'b0 || !set_held[set])
@@ -1472,6 +1738,89 @@
     if (status[STATUS_SILENT1] || status[STATUS_SILENT0])
       fail($sformatf("STATUS %08h with both bands active", status));
     stop_and_count();
+    silent_skips();
+  endtask
+
+  // While block 0 is trained, every set of its active band follows the skip
+  // of its silent band in the same sample, and an active band counts nothing.
+  task automatic check_skipped_block0();
+    logic [31:0] data;
+    int earlier;
+    int count;
+    earlier = set_count;
+    ring_read(ADDR_SKIPPED, data);
+    for (int band = 0; band < 2; band++) begin
+      count = band == 0 ? data[15:0] : data[31:16];
+      if (block_silent(0, band, case_register(ADDR_FLOOR)) ? count + 1 < earlier || count > set_count + 3 : count != 0)
+        fail($sformatf("SKIPPED reads %08h while block 0 is trained, with %0d to %0d sets seen", data, earlier,
+                       set_count));
+    end
+  endtask
+
+  task automatic silent_skips();
+    logic [31:0] expected;
+    logic [31:0] data;
+    logic [31:0] status;
+    frame_t request;
+    frame_t response;
+    expected_skips(case_register(ADDR_FLOOR), expected);
+    if (expected == 32'd0)
+      fail("the silent case skips no update slot");
+    check_skipped(expected, "after the silent run");
+    ring_refused(KIND_WRITE, ADDR_SKIPPED, ~expected);
+    check_skipped(expected, "after a refused write");
+    ring_write(ADDR_CTRL, 32'd2);
+    for (int i = 0; ; i++) begin
+      read_status(status);
+      if (!status[STATUS_INIT_BUSY] && !status[STATUS_PENDING])
+        break;
+      if (i == 20)
+        fail($sformatf("STATUS %08h long after INIT", status));
+    end
+    check_skipped(expected, "after INIT while stopped");
+    $display("SKIPPED %08h after the silent run, a refused write and INIT", expected);
+
+    // A read inside a core reset, then one as the first frame after it
+    feed_enable = 1'b0;
+    @(posedge clk);
+    rst_n <= 1'b0;
+    repeat (RESET_SETTLE) @(ring_sampled);
+    check_skipped(32'd0, "during a core reset");
+    @(posedge clk);
+    rst_n <= 1'b1;
+    core_release_cycle = core_cycle;
+    @(ring_sampled);
+    request = '{hop: 8'd0, kind: KIND_READ, addr: ADDR_SKIPPED, data: 32'd0};
+    ring_send(request, 1'b1);
+    ring_wait(response, "SKIPPED read right after a core reset");
+    if (response.kind != KIND_DONE || response.data != 32'd0)
+      fail($sformatf("SKIPPED read right after a core reset answered %s", frame_text(response)));
+    wait_core_settled("a core reset");
+    check_skipped(32'd0, "once status is fresh after a core reset");
+
+    // RUN = 0 and INIT in the middle of a silent block
+    start_silent_walk();
+    wait_skipped(SLOTS_PER_BLOCK / 2, data);
+    ring_write(ADDR_CTRL, 32'd0);
+    repeat (2 * SKIP_INTERVAL_MAX) @(posedge clk);
+    wait_core_settled("RUN = 0 in a silent block");
+    ring_read(ADDR_SKIPPED, expected);
+    if (expected[15:0] < data[15:0] || expected[31:16] != expected[15:0] || expected[15:0] >= SLOTS_PER_BLOCK)
+      fail($sformatf("SKIPPED reads %08h after RUN = 0, %08h before", expected, data));
+    repeat (8 * SKIP_INTERVAL_MAX) @(posedge clk);
+    check_skipped(expected, "while stopped in a silent block");
+    ring_write(ADDR_CTRL, 32'd2);
+    for (int i = 0; ; i++) begin
+      read_status(status);
+      if (!status[STATUS_INIT_BUSY] && !status[STATUS_PENDING])
+        break;
+      if (i == 20)
+        fail($sformatf("STATUS %08h long after INIT", status));
+    end
+    check_skipped(expected, "after INIT in a silent block");
+    $display("SKIPPED %08h held through RUN = 0 and INIT in a silent block", expected);
+    ring_write(ADDR_CTRL, 32'd1);
+    finish_silent_walk("after a silent block walked with a stop and INIT");
   endtask
 
   task automatic test_saturation();
