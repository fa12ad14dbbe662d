// Rotation CORDIC giving the unit phasor of an angle.
module dpd_cordic_rotate (
  input  logic        clk,
  input  logic        rst,

  input  logic        in_valid,
  input  logic        in_band,
  input  logic [15:0] in_angle,

  output logic        out_valid,
  output logic        out_band,
  output logic [17:0] out_re,
  output logic [17:0] out_im
);

  localparam int STAGES = 7;
  localparam logic signed [19:0] START = 20'sd159188;   // round(2**18 / K)

  // Angles round(atan(2**-i) * 2**16 / (2 pi))
  function automatic logic signed [15:0] step_angle(input int i);
    case (i)
      0:       step_angle = 16'sd8192;
      1:       step_angle = 16'sd4836;
      2:       step_angle = 16'sd2555;
      3:       step_angle = 16'sd1297;
      4:       step_angle = 16'sd651;
      5:       step_angle = 16'sd326;
      6:       step_angle = 16'sd163;
      7:       step_angle = 16'sd81;
      8:       step_angle = 16'sd41;
      9:       step_angle = 16'sd20;
      10:      step_angle = 16'sd10;
      11:      step_angle = 16'sd5;
      12:      step_angle = 16'sd3;
      default: step_angle = 16'sd1;
    endcase
  endfunction

  // rne(v, 2)
  function automatic logic signed [18:0] round2(input logic signed [19:0] v);
    round2 = 19'(v >>> 2);
    if (v[1] && (v[0] || v[2]))
      round2 = round2 + 19'sd1;
  endfunction

  logic               fold;
  logic               fold_q;
  logic signed [19:0] x_q [1:STAGES];
  logic signed [19:0] y_q [1:STAGES];
  logic signed [15:0] t_q [STAGES];
  logic [STAGES:0]    valid_q;
  logic [STAGES:0]    band_q;

  logic signed [19:0] x_next [1:STAGES];
  logic signed [19:0] y_next [1:STAGES];
  logic signed [15:0] t_next [1:STAGES];
  logic signed [18:0] round_re;
  logic signed [18:0] round_im;

  // ITERATIONS
  // Two iterations a stage, i = 2s - 2 and 2s - 1 in stage s. Stage 1 starts
  // from the folded start point.
  always_comb begin
    logic signed [19:0] x;
    logic signed [19:0] y;
    logic signed [19:0] x_shift;
    logic signed [19:0] y_shift;
    logic signed [15:0] t;
    x = fold_q ? -START : START;
    y = 20'sd0;
    t = t_q[0];
    for (int s = 1; s <= STAGES; s++) begin
      for (int k = 0; k < 2; k++) begin
        x_shift = x >>> (2 * s - 2 + k);
        y_shift = y >>> (2 * s - 2 + k);
        if (t >= 0) begin
          x = x - y_shift;
          y = y + x_shift;
          t = t - step_angle(2 * s - 2 + k);
        end else begin
          x = x + y_shift;
          y = y - x_shift;
          t = t + step_angle(2 * s - 2 + k);
        end
      end
      x_next[s] = x;
      y_next[s] = y;
      t_next[s] = t;
      if (s < STAGES) begin
        x = x_q[s];
        y = y_q[s];
        t = t_q[s];
      end
    end
  end

  // STAGE REGISTERS
  assign fold = in_angle[15] != in_angle[14];

  // Angles in the left half plane start from -C with the angle moved by a
  // half turn, which is a flip of the top bit.
  always_ff @(posedge clk) begin
    if (in_valid) begin
      fold_q <= fold;
      t_q[0] <= {in_angle[15] ^ fold, in_angle[14:0]};
      band_q[0] <= in_band;
    end
    for (int s = 1; s <= STAGES; s++) begin
      if (valid_q[s - 1]) begin
        x_q[s] <= x_next[s];
        y_q[s] <= y_next[s];
        band_q[s] <= band_q[s - 1];
        if (s < STAGES)
          t_q[s] <= t_next[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      valid_q <= '0;
    else
      valid_q <= {valid_q[STAGES - 1:0], in_valid};
  end

  // OUTPUT
  // X and Y end within 2**18 + 2**8 in magnitude, so the saturation to 18
  // bits of the specification never acts. It is left out, and an assertion
  // checks the range.
  assign round_re = round2(x_q[STAGES]);
  assign round_im = round2(y_q[STAGES]);

  always_ff @(posedge clk) begin
    if (valid_q[STAGES]) begin
      out_re <= round_re[17:0];
      out_im <= round_im[17:0];
      out_band <= band_q[STAGES];
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      out_valid <= 1'b0;
    else
      out_valid <= valid_q[STAGES];
  end

  // CHECKS
  a_phasor_in_range: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    valid_q[STAGES] |-> (round_re >= -19'sd131071 && round_re <= 19'sd131071
                         && round_im >= -19'sd131071 && round_im <= 19'sd131071));

endmodule
