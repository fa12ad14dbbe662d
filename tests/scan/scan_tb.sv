`timescale 1ns/1ps

module scan_tb;

  localparam int CHAINS = 17;
  localparam int RING_CHAIN = 16;
  localparam int MAX_LENGTH = 1 << 16;

  // Each chain is compared over this many bits after its own length, so a
  // chain that is one flop longer or shorter than traced cannot pass.
  localparam int COMPARE_BITS = 256;

  // CHAIN TABLE
  // One word a chain from the tracer: polarity in bit 31, length in 23:0.
  logic [31:0] table_words [CHAINS];
  int length [CHAINS];
  bit invert [CHAINS];
  int longest = 0;
  string table_file = "build/checks/scan/chains.hex";

  // SHIFT CLOCKS
  // Both clocks run at the specification's 10 ns shift period, in phase,
  // so that every chain moves one bit on the same edge.
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  // DEVICE UNDER TEST
  logic        scan_en = 1'b1;
  logic [16:0] scan_in = '0;
  wire  [16:0] scan_out;
  wire  [71:0] coef_data;
  wire         coef_valid;
  wire         cap0_tready;
  wire         cap1_tready;
  wire  [7:0]  ring_out_data;
  wire         ring_out_valid;

  dpd_adapter dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .cap0_tdata     (128'd0),
    .cap0_tvalid    (1'b0),
    .cap0_tready    (cap0_tready),
    .cap1_tdata     (128'd0),
    .cap1_tvalid    (1'b0),
    .cap1_tready    (cap1_tready),
    .coef_data      (coef_data),
    .coef_valid     (coef_valid),
    .coef_ready     (1'b0),
    .ring_clk       (ring_clk),
    .ring_rst_n     (1'b1),
    .ring_in_data   (8'd0),
    .ring_in_valid  (1'b0),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // PATTERN
  // A separate xorshift stream feeds each chain, so chains that are swapped
  // or joined show different bits.
  int unsigned state [CHAINS];
  bit sent [CHAINS][$];

  function automatic bit next_bit(input int chain);
    state[chain] ^= state[chain] << 13;
    state[chain] ^= state[chain] >> 17;
    state[chain] ^= state[chain] << 5;
    return state[chain][7];
  endfunction

  // SHIFT AND COMPARE
  int errors [CHAINS];
  int compared [CHAINS];
  int failed_chains = 0;

  initial begin
    void'($value$plusargs("chains=%s", table_file));
    for (int k = 0; k < CHAINS; k++)
      table_words[k] = 'x;
    $readmemh(table_file, table_words);
    for (int k = 0; k < CHAINS; k++) begin
      if ($isunknown(table_words[k]) || table_words[k][23:0] == 0 || table_words[k][23:0] > MAX_LENGTH) begin
        $display("SCAN FAIL chain %0d: no usable length in %s", k, table_file);
        $error("chain table");
        $finish;
      end
      length[k] = table_words[k][23:0];
      invert[k] = table_words[k][31];
      longest = length[k] > longest ? length[k] : longest;
      state[k] = 32'h9e37_79b9 ^ (k * 32'h0101_0f1d);
      errors[k] = 0;
      compared[k] = 0;
    end

    // The bit driven at falling edge s is taken by the first flop at the next
    // rising edge and reaches scan_out after length rising edges.
    for (int k = 0; k < CHAINS; k++) begin
      sent[k].push_back(next_bit(k));
      scan_in[k] = sent[k][0];
    end
    for (int s = 1; s <= longest + COMPARE_BITS; s++) begin
      #5.0;
      clk = 1'b1;
      ring_clk = 1'b1;
      #5.0;
      clk = 1'b0;
      ring_clk = 1'b0;
      for (int k = 0; k < CHAINS; k++) begin
        if (s >= length[k] && compared[k] < COMPARE_BITS) begin
          compared[k]++;
          if (scan_out[k] !== (sent[k][s - length[k]] ^ invert[k])) begin
            if (errors[k] == 0)
              $display("SCAN FAIL chain %0d: bit %0d out is %b, expected %b after %0d flops%s",
                       k, s - length[k], scan_out[k], sent[k][s - length[k]] ^ invert[k], length[k],
                       invert[k] ? " inverted" : "");
            errors[k]++;
          end
        end
        sent[k].push_back(next_bit(k));
        scan_in[k] = sent[k][s];
      end
    end

    // VERDICT
    for (int k = 0; k < CHAINS; k++) begin
      if (errors[k] != 0 || compared[k] != COMPARE_BITS)
        failed_chains++;
      $display("SCAN chain %2d on %s: %0d flops%s, %0d of %0d bits wrong", k,
               k == RING_CHAIN ? "ring_clk" : "clk", length[k], invert[k] ? ", inverted" : "",
               errors[k], compared[k]);
    end
    if (failed_chains == 0) begin
      $display("SCAN PASS %0d chains, %0d shift cycles", CHAINS, longest + COMPARE_BITS);
    end else begin
      $display("SCAN FAIL %0d of %0d chains", failed_chains, CHAINS);
      $error("scan shift check failed");
    end
    $finish;
  end

endmodule
