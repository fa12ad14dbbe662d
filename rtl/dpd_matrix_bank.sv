// Matrix bank: one register-file macro with its read register.
module dpd_matrix_bank (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        rd_en,
  input  logic [6:0]  rd_addr,
  output logic [47:0] rd_data,

  input  logic        wr_en,
  input  logic [6:0]  wr_addr,
  input  logic [47:0] wr_data
);

  logic        ram_ren;
  logic        ram_wen;
  logic [63:0] ram_rdata;
  logic        rd_pending;

  // ENABLES
  assign ram_ren = rd_en & ~scan_en;
  assign ram_wen = wr_en & ~scan_en;

  // MACRO
  // Bits 63:48 are never written.
  fakeregfile_128x64 u_ram (
    .rclk      (clk),
    .ren_in    (ram_ren),
    .raddr_in  (rd_addr),
    .rdata_out (ram_rdata),
    .wclk      (clk),
    .wen_in    (ram_wen),
    .waddr_in  (wr_addr),
    .wdata_in  ({16'h0000, wr_data}),
    .wmask_in  ({16'h0000, {48{1'b1}}})
  );

  // READ REGISTER
  always_ff @(posedge clk) begin
    if (rst)
      rd_pending <= 1'b0;
    else
      rd_pending <= ram_ren;
  end

  always_ff @(posedge clk) begin
    if (rd_pending)
      rd_data <= ram_rdata[47:0];
  end

endmodule
