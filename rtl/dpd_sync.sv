// Two-flop synchronizer for one level signal.
module dpd_sync (
  input  logic clk,
  input  logic d,
  output logic q
);

  // The stages have no reset. They follow d within two edges, and every user
  // of q masks it while the source side may still be settling.
  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= d;
    stage2 <= stage1;
  end

  assign q = stage2;

endmodule
