// Serial division of 2**32 by the forgetting factor, rounded to nearest, ties to even.
module dpd_ring_divider (
  input  logic        ring_clk,
  input  logic        ring_rst,
  input  logic        start,
  input  logic [15:0] lambda,       // 32113 .. 32768
  output logic        busy,
  output logic [17:0] inv_lambda
);

  logic [15:0] divisor;
  logic [15:0] remainder;
  logic [4:0]  steps_left;
  logic [16:0] shifted;
  logic        fits;
  logic        round_up;

  assign shifted = {remainder, 1'b0};
  assign fits = shifted >= {1'b0, divisor};
  assign round_up = (shifted > {1'b0, divisor}) | ((shifted == {1'b0, divisor}) & inv_lambda[0]);

  // SEQUENCE
  // Eighteen quotient bits, then one rounding step.
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      busy <= 1'b0;
      steps_left <= '0;
    end else if (start) begin
      busy <= 1'b1;
      steps_left <= 5'd18;
    end else if (busy) begin
      busy <= steps_left != '0;
      steps_left <= steps_left - 5'd1;
    end
  end

  // LONG DIVISION
  // The quotient is below 2**18, so the partial remainder starts at
  // 2**32 >> 18 and every later dividend bit is zero.
  always_ff @(posedge ring_clk) begin
    if (start) begin
      divisor <= lambda;
      remainder <= 16'h4000;
      inv_lambda <= '0;
    end else if (busy) begin
      if (steps_left != '0) begin
        remainder <= fits ? 16'(shifted - {1'b0, divisor}) : shifted[15:0];
        inv_lambda <= {inv_lambda[16:0], fits};
      end else begin
        inv_lambda <= inv_lambda + 18'(round_up);
      end
    end
  end

endmodule
