`timescale 1ns/1ps
// Receive transcoder testbench: 257b to 66b, marker codewords, uncorrectable codewords and client stalls.
module rx_transcoder_tb;

  import pcs_pkg::*;

  typedef logic [65:0] block_t;
  typedef logic [256:0] tblock_t;

  localparam logic [7:0] CONTROL_TYPES [15] = '{8'h1E, 8'h2D, 8'h33, 8'h4B, 8'h55, 8'h66, 8'h78,
                                                 8'h87, 8'h99, 8'hAA, 8'hB4, 8'hCC, 8'hD2, 8'hE1, 8'hFF};

  // CLOCK AND DUT
  logic               clk = 1'b0;
  logic               rst = 1'b1;
  logic               corr_valid = 1'b0;
  logic [FWORD_W-1:0] corr_data = '0;
  logic               corr_status_valid = 1'b0;
  logic               corr_status_fail = 1'b0;
  logic [4:0]         corr_status_count = '0;
  logic [65:0]        client_rx_data;
  logic               client_rx_valid;
  logic               client_rx_last;
  logic               client_rx_ready = 1'b0;
  logic               cw_corrected;
  logic               cw_uncorrectable;
  logic               cw_dropped;
  logic [4:0]         symbols_corrected;
  logic               grp_rst_req;

  always #0.4444 clk = !clk;

  rx_transcoder dut (
    .clk               (clk),
    .rst               (rst),
    .corr_valid        (corr_valid),
    .corr_data         (corr_data),
    .corr_status_valid (corr_status_valid),
    .corr_status_fail  (corr_status_fail),
    .corr_status_count (corr_status_count),
    .client_rx_data    (client_rx_data),
    .client_rx_valid   (client_rx_valid),
    .client_rx_last    (client_rx_last),
    .client_rx_ready   (client_rx_ready),
    .cw_corrected      (cw_corrected),
    .cw_uncorrectable  (cw_uncorrectable),
    .cw_dropped        (cw_dropped),
    .symbols_corrected (symbols_corrected),
    .grp_rst_req       (grp_rst_req)
  );

  int errors = 0;

  // GOLDEN TRANSCODER
  function automatic bit valid_type(logic [7:0] block_type);
    foreach (CONTROL_TYPES[i])
      if (CONTROL_TYPES[i] == block_type)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic logic [7:0] expand_type(logic [3:0] nibble);
    foreach (CONTROL_TYPES[i])
      if (CONTROL_TYPES[i][7:4] == nibble)
        return CONTROL_TYPES[i];
    return 8'h00;
  endfunction

  function automatic block_t random_block(int data_percent);
    if ($urandom_range(99, 0) < data_percent)
      return {$urandom, $urandom, SYNC_DATA};
    return {24'($urandom), $urandom, CONTROL_TYPES[$urandom_range(14, 0)], SYNC_CTRL};
  endfunction

  function automatic tblock_t encode_257(block_t blocks [4]);
    tblock_t t;
    int      first_control;
    int      r;
    t = '0;
    first_control = -1;
    for (int k = 3; k >= 0; k--)
      if (blocks[k][1:0] == SYNC_CTRL)
        first_control = k;
    if (first_control < 0) begin
      t[0] = 1'b1;
      for (int k = 0; k < 4; k++)
        t[1 + 64 * k +: 64] = blocks[k][65:2];
      return t;
    end
    for (int k = 0; k < 4; k++)
      t[1 + k] = blocks[k][1:0] == SYNC_DATA;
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

  task automatic decode_257(tblock_t t, output block_t blocks [4]);
    int          first_control;
    int          r;
    bit          bad;
    logic [63:0] payload;
    if (t[0]) begin
      for (int k = 0; k < 4; k++)
        blocks[k] = {t[1 + 64 * k +: 64], SYNC_DATA};
      return;
    end
    first_control = -1;
    for (int k = 3; k >= 0; k--)
      if (!t[1 + k])
        first_control = k;
    bad = first_control < 0 || t[8:5] == 4'h0;
    if (!bad) begin
      blocks[first_control] = {t[64:9], expand_type(t[8:5]), SYNC_CTRL};
      r = 0;
      for (int k = 0; k < 4; k++) begin
        if (k != first_control) begin
          payload = t[65 + 64 * r +: 64];
          r++;
          blocks[k] = {payload, t[1 + k] ? SYNC_DATA : SYNC_CTRL};
          if (!t[1 + k] && !valid_type(payload[7:0]))
            bad = 1'b1;
        end
      end
    end
    if (bad)
      for (int k = 0; k < 4; k++)
        blocks[k] = ERROR_BLOCK;
  endtask

  // Breaks a block in one of the three ways that the receive side must turn into error blocks.
  function automatic tblock_t corrupt_257(tblock_t t);
    int way;
    way = $urandom_range(2, 0);
    if (t[0])
      t[0] = 1'b0;
    if (way == 0)
      t[4:1] = 4'hF;
    else if (way == 1 || t[4:1] == 4'hF)
      t[8:5] = 4'h0;
    else
      t[65 +: 8] = 8'h00;
    return t;
  endfunction

  // CODEWORDS
  // Words as the decoder sends them, and the blocks the client must see.
  typedef struct {
    int  words;
    bit  fail;
    int  count;
    int  blocks;
  } codeword_t;

  logic [FWORD_W-1:0] word_queue [$];
  codeword_t          sent [$];
  block_t             expected [$][$];
  int                 data_percent = 50;
  int                 corrupt_percent = 4;
  int                 fail_percent = 10;

  // Loop bounds are variables here to keep the compiled bench small.
  int message_blocks = 20;
  int message_bits = 5140;
  int block_bits = 257;

  // A codeword with a tag of zero or more is all data, and every block carries the tag and its
  // own position in the top 16 bits of its payload.
  task automatic make_codeword(bit mode_128, bit marker, int tag = -1);
    tblock_t     tblocks [20];
    block_t      group [4];
    block_t      wanted [$];
    logic [9:0]  symbols [$];
    logic [FWORD_W-1:0] word;
    int          n;
    int          words;
    codeword_t   info;
    for (int b = 0; b < message_blocks; b++) begin
      for (int k = 0; k < 4; k++)
        group[k] = random_block(data_percent);
      if (tag >= 0)
        for (int k = 0; k < 4; k++)
          group[k] = {8'(tag), 8'(4 * b + k), 16'($urandom), $urandom, SYNC_DATA};
      tblocks[b] = encode_257(group);
      if ($urandom_range(99, 0) < corrupt_percent)
        tblocks[b] = corrupt_257(tblocks[b]);
      if (b == 0 && marker)
        tblocks[b] = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, 1'b1};
      else begin
        decode_257(tblocks[b], group);
        for (int k = 0; k < 4; k++)
          wanted.push_back(group[k]);
      end
    end

    info.fail = $urandom_range(99, 0) < fail_percent;
    info.count = info.fail ? $urandom_range(31, 0) : $urandom_range(mode_128 ? T_528 : T_544, 0);
    if (info.fail)
      for (int k = 1; k <= 4; k++)
        wanted[wanted.size() - k] = ERROR_BLOCK;

    n = mode_128 ? N_528 : N_544;
    for (int s = 0; s < n; s++)
      symbols.push_back(10'($urandom));
    for (int m = 0; m < message_bits; m += 10) begin
      logic [9:0] symbol;
      for (int i = 0; i < 10; i++)
        symbol[i] = tblocks[(m + i) / block_bits][(m + i) % block_bits];
      symbols[m / 10] = symbol;
    end

    words = mode_128 ? WORDS_528 : WORDS_544;
    for (int w = 0; w < words; w++) begin
      word = '0;
      for (int s = 0; s < 6; s++)
        if (6 * w + s < n)
          word[10 * s +: 10] = symbols[6 * w + s];
      word[FLAG_FIRST] = w == 0;
      word[FLAG_LAST] = w == words - 1;
      word[FLAG_MARKER] = marker;
      word[FLAG_SHORT] = 6 * w + 6 > n;
      word_queue.push_back(word);
    end
    info.words = words;
    info.blocks = wanted.size();
    sent.push_back(info);
    expected.push_back(wanted);
  endtask

  // DECODER SIDE
  // Sends the queued words with the given gaps and the status 0 to 8 cycles after each last word.
  int  word_gap_percent = 0;
  int  codeword_gap = 15;
  int  status_delay_max = 8;
  int  status_cycles [$];
  bit  status_latest = 1'b0;
  int  gap_left = 0;
  int  sent_status = 0;
  int  cycle = 0;
  int  status_expected_corrected = 0;
  int  status_expected_uncorrectable = 0;
  int  status_expected_symbols = 0;

  task automatic drive_decoder();
    corr_valid = 1'b0;
    corr_status_valid = 1'b0;
    if (gap_left > 0) begin
      gap_left--;
    end else if (word_queue.size() > 0 && $urandom_range(99, 0) >= word_gap_percent) begin
      corr_valid = 1'b1;
      corr_data = word_queue.pop_front();
      if (corr_data[FLAG_LAST]) begin
        status_cycles.push_back(cycle + (status_latest ? status_delay_max : $urandom_range(status_delay_max, 0)));
        gap_left = codeword_gap;
      end
    end
    if (status_cycles.size() > 0 && status_cycles[0] == cycle) begin
      void'(status_cycles.pop_front());
      corr_status_valid = 1'b1;
      corr_status_fail = sent[sent_status].fail;
      corr_status_count = 5'(sent[sent_status].count);
      if (sent[sent_status].fail)
        status_expected_uncorrectable++;
      else if (sent[sent_status].count > 0) begin
        status_expected_corrected++;
        status_expected_symbols += sent[sent_status].count;
      end
      sent_status++;
    end
  endtask

  // CLIENT SIDE
  // Checks the order of turns: each codeword gives its blocks, or a cut prefix of whole 257-bit
  // blocks followed by one error block with client_rx_last.
  int  ready_percent = 100;
  int  stall_left = 0;
  int  check_codeword = 0;
  int  check_position = 0;
  int  cuts_seen = 0;
  int  full_seen = 0;
  int  dropped_count = 0;
  int  corrected_count = 0;
  int  uncorrectable_count = 0;
  int  symbols_count = 0;
  int  grp_requests = 0;
  bit  checking = 1'b1;
  int  take_budget = -1;             // transfers left before ready drops, -1 for no limit
  block_t taken_data [$];
  bit     taken_last [$];

  task automatic check_transfer();
    int   size;
    block_t wanted;
    if (check_codeword >= expected.size()) begin
      $error("block beyond the last codeword sent");
      errors++;
      return;
    end
    size = expected[check_codeword].size();
    wanted = expected[check_codeword][check_position];
    if (client_rx_last && check_position == size - 1 && client_rx_data === wanted) begin
      full_seen++;
      check_codeword++;
      check_position = 0;
    end else if (client_rx_last) begin
      if (client_rx_data !== ERROR_BLOCK || check_position % 4 != 0 || check_position > size - 4) begin
        $error("codeword %0d: last at block %0d of %0d, data %h", check_codeword, check_position, size,
               client_rx_data);
        errors++;
      end
      cuts_seen++;
      check_codeword++;
      check_position = 0;
    end else begin
      if (client_rx_data !== wanted || check_position >= size - 1) begin
        $error("codeword %0d block %0d: got %h, expected %h", check_codeword, check_position,
               client_rx_data, wanted);
        errors++;
      end
      check_position++;
    end
  endtask

  task automatic drive_client();
    if (stall_left > 0) begin
      stall_left--;
      client_rx_ready = 1'b0;
    end else begin
      client_rx_ready = $urandom_range(99, 0) < ready_percent;
    end
    if (take_budget == 0)
      client_rx_ready = 1'b0;
    if (!rst && client_rx_valid && client_rx_ready) begin
      taken_data.push_back(client_rx_data);
      taken_last.push_back(client_rx_last);
      if (take_budget > 0)
        take_budget--;
    end
    if (!rst && client_rx_valid && client_rx_ready && checking)
      check_transfer();
    if (!rst && $isunknown({client_rx_valid, client_rx_last, cw_corrected, cw_uncorrectable, cw_dropped,
                            grp_rst_req})) begin
      $error("unknown control output");
      errors++;
    end
    dropped_count += int'(cw_dropped);
    corrected_count += int'(cw_corrected);
    uncorrectable_count += int'(cw_uncorrectable);
    symbols_count += int'(symbols_corrected);
    grp_requests += int'(grp_rst_req);
  endtask

  always @(negedge clk) begin
    cycle++;
    drive_decoder();
    drive_client();
  end

  // PHASES
  task automatic wait_drained();
    while (word_queue.size() > 0 || status_cycles.size() > 0)
      @(negedge clk);
    repeat (40)
      @(negedge clk);
  endtask

  task automatic send(bit mode_128, int codewords, int period);
    for (int i = 0; i < codewords; i++)
      make_codeword(mode_128, i % period == 0);
  endtask

  task automatic expect_whole(string phase, int cuts);
    if (check_codeword != expected.size()) begin
      $error("%s: %0d of %0d codewords ended", phase, check_codeword, expected.size());
      errors++;
    end
    if (cuts >= 0 && cuts_seen != cuts) begin
      $error("%s: %0d codewords cut, expected %0d", phase, cuts_seen, cuts);
      errors++;
    end
    if (dropped_count != cuts_seen) begin
      $error("%s: %0d drop events for %0d cut codewords", phase, dropped_count, cuts_seen);
      errors++;
    end
    if (corrected_count != status_expected_corrected || uncorrectable_count != status_expected_uncorrectable
        || symbols_count != status_expected_symbols) begin
      $error("%s: counted %0d/%0d/%0d, expected %0d/%0d/%0d", phase, corrected_count, uncorrectable_count,
             symbols_count, status_expected_corrected, status_expected_uncorrectable, status_expected_symbols);
      errors++;
    end
    $display("%s: %0d codewords, %0d whole, %0d cut, %0d uncorrectable", phase, expected.size(), full_seen,
             cuts_seen, uncorrectable_count);
  endtask

  // TURN CHECK
  // Walks what the client took on one port against the tagged codewords dealt to it. A turn
  // holds its own codeword's blocks from position 0 in order and ends with client_rx_last, on
  // the codeword's last block or on an error block after whole 257-bit blocks. kept gives the
  // blocks expected before that error block, 80 for a whole codeword, or -1 for either.
  task automatic check_turns(string name, int numbers [$], int kept [$]);
    int     turn;
    int     position;
    block_t data;
    string  outcome;
    turn = 0;
    position = 0;
    outcome = "";
    foreach (taken_data[i]) begin
      data = taken_data[i];
      if (turn >= numbers.size()) begin
        $error("%s: transfer %0d after the last turn, data %h", name, i, data);
        errors++;
        break;
      end
      if (data === ERROR_BLOCK) begin
        if (!taken_last[i]) begin
          $error("%s: codeword %0d has an error block without last at block %0d", name, numbers[turn],
                 position);
          errors++;
        end else if (position % 4 != 0) begin
          $error("%s: codeword %0d cut inside a 257-bit block, after %0d blocks", name, numbers[turn],
                 position);
          errors++;
        end
      end else begin
        if (data[1:0] !== SYNC_DATA || data[65:58] !== 8'(numbers[turn]) || data[57:50] !== 8'(position)) begin
          $error("%s: turn of codeword %0d took block %0d of codeword %0d as its block %0d", name,
                 numbers[turn], data[57:50], data[65:58], position);
          errors++;
        end
        position++;
        if (taken_last[i] && position != 80) begin
          $error("%s: codeword %0d ended with a data block after %0d blocks", name, numbers[turn], position);
          errors++;
        end
      end
      if (taken_last[i]) begin
        if (kept[turn] >= 0 && position != kept[turn]) begin
          $error("%s: codeword %0d gave %0d blocks before its last, expected %0d", name, numbers[turn],
                 position, kept[turn]);
          errors++;
        end
        outcome = {outcome, $sformatf(" %0d:%0d", numbers[turn], position)};
        turn++;
        position = 0;
      end
    end
    if (turn != numbers.size()) begin
      $error("%s: %0d turns closed for %0d codewords", name, turn, numbers.size());
      errors++;
    end
    $display("%s: blocks per codeword%s", name, outcome);
  endtask

  task automatic restart(int cycles = 3);
    rst = 1'b1;
    repeat (cycles)
      @(negedge clk);
    if (client_rx_valid !== 1'b0 || grp_rst_req !== 1'b0) begin
      $error("outputs active in reset");
      errors++;
    end
    word_queue.delete();
    sent.delete();
    expected.delete();
    status_cycles.delete();
    gap_left = 0;
    sent_status = 0;
    check_codeword = 0;
    check_position = 0;
    cuts_seen = 0;
    full_seen = 0;
    dropped_count = 0;
    corrected_count = 0;
    uncorrectable_count = 0;
    symbols_count = 0;
    grp_requests = 0;
    status_expected_corrected = 0;
    status_expected_uncorrectable = 0;
    status_expected_symbols = 0;
    stall_left = 0;
    checking = 1'b1;
    take_budget = -1;
    taken_data.delete();
    taken_last.delete();
    rst = 1'b0;
  endtask

  initial begin
    // 64GFC at full rate, client always ready: every codeword whole
    restart();
    ready_percent = 100;
    codeword_gap = 15;
    send(1'b0, 24, 3);
    wait_drained();
    expect_whole("64GFC ready", 0);

    // 64GFC with one short stall per codeword
    restart();
    send(1'b0, 24, 1);
    for (int i = 0; i < 24; i++) begin
      repeat ($urandom_range(100, 20))
        @(negedge clk);
      stall_left = $urandom_range(2, 1);
    end
    wait_drained();
    expect_whole("64GFC short stalls", 0);

    // 64GFC with a random client: cuts keep the turns
    restart();
    ready_percent = 92;
    send(1'b0, 30, 2);
    wait_drained();
    ready_percent = 100;
    repeat (40)
      @(negedge clk);
    expect_whole("64GFC random ready", -1);

    // 128GFC, a codeword every 212 cycles, with word gaps and a 450-cycle stall
    restart();
    codeword_gap = 212 - WORDS_528;
    word_gap_percent = 5;
    send(1'b1, 16, 5);
    repeat (700)
      @(negedge clk);
    stall_left = 450;
    wait_drained();
    expect_whole("128GFC long stall", -1);
    if (cuts_seen < 2) begin
      $error("the 450-cycle stall cut only %0d codewords", cuts_seen);
      errors++;
    end
    word_gap_percent = 0;

    // 128GFC with a bursty client: ready runs of 1 to 60 cycles, stalls of 1 to 15
    restart();
    send(1'b1, 40, 5);
    while (word_queue.size() > 0) begin
      repeat ($urandom_range(60, 1))
        @(negedge clk);
      stall_left = $urandom_range(15, 1);
      @(negedge clk);
    end
    wait_drained();
    expect_whole("128GFC bursty client", -1);

    // A cut turn still owed while the client stalls again: the next codeword must wait behind it
    restart();
    codeword_gap = 212 - WORDS_528;
    send(1'b1, 3, 5);
    repeat (20)
      @(negedge clk);
    stall_left = 100;
    repeat (106)
      @(negedge clk);
    stall_left = 300;
    wait_drained();
    expect_whole("128GFC owed turn", 2);

    // 64GFC back to back with the latest status: cuts allowed, turns kept
    restart();
    codeword_gap = 0;
    status_latest = 1'b1;
    send(1'b0, 12, 4);
    wait_drained();
    expect_whole("64GFC back to back", -1);
    status_latest = 1'b0;

    // Turns owed past the counter raise a group reset request
    restart();
    codeword_gap = 15;
    checking = 1'b0;
    stall_left = 20 * 106;
    send(1'b0, 20, 1);
    wait_drained();
    if (grp_requests == 0) begin
      $error("no group reset request after 20 lost codewords");
      errors++;
    end
    $display("overflow: %0d group reset requests", grp_requests);

    // Traffic after the reset, and a transfer in its first cycle
    restart();
    send(1'b1, 6, 5);
    wait_drained();
    expect_whole("after reset", 0);

    // A one-cycle reset with a last block held and a client stall under way
    restart();
    codeword_gap = 15;
    send(1'b0, 3, 3);
    while (!(word_queue.size() == 2 * WORDS_544 - 3))
      @(negedge clk);
    stall_left = 6;
    restart(1);
    send(1'b0, 6, 3);
    wait_drained();
    expect_whole("one-cycle reset", 0);

    // T1: port 0 stalls through codeword 0, which is cut at its third 257-bit block, and
    // codeword 4 arrives while the stall lasts
    restart();
    fail_percent = 0;
    corrupt_percent = 0;
    codeword_gap = 212 - WORDS_528;
    take_budget = 0;
    make_codeword(1'b1, 1'b0, 0);
    make_codeword(1'b1, 1'b0, 4);
    make_codeword(1'b1, 1'b0, 8);
    while (word_queue.size() > WORDS_528)
      @(negedge clk);
    repeat (20)
      @(negedge clk);
    if (taken_data.size() != 0 || dropped_count != 2) begin
      $error("T1: %0d blocks taken and %0d codewords cut during the stall, expected 0 and 2",
             taken_data.size(), dropped_count);
      errors++;
    end
    take_budget = -1;
    wait_drained();
    check_turns("T1", '{0, 4, 8}, '{8, 0, 80});
    expect_whole("T1", 2);

    // T2: port 1 cuts codeword 1 at its third block, the client takes the buffered blocks and
    // stalls again, and codeword 5 starts while the error block of codeword 1 waits. With 7
    // taken the eighth block still sits in the port register and the turn is owed, so codeword
    // 5 must be lost whole. With 8 taken the error block has reached the port register.
    for (int taken = 7; taken <= 8; taken++) begin
      restart();
      take_budget = 0;
      make_codeword(1'b1, 1'b0, 1);
      make_codeword(1'b1, 1'b0, 5);
      make_codeword(1'b1, 1'b0, 9);
      while (dropped_count == 0)
        @(negedge clk);
      take_budget = taken;
      while (word_queue.size() > 2 * WORDS_528 - 6)
        @(negedge clk);
      repeat (2)
        @(negedge clk);
      if (taken_data.size() != taken || taken_last.sum() with (int'(item)) != 0) begin
        $error("T2: %0d blocks and %0d lasts taken when codeword 5 started, expected %0d and 0",
               taken_data.size(), taken_last.sum() with (int'(item)), taken);
        errors++;
      end
      take_budget = -1;
      wait_drained();
      check_turns($sformatf("T2 after %0d", taken), '{1, 5, 9}, '{8, (taken == 7) ? 0 : -1, 80});
      expect_whole($sformatf("T2 after %0d", taken), -1);
    end

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #400us;
    $error("watchdog");
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
