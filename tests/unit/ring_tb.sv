// Unit testbench of the ring node, its crossings and the clock gate.
`timescale 1ns/1ps

module tb;

  localparam int LANES = 4;
  localparam realtime WATCHDOG_NS = 4_000_000;

  typedef struct {
    logic [7:0]  hop;
    logic [7:0]  kind;
    logic [7:0]  addr;
    logic [31:0] data;
    realtime     at;
  } frame_t;

  typedef struct packed {
    logic        run;
    logic        init;
    logic [15:0] lambda;
    logic [17:0] inv_lambda;
    logic [2:0]  set;
    logic [15:0] throttle;
    logic [15:0] floor;
  } control_t;

  typedef struct {
    logic [34:0] word;
    realtime     at;
  } store_write_t;

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic rst;
  logic ring_rst;
  logic core_rst_at_ring;
  logic ring_rst_at_core;

  always begin
    #0.425 clk = 1'b1;
    #0.426 clk = 1'b0;
  end

  initial begin
    #(real'($urandom_range(0, 9999)) / 1000.0);
    forever #5 ring_clk = ~ring_clk;
  end

  dpd_reset_sync u_core_reset (.clk(clk), .rst_n(rst_n), .rst(rst));
  dpd_reset_sync u_ring_reset (.clk(ring_clk), .rst_n(ring_rst_n), .rst(ring_rst));
  dpd_reset_sync u_core_reset_at_ring (.clk(ring_clk), .rst_n(rst_n), .rst(core_rst_at_ring));
  dpd_reset_sync u_ring_reset_at_core (.clk(clk), .rst_n(ring_rst_n), .rst(ring_rst_at_core));

  // DEVICE UNDER TEST
  logic [7:0]  ring_in_data = '0;
  logic        ring_in_valid = 1'b0;
  logic [7:0]  ring_out_data;
  logic        ring_out_valid;
  logic        ctl_valid;
  logic        ctl_run;
  logic        ctl_init;
  logic [15:0] ctl_lambda;
  logic [17:0] ctl_inv_lambda;
  logic [2:0]  ctl_set;
  logic [15:0] ctl_throttle;
  logic [15:0] ctl_floor;
  logic        thr_wr_valid;
  logic        thr_wr_band;
  logic [5:0]  thr_wr_addr;
  logic [27:0] thr_wr_data;
  logic        thr_wr_done = 1'b0;
  logic        stat_running = 1'b0;
  logic [1:0]  stat_silent = '0;
  logic [1:0]  stat_ceiling = '0;
  logic        stat_init_busy = 1'b0;
  logic        stat_pending = 1'b0;
  logic [31:0] stat_updates = '0;
  logic [31:0] stat_applied = '0;

  dpd_ring_bridge #(
    .LANES (LANES)
  ) dut (
    .clk              (clk),
    .rst              (rst),
    .ring_rst_at_core (ring_rst_at_core),
    .ring_clk         (ring_clk),
    .ring_rst         (ring_rst),
    .core_rst_at_ring (core_rst_at_ring),
    .ring_in_data     (ring_in_data),
    .ring_in_valid    (ring_in_valid),
    .ring_out_data    (ring_out_data),
    .ring_out_valid   (ring_out_valid),
    .ctl_valid        (ctl_valid),
    .ctl_run          (ctl_run),
    .ctl_init         (ctl_init),
    .ctl_lambda       (ctl_lambda),
    .ctl_inv_lambda   (ctl_inv_lambda),
    .ctl_set          (ctl_set),
    .ctl_throttle     (ctl_throttle),
    .ctl_floor        (ctl_floor),
    .thr_wr_valid     (thr_wr_valid),
    .thr_wr_band      (thr_wr_band),
    .thr_wr_addr      (thr_wr_addr),
    .thr_wr_data      (thr_wr_data),
    .thr_wr_done      (thr_wr_done),
    .stat_running     (stat_running),
    .stat_silent      (stat_silent),
    .stat_ceiling     (stat_ceiling),
    .stat_init_busy   (stat_init_busy),
    .stat_pending     (stat_pending),
    .stat_updates     (stat_updates),
    .stat_applied     (stat_applied)
  );

  int errors = 0;

  task automatic fail(input string text);
    errors++;
    $error("%t: %s", $realtime, text);
  endtask

  function automatic logic [17:0] inverse(input logic [15:0] lambda);
    longint unsigned quotient;
    longint unsigned remainder;
    longint unsigned divisor;
    divisor = 64'(lambda);
    quotient = (64'd1 << 32) / divisor;
    remainder = (64'd1 << 32) % divisor;
    if (2 * remainder > divisor || (2 * remainder == divisor && quotient[0]))
      quotient++;
    return quotient[17:0];
  endfunction

  // STAND-IN THRESHOLD STORE
  // Answers each write after store_delay core cycles and logs it.
  int           store_delay = 3;
  int           store_wait = 0;
  store_write_t store_log[$];

  always @(posedge clk) begin
    thr_wr_done <= 1'b0;
    if (rst) begin
      store_wait <= 0;
    end else if (thr_wr_valid && !thr_wr_done) begin
      if (store_wait >= store_delay) begin
        thr_wr_done <= 1'b1;
        store_log.push_back('{{thr_wr_band, thr_wr_addr, thr_wr_data}, $realtime});
        store_wait <= 0;
      end else begin
        store_wait <= store_wait + 1;
      end
    end
  end

  // CORE-SIDE MONITORS
  // Every word carries a clipped LAMBDA and its inverse, and the values
  // stay as they are between words (zero after a core reset).
  control_t control_log[$];
  control_t control_last;
  logic     control_armed = 1'b0;

  always @(posedge clk) begin
    control_t value;
    value = {ctl_run, ctl_init, ctl_lambda, ctl_inv_lambda, ctl_set, ctl_throttle, ctl_floor};
    if (control_armed && $isunknown({ctl_valid, value, thr_wr_valid}))
      fail("unknown value on the core side of the channels");
    if (rst) begin
      control_last = '0;
      control_armed = 1'b1;
    end else if (ctl_valid) begin
      control_log.push_back(value);
      control_last = value;
      if (ctl_inv_lambda !== inverse(ctl_lambda))
        fail($sformatf("control word with LAMBDA %0d carries inverse %0d", ctl_lambda, ctl_inv_lambda));
      if (ctl_lambda < 16'd32113 || ctl_lambda > 16'd32768)
        fail($sformatf("control word with LAMBDA %0d out of range", ctl_lambda));
    end else if (control_armed && value !== control_last) begin
      fail("control values changed without ctl_valid");
    end
  end

  // RING OUTPUT MONITOR
  frame_t     out_frames[$];
  logic [7:0] out_bytes[7];
  int         out_index = 0;

  logic       ring_rst_last = 1'b0;
  logic       ring_reset_seen = 1'b0;

  always @(posedge ring_clk) begin
    ring_rst_last <= ring_rst;
    if (ring_rst_last === 1'b1)
      ring_reset_seen <= 1'b1;
    if (ring_reset_seen && $isunknown({ring_out_valid, ring_out_data}))
      fail("unknown value on the ring output");
    if (ring_rst) begin
      out_index = 0;
      if (ring_out_valid && ring_rst_last)
        fail("ring_out_valid high in ring reset");
    end else if (ring_out_valid) begin
      out_bytes[out_index] = ring_out_data;
      out_index++;
      if (out_index == 7) begin
        out_frames.push_back('{out_bytes[0], out_bytes[1], out_bytes[2],
                               {out_bytes[6], out_bytes[5], out_bytes[4], out_bytes[3]}, $realtime});
        out_index = 0;
      end
    end
  end

  // HOST
  // Inputs change on the falling edge, away from the edge that samples them.
  int max_gap = 3;

  task automatic send_byte(input logic [7:0] value);
    repeat ($urandom_range(0, max_gap)) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b0;
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = value;
  endtask

  task automatic send_frame(input logic [7:0] hop, input logic [7:0] kind, input logic [7:0] addr,
                            input logic [31:0] data);
    send_byte(hop);
    send_byte(kind);
    send_byte(addr);
    for (int i = 0; i < 4; i++)
      send_byte(data[8*i +: 8]);
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
  endtask

  task automatic wait_frame(output frame_t frame, input int ring_cycles = 400);
    int waited = 0;
    while (out_frames.size() == 0 && waited < ring_cycles) begin
      @(posedge ring_clk);
      waited++;
    end
    if (out_frames.size() == 0) begin
      fail("no frame on the ring output");
      frame = '{8'hEE, 8'hEE, 8'hEE, 32'hEEEE_EEEE, 0};
    end else begin
      frame = out_frames.pop_front();
    end
  endtask

  function automatic logic same_frame(input frame_t frame, input logic [7:0] hop, input logic [7:0] kind,
                                      input logic [7:0] addr, input logic [31:0] data);
    return frame.hop === hop && frame.kind === kind && frame.addr === addr && frame.data === data;
  endfunction

  task automatic expect_frame(input logic [7:0] hop, input logic [7:0] kind, input logic [7:0] addr,
                              input logic [31:0] data, input int ring_cycles = 400);
    frame_t frame;
    wait_frame(frame, ring_cycles);
    if (!same_frame(frame, hop, kind, addr, data))
      fail($sformatf("frame %02x %02x %02x %08x, expected %02x %02x %02x %08x",
                     frame.hop, frame.kind, frame.addr, frame.data, hop, kind, addr, data));
  endtask

  task automatic expect_quiet(input int ring_cycles);
    repeat (ring_cycles) @(posedge ring_clk);
    if (out_frames.size() != 0)
      fail($sformatf("%0d unexpected frames on the ring output", out_frames.size()));
    out_frames.delete();
  endtask

  task automatic access(input logic [7:0] kind, input logic [7:0] addr, input logic [31:0] data,
                        input logic [7:0] reply_kind, input logic [31:0] reply_data);
    send_frame(8'd0, kind, addr, data);
    expect_frame(8'd0, reply_kind, addr, reply_data);
  endtask

  task automatic read_reg(input logic [7:0] addr, input logic [31:0] value);
    access(8'd0, addr, 32'h5A5A_5A5A, 8'd2, value);
  endtask

  task automatic write_reg(input logic [7:0] addr, input logic [31:0] data, input logic [31:0] value);
    access(8'd1, addr, data, 8'd2, value);
  endtask

  task automatic wait_control(output control_t value, input int core_cycles = 3000);
    int waited = 0;
    while (control_log.size() == 0 && waited < core_cycles) begin
      @(posedge clk);
      waited++;
    end
    if (control_log.size() == 0) begin
      fail("no control word reached the core");
      value = '0;
    end else begin
      value = control_log.pop_front();
    end
  endtask

  task automatic expect_control(input control_t expected, input int core_cycles = 3000);
    control_t value;
    wait_control(value, core_cycles);
    if (value != expected)
      fail($sformatf("control run %0d init %0d lambda %0d inv %0d set %0d throttle %0d floor %0d, expected %0d %0d %0d %0d %0d %0d %0d",
                     value.run, value.init, value.lambda, value.inv_lambda, value.set, value.throttle,
                     value.floor, expected.run, expected.init, expected.lambda, expected.inv_lambda,
                     expected.set, expected.throttle, expected.floor));
  endtask

  // Waits until the control channel is quiet and keeps only the last word.
  task automatic settle_control(output control_t value);
    repeat (100) @(posedge ring_clk);
    if (control_log.size() == 0) begin
      fail("no control word reached the core");
      value = control_last;
    end else begin
      value = control_log[$];
      control_log.delete();
    end
  endtask

  task automatic core_reset(input int core_cycles);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (core_cycles) @(negedge clk);
    rst_n = 1'b1;
  endtask

  // Register model
  control_t regs;
  control_t defaults;

  function automatic control_t with_lambda(input control_t base, input logic [15:0] lambda);
    control_t value = base;
    value.lambda = lambda;
    value.inv_lambda = inverse(lambda);
    return value;
  endfunction

  function automatic logic [15:0] clip(input logic [15:0] value);
    if (value < 16'd32113)
      return 16'd32113;
    if (value > 16'd32768)
      return 16'd32768;
    return value;
  endfunction

  function automatic logic [7:0] threshold_addr(input int band, input int set, input int word);
    return 8'h80 | 8'(band << 6) | 8'(set << 3) | 8'(word);
  endfunction

  // DIVIDER OVER THE WHOLE RANGE
  logic        div_start = 1'b0;
  logic [15:0] div_lambda = 16'd32113;
  logic        div_busy;
  logic [17:0] div_result;

  dpd_ring_divider u_divider_check (
    .ring_clk   (clk),
    .ring_rst   (rst),
    .start      (div_start),
    .lambda     (div_lambda),
    .busy       (div_busy),
    .inv_lambda (div_result)
  );

  task automatic check_divider();
    int wrong = 0;
    for (int lambda = 32113; lambda <= 32768; lambda++) begin
      @(negedge clk);
      div_lambda = 16'(lambda);
      div_start = 1'b1;
      @(negedge clk);
      div_start = 1'b0;
      @(negedge clk);
      while (div_busy)
        @(posedge clk);
      if (div_result !== inverse(16'(lambda))) begin
        wrong++;
        if (wrong < 5)
          fail($sformatf("inverse of %0d is %0d, expected %0d", lambda, div_result, inverse(16'(lambda))));
      end
    end
    $display("divider: 656 values checked, %0d wrong", wrong);
  endtask

  // CLOCK GATE
  logic gate_enable = 1'b0;
  logic gate_test = 1'b0;
  logic gated_clk;
  int   gated_edges = 0;

  dpd_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (gate_test),
    .gated_clk   (gated_clk)
  );

  always @(posedge gated_clk)
    gated_edges++;

  // Enables change while clk is low, when the cell's latch is open.
  task automatic gate_edges(input logic enable, input logic test, input int expected);
    int edges_at_start;
    @(negedge clk);
    gate_enable = enable;
    gate_test = test;
    edges_at_start = gated_edges;
    repeat (10) @(negedge clk);
    if (gated_edges - edges_at_start != expected)
      fail($sformatf("clock gate with enable %0d and test enable %0d passed %0d of 10 edges",
                     enable, test, gated_edges - edges_at_start));
  endtask

  task automatic check_clock_gate();
    gate_edges(1'b0, 1'b0, 0);
    gate_edges(1'b1, 1'b0, 10);
    gate_edges(1'b0, 1'b1, 10);
    gate_edges(1'b1, 1'b1, 10);
    gate_edges(1'b0, 1'b0, 0);
  endtask

  // HANDSHAKE RESET RACES
  // A peer reset can be seen one edge after the toggle that it cleared. The
  // bench drives the peer reset inputs itself to make that worst case.
  logic       race_src_rst = 1'b1;
  logic       race_src_peer_rst = 1'b0;
  logic       race_capture_start = 1'b0;
  logic       race_done_start = 1'b0;
  logic [7:0] race_src_data = '0;
  logic       race_src_busy;
  logic       race_src_done;
  logic       race_src_abort;
  logic       race_dst_rst = 1'b1;
  logic       race_dst_peer_rst = 1'b0;
  logic       race_dst_valid;
  logic [7:0] race_dst_data;
  logic       race_dst_ack = 1'b0;
  logic       race_done_valid;
  logic       race_done_acking = 1'b1;

  // Source on clk, destination on ring_clk: source reset against a capture.
  dpd_cdc_handshake #(
    .W (8)
  ) u_race_capture (
    .src_clk      (clk),
    .src_rst      (race_src_rst),
    .src_peer_rst (1'b0),
    .src_start    (race_capture_start),
    .src_data     (race_src_data),
    .src_busy     (),
    .src_done     (),
    .src_abort    (),
    .dst_clk      (ring_clk),
    .dst_rst      (ring_rst),
    .dst_peer_rst (race_dst_peer_rst),
    .dst_valid    (race_dst_valid),
    .dst_data     (race_dst_data),
    .dst_ack      (race_dst_ack)
  );

  // Source on ring_clk, destination on clk: destination reset against a done.
  dpd_cdc_handshake #(
    .W (8)
  ) u_race_done (
    .src_clk      (ring_clk),
    .src_rst      (ring_rst),
    .src_peer_rst (race_src_peer_rst),
    .src_start    (race_done_start),
    .src_data     (race_src_data),
    .src_busy     (race_src_busy),
    .src_done     (race_src_done),
    .src_abort    (race_src_abort),
    .dst_clk      (clk),
    .dst_rst      (race_dst_rst),
    .dst_peer_rst (1'b0),
    .dst_valid    (race_done_valid),
    .dst_data     (),
    .dst_ack      (race_done_valid && race_done_acking)
  );

  int race_valid_edges = 0;
  int race_done_pulses = 0;
  int race_abort_pulses = 0;

  always @(posedge ring_clk) begin
    if (race_dst_valid)
      race_valid_edges++;
    if (race_src_done)
      race_done_pulses++;
    if (race_src_abort)
      race_abort_pulses++;
  end

  task automatic check_reset_races();
    logic level;

    // Capture side: one transfer, then a source reset whose peer reset lags.
    @(negedge clk);
    race_src_rst = 1'b0;
    repeat (4) @(negedge clk);
    race_src_data = 8'h3C;
    race_capture_start = 1'b1;
    @(negedge clk);
    race_capture_start = 1'b0;
    while (!race_dst_valid)
      @(negedge ring_clk);
    if (race_dst_data !== 8'h3C)
      fail("handshake carried the wrong word");
    race_dst_ack = 1'b1;
    @(negedge ring_clk);
    race_dst_ack = 1'b0;
    repeat (4) @(negedge ring_clk);
    race_valid_edges = 0;
    level = u_race_capture.dst_req_sync;
    @(negedge clk);
    race_src_rst = 1'b1;
    while (u_race_capture.dst_req_sync === level)
      @(negedge ring_clk);
    @(negedge ring_clk);
    race_dst_peer_rst = 1'b1;
    repeat (6) @(negedge ring_clk);
    if (race_valid_edges != 0)
      fail("a source reset was captured as a request");
    @(negedge clk);
    race_src_rst = 1'b0;
    repeat (4) @(negedge ring_clk);
    race_dst_peer_rst = 1'b0;
    repeat (4) @(negedge ring_clk);
    race_src_data = 8'hA7;
    @(negedge clk);
    race_capture_start = 1'b1;
    @(negedge clk);
    race_capture_start = 1'b0;
    while (!race_dst_valid)
      @(negedge ring_clk);
    if (race_dst_data !== 8'hA7)
      fail("handshake after a source reset carried the wrong word");
    race_dst_ack = 1'b1;
    @(negedge ring_clk);
    race_dst_ack = 1'b0;

    // Done side: one transfer leaves the acknowledge toggle at one, and a
    // second one that is never acknowledged meets a destination reset whose
    // peer reset lags.
    @(negedge clk);
    race_dst_rst = 1'b0;
    for (int i = 0; i < 2; i++) begin
      while (race_src_busy)
        @(negedge ring_clk);
      race_done_acking = i == 0;
      race_done_start = 1'b1;
      @(negedge ring_clk);
      race_done_start = 1'b0;
      if (i == 0) begin
        while (!race_src_done)
          @(negedge ring_clk);
      end
    end
    repeat (20) @(negedge ring_clk);
    race_done_pulses = 0;
    race_abort_pulses = 0;
    level = u_race_done.src_ack_sync;
    if (level !== 1'b1)
      fail("acknowledge toggle not at one before the race");
    @(negedge clk);
    race_dst_rst = 1'b1;
    while (u_race_done.src_ack_sync === level)
      @(negedge ring_clk);
    @(negedge ring_clk);
    race_src_peer_rst = 1'b1;
    repeat (6) @(negedge ring_clk);
    if (race_done_pulses != 0)
      fail("a destination reset was taken for an acknowledge");
    if (race_abort_pulses != 1)
      fail("a transfer cut by a destination reset did not end in an abort");
    @(negedge clk);
    race_dst_rst = 1'b0;
    repeat (4) @(negedge ring_clk);
    race_src_peer_rst = 1'b0;
    repeat (4) @(negedge ring_clk);
  endtask

  // TESTS
  task automatic test_defaults();
    control_t value;
    settle_control(value);
    if (value != defaults)
      fail("defaults not sent after the first reset");
    read_reg(8'h00, {24'h445041, 8'(LANES)});
    read_reg(8'h01, 32'd0);
    read_reg(8'h02, 32'd32735);
    read_reg(8'h03, 32'd0);
    read_reg(8'h04, 32'd0);
    read_reg(8'h05, 32'd1);
    read_reg(8'h07, 32'd0);
    read_reg(8'h08, 32'd0);
  endtask

  task automatic set_status(input logic [6:0] flags, input logic [31:0] updates,
                            input logic [31:0] applied);
    @(negedge clk);
    {stat_pending, stat_init_busy, stat_ceiling, stat_silent, stat_running} = flags;
    stat_updates = updates;
    stat_applied = applied;
    repeat (20) @(posedge ring_clk);
  endtask

  task automatic test_status();
    set_status(7'b010_1101, 32'hDEAD_0001, 32'h0000_BEEF);
    read_reg(8'h06, 32'b0101_1010);
    read_reg(8'h07, 32'hDEAD_0001);
    read_reg(8'h08, 32'h0000_BEEF);
    set_status(7'b100_1101, 32'hDEAD_0001, 32'h0000_BEEF);
    read_reg(8'h06, 32'b1001_1010);
    set_status(7'b000_1101, 32'hDEAD_0001, 32'h0000_BEEF);
    read_reg(8'h06, 32'b0001_1010);
  endtask

  task automatic test_writes();
    regs = defaults;
    write_reg(8'h01, 32'h0000_0003, 32'd1);
    regs.run = 1'b1;
    regs.init = 1'b1;
    expect_control(regs);
    read_reg(8'h01, 32'd1);
    regs.init = 1'b0;

    write_reg(8'h04, 32'hFFFF_0548, 32'd1352);
    regs.throttle = 16'd1352;
    expect_control(regs);

    write_reg(8'h03, 32'hFFFF_FFFD, 32'd5);
    regs.set = 3'd5;
    expect_control(regs);

    write_reg(8'h05, 32'h0001_2345, 32'h2345);
    regs.floor = 16'h2345;
    expect_control(regs);
    read_reg(8'h04, 32'd1352);
    read_reg(8'h03, 32'd5);
    read_reg(8'h05, 32'h2345);

    // A write that reads back RUN only
    write_reg(8'h01, 32'hFFFF_FFFE, 32'd0);
    regs.run = 1'b0;
    regs.init = 1'b1;
    expect_control(regs);
    regs.init = 1'b0;
    write_reg(8'h01, 32'h0000_0001, 32'd1);
    regs.run = 1'b1;
    expect_control(regs);
  endtask

  task automatic test_lambda();
    logic [15:0] cases[7] = '{16'd0, 16'hFFFF, 16'd32500, 16'd32112, 16'd32769, 16'd32113, 16'd32768};
    foreach (cases[i]) begin
      write_reg(8'h02, {16'hA5A5, cases[i]}, {16'd0, clip(cases[i])});
      regs = with_lambda(regs, clip(cases[i]));
      expect_control(regs);
    end
    read_reg(8'h02, 32'd32768);
    repeat (100) @(posedge ring_clk);
    control_log.delete();
    max_gap = 0;
    write_reg(8'h02, 32'd32700, 32'd32700);
    read_reg(8'h06, 32'b1001_1010);
    max_gap = 3;
    regs = with_lambda(regs, 16'd32700);
    expect_control(regs);
    repeat (100) @(posedge ring_clk);
    read_reg(8'h06, 32'b0001_1010);
    for (int i = 0; i < 12; i++) begin
      logic [15:0] lambda = 16'($urandom_range(32000, 32900));
      write_reg(8'h02, {16'd0, lambda}, {16'd0, clip(lambda)});
      regs = with_lambda(regs, clip(lambda));
      expect_control(regs);
    end
    // Two writes inside one division
    send_frame(8'd0, 8'd1, 8'h02, 32'd32200);
    send_frame(8'd0, 8'd1, 8'h02, 32'd32600);
    expect_frame(8'd0, 8'd2, 8'h02, 32'd32200);
    expect_frame(8'd0, 8'd2, 8'h02, 32'd32600);
    begin
      control_t value;
      settle_control(value);
      regs = with_lambda(regs, 16'd32600);
      if (value != regs)
        fail("last control word after two LAMBDA writes is not the second");
    end
  endtask

  task automatic test_refused();
    access(8'd1, 8'h06, 32'h0000_00FF, 8'd3, 32'd0);
    access(8'd1, 8'h00, 32'h1234_5678, 8'd3, 32'd0);
    access(8'd1, 8'h07, 32'h1234_5678, 8'd3, 32'd0);
    access(8'd1, 8'h08, 32'h1234_5678, 8'd3, 32'd0);
    access(8'd1, 8'h09, 32'h1234_5678, 8'd3, 32'd0);
    access(8'd1, 8'h7F, 32'h1234_5678, 8'd3, 32'd0);
    access(8'd0, 8'h09, 32'd0, 8'd3, 32'd0);
    access(8'd0, 8'h40, 32'd0, 8'd3, 32'd0);
    access(8'd0, 8'h80, 32'd0, 8'd3, 32'd0);
    access(8'd0, 8'hFF, 32'd0, 8'd3, 32'd0);
    repeat (50) @(posedge ring_clk);
    if (control_log.size() != 0)
      fail("a refused access sent control values");
    read_reg(8'h06, 32'b0001_1010);
  endtask

  task automatic test_pass();
    send_frame(8'd2, 8'd0, 8'h01, 32'h0102_0304);
    expect_frame(8'd1, 8'd0, 8'h01, 32'h0102_0304);
    send_frame(8'd1, 8'd1, 8'h01, 32'h0000_0000);
    expect_frame(8'd0, 8'd1, 8'h01, 32'h0000_0000);
    send_frame(8'd255, 8'd1, 8'h85, 32'hFFFF_FFFF);
    expect_frame(8'd254, 8'd1, 8'h85, 32'hFFFF_FFFF);
    expect_quiet(50);
    if (control_log.size() != 0 || store_log.size() != 0)
      fail("a request for another node acted here");
    read_reg(8'h01, {31'd0, regs.run});

    // Responses pass unchanged
    send_frame(8'd0, 8'd2, 8'h02, 32'h0000_7FDF);
    expect_frame(8'd0, 8'd2, 8'h02, 32'h0000_7FDF);
    send_frame(8'd3, 8'd3, 8'h81, 32'd0);
    expect_frame(8'd3, 8'd3, 8'h81, 32'd0);
    send_frame(8'd0, 8'd7, 8'h01, 32'h1111_2222);
    expect_frame(8'd0, 8'd7, 8'h01, 32'h1111_2222);
    expect_quiet(50);

    // A passed frame right behind a request for this node
    for (int round = 0; round < 8; round++) begin
      frame_t frame;
      int seen_own = 0;
      int seen_response = 0;
      int seen_request = 0;
      int last_pass = 0;
      max_gap = round % 2;
      send_frame(8'd0, 8'd0, 8'h04, 32'd0);
      send_frame(8'd0, 8'd2, 8'h33, 32'hCAFE_F00D);
      send_frame(8'd4, 8'd0, 8'h01, 32'h0BAD_BEEF);
      max_gap = 3;
      for (int i = 1; i <= 3; i++) begin
        wait_frame(frame);
        if (same_frame(frame, 8'd0, 8'd2, 8'h04, {16'd0, regs.throttle}))
          seen_own++;
        else if (same_frame(frame, 8'd0, 8'd2, 8'h33, 32'hCAFE_F00D))
          seen_response = i;
        else if (same_frame(frame, 8'd3, 8'd0, 8'h01, 32'h0BAD_BEEF))
          seen_request = i;
        else
          fail($sformatf("unexpected frame %02x %02x %02x %08x in a burst",
                         frame.hop, frame.kind, frame.addr, frame.data));
      end
      if (seen_own != 1 || seen_response == 0 || seen_request == 0)
        fail("a frame of the burst is missing");
      else if (seen_response > seen_request)
        fail("passed frames left out of order");
      expect_quiet(30);
    end
  endtask

  task automatic test_threshold();
    int logged = store_log.size();
    frame_t frame;
    store_delay = 3;
    access(8'd1, threshold_addr(1, 3, 5), 32'hABCD_EF12, 8'd2, 32'h0BCD_EF12);
    if (store_log.size() != logged + 1 || store_log[$].word !== {1'b1, 6'o35, 28'hBCD_EF12})
      fail("threshold write did not reach the store as sent");
    access(8'd1, threshold_addr(0, 7, 7), 32'h0FFF_FFFF, 8'd2, 32'h0FFF_FFFF);
    if (store_log[$].word !== {1'b0, 6'o77, 28'hFFF_FFFF})
      fail("second threshold write did not reach the store as sent");

    // A slow store: the answer waits for its acknowledge.
    store_delay = 1500;
    send_frame(8'd0, 8'd1, threshold_addr(0, 2, 1), 32'h0001_0000);
    wait_frame(frame, 600);
    if (frame.kind !== 8'd2 || frame.data !== 32'h0001_0000)
      fail("slow threshold write not answered as done");
    else if (store_log[$].at > frame.at)
      fail("threshold write answered before the store acknowledged it");
    store_delay = 3;
  endtask

  task automatic test_core_reset();
    int logged;

    // Threshold write while the core is in reset, then a register write.
    @(negedge clk);
    rst_n = 1'b0;
    repeat (10) @(posedge ring_clk);
    read_reg(8'h06, 32'h0000_0081);
    logged = store_log.size();
    access(8'd1, threshold_addr(1, 0, 0), 32'h0000_1234, 8'd3, 32'd0);
    write_reg(8'h04, 32'd338, 32'd338);
    regs.throttle = 16'd338;
    repeat (20) @(posedge ring_clk);
    if (control_log.size() != 0)
      fail("control word sent while the core is in reset");
    @(negedge clk);
    rst_n = 1'b1;
    expect_control(regs);
    repeat (50) @(posedge ring_clk);
    if (control_log.size() != 0)
      fail("more than one control word after a core reset");
    if (store_log.size() != logged)
      fail("refused threshold write reached the store");
    read_reg(8'h04, 32'd338);

    // Core reset in the middle of a threshold write
    store_delay = 100_000;
    send_frame(8'd0, 8'd1, threshold_addr(0, 1, 2), 32'h0000_4321);
    while (!thr_wr_valid)
      @(posedge clk);
    repeat (200) @(posedge clk);
    core_reset(80);
    expect_frame(8'd0, 8'd3, threshold_addr(0, 1, 2), 32'd0);
    expect_control(regs);
    store_delay = 3;
    if (store_log.size() != logged)
      fail("threshold write cut by a core reset reached the store");

    // Core reset alone
    repeat (20) @(posedge ring_clk);
    control_log.delete();
    core_reset(64);
    expect_control(regs);
    repeat (30) @(posedge ring_clk);
    if (control_log.size() != 0)
      fail("more than one control word after a core reset");
    read_reg(8'h01, {31'd0, regs.run});
    read_reg(8'h02, {16'd0, regs.lambda});
    read_reg(8'h03, {29'd0, regs.set});
    read_reg(8'h05, {16'd0, regs.floor});
  endtask

  task automatic test_ring_reset();
    control_t kept;
    kept = control_last;
    control_log.delete();

    // Bytes sent in reset are ignored.
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (3) @(posedge ring_clk);
    send_frame(8'd0, 8'd1, 8'h01, 32'd1);
    repeat (5) @(posedge ring_clk);
    if (ctl_valid || control_log.size() != 0)
      fail("control word during a ring reset");
    if ({ctl_run, ctl_lambda, ctl_throttle} !== {kept.run, kept.lambda, kept.throttle})
      fail("core lost its control values in a ring reset");
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    expect_control(defaults);
    regs = defaults;
    expect_quiet(20);
    read_reg(8'h01, 32'd0);
    read_reg(8'h02, 32'd32735);
    read_reg(8'h04, 32'd0);
    read_reg(8'h05, 32'd1);

    // A back-to-back frame across the end of the reset is dropped.
    max_gap = 0;
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (10) @(posedge ring_clk);
    fork
      begin
        send_frame(8'd0, 8'd1, 8'h04, 32'd99);
        send_frame(8'd0, 8'd1, 8'h05, 32'd77);
      end
      begin
        repeat (2) @(negedge ring_clk);
        ring_rst_n = 1'b1;
      end
    join
    max_gap = 3;
    expect_frame(8'd0, 8'd2, 8'h05, 32'd77);
    expect_quiet(40);
    read_reg(8'h04, 32'd0);
    read_reg(8'h05, 32'd77);
    regs.floor = 16'd77;
    begin
      control_t value;
      settle_control(value);
      if (value != regs)
        fail("control values after the ring reset are wrong");
    end
  endtask

  // Resets at random points while threshold and register writes run. Every
  // request is answered once. Done means written, and a refused write is
  // only found in the store when the reset crossed its acknowledge.
  task automatic test_reset_stress(input int rounds);
    int refused = 0;
    int done = 0;
    for (int round = 0; round < rounds; round++) begin
      int logged = store_log.size();
      logic [7:0] addr = threshold_addr($urandom_range(0, 1), $urandom_range(0, 7), $urandom_range(0, 7));
      logic [31:0] data = $urandom();
      int reset_at = $urandom_range(0, 600);
      realtime reset_time;
      frame_t frame;
      store_delay = $urandom_range(0, 300);
      control_log.delete();
      fork
        begin
          send_frame(8'd0, 8'd1, addr, data);
          wait_frame(frame, 2000);
        end
        begin
          repeat (reset_at) @(posedge clk);
          reset_time = $realtime;
          core_reset($urandom_range(64, 200));
        end
      join
      if (frame.addr !== addr) begin
        fail("threshold response for the wrong address");
      end else if (frame.kind == 8'd2) begin
        done++;
        if (frame.data !== {4'd0, data[27:0]})
          fail("threshold done with the wrong data");
        if (store_log.size() != logged + 1 || store_log[$].word !== {addr[6:0], data[27:0]})
          fail("threshold done but not written as sent");
      end else if (frame.kind == 8'd3) begin
        refused++;
        if (frame.data !== 32'd0)
          fail("refused threshold write with data");
        if (store_log.size() > logged + 1)
          fail("threshold write logged twice");
        else if (store_log.size() == logged + 1 && store_log[$].at < reset_time - 100.0)
          fail("threshold write refused long after the store wrote it");
      end else begin
        fail("threshold write answered with an unknown kind");
      end
      repeat (60) @(posedge ring_clk);
      if (round % 4 == 0) begin
        logic [15:0] lambda = 16'($urandom_range(32113, 32768));
        write_reg(8'h02, {16'd0, lambda}, {16'd0, lambda});
        regs = with_lambda(regs, lambda);
      end
      begin
        control_t value;
        settle_control(value);
        if (value != regs)
          fail("control values after a reset round are wrong");
      end
    end
    store_delay = 3;
    $display("reset rounds: %0d done, %0d refused", done, refused);
  endtask

  // Ring resets at random points against the control and status channels,
  // with core resets of their own. The host sends nothing during a reset.
  task automatic test_ring_reset_stress(input int rounds);
    for (int round = 0; round < rounds; round++) begin
      int logged = store_log.size();
      logic [31:0] updates = $urandom();
      logic [31:0] applied = $urandom();
      logic [15:0] lambda = 16'($urandom_range(32113, 32768));
      set_status(7'b000_0001, updates, applied);
      write_reg(8'h02, {16'd0, lambda}, {16'd0, lambda});
      fork
        begin
          repeat ($urandom_range(0, 40)) @(negedge ring_clk);
          ring_rst_n = 1'b0;
          repeat ($urandom_range(8, 20)) @(negedge ring_clk);
          ring_rst_n = 1'b1;
        end
        begin
          repeat ($urandom_range(0, 800)) @(posedge clk);
          core_reset($urandom_range(64, 150));
        end
      join
      repeat (100) @(posedge ring_clk);
      control_log.delete();
      if (control_last != defaults)
        fail("control values after a ring reset round are not the defaults");
      if (store_log.size() != logged)
        fail("threshold store written during a ring reset round");
      expect_quiet(1);
      read_reg(8'h07, updates);
      read_reg(8'h08, applied);
      read_reg(8'h02, 32'd32735);
    end
    regs = defaults;
  endtask

  // MAIN
  initial begin
    $timeformat(-9, 1, " ns", 12);
    defaults = '{1'b0, 1'b0, 16'd32735, inverse(16'd32735), 3'd0, 16'd0, 16'd1};
    repeat (70) @(negedge clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    wait (rst === 1'b0 && ring_rst === 1'b0);
    check_divider();
    $display("%t: check_reset_races", $realtime);
    check_reset_races();
    $display("%t: check_clock_gate", $realtime);
    check_clock_gate();
    $display("%t: test_defaults", $realtime);
    test_defaults();
    $display("%t: test_status", $realtime);
    test_status();
    $display("%t: test_writes", $realtime);
    test_writes();
    $display("%t: test_lambda", $realtime);
    test_lambda();
    $display("%t: test_refused", $realtime);
    test_refused();
    $display("%t: test_pass", $realtime);
    test_pass();
    $display("%t: test_threshold", $realtime);
    test_threshold();
    $display("%t: test_core_reset", $realtime);
    test_core_reset();
    $display("%t: test_ring_reset", $realtime);
    test_ring_reset();
    $display("%t: test_reset_stress", $realtime);
    test_reset_stress(40);
    $display("%t: test_ring_reset_stress", $realtime);
    test_ring_reset_stress(12);
    if (errors == 0)
      $display("RING UNIT PASS");
    else
      $fatal(1, "RING UNIT FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #(WATCHDOG_NS);
    $fatal(1, "RING UNIT FAIL: watchdog at %t", $realtime);
  end

endmodule
