// Unit testbench of the sequencer's skipped-update counts of release 1.1.
`timescale 1ns/1ps

module skip_count_tb;

  localparam int LANES = 6;
  localparam int SLOTS_PER_BLOCK = 254;
  localparam int COUNT_RANGE = 1 << 16;
  localparam logic [39:0] ENERGY_QUIET = 40'd0;
  localparam logic [39:0] ENERGY_LOUD = 40'h00_4000_0000;
  localparam logic [15:0] FLOOR = 16'd1;
  localparam int SET_BEATS = 24;
  localparam longint WATCHDOG_CYCLES = 6_000_000;

  // CLOCK
  logic clk = 1'b0;

  always begin
    #0.5 clk = 1'b1;
    #0.5 clk = 1'b0;
  end

  // DEVICE UNDER TEST
  logic                   rst = 1'b1;
  logic                   scan_en = 1'b0;
  logic [1:0]             full = 2'b00;
  logic [39:0]            band_energy [2] = '{ENERGY_QUIET, ENERGY_QUIET};
  logic [1:0]             half_release;
  logic                   sample_req;
  logic                   sample_half;
  logic [7:0]             sample_index;
  logic [2:0]             sample_set;
  logic [1:0]             sample_silent;
  logic                   sample_done = 1'b0;
  logic                   ctl_valid = 1'b0;
  logic                   ctl_run = 1'b0;
  logic                   ctl_init = 1'b0;
  logic [15:0]            ctl_floor = FLOOR;
  logic                   stat_running;
  logic [1:0]             stat_silent;
  logic [1:0]             stat_ceiling;
  logic                   stat_init_busy;
  logic                   stat_pending;
  logic [31:0]            stat_updates;
  logic [31:0]            stat_applied;
  logic [31:0]            stat_skipped;
  logic [LANES-1:0]       lane_op_valid;
  logic [LANES-1:0][2:0]  lane_op_step;
  logic [LANES-1:0][4:0]  lane_op_row;
  logic [LANES-1:0][4:0]  lane_op_col;
  logic [LANES-1:0]       lane_op_band;
  logic [LANES-1:0]       lane_op_held;
  logic                   hub_op_valid;
  logic [2:0]             hub_op_step;
  logic [4:0]             hub_op_row;
  logic [4:0]             hub_op_col;
  logic                   hub_op_band;
  logic                   phi_swap;
  logic                   w_clear;
  logic [15:0]            upd_lambda;
  logic [17:0]            upd_inv_lambda;
  logic                   coef_start;
  logic                   coef_band;
  logic                   coef_held;
  logic                   set_done = 1'b0;
  logic                   set_done_band = 1'b0;

  dpd_sequencer #(
    .LANES (LANES)
  ) dut (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .full           (full),
    .band0_energy0  (band_energy[0]),
    .band0_energy1  (band_energy[0]),
    .band1_energy0  (band_energy[1]),
    .band1_energy1  (band_energy[1]),
    .half_release   (half_release),
    .sample_req     (sample_req),
    .sample_half    (sample_half),
    .sample_index   (sample_index),
    .sample_set     (sample_set),
    .sample_silent  (sample_silent),
    .sample_done    (sample_done),
    .ctl_valid      (ctl_valid),
    .ctl_run        (ctl_run),
    .ctl_init       (ctl_init),
    .ctl_lambda     (16'd32735),
    .ctl_inv_lambda (18'd131204),
    .ctl_set        (3'd0),
    .ctl_throttle   (16'd0),
    .ctl_floor      (ctl_floor),
    .stat_running   (stat_running),
    .stat_silent    (stat_silent),
    .stat_ceiling   (stat_ceiling),
    .stat_init_busy (stat_init_busy),
    .stat_pending   (stat_pending),
    .stat_updates   (stat_updates),
    .stat_applied   (stat_applied),
    .stat_skipped   (stat_skipped),
    .lane_op_valid  (lane_op_valid),
    .lane_op_step   (lane_op_step),
    .lane_op_row    (lane_op_row),
    .lane_op_col    (lane_op_col),
    .lane_op_band   (lane_op_band),
    .lane_op_held   (lane_op_held),
    .hub_op_valid   (hub_op_valid),
    .hub_op_step    (hub_op_step),
    .hub_op_row     (hub_op_row),
    .hub_op_col     (hub_op_col),
    .hub_op_band    (hub_op_band),
    .phi_swap       (phi_swap),
    .w_clear        (w_clear),
    .upd_lambda     (upd_lambda),
    .upd_inv_lambda (upd_inv_lambda),
    .ceiling        (1'b0),
    .coef_start     (coef_start),
    .coef_band      (coef_band),
    .coef_held      (coef_held),
    .set_done       (set_done),
    .set_done_band  (set_done_band)
  );

  // FAILURES
  int failures = 0;
  longint cycle = 0;
  string phase = "reset";

  function automatic void fail(input string why);
    failures++;
    if (failures <= 10)
      $display("SKIP UNIT FAIL [%s] cycle %0d: %s", phase, cycle, why);
  endfunction

  // CAPTURE AND BASIS
  // Both halves are full whenever the walk looks. A released half is full
  // again a few cycles later, and a basis request is answered after one to
  // four cycles. Every input changes at a falling edge, away from the edge
  // that samples it and from the gated clocks that follow that edge.
  int unsigned random_state = 32'h1357_9bdf;
  int done_wait = -1;
  int refill [2] = '{0, 0};

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  always @(posedge clk)
    cycle++;

  always @(negedge clk) begin
    sample_done <= 1'b0;
    if (rst) begin
      done_wait = -1;
      full <= 2'b11;
      refill = '{0, 0};
    end else begin
      if (sample_req)
        done_wait = next_random() % 4;
      else if (done_wait == 0) begin
        sample_done <= 1'b1;
        done_wait = -1;
      end else if (done_wait > 0)
        done_wait--;
      for (int half = 0; half < 2; half++) begin
        if (half_release[half]) begin
          full[half] <= 1'b0;
          refill[half] = 3;
        end else if (refill[half] > 0) begin
          refill[half]--;
          if (refill[half] == 0)
            full[half] <= 1'b1;
        end
      end
    end
  end

  // COEFFICIENT PORT
  // A set is taken SET_BEATS cycles after its start.
  int set_wait = -1;
  int sets_done [2] = '{0, 0};

  always @(negedge clk) begin
    set_done <= 1'b0;
    if (rst) begin
      set_wait = -1;
    end else if (coef_start) begin
      set_wait = SET_BEATS;
      set_done_band <= coef_band;
    end else if (set_wait == 0) begin
      set_done <= 1'b1;
      sets_done[set_done_band]++;
      set_wait = -1;
    end else if (set_wait > 0) begin
      set_wait--;
    end
  end

  // REFERENCE COUNTS
  // A block's silent flags follow from the energies and the floor at its
  // first request. Each request of a sample with updates (index 2 and on) is
  // queued with the flags of its block, and the count of each silent band
  // steps at the swap of that sample, which phi_swap shows one cycle later
  // with the count. The counts are compared in every cycle out of reset.
  logic [1:0] block_flags = 2'b00;
  logic [1:0] queued [$];
  int expected [2] = '{0, 0};
  int skips [2] = '{0, 0};
  int wraps [2] = '{0, 0};
  int swaps = 0;
  bit compare_on = 1'b0;

  function automatic bit band_silent(input int band);
    return band_energy[band][39:16] < {8'd0, ctl_floor};
  endfunction

  always @(negedge clk) begin
    logic [1:0] flags;
    if (rst) begin
      queued.delete();
      expected = '{0, 0};
    end else begin
      if (sample_req) begin
        if (sample_index == 8'd0)
          block_flags = {band_silent(1), band_silent(0)};
        if (sample_silent !== block_flags)
          fail($sformatf("sample %0d requested with silent flags %b, %b expected", sample_index, sample_silent,
                         block_flags));
        if (sample_index >= 8'd2)
          queued.push_back(block_flags);
      end
      if (phi_swap) begin
        swaps++;
        if (queued.size() == 0) begin
          fail("a swap with no sample requested");
        end else begin
          flags = queued.pop_front();
          for (int band = 0; band < 2; band++)
            if (flags[band]) begin
              skips[band]++;
              expected[band] = (expected[band] + 1) % COUNT_RANGE;
              if (expected[band] == 0) begin
                wraps[band]++;
                $display("band %0d count wrapped from FFFF to %04h at cycle %0d", band,
                         band == 0 ? stat_skipped[15:0] : stat_skipped[31:16], cycle);
              end
            end
        end
      end
      if (compare_on && stat_skipped !== {expected[1][15:0], expected[0][15:0]})
        fail($sformatf("stat_skipped %08h, expected band 0 %04h, band 1 %04h", stat_skipped, expected[0][15:0],
                       expected[1][15:0]));
    end
  end

  // STEPS
  task automatic control(input bit run, input bit init);
    @(negedge clk);
    ctl_valid <= 1'b1;
    ctl_run <= run;
    ctl_init <= init;
    @(negedge clk);
    ctl_valid <= 1'b0;
    ctl_init <= 1'b0;
  endtask

  task automatic core_reset(input int cycles);
    @(negedge clk);
    compare_on = 1'b0;
    rst <= 1'b1;
    repeat (cycles) @(negedge clk);
    rst <= 1'b0;
    @(negedge clk);
    if (stat_skipped !== 32'd0)
      fail($sformatf("stat_skipped %08h after the core reset", stat_skipped));
    compare_on = 1'b1;
  endtask

  // Waits until both bands have skipped the given number of slots more.
  task automatic wait_skips(input int more0, input int more1);
    int target [2];
    longint limit;
    target = '{skips[0] + more0, skips[1] + more1};
    limit = cycle + 64 * (more0 > more1 ? more0 : more1) + 400 * SLOTS_PER_BLOCK;
    while (skips[0] < target[0] || skips[1] < target[1]) begin
      @(posedge clk);
      if (cycle > limit) begin
        fail($sformatf("%0d and %0d skips, %0d and %0d expected by the time-out", skips[0], skips[1], target[0],
                       target[1]));
        return;
      end
    end
  endtask

  // Waits for the next request at the given index, well inside a block, so
  // that a change of energy applies from the next block on.
  task automatic wait_request(input int index);
    longint limit;
    limit = cycle + 400 * SLOTS_PER_BLOCK;
    do begin
      @(negedge clk);
      if (cycle > limit) begin
        fail($sformatf("no request of sample %0d by the time-out", index));
        return;
      end
    end while (!(sample_req && sample_index == index));
  endtask

  // Walks the rest of the current block and one whole block with the given
  // energies, and checks that a band that is never silent keeps its count.
  task automatic one_band_silent(input int band);
    int other;
    int other_before;
    int other_sets;
    other = 1 - band;
    phase = $sformatf("band %0d silent alone", band);
    wait_request(100);
    band_energy[band] = ENERGY_QUIET;
    band_energy[other] = ENERGY_LOUD;
    // The first request of sample 2 comes after the last swap of the block
    // before.
    wait_request(2);
    other_before = skips[other];
    other_sets = sets_done[other];
    wait_skips(band == 0 ? SLOTS_PER_BLOCK + 2 : 0, band == 1 ? SLOTS_PER_BLOCK + 2 : 0);
    if (skips[other] != other_before)
      fail($sformatf("band %0d skipped %0d slots while active", other, skips[other] - other_before));
    if (sets_done[other] - other_sets < SLOTS_PER_BLOCK - 4)
      fail($sformatf("band %0d sent %0d sets over a block", other, sets_done[other] - other_sets));
    $display("band %0d silent alone: %0d skips, band %0d count held at %04h with %0d sets", band,
             skips[band], other, expected[other], sets_done[other] - other_sets);
  endtask

  // RUN
  initial begin
    int held;
    int unsigned seed;
    if ($value$plusargs("seed=%d", seed))
      random_state ^= seed * 32'h9e37_79b9;
    if (random_state == 0)
      random_state = 1;
    repeat (4) @(posedge clk);
    core_reset(4);

    // Both bands silent through a wrap of each count
    phase = "both bands silent";
    control(1'b1, 1'b0);
    wait_skips(COUNT_RANGE + 300, COUNT_RANGE + 300);
    if (wraps[0] != 1 || wraps[1] != 1)
      fail($sformatf("%0d and %0d wraps after %0d skips", wraps[0], wraps[1], skips[0]));
    $display("both bands silent: %0d skips in each band, %0d swaps, counts %08h", skips[0], swaps, stat_skipped);

    one_band_silent(0);
    one_band_silent(1);

    // RUN = 0 and INIT in the middle of a silent block
    phase = "stop and init";
    wait_request(100);
    band_energy = '{ENERGY_QUIET, ENERGY_QUIET};
    wait_request(2);
    wait_skips(SLOTS_PER_BLOCK / 2, SLOTS_PER_BLOCK / 2);
    control(1'b0, 1'b0);
    repeat (100) @(posedge clk);
    held = stat_skipped;
    control(1'b0, 1'b1);
    repeat (20) @(posedge clk);
    while (stat_init_busy)
      @(posedge clk);
    repeat (1000) @(posedge clk);
    if (stat_skipped !== held)
      fail($sformatf("stat_skipped %08h after RUN = 0 and INIT, %08h before", stat_skipped, held));
    $display("stop and init: counts held at %08h", held);
    control(1'b1, 1'b0);
    wait_skips(20, 20);

    // Core reset in the middle of a count
    phase = "core reset";
    if (stat_skipped == 32'd0)
      fail("no count to clear before the core reset");
    core_reset(3);
    control(1'b1, 1'b0);
    wait_skips(SLOTS_PER_BLOCK, SLOTS_PER_BLOCK);
    $display("core reset: counts %08h after the restart", stat_skipped);

    phase = "end";
    if (failures == 0 && compare_on) begin
      $display("SKIP UNIT PASS after %0d cycles, %0d swaps", cycle, swaps);
    end else begin
      $display("SKIP UNIT FAIL %0d failures", failures);
      $error("skip count unit bench failed");
    end
    $finish;
  end

  initial begin
    wait (cycle > WATCHDOG_CYCLES);
    $display("SKIP UNIT FAIL watchdog after %0d cycles", cycle);
    $error("watchdog");
    $finish;
  end

endmodule
