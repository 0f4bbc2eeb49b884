// Syndrome accumulators, six received symbols a cycle.
module rs_syndrome
  import pcs_pkg::*;
#(
  parameter int SYNDROMES = 2 * T_544
) (
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         cfg_mode_128,
  input  logic                         in_valid,
  input  logic [FWORD_W-1:0]           in_data,
  output logic                         done,        // syndromes hold the codeword that just ended
  output logic [SYNDROMES-1:0][SYM_W-1:0] syndrome
);

  logic [6:0] word_index;
  logic       first_word;
  logic       last_word;
  logic       short_word;
  logic [WORD_SYMS-1:0][SYM_W-1:0] symbols;

  // WORD POSITION
  assign first_word = (word_index == 7'd0);
  assign last_word = cfg_mode_128 ? (word_index == 7'(WORDS_528 - 1)) : (word_index == 7'(WORDS_544 - 1));
  assign short_word = !cfg_mode_128 && (word_index == 7'(WORDS_544 - 1));

  always_ff @(posedge clk) begin
    if (rst) begin
      word_index <= '0;
      done <= 1'b0;
    end else begin
      done <= in_valid && last_word;
      if (in_valid)
        word_index <= last_word ? 7'd0 : word_index + 7'd1;
    end
  end

  // The short word is taken as six symbols with the last two zero. The 544-symbol codeword then
  // reads as a 546-symbol codeword of the same code, and the Chien search counts positions to match.
  always_comb begin
    for (int k = 0; k < WORD_SYMS; k++)
      symbols[k] = in_data[SYM_W*k +: SYM_W];
    if (short_word) begin
      symbols[4] = '0;
      symbols[5] = '0;
    end
  end

  // ACCUMULATORS
  for (genvar i = 0; i < SYNDROMES; i++) begin : g_syndrome
    localparam logic [SYM_W-1:0] STEP = gf_pkg::alpha_pow(WORD_SYMS * i);
    logic [WORD_SYMS-1:0][SYM_W-1:0] terms;
    logic [SYM_W-1:0] next;

    for (genvar k = 0; k < WORD_SYMS; k++) begin : g_term
      localparam logic [SYM_W-1:0] WEIGHT = gf_pkg::alpha_pow(i * (WORD_SYMS - 1 - k));
      assign terms[k] = gf_pkg::mul(symbols[k], WEIGHT);
    end

    always_comb begin
      next = first_word ? '0 : gf_pkg::mul(syndrome[i], STEP);
      for (int k = 0; k < WORD_SYMS; k++)
        next = next ^ terms[k];
    end

    always_ff @(posedge clk) begin
      if (in_valid)
        syndrome[i] <= next;
    end
  end

endmodule
