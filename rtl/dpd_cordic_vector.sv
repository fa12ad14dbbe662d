// Vectoring CORDIC giving the magnitude and angle of an observed sample.
module dpd_cordic_vector (
  input  logic        clk,
  input  logic        rst,

  input  logic        in_valid,
  input  logic        in_band,
  input  logic [15:0] in_re,
  input  logic [15:0] in_im,

  // Angle, as soon as the iterations end
  output logic        angle_valid,
  output logic        angle_band,
  output logic [15:0] angle,

  // Magnitude, after the gain correction
  output logic        mag_valid,
  output logic        mag_band,
  output logic [16:0] mag
);

  localparam int STAGES = 7;
  localparam logic [15:0] KINV = 16'd39797;   // round(2**16 / K)

  // Angles round(atan(2**-i) * 2**16 / (2 pi))
  function automatic logic [15:0] step_angle(input int i);
    case (i)
      0:       step_angle = 16'd8192;
      1:       step_angle = 16'd4836;
      2:       step_angle = 16'd2555;
      3:       step_angle = 16'd1297;
      4:       step_angle = 16'd651;
      5:       step_angle = 16'd326;
      6:       step_angle = 16'd163;
      7:       step_angle = 16'd81;
      8:       step_angle = 16'd41;
      9:       step_angle = 16'd20;
      10:      step_angle = 16'd10;
      11:      step_angle = 16'd5;
      12:      step_angle = 16'd3;
      default: step_angle = 16'd1;
    endcase
  endfunction

  logic signed [17:0] start_x;
  logic signed [17:0] start_y;
  logic               start_half;

  logic signed [17:0] start_x_q;
  logic signed [17:0] start_y_q;
  logic               start_half_q;
  logic signed [19:0] x_q [1:STAGES];
  logic signed [19:0] y_q [1:STAGES];
  logic [15:0]        z_q [1:STAGES];
  logic [STAGES:0]    valid_q;
  logic [STAGES:0]    band_q;
  logic [STAGES:0]    zero_q;

  logic signed [19:0] x_next [1:STAGES];
  logic signed [19:0] y_next [1:STAGES];
  logic [15:0]        z_next [1:STAGES];

  logic [35:0]        product;
  logic [35:0]        product_d1;
  logic [35:0]        product_d2;
  logic [2:0]         product_valid;
  logic [2:0]         product_band;
  logic [18:0]        mag_round;

  // PRE-ROTATION
  // X and Y are held without the two zero bits of the factor 4.
  always_comb begin
    start_x = 18'(signed'(in_re));
    start_y = 18'(signed'(in_im));
    start_half = 1'b0;
    if (start_x < 0) begin
      start_x = -start_x;
      start_y = -start_y;
      start_half = 1'b1;
    end
  end

  // ITERATIONS
  // Two iterations a stage, i = 2s - 2 and 2s - 1 in stage s.
  always_comb begin
    logic signed [19:0] x;
    logic signed [19:0] y;
    logic signed [19:0] x_shift;
    logic signed [19:0] y_shift;
    logic [15:0]        z;
    x = {start_x_q, 2'b00};
    y = {start_y_q, 2'b00};
    z = {start_half_q, 15'd0};
    for (int s = 1; s <= STAGES; s++) begin
      for (int k = 0; k < 2; k++) begin
        x_shift = x >>> (2 * s - 2 + k);
        y_shift = y >>> (2 * s - 2 + k);
        if (y >= 0) begin
          x = x + y_shift;
          y = y - x_shift;
          z = z + step_angle(2 * s - 2 + k);
        end else begin
          x = x - y_shift;
          y = y + x_shift;
          z = z - step_angle(2 * s - 2 + k);
        end
      end
      x_next[s] = x;
      y_next[s] = y;
      z_next[s] = z;
      if (s < STAGES) begin
        x = x_q[s];
        y = y_q[s];
        z = z_q[s];
      end
    end
  end

  // STAGE REGISTERS
  always_ff @(posedge clk) begin
    if (in_valid) begin
      start_x_q <= start_x;
      start_y_q <= start_y;
      start_half_q <= start_half;
      band_q[0] <= in_band;
      zero_q[0] <= (in_re == 16'd0) && (in_im == 16'd0);
    end
    for (int s = 1; s <= STAGES; s++) begin
      if (valid_q[s - 1]) begin
        x_q[s] <= x_next[s];
        y_q[s] <= y_next[s];
        z_q[s] <= z_next[s];
        band_q[s] <= band_q[s - 1];
        zero_q[s] <= zero_q[s - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      valid_q <= '0;
    else
      valid_q <= {valid_q[STAGES - 1:0], in_valid};
  end

  // A zero sample would leave the sum of the angles in z; it takes angle 0.
  assign angle_valid = valid_q[STAGES];
  assign angle_band = band_q[STAGES];
  assign angle = zero_q[STAGES] ? 16'd0 : z_q[STAGES];

  // GAIN CORRECTION
  // X is never negative after the pre-rotation, and x_q[STAGES] holds
  // between samples, so the product register needs no enable.
  always_ff @(posedge clk) begin
    product <= 36'(x_q[STAGES][18:0]) * 36'(KINV);
    product_d1 <= product;
    product_d2 <= product_d1;
  end

  always_ff @(posedge clk) begin
    if (rst)
      product_valid <= 3'b000;
    else
      product_valid <= {product_valid[1:0], valid_q[STAGES]};
  end

  always_ff @(posedge clk) begin
    product_band <= {product_band[1:0], band_q[STAGES]};
  end

  // a = rne(X * KINV, 17). X stays below 1.65 * 4 * sqrt(2) * 2**15, so a
  // stays below 1.415 and the saturation of the specification never acts. It
  // is left out, and an assertion checks the range.
  always_comb begin
    mag_round = product_d2[35:17];
    if (product_d2[16] && (product_d2[15:0] != 16'd0 || product_d2[17]))
      mag_round = mag_round + 19'd1;
  end

  always_ff @(posedge clk) begin
    if (product_valid[2]) begin
      mag <= mag_round[16:0];
      mag_band <= product_band[2];
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      mag_valid <= 1'b0;
    else
      mag_valid <= product_valid[2];
  end

  // CHECKS
  a_magnitude_in_range: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    product_valid[2] |-> mag_round <= 19'h1FFFF);

endmodule
