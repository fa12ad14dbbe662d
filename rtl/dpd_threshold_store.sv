// Threshold store of one band: ring writes and the basis read port.
module dpd_threshold_store #(
  parameter bit BAND = 1'b0   // ring writes with this thr_wr_band are taken
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // Basis read port
  input  logic        thr_rd_en,
  input  logic [5:0]  thr_rd_addr,
  output logic [27:0] thr_rd_data,

  // Ring writes
  input  logic        thr_wr_valid,
  input  logic        thr_wr_band,
  input  logic [5:0]  thr_wr_addr,
  input  logic [27:0] thr_wr_data,
  output logic        thr_wr_done
);

  logic       unit_clk;
  logic       unit_enable;
  logic       own_write;
  logic       write_now;
  logic       served;
  logic       rd_pending;
  logic [5:0] ram_addr;

  assign own_write = thr_wr_valid & (thr_wr_band == BAND);

  // UNIT CLOCK GATE
  assign unit_enable = rst
                     | thr_rd_en
                     | rd_pending
                     | own_write
                     | served
                     | thr_wr_done;

  dpd_clock_gate u_gate (
    .clk         (clk),
    .enable      (unit_enable),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // WRITE CONTROL
  // A basis read takes the port first. The request stays valid in the cycle
  // of thr_wr_done, so served blocks a second write until valid falls.
  assign write_now = own_write & ~served & ~thr_rd_en;

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      served <= 1'b0;
      thr_wr_done <= 1'b0;
    end else begin
      thr_wr_done <= write_now;
      if (write_now)
        served <= 1'b1;
      else if (!own_write)
        served <= 1'b0;
    end
  end

  // SRAM
  assign ram_addr = thr_rd_en ? thr_rd_addr : thr_wr_addr;

  dpd_threshold_ram u_ram (
    .clk        (unit_clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .enable     (thr_rd_en | write_now),
    .write      (~thr_rd_en),
    .addr       (ram_addr),
    .wr_data    (thr_wr_data),
    .rd_data    (thr_rd_data),
    .rd_pending (rd_pending)
  );

endmodule
