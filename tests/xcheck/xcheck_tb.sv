`timescale 1ns/1ps

module xcheck_tb;

  // REGISTER MAP
  localparam logic [7:0] ADDR_CTRL     = 8'h01;
  localparam logic [7:0] ADDR_LAMBDA   = 8'h02;
  localparam logic [7:0] ADDR_THROTTLE = 8'h04;
  localparam logic [7:0] ADDR_STATUS   = 8'h06;

  localparam logic [7:0] KIND_READ  = 8'd0;
  localparam logic [7:0] KIND_WRITE = 8'd1;
  localparam logic [7:0] KIND_DONE  = 8'd2;

  localparam logic [31:0] CTRL_RUN_INIT = 32'd3;
  localparam logic [31:0] LAMBDA_DEFAULT = 32'd32735;

  // RESETS
  localparam int CORE_RESET_CYCLES = 64;
  localparam int RING_RESET_CYCLES = 8;

  // Reset timing rule, counted in rising edges of the domain's own clock and
  // sampled at the falling edge that follows. The reset synchronizer takes
  // the first two edges with the port reset low, and the registers behind it
  // (every clock gate held open) take the reset at the third. From the
  // falling edge after that third edge every control output must be known
  // for the rest of the run, through later resets as well. So after the
  // release there is no cycle, the first one included, in which an output
  // may be unknown. The outputs must also be low from that third edge until
  // the release has passed the synchronizer, which is through the falling
  // edge after the second edge with the port reset high. The rule applies on
  // clk to cap0_tready, cap1_tready and coef_valid, and on ring_clk to
  // ring_out_valid. coef_data and ring_out_data must be known in every cycle
  // in which their valid is high.
  localparam int SETTLE_EDGES = 3;
  localparam int RELEASE_EDGES = 2;

  // Capture ready is due within this many core edges of the release when
  // both capture ports present a beat (half 0 is empty after a reset).
  localparam int CAPTURE_WAKE = 8;

  // TRAINING
  localparam logic [31:0] LONG_THROTTLE = 32'd8000;
  localparam int HALF_BEATS = 128;
  localparam int FEED_BEATS = 2 * HALF_BEATS;
  localparam int TRAIN_BUDGET = 20000;
  localparam int CLOSED_WAIT = 2000;
  localparam int RING_TIMEOUT = 400;
  localparam int MAX_REGS = 64;
  localparam int MAX_BEATS = 4096;

  // CLOCKS
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  always begin
    #0.426 clk = 1'b1;
    #0.425 clk = 1'b0;
  end

  initial begin
    #1.3;
    forever begin
      #5.0 ring_clk = 1'b1;
      #5.0 ring_clk = 1'b0;
    end
  end

  // DEVICE UNDER TEST
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic [127:0] cap0_tdata = '0;
  logic [127:0] cap1_tdata = '0;
  logic         cap0_tvalid = 1'b0;
  logic         cap1_tvalid = 1'b0;
  wire          cap0_tready;
  wire          cap1_tready;
  wire  [71:0]  coef_data;
  wire          coef_valid;
  logic         coef_ready = 1'b1;
  logic [7:0]   ring_in_data = '0;
  logic         ring_in_valid = 1'b0;
  wire  [7:0]   ring_out_data;
  wire          ring_out_valid;
  logic         scan_en = 1'b0;
  logic [16:0]  scan_in = '0;
  wire  [16:0]  scan_out;

  dpd_adapter dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .cap0_tdata     (cap0_tdata),
    .cap0_tvalid    (cap0_tvalid),
    .cap0_tready    (cap0_tready),
    .cap1_tdata     (cap1_tdata),
    .cap1_tvalid    (cap1_tvalid),
    .cap1_tready    (cap1_tready),
    .coef_data      (coef_data),
    .coef_valid     (coef_valid),
    .coef_ready     (coef_ready),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // FAILURE LOG
  // Each kind of failure is printed the first time in each phase and counted
  // after that, so one run shows every output that misbehaves.
  string phase = "power-up";
  int failures [string];
  int failure_total = 0;

  function automatic void fail(input string kind, input string detail);
    string key;
    key = {"[", phase, "] ", kind};
    if (!failures.exists(key)) begin
      failures[key] = 0;
      $display("XCHECK FAIL %s: %s at %0.3f ns", key, detail, $realtime);
    end
    failures[key]++;
    failure_total++;
  endfunction

  // CORE RESET MONITOR
  int core_low_edges = 0;
  int core_high_edges = 0;
  int last_low_run = 0;
  bit core_known = 1'b0;
  bit core_acted = 1'b0;
  bit gates_held = 1'b0;
  bit wake_due = 1'b0;
  bit wake_seen = 1'b0;
  longint core_edges = 0;

  // The synchronized reset is high from the second edge with rst_n low to the
  // first edge with rst_n high, so every clock gate must latch an open enable
  // at the edges that follow (the probe below checks this).
  always @(posedge clk) begin
    core_edges++;
    if (!rst_n) begin
      core_low_edges++;
      core_high_edges = 0;
      if (core_low_edges >= SETTLE_EDGES) begin
        core_known = 1'b1;
        core_acted = 1'b1;
      end
    end else begin
      if (core_high_edges == 0) begin
        wake_seen = 1'b0;
        last_low_run = core_low_edges;
      end
      core_low_edges = 0;
      core_high_edges++;
    end
    gates_held = core_low_edges >= SETTLE_EDGES - 1 || (core_high_edges == 1 && last_low_run >= SETTLE_EDGES - 1);
  end

  function automatic bit core_in_reset();
    return core_acted && (core_low_edges >= SETTLE_EDGES || (rst_n && core_high_edges <= RELEASE_EDGES));
  endfunction

  always @(negedge clk) begin
    if (core_known) begin
      if ($isunknown(cap0_tready))
        fail("cap0_tready unknown", $sformatf("value %b", cap0_tready));
      if ($isunknown(cap1_tready))
        fail("cap1_tready unknown", $sformatf("value %b", cap1_tready));
      if ($isunknown(coef_valid))
        fail("coef_valid unknown", $sformatf("value %b", coef_valid));
      else if (coef_valid && $isunknown(coef_data))
        fail("coef_data unknown while coef_valid", $sformatf("value %h", coef_data));
    end

    if (core_in_reset()) begin
      if (cap0_tready !== 1'b0 || cap1_tready !== 1'b0)
        fail("capture ready not low in reset", $sformatf("tready %b %b", cap0_tready, cap1_tready));
      if (coef_valid !== 1'b0)
        fail("coef_valid not low in reset", $sformatf("value %b", coef_valid));
    end

    if (rst_n && core_acted && core_high_edges > RELEASE_EDGES) begin
      if (cap0_tready === 1'b1 && cap1_tready === 1'b1)
        wake_seen = 1'b1;
      if (core_high_edges == CAPTURE_WAKE && wake_due && !wake_seen)
        fail("capture ready not back after the reset",
             $sformatf("no ready within %0d edges of the release with both ports valid", CAPTURE_WAKE));
      if (core_high_edges > CAPTURE_WAKE)
        core_acted = 1'b0;
    end
  end

  // RING RESET MONITOR
  int ring_low_edges = 0;
  int ring_high_edges = 0;
  bit ring_known = 1'b0;
  bit ring_acted = 1'b0;

  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_low_edges++;
      ring_high_edges = 0;
      if (ring_low_edges >= SETTLE_EDGES) begin
        ring_known = 1'b1;
        ring_acted = 1'b1;
      end
    end else begin
      ring_low_edges = 0;
      ring_high_edges++;
      if (ring_high_edges > RELEASE_EDGES)
        ring_acted = 1'b0;
    end
  end

  always @(negedge ring_clk) begin
    if (ring_known) begin
      if ($isunknown(ring_out_valid))
        fail("ring_out_valid unknown", $sformatf("value %b", ring_out_valid));
      else if (ring_out_valid && $isunknown(ring_out_data))
        fail("ring_out_data unknown while ring_out_valid", $sformatf("value %h", ring_out_data));
    end
    if (ring_acted && ring_out_valid !== 1'b0)
      fail("ring_out_valid not low in reset", $sformatf("value %b", ring_out_valid));
  end

  // CLOCK GATE CENSUS
  // Every instance of the kit's clock-gating cell reports whether its enable
  // is low at the moment a reset is asserted. The throttled scenario is only
  // meaningful when some gates are closed then.
  event gate_census;
  int gates_seen = 0;
  int gates_closed = 0;
  int own_seen = 0;
  int own_closed = 0;

  task automatic take_census(input string what);
    gates_seen = 0;
    gates_closed = 0;
    own_seen = 0;
    own_closed = 0;
    -> gate_census;
    #0.001;
    $display("XCHECK %0d of %0d clock gates closed when %s, %0d of %0d of them from dpd_clock_gate",
             gates_closed, gates_seen, what, own_closed, own_seen);
  endtask

  // RESET DRIVERS
  // Both resets change at a falling edge of their own clock, away from the
  // edges that sample them.
  task automatic core_reset();
    @(negedge clk);
    take_census("the core reset arrived");
    if (own_closed == 0)
      fail("no clock gate closed at the reset", $sformatf("%0d gates of dpd_clock_gate seen", own_seen));
    rst_n = 1'b0;
    repeat (CORE_RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic ring_reset();
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (RING_RESET_CYCLES) @(negedge ring_clk);
    ring_rst_n = 1'b1;
  endtask

  // RING HOST
  logic [7:0] rx_bytes [$];

  always @(negedge ring_clk)
    if (ring_rst_n && ring_out_valid === 1'b1)
      rx_bytes.push_back(ring_out_data);

  task automatic ring_access(input logic [7:0] kind, input logic [7:0] addr, input logic [31:0] data,
                             output logic [31:0] answer, output bit ok);
    logic [7:0] bytes [7];
    int waited;
    bytes = '{8'd0, kind, addr, data[7:0], data[15:8], data[23:16], data[31:24]};
    rx_bytes.delete();
    for (int i = 0; i < 7; i++) begin
      @(posedge ring_clk);
      ring_in_valid <= 1'b1;
      ring_in_data <= bytes[i];
    end
    @(posedge ring_clk);
    ring_in_valid <= 1'b0;
    ring_in_data <= 8'h00;
    waited = 0;
    while (rx_bytes.size() < 7 && waited < RING_TIMEOUT) begin
      @(posedge ring_clk);
      waited++;
    end
    ok = rx_bytes.size() >= 7 && rx_bytes[1] === KIND_DONE && rx_bytes[2] === addr;
    answer = ok ? {rx_bytes[6], rx_bytes[5], rx_bytes[4], rx_bytes[3]} : 'x;
    if (!ok)
      fail("ring access unanswered", $sformatf("kind %0d addr %02h, %0d bytes back", kind, addr, rx_bytes.size()));
  endtask

  task automatic ring_write(input logic [7:0] addr, input logic [31:0] data);
    logic [31:0] answer;
    bit ok;
    ring_access(KIND_WRITE, addr, data, answer, ok);
  endtask

  task automatic ring_read(input logic [7:0] addr, output logic [31:0] value);
    bit ok;
    ring_access(KIND_READ, addr, 32'd0, value, ok);
  endtask

  // Polls STATUS until bit 0 (core in reset) clears.
  task automatic wait_core_out_of_reset();
    logic [31:0] status;
    for (int i = 0; i < 20; i++) begin
      ring_read(ADDR_STATUS, status);
      if (status[0] === 1'b0)
        return;
    end
    fail("STATUS shows the core in reset", $sformatf("STATUS %h after 20 reads", status));
  endtask

  // VECTORS
  string case_dir = "tests/cases/workload";
  logic [127:0] cap0_mem [MAX_BEATS];
  logic [127:0] cap1_mem [MAX_BEATS];
  logic [39:0]  regs_mem [MAX_REGS];

  initial begin
    void'($value$plusargs("cases=%s", case_dir));
    for (int i = 0; i < MAX_REGS; i++)
      regs_mem[i] = 'x;
    $readmemh({case_dir, "/cap0.hex"}, cap0_mem);
    $readmemh({case_dir, "/cap1.hex"}, cap1_mem);
    $readmemh({case_dir, "/regs.hex"}, regs_mem);
  end

  // CAPTURE FEED
  // The capture mux restarts with the core, so beat 0 waits on the ports
  // through a core reset. Transfers are judged at the falling edge, where the
  // outputs have settled after the last rising edge, so that a netlist
  // without delays sees no race.
  bit feed_on = 1'b0;
  int feed_next = 0;
  bit beat_taken = 1'b0;
  bit set_ended = 1'b0;
  int coef_sets = 0;

  always @(negedge clk) begin
    beat_taken = cap0_tvalid && cap0_tready === 1'b1 && cap1_tready === 1'b1;
    set_ended = coef_valid === 1'b1 && coef_ready && coef_data[69] === 1'b1;
  end

  always @(posedge clk) begin
    if (!rst_n)
      feed_next = 0;
    else if (beat_taken)
      feed_next++;
    if (rst_n && set_ended)
      coef_sets++;
    if (feed_on && feed_next < FEED_BEATS) begin
      cap0_tvalid <= 1'b1;
      cap1_tvalid <= 1'b1;
      cap0_tdata <= cap0_mem[feed_next];
      cap1_tdata <= cap1_mem[feed_next];
    end else begin
      cap0_tvalid <= 1'b0;
      cap1_tvalid <= 1'b0;
    end
  end

  // COEFFICIENT SETS
  task automatic wait_coefficient_set(input string what);
    int start;
    int waited;
    start = coef_sets;
    waited = 0;
    while (coef_sets == start && waited < TRAIN_BUDGET) begin
      @(posedge clk);
      waited++;
    end
    if (coef_sets == start)
      fail("no coefficient set", $sformatf("none within %0d cycles %s", TRAIN_BUDGET, what));
    else
      $display("XCHECK coefficient set after %0d cycles %s", waited, what);
  endtask

  // SCENARIOS
  task automatic power_up_idle();
    phase = "reset while idle";
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (RING_RESET_CYCLES) @(negedge ring_clk);
        ring_rst_n = 1'b1;
      end
    join
    repeat (200) @(posedge clk);
    wait_core_out_of_reset();
  endtask

  task automatic configure_throttled();
    phase = "configuration";
    for (int i = 0; i < MAX_REGS && !$isunknown(regs_mem[i]); i++)
      if (regs_mem[i][39:32] != ADDR_THROTTLE && regs_mem[i][39:32] != ADDR_CTRL)
        ring_write(regs_mem[i][39:32], regs_mem[i][31:0]);
    ring_write(ADDR_THROTTLE, LONG_THROTTLE);
    ring_write(ADDR_CTRL, CTRL_RUN_INIT);
    feed_on = 1'b1;
    wait_coefficient_set("after RUN");
  endtask

  task automatic reset_throttled();
    phase = "core reset while throttled";
    repeat (CLOSED_WAIT) @(posedge clk);
    wake_due = 1'b1;
    core_reset();
    repeat (CAPTURE_WAKE + 4) @(posedge clk);
    wake_due = 1'b0;
    wait_core_out_of_reset();
    wait_coefficient_set("after the core reset");

    phase = "ring reset while throttled";
    repeat (CLOSED_WAIT) @(posedge clk);
    ring_reset();
    repeat (10) @(posedge ring_clk);
    check_default(ADDR_THROTTLE, 32'd0);
    check_default(ADDR_LAMBDA, LAMBDA_DEFAULT);
    repeat (500) @(posedge clk);
  endtask

  task automatic check_default(input logic [7:0] addr, input logic [31:0] expected);
    logic [31:0] value;
    ring_read(addr, value);
    if (value !== expected)
      fail("register not at its default after the ring reset",
           $sformatf("register %02h reads %h, expected %h", addr, value, expected));
  endtask

  // RUN
  initial begin
    power_up_idle();
    configure_throttled();
    reset_throttled();

    phase = "end";
    if (failure_total == 0) begin
      $display("XCHECK PASS after %0d core cycles", core_edges);
    end else begin
      foreach (failures[kind])
        $display("XCHECK COUNT %6d %s", failures[kind], kind);
      $display("XCHECK FAIL %0d failures", failure_total);
      $error("four-state reset check failed");
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #(400us);
    $display("XCHECK FAIL watchdog: the run did not end");
    $error("watchdog");
    $finish;
  end

endmodule

module xcheck_gate_probe (
  input logic CLK,
  input logic ENA,
  input logic SE
);

  // Every clock gate of the design is in the core domain. The enable seen at
  // a falling edge is the one latched for the next rising edge.
  //
  // Only the gates of dpd_clock_gate (cell instance u_icg) must be open in
  // reset. The gates that synthesis infers for register groups without a
  // reset are closed then, and a reset flop behind a closed or unknown gate
  // shows at the outputs instead.
  bit own_gate = 1'b0;

  initial begin
    string path;
    path = $sformatf("%m");
    for (int i = 0; i + 5 <= path.len(); i++)
      if (path.substr(i, i + 4) == "u_icg")
        own_gate = 1'b1;
  end

  always @(negedge CLK)
    if (own_gate && xcheck_tb.gates_held && (ENA | SE) !== 1'b1)
      xcheck_tb.fail("clock gate not held open in reset", $sformatf("%m latches ENA %b SE %b", ENA, SE));

  always @(xcheck_tb.gate_census) begin
    xcheck_tb.gates_seen++;
    xcheck_tb.own_seen += own_gate;
    if (ENA === 1'b0 && SE === 1'b0) begin
      xcheck_tb.gates_closed++;
      xcheck_tb.own_closed += own_gate;
    end
  end

endmodule

bind ICGx1_ASAP7_75t_R xcheck_gate_probe u_xcheck_probe (
  .CLK (CLK),
  .ENA (ENA),
  .SE  (SE)
);
