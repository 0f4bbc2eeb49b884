// RS-FEC decoder of one lane, with the addressing of its delay buffer.
module rs_decoder
  import pcs_pkg::*;
#(
  parameter int SOLVER_SLICES = pcs_pkg::SOLVER_SLICES
) (
  input  logic               core_clk,
  input  logic               rst,
  input  logic               cfg_mode_128,
  input  logic               dec_in_valid,
  input  logic [FWORD_W-1:0] dec_in_data,
  output logic               dly_wr_en,
  output logic [7:0]         dly_wr_addr,
  output logic [FWORD_W-1:0] dly_wr_data,
  output logic               dly_rd_en,
  output logic [7:0]         dly_rd_addr,
  input  logic [FWORD_W-1:0] dly_rd_data,
  output logic               corr_valid,
  output logic [FWORD_W-1:0] corr_data,
  output logic               corr_status_valid,
  output logic               corr_status_fail,
  output logic [4:0]         corr_status_count
);

  logic                          syndrome_done;
  logic [2*T_544-1:0][SYM_W-1:0] syndrome;
  logic                          kes_done;
  logic [T_544:0][SYM_W-1:0]     lambda;
  logic [T_544-1:0][SYM_W-1:0]   omega;
  logic [4:0]                    degree;
  logic                          degree_over;
  logic                          err_valid;
  logic [WORD_W-1:0]             err_value;
  logic                          status_valid;
  logic                          status_fail;
  logic [4:0]                    status_count;

  // DELAY BUFFER
  // Every input word is written in arrival order and read back in the same order, one codeword
  // after another, so both addresses are plain counters.
  always_ff @(posedge core_clk) begin
    dly_wr_data <= dec_in_data;
  end

  always_ff @(posedge core_clk) begin
    if (rst) begin
      dly_wr_en <= 1'b0;
      dly_wr_addr <= '0;
      dly_rd_addr <= '0;
    end else begin
      dly_wr_en <= dec_in_valid;
      if (dly_wr_en)
        dly_wr_addr <= dly_wr_addr + 8'd1;
      if (dly_rd_en)
        dly_rd_addr <= dly_rd_addr + 8'd1;
    end
  end

  // DECODER STAGES
  rs_syndrome u_syndrome (
    .clk          (core_clk),
    .rst          (rst),
    .cfg_mode_128 (cfg_mode_128),
    .in_valid     (dec_in_valid),
    .in_data      (dec_in_data),
    .done         (syndrome_done),
    .syndrome     (syndrome)
  );

  rs_kes #(
    .SOLVER_SLICES (SOLVER_SLICES)
  ) u_kes (
    .clk          (core_clk),
    .rst          (rst),
    .cfg_mode_128 (cfg_mode_128),
    .start        (syndrome_done),
    .syndrome     (syndrome),
    .done         (kes_done),
    .lambda       (lambda),
    .omega        (omega),
    .degree       (degree),
    .degree_over  (degree_over)
  );

  rs_chien_forney u_chien_forney (
    .clk          (core_clk),
    .rst          (rst),
    .cfg_mode_128 (cfg_mode_128),
    .start        (kes_done),
    .lambda       (lambda),
    .omega        (omega),
    .degree       (degree),
    .degree_over  (degree_over),
    .read_request (dly_rd_en),
    .err_valid    (err_valid),
    .err_value    (err_value),
    .status_valid (status_valid),
    .status_fail  (status_fail),
    .status_count (status_count)
  );

  rs_corrector u_corrector (
    .clk               (core_clk),
    .rst               (rst),
    .err_valid         (err_valid),
    .err_value         (err_value),
    .status_valid      (status_valid),
    .status_fail       (status_fail),
    .status_count      (status_count),
    .dly_rd_data       (dly_rd_data),
    .corr_valid        (corr_valid),
    .corr_data         (corr_data),
    .corr_status_valid (corr_status_valid),
    .corr_status_fail  (corr_status_fail),
    .corr_status_count (corr_status_count)
  );

endmodule
