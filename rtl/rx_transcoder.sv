// Corrected codewords to 66-bit client blocks: 257b to 66b, marker removal and codeword turns.
module rx_transcoder
  import pcs_pkg::*;
(
  input  logic               clk,
  input  logic               rst,

  input  logic               corr_valid,
  input  logic [FWORD_W-1:0] corr_data,
  input  logic               corr_status_valid,
  input  logic               corr_status_fail,
  input  logic [4:0]         corr_status_count,

  output logic [65:0]        client_rx_data,
  output logic               client_rx_valid,
  output logic               client_rx_last,
  input  logic               client_rx_ready,

  output logic               cw_corrected,
  output logic               cw_uncorrectable,
  output logic               cw_dropped,
  output logic [4:0]         symbols_corrected,
  output logic               grp_rst_req
);

  localparam int BLOCK_W = 257;
  localparam int CW_BLOCKS = 20;
  localparam int WINDOW_W = 311;     // the six newest words less the 49 oldest bits, which no block reaches
  localparam int OWED_W = 4;

  // 257-bit block b of a codeword ends in message word (257 b + 256) / 60.
  function automatic logic [6:0] block_end_word(int b);
    return 7'((BLOCK_W * b + BLOCK_W - 1) / WORD_W);
  endfunction

  // Where block b starts in the window once its last word has been shifted in.
  function automatic logic [5:0] block_start(int b);
    return 6'(WINDOW_W - WORD_W + BLOCK_W * b - WORD_W * ((BLOCK_W * b + BLOCK_W - 1) / WORD_W));
  endfunction

  function automatic logic [3:0] type_low_nibble(logic [3:0] high);
    logic [3:0] low;
    case (high)
      4'h1: low = 4'hE;
      4'h2: low = 4'hD;
      4'h3: low = 4'h3;
      4'h4: low = 4'hB;
      4'h5: low = 4'h5;
      4'h6: low = 4'h6;
      4'h7: low = 4'h8;
      4'h8: low = 4'h7;
      4'h9: low = 4'h9;
      4'hA: low = 4'hA;
      4'hB: low = 4'h4;
      4'hC: low = 4'hC;
      4'hD: low = 4'h2;
      4'hE: low = 4'h1;
      4'hF: low = 4'hF;
      default: low = 4'h0;
    endcase
    return low;
  endfunction

  function automatic logic valid_type(logic [7:0] block_type);
    return block_type[7:4] != 4'h0 && block_type[3:0] == type_low_nibble(block_type[7:4]);
  endfunction

  // MESSAGE WINDOW
  logic [6:0]          word_index;
  logic [6:0]          index_now;
  logic                in_codeword;
  logic                marker_codeword;
  logic [WINDOW_W-1:0] window;
  logic                block_found;
  logic [4:0]          block_number;
  logic [5:0]          block_offset;

  assign index_now = corr_data[FLAG_FIRST] ? 7'd0 : word_index;

  always_comb begin
    block_found = 1'b0;
    block_number = '0;
    block_offset = '0;
    for (int b = 0; b < CW_BLOCKS; b++) begin
      if (index_now == block_end_word(b)) begin
        block_found = 1'b1;
        block_number = 5'(b);
        block_offset = block_start(b);
      end
    end
  end

  logic       extract;
  logic [5:0] extract_offset;
  logic       extract_first;
  logic       extract_last;
  logic       extract_marker;

  always_ff @(posedge clk) begin
    if (corr_valid)
      window <= {corr_data[WORD_W-1:0], window[WINDOW_W-1:WORD_W]};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      word_index <= '0;
      in_codeword <= 1'b0;
      marker_codeword <= 1'b0;
      extract <= 1'b0;
      extract_offset <= '0;
      extract_first <= 1'b0;
      extract_last <= 1'b0;
      extract_marker <= 1'b0;
    end else begin
      extract <= 1'b0;
      if (corr_valid) begin
        word_index <= index_now + 7'd1;
        if (corr_data[FLAG_FIRST]) begin
          in_codeword <= 1'b1;
          marker_codeword <= corr_data[FLAG_MARKER];
        end
        extract <= block_found && (in_codeword || corr_data[FLAG_FIRST]);
        extract_offset <= block_offset;
        extract_first <= block_number == 5'd0;
        extract_last <= block_number == 5'(CW_BLOCKS - 1);
        extract_marker <= corr_data[FLAG_FIRST] ? corr_data[FLAG_MARKER] : marker_codeword;
        if (corr_data[FLAG_LAST])
          in_codeword <= 1'b0;
      end
    end
  end

  // BLOCK ACCEPT OR CUT
  // A block is taken only when a whole entry is free and no turn is owed. Otherwise the rest of
  // the codeword is dropped and its turn is owed: one error block with client_rx_last, sent after
  // the entries already held and before any later codeword.
  logic [BLOCK_W-1:0] extract_block;
  logic               block_wanted;
  logic               cutting;
  logic               cut;
  logic               accept;
  logic [1:0]         entry_valid;
  logic               write_pointer;
  logic [OWED_W-1:0]  owed;
  logic               owed_send;

  assign extract_block = BLOCK_W'(window >> extract_offset);
  assign block_wanted = extract && !(extract_first && extract_marker) && !cutting;
  assign accept = block_wanted && owed == '0 && !entry_valid[write_pointer];
  assign cut = block_wanted && !accept;

  always_ff @(posedge clk) begin
    if (rst)
      cutting <= 1'b0;
    else if (corr_valid && corr_data[FLAG_FIRST])
      cutting <= 1'b0;
    else if (cut)
      cutting <= 1'b1;
  end

  // ENTRIES
  // Two entries of one 257-bit block each. The last block of a codeword is held until the
  // codeword's status arrives, at most eight cycles after its last word.
  logic [BLOCK_W-1:0] entry_block [2];
  logic [1:0]         entry_last;
  logic [1:0]         entry_held;
  logic [1:0]         entry_fail;
  logic               read_pointer;
  logic [1:0]         sub_block;
  logic               head_ready;
  logic               advance;
  logic               pop;

  assign head_ready = entry_valid[read_pointer] && !entry_held[read_pointer];
  assign advance = !client_rx_valid || client_rx_ready;
  assign pop = advance && head_ready && sub_block == 2'd3;
  assign owed_send = advance && entry_valid == 2'b00 && owed != '0;

  always_ff @(posedge clk) begin
    if (accept)
      entry_block[write_pointer] <= extract_block;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= '0;
      entry_last <= '0;
      entry_held <= '0;
      entry_fail <= '0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      sub_block <= '0;
    end else begin
      if (corr_status_valid) begin
        entry_fail <= entry_fail | (entry_held & {2{corr_status_fail}});
        entry_held <= '0;
      end
      if (accept) begin
        entry_valid[write_pointer] <= 1'b1;
        entry_last[write_pointer] <= extract_last;
        entry_held[write_pointer] <= extract_last && !corr_status_valid;
        entry_fail[write_pointer] <= extract_last && corr_status_valid && corr_status_fail;
        write_pointer <= !write_pointer;
      end
      if (advance && head_ready) begin
        sub_block <= sub_block + 2'd1;
        if (pop) begin
          entry_valid[read_pointer] <= 1'b0;
          read_pointer <= !read_pointer;
        end
      end
    end
  end

  // TURNS OWED
  logic owed_full;

  assign owed_full = &owed;

  always_ff @(posedge clk) begin
    if (rst) begin
      owed <= '0;
      grp_rst_req <= 1'b0;
    end else begin
      grp_rst_req <= cut && owed_full && !owed_send;
      if (cut && !owed_send && !owed_full)
        owed <= owed + OWED_W'(1);
      else if (owed_send && !cut)
        owed <= owed - OWED_W'(1);
    end
  end

  // 257B TO 66B
  logic [BLOCK_W-1:0] head;
  logic               all_data;
  logic [3:0]         data_flags;
  logic [1:0]         first_control;
  logic               no_control;
  logic [63:0]        field [4];
  logic [1:0]         field_select;
  logic               bad_block;
  logic [65:0]        decoded;

  assign head = entry_block[read_pointer];
  assign all_data = head[0];
  assign data_flags = head[4:1];

  always_comb begin
    for (int f = 0; f < 4; f++)
      field[f] = head[1 + 64 * f +: 64];

    no_control = &data_flags;
    first_control = 2'd3;
    for (int k = 2; k >= 0; k--)
      if (!data_flags[k])
        first_control = 2'(k);

    // Block k sits in field k, or in field k + 1 ahead of the first control block.
    field_select = sub_block;
    if (!all_data && sub_block < first_control)
      field_select = sub_block + 2'd1;

    bad_block = !all_data && (no_control || head[8:5] == 4'h0);
    for (int k = 1; k < 4; k++)
      if (!all_data && !data_flags[k] && 2'(k) > first_control && !valid_type(field[k][7:0]))
        bad_block = 1'b1;

    if (all_data)
      decoded = {field[field_select], SYNC_DATA};
    else if (sub_block == first_control)
      decoded = {head[64:9], head[8:5], type_low_nibble(head[8:5]), SYNC_CTRL};
    else if (data_flags[sub_block])
      decoded = {field[field_select], SYNC_DATA};
    else
      decoded = {field[field_select], SYNC_CTRL};

    if (bad_block || entry_fail[read_pointer])
      decoded = ERROR_BLOCK;
  end

  // CLIENT PORT
  always_ff @(posedge clk) begin
    if (rst) begin
      client_rx_valid <= 1'b0;
      client_rx_last <= 1'b0;
      client_rx_data <= '0;
    end else if (advance) begin
      client_rx_valid <= head_ready || owed_send;
      client_rx_last <= owed_send || (head_ready && entry_last[read_pointer] && sub_block == 2'd3);
      client_rx_data <= head_ready ? decoded : ERROR_BLOCK;
    end
  end

  // STATUS EVENTS
  always_ff @(posedge clk) begin
    if (rst) begin
      cw_corrected <= 1'b0;
      cw_uncorrectable <= 1'b0;
      cw_dropped <= 1'b0;
      symbols_corrected <= '0;
    end else begin
      cw_corrected <= corr_status_valid && !corr_status_fail && corr_status_count != 5'd0;
      cw_uncorrectable <= corr_status_valid && corr_status_fail;
      cw_dropped <= cut;
      symbols_corrected <= (corr_status_valid && !corr_status_fail) ? corr_status_count : 5'd0;
    end
  end

endmodule
