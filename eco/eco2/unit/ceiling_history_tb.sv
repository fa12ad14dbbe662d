// Unit testbench of the ring node's ceiling history in STATUS of release 1.3.
`timescale 1ns/1ps

module ceiling_history_tb;

  localparam logic [7:0]  ADDR_ID     = 8'h00;
  localparam logic [7:0]  ADDR_STATUS = 8'h06;
  localparam logic [7:0]  KIND_READ   = 8'd0;
  localparam logic [7:0]  KIND_WRITE  = 8'd1;
  localparam logic [7:0]  KIND_DONE   = 8'd2;
  localparam logic [7:0]  KIND_REFUSED = 8'd3;
  localparam int          CALIBRATE_LAST = 12;
  localparam int          RESPONSE_WAIT = 200;
  localparam longint      WATCHDOG_CYCLES = 100_000;

  // CLOCK
  logic ring_clk = 1'b0;

  always begin
    #5 ring_clk = 1'b1;
    #5 ring_clk = 1'b0;
  end

  // DEVICE UNDER TEST
  logic        ring_rst = 1'b1;
  logic        core_rst = 1'b1;
  logic [7:0]  ring_in_data = '0;
  logic        ring_in_valid = 1'b0;
  logic [7:0]  ring_out_data;
  logic        ring_out_valid;
  logic        ctl_start;
  logic        ctl_run;
  logic        ctl_init;
  logic [15:0] ctl_lambda;
  logic [17:0] ctl_inv_lambda;
  logic [2:0]  ctl_set;
  logic [15:0] ctl_throttle;
  logic [15:0] ctl_floor;
  logic        thr_start;
  logic        thr_band;
  logic [5:0]  thr_addr;
  logic [27:0] thr_data;
  logic        stat_valid = 1'b0;
  logic        stat_ack;
  logic [1:0]  stat_silent = '0;
  logic [1:0]  stat_ceiling = '0;

  dpd_ring_node dut (
    .ring_clk       (ring_clk),
    .ring_rst       (ring_rst),
    .core_rst       (core_rst),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .ctl_start      (ctl_start),
    .ctl_run        (ctl_run),
    .ctl_init       (ctl_init),
    .ctl_lambda     (ctl_lambda),
    .ctl_inv_lambda (ctl_inv_lambda),
    .ctl_set        (ctl_set),
    .ctl_throttle   (ctl_throttle),
    .ctl_floor      (ctl_floor),
    .ctl_busy       (1'b0),
    .ctl_done       (1'b0),
    .thr_start      (thr_start),
    .thr_band       (thr_band),
    .thr_addr       (thr_addr),
    .thr_data       (thr_data),
    .thr_busy       (1'b0),
    .thr_done       (1'b0),
    .thr_abort      (1'b0),
    .stat_valid     (stat_valid),
    .stat_ack       (stat_ack),
    .stat_running   (1'b0),
    .stat_silent    (stat_silent),
    .stat_ceiling   (stat_ceiling),
    .stat_init_busy (1'b0),
    .stat_pending   (1'b0),
    .stat_updates   (32'd0),
    .stat_applied   (32'd0),
    .stat_skipped   (32'd0)
  );

  // FAILURES
  int failures = 0;
  int checks = 0;
  longint cycle = 0;
  string phase = "reset";

  function automatic void fail(input string why);
    failures++;
    if (failures <= 10)
      $display("CEILING UNIT FAIL [%s] cycle %0d: %s", phase, cycle, why);
  endfunction

  function automatic void check(input bit ok, input string why);
    checks++;
    if (!ok)
      fail(why);
  endfunction

  int unsigned random_state = 32'h2468_ace1;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // STATUS CHANNEL
  // The held status word ({silent, ceiling}) changes only in a cycle with
  // stat_valid, as the crossing delivers it. A change is planned for the
  // rising edge that samples it, at least two cycles ahead. Between changes
  // the same word is offered again every one to six cycles.
  logic [3:0] word_at [longint];
  int repeat_wait = 0;

  always @(negedge ring_clk) begin
    longint edge_index;
    edge_index = cycle + 1;
    stat_valid = 1'b0;
    if (word_at.exists(edge_index)) begin
      {stat_silent, stat_ceiling} = word_at[edge_index];
      word_at.delete(edge_index);
      stat_valid = 1'b1;
    end else if (repeat_wait == 0) begin
      stat_valid = 1'b1;
      repeat_wait = 1 + next_random() % 6;
    end else begin
      repeat_wait--;
    end
  end

  // REFERENCE MODEL
  // Bit 4 (5) reads the ceiling flag while the status is fresh. The sticky
  // register takes that bit in the cycle that forms a STATUS read response
  // and collects it in every other cycle. The response carries the register
  // from before that cycle beside the bits of the cycle.
  logic        model_fresh = 1'b0;
  logic [1:0]  model_seen = '0;
  longint      form_cycle = -1;
  bit          form_status = 1'b0;
  logic [3:0]  expected [$];          // {bits 9:8, bits 5:4}

  always @(posedge ring_clk) begin
    logic [1:0] bits;
    logic       forming;
    cycle = cycle + 1;
    bits = model_fresh ? stat_ceiling : 2'b00;
    forming = cycle == form_cycle && form_status;
    if (forming)
      expected.push_back({model_seen, bits});
    if (ring_rst) begin
      model_seen = '0;
      model_fresh = 1'b0;
    end else begin
      model_seen = bits | (forming ? 2'b00 : model_seen);
      if (core_rst)
        model_fresh = 1'b0;
      else if (stat_valid)
        model_fresh = 1'b1;
    end
  end

  // RESPONSE MONITOR
  // Sampled at the falling edge, away from the edge that drives the output.
  logic [6:0][7:0] out_bytes;
  logic [6:0][7:0] responses [$];
  int out_index = 0;

  always @(negedge ring_clk) begin
    if (ring_rst) begin
      out_index = 0;
    end else if (ring_out_valid) begin
      out_bytes[out_index] = ring_out_data;
      if (out_index == 6) begin
        responses.push_back(out_bytes);
        out_index = 0;
      end else begin
        out_index++;
      end
    end
  end

  // RING ACCESS
  // Every task starts just after a falling edge, so a byte driven at once is
  // sampled by the edge numbered cycle + 1. Bytes are sent with zero to two
  // idle cycles between them, drawn before the frame so that the edge of the
  // last byte is known in advance and a word change can be planned around it.
  int form_offset = -1;               // from the last byte to the forming cycle

  task automatic access(input logic [7:0] kind, input logic [7:0] addr, input logic [31:0] data,
                        input logic [3:0] pulse_word, input int pulse_at, input int pulse_length,
                        output logic [7:0] response_kind, output logic [31:0] response_data,
                        output logic [3:0] model);
    logic [6:0][7:0] frame;
    int gaps [7];
    longint last;
    int waited;
    last = cycle + 7;
    for (int i = 0; i < 7; i++) begin
      gaps[i] = i == 0 ? 0 : next_random() % 3;
      last += gaps[i];
    end
    frame = {data, addr, kind, 8'd0};

    if (pulse_word != '0) begin
      word_at[last + pulse_at] = pulse_word;
      word_at[last + pulse_at + pulse_length] = '0;
    end
    form_status = kind == KIND_READ && addr == ADDR_STATUS && form_offset >= 0;
    form_cycle = form_offset >= 0 ? last + form_offset : -1;

    for (int i = 0; i < 7; i++) begin
      ring_in_valid = 1'b0;
      repeat (gaps[i]) @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data = frame[i];
      @(negedge ring_clk);
    end
    ring_in_valid = 1'b0;
    ring_in_data = '0;

    waited = 0;
    while (responses.size() == 0 && waited < RESPONSE_WAIT) begin
      @(negedge ring_clk);
      waited++;
    end
    response_kind = 8'hxx;
    response_data = 'x;
    model = 'x;
    if (responses.size() == 0) begin
      fail($sformatf("no response to kind %0d address %02h", kind, addr));
      return;
    end
    frame = responses.pop_front();
    response_kind = frame[1];
    response_data = {frame[6], frame[5], frame[4], frame[3]};
    check(frame[0] == 8'd0 && frame[2] == addr,
          $sformatf("response header %02h %02h %02h to address %02h", frame[0], frame[1], frame[2], addr));
    if (form_status) begin
      if (expected.size() == 0) begin
        fail("the model saw no forming cycle for a STATUS read");
        return;
      end
      model = expected.pop_front();
    end
    form_status = 1'b0;
    form_cycle = -1;
  endtask

  // A STATUS read checked against the model once the forming cycle is known
  task automatic read_status(input string label, input logic [3:0] pulse_word, input int pulse_at,
                             input int pulse_length, output logic [31:0] value);
    logic [7:0] kind;
    logic [3:0] model;
    access(KIND_READ, ADDR_STATUS, 32'd0, pulse_word, pulse_at, pulse_length, kind, value, model);
    check(kind === KIND_DONE && value[31:10] === '0, $sformatf("%s: kind %0d, STATUS %08h", label, kind, value));
    if (form_offset >= 0)
      check({value[9:8], value[5:4]} === model,
            $sformatf("%s: STATUS bits 9:8 %b and 5:4 %b, expected %b and %b",
                      label, value[9:8], value[5:4], model[3:2], model[1:0]));
  endtask

  task automatic read_expect(input string label, input logic [1:0] seen);
    logic [31:0] value;
    read_status(label, '0, 0, 0, value);
    check(value[9:8] === seen, $sformatf("%s: STATUS bits 9:8 %b, %b expected from the rules", label, value[9:8], seen));
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) @(negedge ring_clk);
  endtask

  // A word change away from any read, sampled by the second edge from now
  task automatic set_word(input logic [3:0] word);
    word_at[cycle + 2] = word;
    idle(3);
  endtask

  task automatic episode(input logic [1:0] ceiling, input int length);
    word_at[cycle + 2] = {2'b00, ceiling};
    word_at[cycle + 2 + length] = '0;
    idle(length + 3);
  endtask

  task automatic ring_reset(input int cycles);
    ring_rst = 1'b1;
    idle(cycles);
    ring_rst = 1'b0;
    idle(8);
  endtask

  task automatic core_reset_on();
    core_rst = 1'b1;
    idle(4);
  endtask

  task automatic core_reset_off();
    core_rst = 1'b0;
    idle(10);
  endtask

  // RUN
  initial begin
    logic [31:0] value;
    logic [31:0] second;
    logic [7:0]  kind;
    logic [3:0]  model;
    int unsigned seed;
    int hits;
    int length;
    if ($value$plusargs("seed=%d", seed))
      random_state ^= seed * 32'h9e37_79b9;
    if (random_state == 0)
      random_state = 1;

    @(negedge ring_clk);
    idle(6);
    ring_rst = 1'b0;
    idle(4);
    core_rst = 1'b0;
    idle(10);

    // Forming cycle, from a one-cycle band 0 silent flag in bit 2, which
    // the response carries from the same cycle as bits 9:8
    phase = "forming cycle";
    hits = 0;
    for (int offset = 0; offset <= CALIBRATE_LAST; offset++) begin
      read_status($sformatf("silent flag at +%0d", offset), 4'b0100, offset, 1, value);
      check(value[9:8] == 2'b00 && value[5:4] == 2'b00, $sformatf("STATUS %08h with no ceiling", value));
      if (value[2]) begin
        hits++;
        form_offset = offset;
      end
      idle(3);
    end
    check(hits == 1, $sformatf("bit 2 read 1 for %0d offsets of a one-cycle flag", hits));
    if (hits != 1) begin
      $display("CEILING UNIT FAIL no single forming cycle found");
      $fatal(1, "ceiling history unit bench failed");
    end
    $display("forming cycle: %0d cycles after the edge that samples the last request byte", form_offset);
    read_expect("first read", 2'b00);

    // Rise swept across the forming cycle, once for one cycle and once for
    // a longer episode. The episode that rises in the forming cycle shows in
    // bit 4 (5) and reaches bit 8 (9) only in the next read.
    for (int band = 0; band < 2; band++) begin
      for (int pass = 0; pass < 2; pass++) begin
        length = pass == 0 ? 1 : 2 + next_random() % 4;
        for (int offset = -3; offset <= 3; offset++) begin
          phase = $sformatf("band %0d rise at %s%0d, %0d cycles", band, offset < 0 ? "-" : "+", offset < 0 ? -offset : offset, length);
          read_expect("clearing read", 2'b00);
          read_status("swept read", 4'(1 << band), form_offset + offset, length, value);
          read_status("next read", '0, 0, 0, second);
          if (offset == 0) begin
            check(value[4 + band] === 1'b1 && value[8 + band] === 1'b0,
                  $sformatf("rise in the forming cycle read bit %0d = %b and bit %0d = %b",
                            4 + band, value[4 + band], 8 + band, value[8 + band]));
            check(second[8 + band] === 1'b1,
                  $sformatf("rise in the forming cycle read bit %0d = %b in the next read", 8 + band, second[8 + band]));
          end
        end
      end
    end

    // Set and read-clear
    phase = "set and clear";
    read_expect("clearing read", 2'b00);
    episode(2'b11, 2);
    idle(5);
    read_expect("after both bands", 2'b11);
    read_expect("second read", 2'b00);
    episode(2'b01, 1);
    access(KIND_READ, ADDR_ID, 32'd0, '0, 0, 0, kind, value, model);
    check(kind === KIND_DONE && value[31:8] === 24'h445041, $sformatf("ID read kind %0d, %08h", kind, value));
    read_expect("after an ID read", 2'b01);

    // Refused write to STATUS
    phase = "refused write";
    episode(2'b10, 3);
    access(KIND_WRITE, ADDR_STATUS, 32'hffff_ffff, '0, 0, 0, kind, value, model);
    check(kind === KIND_REFUSED && value === 32'd0, $sformatf("STATUS write answered kind %0d, %08h", kind, value));
    read_expect("after the write", 2'b10);
    read_expect("second read", 2'b00);

    // Core reset alone keeps the history, and the stale word neither sets
    // nor hides it
    phase = "core reset";
    episode(2'b01, 2);
    core_reset_on();
    idle(6);
    core_reset_off();
    read_expect("after the core reset", 2'b01);
    read_expect("second read", 2'b00);
    episode(2'b10, 1);
    core_reset_on();
    set_word(4'b0011);
    idle(4);
    read_expect("during the core reset", 2'b10);
    read_expect("stale ceiling word", 2'b00);
    set_word(4'b0000);
    core_reset_off();
    read_expect("after the core reset", 2'b00);

    // Ring reset clears the history, and a flag that the core still holds
    // sets it again once fresh status arrives
    phase = "ring reset";
    episode(2'b11, 2);
    ring_reset(5);
    read_expect("after the ring reset", 2'b00);
    set_word(4'b0001);
    idle(4);
    read_expect("held flag", 2'b01);
    ring_reset(5);
    read_expect("held flag after the ring reset", 2'b01);
    set_word(4'b0000);
    read_expect("flag gone", 2'b01);
    read_expect("second read", 2'b00);

    phase = "end";
    if (expected.size() != 0)
      fail($sformatf("%0d expected responses left over", expected.size()));
    if (failures == 0) begin
      $display("CEILING UNIT PASS %0d checks", checks);
    end else begin
      $display("CEILING UNIT FAIL %0d failures in %0d checks", failures, checks);
      $error("ceiling history unit bench failed");
    end
    $finish;
  end

  initial begin
    wait (cycle > WATCHDOG_CYCLES);
    $display("CEILING UNIT FAIL watchdog after %0d cycles in phase %s", cycle, phase);
    $fatal(1, "ceiling history unit bench stalled");
  end

endmodule
