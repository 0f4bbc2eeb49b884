`timescale 1ps / 1ps

module tx_fifo_tb;

  localparam int CORE_HALF = 444;

  // CLOCKS AND DUT
  logic        core_clk = 1'b0;
  logic        tx_clk = 1'b0;
  logic        core_rst = 1'b1;
  logic        tx_rst = 1'b1;
  int          tx_half = 692;
  bit          tx_running = 1'b1;
  logic        cfg_mode_128 = 1'b0;

  always #(CORE_HALF) core_clk = !core_clk;
  always #(tx_half) tx_clk = tx_running ? !tx_clk : tx_clk;

  logic        txd_wr_en;
  logic [4:0]  txd_wr_addr;
  logic [59:0] txd_wr_data;
  logic [5:0]  txd_wr_ptr;
  logic [5:0]  txd_rd_ptr;
  logic        core_hold;
  logic [79:0] pma_tx_data;

  tx_fifo dut (
    .core_clk    (core_clk),
    .core_rst    (core_rst),
    .cfg_mode_128 (cfg_mode_128),
    .txd_wr_en   (txd_wr_en),
    .txd_wr_addr (txd_wr_addr),
    .txd_wr_data (txd_wr_data),
    .txd_wr_ptr  (txd_wr_ptr),
    .txd_rd_ptr  (txd_rd_ptr),
    .core_hold   (core_hold),
    .tx_clk      (tx_clk),
    .tx_rst      (tx_rst),
    .pma_tx_data (pma_tx_data),
    .test_mode   (1'b0)
  );

  // FAILURES
  int errors = 0;

  task automatic fail(input string text);
    errors++;
    $error("%0t: %s", $time, text);
    if (errors > 10) begin
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  // WRITER
  // Pattern 0 writes words in order with random gaps. Pattern 1 deals 22-word lane slices of
  // 128GFC codewords, a new one every 45 cycles at most, one word every four cycles, so two or
  // three slices are written at once at bases 22 words apart and the contiguous pointer jumps
  // when the oldest slice completes. Every word waits for room behind txd_rd_ptr, which is what
  // holds the average rate to the drain rate.
  int          pattern;
  int          gap_percent;
  int          hold_at;              // the writer pauses after this many words
  int          hold_cycles;
  logic [59:0] stream [int];          // words by absolute index since the writer restarted
  bit          done [int];
  int          contiguous;
  int          slice_next;           // next slice to start
  int          slice_word [3];        // words written of the slices in flight
  int          slice_base [3];
  bit          slice_busy [3];
  int          slice_timer;
  int          slice_pace [3];
  int          order_next;
  int          writes;
  int          paused;
  int          pick;

  // The read pointer is taken back to an absolute word count below the contiguous pointer,
  // because a young slice can be more than 64 words ahead of it.
  function automatic bit has_room(input int index);
    int read_words;
    read_words = contiguous - ((contiguous - int'(txd_rd_ptr)) & 63);
    return index - read_words < 32;
  endfunction

  task automatic writer_restart();
    stream.delete();
    done.delete();
    contiguous = 0;
    slice_next = 0;
    slice_busy = '{0, 0, 0};
    slice_timer = 45;
    order_next = 0;
    writes = 0;
    paused = 0;
  endtask

  task automatic write_word(input int index);
    logic [59:0] word;
    word = {$urandom(), $urandom()};
    stream[index] = word;
    done[index] = 1'b1;
    txd_wr_en <= 1'b1;
    txd_wr_addr <= 5'(index);
    txd_wr_data <= word;
    writes++;
  endtask

  always @(posedge core_clk) begin
    txd_wr_en <= 1'b0;
    if (core_rst || core_hold) begin
      writer_restart();
      txd_wr_ptr <= '0;
    end else begin
      if (writes == hold_at && paused < hold_cycles) begin
        paused++;
      end else if (pattern == 0) begin
        if ($urandom_range(0, 99) >= gap_percent && has_room(order_next)) begin
          write_word(order_next);
          order_next++;
        end
      end else begin
        slice_timer++;
        for (int s = 0; s < 3; s++) begin
          if (!slice_busy[s] && slice_timer >= 45) begin
            slice_busy[s] = 1'b1;
            slice_base[s] = 22 * slice_next;
            slice_word[s] = 0;
            slice_pace[s] = 0;
            slice_next++;
            slice_timer = 0;
          end
        end
        // The oldest slice that is due writes first.
        pick = -1;
        for (int k = 0; k < 3; k++)
          if (slice_busy[k])
            slice_pace[k]++;
        for (int k = 0; k < 3; k++)
          if (slice_busy[k] && slice_pace[k] >= 4 && has_room(slice_base[k] + slice_word[k])
              && (pick < 0 || slice_base[k] < slice_base[pick]))
            pick = k;
        if (pick >= 0 && $urandom_range(0, 99) >= gap_percent) begin
          write_word(slice_base[pick] + slice_word[pick]);
          slice_pace[pick] = 0;
          slice_word[pick]++;
          if (slice_word[pick] == 22)
            slice_busy[pick] = 1'b0;
        end
      end
      while (done.exists(contiguous))
        contiguous++;
      txd_wr_ptr <= 6'(contiguous);
    end
  end

  // CROSSING POINTERS
  // No Gray pointer that crosses may change more than one bit in a cycle of its own clock, except
  // when a flush clears it.
  logic [5:0] write_gray_last;
  logic [4:0] even_gray_last;
  logic [4:0] odd_gray_last;
  bit         core_clear_last;
  bit         tx_clear_last;
  int         largest_jump;
  int         last_contiguous;

  always @(posedge core_clk) begin
    if (!core_clear_last && $countones(dut.write_gray ^ write_gray_last) > 1)
      fail("write Gray pointer changed by more than one bit");
    write_gray_last <= dut.write_gray;
    core_clear_last <= dut.core_clear;
    if (!core_clear_last && int'((txd_wr_ptr - 6'(last_contiguous)) & 6'h3F) > largest_jump)
      largest_jump = int'((txd_wr_ptr - 6'(last_contiguous)) & 6'h3F);
    last_contiguous <= int'(txd_wr_ptr);
  end

  always @(posedge tx_clk) begin
    if (!tx_clear_last && $countones(dut.even_gray ^ even_gray_last) > 1)
      fail("even read Gray pointer changed by more than one bit");
    if (!tx_clear_last && $countones(dut.odd_gray ^ odd_gray_last) > 1)
      fail("odd read Gray pointer changed by more than one bit");
    even_gray_last <= dut.even_gray;
    odd_gray_last <= dut.odd_gray;
    tx_clear_last <= dut.tx_clear;
  end

  // PMA CHECK
  // The checker follows the flush, then waits for the first word of the new stream and compares
  // every PMA word with the written words in order.
  typedef enum int {PMA_FLUSH, PMA_WAIT, PMA_RUN} pma_state_t;
  pma_state_t pma_state;
  int         pma_zero_run;
  int         pma_words;
  longint     bits_read;
  bit         tx_rst_last;
  int         read_words_core;

  task automatic checker_restart();
    pma_state = PMA_FLUSH;
    pma_zero_run = 0;
    bits_read = 0;
  endtask

  always @(posedge tx_clk) begin
    if (tx_rst_last && pma_tx_data != '0)
      fail("PMA word not zero in tx reset");
    tx_rst_last <= tx_rst;
    case (pma_state)
      PMA_FLUSH: begin
        pma_zero_run = (pma_tx_data == '0) ? pma_zero_run + 1 : 0;
        if (pma_zero_run >= 2)
          pma_state = PMA_WAIT;
      end
      PMA_WAIT: begin
        if (pma_tx_data != '0) begin
          pma_state = PMA_RUN;
          if (contiguous < (cfg_mode_128 ? 16 : 8))
            fail($sformatf("read side started with %0d words written", contiguous));
        end
      end
      default: ;
    endcase
    if (pma_state == PMA_RUN) begin
      logic [79:0] want;
      for (int i = 0; i < 80; i++) begin
        longint bit_index;
        int word_index;
        bit_index = bits_read + i;
        word_index = int'(bit_index / 60);
        if (!stream.exists(word_index)) begin
          fail($sformatf("PMA read word %0d before it was written", word_index));
          break;
        end
        want[i] = stream[word_index][bit_index % 60];
      end
      if (pma_tx_data !== want)
        fail($sformatf("PMA word %0d: got %h want %h", pma_words, pma_tx_data, want));
      bits_read += 80;
      pma_words++;
    end
  end

  // The reported read pointer never runs ahead of the words that have left or sit in the PMA
  // register. The checker sees that register one tx cycle late, hence the extra 80 bits.
  always @(posedge core_clk) begin
    read_words_core <= int'((bits_read + 80 + 59) / 60);
    if (!core_rst && !core_hold && pma_state == PMA_RUN
        && ((int'(txd_rd_ptr) - read_words_core) & 63) > 0 && ((int'(txd_rd_ptr) - read_words_core) & 63) < 32)
      fail($sformatf("txd_rd_ptr %0d ahead of %0d words read", txd_rd_ptr, read_words_core));
  end

  // SEQUENCE
  task automatic run_words(input int words, input int limit);
    int start;
    int cycles;
    start = pma_words;
    cycles = 0;
    while (pma_words - start < words && cycles < limit) begin
      @(posedge core_clk);
      cycles++;
    end
    if (pma_words - start < words)
      fail($sformatf("only %0d of %0d PMA words in %0d cycles", pma_words - start, words, limit));
  endtask

  task automatic core_reset_pulse(input int cycles);
    @(negedge core_clk);
    core_rst = 1'b1;
    checker_restart();
    repeat (cycles) @(posedge core_clk);
    @(negedge core_clk);
    core_rst = 1'b0;
  endtask

  task automatic tx_reset_pulse(input int cycles);
    @(negedge tx_clk);
    tx_rst = 1'b1;
    checker_restart();
    repeat (cycles) @(posedge tx_clk);
    @(negedge tx_clk);
    tx_rst = 1'b0;
  endtask

  initial begin
    checker_restart();
    for (int ratio = 0; ratio < 2; ratio++) begin
      core_rst = 1'b1;
      tx_rst = 1'b1;
      checker_restart();
      tx_half = ratio ? 1426 : 692;
      cfg_mode_128 = ratio;
      pattern = ratio;
      gap_percent = ratio ? 3 : 6;
      hold_at = ratio ? -1 : 7;
      hold_cycles = 60;
      largest_jump = 0;
      repeat (10) @(posedge tx_clk);
      @(negedge core_clk);
      core_rst = 1'b0;
      tx_rst = 1'b0;

      // Start threshold, then sustained traffic.
      repeat (50) @(posedge core_clk);
      if (pma_state == PMA_RUN)
        fail("read side started early");
      run_words(600, 2500);

      // Core reset in mid-traffic, one cycle long.
      core_reset_pulse(1);
      run_words(300, 1800);

      // tx reset in mid-traffic.
      tx_reset_pulse($urandom_range(1, 6));
      run_words(300, 1800);

      // Longer core reset with the tx clock stopped for a while.
      @(negedge core_clk);
      core_rst = 1'b1;
      checker_restart();
      tx_running = 1'b0;
      repeat (40) @(posedge core_clk);
      @(negedge core_clk);
      core_rst = 1'b0;
      repeat (40) @(posedge core_clk);
      if (txd_wr_ptr != '0)
        fail("writer ran while the tx side was stopped and unflushed");
      tx_running = 1'b1;
      run_words(300, 1800);

      $display("%0s ratio: %0d PMA words checked, largest pointer jump %0d", ratio ? "128GFC" : "64GFC",
               pma_words, largest_jump);
      if (ratio == 1 && largest_jump < 5)
        fail("two-base pattern did not make the contiguous pointer jump");
      pma_words = 0;
    end
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #(100_000_000);
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
