`timescale 1ns/1ps

module engine_tb;

  parameter int LANES = 4;

  localparam int MAX_UPDATES = 4096;
  localparam int MAX_BLOCKS  = 8;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst = 1'b1;
  logic scan_en = 1'b0;

  always #0.4255 clk = !clk;

  // SETTINGS
  string trace_file;
  string case_name;
  int    throttle;
  int    ready_percent;
  int    update_limit;
  int    seed;
  int    timeout_cycles;

  // TRACE
  int          update_count;
  int          block_count;
  int          update_of [MAX_BLOCKS][256][2];
  logic [39:0] energy [MAX_BLOCKS][2];
  logic        exp_band [MAX_UPDATES];
  logic        exp_held [MAX_UPDATES];
  logic        exp_ceiling [MAX_UPDATES];
  logic [17:0] exp_phi [MAX_UPDATES][48];
  logic [15:0] exp_d [MAX_UPDATES][2];
  logic [17:0] exp_e [MAX_UPDATES][2];
  logic [31:0] exp_den [MAX_UPDATES];
  logic [17:0] exp_r [MAX_UPDATES];
  logic [31:0] exp_w [MAX_UPDATES][48];

  task automatic skip_values(input int fd, input int count);
    logic [63:0] value;
    for (int k = 0; k < count; k++)
      void'($fscanf(fd, "%h", value));
  endtask

  task automatic load_trace(input string name);
    int          fd;
    string       token;
    string       rest;
    logic [63:0] value;
    logic [63:0] field [11];
    int          u;
    int          block;
    int          n;
    int          band;
    fd = $fopen(name, "r");
    if (fd == 0)
      $fatal(1, "cannot open trace %s", name);
    update_count = 0;
    block_count = 0;
    u = -1;
    for (int b = 0; b < MAX_BLOCKS; b++) begin
      energy[b][0] = '0;
      energy[b][1] = '0;
      for (int i = 0; i < 256; i++) begin
        update_of[b][i][0] = -1;
        update_of[b][i][1] = -1;
      end
    end
    while ($fscanf(fd, "%s", token) == 1) begin
      if (token.substr(0, 0) == "#") begin
        void'($fgets(rest, fd));
      end else if (token == "S") begin
        for (int k = 0; k < 11; k++)
          void'($fscanf(fd, "%h", field[k]));
        block = int'(field[0]);
        band = int'(field[2]);
        if (block >= MAX_BLOCKS)
          $fatal(1, "trace has more than %0d blocks", MAX_BLOCKS);
        if (block + 1 > block_count)
          block_count = block + 1;
        energy[block][band] += 40'($signed(field[5][15:0]) * $signed(field[5][15:0]))
                             + 40'($signed(field[6][15:0]) * $signed(field[6][15:0]));
      end else if (token == "U") begin
        for (int k = 0; k < 9; k++)
          void'($fscanf(fd, "%h", field[k]));
        u = int'(field[0]);
        if (u != update_count || u >= MAX_UPDATES)
          $fatal(1, "trace update %0d out of order", u);
        update_count++;
        exp_band[u] = field[1][0];
        block = int'(field[2]);
        n = int'(field[3]);
        exp_held[u] = field[5][0];
        exp_ceiling[u] = field[6][0];
        update_of[block][n][field[1][0]] = u;
      end else if (token == "phi") begin
        for (int k = 0; k < 48; k++) begin
          void'($fscanf(fd, "%h", value));
          exp_phi[u][k] = value[17:0];
        end
      end else if (token == "d") begin
        for (int k = 0; k < 2; k++) begin
          void'($fscanf(fd, "%h", value));
          exp_d[u][k] = value[15:0];
        end
      end else if (token == "e") begin
        for (int k = 0; k < 2; k++) begin
          void'($fscanf(fd, "%h", value));
          exp_e[u][k] = value[17:0];
        end
      end else if (token == "den") begin
        void'($fscanf(fd, "%h", value));
        exp_den[u] = value[31:0];
      end else if (token == "r") begin
        void'($fscanf(fd, "%h", value));
        exp_r[u] = value[17:0];
      end else if (token == "w") begin
        for (int k = 0; k < 48; k++) begin
          void'($fscanf(fd, "%h", value));
          exp_w[u][k] = value[31:0];
        end
      end else if (token == "pi" || token == "w_hi" || token == "g" || token == "p") begin
        skip_values(fd, 48);
      end else if (token == "pdiag") begin
        skip_values(fd, 24);
      end else if (token == "prow") begin
        skip_values(fd, 49);
      end else if (token == "recip") begin
        skip_values(fd, 5);
      end else if (token == "yhat") begin
        skip_values(fd, 2);
      end else if (token == "alpha" || token == "phash") begin
        skip_values(fd, 1);
      end else begin
        $fatal(1, "unknown trace record %s", token);
      end
    end
    $fclose(fd);
  endtask

  // DEVICE UNDER TEST
  logic [1:0]  full = '0;
  logic [39:0] band_energy [2][2];
  logic [1:0]  half_release;
  logic        sample_req;
  logic        sample_half;
  logic [7:0]  sample_index;
  logic [2:0]  sample_set;
  logic [1:0]  sample_silent;
  logic        sample_done = 1'b0;

  logic        ctl_valid = 1'b0;
  logic        ctl_run = 1'b0;
  logic        ctl_init = 1'b0;
  logic [15:0] ctl_lambda = 16'd32735;
  logic [17:0] ctl_inv_lambda = 18'd131204;
  logic [2:0]  ctl_set = '0;
  logic [15:0] ctl_throttle = '0;
  logic [15:0] ctl_floor = 16'd1;

  logic        stat_running;
  logic [1:0]  stat_silent;
  logic [1:0]  stat_ceiling;
  logic        stat_init_busy;
  logic        stat_pending;
  logic [31:0] stat_updates;
  logic [31:0] stat_applied;

  logic                   phi_valid = 1'b0;
  logic                   phi_band = 1'b0;
  logic [4:0]             phi_index = '0;
  logic signed [17:0]     phi_re = '0;
  logic signed [17:0]     phi_im = '0;
  logic                   d_valid = 1'b0;
  logic                   d_band = 1'b0;
  logic signed [15:0]     d_re = '0;
  logic signed [15:0]     d_im = '0;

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
  logic                   ceiling;
  logic                   coef_start;
  logic                   coef_band;
  logic                   coef_held;
  logic                   set_done;
  logic                   set_done_band;

  logic [LANES-1:0][23:0] lane_pi_re;
  logic [LANES-1:0][23:0] lane_pi_im;
  logic [LANES-1:0][47:0] lane_acc_re;
  logic [LANES-1:0][47:0] lane_acc_im;
  logic [LANES-1:0][31:0] lane_delta_re;
  logic [LANES-1:0][31:0] lane_delta_im;
  logic [LANES-1:0][17:0] lane_p_col_re;
  logic [LANES-1:0][17:0] lane_p_col_im;
  logic [LANES-1:0]       lane_ceiling;
  logic [LANES-1:0][18:0] bc_re;
  logic [LANES-1:0][18:0] bc_im;
  logic [LANES-1:0][23:0] s2_a_re;
  logic [LANES-1:0][23:0] s2_a_im;
  logic [LANES-1:0][18:0] s2_b_re;
  logic [LANES-1:0][18:0] s2_b_im;
  logic [LANES-1:0]       inv_valid;
  logic [LANES-1:0][17:0] inv_lambda_eff;
  logic [LANES-1:0]       r_valid;
  logic [LANES-1:0][17:0] r_value;

  logic                   alpha_valid;
  logic                   alpha_first;
  logic                   alpha_last;
  logic [2:0]             alpha_lane;
  logic signed [17:0]     alpha_phi_re;
  logic signed [17:0]     alpha_phi_im;
  logic [15:0]            lambda_eff;

  logic                   coef_rd_en;
  logic                   coef_rd_band;
  logic [4:0]             coef_rd_index;
  logic                   coef_rd_free;
  logic [63:0]            coef_rd_data;
  logic [71:0]            coef_data;
  logic                   coef_valid;
  logic                   coef_ready = 1'b0;

  dpd_sequencer #(.LANES(LANES)) u_sequencer (
    .clk            (clk),
    .rst            (rst),
    .full           (full),
    .band0_energy0  (band_energy[0][0]),
    .band0_energy1  (band_energy[0][1]),
    .band1_energy0  (band_energy[1][0]),
    .band1_energy1  (band_energy[1][1]),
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
    .ctl_lambda     (ctl_lambda),
    .ctl_inv_lambda (ctl_inv_lambda),
    .ctl_set        (ctl_set),
    .ctl_throttle   (ctl_throttle),
    .ctl_floor      (ctl_floor),
    .stat_running   (stat_running),
    .stat_silent    (stat_silent),
    .stat_ceiling   (stat_ceiling),
    .stat_init_busy (stat_init_busy),
    .stat_pending   (stat_pending),
    .stat_updates   (stat_updates),
    .stat_applied   (stat_applied),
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
    .ceiling        (ceiling),
    .coef_start     (coef_start),
    .coef_band      (coef_band),
    .coef_held      (coef_held),
    .set_done       (set_done),
    .set_done_band  (set_done_band)
  );

  dpd_hub #(.LANES(LANES)) u_hub (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .phi_valid      (phi_valid),
    .phi_band       (phi_band),
    .phi_index      (phi_index),
    .phi_re         (phi_re),
    .phi_im         (phi_im),
    .d_valid        (d_valid),
    .d_band         (d_band),
    .d_re           (d_re),
    .d_im           (d_im),
    .phi_swap       (phi_swap),
    .w_clear        (w_clear),
    .op_valid       (hub_op_valid),
    .op_step        (hub_op_step),
    .op_row         (hub_op_row),
    .op_col         (hub_op_col),
    .op_band        (hub_op_band),
    .upd_lambda     (upd_lambda),
    .upd_inv_lambda (upd_inv_lambda),
    .ceiling        (ceiling),
    .lane_acc_re    (lane_acc_re),
    .lane_acc_im    (lane_acc_im),
    .lane_delta_re  (lane_delta_re),
    .lane_delta_im  (lane_delta_im),
    .lane_p_col_re  (lane_p_col_re),
    .lane_p_col_im  (lane_p_col_im),
    .lane_ceiling   (lane_ceiling),
    .bc_re          (bc_re),
    .bc_im          (bc_im),
    .s2_a_re        (s2_a_re),
    .s2_a_im        (s2_a_im),
    .s2_b_re        (s2_b_re),
    .s2_b_im        (s2_b_im),
    .inv_valid      (inv_valid),
    .inv_lambda_eff (inv_lambda_eff),
    .alpha_valid    (alpha_valid),
    .alpha_first    (alpha_first),
    .alpha_last     (alpha_last),
    .alpha_lane     (alpha_lane),
    .alpha_phi_re   (alpha_phi_re),
    .alpha_phi_im   (alpha_phi_im),
    .lambda_eff     (lambda_eff),
    .coef_rd_en     (coef_rd_en),
    .coef_rd_band   (coef_rd_band),
    .coef_rd_index  (coef_rd_index),
    .coef_rd_free   (coef_rd_free),
    .coef_rd_data   (coef_rd_data)
  );

  dpd_gain #(.LANES(LANES)) u_gain (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .alpha_valid  (alpha_valid),
    .alpha_first  (alpha_first),
    .alpha_last   (alpha_last),
    .alpha_lane   (alpha_lane),
    .alpha_phi_re (alpha_phi_re),
    .alpha_phi_im (alpha_phi_im),
    .lane_pi_re   (lane_pi_re),
    .lane_pi_im   (lane_pi_im),
    .lambda_eff   (lambda_eff),
    .r_valid      (r_valid),
    .r            (r_value)
  );

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    dpd_lane #(.LANES(LANES), .LANE(l)) u_lane (
      .clk            (clk),
      .rst            (rst),
      .scan_en        (scan_en),
      .op_valid       (lane_op_valid[l]),
      .op_step        (lane_op_step[l]),
      .op_row         (lane_op_row[l]),
      .op_col         (lane_op_col[l]),
      .op_band        (lane_op_band[l]),
      .op_held        (lane_op_held[l]),
      .bc_re          (bc_re[l]),
      .bc_im          (bc_im[l]),
      .s2_a_re        (s2_a_re[l]),
      .s2_a_im        (s2_a_im[l]),
      .s2_b_re        (s2_b_re[l]),
      .s2_b_im        (s2_b_im[l]),
      .inv_valid      (inv_valid[l]),
      .inv_lambda_eff (inv_lambda_eff[l]),
      .r_valid        (r_valid[l]),
      .r_in           (r_value[l]),
      .pi_re          (lane_pi_re[l]),
      .pi_im          (lane_pi_im[l]),
      .acc_re         (lane_acc_re[l]),
      .acc_im         (lane_acc_im[l]),
      .delta_re       (lane_delta_re[l]),
      .delta_im       (lane_delta_im[l]),
      .p_col_re       (lane_p_col_re[l]),
      .p_col_im       (lane_p_col_im[l]),
      .ceiling        (lane_ceiling[l])
    );
  end

  dpd_coef u_coef (
    .clk           (clk),
    .rst           (rst),
    .start         (coef_start),
    .start_band    (coef_band),
    .start_held    (coef_held),
    .set_done      (set_done),
    .set_done_band (set_done_band),
    .rd_en         (coef_rd_en),
    .rd_band       (coef_rd_band),
    .rd_index      (coef_rd_index),
    .rd_free       (coef_rd_free),
    .rd_data       (coef_rd_data),
    .coef_data     (coef_data),
    .coef_valid    (coef_valid),
    .coef_ready    (coef_ready)
  );

  // CAPTURE STAND-IN
  // Half h holds block half_block[h]; a released half is refilled with the
  // next block after a while.
  int half_block [2] = '{-1, -1};
  int next_block;

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      band_energy[0][h] = half_block[h] >= 0 ? energy[half_block[h]][0] : '0;
      band_energy[1][h] = half_block[h] >= 0 ? energy[half_block[h]][1] : '0;
    end
  end

  task automatic fill_half(input int h, input int delay);
    if (next_block >= block_count)
      return;
    half_block[h] = next_block;
    next_block++;
    fork
      begin
        repeat (delay) @(negedge clk);
        full[h] = 1'b1;
      end
    join_none
  endtask

  always @(negedge clk) begin
    for (int h = 0; h < 2; h++) begin
      if (!rst && half_release[h]) begin
        full[h] = 1'b0;
        fill_half(h, 200 + $urandom_range(0, 200));
      end
    end
  end

  // BASIS STAND-IN
  // Plays the trace's terms for both bands, or zeros where the model ran no
  // update, and answers within 120 cycles.
  int  basis_busy;
  int  requests;
  bit  phi_checked_silent;

  always @(negedge clk) begin
    if (!rst && sample_req) begin
      if (basis_busy)
        $error("sample request while the basis is busy");
      basis_busy = 1;
      requests++;
      fork
        play_sample(sample_half, int'(sample_index), sample_silent);
      join_none
    end
  end

  task automatic play_sample(input logic half, input int n, input logic [1:0] silent);
    int block;
    int u;
    block = half_block[half];
    repeat ($urandom_range(1, 40)) @(negedge clk);
    if (n >= 2) begin
      for (int band = 0; band < 2; band++) begin
        u = update_of[block][n][band];
        if (u >= 0 && exp_held[u] != silent[!band])
          $error("sample %0d of block %0d: silent flags %b against held %0d", n, block, silent, exp_held[u]);
        for (int t = 0; t < 24; t++) begin
          phi_valid = 1'b1;
          phi_band = band[0];
          phi_index = 5'(t);
          phi_re = u >= 0 ? exp_phi[u][2 * t] : '0;
          phi_im = u >= 0 ? exp_phi[u][2 * t + 1] : '0;
          @(negedge clk);
        end
        phi_valid = 1'b0;
        d_valid = 1'b1;
        d_band = band[0];
        d_re = u >= 0 ? exp_d[u][0] : '0;
        d_im = u >= 0 ? exp_d[u][1] : '0;
        @(negedge clk);
        d_valid = 1'b0;
      end
    end
    repeat ($urandom_range(0, 8)) @(negedge clk);
    sample_done = 1'b1;
    basis_busy = 0;
    @(negedge clk);
    sample_done = 1'b0;
  endtask

  // CONTROL STAND-IN
  task automatic send_control(input logic run, input logic init, input int lambda_code);
    logic [47:0] numerator;
    numerator = 48'd1 << 32;
    @(negedge clk);
    ctl_run = run;
    ctl_init = init;
    ctl_lambda = 16'(lambda_code);
    ctl_inv_lambda = 18'((numerator + 48'(lambda_code / 2)) / 48'(lambda_code));
    ctl_throttle = 16'(throttle);
    ctl_floor = 16'd1;
    ctl_set = '0;
    ctl_valid = 1'b1;
    @(negedge clk);
    ctl_valid = 1'b0;
    ctl_init = 1'b0;
  endtask

  // A change written with +change_at=N (LAMBDA, +change_lambda) or
  // +init_at=N (INIT) lands at sample N of block 0: it is sent after the
  // request of sample N - 1.
  int change_at;
  int change_lambda;
  int init_at;
  int lambda_now;
  int applied_expected;
  bit change_sent;
  bit init_sent;

  always @(negedge clk) begin
    if (!rst && sample_req && half_block[sample_half] == 0) begin
      if (!change_sent && change_at > 0 && int'(sample_index) == change_at - 1) begin
        change_sent = 1;
        lambda_now = change_lambda;
        fork
          send_control(1'b1, 1'b0, change_lambda);
        join_none
      end
      if (!init_sent && init_at > 0 && int'(sample_index) == init_at - 1) begin
        init_sent = 1;
        fork
          send_control(1'b1, 1'b1, lambda_now);
        join_none
      end
    end
  end

  // STOP AND RESUME
  // With +stop=N the walk is stopped after N sets and resumed later; no
  // request may leave while it is stopped.
  int  stop_after;
  bit  stopped;
  int  requests_stopped;

  initial begin
    if (!$value$plusargs("stop=%d", stop_after))
      stop_after = 0;
    if (stop_after > 0) begin
      wait (sets_seen >= stop_after);
      send_control(1'b0, 1'b0, lambda_now);
      repeat (3000) @(posedge clk);
      stopped = 1;
      if (stat_running)
        $error("STATUS running after RUN = 0");
      repeat (3000) @(posedge clk);
      stopped = 0;
      send_control(1'b1, 1'b0, lambda_now);
    end
  end

  always @(posedge clk) begin
    if (!rst && stopped && sample_req) begin
      requests_stopped++;
      $error("basis request while stopped");
    end
  end

  // COEFFICIENT MONITOR
  int  sets_seen;
  int  beat;
  int  bad_beats;
  int  bad_sets;
  int  sets_matched;
  bit  set_bad;

  always @(negedge clk) begin
    if (!rst)
      coef_ready = $urandom_range(0, 99) < ready_percent;
  end

  always @(posedge clk) begin
    logic [71:0] want;
    if (!rst && coef_valid && coef_ready) begin
      if (sets_seen >= update_count) begin
        $error("coefficient beat beyond the %0d sets of the model", update_count);
        bad_beats++;
      end else begin
        want = {exp_held[sets_seen], exp_band[sets_seen], beat == 23, 5'(beat),
                exp_w[sets_seen][2 * beat + 1], exp_w[sets_seen][2 * beat]};
        if (coef_data !== want) begin
          bad_beats++;
          set_bad = 1;
          if (bad_beats <= 10)
            $error("set %0d beat %0d: %h, model %h", sets_seen, beat, coef_data, want);
        end
        if (beat == 23) begin
          if (set_bad)
            bad_sets++;
          else
            sets_matched++;
          set_bad = 0;
          sets_seen++;
          beat = 0;
        end else begin
          beat++;
        end
      end
    end
  end

  // INTERMEDIATE CHECKS
  // r and den of every update, in update order.
  int updates_started;
  int r_seen;
  int bad_r;
  int den_seen;
  int bad_den;

  always @(posedge clk) begin
    if (!rst && r_valid[0]) begin
      if (r_seen < update_count && r_value[0] !== exp_r[r_seen]) begin
        bad_r++;
        if (bad_r <= 5)
          $error("update %0d: r %h, model %h", r_seen, r_value[0], exp_r[r_seen]);
      end
      r_seen++;
    end
    if (!rst && u_gain.stage_valid[5]) begin
      if (den_seen < update_count && u_gain.den !== exp_den[den_seen]) begin
        bad_den++;
        if (bad_den <= 5)
          $error("update %0d: den %h, model %h", den_seen, u_gain.den, exp_den[den_seen]);
      end
      den_seen++;
    end
  end

  // SCHEDULE FIGURES
  longint update_start [MAX_UPDATES];
  longint cycle;
  longint last_step1;
  int     gap_min;
  int     gap_max;
  longint interval_min;
  longint interval_max;

  always @(posedge clk) begin
    cycle++;
    if (!rst && hub_op_valid && hub_op_step == 3'd1 && hub_op_row == '0 && hub_op_col == '0) begin
      if (updates_started < MAX_UPDATES)
        update_start[updates_started] = cycle;
      if (updates_started > 0 && half_block[0] >= 0) begin
        if (cycle - update_start[updates_started - 1] < interval_min)
          interval_min = cycle - update_start[updates_started - 1];
        if (cycle - update_start[updates_started - 1] > interval_max)
          interval_max = cycle - update_start[updates_started - 1];
      end
      updates_started++;
    end
    if (!rst && hub_op_valid && hub_op_step == 3'd1 && hub_op_col == 5'd23)
      last_step1 = cycle;
    if (!rst && hub_op_valid && hub_op_step == 3'd5 && hub_op_row == '0 && hub_op_col == '0) begin
      if (int'(cycle - last_step1) < gap_min)
        gap_min = int'(cycle - last_step1);
      if (int'(cycle - last_step1) > gap_max)
        gap_max = int'(cycle - last_step1);
    end
  end

  // REGISTER-FILE MODEL CHECK
  // Overwrite under a mask, read back, read one word while another is
  // written, and unknown data after an edge without a read.
  logic        model_ren = 1'b0;
  logic [6:0]  model_raddr = '0;
  logic [63:0] model_rdata;
  logic        model_wen = 1'b0;
  logic [6:0]  model_waddr = '0;
  logic [63:0] model_wdata = '0;
  logic [63:0] model_wmask = '0;
  int          model_errors;
  logic        unknown_probe = 1'bx;
  bit          four_state;

  fakeregfile_128x64 u_model_check (
    .rclk      (clk),
    .ren_in    (model_ren),
    .raddr_in  (model_raddr),
    .rdata_out (model_rdata),
    .wclk      (clk),
    .wen_in    (model_wen),
    .waddr_in  (model_waddr),
    .wdata_in  (model_wdata),
    .wmask_in  (model_wmask)
  );

  task automatic model_write(input int address, input logic [63:0] data, input logic [63:0] mask);
    @(negedge clk);
    model_wen = 1'b1;
    model_waddr = 7'(address);
    model_wdata = data;
    model_wmask = mask;
    @(negedge clk);
    model_wen = 1'b0;
  endtask

  task automatic model_expect(input int address, input logic [63:0] data);
    @(negedge clk);
    model_ren = 1'b1;
    model_raddr = 7'(address);
    @(posedge clk);
    #0.1;
    model_ren = 1'b0;
    if (model_rdata !== data) begin
      model_errors++;
      $error("register-file model word %0d reads %h, expected %h", address, model_rdata, data);
    end
  endtask

  // A two-state simulator has no unknown value to check for.
  task automatic check_model();
    four_state = $isunknown(unknown_probe);
    model_write(5, 64'h0123_4567_89AB_CDEF, '1);
    model_write(9, 64'hFFFF_0000_FFFF_0000, '1);
    model_expect(5, 64'h0123_4567_89AB_CDEF);
    model_write(5, 64'hAAAA_BBBB_CCCC_DDDD, 64'h0000_FFFF_FFFF_0000);
    model_expect(5, 64'h0123_BBBB_CCCC_CDEF);
    // Read word 9 while word 5 is written in the same cycle
    @(negedge clk);
    model_ren = 1'b1;
    model_raddr = 7'd9;
    model_wen = 1'b1;
    model_waddr = 7'd5;
    model_wdata = 64'h5555_5555_5555_5555;
    model_wmask = '1;
    @(posedge clk);
    #0.1;
    model_ren = 1'b0;
    model_wen = 1'b0;
    if (model_rdata !== 64'hFFFF_0000_FFFF_0000) begin
      model_errors++;
      $error("register-file model: read during another write gave %h", model_rdata);
    end
    @(posedge clk);
    #0.1;
    if (four_state && model_rdata !== 'x) begin
      model_errors++;
      $error("register-file model: data %h after an edge without a read", model_rdata);
    end
    model_expect(5, 64'h5555_5555_5555_5555);
    model_expect(9, 64'hFFFF_0000_FFFF_0000);
  endtask

  // NARROWING CASE
  // With +vectors=FILE the bench calls the narrowing functions of lane 0 and
  // the hub on the model's vectors and stops. A site with no vectors fails,
  // so a short or empty file cannot pass.
  localparam int NARROWING_SITES = 8;
  localparam string NARROWING_NAMES [NARROWING_SITES] = '{"t", "u", "P", "g", "w", "w_hi", "pi", "p"};

  task automatic check_narrowing(input string name);
    int          fd;
    string       site;
    string       label;
    string       rest;
    logic [63:0] input_a;
    logic [63:0] input_b;
    logic [63:0] want;
    logic [63:0] got;
    int          index;
    int          checked [NARROWING_SITES];
    int          wrong [NARROWING_SITES];
    int          failures;
    fd = $fopen(name, "r");
    if (fd == 0)
      $fatal(1, "cannot open narrowing vectors %s", name);
    for (int s = 0; s < NARROWING_SITES; s++) begin
      checked[s] = 0;
      wrong[s] = 0;
    end
    while ($fscanf(fd, "%s", site) == 1) begin
      if (site.substr(0, 0) == "#") begin
        void'($fgets(rest, fd));
        continue;
      end
      if ($fscanf(fd, "%s %h %h %h", label, input_a, input_b, want) != 4)
        $fatal(1, "narrowing vectors: short line at site %s", site);
      index = -1;
      for (int s = 0; s < NARROWING_SITES; s++)
        if (site == NARROWING_NAMES[s])
          index = s;
      got = '0;
      case (site)
        "t":    got[24:0] = g_lane[0].u_lane.narrow_t(input_a[54:0]);
        "u":    got[24:0] = g_lane[0].u_lane.narrow_u(input_a[23:0], input_b[24:0]);
        "P":    got[23:0] = g_lane[0].u_lane.narrow_entry(input_a[43:0]);
        "g":    got[23:0] = g_lane[0].u_lane.narrow_g(input_a[43:0]);
        "w":    got[31:0] = u_hub.add_w(input_a[31:0], g_lane[0].u_lane.narrow_delta(input_b[43:0]));
        "w_hi": got[23:0] = u_hub.narrow_w(input_a[31:0]);
        "pi":   got[23:0] = g_lane[0].u_lane.narrow_pi(input_a[47:0]);
        "p":    got[17:0] = g_lane[0].u_lane.narrow_p(input_a[23:0]);
        default: $fatal(1, "narrowing vectors: unknown site %s", site);
      endcase
      checked[index]++;
      if (got !== want) begin
        wrong[index]++;
        $display("narrowing %s %s: input %h %h, RTL %h, model %h", site, label, input_a, input_b, got, want);
      end
    end
    $fclose(fd);

    failures = 0;
    for (int s = 0; s < NARROWING_SITES; s++) begin
      $display("narrowing %s: %0d vectors, %0d wrong", NARROWING_NAMES[s], checked[s], wrong[s]);
      if (checked[s] == 0 || wrong[s] != 0)
        failures++;
    end
    if (failures != 0)
      $fatal(1, "ENGINE UNIT FAIL: %0d narrowing sites wrong or without vectors", failures);
    $display("ENGINE UNIT PASS");
  endtask

  // RUN
  // The narrowing case runs alone. Its process stops here after $finish,
  // because Verilator would run on to the end of the time step.
  string vector_file;

  initial begin
    if ($value$plusargs("vectors=%s", vector_file)) begin
      check_narrowing(vector_file);
      $finish;
      wait (1'b0);
    end
    if (!$value$plusargs("trace=%s", trace_file))
      $fatal(1, "no +trace=FILE");
    if (!$value$plusargs("case=%s", case_name))
      case_name = "workload";
    if (!$value$plusargs("throttle=%d", throttle))
      throttle = 0;
    if (!$value$plusargs("ready=%d", ready_percent))
      ready_percent = 100;
    if (!$value$plusargs("updates=%d", update_limit))
      update_limit = 0;
    if (!$value$plusargs("change_at=%d", change_at))
      change_at = case_name == "lambda_change" ? 6 : 0;
    if (!$value$plusargs("change_lambda=%d", change_lambda))
      change_lambda = 32113;
    if (!$value$plusargs("init_at=%d", init_at))
      init_at = 0;
    if (!$value$plusargs("applied=%d", applied_expected))
      applied_expected = -1;
    lambda_now = 32735;
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    gap_min = 1 << 30;
    gap_max = 0;
    interval_min = 1 << 30;
    interval_max = 0;

    load_trace(trace_file);
    if (update_limit == 0 || update_limit > update_count)
      update_limit = update_count;
    $display("engine bench: LANES %0d, case %s, %0d updates in %0d blocks, throttle %0d, ready %0d%%",
             LANES, case_name, update_count, block_count, throttle, ready_percent);

    repeat (64) @(negedge clk);
    rst = 1'b0;
    check_model();

    next_block = 0;
    fill_half(0, 100);
    fill_half(1, 400);
    repeat (10) @(negedge clk);
    send_control(1'b1, 1'b0, lambda_now);

    timeout_cycles = 2000 + update_limit * (throttle > 1400 ? throttle + 200 : 1400) + block_count * 2000;
    fork
      wait (sets_seen >= update_limit);
      repeat (timeout_cycles) @(posedge clk);
    join_any
    disable fork;
    repeat (200) @(posedge clk);

    $display("engine bench: %0d of %0d sets bit-exact, %0d sets wrong, %0d beats wrong",
             sets_matched, update_limit, bad_sets, bad_beats);
    $display("engine bench: r %0d checked, %0d wrong; den %0d checked, %0d wrong",
             r_seen, bad_r, den_seen, bad_den);
    $display("engine bench: serial gap %0d to %0d cycles, update interval %0d to %0d cycles",
             gap_min, gap_max, interval_min, interval_max);
    $display("engine bench: UPDATES %0d, APPLIED %0d, requests %0d", stat_updates, stat_applied, requests);
    if (sets_matched < update_limit || bad_beats != 0 || bad_r != 0 || bad_den != 0 || model_errors != 0)
      $fatal(1, "ENGINE UNIT FAIL");
    if (applied_expected >= 0 && stat_applied != 32'(applied_expected))
      $fatal(1, "ENGINE UNIT FAIL: APPLIED %0d, model %0d", stat_applied, applied_expected);
    if (update_limit == update_count && stat_updates != 32'(update_count))
      $fatal(1, "ENGINE UNIT FAIL: UPDATES %0d against %0d in the model", stat_updates, update_count);
    $display("ENGINE UNIT PASS");
    $finish;
  end

endmodule
