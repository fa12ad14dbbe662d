// Unit testbench of the capture units, threshold stores and basis generator.
`timescale 1ns/1ps

module tb;

  localparam int HALF_BEATS = 128;
  localparam int BLOCK = 256;
  localparam int MAX_BEATS = 2048;
  localparam int MAX_REGS = 256;
  localparam int LATENCY_LIMIT = 120;
  localparam int WRITE_LIMIT = 40;
  localparam realtime WATCHDOG_NS = 20_000_000;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst = 1'b1;
  logic scan_en = 1'b0;

  always begin
    #0.425 clk = 1'b1;
    #0.426 clk = 1'b0;
  end

  int cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  // DEVICES UNDER TEST
  logic [127:0] tdata [2];
  logic         tvalid = 1'b0;
  logic [1:0]   space;
  logic         transfer;
  logic [1:0]   full [2];
  logic [39:0]  energy0 [2];
  logic [39:0]  energy1 [2];
  logic [1:0]   release_half = 2'b00;
  logic         cap_rd_en;
  logic [7:0]   cap_rd_addr;
  logic [127:0] cap_rd_data [2];

  logic         thr_rd_en;
  logic [5:0]   thr_rd_addr;
  logic [27:0]  thr_rd_data [2];
  logic         thr_wr_valid = 1'b0;
  logic         thr_wr_band = 1'b0;
  logic [5:0]   thr_wr_addr = '0;
  logic [27:0]  thr_wr_data = '0;
  logic [1:0]   thr_wr_done;

  logic         sample_req = 1'b0;
  logic         sample_half = 1'b0;
  logic [7:0]   sample_index = '0;
  logic [2:0]   sample_set = '0;
  logic [1:0]   sample_silent = '0;
  logic         sample_done;
  logic         phi_valid;
  logic         phi_band;
  logic [4:0]   phi_index;
  logic [17:0]  phi_re;
  logic [17:0]  phi_im;
  logic         d_valid;
  logic         d_band;
  logic [15:0]  d_re;
  logic [15:0]  d_im;

  // The top level's ready: both ports move together, never in a read cycle.
  assign transfer = space[0] & space[1] & ~cap_rd_en & tvalid;

  dpd_capture u_cap0 (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .tdata        (tdata[0]),
    .transfer     (transfer),
    .space        (space[0]),
    .release_half (release_half),
    .full         (full[0]),
    .energy0      (energy0[0]),
    .energy1      (energy1[0]),
    .cap_rd_en    (cap_rd_en),
    .cap_rd_addr  (cap_rd_addr),
    .cap_rd_data  (cap_rd_data[0])
  );

  dpd_capture u_cap1 (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .tdata        (tdata[1]),
    .transfer     (transfer),
    .space        (space[1]),
    .release_half (release_half),
    .full         (full[1]),
    .energy0      (energy0[1]),
    .energy1      (energy1[1]),
    .cap_rd_en    (cap_rd_en),
    .cap_rd_addr  (cap_rd_addr),
    .cap_rd_data  (cap_rd_data[1])
  );

  dpd_threshold_store #(.BAND(1'b0)) u_thr0 (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .thr_rd_en    (thr_rd_en),
    .thr_rd_addr  (thr_rd_addr),
    .thr_rd_data  (thr_rd_data[0]),
    .thr_wr_valid (thr_wr_valid),
    .thr_wr_band  (thr_wr_band),
    .thr_wr_addr  (thr_wr_addr),
    .thr_wr_data  (thr_wr_data),
    .thr_wr_done  (thr_wr_done[0])
  );

  dpd_threshold_store #(.BAND(1'b1)) u_thr1 (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .thr_rd_en    (thr_rd_en),
    .thr_rd_addr  (thr_rd_addr),
    .thr_rd_data  (thr_rd_data[1]),
    .thr_wr_valid (thr_wr_valid),
    .thr_wr_band  (thr_wr_band),
    .thr_wr_addr  (thr_wr_addr),
    .thr_wr_data  (thr_wr_data),
    .thr_wr_done  (thr_wr_done[1])
  );

  dpd_basis u_basis (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .sample_req    (sample_req),
    .sample_half   (sample_half),
    .sample_index  (sample_index),
    .sample_set    (sample_set),
    .sample_silent (sample_silent),
    .sample_done   (sample_done),
    .cap_rd_en     (cap_rd_en),
    .cap_rd_addr   (cap_rd_addr),
    .cap0_rd_data  (cap_rd_data[0]),
    .cap1_rd_data  (cap_rd_data[1]),
    .thr_rd_en     (thr_rd_en),
    .thr_rd_addr   (thr_rd_addr),
    .thr0_rd_data  (thr_rd_data[0]),
    .thr1_rd_data  (thr_rd_data[1]),
    .phi_valid     (phi_valid),
    .phi_band      (phi_band),
    .phi_index     (phi_index),
    .phi_re        (phi_re),
    .phi_im        (phi_im),
    .d_valid       (d_valid),
    .d_band        (d_band),
    .d_re          (d_re),
    .d_im          (d_im)
  );

  // SRAM WRAPPERS ALONE
  logic         ram_scan_en = 1'b0;
  logic         cap_ram_enable = 1'b0;
  logic         cap_ram_write = 1'b0;
  logic [7:0]   cap_ram_addr = '0;
  logic [127:0] cap_ram_wr_data = '0;
  logic [127:0] cap_ram_rd_data;
  logic         cap_ram_pending;
  logic         thr_ram_enable = 1'b0;
  logic         thr_ram_write = 1'b0;
  logic [5:0]   thr_ram_addr = '0;
  logic [27:0]  thr_ram_wr_data = '0;
  logic [27:0]  thr_ram_rd_data;
  logic         thr_ram_pending;

  dpd_capture_ram u_cap_ram (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (ram_scan_en),
    .enable     (cap_ram_enable),
    .write      (cap_ram_write),
    .addr       (cap_ram_addr),
    .wr_data    (cap_ram_wr_data),
    .rd_data    (cap_ram_rd_data),
    .rd_pending (cap_ram_pending)
  );

  dpd_threshold_ram u_thr_ram (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (ram_scan_en),
    .enable     (thr_ram_enable),
    .write      (thr_ram_write),
    .addr       (thr_ram_addr),
    .wr_data    (thr_ram_wr_data),
    .rd_data    (thr_ram_rd_data),
    .rd_pending (thr_ram_pending)
  );

  // ERRORS
  int   errors = 0;
  logic never_driven;   // unknown only in a four-state simulator

  function automatic void fail(string text);
    errors++;
    if (errors <= 20)
      $display("FRONT ERROR at cycle %0d: %s", cycle, text);
  endfunction

  // VECTORS
  string       vectors;
  string       trace_name;
  logic [127:0] beats0 [MAX_BEATS];
  logic [127:0] beats1 [MAX_BEATS];
  int          beat_count;
  logic [39:0] regs [MAX_REGS];
  int          reg_count;
  int          halves;
  int          floor_value = 1;
  int          start_set = 0;
  int          change_block = -1;
  int          change_sample = -1;
  int          change_set = 0;
  logic [27:0] thr_value [2][64];

  // Expected values from the model trace, keyed by (block * 256 + n) * 2 + band
  int          exp_a [int];
  int          exp_c_re [int];
  int          exp_c_im [int];
  int          exp_d_re [int];
  int          exp_d_im [int];
  int          exp_phi [int];   // key * 48 + 2 * term + part
  int          exp_updates;

  function automatic int sample_key(int block, int n, int band);
    return (block * BLOCK + n) * 2 + band;
  endfunction

  function automatic int sign_extend(int value, int bits);
    int shift;
    shift = 32 - bits;
    return (value <<< shift) >>> shift;
  endfunction

  // Data lines of a hex file; comments and blank lines aside
  function automatic int data_lines(string name);
    int    fd;
    int    count;
    string line;
    count = 0;
    fd = $fopen(name, "r");
    if (fd == 0)
      return 0;
    while ($fgets(line, fd) > 0) begin
      if (line.len() > 1 && line.substr(0, 1) != "//")
        count++;
    end
    $fclose(fd);
    return count;
  endfunction

  task automatic load_vectors();
    int    fd;
    string line;
    int    value;
    int    count;
    int    key;
    int    block;
    int    n;
    int    band;
    int    x_re;
    int    x_im;
    int    y_re;
    int    y_im;
    int    a;
    int    theta;
    int    c_re;
    int    c_im;
    int    field [9];

    beat_count = data_lines({vectors, "/cap0.hex"});
    if (beat_count != data_lines({vectors, "/cap1.hex"}) || beat_count > MAX_BEATS) begin
      fail("capture files of unequal or excessive length");
      beat_count = 0;
    end
    halves = beat_count / HALF_BEATS;
    if (beat_count != 0) begin
      $readmemh({vectors, "/cap0.hex"}, beats0, 0, beat_count - 1);
      $readmemh({vectors, "/cap1.hex"}, beats1, 0, beat_count - 1);
    end

    reg_count = data_lines({vectors, "/regs.hex"});
    if (reg_count > MAX_REGS) begin
      fail("too many register writes");
      reg_count = 0;
    end
    if (reg_count != 0)
      $readmemh({vectors, "/regs.hex"}, regs, 0, reg_count - 1);

    for (int k = 0; k < reg_count; k++) begin
      if (regs[k][39:32] == 8'h03)
        start_set = int'(regs[k][2:0]);
      if (regs[k][39:32] == 8'h05)
        floor_value = int'(regs[k][15:0]);
    end

    // A set change while running, as the case's notes give it
    fd = $fopen({vectors, "/info.txt"}, "r");
    if (fd != 0) begin
      while ($fgets(line, fd) > 0) begin
        if ($sscanf(line, "change=%h", value) == 1 && value[31:0] != 0)
          change_set = value & 7;
        if ($sscanf(line, "change_block=%d", value) == 1)
          change_block = value;
        if ($sscanf(line, "change_sample_K=%d", value) == 1)
          change_sample = value;
      end
      $fclose(fd);
    end

    fd = $fopen(trace_name, "r");
    if (fd == 0) begin
      fail({"cannot open the trace ", trace_name});
      return;
    end
    key = -1;
    exp_updates = 0;
    while ($fgets(line, fd) > 0) begin
      if (line.len() < 2)
        continue;
      if (line.substr(0, 1) == "S ") begin
        count = $sscanf(line, "S %h %h %h %h %h %h %h %h %h %h %h",
                        block, n, band, x_re, x_im, y_re, y_im, a, theta, c_re, c_im);
        if (count != 11) begin
          fail({"bad trace line ", line});
          continue;
        end
        exp_a[sample_key(block, n, band)] = a;
        exp_c_re[sample_key(block, n, band)] = sign_extend(c_re, 18);
        exp_c_im[sample_key(block, n, band)] = sign_extend(c_im, 18);
      end else if (line.substr(0, 1) == "U ") begin
        count = $sscanf(line, "U %h %h %h %h %h %h %h %h %h", field[0], band, block, n,
                        field[1], field[2], field[3], field[4], field[5]);
        if (count != 9) begin
          fail({"bad trace line ", line});
          continue;
        end
        key = sample_key(block, n, band);
        exp_updates++;
      end else if (line.len() > 4 && line.substr(0, 3) == "phi ") begin
        for (int k = 0; k < 48; k++)
          exp_phi[key * 48 + k] = sign_extend(line.substr(4 + 6 * k, 8 + 6 * k).atohex(), 18);
      end else if (line.substr(0, 1) == "d ") begin
        count = $sscanf(line, "d %h %h", x_re, x_im);
        exp_d_re[key] = sign_extend(x_re, 16);
        exp_d_im[key] = sign_extend(x_im, 16);
      end
    end
    $fclose(fd);
  endtask

  // THRESHOLD CHANNEL
  // Valid falls at the edge that ends the cycle of thr_wr_done, as in the
  // crossing.
  int thr_writes = 0;
  int thr_waits = 0;

  task automatic ring_write(logic band, logic [5:0] addr, logic [27:0] data);
    int waited;
    @(negedge clk);
    thr_wr_valid = 1'b1;
    thr_wr_band = band;
    thr_wr_addr = addr;
    thr_wr_data = data;
    waited = 0;
    do begin
      @(negedge clk);
      waited++;
      if (thr_wr_done[~band])
        fail("a threshold write was taken by the other band's store");
    end while (!thr_wr_done[band] && waited < WRITE_LIMIT);
    if (!thr_wr_done[band])
      fail($sformatf("threshold write %0d:%0d not answered", band, addr));
    if (waited > 1)
      thr_waits++;
    thr_value[band][addr] = data;
    thr_writes++;

    // Valid is still high at the edge that ends the done cycle, and exactly
    // one pulse may come for one write.
    @(negedge clk);
    thr_wr_valid = 1'b0;
    if (thr_wr_done != 2'b00)
      fail("second thr_wr_done for one write");
    @(negedge clk);
    if (thr_wr_done != 2'b00)
      fail("second thr_wr_done for one write");
  endtask

  // SRAM WRAPPER TESTS
  // Each step drives the pins for the next edge and checks the outputs of
  // the edges before.
  task automatic ram_step(logic enable, logic write, logic [7:0] addr, logic [127:0] data);
    @(negedge clk);
    cap_ram_enable = enable;
    cap_ram_write = write;
    cap_ram_addr = addr;
    cap_ram_wr_data = data;
    thr_ram_enable = enable;
    thr_ram_write = write;
    thr_ram_addr = addr[5:0];
    thr_ram_wr_data = data[27:0];
  endtask

  task automatic ram_expect(logic [127:0] data, logic pending, string what);
    if (cap_ram_rd_data !== data)
      fail($sformatf("capture RAM %s: %h, expected %h", what, cap_ram_rd_data, data));
    if (thr_ram_rd_data !== data[27:0])
      fail($sformatf("threshold RAM %s: %h, expected %h", what, thr_ram_rd_data, data[27:0]));
    if (cap_ram_pending !== pending || thr_ram_pending !== pending)
      fail($sformatf("RAM %s: read register load %b %b, expected %b", what,
                     cap_ram_pending, thr_ram_pending, pending));
  endtask

  task automatic test_rams();
    logic [127:0] first;
    logic [127:0] second;
    logic [127:0] other;
    first = {4{32'hA5A5_0F0F}};
    second = {4{32'h5A5A_F0F0}};
    other = {4{32'h1234_5678}};

    // Overwrite, then read back: the new word alone, not ORed into the old
    ram_step(1'b1, 1'b1, 8'd17, first);
    ram_step(1'b1, 1'b1, 8'd17, second);
    ram_step(1'b1, 1'b0, 8'd17, '0);
    ram_step(1'b1, 1'b1, 8'd18, other);
    if (cap_ram_pending !== 1'b1 || thr_ram_pending !== 1'b1)
      fail("read register not loading after a read");

    // A read right behind a write of another word
    ram_step(1'b1, 1'b0, 8'd18, '0);
    ram_expect(second, 1'b0, "overwritten word");
    ram_step(1'b1, 1'b0, 8'd17, '0);
    ram_step(1'b0, 1'b0, 8'd0, '0);
    ram_expect(other, 1'b1, "word read behind its write");
    ram_step(1'b0, 1'b0, 8'd0, '0);
    ram_expect(second, 1'b0, "word beside a write");

    // The read register holds between reads
    repeat (3)
      ram_step(1'b0, 1'b0, 8'd0, '0);
    ram_expect(second, 1'b0, "held read data");

    // The macro output is unknown after an edge without a read (four-state only)
    if ($isunknown(never_driven) && !$isunknown(u_cap_ram.ram_rd))
      fail("capture macro output known after an edge without a read");
    if ($isunknown(never_driven) && !$isunknown(u_thr_ram.ram_rd))
      fail("threshold macro output known after an edge without a read");

    // scan_en keeps the macros disabled
    ram_scan_en = 1'b1;
    ram_step(1'b1, 1'b1, 8'd17, other);
    ram_step(1'b1, 1'b0, 8'd17, '0);
    ram_step(1'b0, 1'b0, 8'd0, '0);
    ram_expect(second, 1'b0, "read under scan_en");
    ram_scan_en = 1'b0;
    ram_step(1'b1, 1'b0, 8'd17, '0);
    ram_step(1'b0, 1'b0, 8'd0, '0);
    ram_step(1'b0, 1'b0, 8'd0, '0);
    ram_expect(second, 1'b0, "word after a write under scan_en");
  endtask

  // CAPTURE STREAM
  int beat_next = 0;
  int stream_duty = 60;
  int waits_behind_read = 0;

  initial begin
    bit took;
    took = 1'b0;
    tdata[0] = '0;
    tdata[1] = '0;
    forever begin
      @(negedge clk);
      if (took)
        beat_next++;
      if (beat_next < beat_count) begin
        tdata[0] = beats0[beat_next];
        tdata[1] = beats1[beat_next];
        tvalid = ($urandom % 100) < stream_duty;
      end else begin
        tvalid = 1'b0;
      end
      #0.001;
      took = transfer;
      if (u_cap0.stage_valid && cap_rd_en)
        waits_behind_read++;
    end
  end

  // HUB
  int got_re [2][24];
  int got_im [2][24];
  int got_count [2][24];
  int got_d_re [2];
  int got_d_im [2];
  int got_d_count [2];

  always @(negedge clk) begin
    if (!rst && phi_valid) begin
      got_re[phi_band][phi_index] = sign_extend(int'(phi_re), 18);
      got_im[phi_band][phi_index] = sign_extend(int'(phi_im), 18);
      got_count[phi_band][phi_index]++;
      if (phi_index > 5'd23)
        fail($sformatf("term index %0d", phi_index));
    end
    if (!rst && d_valid) begin
      got_d_re[d_band] = sign_extend(int'(d_re), 16);
      got_d_im[d_band] = sign_extend(int'(d_im), 16);
      got_d_count[d_band]++;
    end
  end

  // SAMPLE CHECK
  int compared_updates = 0;
  int compared_cordic = 0;
  int skipped_updates = 0;
  int latency_max = 0;
  int latency_min = 1_000_000;

  task automatic check_sample(int block, int n);
    int key;
    int c_re;
    int c_im;
    for (int b = 0; b < 2; b++) begin
      key = sample_key(block, n, b);

      // CORDIC outputs of every sample
      if (!exp_a.exists(key)) begin
        fail($sformatf("no trace line for block %0d sample %0d band %0d", block, n, b));
      end else begin
        c_re = sign_extend(int'(u_basis.c_re[b]), 18);
        c_im = sign_extend(int'(u_basis.c_im[b]), 18);
        if (int'(u_basis.a[b][0]) != exp_a[key] || c_re != exp_c_re[key] || c_im != exp_c_im[key])
          fail($sformatf("block %0d sample %0d band %0d: a %h c %0d %0d, model a %h c %0d %0d",
                         block, n, b, u_basis.a[b][0], c_re, c_im, exp_a[key],
                         exp_c_re[key], exp_c_im[key]));
        compared_cordic++;
      end

      // Terms and desired value
      if (n < 2) begin
        for (int t = 0; t < 24; t++) begin
          if (got_count[b][t] != 0)
            fail($sformatf("term written for sample %0d", n));
        end
        if (got_d_count[b] != 0)
          fail($sformatf("d written for sample %0d", n));
        continue;
      end
      for (int t = 0; t < 24; t++) begin
        if (got_count[b][t] != 1)
          fail($sformatf("block %0d sample %0d band %0d term %0d written %0d times",
                         block, n, b, t, got_count[b][t]));
      end
      if (got_d_count[b] != 1)
        fail($sformatf("block %0d sample %0d band %0d d written %0d times",
                       block, n, b, got_d_count[b]));
      if (!exp_d_re.exists(key)) begin
        skipped_updates++;
        continue;
      end
      for (int t = 0; t < 24; t++) begin
        if (got_re[b][t] != exp_phi[key * 48 + 2 * t] || got_im[b][t] != exp_phi[key * 48 + 2 * t + 1])
          fail($sformatf("block %0d sample %0d band %0d term %0d: %0d %0d, model %0d %0d",
                         block, n, b, t, got_re[b][t], got_im[b][t],
                         exp_phi[key * 48 + 2 * t], exp_phi[key * 48 + 2 * t + 1]));
      end
      if (got_d_re[b] != exp_d_re[key] || got_d_im[b] != exp_d_im[key])
        fail($sformatf("block %0d sample %0d band %0d: d %0d %0d, model %0d %0d",
                       block, n, b, got_d_re[b], got_d_im[b], exp_d_re[key], exp_d_im[key]));
      compared_updates++;
    end
  endtask

  task automatic clear_hub();
    for (int b = 0; b < 2; b++) begin
      for (int t = 0; t < 24; t++)
        got_count[b][t] = 0;
      got_d_count[b] = 0;
    end
  endtask

  // SEQUENCER
  bit regs_done = 1'b0;
  bit walk_done = 1'b0;

  task automatic walk();
    int          set;
    int          start;
    int          waited;
    longint      energy;
    longint      expected;
    logic [15:0] y_re;
    logic [15:0] y_im;
    logic [1:0]  silent;

    set = start_set;
    for (int block = 0; block < halves; block++) begin
      int h;
      h = block % 2;
      waited = 0;
      do begin
        @(negedge clk);
        waited++;
      end while (!(full[0][h] && full[1][h]) && waited < 200_000);
      if (!(full[0][h] && full[1][h])) begin
        fail($sformatf("half %0d of block %0d never full", h, block));
        return;
      end

      // Block energy against the beats
      for (int b = 0; b < 2; b++) begin
        expected = 0;
        for (int k = block * HALF_BEATS; k < (block + 1) * HALF_BEATS; k++) begin
          for (int s = 0; s < 2; s++) begin
            y_re = b ? beats1[k][64 * s + 32 +: 16] : beats0[k][64 * s + 32 +: 16];
            y_im = b ? beats1[k][64 * s + 48 +: 16] : beats0[k][64 * s + 48 +: 16];
            expected += longint'(signed'(y_re)) * longint'(signed'(y_re));
            expected += longint'(signed'(y_im)) * longint'(signed'(y_im));
          end
        end
        energy = (h != 0) ? longint'(energy1[b]) : longint'(energy0[b]);
        if (energy != expected)
          fail($sformatf("block %0d band %0d energy %0d, expected %0d", block, b, energy, expected));
        silent[b] = (energy >> 16) < longint'(floor_value);
      end

      for (int n = 0; n < BLOCK; n++) begin
        if (block == change_block && n == change_sample)
          set = change_set;
        clear_hub();

        // Request, sometimes in the cycle of the previous sample_done
        if ($urandom % 4 != 0)
          repeat ($urandom % 4) @(negedge clk);
        sample_req = 1'b1;
        sample_half = h[0];
        sample_index = n[7:0];
        sample_set = set[2:0];
        sample_silent = silent;
        start = cycle;
        @(negedge clk);
        sample_req = 1'b0;
        sample_half = 1'bx;
        sample_index = 'x;
        sample_set = 'x;
        sample_silent = 'x;
        waited = 0;
        while (!sample_done && waited < 4 * LATENCY_LIMIT) begin
          @(negedge clk);
          waited++;
        end
        if (!sample_done) begin
          fail($sformatf("no sample_done for block %0d sample %0d", block, n));
          return;
        end
        latency_max = (cycle - start > latency_max) ? cycle - start : latency_max;
        latency_min = (cycle - start < latency_min) ? cycle - start : latency_min;
        check_sample(block, n);
      end

      // Release the half
      @(negedge clk);
      release_half[h] = 1'b1;
      @(negedge clk);
      release_half[h] = 1'b0;
      if (full[0][h] || full[1][h])
        fail("half still full after its release");
    end
  endtask

  // RANDOM RING WRITES
  // Words that the walk never reads get random data, and the words of the
  // sets in use are written again with their own values, so that writes meet
  // basis reads without changing the expected terms.
  task automatic ring_traffic();
    logic       band;
    logic [5:0] addr;
    bit         set_in_use;
    while (!walk_done) begin
      repeat ($urandom_range(20, 400)) @(negedge clk);
      if (walk_done)
        break;
      band = 1'($urandom % 2);
      addr = 6'($urandom % 64);
      set_in_use = (addr[5:3] == 3'(start_set)) || (change_block >= 0 && addr[5:3] == 3'(change_set));
      if (set_in_use && addr[2:0] < 3'd6)
        ring_write(band, addr, thr_value[band][addr]);
      else
        ring_write(band, addr, 28'($urandom));
    end
  endtask

  // MAIN
  initial begin
    int seed;
    if (!$value$plusargs("vectors=%s", vectors))
      vectors = "tests/cases/workload";
    if (!$value$plusargs("trace=%s", trace_name))
      trace_name = "build/front/workload.trace";
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    if ($value$plusargs("duty=%d", stream_duty))
      $display("stream duty %0d%%", stream_duty);

    load_vectors();
    $display("vectors %s: %0d beats a band, %0d halves, %0d registers, floor %0d, set %0d",
             vectors, beat_count, halves, reg_count, floor_value, start_set);
    $display("trace %s: %0d updates, %0d samples", trace_name, exp_updates, exp_a.num());
    if (halves == 0 || exp_updates == 0)
      fail("no vectors or no updates in the trace");

    repeat (64) @(negedge clk);
    rst = 1'b0;
    if (space !== 2'b00)
      fail("space high in reset");

    test_rams();

    fork
      begin
        for (int k = 0; k < reg_count; k++) begin
          if (regs[k][39:32] >= 8'h80)
            ring_write(regs[k][38], regs[k][37:32], regs[k][27:0]);
        end
        regs_done = 1'b1;
        ring_traffic();
      end
      begin
        wait (regs_done);
        walk();
        walk_done = 1'b1;
      end
    join

    repeat (10) @(negedge clk);
    $display("RESULT updates compared %0d of %0d in the trace, skipped bands %0d, CORDIC samples %0d",
             compared_updates, exp_updates, skipped_updates, compared_cordic);
    $display("RESULT sample latency %0d to %0d cycles (limit %0d)", latency_min, latency_max, LATENCY_LIMIT);
    $display("RESULT ring writes %0d, %0d of them waited behind reads; beats waiting behind reads %0d",
             thr_writes, thr_waits, waits_behind_read);
    if (compared_updates != exp_updates)
      fail("not every update of the trace was compared");
    if (latency_max > LATENCY_LIMIT)
      fail("sample latency above the limit");
    if (waits_behind_read == 0)
      fail("no beat ever waited behind a basis read");
    if (errors == 0) begin
      $display("FRONT PASS");
    end else begin
      $display("FRONT FAIL: %0d errors", errors);
      $fatal(1, "front unit bench failed");
    end
    $finish;
  end

  initial begin
    #(WATCHDOG_NS);
    $display("FRONT FAIL: watchdog");
    $fatal(1, "watchdog");
  end

endmodule
