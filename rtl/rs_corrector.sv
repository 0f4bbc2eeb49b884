// Adds the error values to the word read back from the delay buffer.
module rs_corrector
  import pcs_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               err_valid,
  input  logic [WORD_W-1:0]  err_value,
  input  logic               status_valid,
  input  logic               status_fail,
  input  logic [4:0]         status_count,
  input  logic [FWORD_W-1:0] dly_rd_data,
  output logic               corr_valid,
  output logic [FWORD_W-1:0] corr_data,
  output logic               corr_status_valid,
  output logic               corr_status_fail,
  output logic [4:0]         corr_status_count
);

  // Read data comes straight from the memory in this cycle, so only one XOR stands before the register.
  always_ff @(posedge clk) begin
    corr_data <= {dly_rd_data[FWORD_W-1:WORD_W], dly_rd_data[WORD_W-1:0] ^ err_value};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      corr_valid <= 1'b0;
      corr_status_valid <= 1'b0;
      corr_status_fail <= 1'b0;
      corr_status_count <= '0;
    end else begin
      corr_valid <= err_valid;
      corr_status_valid <= status_valid;
      if (status_valid) begin
        corr_status_fail <= status_fail;
        corr_status_count <= status_count;
      end
    end
  end

endmodule
