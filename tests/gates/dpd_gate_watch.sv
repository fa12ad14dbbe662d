module dpd_gate_watch (
  input wire GCLK
);

  int index;

  initial index = dpd_adapter_tb.u_gate_check.gate_join($sformatf("%m"));

  always @(posedge GCLK)
    if (index >= 0)
      dpd_adapter_tb.u_gate_check.gate_tick(index);

endmodule

bind ICGx1_ASAP7_75t_R dpd_gate_watch u_gate_watch (.GCLK(GCLK));
