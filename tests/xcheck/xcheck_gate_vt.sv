// Probes on the LVT and SLVT clock-gating cells, which only a layout netlist holds.

bind ICGx1_ASAP7_75t_L xcheck_gate_probe u_xcheck_probe (
  .CLK (CLK),
  .ENA (ENA),
  .SE  (SE)
);

bind ICGx1_ASAP7_75t_SL xcheck_gate_probe u_xcheck_probe (
  .CLK (CLK),
  .ENA (ENA),
  .SE  (SE)
);
