// Update gain: alpha, the reciprocal r of lambda + alpha by two Newton steps, and the broadcast of r.
module dpd_gain #(
  parameter int LANES = 4
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,

  // Alpha terms, one a cycle, with pi taken from the lane named
  input  logic                    alpha_valid,
  input  logic                    alpha_first,
  input  logic                    alpha_last,
  input  logic [2:0]              alpha_lane,
  input  logic signed [17:0]      alpha_phi_re,
  input  logic signed [17:0]      alpha_phi_im,
  input  logic [LANES-1:0][23:0]  lane_pi_re,
  input  logic [LANES-1:0][23:0]  lane_pi_im,
  input  logic [15:0]             lambda_eff,

  // r to every lane
  output logic [LANES-1:0]        r_valid,
  output logic [LANES-1:0][17:0]  r
);

  // SEED TABLE
  // SEED[i] = round(2**17 / (1 + (i + 0.5) / 64)) = round(2**24 / (129 + 2 i));
  // the divisor is odd, so there is never a tie.
  function automatic logic [64*17-1:0] seed_table();
    logic [64*17-1:0] table_bits;
    for (int i = 0; i < 64; i++)
      table_bits[i * 17 +: 17] = 17'(((1 << 25) / (129 + 2 * i) + 1) / 2);
    return table_bits;
  endfunction

  localparam logic [64*17-1:0] SEED = seed_table();

  localparam int LANE_BITS = LANES > 1 ? $clog2(LANES) : 1;

  function automatic logic [LANE_BITS-1:0] lane_of(input logic [2:0] lane);
    return {1'b0, lane} < 4'(LANES) ? LANE_BITS'(lane) : '0;
  endfunction

  // UNIT CLOCK GATE
  logic        gain_clk;
  logic        gain_busy;
  logic [14:1] stage_valid;

  assign gain_busy = rst | alpha_valid | (|stage_valid) | (|r_valid);

  dpd_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gain_busy),
    .test_enable (scan_en),
    .gated_clk   (gain_clk)
  );

  // STAGE VALIDS
  // Stages 1 to 3 run for every alpha term, stages 4 to 14 once an update.
  logic [3:1] term_last;

  always_ff @(posedge gain_clk) begin
    if (rst) begin
      stage_valid <= '0;
      term_last <= '0;
    end else begin
      stage_valid[1] <= alpha_valid;
      stage_valid[2] <= stage_valid[1];
      stage_valid[3] <= stage_valid[2];
      stage_valid[4] <= stage_valid[3] && term_last[3];
      stage_valid[14:5] <= stage_valid[13:4];
      term_last <= {term_last[2:1], alpha_valid && alpha_last};
    end
  end

  // MULTIPLIER OF ALPHA AND NEWTON
  // The alpha terms and the four Newton products follow one another and
  // never overlap, so the real-part product of alpha also serves Newton:
  // stage 1 for the terms, stages 6, 8, 10 and 12 for the Newton steps.
  logic signed [24:0] mul_a;
  logic signed [20:0] mul_b;
  logic signed [45:0] mul_p;
  logic signed [23:0] in_pi_im;
  logic signed [17:0] in_phi_im;
  logic signed [41:0] prod_im;
  logic [3:1]         term_first;
  logic signed [42:0] term;
  logic signed [47:0] acc;

  // Newton operands
  logic [23:0]        m24;
  logic [16:0]        y0;
  logic [17:0]        y1;
  logic [17:0]        y2;
  logic [3:0]         exponent;          // k - 19
  logic [3:0]         zeros;             // leading zeros of den
  logic [31:0]        aligned;
  logic signed [19:0] u_next;
  logic [17:0]        y_next;

  always_ff @(posedge gain_clk) begin
    if (alpha_valid) begin
      mul_a <= 25'($signed(lane_pi_re[lane_of(alpha_lane)]));
      mul_b <= 21'(alpha_phi_re);
      in_pi_im <= $signed(lane_pi_im[lane_of(alpha_lane)]);
      in_phi_im <= alpha_phi_im;
    end else if (stage_valid[5]) begin
      mul_a <= $signed({1'b0, aligned[31:8]});
      mul_b <= $signed({4'd0, SEED[aligned[30:25] * 17 +: 17]});
    end else if (stage_valid[7]) begin
      mul_a <= 25'(u_next);
      mul_b <= $signed({4'd0, y0});
    end else if (stage_valid[9]) begin
      mul_a <= $signed({1'b0, m24});
      mul_b <= $signed({3'd0, y_next});
    end else if (stage_valid[11]) begin
      mul_a <= 25'(u_next);
      mul_b <= $signed({3'd0, y1});
    end
    term_first <= {term_first[2:1], alpha_first};
  end

  always_ff @(posedge gain_clk) begin
    if (stage_valid[1] || stage_valid[6] || stage_valid[8] || stage_valid[10] || stage_valid[12])
      mul_p <= mul_a * mul_b;
    if (stage_valid[1])
      prod_im <= in_phi_im * in_pi_im;
  end

  // ALPHA
  always_ff @(posedge gain_clk) begin
    if (stage_valid[2])
      term <= 43'($signed(mul_p[41:0])) + 43'(prod_im);
    if (stage_valid[3])
      acc <= (term_first[3] ? 48'sd0 : acc) + 48'(term);
  end

  // DENOMINATOR
  // den = lambda_eff * 32 + max(0, rne(acc, 16)) as one add, with the
  // rounding as carry in and the clamp decided from acc alone.
  logic [31:0] alpha_floor;
  logic        alpha_up;
  logic        alpha_negative;
  logic [31:0] den;

  assign alpha_floor = acc[47:16];
  assign alpha_up = acc[15] & ((|acc[14:0]) | acc[16]);
  assign alpha_negative = acc[47] && !(&acc[47:16] && alpha_up);

  always_ff @(posedge gain_clk) begin
    if (stage_valid[4]) begin
      if (alpha_negative)
        den <= {11'd0, lambda_eff, 5'd0};
      else
        den <= {11'd0, lambda_eff, 5'd0} + alpha_floor + 32'(alpha_up);
    end
  end

  // NORMALIZE AND SEED
  // den has its leading one at bit k, 19 <= k <= 31; m24 is den shifted to
  // put it at bit 23, and the seed is looked up on the way into the
  // multiplier.
  always_comb begin
    zeros = 4'd12;
    for (int b = 19; b <= 31; b++)
      if (den[b])
        zeros = 4'(31 - b);
    aligned = den << zeros;
  end

  always_ff @(posedge gain_clk) begin
    if (stage_valid[5]) begin
      m24 <= aligned[31:8];
      y0 <= SEED[aligned[30:25] * 17 +: 17];
      exponent <= 4'd12 - zeros;
    end
  end

  // NEWTON STEPS
  // t = rne(m24 * y, 23); u = 2**18 - t; y = usat(rne(y * u, 17), 18).
  function automatic logic signed [19:0] newton_u(input logic [41:0] product);
    logic        round_up;
    logic [19:0] t;
    round_up = product[22] & ((|product[21:0]) | product[23]);
    t = 20'(product[41:23]) + 20'(round_up);
    return $signed(20'd262144 - t);
  endfunction

  function automatic logic [17:0] newton_y(input logic signed [38:0] product);
    logic               round_up;
    logic signed [22:0] rounded;
    round_up = product[16] & ((|product[15:0]) | product[17]);
    rounded = 23'($signed(product[38:17])) + 23'(round_up);
    if (rounded < 0)
      return '0;
    if (rounded > 23'sd262143)
      return 18'd262143;
    return rounded[17:0];
  endfunction

  assign u_next = newton_u(mul_p[41:0]);
  assign y_next = newton_y(mul_p[38:0]);

  always_ff @(posedge gain_clk) begin
    if (stage_valid[9])
      y1 <= y_next;
    if (stage_valid[13])
      y2 <= y_next;
  end

  // DENORMALIZE AND BROADCAST
  // r = usat(2 y, 18) for k = 19, else usat(rne(y, k - 20), 18).
  logic [18:0] doubled;
  logic [17:0] shifted;
  logic [17:0] remainder;
  logic [17:0] half;
  logic        round_up;
  logic [17:0] r_next;
  logic [3:0]  shift;

  always_comb begin
    doubled = {y2, 1'b0};
    shift = exponent - 4'd1;
    shifted = y2 >> shift;
    remainder = y2 & ((18'd1 << shift) - 18'd1);
    half = shift == '0 ? 18'd0 : 18'd1 << (shift - 4'd1);
    round_up = shift != '0 && (remainder > half || (remainder == half && shifted[0]));
    if (exponent == '0)
      r_next = doubled[18] ? 18'd262143 : doubled[17:0];
    else
      r_next = shifted + 18'(round_up);
  end

  always_ff @(posedge gain_clk) begin
    if (rst)
      r_valid <= '0;
    else
      r_valid <= {LANES{stage_valid[14]}};
  end

  always_ff @(posedge gain_clk) begin
    if (stage_valid[14]) begin
      for (int l = 0; l < LANES; l++)
        r[l] <= r_next;
    end
  end

  a_multiplier_free: assert property (@(posedge gain_clk) disable iff (rst !== 1'b0)
                                      alpha_valid |-> stage_valid[13:4] == '0);

endmodule
