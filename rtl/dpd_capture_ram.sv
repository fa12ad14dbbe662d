// Capture SRAM of one band with its read register.
module dpd_capture_ram (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   addr,
  input  logic [127:0] wr_data,
  output logic [127:0] rd_data,
  output logic         rd_pending   // rd_data loads at the end of this cycle
);

  logic         ram_ce;
  logic         ram_we;
  logic [127:0] ram_rd;

  assign ram_ce = enable & ~scan_en;
  assign ram_we = write;

  fakeram_256x128 u_ram (
    .clk     (clk),
    .ce_in   (ram_ce),
    .we_in   (ram_we),
    .addr_in (addr),
    .wd_in   (wr_data),
    .rd_out  (ram_rd)
  );

  // READ REGISTER
  always_ff @(posedge clk) begin
    if (rst)
      rd_pending <= 1'b0;
    else
      rd_pending <= ram_ce & ~ram_we;
  end

  always_ff @(posedge clk) begin
    if (rd_pending)
      rd_data <= ram_rd;
  end

endmodule
