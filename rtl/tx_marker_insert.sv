// Marker codeword count and marker block overlay on the message words.
module tx_marker_insert
  import pcs_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               cfg_mode_128,
  input  logic [7:0]         cfg_marker_period,
  input  logic [2:0]         lane_id,

  output logic               turn_marker,
  input  logic               turn_next,

  input  logic               txc_valid,
  output logic               txc_ready,
  input  logic [FWORD_W-1:0] txc_data,

  output logic               msg_valid,
  input  logic               msg_ready,
  output logic [FWORD_W-1:0] msg_data
);

  // CODEWORD PHASE
  // The phase is the codeword index modulo M for the next turn. At 128GFC the lane builds every
  // fourth group codeword from its own lane number on, and M of at least 5 needs one wrap at most.
  logic [7:0] phase;
  logic [8:0] phase_step;
  logic [8:0] phase_wrap;

  assign phase_step = {1'b0, phase} + (cfg_mode_128 ? 9'd4 : 9'd1);
  assign phase_wrap = phase_step - {1'b0, cfg_marker_period};
  assign turn_marker = (phase == 8'd0);

  always_ff @(posedge clk) begin
    if (rst)
      phase <= cfg_mode_128 ? {6'd0, lane_id[1:0]} : 8'd0;
    else if (turn_next)
      phase <= (phase_step >= {1'b0, cfg_marker_period}) ? phase_wrap[7:0] : phase_step[7:0];
  end

  // MARKER BLOCK
  // The placeholder block is zero, and so are marker symbols 24 and 25, so only words 0 to 3
  // take the constant.
  function automatic logic [9:0] marker_symbol(input int index);
    if (index < 16)
      marker_symbol = MARKER_PREFIX[index / 4];
    else if (index < 20)
      marker_symbol = MARKER_LANE_A[index - 16];
    else
      marker_symbol = MARKER_LANE_B[index - 20];
  endfunction

  function automatic logic [WORD_W-1:0] marker_word(input logic [1:0] index);
    for (int k = 0; k < WORD_SYMS; k++)
      marker_word[SYM_W*k +: SYM_W] = marker_symbol(WORD_SYMS * int'(index) + k);
  endfunction

  logic [2:0]         next_index;
  logic [2:0]         word_index;
  logic [FWORD_W-1:0] word_in;

  assign word_index = txc_data[FLAG_FIRST] ? 3'd0 : next_index;

  always_comb begin
    word_in = txc_data;
    if (txc_data[FLAG_MARKER] && !word_index[2])
      word_in[WORD_W-1:0] = txc_data[WORD_W-1:0] | marker_word(word_index[1:0]);
  end

  // OUTPUT STAGE
  // A skid register keeps txc_ready a flop output.
  logic               accept;
  logic               skid_valid;
  logic [FWORD_W-1:0] skid_data;

  assign txc_ready = !skid_valid;
  assign accept = txc_valid && txc_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      next_index <= '0;
      msg_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (accept)
        next_index <= word_index[2] ? word_index : word_index + 3'd1;
      if (!msg_valid || msg_ready) begin
        msg_valid <= skid_valid || accept;
        skid_valid <= 1'b0;
      end else if (accept) begin
        skid_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if ((!msg_valid || msg_ready) && (skid_valid || accept))
      msg_data <= skid_valid ? skid_data : word_in;
    if (accept && msg_valid && !msg_ready)
      skid_data <= word_in;
  end

endmodule
