// Update lane: complex multiply-accumulate, step 5 scaling and the matrix banks of its rows.
module dpd_lane #(
  parameter int LANES = 4,
  parameter int LANE  = 0
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,

  // Operation stream from the sequencer
  input  logic               op_valid,
  input  logic [2:0]         op_step,
  input  logic [4:0]         op_row,       // local row
  input  logic [4:0]         op_col,
  input  logic               op_band,
  input  logic               op_held,

  // Operands from the hub and the gain
  input  logic signed [18:0] bc_re,
  input  logic signed [18:0] bc_im,
  input  logic signed [23:0] s2_a_re,
  input  logic signed [23:0] s2_a_im,
  input  logic signed [18:0] s2_b_re,
  input  logic signed [18:0] s2_b_im,
  input  logic               inv_valid,
  input  logic [17:0]        inv_lambda_eff,
  input  logic               r_valid,
  input  logic [17:0]        r_in,

  // Results
  output logic signed [23:0] pi_re,
  output logic signed [23:0] pi_im,
  output logic signed [47:0] acc_re,
  output logic signed [47:0] acc_im,
  output logic signed [31:0] delta_re,
  output logic signed [31:0] delta_im,
  output logic signed [17:0] p_col_re,     // p of column j in step 5, for the hub's broadcast
  output logic signed [17:0] p_col_im,
  output logic               ceiling
);

  localparam int ROWS  = (24 - LANE + LANES - 1) / LANES;
  localparam int BANKS = (8 - LANE + LANES - 1) / LANES;
  localparam int ROW_BITS = $clog2(ROWS);

  localparam logic [2:0] STEP_1    = 3'd1;
  localparam logic [2:0] STEP_2    = 3'd2;
  localparam logic [2:0] STEP_4    = 3'd4;
  localparam logic [2:0] STEP_5    = 3'd5;
  localparam logic [2:0] STEP_6    = 3'd6;
  localparam logic [2:0] STEP_INIT = 3'd7;

  localparam logic signed [23:0] CEILING = 24'sd4194304;
  localparam logic [23:0]        ONE     = 24'd1048576;

  typedef struct packed {
    logic [2:0] step;
    logic [4:0] row;
    logic [4:0] col;
    logic       band;
    logic       held;
    logic       diag;
    logic       row_cross;
    logic       col_cross;
    logic [2:0] bank;
    logic [6:0] word;
  } lane_op_t;

  // NARROWING
  // Each function is rne() followed by sat() at the widths of one signal.

  function automatic logic signed [23:0] narrow_pi(input logic signed [47:0] sum);
    logic signed [32:0] rounded;
    logic               round_up;
    round_up = sum[15] & ((|sum[14:0]) | sum[16]);
    rounded = 33'($signed(sum[47:16])) + 33'(round_up);
    if (rounded > 33'sd8388607)
      return 24'sd8388607;
    if (rounded < -33'sd8388607)
      return -24'sd8388607;
    return rounded[23:0];
  endfunction

  function automatic logic signed [17:0] narrow_p(input logic signed [23:0] value);
    logic signed [18:0] rounded;
    logic               round_up;
    round_up = value[5] & ((|value[4:0]) | value[6]);
    rounded = 19'($signed(value[23:6])) + 19'(round_up);
    if (rounded > 19'sd131071)
      return 18'sd131071;
    if (rounded < -19'sd131071)
      return -18'sd131071;
    return rounded[17:0];
  endfunction

  function automatic logic signed [23:0] narrow_g(input logic signed [43:0] product);
    logic signed [27:0] rounded;
    logic               round_up;
    round_up = product[16] & ((|product[15:0]) | product[17]);
    rounded = 28'($signed(product[43:17])) + 28'(round_up);
    if (rounded > 28'sd8388607)
      return 24'sd8388607;
    if (rounded < -28'sd8388607)
      return -24'sd8388607;
    return rounded[23:0];
  endfunction

  function automatic logic signed [31:0] narrow_delta(input logic signed [43:0] product);
    logic round_up;
    round_up = product[11] & ((|product[10:0]) | product[12]);
    return $signed(product[43:12]) + $signed({31'd0, round_up});
  endfunction

  function automatic logic signed [24:0] narrow_t(input logic signed [54:0] product);
    logic signed [30:0] rounded;
    logic               round_up;
    round_up = product[24] & ((|product[23:0]) | product[25]);
    rounded = 31'($signed(product[54:25])) + 31'(round_up);
    if (rounded > 31'sd16777215)
      return 25'sd16777215;
    if (rounded < -31'sd16777215)
      return -25'sd16777215;
    return rounded[24:0];
  endfunction

  function automatic logic signed [24:0] narrow_u(input logic signed [23:0] entry, input logic signed [24:0] t);
    logic signed [25:0] difference;
    difference = 26'(entry) - 26'(t);
    if (difference > 26'sd16777215)
      return 25'sd16777215;
    if (difference < -26'sd16777215)
      return -25'sd16777215;
    return difference[24:0];
  endfunction

  function automatic logic signed [23:0] narrow_entry(input logic signed [43:0] product);
    logic signed [27:0] rounded;
    logic               round_up;
    round_up = product[16] & ((|product[15:0]) | product[17]);
    rounded = 28'($signed(product[43:17])) + 28'(round_up);
    if (rounded > 28'sd8388607)
      return 24'sd8388607;
    if (rounded < -28'sd8388607)
      return -24'sd8388607;
    return rounded[23:0];
  endfunction

  function automatic logic is_cross(input int index);
    return index == 7 || index == 15 || index == 23;
  endfunction

  // Indexes of the local stores and banks, kept in range for operations
  // that are not valid
  function automatic logic [ROW_BITS-1:0] row_of(input logic [4:0] row);
    return {1'b0, row} < 6'(ROWS) ? ROW_BITS'(row) : '0;
  endfunction

  function automatic logic [2:0] bank_of(input logic [2:0] bank);
    return {1'b0, bank} < 4'(BANKS) ? bank : 3'd0;
  endfunction

  function automatic lane_op_t decode(input lane_op_t op);
    lane_op_t result;
    int       row_index;
    result = op;
    row_index = int'(op.row) * LANES + LANE;
    result.diag = int'(op.col) == row_index;
    result.row_cross = is_cross(row_index);
    result.col_cross = is_cross(int'(op.col));
    result.bank = 3'(int'(op.row) % BANKS);
    result.word = 7'((int'(op.row) / BANKS) * 24 + int'(op.col));
    return result;
  endfunction

  // UNIT CLOCK GATE
  logic       lane_clk;
  logic       lane_busy;
  logic [4:0] drain;

  assign lane_busy = rst | op_valid | r_valid | inv_valid | (drain != '0);

  dpd_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (lane_busy),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  always_ff @(posedge lane_clk) begin
    if (rst)
      drain <= '0;
    else if (op_valid)
      drain <= 5'd20;
    else if (drain != '0)
      drain <= drain - 5'd1;
  end

  // OPERATION PIPELINE
  // stage[k] holds the operation issued by the sequencer k cycles earlier.
  logic [14:1] stage_valid;
  lane_op_t    stage [1:14];

  always_ff @(posedge lane_clk) begin
    if (rst)
      stage_valid <= '0;
    else
      stage_valid <= {stage_valid[13:1], op_valid && int'(op_row) < ROWS};
  end

  always_ff @(posedge lane_clk) begin
    stage[1] <= '{step: op_step, row: op_row, col: op_col, band: op_band, held: op_held, default: '0};
    stage[2] <= decode(stage[1]);
    for (int k = 3; k <= 14; k++)
      stage[k] <= stage[k - 1];
  end

  // MATRIX BANKS
  logic [1:0][BANKS-1:0]       bank_rd_en;
  logic [6:0]                  bank_rd_addr;
  logic [1:0][BANKS-1:0][47:0] bank_rd_data;
  logic [1:0][BANKS-1:0]       bank_wr_en;
  logic [6:0]                  bank_wr_addr;
  logic [47:0]                 bank_wr_data;

  for (genvar m = 0; m < BANKS; m++) begin : g_bank
    dpd_matrix_bank u_bank_b0 (
      .clk     (lane_clk),
      .rst     (rst),
      .scan_en (scan_en),
      .rd_en   (bank_rd_en[0][m]),
      .rd_addr (bank_rd_addr),
      .rd_data (bank_rd_data[0][m]),
      .wr_en   (bank_wr_en[0][m]),
      .wr_addr (bank_wr_addr),
      .wr_data (bank_wr_data)
    );

    dpd_matrix_bank u_bank_b1 (
      .clk     (lane_clk),
      .rst     (rst),
      .scan_en (scan_en),
      .rd_en   (bank_rd_en[1][m]),
      .rd_addr (bank_rd_addr),
      .rd_data (bank_rd_data[1][m]),
      .wr_en   (bank_wr_en[1][m]),
      .wr_addr (bank_wr_addr),
      .wr_data (bank_wr_data)
    );
  end

  // BANK READS
  // Step 1 reads two cycles after issue for the multiplier; step 5 reads
  // nine cycles after issue, so that the entry meets t at the subtraction.
  logic     read_step1;
  logic     read_step5;
  lane_op_t decoded;

  assign decoded = decode(stage[1]);

  assign read_step1 = stage_valid[1] && stage[1].step == STEP_1;
  assign read_step5 = stage_valid[8] && stage[8].step == STEP_5;

  always_ff @(posedge lane_clk) begin
    if (rst) begin
      bank_rd_en <= '0;
    end else begin
      bank_rd_en <= '0;
      if (read_step1)
        bank_rd_en[decoded.band][decoded.bank] <= 1'b1;
      else if (read_step5)
        bank_rd_en[stage[8].band][stage[8].bank] <= 1'b1;
    end
  end

  always_ff @(posedge lane_clk) begin
    if (read_step1)
      bank_rd_addr <= decoded.word;
    else if (read_step5)
      bank_rd_addr <= stage[8].word;
  end

  logic signed [23:0] read1_re;
  logic signed [23:0] read1_im;
  logic signed [23:0] read5_re;
  logic signed [23:0] read5_im;

  assign {read1_im, read1_re} = bank_rd_data[stage[4].band][bank_of(stage[4].bank)];
  assign {read5_im, read5_re} = bank_rd_data[stage[11].band][bank_of(stage[11].bank)];

  // CEILING
  always_ff @(posedge lane_clk) begin
    if (rst)
      ceiling <= 1'b0;
    else if (stage_valid[4] && stage[4].step == STEP_1) begin
      if (stage[4].row == '0 && stage[4].col == '0)
        ceiling <= stage[4].diag && read1_re > CEILING;
      else if (stage[4].diag && read1_re > CEILING)
        ceiling <= 1'b1;
    end
  end

  // LOCAL STORES
  // pi of a row becomes g of the row at step 4; p is kept beside it for
  // step 5. inv_offset is 1 / lambda less 1.0, which LAMBDA >= 32113 keeps
  // below 2**12.
  logic signed [23:0] row_store_re [ROWS];
  logic signed [23:0] row_store_im [ROWS];
  logic signed [17:0] p_store_re [ROWS];
  logic signed [17:0] p_store_im [ROWS];
  logic [17:0]        r_value;
  logic [17:0]        r_scale_re;            // copies of r for the step 5 products
  logic [17:0]        r_scale_im;
  logic [11:0]        inv_offset;

  always_ff @(posedge lane_clk) begin
    if (r_valid) begin
      r_value <= r_in;
      r_scale_re <= r_in;
      r_scale_im <= r_in;
    end
    if (inv_valid)
      inv_offset <= inv_lambda_eff[11:0];
  end

  // MULTIPLIER INPUTS
  // The complex product takes three real products,
  //   re = br (ar + ai) - ai (br + bi),  im = br (ar + ai) + ar (bi - br),
  // with the sums formed on the way into the input registers.
  logic               mac_issue;
  logic signed [23:0] next_a_re;
  logic signed [23:0] next_a_im;
  logic signed [18:0] next_b_re;
  logic signed [18:0] next_b_im;
  logic signed [23:0] mac_a_re;
  logic signed [23:0] mac_a_im;
  logic signed [24:0] mac_a_sum;
  logic signed [18:0] mac_b_re;
  logic signed [19:0] mac_b_sum;
  logic signed [19:0] mac_b_diff;

  assign mac_issue = stage_valid[4] && stage[4].step != STEP_INIT;

  always_comb begin
    case (stage[4].step)
      STEP_1: begin
        next_a_re = read1_re;
        next_a_im = read1_im;
        next_b_re = bc_re;
        next_b_im = bc_im;
      end
      STEP_2: begin
        next_a_re = s2_a_re;
        next_a_im = s2_a_im;
        next_b_re = s2_b_re;
        next_b_im = s2_b_im;
      end
      STEP_4: begin
        next_a_re = row_store_re[row_of(stage[4].row)];
        next_a_im = row_store_im[row_of(stage[4].row)];
        next_b_re = $signed({1'b0, r_value});
        next_b_im = '0;
      end
      STEP_5: begin
        next_a_re = 24'(p_store_re[row_of(stage[4].row)]);
        next_a_im = 24'(p_store_im[row_of(stage[4].row)]);
        next_b_re = bc_re;
        next_b_im = bc_im;
      end
      default: begin
        next_a_re = row_store_re[row_of(stage[4].row)];
        next_a_im = row_store_im[row_of(stage[4].row)];
        next_b_re = bc_re;
        next_b_im = bc_im;
      end
    endcase
  end

  always_ff @(posedge lane_clk) begin
    if (mac_issue) begin
      mac_a_re <= next_a_re;
      mac_a_im <= next_a_im;
      mac_a_sum <= 25'(next_a_re) + 25'(next_a_im);
      mac_b_re <= next_b_re;
      mac_b_sum <= 20'(next_b_re) + 20'(next_b_im);
      mac_b_diff <= 20'(next_b_im) - 20'(next_b_re);
    end
  end

  // COMPLEX MULTIPLY
  // The products have a stage of their own and are combined in the next,
  // so that no stage holds a multiplier and a wide adder.
  logic signed [43:0] prod_k1;
  logic signed [43:0] prod_k2;
  logic signed [43:0] prod_k3;
  logic signed [44:0] sum_re;
  logic signed [44:0] sum_im;
  logic signed [43:0] mac_re;
  logic signed [43:0] mac_im;

  always_ff @(posedge lane_clk) begin
    if (stage_valid[5] && stage[5].step != STEP_INIT) begin
      prod_k1 <= mac_b_re * mac_a_sum;
      prod_k2 <= mac_a_re * mac_b_diff;
      prod_k3 <= mac_a_im * mac_b_sum;
    end
  end

  // Both results fit 44 bits, so the carry out of bit 43 is dropped.
  assign sum_re = 45'(prod_k1) - 45'(prod_k3);
  assign sum_im = 45'(prod_k1) + 45'(prod_k2);

  always_ff @(posedge lane_clk) begin
    if (stage_valid[6] && stage[6].step != STEP_INIT) begin
      mac_re <= sum_re[43:0];
      mac_im <= sum_im[43:0];
    end
  end

  // PRODUCT USE BY STEP
  logic signed [35:0] q_re;
  logic signed [35:0] q_im;
  logic               restart;

  assign restart = stage[7].step == STEP_1 ? stage[7].col == '0 : stage[7].row == '0;

  always_ff @(posedge lane_clk) begin
    if (stage_valid[7]) begin
      case (stage[7].step)
        STEP_1, STEP_2: begin
          acc_re <= (restart ? 48'sd0 : acc_re) + 48'(mac_re);
          acc_im <= (restart ? 48'sd0 : acc_im) + 48'(mac_im);
        end
        STEP_5: begin
          q_re <= mac_re[35:0];
          q_im <= mac_im[35:0];
        end
        STEP_6: begin
          delta_re <= narrow_delta(mac_re);
          delta_im <= narrow_delta(mac_im);
        end
        default: ;
      endcase
    end
  end

  // P FOR THE BROADCAST
  // In step 5 the lane that owns row j gives p_j for column j, also in a
  // row pass in which it has no row of its own.
  logic op_seen;

  always_ff @(posedge lane_clk) begin
    if (rst)
      op_seen <= 1'b0;
    else
      op_seen <= op_valid;
  end

  always_ff @(posedge lane_clk) begin
    if (op_seen && stage[1].step == STEP_5 && int'(stage[1].col) % LANES == LANE) begin
      p_col_re <= p_store_re[row_of(5'(int'(stage[1].col) / LANES))];
      p_col_im <= p_store_im[row_of(5'(int'(stage[1].col) / LANES))];
    end
  end

  // ROW RESULTS
  // Step 1 leaves pi and p of a row, step 4 puts g in place of pi. While
  // the other band is silent the cross-band rows give pi = 0.
  logic signed [23:0] row_pi_re;
  logic signed [23:0] row_pi_im;
  logic               row_done;

  assign row_done = stage_valid[8] && stage[8].step == STEP_1 && stage[8].col == 5'd23;
  assign row_pi_re = stage[8].held && stage[8].row_cross ? 24'sd0 : narrow_pi(acc_re);
  assign row_pi_im = stage[8].held && stage[8].row_cross ? 24'sd0 : narrow_pi(acc_im);

  always_ff @(posedge lane_clk) begin
    if (stage_valid[7] && stage[7].step == STEP_4) begin
      row_store_re[row_of(stage[7].row)] <= narrow_g(mac_re);
      row_store_im[row_of(stage[7].row)] <= narrow_g(mac_im);
    end
    if (row_done) begin
      row_store_re[row_of(stage[8].row)] <= row_pi_re;
      row_store_im[row_of(stage[8].row)] <= row_pi_im;
      p_store_re[row_of(stage[8].row)] <= narrow_p(row_pi_re);
      p_store_im[row_of(stage[8].row)] <= narrow_p(row_pi_im);
      pi_re <= row_pi_re;
      pi_im <= row_pi_im;
    end
  end

  // STEP 5 SCALING BY R
  // q is split at bit 18 so that each product is 18 x 19 bits.
  logic [35:0]        rq_lo_re;
  logic [35:0]        rq_lo_im;
  logic signed [36:0] rq_hi_re;
  logic signed [36:0] rq_hi_im;
  logic signed [54:0] rq_re;
  logic signed [54:0] rq_im;
  logic signed [24:0] t_re;
  logic signed [24:0] t_im;

  always_ff @(posedge lane_clk) begin
    if (stage_valid[8] && stage[8].step == STEP_5) begin
      rq_lo_re <= r_scale_re * q_re[17:0];
      rq_lo_im <= r_scale_im * q_im[17:0];
      rq_hi_re <= $signed({1'b0, r_scale_re}) * $signed(q_re[35:18]);
      rq_hi_im <= $signed({1'b0, r_scale_im}) * $signed(q_im[35:18]);
    end
  end

  always_ff @(posedge lane_clk) begin
    if (stage_valid[9] && stage[9].step == STEP_5) begin
      rq_re <= (55'(rq_hi_re) <<< 18) + 55'($signed({1'b0, rq_lo_re}));
      rq_im <= (55'(rq_hi_im) <<< 18) + 55'($signed({1'b0, rq_lo_im}));
    end
  end

  always_ff @(posedge lane_clk) begin
    if (stage_valid[10] && stage[10].step == STEP_5) begin
      t_re <= narrow_t(rq_re);
      t_im <= narrow_t(rq_im);
    end
  end

  // STEP 5 SUBTRACTION AND SCALING BY 1 / LAMBDA
  // u * inv_lambda = u * 2**17 + u * inv_offset
  logic signed [24:0] u_re;
  logic signed [24:0] u_im;
  logic signed [37:0] ul_part_re;
  logic signed [37:0] ul_part_im;
  logic signed [24:0] u_q_re;
  logic signed [24:0] u_q_im;
  logic signed [43:0] ul_re;
  logic signed [43:0] ul_im;

  always_ff @(posedge lane_clk) begin
    if (stage_valid[11] && stage[11].step == STEP_5) begin
      u_re <= narrow_u(read5_re, t_re);
      u_im <= narrow_u(read5_im, t_im);
    end
  end

  always_ff @(posedge lane_clk) begin
    if (stage_valid[12] && stage[12].step == STEP_5) begin
      ul_part_re <= u_re * $signed({1'b0, inv_offset});
      ul_part_im <= u_im * $signed({1'b0, inv_offset});
      u_q_re <= u_re;
      u_q_im <= u_im;
    end
  end

  always_ff @(posedge lane_clk) begin
    if (stage_valid[13] && stage[13].step == STEP_5) begin
      ul_re <= (44'(u_q_re) <<< 17) + 44'(ul_part_re);
      ul_im <= (44'(u_q_im) <<< 17) + 44'(ul_part_im);
    end
  end

  // BANK WRITES
  // While the other band is silent the 3 x 3 cross-band block is held and
  // the entries coupling it to the other terms are written as zero.
  logic               write_step5;
  logic               write_init;
  logic               write_hold;
  logic               write_zero;
  logic signed [23:0] entry_re;
  logic signed [23:0] entry_im;

  assign write_step5 = stage_valid[14] && stage[14].step == STEP_5;
  assign write_init = stage_valid[14] && stage[14].step == STEP_INIT;
  assign write_hold = stage[14].held && stage[14].row_cross && stage[14].col_cross;
  assign write_zero = stage[14].held && (stage[14].row_cross != stage[14].col_cross);
  assign entry_re = narrow_entry(ul_re);
  assign entry_im = narrow_entry(ul_im);

  always_ff @(posedge lane_clk) begin
    if (rst) begin
      bank_wr_en <= '0;
    end else begin
      bank_wr_en <= '0;
      if (write_init) begin
        bank_wr_en[0][stage[14].bank] <= 1'b1;
        bank_wr_en[1][stage[14].bank] <= 1'b1;
      end else if (write_step5 && !write_hold) begin
        bank_wr_en[stage[14].band][stage[14].bank] <= 1'b1;
      end
    end
  end

  always_ff @(posedge lane_clk) begin
    if (write_init || write_step5) begin
      bank_wr_addr <= stage[14].word;
      if (write_init)
        bank_wr_data <= {24'd0, stage[14].diag ? ONE : 24'd0};
      else if (write_zero)
        bank_wr_data <= '0;
      else
        bank_wr_data <= {entry_im, entry_re};
    end
  end

  // SCHEDULE CHECKS
  // r and 1 / lambda of the running update must be in place before the
  // first step 5 product uses them. The flags drop at row 1 of the next
  // update, after the last step 5 operation of the one before has left.
  logic r_fresh;
  logic inv_fresh;

  always_ff @(posedge lane_clk) begin
    if (rst) begin
      r_fresh <= 1'b0;
      inv_fresh <= 1'b0;
    end else if (stage_valid[1] && stage[1].step == STEP_1 && stage[1].row == 5'd1 && stage[1].col == '0) begin
      r_fresh <= 1'b0;
      inv_fresh <= 1'b0;
    end else begin
      if (r_valid)
        r_fresh <= 1'b1;
      if (inv_valid)
        inv_fresh <= 1'b1;
    end
  end

  a_one_read: assert property (@(posedge lane_clk) disable iff (rst !== 1'b0) !(read_step1 && read_step5));

  a_r_before_step5: assert property (@(posedge lane_clk) disable iff (rst !== 1'b0)
                                     stage_valid[8] && stage[8].step == STEP_5 |-> r_fresh);

  a_r_before_step4: assert property (@(posedge lane_clk) disable iff (rst !== 1'b0)
                                     stage_valid[4] && stage[4].step == STEP_4 |-> r_fresh);

  a_inv_range: assert property (@(posedge lane_clk) disable iff (rst !== 1'b0)
                                inv_valid |-> inv_lambda_eff[17:12] == 6'b100000);

  a_inv_before_step5: assert property (@(posedge lane_clk) disable iff (rst !== 1'b0)
                                       stage_valid[12] && stage[12].step == STEP_5 |-> inv_fresh);

endmodule
