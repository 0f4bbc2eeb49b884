// Systematic RS(544,514) and RS(528,514) encoder, six symbols a cycle.
module rs_encoder
  import pcs_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               cfg_mode_128,

  input  logic               msg_valid,
  output logic               msg_ready,
  input  logic [FWORD_W-1:0] msg_data,

  output logic               cw_valid,
  input  logic               cw_ready,
  output logic [FWORD_W-1:0] cw_data
);

  localparam int PAR_544 = 2 * T_544;
  localparam int PAR_528 = 2 * T_528;
  localparam int RS_SKIP = PAR_544 - PAR_528;   // unused low remainder symbols at 128GFC

  // FEEDBACK COLUMNS
  // Column j holds x^(2t+5-j) mod g(x), the remainder that feedback symbol j of a six-symbol step
  // adds to the register.
  function automatic logic [WORD_SYMS-1:0][PAR_544-1:0][SYM_W-1:0] feedback_columns(input int parity);
    logic [PAR_544:0][SYM_W-1:0] generator;
    logic [PAR_544-1:0][SYM_W-1:0] power;
    logic [SYM_W-1:0] root;
    logic [SYM_W-1:0] top;
    generator = '0;
    generator[0] = 10'h001;
    for (int i = 0; i < parity; i++) begin
      root = gf_pkg::alpha_pow(i);
      for (int k = i + 1; k > 0; k--)
        generator[k] = generator[k-1] ^ gf_pkg::mul(root, generator[k]);
      generator[0] = gf_pkg::mul(root, generator[0]);
    end

    feedback_columns = '0;
    power = '0;
    for (int k = 0; k < parity; k++)
      power[k] = generator[k];
    feedback_columns[WORD_SYMS-1] = power;
    for (int j = WORD_SYMS - 2; j >= 0; j--) begin
      top = power[parity-1];
      for (int k = parity - 1; k > 0; k--)
        power[k] = power[k-1] ^ gf_pkg::mul(top, generator[k]);
      power[0] = gf_pkg::mul(top, generator[0]);
      feedback_columns[j] = power;
    end
  endfunction

  localparam logic [WORD_SYMS-1:0][PAR_544-1:0][SYM_W-1:0] COLUMNS_544 = feedback_columns(PAR_544);
  localparam logic [WORD_SYMS-1:0][PAR_544-1:0][SYM_W-1:0] COLUMNS_528 = feedback_columns(PAR_528);

  // FLOW
  logic                         in_parity;
  logic [2:0]                   parity_left;
  logic                         cw_marker;
  logic                         advance;
  logic                         take;
  logic                         msg_last;

  assign advance = !cw_valid || cw_ready;
  assign msg_ready = advance && !in_parity;
  assign take = msg_valid && msg_ready;
  assign msg_last = msg_data[FLAG_LAST];

  // REMAINDER STEP
  // The message is fed as two leading zero symbols and then 514 symbols, so every step takes six
  // symbols: the last two of the previous word and the first four of this one. The remainder
  // sits at the top of the register in both codes, with symbol 29 next on the wire.
  logic [PAR_544-1:0][SYM_W-1:0] remainder;
  logic [1:0][SYM_W-1:0]         held;
  logic [WORD_SYMS-1:0][SYM_W-1:0] feed;
  logic [WORD_SYMS-1:0][SYM_W-1:0] feedback;
  logic [PAR_544-1:0][SYM_W-1:0] sum_544;
  logic [PAR_528-1:0][SYM_W-1:0] sum_528;
  logic [PAR_544-1:0][SYM_W-1:0] next_remainder;

  always_comb begin
    feed[0] = held[0];
    feed[1] = held[1];
    for (int j = 2; j < WORD_SYMS; j++)
      feed[j] = msg_data[SYM_W*(j-2) +: SYM_W];
    for (int j = 0; j < WORD_SYMS; j++)
      feedback[j] = feed[j] ^ remainder[PAR_544-1-j];

    for (int i = 0; i < PAR_544; i++) begin
      sum_544[i] = '0;
      for (int j = 0; j < WORD_SYMS; j++)
        sum_544[i] = sum_544[i] ^ gf_pkg::mul(feedback[j], COLUMNS_544[j][i]);
    end
    for (int i = 0; i < PAR_528; i++) begin
      sum_528[i] = '0;
      for (int j = 0; j < WORD_SYMS; j++)
        sum_528[i] = sum_528[i] ^ gf_pkg::mul(feedback[j], COLUMNS_528[j][i]);
    end

    for (int i = 0; i < PAR_544; i++) begin
      if (i < RS_SKIP)
        next_remainder[i] = cfg_mode_128 ? '0 : sum_544[i] ^ (i >= WORD_SYMS ? remainder[i-WORD_SYMS] : '0);
      else
        next_remainder[i] = remainder[i-WORD_SYMS] ^ (cfg_mode_128 ? sum_528[i-RS_SKIP] : sum_544[i]);
    end
  end

  // REGISTER UPDATE
  // After the last message word the remainder moves up two symbols, which leave in that word.
  always_ff @(posedge clk) begin
    if (rst) begin
      remainder <= '0;
      held <= '0;
    end else if (advance && in_parity) begin
      remainder <= {remainder[PAR_544-WORD_SYMS-1:0], (WORD_SYMS*SYM_W)'(0)};
    end else if (take) begin
      remainder <= msg_last ? {next_remainder[PAR_544-3:0], (2*SYM_W)'(0)} : next_remainder;
      held <= msg_last ? '0 : msg_data[SYM_W*4 +: 2*SYM_W];
    end
  end

  // OUTPUT WORD
  logic [WORD_SYMS-1:0][SYM_W-1:0] parity_word;
  logic [WORD_SYMS-1:0][SYM_W-1:0] last_message_word;

  always_comb begin
    for (int k = 0; k < WORD_SYMS; k++)
      parity_word[k] = remainder[PAR_544-1-k];
    for (int k = 0; k < 4; k++)
      last_message_word[k] = msg_data[SYM_W*k +: SYM_W];
    last_message_word[4] = next_remainder[PAR_544-1];
    last_message_word[5] = next_remainder[PAR_544-2];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cw_valid <= 1'b0;
      in_parity <= 1'b0;
      parity_left <= '0;
      cw_marker <= 1'b0;
    end else if (advance) begin
      cw_valid <= in_parity || take;
      if (in_parity) begin
        parity_left <= parity_left - 3'd1;
        if (parity_left == 3'd1)
          in_parity <= 1'b0;
      end else if (take && msg_last) begin
        in_parity <= 1'b1;
        parity_left <= cfg_mode_128 ? 3'd2 : 3'd5;
        cw_marker <= msg_data[FLAG_MARKER];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance && in_parity) begin
      cw_data[WORD_W-1:0] <= parity_word;
      cw_data[FLAG_FIRST] <= 1'b0;
      cw_data[FLAG_LAST] <= (parity_left == 3'd1);
      cw_data[FLAG_MARKER] <= cw_marker;
      cw_data[FLAG_SHORT] <= (parity_left == 3'd1) && !cfg_mode_128;
    end else if (take) begin
      cw_data[WORD_W-1:0] <= msg_last ? last_message_word : msg_data[WORD_W-1:0];
      cw_data[FLAG_FIRST] <= msg_data[FLAG_FIRST];
      cw_data[FLAG_LAST] <= 1'b0;
      cw_data[FLAG_MARKER] <= msg_data[FLAG_MARKER];
      cw_data[FLAG_SHORT] <= 1'b0;
    end
  end

endmodule
