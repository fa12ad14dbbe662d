`timescale 1ns/1ps

module dpd_adapter_tb;

  // REGISTER MAP
  localparam logic [7:0] ADDR_ID       = 8'h00;
  localparam logic [7:0] ADDR_CTRL     = 8'h01;
  localparam logic [7:0] ADDR_LAMBDA   = 8'h02;
  localparam logic [7:0] ADDR_SET      = 8'h03;
  localparam logic [7:0] ADDR_THROTTLE = 8'h04;
  localparam logic [7:0] ADDR_FLOOR    = 8'h05;
  localparam logic [7:0] ADDR_STATUS   = 8'h06;
  localparam logic [7:0] ADDR_UPDATES  = 8'h07;
  localparam logic [7:0] ADDR_APPLIED  = 8'h08;

  localparam logic [7:0] KIND_READ    = 8'd0;
  localparam logic [7:0] KIND_WRITE   = 8'd1;
  localparam logic [7:0] KIND_DONE    = 8'd2;
  localparam logic [7:0] KIND_REFUSED = 8'd3;

  localparam int STATUS_CORE_RESET = 0;
  localparam int STATUS_RUNNING    = 1;
  localparam int STATUS_SILENT0    = 2;
  localparam int STATUS_SILENT1    = 3;
  localparam int STATUS_CEILING0   = 4;
  localparam int STATUS_CEILING1   = 5;
  localparam int STATUS_INIT_BUSY  = 6;
  localparam int STATUS_PENDING    = 7;

  localparam logic [23:0] ID_BLOCK = 24'h445041;
  localparam logic [31:0] LAMBDA_DEFAULT = 32'd32735;
  localparam logic [31:0] LAMBDA_MIN = 32'd32113;
  localparam logic [31:0] LAMBDA_MAX = 32'd32768;
  localparam logic [31:0] FLOOR_DEFAULT = 32'd1;

  // SIZES AND LIMITS
  localparam int BEATS_PER_SET = 24;
  localparam int BEATS_PER_HALF = 128;
  localparam int UPDATES_PER_BLOCK = 508;
  localparam int CORE_RESET_CYCLES = 64;
  localparam int RING_RESET_CYCLES = 8;
  localparam int RING_TIMEOUT = 400;
  localparam int START_BUDGET = 6000;

  // A port is judged in reset only once its two-stage reset synchronizer and
  // the register behind it have acted on the asserted reset.
  localparam int RESET_SETTLE = 4;

  // Cycles from the end of a core reset to the first capture beat taken,
  // which covers the synchronizer and the registered capture ready.
  localparam int CAPTURE_WAKE = 8;

  localparam int MAX_BEATS = 4096;
  localparam int MAX_COEF_BEATS = 1 << 16;
  localparam int MAX_SETS = 1 << 14;
  localparam int MAX_REGS = 1024;

  localparam int COMPARE_NONE   = 0;
  localparam int COMPARE_ONE    = 1;
  localparam int COMPARE_SPLIT  = 2;
  localparam int COMPARE_EITHER = 3;

  typedef struct packed {
    logic [7:0]  hop;
    logic [7:0]  kind;
    logic [7:0]  addr;
    logic [31:0] data;
  } frame_t;

  // CLOCKS
  real clk_period_ns = 0.851;
  real clk_high_ns = 0.425;
  real clk_low_ns = 0.426;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  initial begin
    real value;
    int period_ps;
    if ($value$plusargs("period_ns=%f", value))
      clk_period_ns = value;
    period_ps = $rtoi(clk_period_ns * 1000.0 + 0.5);
    clk_high_ns = (period_ps / 2) / 1000.0;
    clk_low_ns = (period_ps - period_ps / 2) / 1000.0;
    forever begin
      #(clk_low_ns) clk = 1'b1;
      #(clk_high_ns) clk = 1'b0;
    end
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
  logic         coef_ready = 1'b0;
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

  // RUN STATE
  string test_name = "workload";
  bit checks_on = 1'b0;
  longint core_cycle = 0;
  longint core_release_cycle = 0;
  int core_reset_age = 0;
  real watchdog_us = 100.0;
  real watchdog_scale = 1.0;

  // Windows that checks outside the bench can wait on
  event quiet_begin;
  event quiet_end;
  event train_begin;
  event train_end;

  function automatic int unsigned next_random(input int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  task automatic fail(input string why);
    $display("BENCH FAIL %s at %0.3f ns, core cycle %0d: %s", test_name, $realtime, core_cycle, why);
    $error("%s", why);
    $finish(0);
  endtask

  `include "dpd_ring_host.svh"

  // VECTORS
  int compare_mode = COMPARE_NONE;
  string case_dir = "";
  string info [string];
  logic [127:0] cap0_mem [MAX_BEATS];
  logic [127:0] cap1_mem [MAX_BEATS];
  logic [71:0]  expect0_mem [MAX_COEF_BEATS];
  logic [71:0]  expect1_mem [MAX_COEF_BEATS];
  logic [39:0]  regs_mem [MAX_REGS];
  int cap_beats = 0;
  int regs_count = 0;
  int expect_sets [2] = '{0, 0};
  string expect_name [2] = '{"", ""};

  function automatic bit data_line(input string line);
    for (int i = 0; i < line.len(); i++) begin
      if (line[i] == " " || line[i] == "\t")
        continue;
      return (line[i] >= "0" && line[i] <= "9") || (line[i] >= "a" && line[i] <= "f")
          || (line[i] >= "A" && line[i] <= "F");
    end
    return 1'b0;
  endfunction

  function automatic int count_lines(input string path);
    int fd;
    int count;
    string line;
    fd = $fopen(path, "r");
    if (fd == 0)
      return -1;
    count = 0;
    while ($fgets(line, fd) != 0)
      if (data_line(line))
        count++;
    $fclose(fd);
    return count;
  endfunction

  function automatic string trim(input string text);
    int first;
    int last;
    first = 0;
    last = text.len() - 1;
    while (first <= last && (text[first] == " " || text[first] == "\t"))
      first++;
    while (last >= first && (text[last] == " " || text[last] == "\t" || text[last] == "\n" || text[last] == "\r"))
      last--;
    return first > last ? "" : text.substr(first, last);
  endfunction

  task automatic read_info(input string path);
    int fd;
    string line;
    string entry;
    info.delete();
    fd = $fopen(path, "r");
    if (fd == 0)
      fail({"cannot read ", path});
    while ($fgets(line, fd) != 0) begin
      entry = trim(line);
      for (int i = 1; i < entry.len(); i++)
        if (entry[i] == "=") begin
          info[trim(entry.substr(0, i - 1))] = trim(entry.substr(i + 1, entry.len() - 1));
          break;
        end
    end
    $fclose(fd);
  endtask

  function automatic bit info_has(input string key);
    return info.exists(key);
  endfunction

  task automatic info_int(input string key, output int value);
    if (!info.exists(key))
      fail({"info.txt of ", case_dir, " has no ", key});
    value = info[key].atoi();
  endtask

  task automatic load_case(input string name);
    string override;
    int count;
    compare_mode = COMPARE_NONE;
    case_dir = {"tests/cases/", name};
    if ($value$plusargs("cases=%s", override))
      case_dir = {override, "/", name};
    if ($value$plusargs("vectors=%s", override))
      case_dir = override;
    read_info({case_dir, "/info.txt"});

    cap_beats = count_lines({case_dir, "/cap0.hex"});
    count = count_lines({case_dir, "/cap1.hex"});
    if (cap_beats <= 0 || count != cap_beats)
      fail($sformatf("capture vectors of %s missing or unequal (%0d and %0d beats)", case_dir, cap_beats, count));
    if (cap_beats > MAX_BEATS)
      fail($sformatf("%0d capture beats exceed the bench's %0d", cap_beats, MAX_BEATS));
    $readmemh({case_dir, "/cap0.hex"}, cap0_mem, 0, cap_beats - 1);
    $readmemh({case_dir, "/cap1.hex"}, cap1_mem, 0, cap_beats - 1);

    regs_count = count_lines({case_dir, "/regs.hex"});
    if (regs_count < 0)
      fail({"missing ", case_dir, "/regs.hex"});
    if (regs_count > MAX_REGS)
      fail("too many register writes");
    if (regs_count > 0)
      $readmemh({case_dir, "/regs.hex"}, regs_mem, 0, regs_count - 1);
    expect_sets = '{0, 0};
    $display("case %s: %0d capture beats, %0d register writes", case_dir, cap_beats, regs_count);
  endtask

  task automatic load_expected(input int which, input string file);
    string path;
    int count;
    path = {case_dir, "/", file};
    count = count_lines(path);
    if (count <= 0 || count % BEATS_PER_SET != 0)
      fail($sformatf("%s missing or not whole coefficient sets (%0d lines)", path, count));
    if (count > MAX_COEF_BEATS)
      fail($sformatf("%s holds more beats than the bench's %0d", path, MAX_COEF_BEATS));
    if (which == 0)
      $readmemh(path, expect0_mem, 0, count - 1);
    else
      $readmemh(path, expect1_mem, 0, count - 1);
    expect_sets[which] = count / BEATS_PER_SET;
    expect_name[which] = file;
  endtask

  // Value of a register after the case's own writes, or its default.
  function automatic logic [31:0] case_register(input logic [7:0] addr);
    logic [31:0] value;
    value = addr == ADDR_LAMBDA ? LAMBDA_DEFAULT : addr == ADDR_FLOOR ? FLOOR_DEFAULT : 32'd0;
    for (int i = 0; i < regs_count; i++)
      if (regs_mem[i][39:32] == addr)
        value = register_value(addr, regs_mem[i][31:0]);
    return value;
  endfunction

  task automatic apply_registers();
    for (int i = 0; i < regs_count; i++)
      ring_write(regs_mem[i][39:32], regs_mem[i][31:0]);
  endtask

  // CAPTURE FEED
  bit feed_enable = 1'b0;
  int feed_valid_percent = 100;
  int feed_next = 0;
  int beats_taken = 0;
  longint first_take_cycle = -1;
  bit idle_watch = 1'b0;
  int read_stalls = 0;
  int switch_stalls = 0;
  int feed_cycle = 0;
  int first_stall = -1;
  int hold_beat [2] = '{-1, -1};
  int hold_until [2] = '{0, 0};
  bit idle_ready_seen = 1'b0;
  int unsigned feed_random = 32'h9e37_79b9;

  task automatic feed_present(input int index);
    cap0_tvalid <= 1'b1;
    cap1_tvalid <= 1'b1;
    cap0_tdata <= cap0_mem[index];
    cap1_tdata <= cap1_mem[index];
  endtask

  task automatic feed_idle();
    feed_random = next_random(feed_random);
    cap0_tvalid <= 1'b0;
    cap1_tvalid <= 1'b0;
    cap0_tdata <= {4{feed_random}};
    cap1_tdata <= {4{~feed_random}};
  endtask

  always @(posedge clk) begin
    bit taken0;
    bit taken1;
    taken0 = cap0_tvalid && cap0_tready;
    taken1 = cap1_tvalid && cap1_tready;

    if (checks_on) begin
      if (taken0 != taken1)
        fail("a capture beat transferred on one port alone");
      if (cap0_tready !== cap1_tready)
        fail("the two capture ports show different readies");
    end

    if (idle_watch && rst_n && cap0_tvalid && cap1_tvalid) begin
      if (beats_taken >= 2 * BEATS_PER_HALF && cap0_tready)
        fail("capture ready high with both halves full");
      if (beats_taken < 2 * BEATS_PER_HALF && idle_ready_seen && !cap0_tready)
        fail($sformatf("capture ready fell after %0d beats while stopped", beats_taken));
      if (cap0_tready)
        idle_ready_seen = 1'b1;
    end

    // Before both halves are full, a ready low against a waiting beat can only
    // come from a basis read of the capture SRAMs.
    if (rst_n && first_take_cycle >= 0 && cap0_tvalid && !cap0_tready && beats_taken < 2 * BEATS_PER_HALF) begin
      read_stalls++;
      if (beats_taken == BEATS_PER_HALF)
        switch_stalls++;
      if (first_stall < 0)
        first_stall = feed_cycle;
    end

    if (!rst_n) begin
      // The capture mux restarts with the core, so beat 0 waits on the ports through the reset.
      feed_next = 0;
      beats_taken = 0;
      first_take_cycle = -1;
      feed_cycle = 0;
      first_stall = -1;
      if (feed_enable && cap_beats > 0)
        feed_present(0);
      else
        feed_idle();
    end else begin
      feed_cycle++;
      if (taken0 && taken1) begin
        if (first_take_cycle < 0)
          first_take_cycle = core_cycle;
        feed_next++;
        beats_taken++;
      end
      if (cap0_tvalid && !(taken0 && taken1)) begin
        // tdata and tvalid hold until the beat is taken
      end else begin
        feed_random = next_random(feed_random);
        if (feed_enable && feed_next < cap_beats && feed_random % 100 < feed_valid_percent
            && !(feed_next == hold_beat[0] && feed_cycle < hold_until[0])
            && !(feed_next == hold_beat[1] && feed_cycle < hold_until[1]))
          feed_present(feed_next);
        else
          feed_idle();
      end
    end
  end

  // COEFFICIENT READY
  int coef_ready_percent = 100;
  int coef_stall_permille = 0;
  int coef_stall_left = 0;
  int unsigned coef_random = 32'h7f4a_7c15;

  always @(posedge clk) begin
    coef_random = next_random(coef_random);
    if (coef_stall_left > 0) begin
      coef_stall_left--;
      coef_ready <= 1'b0;
    end else if (coef_random % 1000 < coef_stall_permille) begin
      coef_stall_left = 50 + (coef_random >> 12) % 700;
      coef_ready <= 1'b0;
    end else begin
      coef_ready <= (coef_random >> 20) % 100 < coef_ready_percent;
    end
  end

  // COEFFICIENT MONITOR
  int split_start = 0;
  int set_count = 0;
  int beat_index = 0;
  int previous_band = -1;
  bit previous_held = 1'b0;
  logic current_band = 1'b0;
  logic current_held = 1'b0;
  bit ready_low_seen = 1'b0;
  bit hold_pending = 1'b0;
  logic [71:0] hold_data = '0;
  bit coef_forbidden = 1'b0;
  bit alive [2] = '{1'b1, 1'b1};
  string first_miss [2] = '{"", ""};
  longint set_start [MAX_SETS];
  bit set_stalled [MAX_SETS];
  bit set_band [MAX_SETS];
  bit set_held [MAX_SETS];

  function automatic string beat_text(input logic [71:0] beat);
    return $sformatf("%h (t %0d last %0d band %0d held %0d re %h im %h)", beat, beat[68:64], beat[69],
                     beat[70], beat[71], beat[31:0], beat[63:32]);
  endfunction

  function automatic string miss_text(input int which, input int set, input int index,
                                      input logic [71:0] got, input logic [71:0] want);
    return $sformatf("set %0d beat %0d differs from %s: got %s, expected %s", set, index,
                     expect_name[which], beat_text(got), beat_text(want));
  endfunction

  task automatic compare_beat(input logic [71:0] beat);
    int offset;
    logic [71:0] want;
    offset = set_count * BEATS_PER_SET + beat_index;
    case (compare_mode)
      COMPARE_ONE: begin
        if (set_count < expect_sets[0] && beat !== expect0_mem[offset])
          fail(miss_text(0, set_count, beat_index, beat, expect0_mem[offset]));
      end
      COMPARE_SPLIT: begin
        if (set_count < expect_sets[0]) begin
          if (beat !== expect0_mem[offset])
            fail(miss_text(0, set_count, beat_index, beat, expect0_mem[offset]));
        end else if (set_count >= split_start && set_count - split_start < expect_sets[1]) begin
          want = expect1_mem[offset - split_start * BEATS_PER_SET];
          if (beat !== want)
            fail(miss_text(1, set_count, beat_index, beat, want));
        end
      end
      COMPARE_EITHER: begin
        if (alive[0] && set_count < expect_sets[0] && beat !== expect0_mem[offset]) begin
          alive[0] = 1'b0;
          first_miss[0] = miss_text(0, set_count, beat_index, beat, expect0_mem[offset]);
        end
        if (alive[1] && set_count < expect_sets[1] && beat !== expect1_mem[offset]) begin
          alive[1] = 1'b0;
          first_miss[1] = miss_text(1, set_count, beat_index, beat, expect1_mem[offset]);
        end
        if (!alive[0] && !alive[1])
          fail({"the stream matches neither landing: ", first_miss[0], "; ", first_miss[1]});
      end
      default: ;
    endcase
  endtask

  task automatic take_beat(input logic [71:0] beat);
    if (beat[68:64] != beat_index[4:0])
      fail($sformatf("beat %s where index %0d was due", beat_text(beat), beat_index));
    if (beat[69] != (beat_index == BEATS_PER_SET - 1))
      fail($sformatf("last flag wrong on beat %s", beat_text(beat)));

    if (beat_index == 0) begin
      if (set_count >= MAX_SETS)
        fail("too many coefficient sets for the bench's records");
      if (previous_band >= 0 && beat[70] == previous_band[0] && !previous_held && !beat[71])
        fail($sformatf("two sets of band %0d in a row while both bands are active", beat[70]));
      current_band = beat[70];
      current_held = beat[71];
      set_start[set_count] = core_cycle;
      set_stalled[set_count] = ready_low_seen;
      set_band[set_count] = beat[70];
      set_held[set_count] = beat[71];
      ready_low_seen = 1'b0;
    end else if (beat[70] != current_band || beat[71] != current_held) begin
      fail($sformatf("band or held flag changed inside a set at beat %s", beat_text(beat)));
    end

    compare_beat(beat);

    beat_index++;
    if (beat_index == BEATS_PER_SET) begin
      beat_index = 0;
      previous_band = current_band;
      previous_held = current_held;
      set_count++;
    end
  endtask

  always @(posedge clk) begin
    core_cycle++;
    if (!rst_n)
      core_reset_age++;
    else
      core_reset_age = 0;

    if (checks_on) begin
      if ($isunknown({cap0_tready, cap1_tready, coef_valid, coef_data, scan_out}))
        fail($sformatf("unknown value on a core output (tready %b %b, coef_valid %b, coef_data %h, scan_out %h) at set %0d beat %0d",
                       cap0_tready, cap1_tready, coef_valid, coef_data, scan_out, set_count, beat_index));
      if (core_reset_age >= RESET_SETTLE && (cap0_tready || cap1_tready))
        fail("capture ready high during the core reset");
      if (core_reset_age >= RESET_SETTLE && coef_valid)
        fail("coef_valid high during the core reset");
    end

    if (!rst_n) begin
      // A set cut by the reset is dropped, and counting starts again.
      set_count = 0;
      beat_index = 0;
      previous_band = -1;
      hold_pending = 1'b0;
      ready_low_seen = 1'b0;
      alive = '{1'b1, 1'b1};
    end else if (checks_on) begin
      if (hold_pending && !coef_valid)
        fail("coef_valid fell before coef_ready took the beat");
      if (hold_pending && coef_data !== hold_data)
        fail($sformatf("coef_data changed from %h to %h while waiting for coef_ready", hold_data, coef_data));
      if (coef_valid && coef_forbidden)
        fail($sformatf("coefficient beat %s while no update may run", beat_text(coef_data)));
      if (coef_valid && coef_ready)
        take_beat(coef_data);
      if (!coef_ready)
        ready_low_seen = 1'b1;
      hold_pending = coef_valid && !coef_ready;
      hold_data = coef_data;
    end
  end

  // COMMON STEPS
  int lanes = 0;
  int update_budget = 1400;

  task automatic power_on();
    shadow_defaults();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (10) @(ring_sampled);
    @(posedge clk);
    rst_n <= 1'b1;
    @(ring_sampled);
    ring_rst_n <= 1'b1;
    checks_on = 1'b1;
    repeat (RESET_SETTLE) @(ring_sampled);
  endtask

  // rst_n is low for exactly the given number of core cycles.
  task automatic core_reset(input int cycles);
    @(posedge clk);
    rst_n <= 1'b0;
    repeat (cycles) @(posedge clk);
    rst_n <= 1'b1;
    core_release_cycle = core_cycle;
  endtask

  task automatic ring_reset(input int cycles);
    @(ring_sampled);
    ring_rst_n <= 1'b0;
    repeat (cycles) @(ring_sampled);
    ring_rst_n <= 1'b1;
    shadow_defaults();
  endtask

  task automatic read_lanes();
    logic [31:0] id;
    ring_read(ADDR_ID, id);
    if (id[31:8] != ID_BLOCK || id[7:0] < 1 || id[7:0] > 6)
      fail($sformatf("ID reads %08h", id));
    lanes = id[7:0];
    update_budget = 4 * (1224 / lanes + 32);
    watchdog_scale = (1224.0 / lanes + 32.0) / (1224.0 / 4 + 32.0);
    if (watchdog_scale < 1.0)
      watchdog_scale = 1.0;
  endtask

  task automatic wait_sets(input int count, input int budget = 0);
    longint limit;
    if (budget == 0)
      budget = update_budget;
    limit = core_cycle + START_BUDGET + longint'(count - set_count) * budget;
    while (set_count < count) begin
      @(posedge clk);
      if (core_cycle > limit)
        fail($sformatf("%0d of %0d coefficient sets by the time-out", set_count, count));
    end
  endtask

  // Waits until a coefficient set is in progress on the port.
  task automatic wait_mid_set(input int after_sets);
    longint limit;
    wait_sets(after_sets + 1);
    limit = core_cycle + 2 * update_budget;
    while (!(coef_valid && beat_index >= 6 && beat_index < 18)) begin
      @(posedge clk);
      if (core_cycle > limit)
        fail("no coefficient set in progress by the time-out");
    end
  endtask

  task automatic start_compare(input int mode);
    compare_mode = mode;
    alive = '{1'b1, 1'b1};
  endtask

  task automatic check_updates_register(input string what);
    logic [31:0] updates;
    int earlier;
    earlier = set_count;
    ring_read(ADDR_UPDATES, updates);
    if (updates + 1 < earlier || updates > set_count + 3)
      fail($sformatf("UPDATES reads %0d %s, with %0d to %0d sets seen", updates, what, earlier, set_count));
  endtask

  task automatic check_running();
    logic [31:0] status;
    read_status(status);
    if (status[STATUS_CORE_RESET] || !status[STATUS_RUNNING])
      fail($sformatf("STATUS %08h while training", status));
    check_updates_register("while training");
  endtask

  // Stops training and checks that UPDATES counts every set that left.
  task automatic stop_and_count(input int quiet = 0);
    logic [31:0] status;
    logic [31:0] updates;
    int seen;
    if (quiet == 0)
      quiet = update_budget;
    ring_write(ADDR_CTRL, 32'd0);
    for (int round = 0; ; round++) begin
      seen = set_count;
      repeat (quiet) @(posedge clk);
      if (set_count == seen && beat_index == 0)
        break;
      if (round == 8)
        fail("coefficient sets keep coming after RUN = 0");
    end
    read_status(status);
    if (status[STATUS_RUNNING])
      fail($sformatf("STATUS %08h shows running after RUN = 0", status));
    ring_read(ADDR_UPDATES, updates);
    if (updates != set_count)
      fail($sformatf("UPDATES reads %0d after %0d coefficient sets", updates, set_count));
  endtask

  function automatic longint interval(input int set);
    return set_start[set] - set_start[set - 1];
  endfunction

  // HALF SWITCH ON A BASIS READ
  // The last beat of half 0 waits until a fixed cycle after the core reset,
  // so training starts at a known time. A first episode at full rate finds
  // the cycle of the first basis read, and later episodes hold the first beat
  // of half 1 back to meet that read.
  localparam int SWITCH_START = 2000;

  task automatic find_first_read(output int read_cycle);
    feed_valid_percent = 100;
    hold_beat = '{BEATS_PER_HALF - 1, -1};
    hold_until = '{SWITCH_START, 0};
    core_reset(CORE_RESET_CYCLES);
    while (first_stall < 0) begin
      @(posedge clk);
      if (feed_cycle > SWITCH_START + START_BUDGET)
        fail("no basis read met a waiting capture beat");
    end
    read_cycle = first_stall;
  endtask

  task automatic meet_first_read(input int read_cycle, input int shift);
    hold_beat = '{BEATS_PER_HALF - 1, BEATS_PER_HALF};
    hold_until = '{SWITCH_START, read_cycle + shift};
    core_reset(CORE_RESET_CYCLES);
  endtask

  // TESTS
  task automatic test_workload(input bit quarter);
    longint train_from_ns;
    int updates;
    int needed;
    longint longest;
    longint shortest;
    int throttle;
    load_case("workload");
    load_expected(0, "coef.hex");
    if (!$value$plusargs("updates=%d", updates))
      updates = quarter ? 12 : expect_sets[0];
    if (updates > expect_sets[0])
      fail($sformatf("%0d updates asked, coef.hex holds %0d", updates, expect_sets[0]));
    if (!quarter && updates < 40)
      fail($sformatf("the workload needs 40 updates or more, coef.hex holds %0d", updates));
    needed = BEATS_PER_HALF * ((updates + UPDATES_PER_BLOCK - 1) / UPDATES_PER_BLOCK);
    if (needed > cap_beats)
      fail("capture vectors too short for the updates asked");

    feed_enable = 1'b1;
    power_on();
    read_lanes();
    if (!quarter)
      $display("FIGURE lanes %0d", lanes);
    apply_registers();
    // Quarter rate is four times the bound on the interval, 1224 / L + 32.
    throttle = 4 * (1224 / lanes + 32);
    if (quarter) begin
      ring_write(ADDR_THROTTLE, throttle);
      update_budget = 3 * throttle;
    end
    start_compare(COMPARE_ONE);
    ring_write(ADDR_CTRL, 32'd1);
    train_from_ns = $realtime;

    wait_sets(updates / 2);
    check_running();
    -> train_begin;
    wait_sets(updates);
    -> train_end;
    // The quarter-rate run names its window apart, so that no figure comes
    // from two runs.
    $display("FIGURE %strain_from_ns %0d", quarter ? "quarter_" : "", train_from_ns);
    $display("FIGURE %strain_to_ns %0d", quarter ? "quarter_" : "", longint'($realtime));

    longest = 0;
    shortest = 1 << 30;
    for (int set = 1; set < updates; set++)
      if (!set_stalled[set]) begin
        if (interval(set) > longest)
          longest = interval(set);
        if (interval(set) < shortest)
          shortest = interval(set);
      end
    if (quarter) begin
      $display("FIGURE quarter_cycles %0d", shortest);
      if (shortest < throttle)
        fail($sformatf("sets %0d cycles apart with THROTTLE = %0d", shortest, throttle));
    end else begin
      $display("FIGURE update_cycles %0d", longest);
    end
    $display("%0d sets matched %s, intervals %0d to %0d cycles", updates, expect_name[0], shortest, longest);

    stop_and_count();
    if (beats_taken < needed)
      fail($sformatf("%0d capture beats taken, %0d needed", beats_taken, needed));
    if (beats_taken > BEATS_PER_HALF * (set_count / UPDATES_PER_BLOCK + 2))
      fail($sformatf("%0d capture beats taken, more than the free halves hold", beats_taken));
  endtask

  task automatic test_idle();
    logic [31:0] data;
    logic [31:0] status;
    load_case("workload");
    feed_enable = 1'b1;
    coef_forbidden = 1'b1;
    idle_watch = 1'b1;
    power_on();
    read_lanes();
    apply_registers();
    check_control_registers();
    for (int i = 0; i < 3; i++) begin
      read_status(status);
      if (status[STATUS_CORE_RESET] || status[STATUS_RUNNING] || status[STATUS_INIT_BUSY])
        fail($sformatf("STATUS %08h while stopped", status));
    end

    // An INIT command while stopped runs the init walk and no update.
    ring_write(ADDR_CTRL, 32'd2);
    check_register(ADDR_CTRL);
    for (int i = 0; ; i++) begin
      read_status(status);
      if (!status[STATUS_INIT_BUSY])
        break;
      if (i == 20)
        fail($sformatf("STATUS %08h still shows the init walk", status));
    end
    ring_read(ADDR_UPDATES, data);
    if (data != 0)
      fail($sformatf("UPDATES reads %0d while stopped", data));
    while (beats_taken < 2 * BEATS_PER_HALF) begin
      @(posedge clk);
      if (core_cycle > core_release_cycle + START_BUDGET * 4)
        fail($sformatf("only %0d capture beats taken while stopped", beats_taken));
    end
    -> quiet_begin;
    repeat (2000) @(posedge clk);
    -> quiet_end;
    if (beats_taken != 2 * BEATS_PER_HALF)
      fail($sformatf("%0d capture beats taken while stopped", beats_taken));
    ring_read(ADDR_ID, data);
    wait_core_out_of_reset("the stopped run");
    read_status(status);
    if (status[STATUS_INIT_BUSY] || status[STATUS_RUNNING])
      fail($sformatf("STATUS %08h at the end of the stopped run", status));
    $display("stopped: %0d beats taken, ready low since, no coefficient beat", beats_taken);
  endtask

  // The core reset lands about eight cycles into the next set, predicted from
  // the last interval. It starts at the edge that samples the last byte of a
  // STATUS read, because the status copy lags the core by a few ring cycles
  // and the reset is seen in the ring domain for only about seven.
  task automatic reset_core_with_status();
    longint target;
    frame_t request;
    frame_t response;
    int frame_cycles;
    wait_sets(3);
    frame_cycles = $rtoi(7 * 10.0 / clk_period_ns);
    target = set_start[set_count - 1] + interval(set_count - 1) + 8;
    while (core_cycle < target - frame_cycles)
      @(posedge clk);
    request = '{hop: 8'd0, kind: KIND_READ, addr: ADDR_STATUS, data: 32'd0};
    fork
      ring_send(request);
      begin
        @(ring_last_byte);
        @(ring_sampled);
        $display("core reset with coef_valid %b, %0d beats taken", coef_valid, beats_taken);
        core_reset(CORE_RESET_CYCLES);
      end
    join
    ring_wait(response, "STATUS read in the core reset");
    if (response.kind != KIND_DONE || !response.data[STATUS_CORE_RESET])
      fail($sformatf("STATUS read in the core reset answered %s", frame_text(response)));
  endtask

  task automatic test_reset_core();
    logic [31:0] data;
    load_case("workload");
    load_expected(0, "coef.hex");
    power_on();
    read_lanes();
    apply_registers();
    start_compare(COMPARE_ONE);
    ring_write(ADDR_CTRL, 32'd1);

    // A slow feed keeps half 1 filling while the first sets leave.
    feed_valid_percent = 4;
    feed_enable = 1'b1;

    reset_core_with_status();
    wait_sets(4);
    check_running();
    check_control_registers();

    wait_mid_set(2);
    $display("core reset with coef_valid %b, %0d beats taken", coef_valid, beats_taken);
    rst_n <= 1'b0;
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    rst_n <= 1'b1;
    core_release_cycle = core_cycle;
    ring_read(ADDR_LAMBDA, data);
    if (data != shadow[ADDR_LAMBDA])
      fail($sformatf("LAMBDA reads %08h right after the core reset", data));
    if (first_take_cycle < 0 || first_take_cycle > core_release_cycle + CAPTURE_WAKE)
      fail("the first capture beat after the core reset was not taken promptly");
    wait_sets(6);
    check_running();
    stop_and_count();
  endtask

  task automatic test_reset_ring();
    frame_t request;
    frame_t response;
    load_case("workload");
    load_expected(0, "coef.hex");
    feed_enable = 1'b1;
    power_on();
    read_lanes();
    apply_registers();
    start_compare(COMPARE_ONE);
    ring_write(ADDR_CTRL, 32'd1);
    wait_mid_set(3);

    // The ring reset cuts the response to an ID read after two of its bytes.
    request = '{hop: 8'd0, kind: KIND_READ, addr: ADDR_ID, data: 32'd0};
    ring_send(request);
    for (int waited = 0; rx_count < 2; waited++) begin
      @(ring_sampled);
      if (waited > RING_TIMEOUT)
        fail("no response to the ID read before the ring reset");
    end
    ring_rst_n <= 1'b0;
    repeat (RING_RESET_CYCLES) @(ring_sampled);
    ring_rst_n <= 1'b1;
    shadow_defaults();
    request = '{hop: 8'd0, kind: KIND_READ, addr: ADDR_LAMBDA, data: 32'd0};
    ring_send(request, 1'b1);
    ring_wait(response, "LAMBDA read in the first cycle after the ring reset");
    if (response.kind != KIND_DONE || response.data != LAMBDA_DEFAULT)
      fail($sformatf("LAMBDA read after the ring reset answered %s", frame_text(response)));
    check_control_registers();
    read_lanes();

    // The defaults hold RUN = 0, so training stops on the values it had.
    stop_and_count();
    wait_core_out_of_reset("the ring reset");
    $display("ring reset: training stopped after %0d matching sets", set_count);

    apply_registers();
    ring_write(ADDR_CTRL, 32'd1);
    wait_sets(set_count + 6);
    check_running();
    stop_and_count();
  endtask

  task automatic test_reset_both();
    load_case("workload");
    load_expected(0, "coef.hex");
    feed_enable = 1'b1;
    power_on();
    read_lanes();
    apply_registers();
    start_compare(COMPARE_ONE);
    ring_write(ADDR_CTRL, 32'd1);
    wait_mid_set(3);

    rst_n <= 1'b0;
    ring_rst_n <= 1'b0;
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        rst_n <= 1'b1;
      end
      begin
        repeat (RING_RESET_CYCLES) @(ring_sampled);
        ring_rst_n <= 1'b1;
      end
    join
    shadow_defaults();
    repeat (RESET_SETTLE) @(ring_sampled);
    check_control_registers();
    wait_core_out_of_reset("both resets");

    apply_registers();
    ring_write(ADDR_CTRL, 32'd1);
    wait_sets(6);
    check_running();
    stop_and_count();
  endtask

  task automatic test_reset_crossing();
    int ring_window;
    int core_window;
    int core_step;
    int points;
    logic [31:0] target;
    logic [31:0] other;
    logic [31:0] value;
    frame_t request;
    frame_t response;
    load_case("workload");
    load_expected(0, "coef.hex");
    power_on();
    read_lanes();
    apply_registers();
    target = shadow[ADDR_LAMBDA];
    other = target == LAMBDA_MAX ? LAMBDA_MIN : LAMBDA_MAX;
    if (!$value$plusargs("ring_window=%d", ring_window))
      ring_window = 45;
    if (!$value$plusargs("core_step=%d", core_step))
      core_step = 1;
    core_window = $rtoi(ring_window * 10.0 / clk_period_ns);

    // Ring reset in each ring cycle after a LAMBDA write
    for (int offset = 0; offset < ring_window; offset++) begin
      request = '{hop: 8'd0, kind: KIND_WRITE, addr: ADDR_LAMBDA, data: other};
      ring_send(request);
      repeat (offset) @(ring_sampled);
      if (rx_queue.size() != 0) begin
        response = rx_queue.pop_front();
        if (response.kind != KIND_DONE || response.data != other)
          fail($sformatf("LAMBDA write answered %s", frame_text(response)));
      end
      ring_reset(RING_RESET_CYCLES);
      repeat (RESET_SETTLE) @(ring_sampled);
      check_register(ADDR_LAMBDA);
      wait_core_settled($sformatf("a ring reset %0d ring cycles after a LAMBDA write", offset));
    end

    // Core reset in each core cycle after a LAMBDA write
    apply_registers();
    points = core_window / core_step + 1;
    if (points % 2 == 0)
      points++;
    for (int point = 0; point < points; point++) begin
      value = point % 2 == 0 ? other : target;
      if (point == points - 1)
        value = target;
      request = '{hop: 8'd0, kind: KIND_WRITE, addr: ADDR_LAMBDA, data: value};
      ring_send(request);
      repeat (point * core_step) @(posedge clk);
      core_reset(CORE_RESET_CYCLES);
      ring_wait(response, "LAMBDA write beside a core reset");
      if (response.kind != KIND_DONE || response.data != value)
        fail($sformatf("LAMBDA write beside a core reset answered %s", frame_text(response)));
      shadow[ADDR_LAMBDA] = value;
      wait_core_settled($sformatf("a core reset %0d core cycles after a LAMBDA write", point * core_step));
    end
    check_control_registers();
    $display("swept %0d ring resets and %0d core resets over a LAMBDA transfer", ring_window, points);

    start_compare(COMPARE_ONE);
    feed_enable = 1'b1;
    ring_write(ADDR_CTRL, 32'd1);
    wait_sets(6);
    stop_and_count();
  endtask

  task automatic test_ring();
    logic [31:0] data;
    logic [31:0] status;
    frame_t request;
    frame_t response;
    frame_t passed;
    frame_t second;
    logic [31:0] lambda_writes [] = '{32'd0, 32'd32112, 32'd32113, 32'd32114, 32'd32735, 32'd32767,
                                      32'd32768, 32'd32769, 32'd65535, 32'hFFFF_7FDF, 32'h0001_0000};
    logic [7:0] refused_reads [] = '{8'h09, 8'h3F, 8'h7F, 8'h80, 8'hC5, 8'hFF};
    logic [7:0] hops [] = '{8'd1, 8'd2, 8'd7, 8'd255};
    power_on();

    // Identification and defaults
    read_lanes();
    check_control_registers();
    read_status(status);
    if (status[STATUS_CORE_RESET] || status[STATUS_RUNNING])
      fail($sformatf("STATUS %08h after power-on", status));
    ring_read(ADDR_UPDATES, data);
    if (data != 0)
      fail($sformatf("UPDATES reads %0d after power-on", data));
    ring_read(ADDR_APPLIED, data);

    // Every writable register
    ring_write(ADDR_CTRL, 32'd3);
    check_register(ADDR_CTRL);
    ring_write(ADDR_CTRL, 32'hFFFF_FFFC);
    check_register(ADDR_CTRL);
    foreach (lambda_writes[i]) begin
      ring_write(ADDR_LAMBDA, lambda_writes[i]);
      check_register(ADDR_LAMBDA);
    end
    ring_write(ADDR_SET, 32'hFFFF_FFFF);
    check_register(ADDR_SET);
    ring_write(ADDR_SET, 32'd5);
    check_register(ADDR_SET);
    ring_write(ADDR_THROTTLE, 32'hFFFF_1234);
    check_register(ADDR_THROTTLE);
    ring_write(ADDR_FLOOR, 32'hABCD_0000);
    check_register(ADDR_FLOOR);
    ring_write(ADDR_FLOOR, 32'h0001_2345);
    check_register(ADDR_FLOOR);
    wait_core_out_of_reset("register writes");

    // Refused accesses
    foreach (refused_reads[i])
      ring_refused(KIND_READ, refused_reads[i], 32'd0);
    ring_refused(KIND_WRITE, ADDR_ID, 32'h1234_5678);
    ring_refused(KIND_WRITE, ADDR_STATUS, 32'hFFFF_FFFF);
    ring_refused(KIND_WRITE, ADDR_UPDATES, 32'd7);
    ring_refused(KIND_WRITE, ADDR_APPLIED, 32'd7);
    ring_refused(KIND_WRITE, 8'h09, 32'd1);
    ring_refused(KIND_WRITE, 8'h7F, 32'd1);
    read_lanes();
    check_control_registers();

    // Idle cycles inside frames
    ring_gap_max = 3;
    ring_write(ADDR_LAMBDA, 32'd32500);
    check_register(ADDR_LAMBDA);
    ring_write(ADDR_SET, 32'd2);
    check_control_registers();
    ring_refused(KIND_READ, 8'h81, 32'd0);

    // Frames for nodes further along pass with HOP less one
    foreach (hops[i])
      for (int kind = 0; kind < 2; kind++) begin
        request = '{hop: hops[i], kind: kind[7:0], addr: ADDR_CTRL, data: 32'h0000_0001};
        ring_send(request);
        ring_wait(passed, frame_text(request));
        request.hop--;
        if (passed != request)
          fail($sformatf("request passed as %s, expected %s", frame_text(passed), frame_text(request)));
        ring_expect_silence(30, "a passed request");
      end
    check_control_registers();

    // Responses pass unchanged
    for (int kind = 2; kind < 4; kind++)
      foreach (hops[i]) begin
        request = '{hop: i == 0 ? 8'd0 : hops[i], kind: kind[7:0], addr: 8'h85, data: 32'hC0DE_0000 + i};
        ring_send(request);
        ring_wait(passed, frame_text(request));
        if (passed != request)
          fail($sformatf("response passed as %s, expected it unchanged", frame_text(passed)));
        ring_expect_silence(30, "a passed response");
      end

    // Own response beside a passing frame
    ring_gap_max = 0;
    request = '{hop: 8'd0, kind: KIND_READ, addr: ADDR_SET, data: 32'd0};
    passed = '{hop: 8'd0, kind: KIND_DONE, addr: 8'h03, data: 32'hA5A5_0003};
    ring_send(request);
    ring_send(passed);
    ring_wait(response, "a read followed by a passing frame");
    ring_wait(second, "a read followed by a passing frame");
    if (response == passed)
      response = second;
    else if (second != passed)
      fail($sformatf("passing frame changed to %s beside the node's own response", frame_text(second)));
    if (response.kind != KIND_DONE || response.data != shadow[ADDR_SET])
      fail($sformatf("own response %s beside a passing frame", frame_text(response)));
    ring_expect_silence(30, "a read beside a passing frame");

    // Threshold writes
    ring_write(8'h80, 32'hFFFF_FFFF);
    ring_write(8'hFF, 32'h0001_2345);
    ring_write(8'hC3, 32'h0ABC_DEF0);

    rst_n <= 1'b0;
    repeat (RESET_SETTLE) @(ring_sampled);
    read_status(status);
    if (!status[STATUS_CORE_RESET])
      fail($sformatf("STATUS %08h during a core reset", status));
    ring_read(ADDR_UPDATES, data);
    if (data != 0)
      fail($sformatf("UPDATES reads %0d during a core reset", data));
    ring_refused(KIND_WRITE, 8'h88, 32'h0000_1000);
    ring_write(ADDR_THROTTLE, 32'd100);
    @(posedge clk);
    rst_n <= 1'b1;
    wait_core_out_of_reset("a long core reset");
    check_control_registers();

    // The core reset starts as the last byte of a threshold write goes out.
    request = '{hop: 8'd0, kind: KIND_WRITE, addr: 8'hC8, data: 32'h0000_2000};
    fork
      ring_send(request);
      begin
        @(ring_last_byte);
        rst_n <= 1'b0;
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        rst_n <= 1'b1;
      end
    join
    ring_wait(response, "a threshold write cut by a core reset");
    if (response.kind != KIND_REFUSED || response.addr != 8'hC8)
      fail($sformatf("threshold write cut by a core reset answered %s", frame_text(response)));
    wait_core_out_of_reset("a threshold write cut by a core reset");
    ring_write(8'hC8, 32'h0000_2000);
    ring_write(8'h80, 32'h0000_0000);
    ring_read(ADDR_UPDATES, data);
    if (data != 0)
      fail($sformatf("UPDATES reads %0d without training", data));
  endtask

  task automatic test_backpressure();
    int episodes;
    int read_cycle;
    int seen;
    int feed_choices [] = '{10, 25, 50, 80, 95};
    int ready_choices [] = '{30, 60, 90};
    int stall_choices [] = '{0, 2, 5};
    int unsigned draw;
    load_case("workload");
    load_expected(0, "coef.hex");
    if (!$value$plusargs("episodes=%d", episodes))
      episodes = 5;
    feed_valid_percent = 60;
    coef_ready_percent = 50;
    coef_stall_permille = 2;
    feed_enable = 1'b1;
    power_on();
    read_lanes();
    update_budget = update_budget * 8;
    apply_registers();
    start_compare(COMPARE_ONE);
    ring_write(ADDR_CTRL, 32'd1);
    wait_sets(12);
    draw = 32'h1234_5678;
    for (int episode = 0; episode < episodes; episode++) begin
      draw = next_random(draw);
      feed_valid_percent = feed_choices[draw % feed_choices.size()];
      coef_ready_percent = ready_choices[(draw >> 8) % ready_choices.size()];
      coef_stall_permille = stall_choices[(draw >> 16) % stall_choices.size()];
      core_reset(CORE_RESET_CYCLES);
      wait_sets(4);
      $display("episode %0d: tvalid %0d%%, coef_ready %0d%%, stalls %0d per mille, 4 sets matched",
               episode, feed_valid_percent, coef_ready_percent, coef_stall_permille);
    end

    coef_ready_percent = 100;
    coef_stall_permille = 0;
    find_first_read(read_cycle);
    for (int shift = -2; shift <= 1; shift++) begin
      seen = switch_stalls;
      meet_first_read(read_cycle, shift);
      wait_sets(4);
      $display("first beat of half 1 offered %0d cycles from the first basis read: %s, 4 sets matched", shift,
               switch_stalls > seen ? "it waited on the read" : "taken at once");
    end
    hold_beat = '{-1, -1};
    $display("%0d capture beats waited on a basis read, %0d of them the first beat of half 1",
             read_stalls, switch_stalls);
    check_running();
    stop_and_count();
  endtask

  longint change_cycle = 0;
  int change_set = 0;

  // One run of a control case: a core reset, then the change written a given
  // number of ring cycles after the reset ends. Returns the APPLIED value.
  task automatic control_run(input int delay, input logic [39:0] change, input logic [31:0] original,
                             input int last_set, input int mode, output int applied);
    logic [31:0] data;
    compare_mode = COMPARE_NONE;
    ring_write(change[39:32], original);
    start_compare(mode);
    @(posedge clk);
    rst_n <= 1'b0;
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    @(ring_sampled);
    rst_n <= 1'b1;
    repeat (delay) @(ring_sampled);
    change_cycle = core_cycle;
    change_set = set_count;
    ring_write(change[39:32], change[31:0]);
    wait_sets(last_set);
    ring_read(ADDR_APPLIED, data);
    applied = data;
  endtask

  task automatic control_case(input string name);
    int sample_k;
    int update_k;
    int update_k1;
    int last_set;
    int applied;
    int landing;
    int low;
    int high;
    int middle;
    int delay;
    int offsets;
    int span;
    int landed [2];
    logic [39:0] change;
    logic [31:0] original;
    real sample_ring_cycles;

    load_case(name);
    load_expected(0, "coef_at_K.hex");
    load_expected(1, "coef_at_K1.hex");
    info_int("change_sample_K", sample_k);
    info_int("applied_at_K", update_k);
    info_int("applied_at_K1", update_k1);
    if (!info_has("change") || info["change"].len() != 10)
      fail({"info.txt of ", case_dir, " has no change of ten hex digits"});
    change = {8'(info["change"].substr(0, 1).atohex()), 32'(info["change"].substr(2, 9).atohex())};
    original = case_register(change[39:32]);
    last_set = update_k1 + 4;
    if (last_set > expect_sets[0] || last_set > expect_sets[1])
      last_set = expect_sets[0] < expect_sets[1] ? expect_sets[0] : expect_sets[1];
    if (update_k1 - update_k != 2 || last_set < update_k1 + 2)
      fail($sformatf("landings at updates %0d and %0d do not fit the expected files", update_k, update_k1));
    if (!$value$plusargs("offsets=%d", offsets))
      offsets = 10;

    feed_enable = 1'b1;
    ring_reset(RING_RESET_CYCLES);
    repeat (RESET_SETTLE) @(ring_sampled);
    apply_registers();
    ring_write(ADDR_CTRL, 32'd1);

    // Calibration runs find the delay that lands the change at sample K.
    delay = 0;
    for (int round = 0; ; round++) begin
      control_run(delay, change, original, last_set, COMPARE_NONE, applied);
      sample_ring_cycles = (set_start[last_set - 1] - set_start[last_set - 3]) * clk_period_ns / 10.0;
      landing = sample_k + (applied - update_k) / 2;
      if (landing == sample_k)
        break;
      if (landing < sample_k)
        delay += $rtoi((sample_k - landing) * sample_ring_cycles);
      else if (delay == 0)
        fail($sformatf("a change written right after the reset lands at sample %0d, after K", landing));
      else
        delay -= $rtoi((landing - sample_k) * sample_ring_cycles) + 1;
      if (delay < 0)
        delay = 0;
      if (round == 4)
        fail($sformatf("no delay found that lands the change at sample %0d", sample_k));
    end

    // Bisection for the delay at which the landing moves from K to K + 1.
    low = delay;
    high = delay + $rtoi(sample_ring_cycles) + 1;
    while (high - low > 2) begin
      middle = (low + high) / 2;
      control_run(middle, change, original, last_set, COMPARE_EITHER, applied);
      if (applied == update_k && alive[0])
        low = middle;
      else if (applied == update_k1 && alive[1])
        high = middle;
      else
        fail($sformatf("change written %0d ring cycles after the reset: APPLIED %0d, stream %s", middle, applied,
                       alive[0] ? expect_name[0] : alive[1] ? expect_name[1] : "neither"));
    end

    // Offsets spread over one update interval around that point
    landed = '{0, 0};
    span = $rtoi(sample_ring_cycles / 2.0);
    for (int offset = 0; offset < offsets; offset++) begin
      delay = high - span / 2 + offset * span / (offsets - 1);
      control_run(delay, change, original, last_set, COMPARE_EITHER, applied);
      if (applied == update_k && alive[0])
        landed[0]++;
      else if (applied == update_k1 && alive[1])
        landed[1]++;
      else
        fail($sformatf("change written %0d ring cycles after the reset: APPLIED %0d, stream %s", delay, applied,
                       alive[0] ? expect_name[0] : alive[1] ? expect_name[1] : "neither"));
      $display("%s: write %0d ring cycles after the reset, %0d cycles after set %0d began, APPLIED %0d, matches %s",
               name, delay, change_set > 0 ? change_cycle - set_start[change_set - 1] : -1, change_set - 1,
               applied, applied == update_k ? expect_name[0] : expect_name[1]);
    end
    if (landed[0] == 0 || landed[1] == 0)
      fail($sformatf("%s: the offsets landed %0d times at K and %0d times at K + 1", name, landed[0], landed[1]));
  endtask

  // Training stops, and the core restarts on the registers of the loaded case.
  task automatic restart_on_case();
    compare_mode = COMPARE_NONE;
    ring_write(ADDR_CTRL, 32'd0);
    core_reset(CORE_RESET_CYCLES);
    wait_core_out_of_reset("the restart on a new case");
    apply_registers();
    check_control_registers();
  endtask

  // Training at LAMBDA = 1.0, the upper clipping limit, where inv_lambda is 2**17.
  task automatic unity_case();
    load_case("unity");
    load_expected(0, "coef.hex");
    restart_on_case();
    start_compare(COMPARE_ONE);
    ring_write(ADDR_CTRL, 32'd1);
    wait_sets(expect_sets[0]);
    $display("unity: %0d sets at LAMBDA = %0d matched %s", expect_sets[0], shadow[ADDR_LAMBDA], expect_name[0]);
    stop_and_count();
  endtask

  // INIT AT A BLOCK BOUNDARY
  // Half 1 is held back, so the sequencer is idle behind the last request of
  // block 0 while its last update still runs. INIT is written then and must
  // wait for that update to end, so block 1 trains from P = I and w = 0.
  task automatic init_boundary_case();
    logic [31:0] status;
    int later_sets;
    load_case("init_boundary");
    load_expected(0, "coef.hex");
    load_expected(1, "coef_block2.hex");
    info_int("block2_start", split_start);
    later_sets = expect_sets[1];
    hold_beat = '{BEATS_PER_HALF, -1};
    hold_until = '{1 << 30, 0};
    restart_on_case();
    start_compare(COMPARE_SPLIT);
    ring_write(ADDR_CTRL, 32'd1);

    wait_sets(split_start - 1);
    ring_write(ADDR_CTRL, 32'd3);
    if (set_count != split_start - 1)
      fail($sformatf("INIT written after set %0d had left, not inside the last update of block 0", set_count));
    wait_sets(split_start);
    for (int i = 0; ; i++) begin
      read_status(status);
      if (!status[STATUS_INIT_BUSY] && !status[STATUS_PENDING])
        break;
      if (i == 20)
        fail($sformatf("STATUS %08h long after INIT at the block boundary", status));
    end
    if (set_count != split_start)
      fail($sformatf("%0d sets before half 1 was fed, %0d expected", set_count, split_start));

    hold_until = '{0, 0};
    wait_sets(split_start + later_sets);
    hold_beat = '{-1, -1};
    $display("init_boundary: %0d sets of block 1 after INIT matched %s", later_sets, expect_name[1]);
    stop_and_count();
  endtask

  task automatic test_control();
    power_on();
    read_lanes();
    control_case("lambda_change");
    control_case("threshold_change");
    stop_and_count();
    unity_case();
    init_boundary_case();
  endtask

  task automatic test_silent();
    logic [31:0] status;
    int block2_sets;
    int read_cycle;
    int seen;
    load_case("silent");
    load_expected(0, "coef.hex");
    load_expected(1, "coef_block2.hex");
    info_int("block2_start", split_start);
    if (!$value$plusargs("updates=%d", block2_sets))
      block2_sets = expect_sets[1];
    feed_enable = 1'b1;
    power_on();
    read_lanes();
    apply_registers();
    start_compare(COMPARE_SPLIT);
    ring_write(ADDR_CTRL, 32'd1);

    // Block 1 is trained from a half whose first beat met a basis read.
    find_first_read(read_cycle);
    seen = switch_stalls;
    meet_first_read(read_cycle, 0);
    wait_sets(3);
    $display("first beat of half 1 %s", switch_stalls > seen ? "waited on the first basis read" : "was taken at once");
    read_status(status);
    if (!status[STATUS_SILENT1] || status[STATUS_SILENT0])
      fail($sformatf("STATUS %08h with band 1 silent", status));
    wait_sets(split_start + block2_sets);
    for (int set = 0; set < split_start; set++)
      if (set_band[set] != 1'b0 || !set_held[set])
        fail($sformatf("set %0d of block 0 has band %0d held %0d", set, set_band[set], set_held[set]));
    read_status(status);
    if (status[STATUS_SILENT1] || status[STATUS_SILENT0])
      fail($sformatf("STATUS %08h with both bands active", status));
    stop_and_count();
  endtask

  task automatic test_saturation();
    int updates;
    load_case("saturation");
    load_expected(0, "coef.hex");
    if (!$value$plusargs("updates=%d", updates))
      updates = expect_sets[0];
    feed_enable = 1'b1;
    power_on();
    read_lanes();
    apply_registers();
    start_compare(COMPARE_ONE);
    ring_write(ADDR_CTRL, 32'd1);
    wait_sets(updates);
    stop_and_count();
    windup_case();
  endtask

  // WIND-UP OF THE ODD ROWS
  // The odd rows, which lane 1 serves at two lanes, are never excited, and
  // their diagonal reaches the ceiling while every even row stays below it.
  task automatic windup_case();
    logic [31:0] status;
    load_case("windup");
    load_expected(0, "coef.hex");
    restart_on_case();
    start_compare(COMPARE_ONE);
    ring_write(ADDR_CTRL, 32'd1);
    wait_sets(expect_sets[0]);
    read_status(status);
    if (!status[STATUS_CEILING0] && !status[STATUS_CEILING1])
      fail($sformatf("STATUS %08h shows neither band at the ceiling after the wind-up", status));
    $display("windup: %0d sets matched %s, STATUS %08h", expect_sets[0], expect_name[0], status);
    stop_and_count();
  endtask

  // MAIN

  function automatic real watchdog_default(input string name);
    case (name)
      "idle":           return 100.0;
      "ring":           return 200.0;
      "workload":       return 300.0;
      "quarter":        return 300.0;
      "reset_core":     return 300.0;
      "reset_ring":     return 300.0;
      "reset_both":     return 300.0;
      "silent":         return 600.0;
      "backpressure":   return 1000.0;
      "saturation":     return 1500.0;
      "reset_crossing": return 2000.0;
      "control":        return 2000.0;
      default:          return 100.0;
    endcase
  endfunction

  // The limits hold for four lanes and grow with the update interval of fewer.
  initial begin
    #1;
    forever begin
      #1000.0;
      if ($realtime > watchdog_us * watchdog_scale * 1000.0)
        fail($sformatf("watchdog after %0.1f us", $realtime / 1000.0));
    end
  end

  initial begin
    int unsigned seed;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if ($value$plusargs("seed=%d", seed)) begin
      feed_random ^= seed;
      coef_random ^= seed * 3;
      ring_random ^= seed * 7;
    end
    if (!$value$plusargs("watchdog_us=%f", watchdog_us))
      watchdog_us = watchdog_default(test_name);

    case (test_name)
      "workload":       test_workload(1'b0);
      "quarter":        test_workload(1'b1);
      "idle":           test_idle();
      "reset_core":     test_reset_core();
      "reset_ring":     test_reset_ring();
      "reset_both":     test_reset_both();
      "reset_crossing": test_reset_crossing();
      "ring":           test_ring();
      "backpressure":   test_backpressure();
      "control":        test_control();
      "silent":         test_silent();
      "saturation":     test_saturation();
      default:          fail({"unknown test ", test_name});
    endcase
    $display("%s: %0d core cycles, %0d ring cycles, %0.3f us", test_name, core_cycle, ring_cycle, $realtime / 1000.0);
    $display("BENCH PASS");
    $finish(0);
  end

endmodule
