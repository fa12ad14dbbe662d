// Behavioural model of the 64 x 28 single-port SRAM macro.
module fakeram7_64x28 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [5:0]  addr_in,
  input  logic [27:0] wd_in,
  output logic [27:0] rd_out
);

  logic [27:0] mem [0:63];

  // A write replaces the whole word.
  always_ff @(posedge clk) begin
    if (ce_in && we_in)
      mem[addr_in] <= wd_in;
  end

  // The output is only defined after a read edge, so users must register it
  // in the cycle that follows the read.
  always_ff @(posedge clk) begin
    if (ce_in && !we_in)
      rd_out <= mem[addr_in];
    else
      rd_out <= 'x;
  end

endmodule
