module dpd_gate_check;

  // UNIT GATES
  localparam int MAX_LANES = 6;
  localparam int GATE_HUB = MAX_LANES;
  localparam int GATES = MAX_LANES + 7;

  // Per update at quarter rate, on top of the bound on the update interval
  localparam int LANE_EXTRA = 1 + 20;
  localparam int HUB_EXTRA = 24 + 24 + 24 + 2;

  string gate_names [GATES] = '{
    "g_lane[0].u_lane.u_clock_gate.u_icg", "g_lane[1].u_lane.u_clock_gate.u_icg",
    "g_lane[2].u_lane.u_clock_gate.u_icg", "g_lane[3].u_lane.u_clock_gate.u_icg",
    "g_lane[4].u_lane.u_clock_gate.u_icg", "g_lane[5].u_lane.u_clock_gate.u_icg",
    "u_hub.u_clock_gate.u_icg", "u_gain.u_clock_gate.u_icg", "u_basis.u_gate.u_icg",
    "u_capture0.u_gate.u_icg", "u_capture1.u_gate.u_icg",
    "u_threshold0.u_gate.u_icg", "u_threshold1.u_gate.u_icg"};
  longint edges [GATES];
  longint seen [GATES];
  longint mark [GATES];
  bit found [GATES];
  int mark_sets = 0;
  bit quiet_done = 1'b0;
  bit train_done = 1'b0;

  // Watcher path below the DUT, without escapes, to a gate index
  function automatic int gate_join(input string path);
    string name;
    int start;
    start = -1;
    for (int i = 0; i + 3 < path.len(); i++)
      if (path.substr(i, i + 3) == "dut.") begin
        start = i + 4;
        break;
      end
    if (start < 0)
      return -1;
    name = "";
    for (int i = start; i < path.len(); i++)
      if (path[i] != "\\" && path[i] != " ")
        name = {name, path.substr(i, i)};
    for (int i = 0; i < GATES; i++)
      if (name == {gate_names[i], ".u_gate_watch"}) begin
        found[i] = 1'b1;
        return i;
      end
    return -1;
  endfunction

  function automatic void gate_tick(input int index);
    edges[index]++;
  endfunction

  function automatic bit gate_used(input int index);
    return index >= MAX_LANES || index < dpd_adapter_tb.lanes;
  endfunction

  function automatic longint count(input int index);
    return edges[index] - mark[index];
  endfunction

  task automatic gates_present();
    for (int i = 0; i < GATES; i++)
      if (gate_used(i) && !found[i])
        dpd_adapter_tb.fail({"no edge counter on the clock gate ", gate_names[i]});
  endtask

  task automatic report(input string what);
    string text;
    text = "";
    for (int i = 0; i < GATES; i++)
      if (gate_used(i))
        text = {text, $sformatf(" %s %0d", gate_names[i], count(i))};
    $display("gated edges %s:%s", what, text);
  endtask

  // LANE WITHOUT HUB
  // Checked in every run once the bench has read the lane count.
  always @(negedge dpd_adapter_tb.clk) begin
    bit lane_ran;
    lane_ran = 1'b0;
    for (int i = 0; i < MAX_LANES; i++)
      if (edges[i] != seen[i])
        lane_ran = 1'b1;
    if (dpd_adapter_tb.checks_on && dpd_adapter_tb.lanes > 0 && lane_ran && edges[GATE_HUB] == seen[GATE_HUB])
      dpd_adapter_tb.fail("a lane clock ran while the hub clock was stopped");
    seen = edges;
  end

  // STOPPED
  always @(dpd_adapter_tb.quiet_begin) begin
    gates_present();
    mark = edges;
  end

  always @(dpd_adapter_tb.quiet_end) begin
    report("while stopped");
    for (int i = 0; i < GATES; i++)
      if (gate_used(i) && count(i) != 0)
        dpd_adapter_tb.fail($sformatf("%0d edges of %s while stopped with both halves full", count(i),
                                      gate_names[i]));
    quiet_done = 1'b1;
  end

  // QUARTER RATE
  always @(dpd_adapter_tb.train_begin) begin
    gates_present();
    mark = edges;
    mark_sets = dpd_adapter_tb.set_count;
  end

  always @(dpd_adapter_tb.train_end) begin
    int sets;
    int lanes;
    longint limit;
    sets = dpd_adapter_tb.set_count - mark_sets;
    lanes = dpd_adapter_tb.lanes;
    report($sformatf("over %0d sets", sets));
    if (dpd_adapter_tb.test_name == "quarter") begin
      for (int i = 0; i <= GATE_HUB; i++) begin
        limit = longint'(sets) * (1224 / lanes + 32 + (i == GATE_HUB ? HUB_EXTRA : LANE_EXTRA));
        if (gate_used(i) && count(i) > limit)
          dpd_adapter_tb.fail($sformatf("%0d edges of %s over %0d throttled updates, more than %0d", count(i),
                                        gate_names[i], sets, limit));
      end
      train_done = 1'b1;
    end
  end

  // A run whose window never came checked nothing, so it must not pass.
  final begin
    if (dpd_adapter_tb.test_name == "idle" && !quiet_done)
      $display("BENCH FAIL idle: the stopped window of the gate check never began");
    if (dpd_adapter_tb.test_name == "quarter" && !train_done)
      $display("BENCH FAIL quarter: the throttled window of the gate check never began");
  end

endmodule

bind dpd_adapter_tb dpd_gate_check u_gate_check ();
