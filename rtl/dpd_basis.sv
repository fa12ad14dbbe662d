// Basis generator: CORDICs, tap history and the 24 terms of both bands.
module dpd_basis (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // Requests from the sequencer
  input  logic         sample_req,
  input  logic         sample_half,
  input  logic [7:0]   sample_index,
  input  logic [2:0]   sample_set,
  input  logic [1:0]   sample_silent,
  output logic         sample_done,

  // Capture reads
  output logic         cap_rd_en,
  output logic [7:0]   cap_rd_addr,
  input  logic [127:0] cap0_rd_data,
  input  logic [127:0] cap1_rd_data,

  // Threshold reads
  output logic         thr_rd_en,
  output logic [5:0]   thr_rd_addr,
  input  logic [27:0]  thr0_rd_data,
  input  logic [27:0]  thr1_rd_data,

  // Terms to the hub
  output logic         phi_valid,
  output logic         phi_band,
  output logic [4:0]   phi_index,
  output logic [17:0]  phi_re,
  output logic [17:0]  phi_im,
  output logic         d_valid,
  output logic         d_band,
  output logic [15:0]  d_re,
  output logic [15:0]  d_im
);

  localparam logic [16:0] UNITY = 17'h10000;   // 1.0 in unsigned Q1.16

  logic               unit_clk;
  logic               busy;
  logic               finish;

  // Request
  logic               req_odd;
  logic               req_terms;
  logic [1:0]         req_silent;

  // Read returns
  logic               cap_wait;
  logic               cap_arrive;
  logic               thr_wait;
  logic               thr_arrive;
  logic [16:0]        beta [2][6];

  // Current sample and history, index [band][tap]
  logic [15:0]        y_re [2][3];
  logic [15:0]        y_im [2][3];
  logic [16:0]        a [2][3];
  logic [15:0]        x_re [2];
  logic [15:0]        x_im [2];
  logic [17:0]        c_re [2];
  logic [17:0]        c_im [2];

  // CORDICs
  logic               feed_first;
  logic               feed_second;
  logic               angle_valid;
  logic               angle_band;
  logic [15:0]        angle;
  logic               mag_valid;
  logic               mag_band;
  logic [16:0]        mag;
  logic               phasor_valid;
  logic               phasor_band;
  logic [17:0]        phasor_re;
  logic [17:0]        phasor_im;

  // Term issue
  logic               issue;
  logic               issue_band;
  logic [4:0]         issue_index;
  logic [1:0]         issue_tap;
  logic [2:0]         issue_slot;
  logic [16:0]        own_a;
  logic [16:0]        other_a;
  logic [15:0]        tap_re;
  logic [15:0]        tap_im;
  logic [16:0]        slice_beta;
  logic signed [17:0] slice_diff;
  logic [16:0]        next_mag;
  logic [17:0]        next_ph_re;
  logic [17:0]        next_ph_im;

  // Multiplier pipeline
  logic [16:0]        op_mag;
  logic signed [17:0] op_re;
  logic signed [17:0] op_im;
  logic signed [35:0] product_re;
  logic signed [35:0] product_im;
  logic signed [35:0] product_re_d1;
  logic signed [35:0] product_im_d1;
  logic signed [35:0] product_re_d2;
  logic signed [35:0] product_im_d2;
  logic [3:0]         term_valid;
  logic [3:0]         term_band;
  logic [4:0]         term_index [4];
  logic signed [19:0] term_re;
  logic signed [19:0] term_im;

  // rne(v, 16)
  function automatic logic signed [19:0] round16(input logic signed [35:0] v);
    round16 = 20'(v >>> 16);
    if (v[15] && (v[14:0] != 15'd0 || v[16]))
      round16 = round16 + 20'sd1;
  endfunction

  // UNIT CLOCK GATE
  dpd_clock_gate u_gate (
    .clk         (clk),
    .enable      (rst | sample_req | busy | sample_done),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // REQUEST
  always_ff @(posedge unit_clk) begin
    if (rst) begin
      busy <= 1'b0;
      sample_done <= 1'b0;
    end else begin
      sample_done <= finish;
      if (sample_req)
        busy <= 1'b1;
      else if (finish)
        busy <= 1'b0;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (sample_req) begin
      req_odd <= sample_index[0];
      req_terms <= sample_index >= 8'd2;
      req_silent <= sample_silent;
    end
  end

  // CAPTURE AND THRESHOLD READS
  // One beat of each capture SRAM, then words 0 to 5 of the set from both
  // threshold stores on consecutive cycles.
  always_ff @(posedge unit_clk) begin
    if (rst) begin
      cap_rd_en <= 1'b0;
      thr_rd_en <= 1'b0;
    end else begin
      cap_rd_en <= sample_req;
      if (sample_req)
        thr_rd_en <= 1'b1;
      else if (thr_rd_addr[2:0] == 3'd5)
        thr_rd_en <= 1'b0;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (sample_req) begin
      cap_rd_addr <= {sample_half, sample_index[7:1]};
      thr_rd_addr <= {sample_set, 3'd0};
    end else if (thr_rd_en) begin
      thr_rd_addr <= thr_rd_addr + 6'd1;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      cap_wait <= 1'b0;
      cap_arrive <= 1'b0;
      thr_wait <= 1'b0;
      thr_arrive <= 1'b0;
    end else begin
      cap_wait <= cap_rd_en;
      cap_arrive <= cap_wait;
      thr_wait <= thr_rd_en;
      thr_arrive <= thr_wait;
    end
  end

  // The words shift in from the top, so word 0 ends in beta[b][0].
  always_ff @(posedge unit_clk) begin
    if (thr_arrive) begin
      for (int k = 0; k < 5; k++) begin
        beta[0][k] <= beta[0][k + 1];
        beta[1][k] <= beta[1][k + 1];
      end
      beta[0][5] <= thr0_rd_data[16:0];
      beta[1][5] <= thr1_rd_data[16:0];
    end
  end

  // CORDICS
  // Both bands share one pipeline of each kind, band 0 first.
  always_ff @(posedge unit_clk) begin
    if (rst) begin
      feed_first <= 1'b0;
      feed_second <= 1'b0;
    end else begin
      feed_first <= cap_arrive;
      feed_second <= feed_first;
    end
  end

  dpd_cordic_vector u_vector (
    .clk         (unit_clk),
    .rst         (rst),
    .in_valid    (feed_first | feed_second),
    .in_band     (feed_second),
    .in_re       (feed_second ? y_re[1][0] : y_re[0][0]),
    .in_im       (feed_second ? y_im[1][0] : y_im[0][0]),
    .angle_valid (angle_valid),
    .angle_band  (angle_band),
    .angle       (angle),
    .mag_valid   (mag_valid),
    .mag_band    (mag_band),
    .mag         (mag)
  );

  dpd_cordic_rotate u_rotate (
    .clk       (unit_clk),
    .rst       (rst),
    .in_valid  (angle_valid),
    .in_band   (angle_band),
    .in_angle  (angle),
    .out_valid (phasor_valid),
    .out_band  (phasor_band),
    .out_re    (phasor_re),
    .out_im    (phasor_im)
  );

  // SAMPLE STORE
  // Tap 0 is the current sample. The history shifts once a sample, when it
  // finishes, and samples 0 and 1 of a half only fill it, so it never mixes
  // two blocks.
  always_ff @(posedge unit_clk) begin
    if (cap_arrive) begin
      if (req_odd) begin
        {y_im[0][0], y_re[0][0], x_im[0], x_re[0]} <= cap0_rd_data[127:64];
        {y_im[1][0], y_re[1][0], x_im[1], x_re[1]} <= cap1_rd_data[127:64];
      end else begin
        {y_im[0][0], y_re[0][0], x_im[0], x_re[0]} <= cap0_rd_data[63:0];
        {y_im[1][0], y_re[1][0], x_im[1], x_re[1]} <= cap1_rd_data[63:0];
      end
    end

    if (mag_valid)
      a[mag_band][0] <= mag;

    if (phasor_valid) begin
      c_re[phasor_band] <= phasor_re;
      c_im[phasor_band] <= phasor_im;
    end

    if (finish) begin
      for (int b = 0; b < 2; b++) begin
        for (int m = 2; m > 0; m--) begin
          y_re[b][m] <= y_re[b][m - 1];
          y_im[b][m] <= y_im[b][m - 1];
          a[b][m] <= a[b][m - 1];
        end
      end
    end
  end

  // TERM ISSUE
  // Band 0 terms 0 to 23, then band 1. The phasor of band 1 is the last
  // CORDIC result, so the issue starts behind it.
  always_ff @(posedge unit_clk) begin
    if (rst) begin
      issue <= 1'b0;
      issue_band <= 1'b0;
      issue_index <= 5'd0;
    end else if (phasor_valid && phasor_band && req_terms) begin
      issue <= 1'b1;
      issue_band <= 1'b0;
      issue_index <= 5'd0;
    end else if (issue) begin
      if (issue_index == 5'd23) begin
        issue_index <= 5'd0;
        issue_band <= ~issue_band;
        if (issue_band)
          issue <= 1'b0;
      end else begin
        issue_index <= issue_index + 5'd1;
      end
    end
  end

  assign issue_tap = issue_index[4:3];
  assign issue_slot = issue_index[2:0];

  // Tap and word selection, written out so that no index passes the end of
  // an array.
  always_comb begin
    case (issue_tap)
      2'd0: begin
        own_a = a[issue_band][0];
        other_a = a[~issue_band][0];
        tap_re = y_re[issue_band][0];
        tap_im = y_im[issue_band][0];
      end
      2'd1: begin
        own_a = a[issue_band][1];
        other_a = a[~issue_band][1];
        tap_re = y_re[issue_band][1];
        tap_im = y_im[issue_band][1];
      end
      default: begin
        own_a = a[issue_band][2];
        other_a = a[~issue_band][2];
        tap_re = y_re[issue_band][2];
        tap_im = y_im[issue_band][2];
      end
    endcase

    case (issue_slot)
      3'd1:    slice_beta = beta[issue_band][0];
      3'd2:    slice_beta = beta[issue_band][1];
      3'd3:    slice_beta = beta[issue_band][2];
      3'd4:    slice_beta = beta[issue_band][3];
      3'd5:    slice_beta = beta[issue_band][4];
      default: slice_beta = beta[issue_band][5];
    endcase
  end

  always_comb begin
    slice_diff = $signed({1'b0, own_a}) - $signed({1'b0, slice_beta});
    next_ph_re = c_re[issue_band];
    next_ph_im = c_im[issue_band];
    case (issue_slot)
      // Linear term as 2y times 1.0, so that every term takes the same path
      3'd0: begin
        next_mag = UNITY;
        next_ph_re = {tap_re[15], tap_re, 1'b0};
        next_ph_im = {tap_im[15], tap_im, 1'b0};
      end
      3'd7: begin
        next_mag = req_silent[~issue_band] ? 17'd0 : other_a;
      end
      default: begin
        next_mag = slice_diff < 0 ? 17'd0 : slice_diff[16:0];
      end
    endcase
  end

  // MULTIPLIERS
  // The operands load only for an issued term; the product registers and the
  // two behind them are plain, for retiming.
  always_ff @(posedge unit_clk) begin
    if (issue) begin
      op_mag <= next_mag;
      op_re <= next_ph_re;
      op_im <= next_ph_im;
    end
  end

  always_ff @(posedge unit_clk) begin
    product_re <= $signed({1'b0, op_mag}) * op_re;
    product_im <= $signed({1'b0, op_mag}) * op_im;
    product_re_d1 <= product_re;
    product_im_d1 <= product_im;
    product_re_d2 <= product_re_d1;
    product_im_d2 <= product_im_d1;
  end

  always_ff @(posedge unit_clk) begin
    if (rst)
      term_valid <= 4'd0;
    else
      term_valid <= {term_valid[2:0], issue};
  end

  always_ff @(posedge unit_clk) begin
    term_band <= {term_band[2:0], issue_band};
    term_index[0] <= issue_index;
    for (int k = 1; k < 4; k++)
      term_index[k] <= term_index[k - 1];
  end

  // OUTPUTS
  // The saturation to 18 bits of the specification never acts, because a is
  // below 1.415 and the phasor below 1.0001 in magnitude. It is left out, and
  // an assertion below checks the range.
  assign term_re = round16(product_re_d2);
  assign term_im = round16(product_im_d2);

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      phi_valid <= 1'b0;
      d_valid <= 1'b0;
    end else begin
      phi_valid <= term_valid[3];
      d_valid <= term_valid[3] && term_index[3] == 5'd0;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (term_valid[3]) begin
      phi_band <= term_band[3];
      phi_index <= term_index[3];
      phi_re <= term_re[17:0];
      phi_im <= term_im[17:0];
    end
    if (term_valid[3] && term_index[3] == 5'd0) begin
      d_band <= term_band[3];
      d_re <= x_re[term_band[3]];
      d_im <= x_im[term_band[3]];
    end
  end

  // A sample without terms ends with its last phasor; one with terms ends
  // behind its last term.
  assign finish = (phasor_valid && phasor_band && !req_terms)
                | (phi_valid && phi_band && phi_index == 5'd23);

  // CHECKS
  a_no_request_while_busy: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    sample_req |-> !busy);

  a_term_in_range: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    term_valid[3] |-> (term_re >= -20'sd131071 && term_re <= 20'sd131071
                       && term_im >= -20'sd131071 && term_im <= 20'sd131071));

  a_magnitude_before_phasor: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    (phasor_valid && phasor_band) |-> !mag_valid);

endmodule
