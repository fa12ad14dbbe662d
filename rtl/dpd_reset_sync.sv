// Reset synchronizer from an active-low port reset to a synchronous active-high reset.
module dpd_reset_sync (
  input  logic clk,
  input  logic rst_n,   // asynchronous, from a port
  output logic rst
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= rst_n;
    stage2 <= stage1;
  end

  assign rst = ~stage2;

endmodule
