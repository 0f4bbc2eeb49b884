`timescale 1ns / 1ps

module rs_decoder_tb;
  import pcs_pkg::*;

  parameter int SLICES = pcs_pkg::SOLVER_SLICES;

  localparam int RING = 16;
  localparam int MAX_WORDS = WORDS_544;
  localparam int MAX_SYMS = WORDS_544 * WORD_SYMS;
  localparam int LATENCY_LIMIT = (SLICES >= 23) ? 71 : 101;
  localparam int STATUS_WINDOW = 8;
  localparam int EARLY_BITS = 19 * 257;                   // message bits ahead of the last 257-bit block
  localparam int EARLY_WORDS = EARLY_BITS / WORD_W;
  localparam int EARLY_TAIL = EARLY_BITS % WORD_W;
  localparam int CHANGE_REPORTS = 5;

  // CLOCK AND DUT
  logic        core_clk = 1'b0;
  logic        rst = 1'b1;
  logic        cfg_mode_128 = 1'b0;
  logic        dec_in_valid = 1'b0;
  logic [63:0] dec_in_data = '0;
  logic        dly_wr_en;
  logic [7:0]  dly_wr_addr;
  logic [63:0] dly_wr_data;
  logic        dly_rd_en;
  logic [7:0]  dly_rd_addr;
  logic [63:0] dly_rd_data;
  logic        corr_valid;
  logic [63:0] corr_data;
  logic        corr_status_valid;
  logic        corr_status_fail;
  logic [4:0]  corr_status_count;

  always #0.4444 core_clk = !core_clk;

  rs_decoder #(
    .SOLVER_SLICES (SLICES)
  ) dut (
    .core_clk          (core_clk),
    .rst               (rst),
    .cfg_mode_128      (cfg_mode_128),
    .dec_in_valid      (dec_in_valid),
    .dec_in_data       (dec_in_data),
    .dly_wr_en         (dly_wr_en),
    .dly_wr_addr       (dly_wr_addr),
    .dly_wr_data       (dly_wr_data),
    .dly_rd_en         (dly_rd_en),
    .dly_rd_addr       (dly_rd_addr),
    .dly_rd_data       (dly_rd_data),
    .corr_valid        (corr_valid),
    .corr_data         (corr_data),
    .corr_status_valid (corr_status_valid),
    .corr_status_fail  (corr_status_fail),
    .corr_status_count (corr_status_count)
  );

  // DELAY BUFFER MODEL
  // A 256 x 64 memory with registered read data, held until the next read.
  logic [63:0] delay_memory [256];
  int          live_words;
  int          live_words_max;

  always @(posedge core_clk) begin
    if (dly_wr_en)
      delay_memory[dly_wr_addr] <= dly_wr_data;
    if (dly_rd_en)
      dly_rd_data <= delay_memory[dly_rd_addr];
  end

  always @(posedge core_clk) begin
    if (rst) begin
      live_words <= 0;
    end else begin
      if (dly_wr_en && dly_rd_en && dly_wr_addr == dly_rd_addr)
        fail_now("delay buffer written and read at one address");
      live_words <= live_words + int'(dly_wr_en) - int'(dly_rd_en);
      if (live_words > live_words_max)
        live_words_max <= live_words;
      if (live_words > 256)
        fail_now("delay buffer overrun");
    end
  end

  // CHECK COUNTERS
  int cycle = 0;
  int errors_seen = 0;
  int codewords_checked = 0;
  int corrected_ok = 0;
  int over_detected = 0;
  int over_miscorrected = 0;
  int latency_max = 0;
  int latency_min = 1000000;
  bit check_as_received = 1'b0;
  int uncorrectable_seen [2] = '{0, 0};       // by rate, 128GFC at index 1
  int uncorrectable_over [2] = '{0, 0};       // locator degree above t
  int uncorrectable_rootless [2] = '{0, 0};   // degree at most t, no root inside the codeword
  int uncorrectable_partial [2] = '{0, 0};    // degree at most t, some roots but fewer than the degree
  int uncorrectable_changed [2] = '{0, 0};
  int changed_total = 0;

  always @(posedge core_clk)
    cycle <= cycle + 1;

  function automatic void fail_now(input string text);
    $display("ERROR at cycle %0d: %s", cycle, text);
    errors_seen++;
  endfunction

  // GF(2^10) REFERENCE
  int gf_exp [2046];
  int gf_log [1024];
  int generator_15 [31];
  int generator_7 [15];

  function automatic int gf_mul(input int a, input int b);
    if (a == 0 || b == 0)
      return 0;
    return gf_exp[gf_log[a] + gf_log[b]];
  endfunction

  function automatic int gf_pow(input int exponent);
    return gf_exp[((exponent % 1023) + 1023) % 1023];
  endfunction

  function automatic int gf_inv(input int a);
    return gf_exp[1023 - gf_log[a]];
  endfunction

  task automatic build_tables();
    int value;
    value = 1;
    for (int i = 0; i < 1023; i++) begin
      gf_exp[i] = value;
      gf_exp[i+1023] = value;
      gf_log[value] = i;
      value = value << 1;
      if (value >= 1024)
        value = value ^ 'h409;
    end
  endtask

  // Coefficients low degree first, monic.
  task automatic build_generator(input int t, output int coeff [31]);
    int next [31];
    for (int j = 0; j < 31; j++)
      coeff[j] = 0;
    coeff[0] = 1;
    for (int i = 0; i < 2 * t; i++) begin
      for (int j = 0; j < 31; j++)
        next[j] = gf_mul(coeff[j], gf_pow(i));
      for (int j = 1; j < 31; j++)
        next[j] = next[j] ^ coeff[j-1];
      coeff = next;
    end
  endtask

  // SCOREBOARD
  int          cw_symbols [RING][MAX_SYMS];   // transmitted codeword
  int          cw_received [RING][MAX_SYMS];  // after error injection
  logic [3:0]  cw_flags [RING][MAX_WORDS];
  int          cw_errors [RING];
  int          cw_t [RING];
  int          cw_n [RING];
  int          cw_words [RING];
  int          cw_last_cycle [RING];
  int          cw_locator_length [RING];      // L of the reference Berlekamp-Massey run
  int          cw_locator_degree [RING];
  int          cw_locator_roots [RING];       // roots at positions 0 to n-1
  int          cw_early_changed [RING];       // output words changed ahead of the last 257-bit block
  int          cw_first_changed [RING];
  logic [63:0] cw_changed_got [RING];
  int          next_codeword = 0;

  // ENCODER
  task automatic make_codeword(input int slot, input bit mode_128, input int error_count, input bit burst);
    int t;
    int n;
    int parity [30];
    int feedback;
    int position;
    int value;
    int start;
    bit taken [MAX_SYMS];
    bit marker;

    t = mode_128 ? T_528 : T_544;
    n = mode_128 ? N_528 : N_544;
    cw_t[slot] = t;
    cw_n[slot] = n;
    cw_words[slot] = mode_128 ? WORDS_528 : WORDS_544;
    cw_errors[slot] = error_count;

    for (int j = 0; j < 30; j++)
      parity[j] = 0;
    for (int j = 0; j < n - 2 * t; j++) begin
      value = $urandom_range(1023, 0);
      cw_symbols[slot][j] = value;
      feedback = value ^ parity[0];
      for (int p = 0; p < 2 * t - 1; p++)
        parity[p] = parity[p+1];
      parity[2*t-1] = 0;
      for (int p = 0; p < 2 * t; p++)
        parity[p] = parity[p] ^ gf_mul(feedback, mode_128 ? generator_7[2*t-1-p] : generator_15[2*t-1-p]);
    end
    for (int p = 0; p < 2 * t; p++)
      cw_symbols[slot][n-2*t+p] = parity[p];

    // symbols 4 and 5 of the short word are not part of the code and carry noise
    for (int j = n; j < MAX_SYMS; j++)
      cw_symbols[slot][j] = $urandom_range(1023, 0);

    for (int j = 0; j < MAX_SYMS; j++) begin
      cw_received[slot][j] = cw_symbols[slot][j];
      taken[j] = 1'b0;
    end

    start = $urandom_range(n - error_count, 0);
    for (int e = 0; e < error_count; e++) begin
      if (burst) begin
        position = start + e;
      end else begin
        do
          position = $urandom_range(n - 1, 0);
        while (taken[position]);
      end
      taken[position] = 1'b1;
      cw_received[slot][position] = cw_received[slot][position] ^ $urandom_range(1023, 1);
    end

    marker = ($urandom_range(7, 0) == 0);
    for (int w = 0; w < cw_words[slot]; w++) begin
      cw_flags[slot][w] = {w == 0, w == cw_words[slot] - 1, marker, !mode_128 && w == WORDS_544 - 1};
    end
  endtask

  // REFERENCE LOCATOR
  // Plain Berlekamp-Massey on the received symbols, then a search over the n positions of the codeword.
  task automatic find_locator(input int slot);
    int t;
    int n;
    int syndromes [30];
    int locator [31];
    int previous [31];
    int next [31];
    int length;
    int shift;
    int previous_discrepancy;
    int discrepancy;
    int scale;
    int value;

    t = cw_t[slot];
    n = cw_n[slot];
    for (int i = 0; i < 2 * t; i++) begin
      syndromes[i] = 0;
      for (int j = 0; j < n; j++)
        syndromes[i] = gf_mul(syndromes[i], gf_pow(i)) ^ cw_received[slot][j];
    end

    for (int i = 0; i < 31; i++) begin
      locator[i] = int'(i == 0);
      previous[i] = int'(i == 0);
    end
    length = 0;
    shift = 1;
    previous_discrepancy = 1;
    for (int r = 0; r < 2 * t; r++) begin
      discrepancy = syndromes[r];
      for (int i = 1; i <= length && i <= r; i++)
        discrepancy = discrepancy ^ gf_mul(locator[i], syndromes[r-i]);
      if (discrepancy == 0) begin
        shift++;
      end else begin
        scale = gf_mul(discrepancy, gf_inv(previous_discrepancy));
        next = locator;
        for (int i = shift; i < 31; i++)
          next[i] = next[i] ^ gf_mul(scale, previous[i-shift]);
        if (2 * length <= r) begin
          previous = locator;
          length = r + 1 - length;
          previous_discrepancy = discrepancy;
          shift = 1;
        end else begin
          shift++;
        end
        locator = next;
      end
    end

    cw_locator_length[slot] = length;
    cw_locator_degree[slot] = 0;
    for (int i = 1; i < 31; i++)
      if (locator[i] != 0)
        cw_locator_degree[slot] = i;

    // position j is a root when Lambda(alpha^-(n-1-j)) = 0
    cw_locator_roots[slot] = 0;
    for (int j = 0; j < n; j++) begin
      value = 0;
      for (int i = 0; i <= cw_locator_degree[slot]; i++)
        value = value ^ gf_mul(locator[i], gf_pow(-i * (n - 1 - j)));
      if (value == 0)
        cw_locator_roots[slot]++;
    end
  endtask

  function automatic bit degree_over_t(input int slot);
    return cw_locator_length[slot] > cw_t[slot] || cw_locator_degree[slot] != cw_locator_length[slot];
  endfunction

  function automatic bit reference_uncorrectable(input int slot);
    return degree_over_t(slot) || cw_locator_roots[slot] != cw_locator_degree[slot];
  endfunction

  function automatic logic [63:0] word_of(input int slot, input int w, input bit received);
    logic [63:0] word;
    word[63:60] = cw_flags[slot][w];
    for (int k = 0; k < WORD_SYMS; k++)
      word[SYM_W*k +: SYM_W] = received ? 10'(cw_received[slot][WORD_SYMS*w+k]) : 10'(cw_symbols[slot][WORD_SYMS*w+k]);
    return word;
  endfunction

  // DRIVER
  // The words of a codeword are spread over `span` cycles with the gaps at random places. Driver
  // tasks start and end just after a clock edge, so a word can follow the release of reset at once.
  task automatic send_codeword(input bit mode_128, input int error_count, input bit burst, input int span,
                              input int stop_after = 1000);
    int slot;
    int words;
    int sent;
    bit busy_cycle [256];
    int pick;
    bit swap;

    slot = next_codeword % RING;
    make_codeword(slot, mode_128, error_count, burst);
    if (check_as_received)
      find_locator(slot);
    words = cw_words[slot];
    for (int c = 0; c < span; c++)
      busy_cycle[c] = (c < words);
    for (int c = span - 1; c > 0; c--) begin
      pick = $urandom_range(c, 0);
      swap = busy_cycle[c];
      busy_cycle[c] = busy_cycle[pick];
      busy_cycle[pick] = swap;
    end
    next_codeword++;

    sent = 0;
    for (int c = 0; c < span && c < stop_after; c++) begin
      if (busy_cycle[c]) begin
        dec_in_valid <= 1'b1;
        dec_in_data <= word_of(slot, sent, 1'b1);
        sent++;
      end else begin
        dec_in_valid <= 1'b0;
        dec_in_data <= {$urandom, $urandom};
      end
      @(posedge core_clk);
    end
  endtask

  task automatic send_random(input bit mode_128, input int span, input int percent);
    int t;
    int count;
    bit burst;
    t = mode_128 ? T_528 : T_544;
    burst = ($urandom_range(3, 0) == 0);
    if ($urandom_range(99, 0) < percent)
      count = $urandom_range(t + 5, t + 1);
    else
      count = $urandom_range(t, 0);
    send_codeword(mode_128, count, burst, span);
  endtask

  task automatic idle(input int cycles);
    for (int c = 0; c < cycles; c++) begin
      dec_in_valid <= 1'b0;
      @(posedge core_clk);
    end
  endtask

  // MONITOR
  int in_codeword = 0;
  int out_codeword = 0;
  int out_word = 0;
  int status_pending = -1;
  int status_deadline = 0;
  int out_symbols [MAX_SYMS];

  function automatic bit is_codeword(input int slot);
    int syndrome;
    for (int i = 0; i < 2 * cw_t[slot]; i++) begin
      syndrome = 0;
      for (int j = 0; j < cw_n[slot]; j++)
        syndrome = gf_mul(syndrome, gf_pow(i)) ^ out_symbols[j];
      if (syndrome != 0)
        return 1'b0;
    end
    return 1'b1;
  endfunction

  // Kamnik-PCS ports and registers, Uncorrectable codewords: every block ahead of the last 257-bit block leaves as
  // received, which is every bit of the message before bit 19 x 257.
  task automatic check_uncorrectable(input int slot);
    int rate;
    rate = int'(cw_t[slot] == T_528);
    uncorrectable_seen[rate]++;
    if (!reference_uncorrectable(slot))
      fail_now($sformatf("codeword %0d with %0d errors marked uncorrectable, but its locator (degree %0d) has all its roots",
                         out_codeword, cw_errors[slot], cw_locator_degree[slot]));
    if (degree_over_t(slot))
      uncorrectable_over[rate]++;
    else if (cw_locator_roots[slot] == 0)
      uncorrectable_rootless[rate]++;
    else
      uncorrectable_partial[rate]++;
    if (cw_early_changed[slot] > 0) begin
      uncorrectable_changed[rate]++;
      changed_total++;
      if (changed_total <= CHANGE_REPORTS)
        fail_now({$sformatf("uncorrectable codeword %0d (%0d errors, locator degree %0d with %0d roots): ",
                            out_codeword, cw_errors[slot], cw_locator_degree[slot], cw_locator_roots[slot]),
                  $sformatf("%0d words changed ahead of the last 257-bit block, first word %0d out %016h received %016h",
                            cw_early_changed[slot], cw_first_changed[slot], cw_changed_got[slot],
                            word_of(slot, cw_first_changed[slot], 1'b1))});
    end
  endtask

  task automatic check_status(input int slot);
    int changed;
    if (cw_errors[slot] <= cw_t[slot]) begin
      if (corr_status_fail || int'(corr_status_count) != cw_errors[slot])
        fail_now($sformatf("codeword %0d with %0d errors: status fail %0b count %0d",
                           out_codeword, cw_errors[slot], corr_status_fail, corr_status_count));
      else
        corrected_ok++;
    end else if (corr_status_fail) begin
      over_detected++;
      if (check_as_received)
        check_uncorrectable(slot);
    end else begin
      // A codeword accepted beyond t must be another codeword within t symbols of the received one.
      changed = 0;
      for (int j = 0; j < cw_n[slot]; j++)
        changed += int'(out_symbols[j] != cw_received[slot][j]);
      if (!is_codeword(slot) || changed != int'(corr_status_count) || changed > cw_t[slot])
        fail_now($sformatf("codeword %0d with %0d errors accepted wrongly (count %0d, changed %0d)",
                           out_codeword, cw_errors[slot], corr_status_count, changed));
      else
        over_miscorrected++;
    end
    codewords_checked++;
  endtask

  always @(posedge core_clk) begin
    if (!rst && dec_in_valid && dec_in_data[FLAG_LAST]) begin
      cw_last_cycle[in_codeword % RING] = cycle;
      in_codeword++;
    end
  end

  always @(posedge core_clk) begin
    int slot;
    int latency;
    if (!rst) begin
      slot = out_codeword % RING;
      if ($isunknown({corr_valid, corr_status_valid, corr_status_fail, corr_status_count, dly_wr_en, dly_wr_addr, dly_rd_en, dly_rd_addr}))
        fail_now("control output unknown");
      if (corr_valid) begin
        if (out_codeword >= next_codeword) begin
          fail_now("output word with no codeword sent");
        end else begin
          if (out_word == 0) begin
            latency = cycle - cw_last_cycle[slot];
            if (latency > latency_max)
              latency_max = latency;
            if (latency < latency_min)
              latency_min = latency;
            if (latency > LATENCY_LIMIT)
              fail_now($sformatf("latency %0d", latency));
          end
          if (corr_data[63:60] != cw_flags[slot][out_word])
            fail_now($sformatf("codeword %0d word %0d flags", out_codeword, out_word));

          // words ahead of the last 257-bit block against the received ones
          if (out_word == 0)
            cw_early_changed[slot] = 0;
          if (out_word <= EARLY_WORDS) begin
            logic [63:0] early_mask;
            early_mask = (out_word < EARLY_WORDS) ? (64'd1 << WORD_W) - 64'd1 : (64'd1 << EARLY_TAIL) - 64'd1;
            if (((corr_data ^ word_of(slot, out_word, 1'b1)) & early_mask) != '0) begin
              if (cw_early_changed[slot] == 0) begin
                cw_first_changed[slot] = out_word;
                cw_changed_got[slot] = corr_data;
              end
              cw_early_changed[slot]++;
            end
          end

          for (int k = 0; k < WORD_SYMS; k++) begin
            out_symbols[WORD_SYMS*out_word+k] = int'(corr_data[SYM_W*k +: SYM_W]);
            if (WORD_SYMS * out_word + k >= cw_n[slot]) begin
              if (out_symbols[WORD_SYMS*out_word+k] != cw_received[slot][WORD_SYMS*out_word+k])
                fail_now($sformatf("codeword %0d padding symbol changed", out_codeword));
            end else if (cw_errors[slot] <= cw_t[slot]) begin
              if (out_symbols[WORD_SYMS*out_word+k] != cw_symbols[slot][WORD_SYMS*out_word+k])
                fail_now($sformatf("codeword %0d word %0d symbol %0d: got %03h want %03h", out_codeword,
                                   out_word, k, out_symbols[WORD_SYMS*out_word+k],
                                   cw_symbols[slot][WORD_SYMS*out_word+k]));
            end
          end
          if (out_word == cw_words[slot] - 1) begin
            if (status_pending >= 0)
              fail_now("status of the previous codeword missing");
            status_pending = out_codeword;
            status_deadline = cycle + STATUS_WINDOW;
            out_word = 0;
            out_codeword++;
          end else begin
            out_word++;
          end
        end
      end
      if (corr_status_valid) begin
        if (status_pending < 0) begin
          fail_now("status with no codeword complete");
        end else begin
          check_status(status_pending % RING);
          status_pending = -1;
        end
      end
      if (status_pending >= 0 && cycle > status_deadline) begin
        fail_now("status late");
        status_pending = -1;
      end
    end
  end

  // SEQUENCE
  int seed = 1;
  int over_percent = 30;
  string case_name = "latency";

  task automatic reset_decoder(input bit mode_128);
    rst <= 1'b1;
    dec_in_valid <= 1'b0;
    repeat (3)
      @(posedge core_clk);
    cfg_mode_128 <= mode_128;
    in_codeword = next_codeword;
    out_codeword = next_codeword;
    out_word = 0;
    status_pending = -1;
    rst <= 1'b0;
  endtask

  task automatic drain();
    int waited;
    waited = 0;
    while ((out_codeword < next_codeword || status_pending >= 0) && waited < 2000) begin
      idle(1);
      waited++;
    end
    if (waited >= 2000)
      fail_now("output stopped");
  endtask

  task automatic run_latency();
    // 64GFC, one codeword every 106 cycles
    reset_decoder(1'b0);
    send_codeword(1'b0, 0, 1'b0, WORDS_544);
    send_codeword(1'b0, T_544, 1'b0, WORDS_544);
    send_codeword(1'b0, T_544, 1'b1, 106);
    for (int i = 0; i < 50; i++)
      send_random(1'b0, 106, over_percent);

    // reset in mid-codeword, then 128GFC from the first cycle after it
    send_codeword(1'b0, 3, 1'b0, 106);
    send_codeword(1'b0, 3, 1'b0, 106, 40);
    reset_decoder(1'b1);
    send_codeword(1'b1, T_528, 1'b0, WORDS_528);

    // 128GFC, every 88 cycles without gaps, then every 212 with gaps
    for (int i = 0; i < 30; i++)
      send_random(1'b1, WORDS_528, over_percent);
    for (int i = 0; i < 8; i++)
      send_random(1'b1, 212, over_percent);
    drain();

    // back to 64GFC, reset while the decoder is idle
    reset_decoder(1'b0);
    for (int i = 0; i < 10; i++)
      send_random(1'b0, 106, over_percent);
    drain();
  endtask

  // Every other codeword has t + 1 to t + 4 errors at random places, the rest up to t.
  task automatic run_uncorrectable_as_received();
    check_as_received = 1'b1;

    reset_decoder(1'b0);
    for (int i = 0; i < 160; i++)
      send_codeword(1'b0, (i % 2 == 1) ? $urandom_range(T_544 + 4, T_544 + 1) : $urandom_range(T_544, 0), 1'b0, 106);
    drain();

    reset_decoder(1'b1);
    for (int i = 0; i < 120; i++)
      send_codeword(1'b1, (i % 2 == 1) ? $urandom_range(T_528 + 4, T_528 + 1) : $urandom_range(T_528, 0), 1'b0,
                    WORDS_528);
    drain();

    for (int rate = 0; rate < 2; rate++) begin
      $display("%s uncorrectable codewords %0d: locator degree above t %0d, no root %0d, fewer roots than its degree %0d",
               (rate == 1) ? "128GFC" : "64GFC", uncorrectable_seen[rate], uncorrectable_over[rate],
               uncorrectable_rootless[rate], uncorrectable_partial[rate]);
      $display("%s uncorrectable codewords with words changed ahead of the last 257-bit block %0d",
               (rate == 1) ? "128GFC" : "64GFC", uncorrectable_changed[rate]);
      if (uncorrectable_seen[rate] < 40 || uncorrectable_partial[rate] == 0)
        fail_now($sformatf("too few uncorrectable codewords to judge at %s (%0d, %0d with some roots)",
                           (rate == 1) ? "128GFC" : "64GFC", uncorrectable_seen[rate], uncorrectable_partial[rate]));
    end
    if (changed_total > 0)
      fail_now($sformatf("%0d of %0d uncorrectable codewords left with corrections ahead of their last 257-bit block",
                         changed_total, uncorrectable_seen[0] + uncorrectable_seen[1]));
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("over=%d", over_percent));
    void'($value$plusargs("case=%s", case_name));
    void'($urandom(seed));
    build_tables();
    build_generator(T_544, generator_15);
    begin
      int coeff [31];
      build_generator(T_528, coeff);
      for (int j = 0; j < 15; j++)
        generator_7[j] = coeff[j];
    end

    if (case_name == "latency")
      run_latency();
    else if (case_name == "uncorrectable_as_received")
      run_uncorrectable_as_received();
    else
      fail_now({"unknown case ", case_name});

    $display("codewords checked %0d: corrected %0d, beyond t detected %0d, beyond t decoded to another codeword %0d",
             codewords_checked, corrected_ok, over_detected, over_miscorrected);
    $display("delay buffer words live at most %0d of 256", live_words_max);
    $display("latency from last word in to first word out: %0d to %0d cycles (limit %0d, %0d slices)",
             latency_min, latency_max, LATENCY_LIMIT, SLICES);
    $display("FIGURE decoder_latency_cycles %0d", latency_max);
    if (errors_seen == 0 && codewords_checked > 90) begin
      $display("BENCH PASS");
    end else begin
      $error("%0d errors", errors_seen);
      $display("BENCH FAIL");
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #40000;
    $error("watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
