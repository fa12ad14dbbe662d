// Update hub: coefficients, basis buffers, p of the running update, lane broadcasts and the step 2 and 6 sums.
module dpd_hub #(
  parameter int LANES = 4
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,

  // Basis terms
  input  logic                    phi_valid,
  input  logic                    phi_band,
  input  logic [4:0]              phi_index,
  input  logic signed [17:0]      phi_re,
  input  logic signed [17:0]      phi_im,
  input  logic                    d_valid,
  input  logic                    d_band,
  input  logic signed [15:0]      d_re,
  input  logic signed [15:0]      d_im,

  // Sequencer
  input  logic                    phi_swap,
  input  logic                    w_clear,
  input  logic                    op_valid,
  input  logic [2:0]              op_step,
  input  logic [4:0]              op_row,
  input  logic [4:0]              op_col,
  input  logic                    op_band,
  input  logic [15:0]             upd_lambda,
  input  logic [17:0]             upd_inv_lambda,
  output logic                    ceiling,

  // Lanes
  input  logic [LANES-1:0][47:0]  lane_acc_re,
  input  logic [LANES-1:0][47:0]  lane_acc_im,
  input  logic [LANES-1:0][31:0]  lane_delta_re,
  input  logic [LANES-1:0][31:0]  lane_delta_im,
  input  logic [LANES-1:0][17:0]  lane_p_col_re,
  input  logic [LANES-1:0][17:0]  lane_p_col_im,
  input  logic [LANES-1:0]        lane_ceiling,
  output logic [LANES-1:0][18:0]  bc_re,
  output logic [LANES-1:0][18:0]  bc_im,
  output logic [LANES-1:0][23:0]  s2_a_re,
  output logic [LANES-1:0][23:0]  s2_a_im,
  output logic [LANES-1:0][18:0]  s2_b_re,
  output logic [LANES-1:0][18:0]  s2_b_im,
  output logic [LANES-1:0]        inv_valid,
  output logic [LANES-1:0][17:0]  inv_lambda_eff,

  // Gain
  output logic                    alpha_valid,
  output logic                    alpha_first,
  output logic                    alpha_last,
  output logic [2:0]              alpha_lane,
  output logic signed [17:0]      alpha_phi_re,
  output logic signed [17:0]      alpha_phi_im,
  output logic [15:0]             lambda_eff,

  // Coefficient read port: a read taken while free returns a cycle later
  input  logic                    coef_rd_en,
  input  logic                    coef_rd_band,
  input  logic [4:0]              coef_rd_index,
  output logic                    coef_rd_free,
  output logic [63:0]             coef_rd_data
);

  localparam int ROWS_MAX = (24 + LANES - 1) / LANES;
  localparam int LANE_BITS = LANES > 1 ? $clog2(LANES) : 1;

  localparam logic [2:0] STEP_1 = 3'd1;
  localparam logic [2:0] STEP_2 = 3'd2;
  localparam logic [2:0] STEP_5 = 3'd5;
  localparam logic [2:0] STEP_6 = 3'd6;

  localparam logic [15:0] UNITY_LAMBDA     = 16'd32768;
  localparam logic [17:0] UNITY_INV_LAMBDA = 18'd131072;

  typedef struct packed {
    logic [2:0] step;
    logic [4:0] row;
    logic [4:0] col;
    logic       band;
  } hub_op_t;

  // NARROWING
  function automatic logic signed [23:0] narrow_w(input logic signed [31:0] value);
    logic signed [24:0] rounded;
    logic               round_up;
    round_up = value[7] & ((|value[6:0]) | value[8]);
    rounded = 25'($signed(value[31:8])) + 25'(round_up);
    if (rounded > 25'sd8388607)
      return 24'sd8388607;
    if (rounded < -25'sd8388607)
      return -24'sd8388607;
    return rounded[23:0];
  endfunction

  function automatic logic signed [31:0] add_w(input logic signed [31:0] value, input logic signed [31:0] delta);
    logic signed [32:0] sum;
    sum = 33'(value) + 33'(delta);
    if (sum > 33'sd2147483647)
      return 32'sd2147483647;
    if (sum < -33'sd2147483647)
      return -32'sd2147483647;
    return sum[31:0];
  endfunction

  // Lane of column or index t, kept in range for the checker of indexes
  function automatic logic [LANE_BITS-1:0] lane_of(input logic [4:0] index);
    int lane;
    lane = int'(index) % LANES;
    return LANE_BITS'(lane < LANES ? lane : 0);
  endfunction

  function automatic logic [4:0] term_of(input logic [4:0] index);
    return index < 5'd24 ? index : 5'd0;
  endfunction

  function automatic int terms_of_row(input int row);
    return 24 - row * LANES < LANES ? 24 - row * LANES : LANES;
  endfunction

  // UNIT CLOCK GATE
  logic       hub_clk;
  logic       hub_busy;
  logic [4:0] drain;

  assign hub_busy = rst | op_valid | phi_valid | d_valid | phi_swap | w_clear | coef_rd_en | (drain != '0);

  dpd_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (hub_busy),
    .test_enable (scan_en),
    .gated_clk   (hub_clk)
  );

  always_ff @(posedge hub_clk) begin
    if (rst)
      drain <= '0;
    else if (op_valid)
      drain <= 5'd24;
    else if (drain != '0)
      drain <= drain - 5'd1;
  end

  // OPERATION PIPELINE
  logic [9:1] hop_valid;
  hub_op_t    hop [1:9];

  always_ff @(posedge hub_clk) begin
    if (rst)
      hop_valid <= '0;
    else
      hop_valid <= {hop_valid[8:1], op_valid};
  end

  always_ff @(posedge hub_clk) begin
    hop[1] <= '{step: op_step, row: op_row, col: op_col, band: op_band};
    for (int k = 2; k <= 9; k++)
      hop[k] <= hop[k - 1];
  end

  // BASIS BUFFERS
  // The basis writes the next buffers; the sequencer moves both bands to the
  // current buffers at a sample boundary.
  logic signed [17:0] phi_next_re [2][24];
  logic signed [17:0] phi_next_im [2][24];
  logic signed [17:0] phi_cur_re [2][24];
  logic signed [17:0] phi_cur_im [2][24];
  logic signed [15:0] d_next_re [2];
  logic signed [15:0] d_next_im [2];
  logic signed [15:0] d_cur_re [2];
  logic signed [15:0] d_cur_im [2];

  always_ff @(posedge hub_clk) begin
    if (phi_valid) begin
      phi_next_re[phi_band][phi_index] <= phi_re;
      phi_next_im[phi_band][phi_index] <= phi_im;
    end
    if (d_valid) begin
      d_next_re[d_band] <= d_re;
      d_next_im[d_band] <= d_im;
    end
    if (phi_swap) begin
      phi_cur_re <= phi_next_re;
      phi_cur_im <= phi_next_im;
      d_cur_re <= d_next_re;
      d_cur_im <= d_next_im;
    end
  end

  // COEFFICIENTS
  logic signed [31:0] w_re [2][24];
  logic signed [31:0] w_im [2][24];

  // P OF THE RUNNING UPDATE
  // The lane that owns row j gives p_j two cycles after the issue.
  logic signed [17:0] p_pick_re;
  logic signed [17:0] p_pick_im;

  always_ff @(posedge hub_clk) begin
    if (hop_valid[2] && hop[2].step == STEP_5) begin
      p_pick_re <= $signed(lane_p_col_re[lane_of(hop[2].col)]);
      p_pick_im <= $signed(lane_p_col_im[lane_of(hop[2].col)]);
    end
  end

  // LANE BROADCAST
  // One copy of the register for each lane.
  logic signed [17:0] e_re;
  logic signed [17:0] e_im;
  logic signed [18:0] bc_next_re;
  logic signed [18:0] bc_next_im;

  always_comb begin
    case (hop[3].step)
      STEP_1: begin
        bc_next_re = 19'(phi_cur_re[hop[3].band][term_of(hop[3].col)]);
        bc_next_im = 19'(phi_cur_im[hop[3].band][term_of(hop[3].col)]);
      end
      STEP_5: begin
        bc_next_re = 19'(p_pick_re);
        bc_next_im = -19'(p_pick_im);
      end
      default: begin
        bc_next_re = 19'(e_re);
        bc_next_im = -19'(e_im);
      end
    endcase
  end

  always_ff @(posedge hub_clk) begin
    if (hop_valid[3] && (hop[3].step == STEP_1 || hop[3].step == STEP_5 || hop[3].step == STEP_6)) begin
      for (int l = 0; l < LANES; l++) begin
        bc_re[l] <= bc_next_re;
        bc_im[l] <= bc_next_im;
      end
    end
  end

  // ROW OF W FOR EACH LANE
  // Step 2 reads w three cycles after issue and step 6 seven cycles after,
  // through one multiplexer for each lane; the two never meet. The
  // coefficient port reads entry t through that of lane t mod LANES.
  logic               w_read_step2;
  logic               w_read_step6;
  logic [4:0]         w_read_row;
  logic               w_read_band;
  logic signed [31:0] lane_w_re [LANES];
  logic signed [31:0] lane_w_im [LANES];
  logic signed [17:0] lane_phi_re [LANES];
  logic signed [17:0] lane_phi_im [LANES];

  assign w_read_step2 = hop_valid[3] && hop[3].step == STEP_2;
  assign w_read_step6 = hop_valid[7] && hop[7].step == STEP_6;
  assign coef_rd_free = !w_read_step2 && !w_read_step6;

  always_comb begin
    if (w_read_step6) begin
      w_read_row = hop[7].row;
      w_read_band = hop[7].band;
    end else if (w_read_step2) begin
      w_read_row = hop[3].row;
      w_read_band = hop[3].band;
    end else begin
      w_read_row = 5'(int'(coef_rd_index) / LANES);
      w_read_band = coef_rd_band;
    end
  end

  always_ff @(posedge hub_clk) begin
    if (coef_rd_en && coef_rd_free)
      coef_rd_data <= {lane_w_im[lane_of(coef_rd_index)], lane_w_re[lane_of(coef_rd_index)]};
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_w_re[l] = '0;
      lane_w_im[l] = '0;
      lane_phi_re[l] = '0;
      lane_phi_im[l] = '0;
      for (int r = 0; r < ROWS_MAX; r++) begin
        if (r * LANES + l < 24 && int'(w_read_row) == r) begin
          lane_w_re[l] = w_re[w_read_band][r * LANES + l];
          lane_w_im[l] = w_im[w_read_band][r * LANES + l];
          lane_phi_re[l] = phi_cur_re[w_read_band][r * LANES + l];
          lane_phi_im[l] = phi_cur_im[w_read_band][r * LANES + l];
        end
      end
    end
  end

  // STEP 2 OPERANDS
  // Each lane gets w_hi and conj(phi) of its own row, so its product is
  // conj(conj(w_hi) phi); the imaginary part of yhat is negated below.
  always_ff @(posedge hub_clk) begin
    if (w_read_step2) begin
      for (int l = 0; l < LANES; l++) begin
        s2_a_re[l] <= narrow_w(lane_w_re[l]);
        s2_a_im[l] <= narrow_w(lane_w_im[l]);
        s2_b_re[l] <= 19'(lane_phi_re[l]);
        s2_b_im[l] <= -19'(lane_phi_im[l]);
      end
    end
  end

  // STEP 6
  // The row of w is taken one cycle ahead of the lanes' products, which
  // arrive eight cycles after issue; the sum is registered before it fans
  // out to the entries, so w is written ten cycles after issue.
  logic signed [31:0] step6_w_re [LANES];
  logic signed [31:0] step6_w_im [LANES];
  logic signed [31:0] step6_sum_re [LANES];
  logic signed [31:0] step6_sum_im [LANES];

  always_ff @(posedge hub_clk) begin
    if (w_read_step6) begin
      step6_w_re <= lane_w_re;
      step6_w_im <= lane_w_im;
    end
    if (hop_valid[8] && hop[8].step == STEP_6) begin
      for (int l = 0; l < LANES; l++) begin
        step6_sum_re[l] <= add_w(step6_w_re[l], $signed(lane_delta_re[l]));
        step6_sum_im[l] <= add_w(step6_w_im[l], $signed(lane_delta_im[l]));
      end
    end
  end

  always_ff @(posedge hub_clk) begin
    if (w_clear) begin
      for (int b = 0; b < 2; b++) begin
        for (int i = 0; i < 24; i++) begin
          w_re[b][i] <= '0;
          w_im[b][i] <= '0;
        end
      end
    end else if (hop_valid[9] && hop[9].step == STEP_6) begin
      for (int l = 0; l < LANES; l++) begin
        for (int r = 0; r < ROWS_MAX; r++) begin
          if (r * LANES + l < 24 && int'(hop[9].row) == r) begin
            w_re[hop[9].band][r * LANES + l] <= step6_sum_re[l];
            w_im[hop[9].band][r * LANES + l] <= step6_sum_im[l];
          end
        end
      end
    end
  end

  // STEP 2 SUM AND ERROR
  // The lanes hold their partial sums until the next update, so the first
  // adder reads them directly.
  logic [3:0]         err_valid;
  logic               err_band;
  logic signed [47:0] sum_even_re;
  logic signed [47:0] sum_even_im;
  logic signed [47:0] sum_odd_re;
  logic signed [47:0] sum_odd_im;
  logic signed [47:0] half_even_re;
  logic signed [47:0] half_even_im;
  logic signed [47:0] half_odd_re;
  logic signed [47:0] half_odd_im;
  logic signed [47:0] total_re;
  logic signed [47:0] total_im;
  logic signed [32:0] yhat_re;
  logic signed [32:0] yhat_im;
  logic               err_start;

  function automatic logic signed [32:0] narrow_yhat(input logic signed [47:0] sum);
    logic round_up;
    round_up = sum[15] & ((|sum[14:0]) | sum[16]);
    return 33'($signed(sum[47:16])) + 33'(round_up);
  endfunction

  function automatic logic signed [17:0] error_of(input logic signed [15:0] d, input logic signed [33:0] yhat);
    logic signed [33:0] difference;
    difference = (34'(d) <<< 1) - yhat;
    if (difference > 34'sd131071)
      return 18'sd131071;
    if (difference < -34'sd131071)
      return -18'sd131071;
    return difference[17:0];
  endfunction

  assign err_start = hop_valid[8] && hop[8].step == STEP_2 && int'(hop[8].row) == ROWS_MAX - 1;

  always_comb begin
    sum_even_re = '0;
    sum_even_im = '0;
    sum_odd_re = '0;
    sum_odd_im = '0;
    for (int l = 0; l < LANES; l += 2) begin
      sum_even_re = sum_even_re + $signed(lane_acc_re[l]);
      sum_even_im = sum_even_im + $signed(lane_acc_im[l]);
    end
    for (int l = 1; l < LANES; l += 2) begin
      sum_odd_re = sum_odd_re + $signed(lane_acc_re[l]);
      sum_odd_im = sum_odd_im + $signed(lane_acc_im[l]);
    end
  end

  always_ff @(posedge hub_clk) begin
    if (rst)
      err_valid <= '0;
    else
      err_valid <= {err_valid[2:0], err_start};
  end

  always_ff @(posedge hub_clk) begin
    if (err_start) begin
      err_band <= hop[8].band;
      half_even_re <= sum_even_re;
      half_even_im <= sum_even_im;
      half_odd_re <= sum_odd_re;
      half_odd_im <= sum_odd_im;
    end
    if (err_valid[0]) begin
      total_re <= half_even_re + half_odd_re;
      total_im <= half_even_im + half_odd_im;
    end
    if (err_valid[1]) begin
      yhat_re <= narrow_yhat(total_re);
      yhat_im <= narrow_yhat(total_im);
    end
    if (err_valid[2]) begin
      e_re <= error_of(d_cur_re[err_band], 34'(yhat_re));
      e_im <= error_of(d_cur_im[err_band], -34'(yhat_im));
    end
  end

  // ALPHA TERMS
  // The lanes finish a row of step 1 together; their pi values go to the
  // gain one a cycle, in row order, with phi of the same row.
  logic       burst_active;
  logic [2:0] burst_term;
  logic [4:0] burst_row;
  logic       burst_band;
  logic [4:0] alpha_index;
  logic       burst_start;

  assign burst_start = hop_valid[8] && hop[8].step == STEP_1 && hop[8].col == 5'd23;

  always_ff @(posedge hub_clk) begin
    if (rst) begin
      alpha_valid <= 1'b0;
      burst_active <= 1'b0;
    end else begin
      alpha_valid <= burst_start || burst_active;
      if (burst_start) begin
        burst_active <= terms_of_row(int'(hop[8].row)) > 1;
        burst_term <= 3'd1;
      end else if (burst_active) begin
        burst_active <= int'(burst_term) + 1 < terms_of_row(int'(burst_row));
        burst_term <= burst_term + 3'd1;
      end
    end
  end

  always_ff @(posedge hub_clk) begin
    if (burst_start) begin
      burst_row <= hop[8].row;
      burst_band <= hop[8].band;
      alpha_lane <= '0;
      alpha_first <= hop[8].row == '0;
      alpha_last <= int'(hop[8].row) == ROWS_MAX - 1 && terms_of_row(int'(hop[8].row)) == 1;
      alpha_index <= hop[8].row == '0 ? 5'd1 : alpha_index + 5'd1;
      alpha_phi_re <= phi_cur_re[hop[8].band][term_of(hop[8].row == '0 ? 5'd0 : alpha_index)];
      alpha_phi_im <= phi_cur_im[hop[8].band][term_of(hop[8].row == '0 ? 5'd0 : alpha_index)];
    end else if (burst_active) begin
      alpha_lane <= burst_term;
      alpha_first <= 1'b0;
      alpha_last <= int'(burst_row) == ROWS_MAX - 1 && int'(burst_term) == terms_of_row(int'(burst_row)) - 1;
      alpha_index <= alpha_index + 5'd1;
      alpha_phi_re <= phi_cur_re[burst_band][term_of(alpha_index)];
      alpha_phi_im <= phi_cur_im[burst_band][term_of(alpha_index)];
    end
  end

  // CEILING AND FORGETTING FACTOR
  // Decided one cycle after the last diagonal entry has been compared.
  logic step1_end;

  assign step1_end = hop_valid[6] && hop[6].step == STEP_1 && int'(hop[6].row) == ROWS_MAX - 1 && hop[6].col == 5'd23;

  always_ff @(posedge hub_clk) begin
    if (rst) begin
      inv_valid <= '0;
      ceiling <= 1'b0;
    end else begin
      inv_valid <= {LANES{step1_end}};
      if (step1_end)
        ceiling <= |lane_ceiling;
    end
  end

  always_ff @(posedge hub_clk) begin
    if (step1_end) begin
      lambda_eff <= |lane_ceiling ? UNITY_LAMBDA : upd_lambda;
      for (int l = 0; l < LANES; l++)
        inv_lambda_eff[l] <= |lane_ceiling ? UNITY_INV_LAMBDA : upd_inv_lambda;
    end
  end

  // SCHEDULE CHECKS
  a_swap_alone: assert property (@(posedge hub_clk) disable iff (rst !== 1'b0) phi_swap |-> !phi_valid && !d_valid);
  a_error_alone: assert property (@(posedge hub_clk) disable iff (rst !== 1'b0) err_start |-> err_valid == '0);
  a_w_read_alone: assert property (@(posedge hub_clk) disable iff (rst !== 1'b0) !(w_read_step6 && w_read_step2));

endmodule
