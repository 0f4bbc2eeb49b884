// Repacking of 544-symbol codewords into a continuous stream of full words.
module tx_repack
  import pcs_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               cfg_mode_128,

  input  logic               cw_valid,
  output logic               cw_ready,
  input  logic [FWORD_W-1:0] cw_data,

  output logic               enc_out_valid,
  input  logic               enc_out_ready,
  output logic [FWORD_W-1:0] enc_out_data
);

  // HELD SYMBOLS
  // Up to four symbols wait for the next word. Codeword n starts 544*n mod 6 symbols into a word,
  // so the count runs 0, 4, 2 across codewords. Each output word carries the flags of the
  // codeword that its symbol 0 belongs to.
  logic [4*SYM_W-1:0] held;
  logic [1:0]         held_pairs;     // held symbols / 2: 0, 1 or 2
  logic               held_first;     // no output word yet belongs to the held codeword
  logic               held_marker;

  logic               in_first;
  logic               in_short;
  logic               in_marker;
  logic               emit;
  logic [FWORD_W-1:0] word_out;

  assign in_first = cw_data[FLAG_FIRST];
  assign in_short = cw_data[FLAG_SHORT];
  assign in_marker = cw_data[FLAG_MARKER];

  always_comb begin
    word_out = '0;
    if (cfg_mode_128) begin
      word_out = cw_data;
      emit = 1'b1;
    end else begin
      case (held_pairs)
        2'd1: word_out[WORD_W-1:0] = {cw_data[4*SYM_W-1:0], held[2*SYM_W-1:0]};
        2'd2: word_out[WORD_W-1:0] = {cw_data[2*SYM_W-1:0], held};
        default: word_out[WORD_W-1:0] = cw_data[WORD_W-1:0];
      endcase
      if (held_pairs == 2'd0) begin
        word_out[FLAG_FIRST] = in_first;
        word_out[FLAG_MARKER] = in_marker;
      end else begin
        word_out[FLAG_FIRST] = held_first;
        word_out[FLAG_MARKER] = held_marker;
      end
      word_out[FLAG_LAST] = (held_pairs != 2'd0 && in_first) || (in_short && held_pairs == 2'd1);
      emit = !in_short || held_pairs != 2'd0;
    end
  end

  // OUTPUT STAGE
  // A skid register keeps cw_ready a flop output.
  logic               accept;
  logic               push;
  logic               skid_valid;
  logic [FWORD_W-1:0] skid_data;

  assign cw_ready = !skid_valid;
  assign accept = cw_valid && cw_ready;
  assign push = accept && emit;

  always_ff @(posedge clk) begin
    if (rst) begin
      held_pairs <= '0;
      held_first <= 1'b0;
      held_marker <= 1'b0;
    end else if (accept && !cfg_mode_128) begin
      held_marker <= in_marker;
      held_first <= in_first && held_pairs != 2'd0;
      if (in_short)
        held_pairs <= (held_pairs == 2'd0) ? 2'd2 : held_pairs - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (accept && !cfg_mode_128) begin
      if (!in_short) begin
        if (held_pairs == 2'd1)
          held[2*SYM_W-1:0] <= cw_data[WORD_W-1:4*SYM_W];
        else if (held_pairs == 2'd2)
          held <= cw_data[WORD_W-1:2*SYM_W];
      end else begin
        if (held_pairs == 2'd0)
          held <= cw_data[4*SYM_W-1:0];
        else if (held_pairs == 2'd2)
          held[2*SYM_W-1:0] <= cw_data[4*SYM_W-1:2*SYM_W];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      enc_out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (!enc_out_valid || enc_out_ready) begin
        enc_out_valid <= skid_valid || push;
        skid_valid <= 1'b0;
      end else if (push) begin
        skid_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if ((!enc_out_valid || enc_out_ready) && (skid_valid || push))
      enc_out_data <= skid_valid ? skid_data : word_out;
    if (push && enc_out_valid && !enc_out_ready)
      skid_data <= word_out;
  end

endmodule
