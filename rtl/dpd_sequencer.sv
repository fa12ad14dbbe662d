// Update sequencer: sample walk, band alternation, update schedule, init walk and control sampling.
module dpd_sequencer #(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   rst,

  // Capture
  input  logic [1:0]             full,
  input  logic [39:0]            band0_energy0,
  input  logic [39:0]            band0_energy1,
  input  logic [39:0]            band1_energy0,
  input  logic [39:0]            band1_energy1,
  output logic [1:0]             half_release,

  // Basis requests
  output logic                   sample_req,
  output logic                   sample_half,
  output logic [7:0]             sample_index,
  output logic [2:0]             sample_set,
  output logic [1:0]             sample_silent,
  input  logic                   sample_done,

  // Control values
  input  logic                   ctl_valid,
  input  logic                   ctl_run,
  input  logic                   ctl_init,
  input  logic [15:0]            ctl_lambda,
  input  logic [17:0]            ctl_inv_lambda,
  input  logic [2:0]             ctl_set,
  input  logic [15:0]            ctl_throttle,
  input  logic [15:0]            ctl_floor,

  // Status
  output logic                   stat_running,
  output logic [1:0]             stat_silent,
  output logic [1:0]             stat_ceiling,
  output logic                   stat_init_busy,
  output logic                   stat_pending,
  output logic [31:0]            stat_updates,
  output logic [31:0]            stat_applied,

  // Operation stream, one copy for each lane and one for the hub
  output logic [LANES-1:0]       lane_op_valid,
  output logic [LANES-1:0][2:0]  lane_op_step,
  output logic [LANES-1:0][4:0]  lane_op_row,
  output logic [LANES-1:0][4:0]  lane_op_col,
  output logic [LANES-1:0]       lane_op_band,
  output logic [LANES-1:0]       lane_op_held,
  output logic                   hub_op_valid,
  output logic [2:0]             hub_op_step,
  output logic [4:0]             hub_op_row,
  output logic [4:0]             hub_op_col,
  output logic                   hub_op_band,

  // Hub
  output logic                   phi_swap,
  output logic                   w_clear,
  output logic [15:0]            upd_lambda,
  output logic [17:0]            upd_inv_lambda,
  input  logic                   ceiling,

  // Coefficient port
  output logic                   coef_start,
  output logic                   coef_band,
  output logic                   coef_held,
  input  logic                   set_done,
  input  logic                   set_done_band
);

  // SCHEDULE CONSTANTS
  // Rows a lane serves, the terms of the last alpha burst and the serial gap
  // from the last step 1 issue to the first step 5 issue. r reaches the
  // lanes 25 cycles after the last step 1 issue plus one cycle for each
  // further alpha term, and is first used 8 cycles after a step 5 issue.
  localparam int ROWS_MAX   = (24 + LANES - 1) / LANES;
  localparam int LAST_TERMS = 24 - LANES * (ROWS_MAX - 1);
  localparam int GAP_R      = 16 + LAST_TERMS;
  localparam int GAP        = GAP_R > ROWS_MAX + 1 ? GAP_R : ROWS_MAX + 1;
  localparam int GAP_LIMIT  = 32;
  localparam int INIT_DRAIN = 20;
  localparam int COEF_DELAY = 11;

  localparam logic [2:0] STEP_1    = 3'd1;
  localparam logic [2:0] STEP_2    = 3'd2;
  localparam logic [2:0] STEP_4    = 3'd4;
  localparam logic [2:0] STEP_5    = 3'd5;
  localparam logic [2:0] STEP_6    = 3'd6;
  localparam logic [2:0] STEP_INIT = 3'd7;

  localparam logic [15:0] LAMBDA_RESET     = 16'd32735;
  localparam logic [17:0] INV_LAMBDA_RESET = 18'd131204;

  // CONTROL VALUES
  // Pending values as last received; taken at each basis request and every
  // cycle while the walk is idle.
  logic        pend_run;
  logic [15:0] pend_lambda;
  logic [17:0] pend_inv_lambda;
  logic [2:0]  pend_set;
  logic [15:0] pend_throttle;
  logic [15:0] pend_floor;
  logic        init_command;
  logic        ctl_new;
  logic        take;
  logic        samp_run;
  logic [15:0] samp_floor;

  always_ff @(posedge clk) begin
    if (rst) begin
      pend_run <= 1'b0;
      pend_lambda <= LAMBDA_RESET;
      pend_inv_lambda <= INV_LAMBDA_RESET;
      pend_set <= '0;
      pend_throttle <= '0;
      pend_floor <= 16'd1;
    end else if (ctl_valid) begin
      pend_run <= ctl_run;
      pend_lambda <= ctl_lambda;
      pend_inv_lambda <= ctl_inv_lambda;
      pend_set <= ctl_set;
      pend_throttle <= ctl_throttle;
      pend_floor <= ctl_floor;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      init_command <= 1'b0;
      ctl_new <= 1'b0;
      samp_run <= 1'b0;
      samp_floor <= 16'd1;
    end else begin
      if (ctl_valid) begin
        ctl_new <= 1'b1;
        if (ctl_init)
          init_command <= 1'b1;
      end else if (take) begin
        ctl_new <= 1'b0;
        init_command <= 1'b0;
      end
      if (take) begin
        samp_run <= pend_run;
        samp_floor <= pend_floor;
      end
    end
  end

  // SAMPLE WALK
  logic       walk_half;
  logic       walk_active;
  logic [8:0] walk_index;
  logic       req_busy;
  logic       req_bearing;
  logic       req_last;
  logic [1:0] blk_silent;
  logic [1:0] start_silent;
  logic [7:0] req_index;
  logic       can_request;
  logic       idle;

  // Next sample with updates, from its request until its buffers are taken
  logic        next_busy;
  logic        next_ready;
  logic [15:0] next_lambda;
  logic [17:0] next_inv_lambda;
  logic [15:0] next_throttle;
  logic [1:0]  next_silent;
  logic        next_init;
  logic        next_new;

  // Values taken since the last sample with updates was requested
  logic after_init;
  logic after_new;

  function automatic logic is_silent(input logic [39:0] energy, input logic [15:0] floor_value);
    return energy[39:16] < {8'd0, floor_value};
  endfunction

  assign start_silent[0] = is_silent(walk_half ? band0_energy1 : band0_energy0, samp_floor);
  assign start_silent[1] = is_silent(walk_half ? band1_energy1 : band1_energy0, samp_floor);
  assign req_index = walk_active ? walk_index[7:0] : 8'd0;

  assign can_request = !req_busy && pend_run && (walk_active ? !walk_index[8] : full[walk_half])
                       && (req_index < 8'd2 || !next_busy);
  assign idle = !req_busy && (!pend_run || (!walk_active && !full[walk_half]));
  assign take = can_request || idle;

  always_ff @(posedge clk) begin
    if (rst) begin
      walk_half <= 1'b0;
      walk_active <= 1'b0;
      walk_index <= '0;
      req_busy <= 1'b0;
      sample_req <= 1'b0;
      half_release <= '0;
      blk_silent <= '0;
    end else begin
      sample_req <= can_request;
      half_release <= '0;
      if (can_request) begin
        req_busy <= 1'b1;
        walk_index <= {1'b0, req_index} + 9'd1;
        if (!walk_active) begin
          walk_active <= 1'b1;
          blk_silent <= start_silent;
        end
      end else if (req_busy && sample_done) begin
        req_busy <= 1'b0;
        if (req_last) begin
          half_release[walk_half] <= 1'b1;
          walk_active <= 1'b0;
          walk_half <= !walk_half;
          walk_index <= '0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (can_request) begin
      sample_half <= walk_half;
      sample_index <= req_index;
      sample_set <= pend_set;
      sample_silent <= walk_active ? blk_silent : start_silent;
      req_bearing <= req_index >= 8'd2;
      req_last <= req_index == 8'd255;
    end
  end

  // SAMPLE SLOTS
  logic [1:0]  cur_bands;                  // bands of the running sample still to update
  logic [15:0] cur_lambda;
  logic [17:0] cur_inv_lambda;
  logic [15:0] cur_throttle;
  logic [1:0]  cur_silent;
  logic        swap;
  logic        init_due;
  logic        init_start;
  logic        drained;
  logic        engine_idle;
  logic        applied_pending;

  logic        after_init_left;
  logic        next_init_left;

  // An init walk consumes the flag that it was started for, so a command
  // taken in the same cycle stays pending.
  assign init_due = next_busy ? next_init : after_init;
  assign after_init_left = after_init && !(init_start && !next_busy);
  assign next_init_left = next_init && !(init_start && next_busy);

  always_ff @(posedge clk) begin
    if (rst) begin
      next_busy <= 1'b0;
      next_ready <= 1'b0;
      next_init <= 1'b0;
      next_new <= 1'b0;
      after_init <= 1'b1;
      after_new <= 1'b0;
    end else if (can_request && req_index >= 8'd2) begin
      next_busy <= 1'b1;
      next_ready <= 1'b0;
      next_init <= after_init_left || init_command;
      next_new <= after_new || ctl_new;
      after_init <= 1'b0;
      after_new <= 1'b0;
    end else begin
      after_init <= after_init_left || (take && init_command);
      after_new <= after_new || (take && ctl_new);
      next_init <= next_init_left;
      if (req_busy && sample_done && req_bearing)
        next_ready <= 1'b1;
      if (swap)
        next_busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (can_request && req_index >= 8'd2) begin
      next_lambda <= pend_lambda;
      next_inv_lambda <= pend_inv_lambda;
      next_throttle <= pend_throttle;
      next_silent <= walk_active ? blk_silent : start_silent;
    end
  end

  // UPDATE SCHEDULE
  typedef enum logic [2:0] {
    ENGINE_IDLE,
    ENGINE_STEP1,
    ENGINE_GAP,
    ENGINE_STEP5,
    ENGINE_STEP4,
    ENGINE_STEP6,
    ENGINE_INIT,
    ENGINE_DRAIN
  } engine_t;

  engine_t     engine;
  logic [4:0]  row;
  logic [4:0]  col;
  logic [5:0]  gap_count;
  logic        upd_band;
  logic        upd_held;
  logic [1:0]  set_pending;
  logic [15:0] since_start;
  logic        upd_start;
  logic        start_band;
  logic [4:0]  coef_wait;
  logic        coef_wait_band;
  logic        coef_wait_held;
  logic        last_col;
  logic        last_row;
  logic        step6_end;

  assign engine_idle = engine == ENGINE_IDLE;
  assign last_col = col == 5'd23;
  assign last_row = int'(row) == ROWS_MAX - 1;
  assign start_band = !cur_bands[0];

  // A sample's buffers move to the hub's current buffers once every update
  // of the sample before has started and the last one is past step 5, which
  // is the last use of phi and d.
  assign swap = next_busy && next_ready && !next_init && cur_bands == '0
                && (engine_idle || engine == ENGINE_STEP4 || engine == ENGINE_STEP6);

  assign step6_end = engine == ENGINE_STEP6 && last_row;
  assign upd_start = (engine_idle || step6_end) && !init_start && cur_bands != '0 && !set_pending[start_band]
                     && since_start >= cur_throttle;
  assign drained = engine_idle && cur_bands == '0 && set_pending == '0 && coef_wait == '0;
  assign init_start = init_due && drained;

  always_ff @(posedge clk) begin
    if (rst) begin
      engine <= ENGINE_IDLE;
      cur_bands <= '0;
      set_pending <= '0;
      since_start <= '1;
      coef_wait <= '0;
      applied_pending <= 1'b0;
      stat_updates <= '0;
      stat_applied <= '0;
      stat_ceiling <= '0;
    end else begin
      if (since_start != '1)
        since_start <= since_start + 16'd1;
      if (set_done)
        set_pending[set_done_band] <= 1'b0;
      if (coef_wait != '0)
        coef_wait <= coef_wait - 5'd1;
      if (coef_wait == 5'd1)
        stat_ceiling[coef_wait_band] <= ceiling;

      if (swap) begin
        cur_bands <= ~next_silent;
        if (next_new)
          applied_pending <= 1'b1;
      end

      if (upd_start) begin
        cur_bands[start_band] <= 1'b0;
        set_pending[start_band] <= 1'b1;
        since_start <= 16'd1;
        stat_updates <= stat_updates + 32'd1;
        if (applied_pending) begin
          stat_applied <= stat_updates;
          applied_pending <= 1'b0;
        end
      end

      case (engine)
        ENGINE_IDLE: begin
          if (init_start)
            engine <= ENGINE_INIT;
          else if (upd_start)
            engine <= ENGINE_STEP1;
        end
        ENGINE_STEP1: begin
          if (last_col && last_row)
            engine <= ENGINE_GAP;
        end
        ENGINE_GAP: begin
          if (int'(gap_count) == GAP - 1)
            engine <= ENGINE_STEP5;
        end
        ENGINE_STEP5: begin
          if (last_col && last_row)
            engine <= ENGINE_STEP4;
        end
        ENGINE_STEP4: begin
          if (last_row)
            engine <= ENGINE_STEP6;
        end
        ENGINE_STEP6: begin
          if (last_row) begin
            engine <= upd_start ? ENGINE_STEP1 : ENGINE_IDLE;
            coef_wait <= 5'(COEF_DELAY);
          end
        end
        ENGINE_INIT: begin
          if (last_col && last_row)
            engine <= ENGINE_DRAIN;
        end
        default: begin
          if (int'(col) == INIT_DRAIN)
            engine <= ENGINE_IDLE;
        end
      endcase
    end
  end

  // Row, column and gap counters
  always_ff @(posedge clk) begin
    if (upd_start) begin
      upd_band <= start_band;
      upd_held <= cur_silent[!start_band];
      upd_lambda <= cur_lambda;
      upd_inv_lambda <= cur_inv_lambda;
    end
    case (engine)
      ENGINE_IDLE: begin
        row <= '0;
        col <= '0;
      end
      ENGINE_STEP1, ENGINE_STEP5, ENGINE_INIT: begin
        col <= last_col ? 5'd0 : col + 5'd1;
        if (last_col)
          row <= last_row ? 5'd0 : row + 5'd1;
        gap_count <= 6'd1;
      end
      ENGINE_GAP: begin
        gap_count <= gap_count + 6'd1;
      end
      ENGINE_STEP4: begin
        row <= last_row ? 5'd0 : row + 5'd1;
      end
      ENGINE_STEP6: begin
        row <= last_row ? 5'd0 : row + 5'd1;
        if (last_row) begin
          coef_wait_band <= upd_band;
          coef_wait_held <= upd_held;
        end
      end
      default: begin
        col <= col + 5'd1;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (swap) begin
      cur_lambda <= next_lambda;
      cur_inv_lambda <= next_inv_lambda;
      cur_throttle <= next_throttle;
      cur_silent <= next_silent;
    end
  end

  // OPERATION STREAM
  logic       op_valid;
  logic [2:0] op_step;
  logic [4:0] op_row;

  always_comb begin
    op_valid = 1'b1;
    op_step = STEP_1;
    op_row = row;
    case (engine)
      ENGINE_STEP1: op_step = STEP_1;
      ENGINE_STEP5: op_step = STEP_5;
      ENGINE_STEP4: op_step = STEP_4;
      ENGINE_STEP6: op_step = STEP_6;
      ENGINE_INIT:  op_step = STEP_INIT;
      ENGINE_GAP: begin
        op_step = STEP_2;
        op_row = 5'(gap_count - 6'd1);
        op_valid = int'(gap_count) <= ROWS_MAX;
      end
      default: op_valid = 1'b0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_op_valid <= '0;
      hub_op_valid <= 1'b0;
    end else begin
      lane_op_valid <= {LANES{op_valid}};
      hub_op_valid <= op_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (op_valid) begin
      for (int l = 0; l < LANES; l++) begin
        lane_op_step[l] <= op_step;
        lane_op_row[l] <= op_row;
        lane_op_col[l] <= col;
        lane_op_band[l] <= upd_band;
        lane_op_held[l] <= upd_held;
      end
      hub_op_step <= op_step;
      hub_op_row <= op_row;
      hub_op_col <= col;
      hub_op_band <= upd_band;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      phi_swap <= 1'b0;
      w_clear <= 1'b0;
      coef_start <= 1'b0;
    end else begin
      phi_swap <= swap;
      w_clear <= engine_idle && init_start;
      coef_start <= coef_wait == 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (coef_wait == 5'd1) begin
      coef_band <= coef_wait_band;
      coef_held <= coef_wait_held;
    end
  end

  // STATUS
  assign stat_running = samp_run || req_busy || next_busy || cur_bands != '0 || !engine_idle;
  assign stat_silent = blk_silent;
  assign stat_init_busy = init_due || engine == ENGINE_INIT || engine == ENGINE_DRAIN;
  assign stat_pending = ctl_new;

  // SERIAL GAP
  // Cycles from the last step 1 issue to the first step 5 issue, counted on
  // the operation stream as the lanes see it.
  logic [5:0] gap_timer;
  logic       hub_step1_last;
  logic       hub_step5_first;

  assign hub_step1_last = hub_op_valid && hub_op_step == STEP_1 && int'(hub_op_row) == ROWS_MAX - 1
                          && hub_op_col == 5'd23;
  assign hub_step5_first = hub_op_valid && hub_op_step == STEP_5 && hub_op_row == '0 && hub_op_col == '0;

  always_ff @(posedge clk) begin
    if (rst)
      gap_timer <= '0;
    else if (hub_step1_last)
      gap_timer <= 6'd1;
    else if (hub_step5_first)
      gap_timer <= '0;
    else if (gap_timer != '0 && gap_timer != '1)
      gap_timer <= gap_timer + 6'd1;
  end

  a_serial_gap: assert property (@(posedge clk) disable iff (rst !== 1'b0)
                                 hub_step5_first |-> gap_timer != '0 && int'(gap_timer) <= GAP_LIMIT);
  a_rows_for_step6: assert property (@(posedge clk) ROWS_MAX >= 4);
  a_one_request: assert property (@(posedge clk) disable iff (rst !== 1'b0) sample_done |-> req_busy);

endmodule
