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

  // MARKER AFTER P0
  // Every codeword ahead of a marker codeword ends in P0, so five P0 symbols lead the 64GFC marker
  // and its four P0 prefix also appears 10 bits early. Only the six-symbol pattern is exact there.
  localparam int TAIL_PERIODS = 8;
  localparam int TAIL_RESET_MARKER = 4;   // rx reset half a codeword after this marker

  task automatic build_tail_stream(int phase);
    int period;
    int marker_start;
    period = int'(cfg_marker_period);
    stream.delete();
    for (int i = 0; i < (TAIL_PERIODS + 1) * period * cw_symbols; i++)
      stream.push_back(10'($urandom));
    for (int m = 0; m < TAIL_PERIODS; m++) begin
      marker_start = m * period * cw_symbols;
      place_marker(marker_start, 0);
      if (m > 0)
        stream[marker_start - 1] = MARKER_PREFIX[0];
    end
    start_bit = 80 * longint'($urandom_range(period * cw_symbols / 8 - 2, 1)) + longint'((80 - phase) % 80);
  endtask

  // PREFIX AHEAD OF MARKER
  // The codeword ahead of every marker codeword carries P0 P1 P2 P3 in its data, ending gap bits
  // before the marker. The symbol after the copy is kept off LANE_PAT[L][0] so that only the marker
  // has the whole six-symbol pattern.
  localparam int PREFIX_GAPS [4] = '{70, 50, 30, 90};

  task automatic build_prefix_stream(int phase, int gap);
    int period;
    int marker_start;
    int copy_start;
    int words;
    period = int'(cfg_marker_period);
    stream.delete();
    for (int i = 0; i < (TAIL_PERIODS + 1) * period * cw_symbols; i++)
      stream.push_back(10'($urandom));
    for (int m = 0; m < TAIL_PERIODS; m++) begin
      marker_start = m * period * cw_symbols;
      place_marker(marker_start, 0);
      if (m > 0) begin
        copy_start = marker_start - gap / 10 - 4;
        place_symbols(copy_start, lane_pattern(1'b1, int'(lane_id)), 4);
        if (stream[copy_start + 4] == MARKER_LANE_A[lane_id])
          stream[copy_start + 4] ^= 10'h001;
      end
    end

    // Marker 1 starts at bit phase of a PMA word. With odd M the 128GFC period is not a whole
    // number of words, so the start is counted back from marker 1, leaving the copy ahead of it
    // at least four words into the stream.
    words = $urandom_range((10 * period * cw_symbols - 160) / 80, 6);
    start_bit = 10 * longint'(period) * cw_symbols - longint'(phase) - 80 * longint'(words);
  endtask

  // Returns 1 when both locks came on the first two exact markers, after the start and after the reset.
  // A negative gap gives the P0 stream at 64GFC, any other the prefix copy stream at 128GFC.
  task automatic run_tail_case(int period, int phase, int gap, output bit on_time);
    string  name;
    longint bit_position;
    longint period_bits;
    bit     was_locked;
    int     cycles;
    int     reset_cycle;
    int     expected_marker;
    int     lock_marker;
    cfg_mode_128 = gap >= 0;
    cfg_marker_period = 8'(period);
    lane_id = 2'($urandom_range(3, 0));
    cw_symbols = cfg_mode_128 ? 6 * SLICE_WORDS : N_544;
    cw_words = cfg_mode_128 ? SLICE_WORDS : WORDS_544;
    if (gap < 0) begin
      name = $sformatf("M %0d offset %0d", period, phase);
      build_tail_stream(phase);
    end else begin
      name = $sformatf("M %0d gap %0d offset %0d", period, gap, phase);
      build_prefix_stream(phase, gap);
    end
    period_bits = 10 * longint'(period) * cw_symbols;
    on_time = 1'b1;

    rst = 1'b1;
    repeat (4) begin
      @(negedge rx_clk);
      pma_rx_data = {16'($urandom), $urandom, $urandom};
    end
    rst = 1'b0;

    streaming = 1'b0;
    was_locked = 1'b0;
    bit_position = start_bit;
    cycles = 0;
    expected_marker = 2;
    reset_cycle = int'(((TAIL_RESET_MARKER * period * cw_symbols + cw_symbols / 2) * 10 - start_bit) / 80);
    while (bit_position + 80 <= longint'(stream.size()) * 10 - 10 * cw_symbols) begin
      pma_rx_data = stream_word(bit_position);
      bit_position += 80;
      rst = cycles == reset_cycle;
      @(negedge rx_clk);
      if (rst) begin
        if (!was_locked) begin
          $error("%s: not locked when the rx reset came, after marker %0d", name, TAIL_RESET_MARKER);
          errors++;
          on_time = 1'b0;
        end
        if (dsk_valid != 2'b00 || dsk_locked || !dsk_rst || lock_loss) begin
          $error("%s: outputs active in reset", name);
          errors++;
        end
        streaming = 1'b0;
        expected_marker = TAIL_RESET_MARKER + 2;
        rst = 1'b0;
      end else begin
        if ($isunknown({dsk_valid, dsk_locked, lock_loss}) || dsk_valid == 2'b10 || dsk_locked != dsk_valid[0]) begin
          $error("%s: valid %b with lock %b", name, dsk_valid, dsk_locked);
          errors++;
        end
        if (lock_loss) begin
          $error("%s: lock lost on exact markers", name);
          errors++;
        end

        // The lock rises within a few words of its marker, far inside that marker's period.
        if (dsk_locked && !was_locked) begin
          streaming = 1'b0;
          lock_marker = int'(bit_position / period_bits);
          if (lock_marker != expected_marker) begin
            $error("%s: locked on marker %0d, expected marker %0d", name, lock_marker, expected_marker);
            errors++;
            on_time = 1'b0;
          end
          lock_codeword = lock_marker * period;
        end
        if (dsk_valid[0])
          check_word(dsk_data0);
        if (dsk_valid[1])
          check_word(dsk_data1);
      end
      was_locked = dsk_locked;
      cycles++;
    end

    if (!was_locked) begin
      $error("%s: not locked by marker %0d", name, TAIL_PERIODS - 1);
      errors++;
      on_time = 1'b0;
    end
  endtask

  task automatic sweep_tail(int period);
    int  late [$];
    bit  on_time;
    string offsets;
    for (int phase = 0; phase < 80; phase++) begin
      run_tail_case(period, phase, -1, on_time);
      if (!on_time)
        late.push_back(phase);
    end
    if (late.size() != 0) begin
      offsets = "";
      foreach (late[i])
        offsets = {offsets, $sformatf(" %0d", late[i])};
      $error("M %0d: lock late or missing at %0d of 80 offsets:%s", period, late.size(), offsets);
    end
    $display("marker after P0, M=%0d: %0d of 80 offsets locked on time", period, 80 - late.size());
  endtask

  // Offsets in ascending order, runs of three or more as ranges
  function automatic string offset_ranges(int offsets [$]);
    string text;
    int    first;
    int    last;
    text = "";
    for (int i = 0; i < offsets.size(); i = last + 1) begin
      first = i;
      last = i;
      while (last + 1 < offsets.size() && offsets[last + 1] == offsets[last] + 1)
        last++;
      if (last - first >= 2)
        text = {text, $sformatf(" %0d-%0d", offsets[first], offsets[last])};
      else
        for (int j = first; j <= last; j++)
          text = {text, $sformatf(" %0d", offsets[j])};
    end
    return text;
  endfunction

  task automatic sweep_prefix(int period, int gap);
    int late [$];
    bit on_time;
    for (int phase = 0; phase < 80; phase++) begin
      run_tail_case(period, phase, gap, on_time);
      if (!on_time)
        late.push_back(phase);
    end
    if (late.size() != 0)
      $error("M %0d, prefix copy %0d bits ahead of the marker: lock late or missing at %0d of 80 offsets:%s",
             period, gap, late.size(), offset_ranges(late));
    $display("prefix copy before marker, M=%0d gap=%0d: %0d of 80 offsets locked on time", period, gap,
             80 - late.size());
  endtask

  initial begin
    int p0_before_marker;
    int prefix_before_marker;
    errors = 0;
    p0_before_marker = 0;
    prefix_before_marker = 0;
    void'($value$plusargs("p0_before_marker=%d", p0_before_marker));
    void'($value$plusargs("prefix_before_marker=%d", prefix_before_marker));
    if (p0_before_marker != 0) begin
      sweep_tail(2);
      sweep_tail(1);
      sweep_tail(3);
      if (errors == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL: %0d errors", errors);
      $finish;
    end

    // A gap runs from the last bit of the copy to the first bit of the marker, so the copy lies in
    // the last 7 to 13 symbols of the lane slice. At gap 30 its P3 falls on a parity symbol on lanes
    // 2 and 3, which a suitable payload produces as well. M = 5 moves the marker by 40 bits a period.
    if (prefix_before_marker != 0) begin
      foreach (PREFIX_GAPS[g]) begin
        sweep_prefix(5, PREFIX_GAPS[g]);
        sweep_prefix(6, PREFIX_GAPS[g]);
      end
      if (errors == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL: %0d errors", errors);
      $finish;
    end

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
