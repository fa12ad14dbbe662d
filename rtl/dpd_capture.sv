// Capture unit of one band: beat writes, half state and block energy.
module dpd_capture (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // Stream side
  input  logic [127:0] tdata,
  input  logic         transfer,
  output logic         space,

  // Half state
  input  logic [1:0]   release_half,
  output logic [1:0]   full,
  output logic [39:0]  energy0,
  output logic [39:0]  energy1,

  // Basis read port
  input  logic         cap_rd_en,
  input  logic [7:0]   cap_rd_addr,
  output logic [127:0] cap_rd_data
);

  logic               unit_clk;
  logic               unit_enable;

  logic               write_half;
  logic [6:0]         write_beat;
  logic [1:0]         filled;
  logic [1:0]         filled_next;
  logic               write_half_next;
  logic               space_next;

  logic               stage_valid;
  logic               stage_new;
  logic [7:0]         stage_addr;
  logic [127:0]       stage_data;
  logic               stage_write;

  logic               ram_enable;
  logic [7:0]         ram_addr;
  logic               rd_pending;

  logic signed [15:0] sample_y [4];
  logic signed [31:0] square_full [4];
  logic [30:0]        square [4];
  logic [30:0]        square_d1 [4];
  logic [30:0]        square_d2 [4];
  logic [2:0]         square_valid;
  logic [2:0]         square_last;
  logic [2:0]         square_half;
  logic [32:0]        beat_energy;
  logic               beat_valid;
  logic               beat_last;
  logic               beat_half;
  logic [39:0]        energy_acc;
  logic [39:0]        energy_sum;

  // UNIT CLOCK GATE
  // The gate opens for every cycle in which some register below can change.
  // space_next differs from space for one cycle after reset, which opens the
  // gate to raise space.
  assign unit_enable = rst
                     | transfer
                     | stage_valid
                     | stage_new
                     | (|square_valid)
                     | beat_valid
                     | (|release_half)
                     | cap_rd_en
                     | rd_pending
                     | (space ^ space_next);

  dpd_clock_gate u_gate (
    .clk         (clk),
    .enable      (unit_enable),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // HALF STATE
  always_comb begin
    filled_next = filled & ~release_half;
    write_half_next = write_half;
    if (transfer && write_beat == 7'd127) begin
      filled_next[write_half] = 1'b1;
      write_half_next = ~write_half;
    end
  end

  assign space_next = ~filled_next[write_half_next];

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      write_half <= 1'b0;
      write_beat <= 7'd0;
      filled <= 2'b00;
      space <= 1'b0;
    end else begin
      filled <= filled_next;
      write_half <= write_half_next;
      space <= space_next;
      if (transfer)
        write_beat <= write_beat + 7'd1;
    end
  end

  // BEAT STAGE
  // A beat waits here while the basis reads the SRAM. The top level lowers
  // the ready in a read cycle, so the register is always free for the next
  // transfer.
  assign stage_write = stage_valid & ~cap_rd_en;

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      stage_valid <= 1'b0;
      stage_new <= 1'b0;
    end else begin
      stage_new <= transfer;
      if (transfer)
        stage_valid <= 1'b1;
      else if (stage_write)
        stage_valid <= 1'b0;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (transfer) begin
      stage_addr <= {write_half, write_beat};
      stage_data <= tdata;
    end
  end

  // SRAM
  assign ram_enable = cap_rd_en | stage_write;
  assign ram_addr = cap_rd_en ? cap_rd_addr : stage_addr;

  dpd_capture_ram u_ram (
    .clk        (unit_clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .enable     (ram_enable),
    .write      (~cap_rd_en),
    .addr       (ram_addr),
    .wr_data    (stage_data),
    .rd_data    (cap_rd_data),
    .rd_pending (rd_pending)
  );

  // BLOCK ENERGY
  // Squares of yI and yQ of both samples, from the held beat.
  assign sample_y[0] = stage_data[47:32];
  assign sample_y[1] = stage_data[63:48];
  assign sample_y[2] = stage_data[111:96];
  assign sample_y[3] = stage_data[127:112];

  always_comb begin
    for (int k = 0; k < 4; k++)
      square_full[k] = sample_y[k] * sample_y[k];
  end

  always_ff @(posedge unit_clk) begin
    for (int k = 0; k < 4; k++)
      square[k] <= square_full[k][30:0];
    square_d1 <= square;
    square_d2 <= square_d1;
  end

  always_ff @(posedge unit_clk) begin
    if (rst)
      square_valid <= 3'b000;
    else
      square_valid <= {square_valid[1:0], stage_new};
  end

  always_ff @(posedge unit_clk) begin
    square_last <= {square_last[1:0], stage_addr[6:0] == 7'd127};
    square_half <= {square_half[1:0], stage_addr[7]};
  end

  always_ff @(posedge unit_clk) begin
    if (rst)
      beat_valid <= 1'b0;
    else
      beat_valid <= square_valid[2];
  end

  always_ff @(posedge unit_clk) begin
    if (square_valid[2]) begin
      beat_energy <= 33'(square_d2[0]) + 33'(square_d2[1]) + 33'(square_d2[2]) + 33'(square_d2[3]);
      beat_last <= square_last[2];
      beat_half <= square_half[2];
    end
  end

  // Running sum of the half being written, latched at its last beat.
  assign energy_sum = energy_acc + 40'(beat_energy);

  always_ff @(posedge unit_clk) begin
    if (rst)
      energy_acc <= 40'd0;
    else if (beat_valid)
      energy_acc <= beat_last ? 40'd0 : energy_sum;
  end

  always_ff @(posedge unit_clk) begin
    if (beat_valid && beat_last && !beat_half)
      energy0 <= energy_sum;
    if (beat_valid && beat_last && beat_half)
      energy1 <= energy_sum;
  end

  // FULL FLAGS
  // A half shows full only once its energy is latched.
  always_ff @(posedge unit_clk) begin
    if (rst) begin
      full <= 2'b00;
    end else begin
      for (int h = 0; h < 2; h++) begin
        if (release_half[h])
          full[h] <= 1'b0;
        else if (beat_valid && beat_last && beat_half == h[0])
          full[h] <= 1'b1;
      end
    end
  end

  // CHECKS
  a_read_not_with_transfer: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !(cap_rd_en && transfer));

  a_release_when_full: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    (release_half[0] -> full[0]) && (release_half[1] -> full[1]));

  a_no_transfer_into_full: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    transfer -> !filled[write_half]);

  a_last_beat_written: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    (beat_valid && beat_last) -> !(stage_valid && stage_addr[7] == beat_half));

endmodule
