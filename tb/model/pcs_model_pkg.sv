package pcs_model_pkg;

  import rs_model_pkg::*;

  typedef logic [65:0] block_t;
  typedef logic [256:0] tblock_t;
  typedef block_t block_q_t[$];
  typedef tblock_t tblock_q_t[$];
  typedef bit bit_q_t[$];

  // CODE PARAMETERS
  localparam int T_64 = 15;
  localparam int T_128 = 7;
  localparam int TBLOCKS = 20;
  localparam int CLIENT_BLOCKS = 80;
  localparam int MARKER_CLIENT_BLOCKS = 76;
  localparam int WORD_BITS = 80;

  function automatic int code_t(bit mode_128);
    return mode_128 ? T_128 : T_64;
  endfunction

  function automatic int code_n(bit mode_128);
    return rs_n(code_t(mode_128));
  endfunction

  // Bits one lane carries of one codeword: all 5440 at 64GFC, a quarter of 5280 at 128GFC.
  function automatic int lane_codeword_bits(bit mode_128);
    return mode_128 ? 1320 : 5440;
  endfunction

  // CLIENT BLOCKS
  localparam logic [1:0] SYNC_DATA = 2'b01;
  localparam logic [1:0] SYNC_CTRL = 2'b10;
  localparam block_t IDLE_BLOCK = {56'h0, 8'h1E, 2'b10};
  localparam block_t ERROR_BLOCK = {{8{7'h1E}}, 8'h1E, 2'b10};
  localparam logic [7:0] CONTROL_TYPES [15] = '{8'h1E, 8'h2D, 8'h33, 8'h4B, 8'h55, 8'h66, 8'h78,
                                                 8'h87, 8'h99, 8'hAA, 8'hB4, 8'hCC, 8'hD2, 8'hE1, 8'hFF};

  function automatic bit valid_type(logic [7:0] block_type);
    foreach (CONTROL_TYPES[i])
      if (CONTROL_TYPES[i] == block_type)
        return 1;
    return 0;
  endfunction

  // Upper nibble back to the full control type; 0 when no valid type has it.
  function automatic logic [7:0] expand_type(logic [3:0] nibble);
    foreach (CONTROL_TYPES[i])
      if (CONTROL_TYPES[i][7:4] == nibble)
        return CONTROL_TYPES[i];
    return 8'h00;
  endfunction

  function automatic bit is_data(block_t block);
    return block[1:0] == SYNC_DATA;
  endfunction

  // Element by element, because the simulator gets == wrong on queues of wide words.
  function automatic bit same_blocks(const ref block_q_t a, const ref block_q_t b);
    if (a.size() != b.size())
      return 0;
    foreach (a[i])
      if (a[i] !== b[i])
        return 0;
    return 1;
  endfunction

  function automatic block_t sanitize(block_t block);
    if (block[1:0] == SYNC_DATA)
      return block;
    if (block[1:0] == SYNC_CTRL && valid_type(block[9:2]))
      return block;
    return ERROR_BLOCK;
  endfunction

  function automatic block_t fill_block(bit in_frame);
    return in_frame ? ERROR_BLOCK : IDLE_BLOCK;
  endfunction

  function automatic block_t data_block(logic [63:0] payload);
    return {payload, SYNC_DATA};
  endfunction

  function automatic block_t control_block(logic [7:0] block_type, logic [55:0] payload);
    return {payload, block_type, SYNC_CTRL};
  endfunction

  // TRANSCODER 66b TO 257b
  function automatic tblock_t encode_257(block_t blocks [4]);
    tblock_t t;
    int first_control;
    int r;
    t = '0;
    first_control = -1;
    for (int k = 0; k < 4; k++)
      if (!is_data(blocks[k]) && first_control < 0)
        first_control = k;
    if (first_control < 0) begin
      t[0] = 1'b1;
      for (int k = 0; k < 4; k++)
        t[1 + 64 * k +: 64] = blocks[k][65:2];
      return t;
    end
    t[0] = 1'b0;
    for (int k = 0; k < 4; k++)
      t[1 + k] = is_data(blocks[k]);
    t[8:5] = blocks[first_control][9:6];
    t[64:9] = blocks[first_control][65:10];
    r = 0;
    for (int k = 0; k < 4; k++) begin
      if (k != first_control) begin
        t[65 + 64 * r +: 64] = blocks[k][65:2];
        r++;
      end
    end
    return t;
  endfunction

  // TRANSCODER 257b TO 66b
  function automatic void decode_257(tblock_t t, output block_t blocks [4]);
    int first_control;
    int r;
    logic [7:0] block_type;
    bit bad;
    if (t[0]) begin
      for (int k = 0; k < 4; k++)
        blocks[k] = {t[1 + 64 * k +: 64], SYNC_DATA};
      return;
    end
    first_control = -1;
    for (int k = 0; k < 4; k++)
      if (!t[1 + k] && first_control < 0)
        first_control = k;
    bad = (first_control < 0) || (t[8:5] == 4'h0);
    if (!bad) begin
      block_type = expand_type(t[8:5]);
      blocks[first_control] = {t[64:9], block_type, SYNC_CTRL};
      r = 0;
      for (int k = 0; k < 4; k++) begin
        if (k != first_control) begin
          logic [63:0] payload;
          payload = t[65 + 64 * r +: 64];
          r++;
          if (t[1 + k]) begin
            blocks[k] = {payload, SYNC_DATA};
          end else begin
            blocks[k] = {payload, SYNC_CTRL};
            if (!valid_type(payload[7:0]))
              bad = 1;
          end
        end
      end
    end
    if (bad)
      for (int k = 0; k < 4; k++)
        blocks[k] = ERROR_BLOCK;
  endfunction

  // MARKER
  localparam logic [9:0] MARKER_PREFIX [4] = '{10'h2A7, 10'h1D3, 10'h35C, 10'h0E9};
  localparam logic [9:0] MARKER_LANE [4][2] = '{'{10'h113, 10'h2EC}, '{10'h0C6, 10'h339},
                                               '{10'h25B, 10'h1A4}, '{10'h3B0, 10'h04F}};

  function automatic symbol_t marker_symbol(int s);
    if (s < 16)
      return MARKER_PREFIX[s / 4];
    if (s < 20)
      return MARKER_LANE[s - 16][0];
    if (s < 24)
      return MARKER_LANE[s - 20][1];
    return 10'h000;
  endfunction

  function automatic tblock_t marker_tblock();
    tblock_t t;
    t = '0;
    for (int s = 0; s < 25; s++)
      t[10 * s +: 10] = marker_symbol(s);
    return t;
  endfunction

  // The six symbols a lane sees at the start of a marker codeword, symbol 0 in bits 9:0.
  function automatic logic [59:0] marker_pattern(bit mode_128, int lane);
    logic [59:0] pattern;
    for (int k = 0; k < 6; k++)
      pattern[10 * k +: 10] = mode_128 ? marker_symbol(4 * k + lane % 4) : marker_symbol(k);
    return pattern;
  endfunction

  // Codeword positions that carry a lane's marker pattern.
  function automatic int marker_position(bit mode_128, int lane, int k);
    return mode_128 ? 4 * k + lane % 4 : k;
  endfunction

  // MESSAGE PACKING
  // Message bit m = 257 b + i sits in symbol m / 10, bit m % 10.
  function automatic symbol_q_t pack_message(tblock_q_t tblocks);
    symbol_q_t message;
    logic [5139:0] bits;
    bits = '0;
    foreach (tblocks[b])
      bits[257 * b +: 257] = tblocks[b];
    for (int s = 0; s < 514; s++)
      message.push_back(bits[10 * s +: 10]);
    return message;
  endfunction

  function automatic tblock_q_t unpack_message(symbol_q_t codeword);
    tblock_q_t tblocks;
    logic [5139:0] bits;
    for (int s = 0; s < 514; s++)
      bits[10 * s +: 10] = codeword[s];
    for (int b = 0; b < TBLOCKS; b++)
      tblocks.push_back(bits[257 * b +: 257]);
    return tblocks;
  endfunction

  // CODEWORD FROM CLIENT BLOCKS
  // Takes 80 client blocks, or 76 in a marker codeword, already sanitized.
  function automatic symbol_q_t build_codeword(block_q_t blocks, bit marker, bit mode_128);
    tblock_q_t tblocks;
    block_t group [4];
    int b;
    if (marker)
      tblocks.push_back(marker_tblock());
    b = 0;
    while (b + 4 <= blocks.size()) begin
      for (int k = 0; k < 4; k++)
        group[k] = blocks[b + k];
      tblocks.push_back(encode_257(group));
      b += 4;
    end
    return rs_encode(pack_message(tblocks), code_t(mode_128));
  endfunction

  // CLIENT BLOCKS FROM A RECEIVED CODEWORD
  // An uncorrectable codeword keeps its blocks as decoded, with the last four replaced by error blocks.
  function automatic block_q_t codeword_blocks(symbol_q_t codeword, bit marker);
    tblock_q_t tblocks;
    block_q_t blocks;
    block_t group [4];
    tblocks = unpack_message(codeword);
    for (int b = marker ? 1 : 0; b < TBLOCKS; b++) begin
      decode_257(tblocks[b], group);
      for (int k = 0; k < 4; k++)
        blocks.push_back(group[k]);
    end
    return blocks;
  endfunction

  function automatic bit has_marker(symbol_q_t codeword);
    tblock_q_t tblocks;
    tblocks = unpack_message(codeword);
    return tblocks[0] == marker_tblock();
  endfunction

  function automatic block_q_t receive_codeword(symbol_q_t received, bit marker, bit mode_128,
                                                output bit fail, output int corrected);
    symbol_q_t word;
    block_q_t blocks;
    word = received;
    rs_decode(word, code_t(mode_128), fail, corrected);
    blocks = codeword_blocks(word, marker);
    if (fail)
      for (int k = blocks.size() - 4; k < blocks.size(); k++)
        blocks[k] = ERROR_BLOCK;
    return blocks;
  endfunction

  // PMA FRAMING
  // Symbol bit 0 first, codeword symbol 0 first. At 128GFC lane L carries symbols j with j % 4 == L.
  function automatic bit_q_t lane_bits(symbol_q_t codeword, bit mode_128, int lane);
    bit_q_t bits;
    for (int j = mode_128 ? lane % 4 : 0; j < codeword.size(); j += mode_128 ? 4 : 1) begin
      symbol_t s;
      s = codeword[j];
      for (int i = 0; i < 10; i++)
        bits.push_back(s[i]);
    end
    return bits;
  endfunction

  function automatic symbol_q_t bits_to_symbols(bit_q_t bits);
    symbol_q_t symbols;
    symbol_t s;
    int i;
    i = 0;
    foreach (bits[j]) begin
      s[i] = bits[j];
      i++;
      if (i == 10) begin
        symbols.push_back(s);
        i = 0;
      end
    end
    return symbols;
  endfunction

  // Rebuilds a 128GFC codeword from the four lane slices of 132 symbols.
  function automatic symbol_q_t interleave_lanes(symbol_q_t slice0, symbol_q_t slice1,
                                                 symbol_q_t slice2, symbol_q_t slice3);
    symbol_q_t codeword;
    for (int k = 0; k < slice0.size(); k++) begin
      codeword.push_back(slice0[k]);
      codeword.push_back(slice1[k]);
      codeword.push_back(slice2[k]);
      codeword.push_back(slice3[k]);
    end
    return codeword;
  endfunction

  // REGISTER MAP
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_SCRATCH = 16'h0004;
  localparam logic [15:0] REG_GROUP_CTRL [2] = '{16'h0010, 16'h0014};
  localparam logic [15:0] REG_GROUP_STATUS = 16'h0018;
  localparam logic [15:0] REG_ALIGN_FAIL = 16'h001C;
  localparam logic [31:0] ID_VALUE = 32'h4B50_0100;
  localparam logic [7:0] LANE_STATUS = 8'h00;
  localparam logic [7:0] LANE_CTRL = 8'h04;
  localparam logic [7:0] CW_CORRECTED = 8'h08;
  localparam logic [7:0] CW_UNCORRECTABLE = 8'h0C;
  localparam logic [7:0] CW_DROPPED = 8'h10;
  localparam logic [7:0] SYM_CORRECTED = 8'h14;
  localparam logic [7:0] LOCK_LOSS = 8'h18;

  function automatic logic [15:0] lane_reg(int lane, logic [7:0] offset);
    return 16'h1000 + 16'(lane) * 16'h100 + 16'(offset);
  endfunction

  function automatic logic [31:0] group_ctrl_value(bit mode_128, int marker_period);
    return {16'h0, 8'(marker_period), 7'h0, mode_128};
  endfunction

endpackage
