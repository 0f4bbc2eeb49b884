// Chien search and Forney error values, six positions a cycle in transmission order.
module rs_chien_forney
  import pcs_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst,
  input  logic                              cfg_mode_128,
  input  logic                              start,
  input  logic [T_544:0][SYM_W-1:0]         lambda,
  input  logic [T_544-1:0][SYM_W-1:0]       omega,
  input  logic [4:0]                        degree,
  input  logic                              degree_over,
  output logic                              read_request,   // delay-buffer read for the word now in the last stage
  output logic                              err_valid,
  output logic [WORD_W-1:0]                 err_value,
  output logic                              status_valid,   // with the last word of the codeword
  output logic                              status_fail,
  output logic [4:0]                        status_count
);

  // Positions are counted over 546 symbols at 64GFC (91 whole words, the last two symbols padding)
  // and over 528 at 128GFC. Position j is the root candidate x = alpha^(j + 1 - n).
  localparam int N_SEARCH_544 = WORDS_544 * WORD_SYMS;
  localparam int N_SEARCH_528 = N_528;
  localparam int LOCATORS = T_544 + 1;
  localparam int EVALUATORS = T_544;

  typedef logic [WORD_SYMS-1:0][SYM_W-1:0] word_t;

  logic [LOCATORS-1:0][SYM_W-1:0]   locator;
  logic [EVALUATORS-1:0][SYM_W-1:0] evaluator;
  logic       search;
  logic [6:0] word_index;
  logic       last_word;
  logic       pad_word;
  logic [4:0] lambda_degree;
  logic       codeword_fail;
  logic [4:0] codeword_degree;

  // LOCATOR DEGREE
  always_comb begin
    lambda_degree = '0;
    for (int i = 1; i < LOCATORS; i++)
      if (|lambda[i])
        lambda_degree = 5'(i);
  end

  // SEARCH CONTROL
  assign last_word = cfg_mode_128 ? (word_index == 7'(WORDS_528 - 1)) : (word_index == 7'(WORDS_544 - 1));
  assign pad_word = !cfg_mode_128 && (word_index == 7'(WORDS_544 - 1));

  always_ff @(posedge clk) begin
    if (rst) begin
      search <= 1'b0;
      word_index <= '0;
    end else if (start) begin
      search <= 1'b1;
      word_index <= '0;
    end else if (search) begin
      word_index <= word_index + 7'd1;
      if (last_word)
        search <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      codeword_fail <= degree_over || (lambda_degree != degree);
      codeword_degree <= lambda_degree;
    end
  end

  // COEFFICIENT REGISTERS
  // With the evaluator that the solver leaves in cells 0 to t-1, the error value at a root x is
  // x^(2t) * Omega(x) / Lambda_odd(x). The evaluator terms therefore start at exponent 2t.
  for (genvar i = 0; i < LOCATORS; i++) begin : g_locator
    localparam logic [SYM_W-1:0] START_544 = gf_pkg::alpha_pow(i * (1 - N_SEARCH_544));
    localparam logic [SYM_W-1:0] START_528 = gf_pkg::alpha_pow(i * (1 - N_SEARCH_528));
    localparam logic [SYM_W-1:0] STEP = gf_pkg::alpha_pow(i * WORD_SYMS);

    always_ff @(posedge clk) begin
      if (start)
        locator[i] <= gf_pkg::mul(lambda[i], cfg_mode_128 ? START_528 : START_544);
      else if (search)
        locator[i] <= gf_pkg::mul(locator[i], STEP);
    end
  end

  for (genvar i = 0; i < EVALUATORS; i++) begin : g_evaluator
    localparam logic [SYM_W-1:0] START_544 = gf_pkg::alpha_pow((i + 2 * T_544) * (1 - N_SEARCH_544));
    localparam logic [SYM_W-1:0] START_528 = gf_pkg::alpha_pow((i + 2 * T_528) * (1 - N_SEARCH_528));
    localparam logic [SYM_W-1:0] STEP_544 = gf_pkg::alpha_pow((i + 2 * T_544) * WORD_SYMS);
    localparam logic [SYM_W-1:0] STEP_528 = gf_pkg::alpha_pow((i + 2 * T_528) * WORD_SYMS);

    always_ff @(posedge clk) begin
      if (start)
        evaluator[i] <= gf_pkg::mul(omega[i], cfg_mode_128 ? START_528 : START_544);
      else if (search)
        evaluator[i] <= gf_pkg::mul(evaluator[i], cfg_mode_128 ? STEP_528 : STEP_544);
    end
  end

  // EVALUATION STAGE
  word_t even_sum;
  word_t odd_sum;
  word_t omega_sum;
  word_t eval_even;
  word_t eval_odd;
  word_t eval_omega;
  logic [WORD_SYMS-1:0] eval_pad;
  logic       eval_valid;
  logic       eval_first;
  logic       eval_last;
  logic       eval_fail;
  logic [4:0] eval_degree;

  for (genvar k = 0; k < WORD_SYMS; k++) begin : g_position
    logic [LOCATORS-1:0][SYM_W-1:0] locator_terms;
    logic [EVALUATORS-1:0][SYM_W-1:0] evaluator_terms;

    for (genvar i = 0; i < LOCATORS; i++) begin : g_locator_term
      localparam logic [SYM_W-1:0] WEIGHT = gf_pkg::alpha_pow(i * k);
      assign locator_terms[i] = gf_pkg::mul(locator[i], WEIGHT);
    end

    for (genvar i = 0; i < EVALUATORS; i++) begin : g_evaluator_term
      localparam logic [SYM_W-1:0] WEIGHT = gf_pkg::alpha_pow(i * k);
      assign evaluator_terms[i] = gf_pkg::mul(evaluator[i], WEIGHT);
    end

    always_comb begin
      even_sum[k] = '0;
      odd_sum[k] = '0;
      omega_sum[k] = '0;
      for (int i = 0; i < LOCATORS; i += 2)
        even_sum[k] = even_sum[k] ^ locator_terms[i];
      for (int i = 1; i < LOCATORS; i += 2)
        odd_sum[k] = odd_sum[k] ^ locator_terms[i];
      for (int i = 0; i < EVALUATORS; i++)
        omega_sum[k] = omega_sum[k] ^ evaluator_terms[i];
    end
  end

  always_ff @(posedge clk) begin
    eval_even <= even_sum;
    eval_odd <= odd_sum;
    eval_omega <= omega_sum;
    eval_pad <= pad_word ? 6'b110000 : 6'b000000;
    eval_first <= (word_index == 7'd0);
    eval_last <= last_word;
    eval_fail <= codeword_fail;
    eval_degree <= codeword_degree;
  end

  always_ff @(posedge clk) begin
    if (rst)
      eval_valid <= 1'b0;
    else
      eval_valid <= search;
  end

  // ROOT AND NORM STAGE
  // The inverse of the odd part is taken through the subfield, as a^32 * (a^33)^-1. Here a^33 is
  // formed and the evaluator gets its x^(2t) factor for positions 1 to 5 of the word.
  logic [WORD_SYMS-1:0] root;
  word_t odd_pow32;
  word_t omega_scaled;
  logic [WORD_SYMS-1:0][4:0] subfield_key;

  for (genvar k = 0; k < WORD_SYMS; k++) begin : g_norm
    localparam logic [SYM_W-1:0] SHIFT_544 = gf_pkg::alpha_pow(2 * T_544 * k);
    localparam logic [SYM_W-1:0] SHIFT_528 = gf_pkg::alpha_pow(2 * T_528 * k);
    assign root[k] = (eval_even[k] == eval_odd[k]) && !eval_pad[k];
    assign odd_pow32[k] = gf_pkg::pow32(eval_odd[k]);
    assign subfield_key[k] = gf_pkg::subfield_index(gf_pkg::mul(eval_odd[k], odd_pow32[k]));
    assign omega_scaled[k] = gf_pkg::mul(eval_omega[k], cfg_mode_128 ? SHIFT_528 : SHIFT_544);
  end

  logic [WORD_SYMS-1:0] norm_root;
  word_t norm_pow32;
  word_t norm_omega;
  logic [WORD_SYMS-1:0][4:0] norm_key;
  logic       norm_valid;
  logic       norm_first;
  logic       norm_last;
  logic       norm_fail;
  logic [4:0] norm_degree;

  always_ff @(posedge clk) begin
    norm_root <= root;
    norm_pow32 <= odd_pow32;
    norm_omega <= omega_scaled;
    norm_key <= subfield_key;
    norm_first <= eval_first;
    norm_last <= eval_last;
    norm_fail <= eval_fail;
    norm_degree <= eval_degree;
  end

  always_ff @(posedge clk) begin
    if (rst)
      norm_valid <= 1'b0;
    else
      norm_valid <= eval_valid;
  end

  // ROOT COUNT
  // The count saturates at 31, which no locator degree matches, so an all-zero locator still fails.
  logic [2:0] word_roots;
  logic [5:0] count_sum;
  logic [4:0] root_count;

  always_comb begin
    word_roots = '0;
    for (int k = 0; k < WORD_SYMS; k++)
      word_roots = word_roots + 3'(norm_root[k]);
  end

  assign count_sum = (norm_first ? 6'd0 : {1'b0, root_count}) + {3'b000, word_roots};

  always_ff @(posedge clk) begin
    if (norm_valid)
      root_count <= count_sum[5] ? 5'd31 : count_sum[4:0];
  end

  // NUMERATOR STAGE
  word_t numerator;
  word_t divisor_inverse;

  for (genvar k = 0; k < WORD_SYMS; k++) begin : g_numerator
    assign numerator[k] = gf_pkg::mul(norm_omega[k], norm_pow32[k]);
    assign divisor_inverse[k] = gf_pkg::subfield_inverse(norm_key[k]);
  end

  logic [WORD_SYMS-1:0] final_root;
  word_t final_numerator;
  word_t final_inverse;
  logic       final_last;
  logic       final_fail;
  logic [4:0] final_degree;

  always_ff @(posedge clk) begin
    final_root <= norm_fail ? '0 : norm_root;
    final_numerator <= numerator;
    final_inverse <= divisor_inverse;
    final_last <= norm_last;
    final_fail <= norm_fail;
    final_degree <= norm_degree;
  end

  always_ff @(posedge clk) begin
    if (rst)
      read_request <= 1'b0;
    else
      read_request <= norm_valid;
  end

  // ERROR VALUES
  word_t error;
  logic  codeword_bad;

  for (genvar k = 0; k < WORD_SYMS; k++) begin : g_error
    assign error[k] = final_root[k] ? gf_pkg::mul(final_numerator[k], final_inverse[k]) : '0;
  end

  assign codeword_bad = final_fail || (root_count != final_degree);

  always_ff @(posedge clk) begin
    err_value <= error;
    status_fail <= codeword_bad;
    status_count <= codeword_bad ? 5'd0 : root_count;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      err_valid <= 1'b0;
      status_valid <= 1'b0;
    end else begin
      err_valid <= read_request;
      status_valid <= read_request && final_last;
    end
  end

endmodule
