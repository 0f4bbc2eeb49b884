// Delay buffer of one lane: a 256-word circular buffer in two SRAM banks.
module delay_buffer (
  input  logic        clk,
  input  logic        rst,

  input  logic        dly_wr_en,
  input  logic [7:0]  dly_wr_addr,
  input  logic [63:0] dly_wr_data,
  input  logic        dly_rd_en,
  input  logic [7:0]  dly_rd_addr,
  output logic [63:0] dly_rd_data
);

  logic        rd_bank_q;
  logic [63:0] even_rdata;
  logic [63:0] odd_rdata;

  // BANKS
  // Address bit 0 picks the bank, so consecutive words alternate between the two macros.
  sram_128x64 u_even (
    .wclk  (clk),
    .wen   (dly_wr_en && !dly_wr_addr[0]),
    .waddr (dly_wr_addr[7:1]),
    .wdata (dly_wr_data),
    .rclk  (clk),
    .ren   (dly_rd_en && !dly_rd_addr[0]),
    .raddr (dly_rd_addr[7:1]),
    .rdata (even_rdata)
  );

  sram_128x64 u_odd (
    .wclk  (clk),
    .wen   (dly_wr_en && dly_wr_addr[0]),
    .waddr (dly_wr_addr[7:1]),
    .wdata (dly_wr_data),
    .rclk  (clk),
    .ren   (dly_rd_en && dly_rd_addr[0]),
    .raddr (dly_rd_addr[7:1]),
    .rdata (odd_rdata)
  );

  // READ SELECT
  // The corrector uses the read word in the cycle it appears, so only a bank select sits
  // between the macros and the partition.
  always_ff @(posedge clk) begin
    if (rst) begin
      rd_bank_q <= 1'b0;
    end else if (dly_rd_en) begin
      rd_bank_q <= dly_rd_addr[0];
    end
  end

  assign dly_rd_data = rd_bank_q ? odd_rdata : even_rdata;

endmodule
