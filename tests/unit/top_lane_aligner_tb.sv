`timescale 1ns/1ps
// Group receive testbench: four deskew FIFOs and the lane aligner.
module top_lane_aligner_tb;
  import pcs_pkg::*;

  localparam realtime CORE_HALF = 0.4444;

  // SETTINGS
  int          marker_period = 5;
  int          mode_128 = 1;
  int          rx_period_ps = 2852;
  int          sparse = 0;              // two words in three rx cycles instead of four in three
  int          skew_ps [4] = '{0, 0, 0, 0};
  int          gear_phase [4] = '{0, 1, 2, 0};
  int          first_codeword [4] = '{0, 0, 0, 0};
  int          flush_lane = -1;
  int          flush_lane_2 = -1;       // flushed together with flush_lane
  int          flush_ns = 0;
  int          flush_word = -1;         // flush as flush_lane sends this word of a marker slice
  int          flush_count = 1;
  int          flush_span = 1;          // flush i falls at word flush_word + i mod flush_span
  int          loss_lane = -1;          // front end that loses marker lock
  int          loss_ns = 0;             // bad markers from the first marker after this time
  int          expect_aligned = 1;
  int          expect_fail_min = 0;
  int          expect_fail_max = 0;
  int          expect_lost_max = 0;
  int          expect_zero_markers_min = 0;
  int          codewords_wanted = 40;
  int          run_ns = 30000;
  realtime     rx_half;

  initial begin
    void'($value$plusargs("M=%d", marker_period));
    void'($value$plusargs("mode128=%d", mode_128));
    void'($value$plusargs("rx_ps=%d", rx_period_ps));
    void'($value$plusargs("sparse=%d", sparse));
    void'($value$plusargs("skew0=%d", skew_ps[0]));
    void'($value$plusargs("skew1=%d", skew_ps[1]));
    void'($value$plusargs("skew2=%d", skew_ps[2]));
    void'($value$plusargs("skew3=%d", skew_ps[3]));
    void'($value$plusargs("gear0=%d", gear_phase[0]));
    void'($value$plusargs("gear1=%d", gear_phase[1]));
    void'($value$plusargs("gear2=%d", gear_phase[2]));
    void'($value$plusargs("gear3=%d", gear_phase[3]));
    void'($value$plusargs("first2=%d", first_codeword[2]));
    void'($value$plusargs("flush_lane=%d", flush_lane));
    void'($value$plusargs("flush_lane2=%d", flush_lane_2));
    void'($value$plusargs("flush_ns=%d", flush_ns));
    void'($value$plusargs("flush_word=%d", flush_word));
    void'($value$plusargs("flush_count=%d", flush_count));
    void'($value$plusargs("flush_span=%d", flush_span));
    void'($value$plusargs("loss_lane=%d", loss_lane));
    void'($value$plusargs("loss_ns=%d", loss_ns));
    void'($value$plusargs("aligned=%d", expect_aligned));
    void'($value$plusargs("fail_min=%d", expect_fail_min));
    void'($value$plusargs("fail_max=%d", expect_fail_max));
    void'($value$plusargs("lost_max=%d", expect_lost_max));
    void'($value$plusargs("zero_markers_min=%d", expect_zero_markers_min));
    void'($value$plusargs("codewords=%d", codewords_wanted));
    void'($value$plusargs("run_ns=%d", run_ns));
    rx_half = rx_period_ps / 2000.0;
  end

  // CLOCKS AND RESETS
  logic       core_clk = 1'b0;
  logic [3:0] rx_clk = '0;
  logic       core_rst = 1'b1;
  logic [3:0] rx_rst = '1;

  always #(CORE_HALF) core_clk = !core_clk;

  for (genvar lane = 0; lane < 4; lane++) begin : g_clock
    initial begin
      #(0.1 + 0.613 * lane);
      forever begin
        #(rx_half) rx_clk[lane] = !rx_clk[lane];
      end
    end
  end

  initial begin
    #40;
    @(posedge core_clk);
    core_rst <= 1'b0;
  end

  // DUT
  logic [3:0][1:0]  dsk_valid;
  logic [3:0][63:0] dsk_data0;
  logic [3:0][63:0] dsk_data1;
  logic [3:0]       dsk_locked;
  logic [3:0]       dsk_rst;
  logic [3:0]       fifo_rd_en;
  logic [3:0][6:0]  fifo_rd_addr;
  logic [3:0][63:0] fifo_rd_data;
  logic [3:0][7:0]  fifo_wr_ptr;
  logic [3:0][7:0]  fifo_free_ptr;
  logic [3:0]       fifo_locked;
  logic [3:0]       fifo_flush;
  logic [3:0]       dec_in_valid;
  logic [3:0][63:0] dec_in_data;
  logic             aligned;
  logic             align_fail;

  lane_aligner dut (
    .clk           (core_clk),
    .rst           (core_rst),
    .mode_128      (mode_128 != 0),
    .fifo_rd_en    (fifo_rd_en),
    .fifo_rd_addr  (fifo_rd_addr),
    .fifo_rd_data  (fifo_rd_data),
    .fifo_wr_ptr   (fifo_wr_ptr),
    .fifo_free_ptr (fifo_free_ptr),
    .fifo_locked   (fifo_locked),
    .fifo_flush    (fifo_flush),
    .dec_in_valid  (dec_in_valid),
    .dec_in_data   (dec_in_data),
    .aligned       (aligned),
    .align_fail    (align_fail)
  );

  // The 64GFC reads take the fill count at the origin, which holds only while the group is
  // never aligned at 64GFC.
  always @(posedge core_clk) begin
    assert (core_rst || mode_128 != 0 || !aligned)
      else $error("group aligned at 64GFC");
  end

  function automatic logic [9:0] symbol(int lane, int codeword, int index);
    return 10'((codeword * 529 + index + (mode_128 != 0 ? 0 : lane * 97)) % 1024);
  endfunction

  function automatic logic [6:0] gray_to_bin(logic [6:0] gray);
    logic [6:0] bin;
    for (int i = 0; i < 7; i++) begin
      bin[i] = ^(gray >> i);
    end
    return bin;
  endfunction

  // LOCK LOSS AND FLUSH EVENTS
  int   stop_codeword [4] = '{-1, -1, -1, -1};     // lock falls at the first word of this codeword
  int   resume_codeword [4] = '{-1, -1, -1, -1};   // and returns with this one
  int   flushes_done = 0;
  event flush_event;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    deskew_fifo u_fifo (
      .rx_clk     (rx_clk[lane]),
      .rx_rst     (rx_rst[lane]),
      .dsk_valid  (dsk_valid[lane]),
      .dsk_data0  (dsk_data0[lane]),
      .dsk_data1  (dsk_data1[lane]),
      .dsk_locked (dsk_locked[lane]),
      .dsk_rst    (dsk_rst[lane]),
      .core_clk   (core_clk),
      .core_rst   (core_rst),
      .mode_128   (mode_128 != 0),
      .rd_en      (fifo_rd_en[lane]),
      .rd_addr    (fifo_rd_addr[lane]),
      .rd_data    (fifo_rd_data[lane]),
      .free_ptr   (fifo_free_ptr[lane]),
      .wr_ptr     (fifo_wr_ptr[lane]),
      .locked     (fifo_locked[lane]),
      .flush      (fifo_flush[lane])
    );

    // CROSSING POINTER STEPS
    // Each Gray pointer, sampled at every edge of the clock that receives it while that
    // side's synchronizers run, may move by at most one.
    logic [6:0] even_wr_seen = '0;
    logic [6:0] odd_wr_seen = '0;
    logic [6:0] even_free_seen = '0;
    logic [6:0] odd_free_seen = '0;
    bit         core_sampling = 0;
    bit         rx_sampling = 0;

    always @(posedge core_clk) begin
      automatic logic [6:0] even_now = gray_to_bin(u_fifo.even_wr_gray_q);
      automatic logic [6:0] odd_now = gray_to_bin(u_fifo.odd_wr_gray_q);
      if (core_sampling && !u_fifo.read_flush) begin
        assert (7'(even_now - even_wr_seen) <= 7'd1)
          else $error("lane %0d even write pointer stepped %0d -> %0d", lane, even_wr_seen, even_now);
        assert (7'(odd_now - odd_wr_seen) <= 7'd1)
          else $error("lane %0d odd write pointer stepped %0d -> %0d", lane, odd_wr_seen, odd_now);
      end
      core_sampling <= !u_fifo.read_flush;
      even_wr_seen <= even_now;
      odd_wr_seen <= odd_now;
    end

    always @(posedge rx_clk[lane]) begin
      automatic logic [6:0] even_now = gray_to_bin(u_fifo.even_free_gray_q);
      automatic logic [6:0] odd_now = gray_to_bin(u_fifo.odd_free_gray_q);
      if (rx_sampling && !u_fifo.rx_hold && u_fifo.valid_q) begin
        assert (7'(even_now - even_free_seen) <= 7'd1)
          else $error("lane %0d even free pointer stepped %0d -> %0d", lane, even_free_seen, even_now);
        assert (7'(odd_now - odd_free_seen) <= 7'd1)
          else $error("lane %0d odd free pointer stepped %0d -> %0d", lane, odd_free_seen, odd_now);
      end
      rx_sampling <= !u_fifo.rx_hold && u_fifo.valid_q;
      even_free_seen <= even_now;
      odd_free_seen <= odd_now;
    end

    // A flush after a lock loss may only come once the reader has taken every word written.
    logic fifo_drained = 1'b0;

    always @(posedge rx_clk[lane]) begin
      assert (!u_fifo.flush_start_q || rx_rst[lane] || dsk_rst[lane] || u_fifo.locked_q || fifo_drained)
        else $error("lane %0d deskew FIFO started a flush with no reset after its lock fell, with words still held", lane);
      fifo_drained <= u_fifo.even_used == 7'd0 && u_fifo.odd_used == 7'd0;
    end

    // LANE SOURCE
    // Words leave the lane front end four in three rx cycles (1, 1, 2), or two in three
    // when the rx clock runs at the 64GFC rate in a 128GFC test.
    int codeword;
    int word;
    int cycle;
    int slice_words;
    int steady_markers;

    function automatic logic [63:0] lane_word(int n, int w);
      logic [63:0] value = '0;
      if (mode_128 != 0) begin
        for (int k = 0; k < 6; k++) begin
          value[10*k +: 10] = symbol(lane, n, 24 * w + 4 * k + lane);
        end
        value[FLAG_LAST] = w == SLICE_WORDS - 1;
      end else begin
        for (int k = 0; k < 6; k++) begin
          if (w < WORDS_544 - 1 || k < 4) begin
            value[10*k +: 10] = symbol(lane, n, 6 * w + k);
          end
        end
        value[FLAG_LAST] = w == WORDS_544 - 1;
        value[FLAG_SHORT] = w == WORDS_544 - 1;
      end
      value[FLAG_FIRST] = w == 0;
      value[FLAG_MARKER] = n % marker_period == 0;
      return value;
    endfunction

    // An unlocked front end sends nothing, and lock rises and falls only at the first word of a
    // marker codeword. A stream that restarts on word 1 has that word moved to word 0.
    function automatic bit sent(int n);
      return stop_codeword[lane] < 0 || n < stop_codeword[lane] || n >= resume_codeword[lane];
    endfunction

    task automatic start_codeword(int n);
      // Markers n, n + M and n + 2M are bad. Lock falls at the third, and the search locks
      // again on the second good marker after it.
      if (lane == loss_lane && stop_codeword[lane] < 0 && n % marker_period == 0
          && $realtime >= loss_ns) begin
        stop_codeword[lane] = n + 2 * marker_period;
        resume_codeword[lane] = n + 4 * marker_period;
      end
      if (lane == flush_lane && n % marker_period == 0) begin
        steady_markers = aligned ? steady_markers + 1 : 0;
      end
    endtask

    initial begin
      dsk_valid[lane] = '0;
      dsk_data0[lane] = '0;
      dsk_data1[lane] = '0;
      dsk_locked[lane] = 1'b0;
      dsk_rst[lane] = 1'b0;
      #20;
      @(posedge rx_clk[lane]);
      rx_rst[lane] <= 1'b0;
      #(100.0 + skew_ps[lane] / 1000.0);
      @(posedge rx_clk[lane]);
      slice_words = mode_128 != 0 ? SLICE_WORDS : WORDS_544;
      codeword = first_codeword[lane];
      word = 0;
      cycle = gear_phase[lane];
      steady_markers = 0;
      dsk_locked[lane] <= 1'b1;
      forever begin
        automatic int count = sparse != 0 ? (cycle % 3 == 0 ? 0 : 1) : (cycle % 3 == 2 ? 2 : 1);
        automatic int taken = 0;
        automatic logic [63:0] slot [2];
        for (int i = 0; i < count; i++) begin
          if (word == 0) start_codeword(codeword);

          // A flush waits for two marker slices with the group aligned, so that the marker
          // codeword is the second one in flight. Successive flushes step through the span
          // to cover the short time between its dispatch and its first row read.
          if (lane == flush_lane && flush_word >= 0 && codeword % marker_period == 0
              && word == flush_word + flushes_done % flush_span && steady_markers >= 2
              && flushes_done < flush_count && $realtime >= flush_ns) begin
            flushes_done++;
            steady_markers = 0;
            -> flush_event;
          end

          if (sent(codeword)) begin
            slot[taken] = lane_word(codeword, word);
            taken++;
          end
          word++;
          if (word == slice_words) begin
            word = 0;
            codeword++;
          end
        end
        dsk_valid[lane] <= taken == 2 ? 2'b11 : taken == 1 ? 2'b01 : 2'b00;
        if (taken >= 1) dsk_data0[lane] <= slot[0];
        if (taken == 2) dsk_data1[lane] <= slot[1];
        if (lane == loss_lane && count != 0) dsk_locked[lane] <= taken != 0;
        cycle++;
        @(posedge rx_clk[lane]);
      end
    end

    // A flush of the lane's front end: the words go on, the FIFO drops them meanwhile.
    initial begin
      if (flush_lane == lane || flush_lane_2 == lane) begin
        repeat (flush_count) begin
          if (flush_word < 0) begin
            #(flush_ns);
          end else begin
            @(flush_event);
          end
          @(posedge rx_clk[lane]);
          dsk_rst[lane] <= 1'b1;
          dsk_locked[lane] <= 1'b0;
          repeat (20) @(posedge rx_clk[lane]);
          dsk_rst[lane] <= 1'b0;
          repeat (30) @(posedge rx_clk[lane]);
          dsk_locked[lane] <= 1'b1;
        end
      end
    end
  end

  // CHECKER
  // Decoder t collects its codeword. Codewords are dealt to decoders 0, 1, 2, 3 in turn at
  // 128GFC. A codeword must be whole, and hold either the next transmitted codeword or,
  // after a flush, zeros. A zero-completed codeword keeps the marker flag of the codeword
  // dealt in its place, and a lock loss cuts no codeword that was received before it.
  int cw_words;
  int lost;
  int zero_markers;
  int checked;
  int fails;
  int errors;
  int deal_next;
  int last_codeword [4];
  bit last_real [4];
  int count [4];
  logic [63:0] words [4][WORDS_544];
  int previous_codeword;
  bit previous_real;
  bit realigned;
  bit was_aligned;
  int completed_codeword;                 // last codeword out of the aligner, zeros included
  bit completed_known;

  initial begin
    cw_words = mode_128 != 0 ? WORDS_528 : WORDS_544;
    lost = 0;
    zero_markers = 0;
    checked = 0;
    fails = 0;
    errors = 0;
    deal_next = 0;
    previous_real = 0;
    realigned = 0;
    was_aligned = 0;
    completed_known = 0;
    for (int t = 0; t < 4; t++) begin
      count[t] = 0;
      last_real[t] = 0;
    end
  end

  function automatic int codeword_of(logic [9:0] first_symbol, int lane);
    // 529 * 753 = 1 modulo 1024
    int base = (int'(first_symbol) - (mode_128 != 0 ? 0 : lane * 97) + 1024 * 4) % 1024;
    return (base * 753) % 1024;
  endfunction

  // First codeword that a lock loss may cut on decoder t, or -1.
  function automatic int lock_lost_at(int t);
    if (loss_lane < 0) return -1;
    if (mode_128 != 0) return stop_codeword[loss_lane];
    return t == loss_lane ? stop_codeword[t] : -1;
  endfunction

  // At 64GFC the lane that lost lock resumes with the codeword at which it locked again.
  function automatic bit resumed(int t, int n);
    return t == loss_lane && stop_codeword[t] >= 0 && n == resume_codeword[t] % 1024
           && last_codeword[t] == (stop_codeword[t] - 1) % 1024;
  endfunction

  task automatic check_codeword(int t);
    bit zero = 0;
    bit good = 1;
    int n;
    int number;
    int cut = -1;
    int errors_before = errors;
    n = codeword_of(words[t][0][9:0], t);
    if (words[t][0][59:0] == '0) n = -1;

    // An all-zero codeword at 128GFC is the one dealt after the previous codeword.
    number = n;
    if (n < 0 && mode_128 != 0 && completed_known) number = (completed_codeword + 1) % 1024;
    if (mode_128 != 0) begin
      completed_codeword = number;
      completed_known = number >= 0;
    end
    for (int w = 0; w < cw_words; w++) begin
      for (int k = 0; k < 6; k++) begin
        automatic int index = 6 * w + k;
        automatic logic [9:0] want = index < (mode_128 != 0 ? N_528 : N_544) ? symbol(t, n, index) : 10'd0;
        if (words[t][w][10*k +: 10] != want && cut < 0) cut = w;
      end
      if (words[t][w][FLAG_FIRST] != (w == 0) || words[t][w][FLAG_LAST] != (w == cw_words - 1)) begin
        $error("decoder %0d word %0d flags %b", t, w, words[t][w][63:60]);
        errors++;
      end
      if (n >= 0 && words[t][w][FLAG_MARKER] != (n % marker_period == 0)) good = 0;
      if (mode_128 == 0 && words[t][w][FLAG_SHORT] != (w == cw_words - 1)) begin
        $error("decoder %0d word %0d short flag", t, w);
        errors++;
      end
    end
    // A codeword cut by a flush is the transmitted one up to some word and zeros after it.
    if (cut >= 0) begin
      zero = 1;
      for (int w = cut; w < cw_words; w++) begin
        if (words[t][w][59:0] != '0) zero = 0;
      end
      if (!zero) good = 0;
    end
    if (zero) begin
      lost++;
      if (mode_128 != 0) previous_real = 0; else last_real[t] = 0;

      if (n < 0 && number >= 0) begin
        automatic bit marker = number % marker_period == 0;
        automatic int flagged = 0;
        for (int w = 0; w < cw_words; w++) begin
          if (words[t][w][FLAG_MARKER]) flagged++;
        end
        if (marker) zero_markers++;
        if (flagged != (marker ? cw_words : 0)) begin
          $error("decoder %0d zero-completed codeword %0d has the marker flag on %0d of %0d words, expected %0s",
                 t, number, flagged, cw_words, marker ? "every word (marker codeword)" : "none");
          errors++;
        end
      end

      if (lock_lost_at(t) >= 0 && number >= 0 && number < lock_lost_at(t)) begin
        $error("decoder %0d codeword %0d zero from word %0d, expected whole: every word of it was received before lane %0d lost lock at codeword %0d",
               t, number, cut, loss_lane, lock_lost_at(t));
        errors++;
      end
    end else if (!good) begin
      for (int w = 0; w < cw_words; w++) begin
        for (int k = 0; k < 6; k++) begin
          automatic int index = 6 * w + k;
          automatic logic [9:0] want = index < (mode_128 != 0 ? N_528 : N_544) ? symbol(t, n, index) : 10'd0;
          if (words[t][w][10*k +: 10] != want && errors_before >= 0) begin
            $display("first difference: word %0d symbol %0d is %h, expected %h", w, k, words[t][w][10*k +: 10], want);
            errors_before = -1;
          end
        end
      end
      errors_before = errors;
      $error("decoder %0d codeword %0d content wrong", t, n);
      errors++;
    end else begin
      if (mode_128 != 0) begin
        // Codewords never received while the group was out of alignment take no turn.
        if (previous_real && realigned && (n - previous_codeword + 1024) % 1024 >= 512) begin
          $error("codeword %0d after realignment, earlier than %0d", n, previous_codeword);
          errors++;
        end else if (previous_real && !realigned && n != (previous_codeword + 1) % 1024) begin
          $error("codeword %0d follows %0d", n, previous_codeword);
          errors++;
        end
        previous_codeword = n;
        previous_real = 1;
        realigned = 0;
      end else begin
        if (last_real[t] && n != (last_codeword[t] + 1) % 1024 && !resumed(t, n)) begin
          $error("lane %0d codeword %0d follows %0d", t, n, last_codeword[t]);
          errors++;
        end
        last_codeword[t] = n;
        last_real[t] = 1;
      end
      if (errors == errors_before) checked++;
    end
  endtask

  always @(posedge core_clk) begin
    if (!core_rst) begin
      if (align_fail) fails++;
      if (aligned && !was_aligned) realigned = 1;
      was_aligned = aligned;
      for (int t = 0; t < 4; t++) begin
        if (dec_in_valid[t]) begin
          if (dec_in_data[t][FLAG_FIRST]) begin
            if (count[t] != 0) begin
              $error("decoder %0d codeword cut after %0d words", t, count[t]);
              errors++;
            end
            count[t] = 0;
            if (mode_128 != 0) begin
              if (t != deal_next) begin
                $error("codeword dealt to decoder %0d, expected %0d", t, deal_next);
                errors++;
              end
              deal_next = (deal_next + 1) % 4;
            end
          end
          if (count[t] < WORDS_544) words[t][count[t]] = dec_in_data[t];
          count[t]++;
          if (dec_in_data[t][FLAG_LAST]) begin
            if (count[t] != cw_words) begin
              $error("decoder %0d codeword of %0d words", t, count[t]);
              errors++;
            end else begin
              check_codeword(t);
            end
            count[t] = 0;
          end
        end
      end
    end
  end

  // END OF RUN
  initial begin
    #(run_ns);
    $display("checked %0d codewords, %0d lost, %0d zero-completed marker codewords, %0d rejected marker sets, aligned %0d",
             checked, lost, zero_markers, fails, aligned);
    if (expect_aligned != 0 && checked < codewords_wanted) begin
      $error("only %0d codewords checked", checked);
      errors++;
    end
    if (expect_aligned == 0 && (checked != 0 || aligned)) begin
      $error("group aligned although the skew is too large");
      errors++;
    end
    if (mode_128 != 0 && expect_aligned != 0 && !aligned) begin
      $error("group not aligned at the end");
      errors++;
    end
    if (fails < expect_fail_min || fails > expect_fail_max) begin
      $error("%0d rejected marker sets, expected %0d to %0d", fails, expect_fail_min, expect_fail_max);
      errors++;
    end
    if (lost > expect_lost_max) begin
      $error("%0d lost codewords, at most %0d expected", lost, expect_lost_max);
      errors++;
    end
    if (zero_markers < expect_zero_markers_min) begin
      $error("%0d zero-completed marker codewords, at least %0d expected", zero_markers, expect_zero_markers_min);
      errors++;
    end
    if (loss_lane >= 0 && stop_codeword[loss_lane] < 0) begin
      $error("lane %0d never lost lock", loss_lane);
      errors++;
    end
    if (errors == 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL");
    end
    $finish;
  end

endmodule
