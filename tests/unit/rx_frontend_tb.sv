`timescale 1ns/1ps
// Receive front end testbench: lock, marker tolerance, lock loss and relock at both rates.
module rx_frontend_tb;

  import pcs_pkg::*;

  localparam int PERIODS = 21;

  // Marker symbol errors per marker of a case: two exact markers lock, up to two errors keep lock,
  // three bad markers in a row (12 to 14) lose it. Marker 16 is good but not exact, so it fails
  // to confirm marker 15, and markers 17 and 18 lock again.
  localparam int MARKER_ERRORS [PERIODS] = '{0, 0, 0, 0, 1, 2, 3, 4, 2, 3, 6, 1, 3, 3, 5, 0, 2, 0, 0, 1, 0};
  localparam int LOSS_MARKER = 14;
  localparam int RELOCK_MARKER = 18;

  // How a case starts
  localparam int START_CLEAN = 0;        // markers 1 and 2 lock
  localparam int START_FALSE_MARKER = 1; // exact pattern inside codeword 0, markers 2 and 3 lock
  localparam int START_BAD_LANE = 2;     // marker 1 differs in its last symbol, markers 2 and 3 lock
  localparam int START_RESET = 3;        // as START_CLEAN, with a one-cycle reset inside codeword 6 M

  // CLOCK AND DUT
  logic               rx_clk = 1'b0;
  logic               rst = 1'b1;
  logic [79:0]        pma_rx_data = '0;
  logic               cfg_mode_128 = 1'b0;
  logic [7:0]         cfg_marker_period = 8'd1;
  logic [1:0]         lane_id = '0;
  logic [1:0]         dsk_valid;
  logic [FWORD_W-1:0] dsk_data0;
  logic [FWORD_W-1:0] dsk_data1;
  logic               dsk_locked;
  logic               dsk_rst;
  logic               lock_loss;

  always #0.692 rx_clk = !rx_clk;

  rx_frontend dut (
    .rx_clk            (rx_clk),
    .rst               (rst),
    .pma_rx_data       (pma_rx_data),
    .cfg_mode_128      (cfg_mode_128),
    .cfg_marker_period (cfg_marker_period),
    .lane_id           (lane_id),
    .dsk_valid         (dsk_valid),
    .dsk_data0         (dsk_data0),
    .dsk_data1         (dsk_data1),
    .dsk_locked        (dsk_locked),
    .dsk_rst           (dsk_rst),
    .lock_loss         (lock_loss)
  );

  // LANE STREAM
  logic [9:0] stream [$];
  int         cw_symbols;
  int         cw_words;
  longint     start_bit;
  int         errors;

  function automatic logic [59:0] lane_pattern(bit mode_128, int lane);
    logic [59:0] pattern;
    if (mode_128)
      pattern = {MARKER_LANE_B[lane % 4], MARKER_LANE_A[lane % 4],
                 MARKER_PREFIX[3], MARKER_PREFIX[2], MARKER_PREFIX[1], MARKER_PREFIX[0]};
    else
      pattern = {MARKER_PREFIX[1], MARKER_PREFIX[1], MARKER_PREFIX[0],
                 MARKER_PREFIX[0], MARKER_PREFIX[0], MARKER_PREFIX[0]};
    return pattern;
  endfunction

  task automatic place_symbols(int position, logic [59:0] symbols, int count);
    for (int s = 0; s < count; s++)
      stream[position + s] = symbols[10 * s +: 10];
  endtask

  // Six marker symbols with the given number of them corrupted.
  task automatic place_marker(int position, int bad_symbols);
    logic [59:0] pattern;
    int          picked [$];
    int          s;
    pattern = lane_pattern(cfg_mode_128, int'(lane_id));
    while (picked.size() < bad_symbols) begin
      s = $urandom_range(5, 0);
      if (!(s inside {picked}))
        picked.push_back(s);
    end
    foreach (picked[i])
      pattern[10 * picked[i] +: 10] ^= 10'($urandom_range(1023, 1));
    place_symbols(position, pattern, 6);
  endtask

  task automatic build_stream(int start, int phase);
    logic [59:0] pattern;
    int          period;
    int          position;
    period = int'(cfg_marker_period);
    stream.delete();
    for (int i = 0; i < (PERIODS + 1) * period * cw_symbols; i++)
      stream.push_back(10'($urandom));
    for (int m = 0; m < PERIODS; m++)
      place_marker(m * period * cw_symbols, MARKER_ERRORS[m]);

    // A prefix with the wrong last two symbols, where the lane hunts after the loss.
    pattern = lane_pattern(cfg_mode_128, int'(lane_id));
    pattern[59:40] ^= 20'h00401;
    place_symbols(LOSS_MARKER * period * cw_symbols + cw_symbols / 2, pattern, 6);

    // An exact pattern in the middle of codeword 0: the lane must reject it one period on.
    if (start == START_BAD_LANE)
      stream[period * cw_symbols + 5] ^= 10'h200;

    if (start == START_FALSE_MARKER) begin
      position = cw_symbols / 2;
      place_symbols(position, lane_pattern(cfg_mode_128, int'(lane_id)), 6);
      start_bit = longint'($urandom_range(10 * position - 1, 1));
    end else if (phase >= 0) begin
      // Marker 1 then starts at bit phase of a PMA word.
      start_bit = 80 * longint'($urandom_range(period * cw_symbols / 8 - 2, 1)) + longint'((80 - phase) % 80);
    end else begin
      start_bit = longint'($urandom_range(10 * period * cw_symbols - 1, 1));
    end
  endtask

  function automatic logic [79:0] stream_word(longint first_bit);
    logic [79:0] word;
    logic [9:0]  symbol;
    int          position;
    int          offset;
    position = int'(first_bit / 10);
    offset = int'(first_bit % 10);
    symbol = stream[position];
    for (int i = 0; i < 80; i++) begin
      word[i] = symbol[offset];
      offset++;
      if (offset == 10) begin
        offset = 0;
        position++;
        symbol = stream[position];
      end
    end
    return word;
  endfunction

  function automatic logic [FWORD_W-1:0] expected_word(int codeword, int index);
    logic [FWORD_W-1:0] word;
    bit                 short_word;
    short_word = !cfg_mode_128 && index == WORDS_544 - 1;
    word = '0;
    for (int s = 0; s < (short_word ? 4 : 6); s++)
      word[10 * s +: 10] = stream[codeword * cw_symbols + 6 * index + s];
    word[FLAG_FIRST] = index == 0;
    word[FLAG_LAST] = index == cw_words - 1;
    word[FLAG_MARKER] = codeword % int'(cfg_marker_period) == 0;
    word[FLAG_SHORT] = short_word;
    return word;
  endfunction

  // CHECKER
  int  next_codeword;
  int  next_index;
  bit  streaming;
  int  lock_codeword;
  int  losses;
  int  locks;
  int  words_seen;
  int  first_lock_codeword;

  task automatic check_word(logic [FWORD_W-1:0] word);
    logic [FWORD_W-1:0] expected;
    if (!streaming) begin
      streaming = 1'b1;
      next_codeword = lock_codeword;
      next_index = 0;
    end
    expected = expected_word(next_codeword, next_index);
    if (word !== expected) begin
      $error("codeword %0d word %0d: got %h, expected %h", next_codeword, next_index, word, expected);
      errors++;
    end
    words_seen++;
    next_index++;
    if (next_index == cw_words) begin
      next_index = 0;
      next_codeword++;
    end
  endtask

  task automatic check_cycle(bit was_locked);
    if ($isunknown({dsk_valid, dsk_locked, dsk_rst, lock_loss})) begin
      $error("unknown control output");
      errors++;
    end
    if (dsk_valid == 2'b10) begin
      $error("word 1 valid without word 0");
      errors++;
    end
    if (dsk_locked != dsk_valid[0]) begin
      $error("lock %0b with word valid %0b", dsk_locked, dsk_valid[0]);
      errors++;
    end
    if (dsk_locked && !was_locked) begin
      locks++;
      streaming = 1'b0;
      lock_codeword = (locks == 1) ? first_lock_codeword : RELOCK_MARKER * cfg_marker_period;
    end
    if (lock_loss) begin
      losses++;
      if (!was_locked || dsk_locked) begin
        $error("lock-loss pulse without a fall of lock");
        errors++;
      end
      if (next_index != 0 || next_codeword != LOSS_MARKER * cfg_marker_period) begin
        $error("stream cut at codeword %0d word %0d, expected before codeword %0d",
               next_codeword, next_index, LOSS_MARKER * cfg_marker_period);
        errors++;
      end
    end else if (was_locked && !dsk_locked) begin
      $error("lock fell without a lock-loss pulse");
      errors++;
    end
    if (dsk_valid[0])
      check_word(dsk_data0);
    if (dsk_valid[1])
      check_word(dsk_data1);
  endtask

  // One case: reset, lock, tolerate, lose, relock.
  task automatic run_case(bit mode_128, int period, int lane, int start, int phase);
    longint bit_position;
    bit     was_locked;
    int     cycles;
    int     reset_cycle;
    cfg_mode_128 = mode_128;
    cfg_marker_period = 8'(period);
    lane_id = 2'(lane);
    cw_symbols = mode_128 ? 6 * SLICE_WORDS : N_544;
    cw_words = mode_128 ? SLICE_WORDS : WORDS_544;
    build_stream(start, phase);
    first_lock_codeword = (start == START_CLEAN || start == START_RESET ? 2 : 3) * period;

    rst = 1'b1;
    repeat (4) begin
      @(negedge rx_clk);
      pma_rx_data = {16'($urandom), $urandom, $urandom};
    end
    if (!dsk_rst || dsk_valid != 2'b00 || dsk_locked) begin
      $error("outputs active in reset");
      errors++;
    end
    rst = 1'b0;

    streaming = 1'b0;
    lock_codeword = -1;
    locks = 0;
    losses = 0;
    words_seen = 0;
    was_locked = 1'b0;
    bit_position = start_bit;
    cycles = 0;
    reset_cycle = int'(((6 * period * cw_symbols + cw_symbols / 2) * 10 - start_bit) / 80);
    while (bit_position + 80 <= longint'(stream.size()) * 10 - 10 * cw_symbols) begin
      pma_rx_data = stream_word(bit_position);
      bit_position += 80;
      rst = start == START_RESET && cycles == reset_cycle;
      @(negedge rx_clk);
      if (rst) begin
        // The reset cuts the stream in mid-codeword; markers 17 and 18 lock again.
        if (!was_locked || dsk_valid != 2'b00 || dsk_locked || !dsk_rst || lock_loss) begin
          $error("reset in mid-traffic: locked before %0b, valid %b, locked %0b, dsk_rst %0b", was_locked,
                 dsk_valid, dsk_locked, dsk_rst);
          errors++;
        end
        streaming = 1'b0;
        rst = 1'b0;
      end else begin
        check_cycle(was_locked);
      end
      was_locked = dsk_locked;
      cycles++;
    end

    if (locks != 2 || losses != (start == START_RESET ? 0 : 1)) begin
      $error("mode %0d M %0d lane %0d start %0d: %0d locks and %0d losses", mode_128, period, lane, start,
             locks, losses);
      errors++;
    end
    if (phase < 0)
      $display("case mode_128=%0d M=%0d lane=%0d start=%0d start_bit=%0d: %0d cycles, %0d words",
               mode_128, period, lane, start, start_bit, cycles, words_seen);
  endtask

  initial begin
    errors = 0;
    for (int start = START_CLEAN; start <= START_RESET; start++) begin
      run_case(1'b0, 1, $urandom_range(7, 0), start, -1);
      run_case(1'b0, 2, $urandom_range(7, 0), start, -1);
      run_case(1'b0, 3, $urandom_range(7, 0), start, -1);
      run_case(1'b1, 5, $urandom_range(7, 0), start, -1);
      run_case(1'b1, 6, $urandom_range(7, 0), start, -1);
      run_case(1'b1, 7, $urandom_range(7, 0), start, -1);
    end

    // PHASE SWEEP
    for (int phase = 0; phase < 80; phase++)
      run_case(phase[0], phase[0] ? 5 : 1, $urandom_range(7, 0), START_CLEAN, phase);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #20ms;
    $error("watchdog");
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
