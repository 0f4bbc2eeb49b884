`timescale 1ns/1ps

module model_selftest_tb;

  import rs_model_pkg::*;
  import pcs_model_pkg::*;

  int errors = 0;
  int seed = 1;

  task automatic check(bit condition, string what);
    if (!condition) begin
      errors++;
      $display("ERROR: %s", what);
    end
  endtask

  function automatic symbol_t random_symbol();
    return symbol_t'($urandom_range(0, 1023));
  endfunction

  function automatic block_t random_block();
    if ($urandom_range(0, 3) != 0)
      return data_block({$urandom(), $urandom()});
    return control_block(CONTROL_TYPES[$urandom_range(0, 14)], {$urandom(), 24'($urandom())});
  endfunction

  function automatic symbol_q_t random_message();
    symbol_q_t message;
    for (int j = 0; j < MSG_SYMBOLS; j++)
      message.push_back(random_symbol());
    return message;
  endfunction

  // Adds count errors at distinct positions, each with a nonzero value.
  function automatic symbol_q_t add_errors(symbol_q_t codeword, int count);
    symbol_q_t received;
    bit used [];
    received = codeword;
    used = new[codeword.size()];
    for (int e = 0; e < count; e++) begin
      int position;
      do
        position = $urandom_range(0, codeword.size() - 1);
      while (used[position]);
      used[position] = 1;
      received[position] = received[position] ^ symbol_t'($urandom_range(1, 1023));
    end
    return received;
  endfunction

  // GF ARITHMETIC
  task automatic test_field();
    for (int i = 0; i < 2000; i++) begin
      symbol_t a;
      symbol_t b;
      a = random_symbol();
      b = random_symbol();
      check(gf_mul(a, b) == gf_mul_slow(a, b), $sformatf("gf_mul %h %h", a, b));
      if (a != 0)
        check(gf_mul(a, gf_inv(a)) == 1, $sformatf("gf_inv %h", a));
    end
    check(gf_alpha(1023) == 1, "alpha order");
    check(gf_alpha(10) == 10'h009, "alpha^10 = x^3 + 1");
  endtask

  // RS CODES
  task automatic test_code(int t);
    symbol_q_t generator;
    generator = rs_generator(t);
    check(generator.size() == 2 * t + 1 && generator[2 * t] == 1, $sformatf("generator size t=%0d", t));
    for (int i = 0; i < 2 * t; i++)
      check(poly_eval(generator, gf_alpha(i)) == 0, $sformatf("generator root %0d t=%0d", i, t));

    for (int trial = 0; trial < 24; trial++) begin
      symbol_q_t message;
      symbol_q_t codeword;
      symbol_q_t received;
      bit fail;
      int corrected;
      int count;
      message = random_message();
      codeword = rs_encode(message, t);
      check(codeword.size() == rs_n(t), "codeword length");
      check(rs_is_codeword(codeword, t), $sformatf("encoded word has syndromes t=%0d", t));
      for (int j = 0; j < MSG_SYMBOLS; j++)
        if (codeword[j] != message[j]) begin
          check(0, "encoder not systematic");
          break;
        end

      count = trial % (t + 1);
      received = add_errors(codeword, count);
      rs_decode(received, t, fail, corrected);
      check(!fail && corrected == count && received == codeword,
            $sformatf("decode of %0d errors t=%0d: fail %0d corrected %0d", count, t, fail, corrected));

      count = t + 1 + trial % 5;
      received = add_errors(codeword, count);
      rs_decode(received, t, fail, corrected);
      check(fail, $sformatf("%0d errors at t=%0d not flagged", count, t));
    end
  endtask

  // TRANSCODER
  task automatic test_transcoder();
    block_t blocks [4];
    block_t back [4];
    tblock_t t;
    for (int trial = 0; trial < 500; trial++) begin
      for (int k = 0; k < 4; k++)
        blocks[k] = random_block();
      if (trial % 7 == 0)
        for (int k = 0; k < 4; k++)
          blocks[k] = data_block({$urandom(), $urandom()});
      t = encode_257(blocks);
      decode_257(t, back);
      check(back == blocks, $sformatf("transcoder round trip %0d", trial));
    end

    blocks[0] = control_block(8'h78, 56'h1);
    blocks[1] = data_block(64'h2);
    blocks[2] = control_block(8'hFF, 56'h3);
    blocks[3] = data_block(64'h4);
    t = encode_257(blocks);
    check(t[4:0] == 5'b10100 && t[8:5] == 4'h7 && t[64:9] == 56'h1, "reorder header");
    check(t[65 +: 64] == 64'h2 && t[129 +: 64] == {56'h3, 8'hFF} && t[193 +: 64] == 64'h4, "reorder payloads");

    t[8:5] = 4'h0;
    decode_257(t, back);
    check(back[0] == ERROR_BLOCK && back[3] == ERROR_BLOCK, "compressed type 0");
    t = encode_257(blocks);
    t[129 +: 8] = 8'h00;
    decode_257(t, back);
    check(back[1] == ERROR_BLOCK, "invalid remaining control type");
    t = '0;
    t[4:1] = 4'hF;
    decode_257(t, back);
    check(back[2] == ERROR_BLOCK, "no control block flagged");

    check(sanitize({64'h5, 2'b11}) == ERROR_BLOCK, "invalid sync");
    check(sanitize(control_block(8'h00, 56'h0)) == ERROR_BLOCK, "invalid type");
    check(sanitize(IDLE_BLOCK) == IDLE_BLOCK, "idle kept");
  endtask

  // CODEWORDS AND FRAMING
  task automatic test_codewords(bit mode_128);
    for (int trial = 0; trial < 6; trial++) begin
      block_q_t blocks;
      block_q_t back;
      symbol_q_t codeword;
      symbol_q_t received;
      symbol_q_t slices [4];
      bit marker;
      bit fail;
      int corrected;
      marker = (trial % 2 == 0);
      blocks.delete();
      for (int b = 0; b < (marker ? MARKER_CLIENT_BLOCKS : CLIENT_BLOCKS); b++)
        blocks.push_back(random_block());
      codeword = build_codeword(blocks, marker, mode_128);
      check(codeword.size() == code_n(mode_128), "codeword size");
      check(has_marker(codeword) == marker, "marker block");

      received = add_errors(codeword, code_t(mode_128));
      back = receive_codeword(received, marker, mode_128, fail, corrected);
      check(!fail && same_blocks(back, blocks), $sformatf("codeword round trip mode %0d marker %0d", mode_128, marker));

      received = add_errors(codeword, code_t(mode_128) + 2);
      back = receive_codeword(received, marker, mode_128, fail, corrected);
      check(fail && back[back.size() - 1] == ERROR_BLOCK && back[back.size() - 4] == ERROR_BLOCK,
            "uncorrectable codeword ends in error blocks");

      for (int lane = 0; lane < 4; lane++) begin
        bit_q_t bits;
        logic [59:0] head;
        bits = lane_bits(codeword, mode_128, lane);
        check(bits.size() == lane_codeword_bits(mode_128), "lane bit count");
        for (int i = 0; i < 60; i++)
          head[i] = bits[i];
        if (marker)
          check(head == marker_pattern(mode_128, lane), $sformatf("marker pattern lane %0d mode %0d", lane, mode_128));
        slices[lane] = bits_to_symbols(bits);
      end
      if (mode_128)
        check(interleave_lanes(slices[0], slices[1], slices[2], slices[3]) == codeword, "lane interleave");
      else
        check(slices[0] == codeword, "64GFC framing");
    end
    check(marker_pattern(0, 0) == {10'h1D3, 10'h1D3, 10'h2A7, 10'h2A7, 10'h2A7, 10'h2A7}, "64GFC pattern");
    check(marker_pattern(1, 2) == {10'h1A4, 10'h25B, 10'h0E9, 10'h35C, 10'h1D3, 10'h2A7}, "128GFC lane 2 pattern");
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    test_field();
    test_code(T_64);
    test_code(T_128);
    test_transcoder();
    test_codewords(0);
    test_codewords(1);
    if (errors == 0)
      $display("MODEL SELFTEST PASS");
    else
      $display("MODEL SELFTEST FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
