`timescale 1ns/100fs

module pcs_top_tb;

  import rs_model_pkg::*;
  import pcs_model_pkg::*;

  // RUN SETTINGS
  string test_name;
  int seed;
  real core_period;
  int marker_setting;
  bit verbose;
  int errors;
  longint unsigned random_state;
  longint core_cycle;

  localparam real HALF_PERIOD_64 = 0.692;
  localparam real HALF_PERIOD_128 = 1.426;
  localparam int WATCHDOG_NS = 60000;
  localparam int SKEW_BITS = 2790;             // 279 symbols, inside the 281-symbol window with phase
  localparam int SKEW_WORDS_BITS = 2720;       // 34 PMA words, which leaves the bit offset alone
  localparam int GROUP_RESET_CYCLES = 64;
  localparam int TX_SETTLE_CYCLES = 256;

  // DUT SIGNALS
  logic core_clk;
  logic core_rst_n;
  logic apb_clk;
  logic apb_rst_n;
  logic rx_clk_gen [8];
  wire rx_clk [8];
  logic rx_rst_n [8];
  logic tx_clk [2];
  logic tx_rst_n [2];
  logic [79:0] pma_rx_data [8];
  wire [79:0] pma_tx_data [8];
  wire serdes_rate [8];
  wire [5:0] serdes_eq [8];
  logic serdes_sig_det [8];
  logic serdes_adapt_done [8];
  wire [65:0] client_rx_data [8];
  wire client_rx_valid [8];
  wire client_rx_last [8];
  logic client_rx_ready [8];
  logic [65:0] client_tx_data [8];
  logic client_tx_valid [8];
  logic client_tx_frame [8];
  wire client_tx_ready [8];
  wire client_tx_last [8];
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [15:0] apb_paddr;
  logic [31:0] apb_pwdata;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  logic scan_clk;
  logic scan_en;
  logic test_mode;
  logic [52:0] scan_in;
  wire [52:0] scan_out;

  pcs_top dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .apb_clk(apb_clk),
    .apb_rst_n(apb_rst_n),
    .rx_clk_0(rx_clk[0]),
    .rx_rst_n_0(rx_rst_n[0]),
    .rx_clk_1(rx_clk[1]),
    .rx_rst_n_1(rx_rst_n[1]),
    .rx_clk_2(rx_clk[2]),
    .rx_rst_n_2(rx_rst_n[2]),
    .rx_clk_3(rx_clk[3]),
    .rx_rst_n_3(rx_rst_n[3]),
    .rx_clk_4(rx_clk[4]),
    .rx_rst_n_4(rx_rst_n[4]),
    .rx_clk_5(rx_clk[5]),
    .rx_rst_n_5(rx_rst_n[5]),
    .rx_clk_6(rx_clk[6]),
    .rx_rst_n_6(rx_rst_n[6]),
    .rx_clk_7(rx_clk[7]),
    .rx_rst_n_7(rx_rst_n[7]),
    .tx_clk_0(tx_clk[0]),
    .tx_rst_n_0(tx_rst_n[0]),
    .tx_clk_1(tx_clk[1]),
    .tx_rst_n_1(tx_rst_n[1]),
    .pma_rx_data_0(pma_rx_data[0]),
    .pma_tx_data_0(pma_tx_data[0]),
    .serdes_rate_0(serdes_rate[0]),
    .serdes_eq_0(serdes_eq[0]),
    .serdes_sig_det_0(serdes_sig_det[0]),
    .serdes_adapt_done_0(serdes_adapt_done[0]),
    .pma_rx_data_1(pma_rx_data[1]),
    .pma_tx_data_1(pma_tx_data[1]),
    .serdes_rate_1(serdes_rate[1]),
    .serdes_eq_1(serdes_eq[1]),
    .serdes_sig_det_1(serdes_sig_det[1]),
    .serdes_adapt_done_1(serdes_adapt_done[1]),
    .pma_rx_data_2(pma_rx_data[2]),
    .pma_tx_data_2(pma_tx_data[2]),
    .serdes_rate_2(serdes_rate[2]),
    .serdes_eq_2(serdes_eq[2]),
    .serdes_sig_det_2(serdes_sig_det[2]),
    .serdes_adapt_done_2(serdes_adapt_done[2]),
    .pma_rx_data_3(pma_rx_data[3]),
    .pma_tx_data_3(pma_tx_data[3]),
    .serdes_rate_3(serdes_rate[3]),
    .serdes_eq_3(serdes_eq[3]),
    .serdes_sig_det_3(serdes_sig_det[3]),
    .serdes_adapt_done_3(serdes_adapt_done[3]),
    .pma_rx_data_4(pma_rx_data[4]),
    .pma_tx_data_4(pma_tx_data[4]),
    .serdes_rate_4(serdes_rate[4]),
    .serdes_eq_4(serdes_eq[4]),
    .serdes_sig_det_4(serdes_sig_det[4]),
    .serdes_adapt_done_4(serdes_adapt_done[4]),
    .pma_rx_data_5(pma_rx_data[5]),
    .pma_tx_data_5(pma_tx_data[5]),
    .serdes_rate_5(serdes_rate[5]),
    .serdes_eq_5(serdes_eq[5]),
    .serdes_sig_det_5(serdes_sig_det[5]),
    .serdes_adapt_done_5(serdes_adapt_done[5]),
    .pma_rx_data_6(pma_rx_data[6]),
    .pma_tx_data_6(pma_tx_data[6]),
    .serdes_rate_6(serdes_rate[6]),
    .serdes_eq_6(serdes_eq[6]),
    .serdes_sig_det_6(serdes_sig_det[6]),
    .serdes_adapt_done_6(serdes_adapt_done[6]),
    .pma_rx_data_7(pma_rx_data[7]),
    .pma_tx_data_7(pma_tx_data[7]),
    .serdes_rate_7(serdes_rate[7]),
    .serdes_eq_7(serdes_eq[7]),
    .serdes_sig_det_7(serdes_sig_det[7]),
    .serdes_adapt_done_7(serdes_adapt_done[7]),
    .client_rx_data_0(client_rx_data[0]),
    .client_rx_valid_0(client_rx_valid[0]),
    .client_rx_last_0(client_rx_last[0]),
    .client_rx_ready_0(client_rx_ready[0]),
    .client_tx_data_0(client_tx_data[0]),
    .client_tx_valid_0(client_tx_valid[0]),
    .client_tx_frame_0(client_tx_frame[0]),
    .client_tx_ready_0(client_tx_ready[0]),
    .client_tx_last_0(client_tx_last[0]),
    .client_rx_data_1(client_rx_data[1]),
    .client_rx_valid_1(client_rx_valid[1]),
    .client_rx_last_1(client_rx_last[1]),
    .client_rx_ready_1(client_rx_ready[1]),
    .client_tx_data_1(client_tx_data[1]),
    .client_tx_valid_1(client_tx_valid[1]),
    .client_tx_frame_1(client_tx_frame[1]),
    .client_tx_ready_1(client_tx_ready[1]),
    .client_tx_last_1(client_tx_last[1]),
    .client_rx_data_2(client_rx_data[2]),
    .client_rx_valid_2(client_rx_valid[2]),
    .client_rx_last_2(client_rx_last[2]),
    .client_rx_ready_2(client_rx_ready[2]),
    .client_tx_data_2(client_tx_data[2]),
    .client_tx_valid_2(client_tx_valid[2]),
    .client_tx_frame_2(client_tx_frame[2]),
    .client_tx_ready_2(client_tx_ready[2]),
    .client_tx_last_2(client_tx_last[2]),
    .client_rx_data_3(client_rx_data[3]),
    .client_rx_valid_3(client_rx_valid[3]),
    .client_rx_last_3(client_rx_last[3]),
    .client_rx_ready_3(client_rx_ready[3]),
    .client_tx_data_3(client_tx_data[3]),
    .client_tx_valid_3(client_tx_valid[3]),
    .client_tx_frame_3(client_tx_frame[3]),
    .client_tx_ready_3(client_tx_ready[3]),
    .client_tx_last_3(client_tx_last[3]),
    .client_rx_data_4(client_rx_data[4]),
    .client_rx_valid_4(client_rx_valid[4]),
    .client_rx_last_4(client_rx_last[4]),
    .client_rx_ready_4(client_rx_ready[4]),
    .client_tx_data_4(client_tx_data[4]),
    .client_tx_valid_4(client_tx_valid[4]),
    .client_tx_frame_4(client_tx_frame[4]),
    .client_tx_ready_4(client_tx_ready[4]),
    .client_tx_last_4(client_tx_last[4]),
    .client_rx_data_5(client_rx_data[5]),
    .client_rx_valid_5(client_rx_valid[5]),
    .client_rx_last_5(client_rx_last[5]),
    .client_rx_ready_5(client_rx_ready[5]),
    .client_tx_data_5(client_tx_data[5]),
    .client_tx_valid_5(client_tx_valid[5]),
    .client_tx_frame_5(client_tx_frame[5]),
    .client_tx_ready_5(client_tx_ready[5]),
    .client_tx_last_5(client_tx_last[5]),
    .client_rx_data_6(client_rx_data[6]),
    .client_rx_valid_6(client_rx_valid[6]),
    .client_rx_last_6(client_rx_last[6]),
    .client_rx_ready_6(client_rx_ready[6]),
    .client_tx_data_6(client_tx_data[6]),
    .client_tx_valid_6(client_tx_valid[6]),
    .client_tx_frame_6(client_tx_frame[6]),
    .client_tx_ready_6(client_tx_ready[6]),
    .client_tx_last_6(client_tx_last[6]),
    .client_rx_data_7(client_rx_data[7]),
    .client_rx_valid_7(client_rx_valid[7]),
    .client_rx_last_7(client_rx_last[7]),
    .client_rx_ready_7(client_rx_ready[7]),
    .client_tx_data_7(client_tx_data[7]),
    .client_tx_valid_7(client_tx_valid[7]),
    .client_tx_frame_7(client_tx_frame[7]),
    .client_tx_ready_7(client_tx_ready[7]),
    .client_tx_last_7(client_tx_last[7]),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_clk(scan_clk),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)

  );

  // RECORDS
  class cw_record;
    int index;
    bit marker;
    bit bad;
    bit skippable;
    bit unlocked;               // sent in a marker period that the lane must not lock in
    bit lost;                   // carries the marker at which a lane loses lock
    int errors;
    block_q_t blocks;
  endclass

  class turn_record;
    longint cycle;
    block_q_t blocks;
  endclass

  // Arrays of queues have 16 entries and take a 4-bit index. The simulator loses elements pushed
  // onto an array's queue through an index that it has to range-check.
  function automatic logic [3:0] slot(int index);
    return index[3:0];
  endfunction

  class bit_queue;
    bit items[$];
  endclass

  class block_queue;
    block_q_t items;
  endclass

  class record_queue;
    cw_record items[$];
  endclass

  class turn_queue;
    turn_record items[$];
  endclass

  class slice_queue;
    symbol_q_t items[$];
  endclass

  // RANDOM NUMBERS
  // A private xorshift generator, so that both simulators draw the same traffic from one seed.
  function automatic int unsigned rand32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[31:0];
  endfunction

  function automatic int rand_range(int low, int high);
    return low + int'(rand32() % (high - low + 1));
  endfunction

  // REPORTING
  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("ERROR %0d ns: %s", $time, message);
  endfunction

  // Also printed past the display limit, so that the outcome of every reset in a run shows.
  function automatic void fail_shown(string message);
    fail(message);
    if (errors > 40)
      $display("ERROR %0d ns: %s", $time, message);
  endfunction

  function automatic void note(string message);
    $display("%0d ns: %s", $time, message);
  endfunction

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  initial begin
    #(WATCHDOG_NS * 1.0);
    fail("watchdog expired");
    finish_run();
  end

  // CLOCKS
  // Every generator waits for 1 ns so that the settings of time 0 are in place.
  bit loopback [2];
  bit uncabled [8];
  bit signal_drop [8];
  bit rx_stop [8];
  bit far_mode_128 [2];
  real rx_phase [8];

  bit core_stop;
  bit tx_stop;
  bit apb_stop;

  initial begin
    core_clk = 0;
    core_stop = 0;
    #1;
    forever begin
      if (core_stop && !core_clk)
        wait (!core_stop);
      #(core_period / 2.0) core_clk = ~core_clk;
    end
  end

  initial begin
    apb_clk = 0;
    #1.37;
    forever begin
      if (apb_stop && !apb_clk)
        wait (!apb_stop);
      #5 apb_clk = ~apb_clk;
    end
  end

  initial begin
    scan_clk = 0;
    scan_en = 0;
    test_mode = 0;
    scan_in = '0;
  end

  // scan_clk runs only while scan_run is set, and always stops low.
  bit scan_run;

  initial begin
    scan_run = 0;
    #1;
    forever begin
      if (!scan_run)
        wait (scan_run);
      #2.5 scan_clk = 1;
      #2.5 scan_clk = 0;
    end
  end

  for (genvar q = 0; q < 2; q++) begin : g_tx_clock
    initial begin
      tx_clk[q] = 0;
      #(1.21 + 0.29 * q);
      forever begin
        if (tx_stop && !tx_clk[q])
          wait (!tx_stop);
        #((serdes_rate[4 * q] === 1'b1) ? HALF_PERIOD_128 : HALF_PERIOD_64) tx_clk[q] = ~tx_clk[q];
      end
    end
  end

  for (genvar n = 0; n < 8; n++) begin : g_rx_clock
    initial begin
      rx_clk_gen[n] = 0;
      #1;
      #(rx_phase[n]);
      forever begin
        if (rx_stop[n] && !rx_clk_gen[n])
          wait (!rx_stop[n]);
        #(far_mode_128[n / 4] ? HALF_PERIOD_128 : HALF_PERIOD_64) rx_clk_gen[n] = ~rx_clk_gen[n];
      end
    end
    assign rx_clk[n] = loopback[n / 4] ? tx_clk[n / 4] : rx_clk_gen[n];
  end

  always @(posedge core_clk)
    core_cycle <= core_cycle + 1;

  // BENCH VIEW OF THE CONFIGURATION
  bit dut_mode_128 [2];
  int dut_period [2];
  int far_period [2];
  int lane_offset [8];

  // FAR END
  // Streams 0-7 are 64GFC lanes and 8-9 the 128GFC groups. The far end transmits from time 0,
  // whether or not the near end listens.
  bit_queue far_bits [16];
  int far_index [10];
  int error_max [10];
  int error_percent [10];
  bit marker_errors [10];
  int bad_every [10];
  int bad_serial [10];
  int bad_markers [8];          // per lane, damaged markers still to send
  int bad_marker_delay [8];     // per lane, good markers to send first
  int hunt_markers [8];         // per lane, markers after the bad ones, inexact and exact in turn
  int bad_run [8];              // per lane, damaged markers sent in a row
  int bad_triple;               // damaged markers take the 20 sets of three symbols in turn

  localparam logic [5:0] BAD_TRIPLES [20] = '{6'h07, 6'h0B, 6'h13, 6'h23, 6'h0D, 6'h15, 6'h25, 6'h19, 6'h29, 6'h31,
                                              6'h0E, 6'h16, 6'h26, 6'h1A, 6'h2A, 6'h32, 6'h1C, 6'h2C, 6'h34, 6'h38};
  bit hunt_period [10];
  int long_locators [10];
  int skip_window [10];
  record_queue expect_q [16];

  function automatic block_t random_client_block();
    if (rand_range(0, 99) < 70)
      return data_block({rand32(), rand32()});
    return control_block(CONTROL_TYPES[rand_range(0, 14)], {rand32(), 24'(rand32())});
  endfunction

  function automatic void flip_symbol(ref symbol_q_t codeword, ref bit used [], input int position);
    codeword[position] = codeword[position] ^ symbol_t'(rand_range(1, 1023));
    used[position] = 1;
  endfunction

  function automatic int free_position(ref bit used [], input int low, input int high);
    int position;
    do
      position = rand_range(low, high);
    while (used[position]);
    return position;
  endfunction

  // Errors c * x^s * g'(x), where g' has every root of the generator but the last, leave all
  // syndromes but the last at zero. The solver then ends with a register length of 2t, above t.
  function automatic int add_long_locator(int t, int n, bit marker, ref symbol_q_t codeword);
    symbol_q_t partial;
    symbol_q_t next;
    symbol_t scale;
    int shift;
    int weight;
    partial.push_back(1);
    for (int i = 0; i < 2 * t - 1; i++) begin
      next.delete();
      for (int k = 0; k <= partial.size(); k++)
        next.push_back(((k > 0) ? partial[k - 1] : symbol_t'(0)) ^
                       ((k < partial.size()) ? gf_mul(partial[k], gf_alpha(i)) : symbol_t'(0)));
      partial = next;
    end
    scale = symbol_t'(rand_range(1, 1023));
    shift = rand_range(0, n - 2 * t - (marker ? 24 : 0));
    weight = 0;
    foreach (partial[k]) begin
      codeword[n - 1 - shift - k] = codeword[n - 1 - shift - k] ^ gf_mul(scale, partial[k]);
      if (partial[k] != 0)
        weight++;
    end
    return weight;
  endfunction

  function automatic void add_errors(int stream, bit mode, cw_record record, ref symbol_q_t codeword);
    bit used [];
    symbol_q_t original;
    int t;
    int n;
    int count;
    int target;
    int lanes;
    bit fail_flag;
    int corrected;

    t = code_t(mode);
    n = code_n(mode);
    lanes = mode ? 4 : 1;
    used = new[n];
    count = 0;
    original = codeword;

    // marker damage
    if (record.marker) begin
      bit damaged;
      damaged = 0;
      hunt_period[stream] = 0;
      for (int lane = 0; lane < 8; lane++) begin
        if (mode ? lane / 4 != stream - 8 : lane != stream)
          continue;
        if (bad_markers[lane] == 0 && hunt_markers[lane] > 0) begin
          if (hunt_markers[lane] % 2 == 0) begin
            flip_symbol(codeword, used, marker_position(mode, lane, 5));
            count++;
            note($sformatf("stream %0d: marker of codeword %0d sent with a wrong lane symbol while lane %0d hunts",
                           stream, record.index, lane));
          end
          hunt_markers[lane]--;
          hunt_period[stream] = 1;
          damaged = 1;
          skip_window[stream] = 4 * far_period[stream >= 8 ? stream - 8 : stream / 4] + 2;
          continue;
        end
        if (bad_markers[lane] == 0) begin
          bad_run[lane] = 0;
          continue;
        end
        if (bad_marker_delay[lane] > 0) begin
          bad_marker_delay[lane]--;
          bad_run[lane] = 0;
          continue;
        end
        for (int k = 0; k < 6; k++) begin
          if (BAD_TRIPLES[bad_triple % 20][k]) begin
            flip_symbol(codeword, used, marker_position(mode, lane, k));
            count++;
          end
        end
        bad_triple++;
        bad_markers[lane]--;
        bad_run[lane]++;
        if (bad_run[lane] == 3)
          record.lost = 1;
        damaged = 1;
        note($sformatf("stream %0d: marker of codeword %0d sent with three symbols of lane %0d damaged",
                       stream, record.index, lane));
        skip_window[stream] = 4 * far_period[stream >= 8 ? stream - 8 : stream / 4] + 2;
      end
      if (!damaged && marker_errors[stream]) begin
        for (int lane = 0; lane < lanes; lane++) begin
          int hits;
          hits = rand_range(0, 2);
          for (int h = 0; h < hits && count < t / 2; h++) begin
            int k;
            do
              k = rand_range(0, 5);
            while (used[marker_position(mode, lane, k)]);
            flip_symbol(codeword, used, marker_position(mode, lane, k));
            count++;
          end
        end
      end
    end

    record.unlocked = hunt_period[stream];

    // uncorrectable codewords
    if (bad_every[stream] > 0 && record.index % bad_every[stream] == 1 && long_locators[stream] > 0) begin
      long_locators[stream]--;
      record.bad = 1;
      record.errors = add_long_locator(t, n, record.marker, codeword);
      original = codeword;
      rs_decode(original, t, fail_flag, corrected);
      if (!fail_flag)
        fail($sformatf("stream %0d: the model corrects a long locator pattern", stream));
      return;
    end
    if (bad_every[stream] > 0 && record.index % bad_every[stream] == 1) begin
      target = t + 1 + bad_serial[stream] % 5;
      bad_serial[stream]++;
      do begin
        symbol_q_t trial;
        codeword = original;
        foreach (used[i])
          used[i] = 0;
        for (int e = 0; e < target; e++)
          flip_symbol(codeword, used, free_position(used, record.marker ? 24 : 0, n - 1));
        trial = codeword;
        rs_decode(trial, t, fail_flag, corrected);
      end while (!fail_flag);
      record.bad = 1;
      record.errors = target;
      return;
    end

    // correctable errors
    if (error_max[stream] > 0 && rand_range(0, 99) < error_percent[stream]) begin
      target = rand_range(1, error_max[stream]);
      if (rand_range(0, 3) == 0)
        target = error_max[stream];
      while (count < target && count < t) begin
        flip_symbol(codeword, used, free_position(used, record.marker ? 24 : 0, n - 1));
        count++;
      end
    end
    record.errors = count;
  endfunction

  function automatic void far_generate(int lane);
    int group;
    int stream;
    bit mode;
    int lanes;
    cw_record record;
    symbol_q_t codeword;

    group = lane / 4;
    mode = far_mode_128[group];
    stream = mode ? 8 + group : lane;
    lanes = mode ? 4 : 1;
    record = new();
    record.index = far_index[stream];
    far_index[stream]++;
    record.marker = (record.index % far_period[group] == 0);
    if (verbose && lane == 0)
      note($sformatf("far end lane 0 codeword %0d marker %0d", record.index, record.marker));
    for (int b = 0; b < (record.marker ? MARKER_CLIENT_BLOCKS : CLIENT_BLOCKS); b++)
      record.blocks.push_back(random_client_block());
    codeword = build_codeword(record.blocks, record.marker, mode);
    add_errors(stream, mode, record, codeword);
    if (skip_window[stream] > 0) begin
      record.skippable = 1;
      skip_window[stream]--;
    end
    for (int j = 0; j < codeword.size(); j++) begin
      int target;
      symbol_t s;
      target = mode ? 4 * group + j % 4 : lane;
      s = codeword[j];
      for (int i = 0; i < 10; i++)
        far_bits[slot(target)].items.push_back(s[i]);
    end
    expect_q[slot(stream)].items.push_back(record);
    if (verbose && lane == 0)
      note($sformatf("  first blocks %h %h errors %0d", record.blocks[0], record.blocks[1], record.errors));
  endfunction

  // Restarts the far end of a group, with each lane's offset in filler bits.
  function automatic void far_restart(int group, bit mode, int period);
    far_mode_128[group] = mode;
    far_period[group] = period;
    for (int lane = 4 * group; lane < 4 * group + 4; lane++) begin
      far_bits[slot(lane)].items.delete();
      for (int i = 0; i < lane_offset[lane]; i++)
        far_bits[slot(lane)].items.push_back(rand32() % 2);
      expect_q[slot(lane)].items.delete();
    end
    expect_q[slot(8 + group)].items.delete();
  endfunction

  // Codewords are built in a process of their own, which keeps the per-cycle blocks light.
  event far_request;

  always @(far_request)
    for (int lane = 0; lane < 8; lane++)
      while (!loopback[lane / 4] && far_bits[slot(lane)].items.size() < 2 * lane_codeword_bits(far_mode_128[lane / 4]))
        far_generate(lane);

  // PMA RECEIVE AND SERDES MODEL
  // Signal detect follows the far end transmitting: in loopback that is the lane's own transmit
  // output, which stays all zeros while its transmit side is in reset. A signal drop clears signal
  // detect alone and leaves the data and adaptation running.
  int activity [8];
  int adapt_count [8];

  for (genvar n = 0; n < 8; n++) begin : g_pma_rx
    always @(posedge rx_clk[n]) begin
      logic [79:0] word;
      bit signal;
      bit rate_ok;
      if (loopback[n / 4]) begin
        word = uncabled[n] ? 80'h0 : pma_tx_data[n];
      end else if (uncabled[n]) begin
        word = '0;
      end else if (far_bits[slot(n)].items.size() < 80) begin
        word = '0;
        -> far_request;
      end else begin
        for (int i = 0; i < 80; i++)
          word[i] = far_bits[slot(n)].items.pop_front();
        if (far_bits[slot(n)].items.size() < 2 * lane_codeword_bits(far_mode_128[n / 4]))
          -> far_request;
      end
      pma_rx_data[n] <= word;

      if (word != 0)
        activity[n] = 64;
      else if (activity[n] > 0)
        activity[n] = activity[n] - 1;
      signal = loopback[n / 4] ? (activity[n] > 0) : !uncabled[n];
      rate_ok = loopback[n / 4] || ((serdes_rate[n] === 1'b1) == far_mode_128[n / 4]);
      if (signal && rate_ok)
        adapt_count[n] = (adapt_count[n] < 1000) ? adapt_count[n] + 1 : adapt_count[n];
      else
        adapt_count[n] = 0;
      serdes_sig_det[n] <= signal && !signal_drop[n];
      serdes_adapt_done[n] <= (adapt_count[n] >= 24);
    end
  end

  // CLIENT RECEIVE CHECKER
  // A 64GFC lane is its own stream. A 128GFC group is one stream dealt over its four ports in
  // turn, so turns are checked in dealing order.
  block_queue rx_partial [16];
  turn_queue rx_turns [16];
  int deal_pointer [2];
  bit rx_synced [10];
  bit rx_disrupt [10];
  longint disrupt_until [2];
  int rx_junk [10];
  int skipped_records [10];
  int ready_policy [8];
  longint stall_until [8];
  int good_turns [8];
  int bad_turns [8];
  int dropped_turns [8];
  int corrected_cw [8];
  int corrected_symbols [8];
  bit timing_on;
  longint timing_first [8];
  longint timing_last [8];
  int timing_count [8];
  int core_low_cycles;

  // 0 no match, 1 exact, 2 uncorrectable (last four blocks error), 3 cut by backpressure
  function automatic int match_kind(cw_record record, turn_record turn);
    int full;
    int size;
    bit marked;
    full = record.marker ? MARKER_CLIENT_BLOCKS : CLIENT_BLOCKS;
    size = turn.blocks.size();
    if (size == 0)
      return 0;
    marked = (size == full);
    for (int i = size - 4; i < size && marked; i++)
      if (turn.blocks[i] !== ERROR_BLOCK)
        marked = 0;
    if (record.bad)
      return marked ? 2 : 0;
    if (size == full && same_blocks(turn.blocks, record.blocks))
      return 1;

    // A codeword lost around a lock loss may arrive completed and marked uncorrectable.
    if (record.skippable && marked)
      return 2;
    if (turn.blocks[size - 1] === ERROR_BLOCK && size <= full) begin
      for (int i = 0; i < size - 1; i++)
        if (turn.blocks[i] !== record.blocks[i])
          return 0;
      return 3;
    end
    return 0;
  endfunction

  function automatic void account_turn(int stream, int port, int kind, cw_record record, turn_record turn);
    if (record.unlocked)
      fail($sformatf("port %0d delivered codeword %0d of stream %0d, sent while the lane had no two exact markers",
                     port, record.index, stream));

    // Lock falls at the third bad marker in a row, so the codeword that it starts is never
    // received and takes no turn, at 128GFC too.
    if (record.lost)
      fail($sformatf("port %0d delivered codeword %0d of stream %0d, which starts at a third bad marker in a row",
                     port, record.index, stream));
    case (kind)
      1: begin
        good_turns[port]++;
        if (record.errors > 0) begin
          corrected_cw[port]++;
          corrected_symbols[port] += record.errors;
        end
        if (timing_on) begin
          if (timing_count[port] == 0)
            timing_first[port] = turn.cycle;
          timing_last[port] = turn.cycle;
          timing_count[port]++;
        end
      end
      2: bad_turns[port]++;
      3: dropped_turns[port]++;
      default: ;
    endcase
  endfunction

  function automatic string describe_mismatch(cw_record record, turn_record turn);
    int full;
    full = record.marker ? MARKER_CLIENT_BLOCKS : CLIENT_BLOCKS;
    if (turn.blocks.size() != full)
      return $sformatf("%0d blocks, expected %0d", turn.blocks.size(), full);
    foreach (turn.blocks[i])
      if (turn.blocks[i] !== record.blocks[i])
        return $sformatf("block %0d is %h, expected %h (%0d symbol errors sent, marker %0d)", i, turn.blocks[i],
                         record.blocks[i], record.errors, record.marker);
    return "blocks equal";
  endfunction

  function automatic void check_turn(int stream, int port, turn_record turn);
    int kind;
    int position;
    kind = 0;
    position = 0;

    if (rx_synced[stream]) begin
      for (position = 0; position < expect_q[slot(stream)].items.size(); position++) begin
        kind = match_kind(expect_q[slot(stream)].items[position], turn);
        if (kind != 0 || !expect_q[slot(stream)].items[position].skippable)
          break;
      end
      if (kind != 0) begin
        if (rx_disrupt[stream] && core_cycle > disrupt_until[stream >= 8 ? stream - 8 : stream / 4])
          rx_disrupt[stream] = 0;
        skipped_records[stream] += position;
        for (int i = 0; i < position; i++)
          void'(expect_q[slot(stream)].items.pop_front());
        account_turn(stream, port, kind, expect_q[slot(stream)].items.pop_front(), turn);
        return;
      end
      if (!rx_disrupt[stream]) begin
        if (expect_q[slot(stream)].items.size() == 0)
          fail($sformatf("port %0d delivered a codeword that was never sent", port));
        else
          fail($sformatf("port %0d codeword %0d of stream %0d: %s", port, expect_q[slot(stream)].items[0].index, stream,
                         describe_mismatch(expect_q[slot(stream)].items[0], turn)));
      end
      rx_synced[stream] = 0;
    end

    // resynchronize on content
    for (position = 0; position < expect_q[slot(stream)].items.size(); position++) begin
      if (!expect_q[slot(stream)].items[position].bad) begin
        kind = match_kind(expect_q[slot(stream)].items[position], turn);
        if (kind == 1 || (kind == 3 && turn.blocks.size() > 4))
          break;
        kind = 0;
      end
    end
    if (kind != 0) begin
      for (int i = 0; i < position; i++)
        void'(expect_q[slot(stream)].items.pop_front());
      account_turn(stream, port, kind, expect_q[slot(stream)].items.pop_front(), turn);
      rx_synced[stream] = 1;
      rx_disrupt[stream] = 0;
      rx_junk[stream] = 0;
      return;
    end
    rx_junk[stream]++;
    if (verbose)
      note($sformatf("port %0d: unmatched codeword of %0d blocks, first %h %h, last %h; %0d sent from %0d", port, turn.blocks.size(),
                     turn.blocks[0], turn.blocks[1], turn.blocks[turn.blocks.size() - 1], expect_q[slot(stream)].items.size(),
                     expect_q[slot(stream)].items.size() > 0 ? expect_q[slot(stream)].items[0].index : -1));
    if (verbose)
      foreach (expect_q[slot(stream)].items[i])
        if (expect_q[slot(stream)].items[i].blocks[0] === turn.blocks[0]) begin
          string detail;
          detail = "";
          foreach (turn.blocks[b])
            if (b < expect_q[slot(stream)].items[i].blocks.size() && turn.blocks[b] !== expect_q[slot(stream)].items[i].blocks[b])
              detail = {detail, $sformatf(" %0d", b)};
          note($sformatf("  like codeword %0d: %s; blocks differ:%s", expect_q[slot(stream)].items[i].index,
                         describe_mismatch(expect_q[slot(stream)].items[i], turn), detail));
        end
    if (rx_junk[stream] == 12)
      fail($sformatf("port %0d: twelve codewords in a row match nothing that was sent", port));
  endfunction

  function automatic void process_turns(int port);
    int group;
    group = port / 4;
    if (!dut_mode_128[group]) begin
      while (rx_turns[slot(port)].items.size() > 0)
        check_turn(port, port, rx_turns[slot(port)].items.pop_front());
      return;
    end
    while (rx_turns[slot(4 * group + deal_pointer[group])].items.size() > 0) begin
      int next;
      next = 4 * group + deal_pointer[group];
      check_turn(8 + group, next, rx_turns[slot(next)].items.pop_front());
      deal_pointer[group] = (deal_pointer[group] + 1) % 4;
    end
  endfunction

  event turn_done;

  always @(turn_done)
    for (int port = 0; port < 8; port++)
      process_turns(port);

  function automatic void clear_rx_port(int port);
    rx_partial[slot(port)].items.delete();
    rx_turns[slot(port)].items.delete();
  endfunction

  always @(posedge core_clk)
    core_low_cycles <= (core_rst_n === 1'b0) ? core_low_cycles + 1 : 0;

  for (genvar n = 0; n < 8; n++) begin : g_client_rx
    always @(posedge core_clk) begin
      if (core_low_cycles >= 1 && core_rst_n === 1'b0 && client_rx_valid[n] === 1'b1 && client_rx_ready[n] === 1'b1)
        fail($sformatf("client_rx_valid_%0d during core reset", n));
      if (core_rst_n === 1'b1 && test_mode === 1'b0 && client_rx_valid[n] === 1'b1 && client_rx_ready[n] === 1'b1) begin
        rx_partial[slot(n)].items.push_back(client_rx_data[n]);
        if (client_rx_last[n] === 1'b1) begin
          turn_record turn;
          turn = new();
          turn.cycle = core_cycle;
          turn.blocks = rx_partial[slot(n)].items;
          rx_partial[slot(n)].items.delete();
          rx_turns[slot(n)].items.push_back(turn);
          -> turn_done;
        end
      end
      if (core_cycle < stall_until[n])
        client_rx_ready[n] <= 1'b0;
      else if (ready_policy[n] > 0)
        client_rx_ready[n] <= (rand_range(0, 99) >= ready_policy[n]);
      else
        client_rx_ready[n] <= 1'b1;
    end
  end

  // CLIENT TRANSMIT DRIVER
  // The block on client_tx_data is taken in a cycle with client_tx_ready high; with valid low the
  // slot is filled, an error block inside a frame and an idle block between frames.
  block_queue tx_partial [16];
  turn_queue tx_turns [16];
  block_t tx_next [8];
  int tx_gap_percent [8];
  int tx_invalid_percent;
  bit tx_frame_state [8];

  // TRANSMIT RESET WATCH
  longint tx_slots [8];         // slots offered since time 0
  longint tx_slot_after [8];    // core cycle of the first slot once armed with -1
  bit tx_closed [2];            // the quad's ports must offer no slot
  int tx_closed_slots [8];
  realtime tx_closed_last [8];
  bit tx_first_turn [8];        // the next turn to close is the first after a reset
  int tx_first_slots [8];
  bit tx_valid_hold [8];        // valid stays high until the port's first slot after a reset

  // Turn k of a 128GFC group opens on port 4g + k, so a port's first turn after a reset is turn
  // port % 4 there, and turn 0 at 64GFC.
  function automatic int first_turn(int port);
    return dut_mode_128[port / 4] ? port % 4 : 0;
  endfunction

  function automatic int first_turn_slots(int port);
    return (first_turn(port) % dut_period[port / 4] == 0) ? MARKER_CLIENT_BLOCKS : CLIENT_BLOCKS;
  endfunction

  // Transmit streams of a quad: its four lanes at 64GFC, the group stream at 128GFC.
  function automatic bit quad_stream(int quad, int stream);
    if (dut_mode_128[quad])
      return stream == 8 + quad;
    return stream >= 4 * quad && stream < 4 * quad + 4;
  endfunction

  function automatic block_t invalid_block();
    if (rand_range(0, 1) == 0)
      return {rand32(), rand32(), 2'(rand_range(0, 1) * 3)};
    return control_block(8'h00, {rand32(), 24'(rand32())});
  endfunction

  function automatic void clear_tx_port(int port);
    tx_partial[slot(port)].items.delete();
    tx_turns[slot(port)].items.delete();
  endfunction

  for (genvar n = 0; n < 8; n++) begin : g_client_tx
    always @(posedge core_clk) begin
      bit taken;
      bit valid;
      taken = 0;
      if (core_low_cycles >= 1 && core_rst_n === 1'b0 && client_tx_ready[n] === 1'b1)
        fail($sformatf("client_tx_ready_%0d during core reset", n));
      if (client_tx_ready[n] === 1'b1) begin
        tx_slots[n]++;
        if (tx_slot_after[n] < 0)
          tx_slot_after[n] = core_cycle;
      end
      if (tx_closed[n / 4] && (client_tx_ready[n] === 1'b1 || client_tx_last[n] === 1'b1)) begin
        tx_closed_slots[n]++;
        tx_closed_last[n] = $realtime;
      end
      if (core_rst_n === 1'b1 && test_mode === 1'b0 && client_tx_ready[n] === 1'b1) begin
        if (client_tx_valid[n] === 1'b1) begin
          tx_partial[slot(n)].items.push_back(sanitize(client_tx_data[n]));
          taken = 1;
        end else begin
          tx_partial[slot(n)].items.push_back(fill_block(client_tx_frame[n] === 1'b1));
        end
        if (client_tx_last[n] === 1'b1) begin
          turn_record turn;
          if (tx_partial[slot(n)].items.size() != CLIENT_BLOCKS && tx_partial[slot(n)].items.size() != MARKER_CLIENT_BLOCKS)
            fail($sformatf("client_tx_last_%0d closed a turn of %0d slots", n, tx_partial[slot(n)].items.size()));
          if (tx_first_turn[n]) begin
            tx_first_turn[n] = 0;
            tx_first_slots[n] = tx_partial[slot(n)].items.size();
          end
          turn = new();
          turn.cycle = core_cycle;
          turn.blocks = tx_partial[slot(n)].items;
          tx_partial[slot(n)].items.delete();
          tx_turns[slot(n)].items.push_back(turn);
        end
      end
      if (taken) begin
        tx_valid_hold[n] = 0;
        if (rand_range(0, 999) < tx_invalid_percent * 10)
          tx_next[n] = invalid_block();
        else
          tx_next[n] = random_client_block();
      end
      if (rand_range(0, 99) < 4)
        tx_frame_state[n] = !tx_frame_state[n];
      valid = (rand_range(0, 99) >= tx_gap_percent[n]) || tx_valid_hold[n];
      client_tx_valid[n] <= valid;
      client_tx_data[n] <= valid ? tx_next[n] : {rand32(), rand32(), 2'(rand32())};
      client_tx_frame[n] <= tx_frame_state[n];
    end
  end

  // PMA TRANSMIT CHECKER
  // Each lane searches its bits for the marker pattern, then cuts the stream into codewords (a
  // lane slice of 1320 bits at 128GFC). Every codeword must be valid, carry a marker exactly
  // when its count from the first marker is a multiple of M, and hold the next client turn.
  logic [59:0] tx_shift [8];
  bit tx_framed [8];
  bit_queue tx_stream_bits [16];
  slice_queue tx_slices [16];
  longint tx_bit_count [8];
  longint tx_slice_start [8];
  longint tx_last_marker_bit [8];
  int tx_marker_gap [8];
  int tx_count [10];
  int tx_serial [10];
  int tx_codewords [8];
  int tx_unmatched [10];
  bit tx_port_synced [8];
  bit tx_group_synced [2];
  int tx_next_port [2];
  bit tx_in_reset_check [2];
  int tx_break [2];             // 1 a break is expected, 2 seen and not yet resynchronized
  int tx_restart [8];           // after a tx reset: 1 waits for an idle word, 2 for the first busy one
  bit tx_first_codeword [10];   // the stream's next codeword is its first after a tx reset
  string tx_restart_verdict [10];

  function automatic void tx_resync_lane(int lane);
    tx_framed[lane] = 0;
    tx_shift[lane] = '0;
    tx_stream_bits[slot(lane)].items.delete();
    tx_slices[slot(lane)].items.delete();
    tx_port_synced[lane] = 0;
    tx_last_marker_bit[lane] = -1;
  endfunction

  function automatic void tx_resync_group(int group);
    for (int lane = 4 * group; lane < 4 * group + 4; lane++)
      tx_resync_lane(lane);
    tx_group_synced[group] = 0;
    tx_unmatched[group] = 0;
    tx_unmatched[8 + group] = 0;
  endfunction

  // Finds the turn of a port that matches, dropping older turns; returns 1 when found.
  function automatic bit take_turn(int port, block_q_t blocks, bit search);
    int position;
    if (!search) begin
      if (tx_turns[slot(port)].items.size() == 0)
        return 0;
      if (same_blocks(tx_turns[slot(port)].items[0].blocks, blocks)) begin
        void'(tx_turns[slot(port)].items.pop_front());
        return 1;
      end
      return 0;
    end
    for (position = 0; position < tx_turns[slot(port)].items.size(); position++)
      if (same_blocks(tx_turns[slot(port)].items[position].blocks, blocks))
        break;
    if (position == tx_turns[slot(port)].items.size())
      return 0;
    for (int i = 0; i <= position; i++)
      void'(tx_turns[slot(port)].items.pop_front());
    return 1;
  endfunction

  // The first codeword after a tx reset must be turn 0: a marker codeword that carries the first
  // turn closed on port 4g (port N at 64GFC) after the reset. The turns that follow on each port
  // are then taken in order.
  function automatic void tx_first_after_reset(int stream, symbol_q_t codeword);
    int group;
    bit mode;
    int port;
    bit marker;
    block_q_t blocks;

    group = stream >= 8 ? stream - 8 : stream / 4;
    mode = stream >= 8;
    port = mode ? 4 * group : stream;
    tx_first_codeword[stream] = 0;
    if (!rs_is_codeword(codeword, code_t(mode))) begin
      tx_restart_verdict[stream] = "not a codeword";
      if (mode)
        tx_resync_group(group);
      else
        tx_resync_lane(stream);
      return;
    end
    marker = has_marker(codeword);
    blocks = codeword_blocks(codeword, marker);
    if (!marker)
      tx_restart_verdict[stream] = "a codeword without marker";
    else if (!take_turn(port, blocks, 0))
      tx_restart_verdict[stream] = $sformatf("a marker codeword that is not the first turn of port %0d", port);
    else
      tx_restart_verdict[stream] = "ok";
    tx_count[stream] = 1;
    tx_codewords[port]++;
    tx_unmatched[stream] = 0;
    if (mode) begin
      tx_group_synced[group] = 1;
      tx_next_port[group] = 1;
      for (int p = 4 * group; p < 4 * group + 4; p++)
        tx_port_synced[p] = 1;
    end else begin
      tx_port_synced[port] = 1;
    end
    tx_serial[stream]++;
  endfunction

  function automatic void tx_codeword(int stream, symbol_q_t codeword);
    int group;
    bit mode;
    bit marker;
    bit expected_marker;
    block_q_t blocks;
    int port;
    bit found;
    cw_record record;

    group = stream >= 8 ? stream - 8 : stream / 4;
    mode = stream >= 8;
    if (tx_first_codeword[stream]) begin
      tx_first_after_reset(stream, codeword);
      return;
    end
    if (!rs_is_codeword(codeword, code_t(mode))) begin
      if (tx_break[group] != 0) begin
        tx_break[group] = 2;
        if (mode)
          tx_resync_group(group);
        else
          tx_resync_lane(stream);
        return;
      end
      fail($sformatf("transmit stream %0d: codeword %0d after the marker is not a codeword", stream, tx_count[stream]));
      if (mode)
        tx_resync_group(group);
      else
        tx_resync_lane(stream);
      return;
    end
    marker = has_marker(codeword);
    if (verbose)
      note($sformatf("transmit stream %0d: codeword %0d marker %0d", stream, tx_count[stream], marker));
    expected_marker = (tx_count[stream] % dut_period[group] == 0);
    if (marker != expected_marker)
      fail($sformatf("transmit stream %0d: codeword %0d marker %0d, expected %0d with M = %0d",
                     stream, tx_count[stream], marker, expected_marker, dut_period[group]));
    tx_count[stream]++;
    blocks = codeword_blocks(codeword, marker);

    found = 0;
    if (!mode) begin
      port = stream;
      found = take_turn(port, blocks, !tx_port_synced[port]);
      if (found)
        tx_port_synced[port] = 1;
    end else if (tx_group_synced[group]) begin
      port = 4 * group + tx_next_port[group];
      found = take_turn(port, blocks, !tx_port_synced[port]);
      if (found)
        tx_port_synced[port] = 1;
    end else begin
      for (int p = 0; p < 4 && !found; p++) begin
        port = 4 * group + p;
        found = take_turn(port, blocks, 1);
      end
      if (found) begin
        tx_group_synced[group] = 1;
        tx_port_synced[port] = 1;
      end
    end

    if (found) begin
      if (tx_break[group] == 2 || core_cycle > disrupt_until[group])
        tx_break[group] = 0;
      if (mode)
        tx_next_port[group] = (port % 4 + 1) % 4;
      tx_codewords[port]++;
      tx_unmatched[stream] = 0;
    end else if (mode && tx_group_synced[group]) begin
      fail($sformatf("transmit group %0d: codeword %0d is not the next turn of port %0d", group, tx_count[stream] - 1, port));
      tx_group_synced[group] = 0;
      for (int p = 4 * group; p < 4 * group + 4; p++)
        tx_port_synced[p] = 0;
    end else if (!mode && tx_port_synced[stream]) begin
      fail($sformatf("transmit lane %0d: codeword %0d is not the next client turn", stream, tx_count[stream] - 1));
      tx_port_synced[stream] = 0;
    end else begin
      tx_unmatched[stream]++;
      if (tx_unmatched[stream] == 6)
        fail($sformatf("transmit stream %0d: six codewords match no client turn", stream));
    end

    if (loopback[group]) begin
      record = new();
      record.index = tx_serial[stream];
      record.marker = marker;
      record.blocks = blocks;
      expect_q[slot(stream)].items.push_back(record);
    end
    tx_serial[stream]++;
  endfunction

  function automatic void tx_cut_slices(int lane);
    int slice_bits;
    symbol_q_t slice;
    logic [59:0] pattern;
    slice_bits = lane_codeword_bits(dut_mode_128[lane / 4]);
    pattern = marker_pattern(dut_mode_128[lane / 4], lane);
    while (tx_stream_bits[slot(lane)].items.size() >= slice_bits) begin
      slice.delete();
      for (int j = 0; j < slice_bits / 10; j++) begin
        symbol_t symbol;
        for (int i = 0; i < 10; i++)
          symbol[i] = tx_stream_bits[slot(lane)].items.pop_front();
        slice.push_back(symbol);
      end
      if (slice[0] == pattern[9:0] && slice[1] == pattern[19:10]) begin
        if (tx_last_marker_bit[lane] >= 0)
          tx_marker_gap[lane] = int'(tx_slice_start[lane] - tx_last_marker_bit[lane]);
        tx_last_marker_bit[lane] = tx_slice_start[lane];
      end
      tx_slice_start[lane] += slice_bits;
      tx_slices[slot(lane)].items.push_back(slice);
    end
  endfunction

  // The first bit set after a tx reset must open the lane's marker pattern. Returns 0, with the
  // lanes that start otherwise in the verdict.
  function automatic bit tx_restart_pattern(int stream, int first, int count);
    string seen;
    seen = "";
    for (int lane = first; lane < first + count; lane++) begin
      logic [59:0] start;
      logic [59:0] pattern;
      pattern = marker_pattern(dut_mode_128[lane / 4], lane);
      for (int k = 0; k < 6; k++)
        start[10 * k +: 10] = tx_slices[slot(lane)].items[0][k];
      if (start !== pattern)
        seen = {seen, $sformatf(" lane %0d starts %h, not the marker pattern %h,", lane, start, pattern)};
    end
    if (seen == "")
      return 1;
    tx_restart_verdict[stream] = seen.substr(1, seen.len() - 2);
    tx_first_codeword[stream] = 0;
    return 0;
  endfunction

  function automatic void tx_take_slices(int group);
    if (!dut_mode_128[group]) begin
      for (int lane = 4 * group; lane < 4 * group + 4; lane++) begin
        if (tx_first_codeword[lane] && tx_slices[slot(lane)].items.size() > 0 && !tx_restart_pattern(lane, lane, 1))
          tx_resync_lane(lane);
        while (tx_slices[slot(lane)].items.size() > 0)
          tx_codeword(lane, tx_slices[slot(lane)].items.pop_front());
      end
      return;
    end
    while (tx_slices[slot(4 * group)].items.size() > 0 && tx_slices[slot(4 * group + 1)].items.size() > 0 &&
           tx_slices[slot(4 * group + 2)].items.size() > 0 && tx_slices[slot(4 * group + 3)].items.size() > 0) begin
      if (tx_first_codeword[8 + group] && !tx_restart_pattern(8 + group, 4 * group, 4)) begin
        tx_resync_group(group);
        return;
      end
      tx_codeword(8 + group, interleave_lanes(tx_slices[slot(4 * group)].items.pop_front(), tx_slices[slot(4 * group + 1)].items.pop_front(),
                                              tx_slices[slot(4 * group + 2)].items.pop_front(), tx_slices[slot(4 * group + 3)].items.pop_front()));
    end
  endfunction

  event slice_ready;

  always @(slice_ready) begin
    for (int lane = 0; lane < 8; lane++)
      tx_cut_slices(lane);
    tx_take_slices(0);
    tx_take_slices(1);
  end

  // Runs for every PMA word, so it only collects bits after the first marker.
  // After a tx reset the lane waits for an idle word and then frames at the first bit set.
  function automatic void tx_lane_bits(int lane, logic [79:0] word);
    logic [59:0] pattern;
    int first;
    pattern = marker_pattern(dut_mode_128[lane / 4], lane);
    first = 0;
    if (tx_restart[lane] == 1 && word == 80'h0)
      tx_restart[lane] = 2;
    if (tx_restart[lane] == 2 && word != 80'h0) begin
      while (!word[first])
        first++;
      tx_restart[lane] = 0;
      tx_framed[lane] = 1;
      tx_slice_start[lane] = tx_bit_count[lane] + first;
      if (!dut_mode_128[lane / 4])
        tx_count[lane] = 0;
      else if (lane % 4 == 0)
        tx_count[8 + lane / 4] = 0;
    end
    for (int i = 0; i < 80; i++) begin
      tx_bit_count[lane]++;
      if (tx_framed[lane]) begin
        if (i >= first)
          tx_stream_bits[slot(lane)].items.push_back(word[i]);
      end else if (tx_restart[lane] == 0) begin
        tx_shift[lane] = {word[i], tx_shift[lane][59:1]};
        if (tx_shift[lane] == pattern) begin
          tx_framed[lane] = 1;
          for (int k = 0; k < 60; k++)
            tx_stream_bits[slot(lane)].items.push_back(pattern[k]);
          tx_slice_start[lane] = tx_bit_count[lane] - 60;
          if (!dut_mode_128[lane / 4])
            tx_count[lane] = 0;
          else if (lane % 4 == 0)
            tx_count[8 + lane / 4] = 0;
        end
      end
    end
    if (tx_stream_bits[slot(lane)].items.size() >= lane_codeword_bits(dut_mode_128[lane / 4]))
      -> slice_ready;
  endfunction

  int tx_reset_cycles [2];

  for (genvar n = 0; n < 8; n++) begin : g_pma_tx
    always @(posedge tx_clk[n / 4]) begin
      if (tx_in_reset_check[n / 4] && tx_reset_cycles[n / 4] > 4 && pma_tx_data[n] !== 80'h0)
        fail($sformatf("pma_tx_data_%0d is not idle while tx_rst_n_%0d is low", n, n / 4));
      if (test_mode === 1'b0 && !$isunknown(pma_tx_data[n]))
        tx_lane_bits(n, pma_tx_data[n]);
    end
  end

  for (genvar q = 0; q < 2; q++) begin : g_tx_reset_count
    always @(posedge tx_clk[q])
      tx_reset_cycles[q] <= (tx_rst_n[q] === 1'b0) ? tx_reset_cycles[q] + 1 : 0;
  end

  // APB MASTER
  // The master follows the clock that the APB domain runs on, which is scan_clk in test mode.
  int apb_accesses;
  wire apb_master_clk = test_mode ? scan_clk : apb_clk;

  task automatic apb_access(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error);
    int waited;
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= wdata;
    @(posedge apb_master_clk);
    apb_penable <= 1'b1;
    waited = 0;
    do begin
      @(posedge apb_master_clk);
      waited++;
    end while (apb_pready !== 1'b1 && waited < 300);
    if (waited >= 300)
      fail($sformatf("APB access to %h never completed", address));
    rdata = apb_prdata;
    error = (apb_pslverr !== 1'b0);
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    apb_accesses++;
  endtask

  // Starts on the next rising edge of the APB clock.
  task automatic apb_read(input logic [15:0] address, output logic [31:0] rdata, output bit error);
    @(posedge apb_master_clk);
    apb_access(0, address, 32'h0, rdata, error);
  endtask

  task automatic apb_write(input logic [15:0] address, input logic [31:0] wdata, output bit error);
    logic [31:0] unused;
    @(posedge apb_master_clk);
    apb_access(1, address, wdata, unused, error);
  endtask

  // Retries while the register side still answers with pslverr after a reset.
  task automatic apb_read_ok(input logic [15:0] address, output logic [31:0] rdata);
    bit error;
    for (int attempt = 0; attempt < 40; attempt++) begin
      apb_read(address, rdata, error);
      if (!error)
        return;
      #200;
    end
    fail($sformatf("APB read of %h answers pslverr", address));
  endtask

  task automatic apb_write_ok(input logic [15:0] address, input logic [31:0] wdata);
    bit error;
    for (int attempt = 0; attempt < 40; attempt++) begin
      apb_write(address, wdata, error);
      if (!error)
        return;
      #200;
    end
    fail($sformatf("APB write of %h answers pslverr", address));
  endtask

  task automatic expect_register(input logic [15:0] address, input logic [31:0] value, input string what);
    logic [31:0] rdata;
    apb_read_ok(address, rdata);
    if (rdata !== value)
      fail($sformatf("%s: register %h reads %h, expected %h", what, address, rdata, value));
  endtask

  // Reads a register and checks pslverr and the read data of an error.
  task automatic expect_slverr(input bit write, input logic [15:0] address, input logic [31:0] wdata, input string what);
    logic [31:0] rdata;
    bit error;
    @(posedge apb_master_clk);
    apb_access(write, address, wdata, rdata, error);
    if (!error)
      fail($sformatf("%s: no pslverr", what));
    if (!write && rdata !== 32'h0)
      fail($sformatf("%s: read data %h with pslverr", what, rdata));
  endtask

  // An access whose setup phase falls in the first apb_clk cycle after a reset ends. It must
  // complete; pslverr is allowed while the register side flushes, a wrong ID is not.
  task automatic first_access(input string what);
    logic [31:0] rdata;
    bit error;
    apb_access(0, REG_ID, 32'h0, rdata, error);
    if (!error && rdata !== ID_VALUE)
      fail($sformatf("first access after %s read ID as %h", what, rdata));
    note($sformatf("first access after %s: pslverr %0d", what, error));
    expect_register(REG_ID, ID_VALUE, {"access after ", what});
  endtask

  // SEQUENCE TASKS
  task automatic bring_up();
    #30;
    @(posedge apb_clk);
    apb_rst_n <= 1'b1;
    @(posedge core_clk);
    core_rst_n <= 1'b1;
    for (int n = 0; n < 8; n++)
      rx_rst_n[n] = 1'b1;
    tx_rst_n[0] = 1'b1;
    tx_rst_n[1] = 1'b1;

    // The APB crossing may still flush for 16 apb_clk cycles, and answers pslverr until then.
    repeat (16) @(posedge apb_clk);
  endtask

  // Forget what a group's ports and streams carried, around a reset that restarts them.
  // A disruption that a stream has not shown within 600 cycles is taken as not coming.
  function automatic void disrupt_group(int group, bit restart_turns);
    disrupt_until[group] = core_cycle + 600;
    for (int port = 4 * group; port < 4 * group + 4; port++) begin
      rx_disrupt[port] = 1;
      rx_synced[port] = 0;
      if (restart_turns) begin
        clear_rx_port(port);
        clear_tx_port(port);
      end
    end
    rx_disrupt[8 + group] = 1;
    rx_synced[8 + group] = 0;
    if (restart_turns)
      deal_pointer[group] = 0;
    tx_resync_group(group);
  endfunction

  task automatic configure(int group, bit mode, int period);
    bit error;
    far_restart(group, mode, period);
    disrupt_group(group, 0);
    tx_break[group] = 1;
    apb_write(REG_GROUP_CTRL[group], group_ctrl_value(mode, period), error);
    if (error)
      fail($sformatf("GROUP%0d_CTRL write of mode %0d M %0d answers pslverr", group, mode, period));
    dut_mode_128[group] = mode;
    dut_period[group] = period;
    disrupt_group(group, 1);
  endtask

  // Waits until each port in the mask has delivered count more codewords that match.
  task automatic wait_turns(logic [7:0] ports, int count, int timeout_ns, string what);
    int target [8];
    bit done;
    realtime start;
    foreach (target[p])
      target[p] = good_turns[p] + count;
    start = $realtime;
    do begin
      #50;
      done = 1;
      for (int p = 0; p < 8; p++)
        if (ports[p] && good_turns[p] < target[p])
          done = 0;
    end while (!done && $realtime - start < timeout_ns);
    if (!done)
      for (int p = 0; p < 8; p++)
        if (ports[p] && good_turns[p] < target[p])
          fail($sformatf("%s: port %0d delivered %0d of %0d codewords within %0d ns",
                         what, p, good_turns[p] - target[p] + count, count, timeout_ns));
  endtask

  function automatic void set_errors(int stream, int max_errors, int percent, bit markers);
    error_max[stream] = max_errors;
    error_percent[stream] = percent;
    marker_errors[stream] = markers;
  endfunction

  // Reads the counters named in the mask: 0 CW_CORRECTED, 1 CW_UNCORRECTABLE, 2 CW_DROPPED, 3 SYM_CORRECTED.
  task automatic expect_counters(int lane, logic [3:0] which);
    if (which[0])
      expect_register(lane_reg(lane, CW_CORRECTED), corrected_cw[lane], $sformatf("lane %0d CW_CORRECTED", lane));
    if (which[1])
      expect_register(lane_reg(lane, CW_UNCORRECTABLE), bad_turns[lane], $sformatf("lane %0d CW_UNCORRECTABLE", lane));
    if (which[2])
      expect_register(lane_reg(lane, CW_DROPPED), dropped_turns[lane], $sformatf("lane %0d CW_DROPPED", lane));
    if (which[3])
      expect_register(lane_reg(lane, SYM_CORRECTED), corrected_symbols[lane], $sformatf("lane %0d SYM_CORRECTED", lane));
  endtask

  // LANE_STATUS of a lane that is up, and of one whose receiver waits for signal detect
  localparam logic [31:0] STATUS_UP = 32'h39;
  localparam logic [31:0] STATUS_NO_SIGNAL = 32'h22;

  task automatic expect_locked(int lane, bit locked);
    logic [31:0] status;
    apb_read_ok(lane_reg(lane, LANE_STATUS), status);
    if (status[0] !== locked)
      fail($sformatf("lane %0d LANE_STATUS %h, rx locked expected %0d", lane, status, locked));
  endtask

  function automatic void expect_no_skips(logic [9:0] streams, string what);
    for (int s = 0; s < 10; s++)
      if (streams[s] && skipped_records[s] != 0)
        fail($sformatf("%s: stream %0d lost %0d codewords", what, s, skipped_records[s]));
  endfunction

  function automatic void expect_order_clean(string what);
    for (int p = 0; p < 8; p++)
      if (rx_turns[slot(p)].items.size() > 2)
        fail($sformatf("%s: port %0d holds %0d codewords out of dealing order", what, p, rx_turns[slot(p)].items.size()));
  endfunction

  function automatic void expect_transmit(logic [7:0] ports, int minimum, string what);
    for (int p = 0; p < 8; p++)
      if (ports[p] && tx_codewords[p] < minimum)
        fail($sformatf("%s: %0d codewords of port %0d seen on the PMA, expected at least %0d",
                       what, tx_codewords[p], p, minimum));
  endfunction

  // Waits for a port to be inside a codeword, then holds its ready low.
  task automatic stall_port(int port, int cycles);
    int waited;
    waited = 0;
    while ((rx_partial[slot(port)].items.size() < 16 || rx_partial[slot(port)].items.size() > 50) && waited < 20000) begin
      @(posedge core_clk);
      waited++;
    end
    stall_until[port] = core_cycle + cycles;
    note($sformatf("port %0d held at block %0d for %0d cycles", port, rx_partial[slot(port)].items.size(), cycles));
    while (core_cycle < stall_until[port])
      @(posedge core_clk);
  endtask

  // TESTS
  task automatic test_workload();
    configure(0, 0, 3);
    configure(1, 0, 3);
    wait_turns(8'hFF, 3, 20000, "workload start");
    for (int s = 0; s < 8; s++)
      set_errors(s, T_64, 75, 1);
    timing_on = 1;
    wait_turns(8'hFF, 12, 30000, "workload");
    for (int s = 0; s < 8; s++)
      set_errors(s, 0, 0, 0);
    wait_turns(8'hFF, 6, 5000, "workload drain");
    timing_on = 0;

    for (int lane = 0; lane < 8; lane++) begin
      expect_counters(lane, 4'b1001);
      expect_register(lane_reg(lane, LOCK_LOSS), 0, $sformatf("lane %0d LOCK_LOSS", lane));
      if (corrected_cw[lane] < 6)
        fail($sformatf("lane %0d: only %0d corrected codewords", lane, corrected_cw[lane]));
      if (tx_marker_gap[lane] != 5440 * 3)
        fail($sformatf("transmit lane %0d markers %0d bits apart, expected %0d", lane, tx_marker_gap[lane], 5440 * 3));
    end
    expect_transmit(8'hFF, 12, "workload");
    expect_no_skips(10'h0FF, "workload");

    begin
      real worst;
      real cycles;
      worst = 0.0;
      for (int p = 0; p < 8; p++) begin
        if (timing_count[p] < 2) begin
          fail($sformatf("port %0d: no throughput figure", p));
        end else begin
          cycles = real'(timing_last[p] - timing_first[p]) / real'(timing_count[p] - 1);
          note($sformatf("lane %0d: %0d corrected of %0d codewords, %0.2f cycles each", p, corrected_cw[p], good_turns[p], cycles));
          if (cycles > worst)
            worst = cycles;
        end
      end
      $display("FIGURE codeword_cycles %0.2f", worst);
    end
  endtask

  // Lane 2 of group 0 lags the others and lane 5 of group 1 leads them. With phases set, lane n
  // starts its markers at bit 10n of the 80-bit word, and an even M keeps them there, so the eight
  // lanes search for the prefix at every symbol position of the word.
  task automatic test_skew128(int period, bit phases);
    for (int n = 0; n < 8; n++) begin
      lane_offset[n] = phases ? 10 * n : 0;
      rx_phase[n] = 0.4 + 0.03 * n;
    end
    for (int n = 0; n < 8; n++) begin
      if (n == 2)
        lane_offset[n] += phases ? SKEW_WORDS_BITS : SKEW_BITS;
      if (n >= 4 && n != 5)
        lane_offset[n] += phases ? SKEW_WORDS_BITS : SKEW_BITS;
    end
    bring_up();
    configure(0, 1, period);
    configure(1, 1, period);
    wait_turns(8'hFF, 3, 30000, "128GFC alignment");
    expect_register(REG_GROUP_STATUS, 32'h3, "both groups aligned");
    set_errors(8, T_128, 60, 1);
    set_errors(9, T_128, 60, 1);
    wait_turns(8'hFF, 5, 30000, "128GFC traffic");
    set_errors(8, 0, 0, 0);
    set_errors(9, 0, 0, 0);
    wait_turns(8'hFF, 3, 10000, "128GFC drain");
    for (int lane = 0; lane < 8; lane++) begin
      expect_counters(lane, 4'b0001);
      if (tx_marker_gap[lane] != 1320 * period)
        fail($sformatf("transmit lane %0d markers %0d bits apart, expected %0d", lane, tx_marker_gap[lane], 1320 * period));
    end
    expect_transmit(8'hFF, 4, "128GFC");
    expect_no_skips(10'h300, "128GFC");
    expect_order_clean("128GFC");

    // loss of signal on one lane of each group in turn
    if (phases) begin
      int lost [2];
      lost = '{2, 7};
      for (int group = 0; group < 2; group++) begin
        logic [31:0] status;
        int lane;
        lane = lost[group];
        signal_drop[lane] = 1;
        rx_disrupt[8 + group] = 1;
        disrupt_until[group] = core_cycle + 600;
        repeat (40) @(posedge core_clk);
        expect_register(lane_reg(lane, LANE_STATUS), STATUS_NO_SIGNAL, $sformatf("lane %0d without signal detect", lane));
        expect_register(lane_reg(lane ^ 1, LANE_STATUS), STATUS_UP,
                        $sformatf("lane %0d while lane %0d has no signal detect", lane ^ 1, lane));
        apb_read_ok(REG_GROUP_STATUS, status);
        if (status[5:0] !== (group ? 6'h01 : 6'h02))
          fail($sformatf("GROUP_STATUS %h while lane %0d has no signal detect", status, lane));
        signal_drop[lane] = 0;
        wait_turns(8'hFF, 3, 30000, $sformatf("after the signal of lane %0d returned", lane));
        expect_register(REG_GROUP_STATUS, 32'h3, $sformatf("both groups aligned after the signal of lane %0d returned", lane));
        expect_register(lane_reg(lane, LANE_STATUS), STATUS_UP, $sformatf("lane %0d after its signal returned", lane));
        expect_no_skips(group ? 10'h100 : 10'h200, $sformatf("the other group during the signal loss of lane %0d", lane));
        skipped_records[8 + group] = 0;
      end
      for (int lane = 0; lane < 8; lane++)
        expect_register(lane_reg(lane, LOCK_LOSS), 32'h0, $sformatf("lane %0d LOCK_LOSS", lane));
      expect_order_clean("128GFC signal loss");
    end
  endtask

  task automatic test_uncorrectable();
    bring_up();
    configure(0, 0, 3);
    configure(1, 1, 5);
    wait_turns(8'hFF, 3, 30000, "start");
    for (int s = 0; s < 4; s++) begin
      set_errors(s, T_64, 60, 0);
      bad_every[s] = 3;
      long_locators[s] = 1;
    end
    set_errors(9, T_128, 60, 0);
    bad_every[9] = 3;
    long_locators[9] = 1;
    wait_turns(8'hFF, 6, 30000, "uncorrectable traffic");
    for (int s = 0; s < 10; s++) begin
      set_errors(s, 0, 0, 0);
      bad_every[s] = 0;
    end
    wait_turns(8'h0F, 6, 10000, "drain");
    wait_turns(8'hF0, 3, 10000, "drain");
    for (int lane = 0; lane < 8; lane++) begin
      expect_counters(lane, 4'b0011);
      if (bad_turns[lane] < 1)
        fail($sformatf("lane %0d delivered no uncorrectable codeword", lane));
    end
    for (int s = 0; s < 10; s++)
      if (long_locators[s] != 0)
        fail($sformatf("stream %0d sent no long locator pattern", s));
    expect_no_skips(10'h30F, "uncorrectable");
    expect_order_clean("uncorrectable");
    expect_transmit(8'hFF, 6, "uncorrectable");
  endtask

  task automatic test_core_reset();
    logic [31:0] rdata;
    bit error;

    bring_up();
    wait_turns(8'hFF, 3, 30000, "start");
    apb_write_ok(REG_SCRATCH, 32'h1234_5678);

    // long core reset in mid-traffic
    // A core reset is asserted 0.3 ns after an edge. At the edge itself the two simulators order
    // it differently against the port registers.
    @(posedge core_clk);
    #0.3;
    core_rst_n = 1'b0;
    disrupt_group(0, 1);
    disrupt_group(1, 1);
    apb_read(REG_ID, rdata, error);
    if (!error)
      fail("APB access during core reset ended without pslverr");
    repeat (5) @(posedge apb_clk);
    core_rst_n <= 1'b1;
    first_access("a core reset");
    expect_register(REG_SCRATCH, 32'h0, "SCRATCH after core reset");
    wait_turns(8'hFF, 3, 30000, "after core reset");
    expect_transmit(8'hFF, 1, "after core reset");

    // one-cycle core reset
    apb_write_ok(REG_SCRATCH, 32'h0BAD_CAFE);
    @(posedge apb_clk);
    #1.1;
    @(posedge core_clk);
    #0.1;
    core_rst_n = 1'b0;
    disrupt_group(0, 1);
    disrupt_group(1, 1);
    @(posedge core_clk);
    #0.1;
    core_rst_n = 1'b1;
    @(posedge apb_clk);
    first_access("a one-cycle core reset");
    expect_register(REG_SCRATCH, 32'h0, "SCRATCH after one-cycle core reset");
    wait_turns(8'hFF, 3, 30000, "after one-cycle core reset");

    // core reset pulses at growing gaps
    // Each pulse starts at a later point of the flushes that the one before began, so some start
    // while an old acknowledgement is still high and the new flush has to wait for it to fall.
    apb_write_ok(REG_SCRATCH, 32'h5EED_0001);
    for (int p = 0; p < 8; p++)
      tx_codewords[p] = 0;
    for (int gap = 20; gap <= 84; gap += 2) begin
      @(posedge core_clk);
      #0.3;
      core_rst_n = 1'b0;
      disrupt_group(0, 1);
      disrupt_group(1, 1);
      repeat (2) @(posedge core_clk);
      #0.3;
      core_rst_n = 1'b1;
      repeat (gap) @(posedge core_clk);
    end
    @(posedge apb_clk);
    first_access("core reset pulses");
    expect_register(REG_SCRATCH, 32'h0, "SCRATCH after core reset pulses");
    expect_register(REG_GROUP_CTRL[0], 32'h0000_0500, "GROUP0_CTRL after core reset pulses");
    wait_turns(8'hFF, 3, 30000, "after core reset pulses");
    expect_transmit(8'hFF, 1, "after core reset pulses");

    // core reset while lane 2 has no rx_clk
    rx_stop[2] = 1;
    #20;
    @(posedge core_clk);
    #0.3;
    core_rst_n = 1'b0;
    disrupt_group(0, 1);
    disrupt_group(1, 1);
    repeat (20) @(posedge core_clk);
    @(posedge apb_clk);
    core_rst_n <= 1'b1;
    first_access("a core reset with rx_clk_2 stopped");
    wait_turns(8'hFB, 3, 30000, "other lanes while rx_clk_2 is stopped");
    rx_stop[2] = 0;
    wait_turns(8'h04, 3, 30000, "lane 2 after rx_clk_2 returns");

    // write after an odd number of accesses, core reset before it completes
    if (apb_accesses % 2 == 0)
      apb_read_ok(REG_ID, rdata);
    note($sformatf("%0d APB accesses so far", apb_accesses));
    @(posedge apb_clk);
    fork
      begin
        apb_access(1, REG_SCRATCH, 32'hA5A5_5A5A, rdata, error);
      end
      begin
        @(posedge apb_clk);
        #1;
        @(posedge core_clk);
        #0.3;
        core_rst_n = 1'b0;
        disrupt_group(0, 1);
        disrupt_group(1, 1);
        repeat (3) @(posedge core_clk);
        #0.3;
        core_rst_n = 1'b1;
      end
    join
    if (!error)
      fail("APB write cut by a core reset ended without pslverr");
    expect_register(REG_SCRATCH, 32'h0, "SCRATCH after the cut write");
    expect_register(REG_ID, ID_VALUE, "ID after the cut write");
    expect_register(REG_SCRATCH, 32'h0, "SCRATCH read again");
    apb_write_ok(REG_SCRATCH, 32'h0000_FFFF);
    expect_register(REG_SCRATCH, 32'h0000_FFFF, "SCRATCH written after the cut write");
    wait_turns(8'hFF, 3, 30000, "after the cut write");
    expect_transmit(8'hFF, 3, "core resets");
  endtask

  task automatic test_domain_reset();
    logic [31:0] rdata;
    bit error;

    bring_up();
    wait_turns(8'hFF, 3, 30000, "start");
    apb_write_ok(REG_SCRATCH, 32'hC0DE_0042);

    // rx lane 5
    @(posedge rx_clk[5]);
    rx_rst_n[5] <= 1'b0;
    rx_disrupt[5] = 1;
    disrupt_until[1] = core_cycle + 600;
    apb_read_ok(lane_reg(5, LANE_STATUS), rdata);
    if (rdata[1] !== 1'b1)
      fail($sformatf("LANE_STATUS of lane 5 is %h during rx reset", rdata));
    @(posedge apb_clk);
    rx_rst_n[5] <= 1'b1;
    first_access("rx_rst_n_5");
    wait_turns(8'hFF, 4, 30000, "after the rx reset of lane 5");
    expect_no_skips(10'h0DF, "rx reset of lane 5");

    // tx quad 1
    @(posedge tx_clk[1]);
    tx_rst_n[1] <= 1'b0;
    tx_in_reset_check[1] = 1;
    tx_resync_group(1);
    repeat (40) @(posedge apb_clk);

    // The turn that was open when the pin fell is abandoned, since transmit restarts at turn 0.
    for (int p = 4; p < 8; p++)
      clear_tx_port(p);
    tx_rst_n[1] <= 1'b1;
    tx_in_reset_check[1] = 0;
    first_access("tx_rst_n_1");
    for (int p = 4; p < 8; p++)
      tx_codewords[p] = 0;
    wait_turns(8'hFF, 4, 30000, "after the tx reset of quad 1");
    expect_transmit(8'hF0, 2, "after the tx reset of quad 1");
    expect_no_skips(10'h0DF, "tx reset of quad 1");

    // apb
    @(posedge apb_clk);
    apb_rst_n <= 1'b0;
    repeat (3) @(posedge apb_clk);
    apb_access(0, REG_ID, 32'h0, rdata, error);
    if (!error)
      fail("APB access during apb reset ended without pslverr");
    @(posedge apb_clk);
    apb_rst_n <= 1'b1;
    first_access("apb_rst_n");
    expect_register(REG_SCRATCH, 32'hC0DE_0042, "SCRATCH kept through an apb reset");
    wait_turns(8'hFF, 3, 30000, "after the apb reset");
    expect_no_skips(10'h0DF, "apb reset");
    for (int lane = 0; lane < 8; lane++)
      expect_register(lane_reg(lane, LOCK_LOSS), 32'h0, $sformatf("lane %0d LOCK_LOSS", lane));

    // short signal drop on every lane
    // Four rx cycles are under eight core cycles, half of the loss-of-signal time.
    for (int lane = 0; lane < 8; lane++)
      signal_drop[lane] = 1;
    repeat (4) @(posedge rx_clk[0]);
    for (int lane = 0; lane < 8; lane++)
      signal_drop[lane] = 0;
    repeat (60) @(posedge core_clk);
    for (int lane = 0; lane < 8; lane++)
      expect_register(lane_reg(lane, LANE_STATUS), STATUS_UP, $sformatf("lane %0d after a short signal drop", lane));

    // loss of signal on every lane in turn
    for (int lane = 0; lane < 8; lane++) begin
      signal_drop[lane] = 1;
      rx_disrupt[lane] = 1;
      disrupt_until[lane / 4] = core_cycle + 600;
      repeat (40) @(posedge core_clk);
      expect_register(lane_reg(lane, LANE_STATUS), STATUS_NO_SIGNAL, $sformatf("lane %0d without signal detect", lane));
      if (lane < 7)
        expect_register(lane_reg(lane + 1, LANE_STATUS), STATUS_UP,
                        $sformatf("lane %0d while lane %0d has no signal detect", lane + 1, lane));
      signal_drop[lane] = 0;
    end
    wait_turns(8'hFF, 3, 30000, "after the signal drops");
    for (int lane = 0; lane < 8; lane++) begin
      expect_register(lane_reg(lane, LANE_STATUS), STATUS_UP, $sformatf("lane %0d after its signal returned", lane));
      expect_register(lane_reg(lane, LOCK_LOSS), 32'h0, $sformatf("lane %0d LOCK_LOSS after loss of signal", lane));
    end

    // core_clk stopped in mid-traffic
    // The deskew FIFOs overflow while the core stands still, and each flushes once core_clk is
    // back. A codeword cut by that flush may be lost, or delivered as uncorrectable. The front
    // ends keep lock throughout, and every lane delivers again.
    for (int lane = 0; lane < 8; lane++) begin
      apb_read_ok(lane_reg(lane, CW_UNCORRECTABLE), rdata);
      bad_turns[lane] = 0;
    end
    for (int stream = 0; stream < 8; stream++) begin
      foreach (expect_q[slot(stream)].items[i])
        expect_q[slot(stream)].items[i].skippable = 1;
      skip_window[stream] = 8;
    end
    for (int group = 0; group < 2; group++) begin
      tx_resync_group(group);
      tx_break[group] = 1;
    end
    @(posedge core_clk);
    core_stop = 1;
    note("core_clk stopped");
    #400;
    core_stop = 0;
    for (int group = 0; group < 2; group++)
      disrupt_until[group] = core_cycle + 600;
    for (int p = 0; p < 8; p++)
      tx_codewords[p] = 0;
    wait_turns(8'hFF, 8, 30000, "after core_clk returned");
    expect_transmit(8'hFF, 2, "after core_clk returned");
    for (int lane = 0; lane < 8; lane++) begin
      expect_counters(lane, 4'b0010);
      expect_register(lane_reg(lane, LANE_STATUS), STATUS_UP, $sformatf("lane %0d after core_clk returned", lane));
      expect_register(lane_reg(lane, LOCK_LOSS), 32'h0, $sformatf("lane %0d LOCK_LOSS after core_clk returned", lane));
    end
  endtask

  task automatic test_negotiate();
    logic [31:0] status;
    loopback[0] = 1;
    bring_up();
    wait_turns(8'hFF, 3, 30000, "64GFC loopback");
    configure(0, 1, 5);
    wait_turns(8'hFF, 3, 40000, "128GFC loopback after negotiation");
    for (int n = 0; n < 8; n++)
      if ((serdes_rate[n] === 1'b1) != (n < 4))
        fail($sformatf("serdes_rate_%0d is %b at 128GFC on group 0", n, serdes_rate[n]));
    expect_no_skips(10'h0F0, "group 1 during the rate change of group 0");

    uncabled[3] = 1;
    configure(0, 0, 5);
    for (int p = 0; p < 4; p++)
      tx_codewords[p] = 0;
    wait_turns(8'hF7, 3, 40000, "64GFC loopback with lane 3 uncabled");
    for (int n = 0; n < 8; n++)
      if (serdes_rate[n] !== 1'b0)
        fail($sformatf("serdes_rate_%0d is %b back at 64GFC", n, serdes_rate[n]));
    expect_locked(3, 0);
    expect_transmit(8'h0F, 2, "64GFC loopback with lane 3 uncabled");
    expect_no_skips(10'h0F0, "group 1 during the rate changes of group 0");
  endtask

  task automatic test_relock();
    logic [31:0] value;
    bring_up();
    configure(0, 0, 3);
    configure(1, 1, 5);
    wait_turns(8'hFF, 3, 30000, "start");

    // two bad markers keep lock
    bad_markers[1] = 2;
    wait_turns(8'h02, 8, 20000, "two bad markers on lane 1");
    expect_register(lane_reg(1, LOCK_LOSS), 0, "lane 1 LOCK_LOSS after two bad markers");

    // every 64GFC lane loses lock
    // Lanes 1, 2, 3 and 0 in that order start three bad markers, one marker apart.
    for (int lane = 0; lane < 4; lane++) begin
      bad_markers[lane] = 3;
      bad_marker_delay[lane] = (lane + 3) % 4;
    end
    wait (bad_markers[0] == 0 && bad_markers[1] == 0 && bad_markers[2] == 0 && bad_markers[3] == 0);
    wait_turns(8'h0F, 10, 30000, "relock of group 0");
    for (int lane = 0; lane < 4; lane++) begin
      expect_register(lane_reg(lane, LOCK_LOSS), 1, $sformatf("lane %0d LOCK_LOSS after its lock loss", lane));
      expect_locked(lane, 1);
    end
    expect_no_skips(10'h200, "group 1 during the relock of group 0");

    // a hunting lane needs two exact markers in a row
    // After three bad markers lane 1 gets markers with a wrong lane symbol in turn with exact
    // ones, so no codeword of those marker periods may reach port 1.
    bad_markers[1] = 3;
    hunt_markers[1] = 4;
    wait (bad_markers[1] == 0 && hunt_markers[1] == 0);
    wait_turns(8'h02, 4, 20000, "relock of lane 1 after hunting");
    expect_register(lane_reg(1, LOCK_LOSS), 1, "lane 1 LOCK_LOSS after hunting");
    expect_locked(1, 1);

    // every 128GFC lane loses lock
    // Three lanes overlap in some marker codewords, which are then uncorrectable.
    for (int s = 0; s < 4; s++)
      skipped_records[s] = 0;
    for (int lane = 4; lane < 8; lane++) begin
      bad_markers[lane] = 3;
      bad_marker_delay[lane] = lane - 4;
    end
    wait (bad_markers[4] == 0 && bad_markers[5] == 0 && bad_markers[6] == 0 && bad_markers[7] == 0);
    wait_turns(8'hF0, 6, 40000, "relock of group 1");
    for (int lane = 0; lane < 8; lane++)
      expect_register(lane_reg(lane, LOCK_LOSS), (lane >= 4) ? 1 : 0, $sformatf("lane %0d LOCK_LOSS", lane));
    for (int lane = 4; lane < 8; lane++)
      expect_locked(lane, 1);
    apb_read_ok(REG_GROUP_STATUS, value);
    if (value[1] !== 1'b1 || value[5] !== 1'b0)
      fail($sformatf("GROUP_STATUS %h after the relock of group 1", value));
    apb_read_ok(REG_ALIGN_FAIL, value);
    note($sformatf("ALIGN_FAIL %h", value));
    expect_no_skips(10'h00F, "group 0 during the relock of group 1");
    expect_order_clean("relock");

    // rx reset of every lane
    // Every lane but lane 1 has now lost lock an odd number of times. A lane reset is not a lock
    // loss, so LOCK_LOSS must stay at 0 through it.
    for (int group = 0; group < 2; group++) begin
      disrupt_until[group] = core_cycle + 600;
      if (dut_mode_128[group])
        rx_disrupt[8 + group] = 1;
      else
        for (int lane = 4 * group; lane < 4 * group + 4; lane++)
          rx_disrupt[lane] = 1;
    end
    for (int lane = 0; lane < 8; lane++)
      rx_rst_n[lane] = 1'b0;
    #20;
    for (int lane = 0; lane < 8; lane++)
      rx_rst_n[lane] = 1'b1;
    wait_turns(8'hFF, 3, 30000, "relock after the rx resets");
    for (int lane = 0; lane < 8; lane++) begin
      expect_register(lane_reg(lane, LOCK_LOSS), 0, $sformatf("lane %0d LOCK_LOSS after its rx reset", lane));
      expect_locked(lane, 1);
    end
    expect_register(REG_GROUP_STATUS, 32'h2, "GROUP_STATUS after the rx resets");
    expect_order_clean("rx resets");
  endtask

  task automatic test_backpressure();
    bring_up();
    for (int p = 0; p < 8; p++)
      tx_gap_percent[p] = 25;
    tx_invalid_percent = 2;
    configure(0, 0, 3);
    configure(1, 1, 5);
    wait_turns(8'hFF, 3, 30000, "start");
    for (int p = 0; p < 4; p++) begin
      stall_port(p, 3);
      wait_turns(8'hFF, 1, 10000, "after a short stall");
      stall_port(p, 200);
      wait_turns(8'hFF, 2, 10000, "after a long stall");
      if (dropped_turns[p] < 1)
        fail($sformatf("port %0d: a 200-cycle stall cut no codeword", p));
    end
    for (int p = 4; p < 8; p++) begin
      stall_port(p, 30);
      wait_turns(8'hF0, 1, 10000, "after a 128GFC stall");
    end
    stall_port(5, 450);
    wait_turns(8'hF0, 3, 20000, "after a 450-cycle stall");
    if (dropped_turns[5] < 1)
      fail("port 5: a 450-cycle stall dropped no codeword");
    for (int lane = 0; lane < 8; lane++)
      expect_counters(lane, 4'b0100);
    expect_order_clean("backpressure");
    expect_no_skips(10'h3FF, "backpressure");
    expect_transmit(8'hFF, 4, "transmit with gaps");
  endtask

  // Every domain runs on scan_clk in shift mode, so while scan_clk stands still the registered
  // outputs hold although the functional clocks run. All resets are low, and reach the logic when
  // test_mode falls.
  task automatic shift_hold();
    logic [79:0] tx_held [8];
    logic rx_valid_held [8];
    logic tx_ready_held [8];
    logic [33:0] apb_held;
    #2;
    test_mode = 1'b1;
    scan_en = 1'b1;
    repeat (2) @(posedge tx_clk[0]);
    for (int n = 0; n < 8; n++) begin
      tx_held[n] = pma_tx_data[n];
      rx_valid_held[n] = client_rx_valid[n];
      tx_ready_held[n] = client_tx_ready[n];
    end
    apb_held = {apb_pready, apb_pslverr, apb_prdata};
    repeat (40) begin
      @(posedge core_clk);
      for (int n = 0; n < 8; n++)
        if (pma_tx_data[n] !== tx_held[n] || client_rx_valid[n] !== rx_valid_held[n] || client_tx_ready[n] !== tx_ready_held[n])
          fail($sformatf("lane %0d outputs move in shift mode while scan_clk stands still", n));
      if ({apb_pready, apb_pslverr, apb_prdata} !== apb_held)
        fail("APB outputs move in shift mode while scan_clk stands still");
    end
    scan_en = 1'b0;
    test_mode = 1'b0;
  endtask

  // Shift mode entered in mid-traffic, again with scan_clk standing still. The rx and apb clocks
  // stop first, so that the front ends lose no PMA word. Every functional clock is stopped low
  // before test_mode falls, because a clock mux would pass a short pulse from a high clock. The
  // design must then carry on where it stood.
  task automatic shift_pause(int cycles);
    logic [79:0] tx_held [8];
    logic [69:0] client_held [8];
    logic [6:0] serdes_held [8];
    logic [33:0] apb_held;

    for (int n = 0; n < 8; n++)
      rx_stop[n] = 1;
    apb_stop = 1;
    #6;
    test_mode = 1'b1;
    scan_en = 1'b1;
    #0.1;
    for (int n = 0; n < 8; n++) begin
      tx_held[n] = pma_tx_data[n];
      client_held[n] = {client_rx_valid[n], client_rx_last[n], client_tx_ready[n], client_tx_last[n], client_rx_data[n]};
      serdes_held[n] = {serdes_rate[n], serdes_eq[n]};
    end
    apb_held = {apb_pready, apb_pslverr, apb_prdata};
    repeat (cycles) begin
      @(posedge core_clk);
      #0.1;
      for (int n = 0; n < 8; n++) begin
        if (pma_tx_data[n] !== tx_held[n])
          fail($sformatf("pma_tx_data_%0d moves in shift mode while scan_clk stands still", n));
        if ({client_rx_valid[n], client_rx_last[n], client_tx_ready[n], client_tx_last[n], client_rx_data[n]} !== client_held[n]
            || {serdes_rate[n], serdes_eq[n]} !== serdes_held[n])
          fail($sformatf("lane %0d client or SerDes outputs move in shift mode while scan_clk stands still", n));
      end
      if ({apb_pready, apb_pslverr, apb_prdata} !== apb_held)
        fail("APB outputs move in shift mode while scan_clk stands still");
    end

    core_stop = 1;
    tx_stop = 1;
    #3;
    scan_en = 1'b0;
    test_mode = 1'b0;
    #0.1;
    core_stop = 0;
    tx_stop = 0;
    apb_stop = 0;
    for (int n = 0; n < 8; n++)
      rx_stop[n] = 0;
  endtask

  task automatic test_registers();
    logic [31:0] rdata;
    int idle_cycles;
    shift_hold();
    bring_up();

    expect_register(REG_ID, ID_VALUE, "ID");
    expect_register(REG_SCRATCH, 32'h0, "SCRATCH reset value");
    apb_write_ok(REG_SCRATCH, 32'hA5A5_5A5A);
    expect_register(REG_SCRATCH, 32'hA5A5_5A5A, "SCRATCH");
    apb_write_ok(REG_SCRATCH, 32'hFFFF_FFFF);
    expect_register(REG_SCRATCH, 32'hFFFF_FFFF, "SCRATCH all ones");
    expect_register(REG_SCRATCH | 16'h3, 32'hFFFF_FFFF, "SCRATCH with paddr[1:0] set");
    expect_register(REG_GROUP_CTRL[0], 32'h0000_0500, "GROUP0_CTRL reset value");
    expect_register(REG_GROUP_CTRL[1], 32'h0000_0500, "GROUP1_CTRL reset value");

    expect_slverr(1, REG_GROUP_CTRL[0], group_ctrl_value(1, 4), "128GFC with M = 4");
    expect_slverr(1, REG_GROUP_CTRL[1], group_ctrl_value(0, 0), "M = 0");
    expect_register(REG_GROUP_CTRL[0], 32'h0000_0500, "GROUP0_CTRL after a refused write");
    expect_register(REG_GROUP_CTRL[1], 32'h0000_0500, "GROUP1_CTRL after a refused write");
    expect_slverr(0, 16'h0008, 0, "unmapped 0x0008");
    expect_slverr(0, 16'h0020, 0, "unmapped 0x0020");
    expect_slverr(0, 16'h0800, 0, "unmapped 0x0800");
    expect_slverr(0, lane_reg(0, 8'h1C), 0, "unmapped lane offset 0x1C");
    expect_slverr(0, 16'h1800, 0, "unmapped lane block 8");
    expect_slverr(0, 16'hFFFC, 0, "unmapped 0xFFFC");
    expect_slverr(1, 16'h0024, 32'h1, "write to unmapped 0x0024");
    expect_slverr(1, lane_reg(3, LANE_STATUS), 32'h1, "write to LANE_STATUS");
    expect_slverr(1, lane_reg(3, CW_CORRECTED), 32'h1, "write to CW_CORRECTED");

    // equalizer setting
    apb_write_ok(lane_reg(5, LANE_CTRL), 32'h2A);
    expect_register(lane_reg(5, LANE_CTRL), 32'h2A, "LANE_CTRL of lane 5");
    repeat (20) @(posedge core_clk);
    for (int n = 0; n < 8; n++)
      if (serdes_eq[n] !== ((n == 5) ? 6'h2A : 6'h00))
        fail($sformatf("serdes_eq_%0d is %h", n, serdes_eq[n]));

    // traffic, then clear-on-read counters
    wait_turns(8'hFF, 3, 30000, "start");
    set_errors(0, T_64, 100, 0);
    wait_turns(8'h01, 5, 10000, "errors on lane 0");
    set_errors(0, 0, 0, 0);
    wait_turns(8'h01, 6, 10000, "drain");
    expect_counters(0, 4'b1111);
    expect_register(lane_reg(0, CW_CORRECTED), 32'h0, "CW_CORRECTED read twice");
    expect_register(lane_reg(0, SYM_CORRECTED), 32'h0, "SYM_CORRECTED read twice");
    expect_locked(0, 1);

    // retrain restarts the group
    disrupt_group(0, 0);
    tx_break[0] = 1;
    apb_write_ok(lane_reg(1, LANE_CTRL), 32'h100 | 32'h11);
    disrupt_group(0, 1);
    idle_cycles = 0;
    repeat (600) begin
      @(posedge tx_clk[0]);
      if (pma_tx_data[0] === 80'h0)
        idle_cycles++;
    end
    if (idle_cycles < 100)
      fail($sformatf("retrain of lane 1: transmit lane 0 idle for %0d cycles only", idle_cycles));
    expect_register(lane_reg(1, LANE_CTRL), 32'h11, "LANE_CTRL after retrain");
    wait_turns(8'hFF, 3, 30000, "after retrain");
    expect_no_skips(10'h0F0, "group 1 during a retrain of group 0");

    // shift mode in mid-traffic
    for (int s = 0; s < 10; s++)
      skipped_records[s] = 0;
    for (int p = 0; p < 8; p++)
      tx_codewords[p] = 0;
    repeat (4) begin
      repeat (rand_range(60, 300)) @(posedge core_clk);
      shift_pause(40);
    end
    wait_turns(8'hFF, 3, 30000, "after shift mode in mid-traffic");
    expect_transmit(8'hFF, 3, "after shift mode in mid-traffic");
    expect_no_skips(10'h0FF, "shift mode in mid-traffic");
    for (int lane = 0; lane < 8; lane++)
      expect_register(lane_reg(lane, LOCK_LOSS), 32'h0, $sformatf("lane %0d LOCK_LOSS after shift mode", lane));
  endtask

  // A register read in test mode, where pslverr is a failure rather than a reason to retry.
  task automatic expect_in_test_mode(input logic [15:0] address, input logic [31:0] value, input string what);
    logic [31:0] rdata;
    bit error;
    apb_read(address, rdata, error);
    if (error || rdata !== value)
      fail($sformatf("%s in test mode: register %h reads %h with pslverr %0d, expected %h",
                     what, address, rdata, error, value));
  endtask

  // Lane n is given the equalizer setting 3 + 5n.
  function automatic logic [31:0] lane_equalizer(int lane);
    return {26'h0, 6'(3 + 5 * lane)};
  endfunction

  function automatic void expect_equalizers(bit written, string what);
    logic [31:0] setting;
    for (int n = 0; n < 8; n++) begin
      setting = written ? lane_equalizer(n) : 32'h0;
      if (serdes_eq[n] !== setting[5:0] || serdes_rate[n] !== 1'b0)
        fail($sformatf("%s: serdes_eq_%0d is %h and serdes_rate_%0d %b", what, n, serdes_eq[n], n, serdes_rate[n]));
    end
  endfunction

  // Test mode with scan_en low and every functional clock stopped. The reset pins go low and must
  // reach no logic. The window is kept under two marker periods, because three bad markers on the
  // frozen PMA input would cost lock.
  task automatic test_capture();
    bit error;
    bring_up();
    wait_turns(8'hFF, 3, 30000, "start");
    apb_write_ok(REG_SCRATCH, 32'h7E57_0D0E);
    for (int lane = 0; lane < 8; lane++)
      apb_write_ok(lane_reg(lane, LANE_CTRL), lane_equalizer(lane));
    for (int lane = 0; lane < 8; lane++)
      expect_register(lane_reg(lane, LANE_STATUS), STATUS_UP, $sformatf("lane %0d before test mode", lane));
    expect_equalizers(1, "before test mode");

    // functional clocks stop low, then scan_clk takes every domain
    for (int n = 0; n < 8; n++)
      rx_stop[n] = 1;
    apb_stop = 1;
    core_stop = 1;
    tx_stop = 1;
    #6;
    test_mode = 1'b1;
    scan_en = 1'b0;
    scan_run = 1;
    repeat (4) @(posedge scan_clk);
    #1;
    core_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    for (int n = 0; n < 8; n++)
      rx_rst_n[n] = 1'b0;
    tx_rst_n[0] = 1'b0;
    tx_rst_n[1] = 1'b0;
    note("test mode on scan_clk, every reset pin low");
    repeat (8) @(posedge scan_clk);
    expect_equalizers(1, "reset pins low in test mode");

    expect_in_test_mode(REG_ID, ID_VALUE, "ID");
    expect_in_test_mode(REG_SCRATCH, 32'h7E57_0D0E, "SCRATCH");
    apb_write(REG_SCRATCH, 32'h0123_4567, error);
    if (error)
      fail("SCRATCH write in test mode answers pslverr");
    expect_in_test_mode(REG_SCRATCH, 32'h0123_4567, "SCRATCH written");
    expect_in_test_mode(REG_GROUP_STATUS, 32'h0, "GROUP_STATUS");
    for (int lane = 0; lane < 8; lane++)
      expect_in_test_mode(lane_reg(lane, LANE_STATUS), STATUS_UP, $sformatf("lane %0d LANE_STATUS", lane));
    expect_in_test_mode(lane_reg(6, LANE_CTRL), lane_equalizer(6), "lane 6 LANE_CTRL");
    expect_equalizers(1, "end of test mode");

    // leave test mode into reset
    scan_run = 0;
    #6;
    test_mode = 1'b0;
    disrupt_group(0, 1);
    disrupt_group(1, 1);
    for (int p = 0; p < 8; p++)
      tx_codewords[p] = 0;
    core_stop = 0;
    tx_stop = 0;
    apb_stop = 0;
    for (int n = 0; n < 8; n++)
      rx_stop[n] = 0;
    repeat (20) @(posedge core_clk);
    expect_equalizers(0, "reset pins low after test mode");
    bring_up();
    expect_register(REG_SCRATCH, 32'h0, "SCRATCH after test mode");
    wait_turns(8'hFF, 3, 30000, "after test mode");
    expect_transmit(8'hFF, 1, "after test mode");
    for (int lane = 0; lane < 8; lane++)
      expect_register(lane_reg(lane, LANE_STATUS), STATUS_UP, $sformatf("lane %0d after test mode", lane));
  endtask

  // A group reset holds the transmitter of each of its lanes from the GROUPn_CTRL write to the
  // end of TX_SETTLE, and the lanes share the group reset, so they are released together. The
  // lanes are read in turn until each shows LANE_STATUS[2] = 0, and no port of the group may offer
  // a slot between the write's pready and the start of the last read that found [2] = 1.
  task automatic group_reset_held(int group, bit mode, int period);
    longint written [8];
    longint at_read [8];
    longint held [8];
    bit released [8];
    bit all_released;
    bit seen_held;
    longint request_cycle;
    longint write_cycle;
    longint held_cycle;
    int held_state;
    logic [31:0] status;
    bit error;
    int reads;
    string what;
    string offered;
    string first_slots;
    bit early;

    what = $sformatf("GROUP%0d_CTRL write", group);
    far_restart(group, mode, period);
    disrupt_group(group, 0);
    tx_break[group] = 1;
    @(posedge apb_master_clk);
    request_cycle = core_cycle;
    apb_access(1, REG_GROUP_CTRL[group], group_ctrl_value(mode, period), status, error);
    write_cycle = core_cycle;
    for (int n = 4 * group; n < 4 * group + 4; n++) begin
      written[n] = tx_slots[n];
      released[n] = 0;
      tx_slot_after[n] = -1;
    end
    if (error)
      fail($sformatf("%s of mode %0d M %0d answers pslverr", what, mode, period));
    dut_mode_128[group] = mode;
    dut_period[group] = period;
    disrupt_group(group, 1);

    // status reads
    reads = 0;
    seen_held = 0;
    held_cycle = 0;
    held_state = 0;
    all_released = 0;
    while (!all_released && reads < 48) begin
      int lane;
      longint start_cycle;
      lane = 4 * group + reads % 4;
      reads++;
      @(posedge apb_clk);
      start_cycle = core_cycle;
      for (int n = 4 * group; n < 4 * group + 4; n++)
        at_read[n] = tx_slots[n];
      apb_access(0, lane_reg(lane, LANE_STATUS), 32'h0, status, error);
      if (error) begin
        fail($sformatf("%s: LANE_STATUS of lane %0d answers pslverr", what, lane));
      end else if (status[2]) begin
        if (released[lane])
          fail($sformatf("%s: lane %0d reads LANE_STATUS[2] = 1 again after its transmitter was released", what, lane));
        seen_held = 1;
        held = at_read;
        held_cycle = start_cycle;
        held_state = int'(status[7:4]);
      end else begin
        released[lane] = 1;
      end
      all_released = 1;
      for (int n = 4 * group; n < 4 * group + 4; n++)
        if (!released[n])
          all_released = 0;
    end

    // first slot after the group reset
    // The group reset lasts 64 cycles from the write and TX_SETTLE 256 cycles from its end, and the
    // write is executed after its access began, so no slot may come within 320 cycles of that.
    first_slots = "";
    early = 0;
    for (int n = 4 * group; n < 4 * group + 4; n++) begin
      int waited;
      waited = 0;
      while (tx_slot_after[n] < 0 && waited < 2000) begin
        @(posedge core_clk);
        waited++;
      end
      if (tx_slot_after[n] < 0) begin
        fail($sformatf("%s: port %0d offered no slot within 2000 core cycles of its release", what, n));
        tx_slot_after[n] = 0;
        continue;
      end
      first_slots = {first_slots, $sformatf(" %0d", tx_slot_after[n] - request_cycle)};
      if (tx_slot_after[n] - request_cycle < GROUP_RESET_CYCLES + TX_SETTLE_CYCLES)
        early = 1;
    end
    if (early)
      fail_shown($sformatf("%s: first slots on ports %0d..%0d came%s core cycles after the access began, expected at least %0d (group reset and settle time)",
                           what, 4 * group, 4 * group + 3, first_slots, GROUP_RESET_CYCLES + TX_SETTLE_CYCLES));
    else
      note($sformatf("%s: first slots on ports %0d..%0d%s core cycles after the access began", what, 4 * group, 4 * group + 3, first_slots));

    // slots in the held window
    for (int n = 4 * group; n < 4 * group + 4; n++)
      if (!released[n])
        fail($sformatf("%s: lane %0d still reads LANE_STATUS[2] = 1 after %0d reads", what, n, reads));
    if (!seen_held) begin
      fail($sformatf("%s: no read found a transmitter of group %0d held, so its ports went unchecked", what, group));
      return;
    end
    offered = "";
    for (int n = 4 * group; n < 4 * group + 4; n++)
      offered = {offered, $sformatf(" %0d", held[n] - written[n])};
    note($sformatf("%s: last read with LANE_STATUS[2] = 1 (state %0d) began %0d core cycles after pready, slots offered until then on ports %0d..%0d:%s",
                   what, held_state, held_cycle - write_cycle, 4 * group, 4 * group + 3, offered));
    for (int n = 4 * group; n < 4 * group + 4; n++)
      if (held[n] != written[n]) begin
        fail_shown($sformatf("%s: ports %0d..%0d offered%s slots while their lanes read LANE_STATUS[2] = 1 (transmitter held in reset), expected none",
                             what, 4 * group, 4 * group + 3, offered));
        break;
      end
  endtask

  // Pulls tx_rst_n_Q low for width ns while port watch (or, with -1, any port of the quad) is in
  // the middle of a turn, and judges the quad's ports and PMA lanes until their first turns and
  // codewords after the reset are out.
  // The ports must be closed from one tx_clk period and seven core_clk periods after the pin
  // falls: the flush request rises on a tx_clk edge and reaches the core side through two flops
  // after up to one core cycle of phase, and the units' reset, the ready register, the client
  // port register and the bench's sampling add a cycle each. They must stay closed until two
  // tx_clk periods after the pin rises, while the domain is still in reset or flushing.
  task automatic tx_quad_reset(int quad, int watch, real width, string label);
    real tx_period;
    real close_ns;
    real open_ns;
    realtime fall;
    int waited;
    bit done;
    string seen;
    string expected;
    string last;
    bit wrong;

    tx_period = dut_mode_128[quad] ? 2.0 * HALF_PERIOD_128 : 2.0 * HALF_PERIOD_64;
    close_ns = tx_period + 7.0 * core_period;
    open_ns = width + 2.0 * tx_period;

    waited = 0;
    do begin
      @(posedge core_clk);
      waited++;
      done = 0;
      for (int p = 4 * quad; p < 4 * quad + 4; p++)
        if ((watch < 0 || p == watch) && tx_partial[slot(p)].items.size() >= 16 && tx_partial[slot(p)].items.size() <= 56)
          done = 1;
    end while (!done && waited < 5000);
    if (!done)
      fail($sformatf("%s: no port of quad %0d inside a turn", label, quad));

    // random phase against both clocks
    #(0.1 * rand_range(1, 8));

    // reset in mid-turn
    fall = $realtime;
    tx_rst_n[quad] = 1'b0;
    tx_in_reset_check[quad] = 1;
    tx_resync_group(quad);
    for (int lane = 4 * quad; lane < 4 * quad + 4; lane++) begin
      tx_restart[lane] = 1;
      tx_first_slots[lane] = -1;
    end
    for (int stream = 0; stream < 10; stream++)
      if (quad_stream(quad, stream)) begin
        tx_first_codeword[stream] = 1;
        tx_restart_verdict[stream] = "";
      end
    fork
      begin
        if (width >= 150.0) begin
          logic [31:0] status;
          bit error;
          #20;
          apb_read(lane_reg(4 * quad + 1, LANE_STATUS), status, error);
          if (error || status[2] !== 1'b1)
            fail($sformatf("%s: LANE_STATUS of lane %0d reads %h with pslverr %0d while the pin is low, expected [2] = 1 and no pslverr",
                           label, 4 * quad + 1, status, error));
          #(width - ($realtime - fall));
        end else begin
          #(width);
        end
        tx_rst_n[quad] = 1'b1;
        @(posedge apb_clk);
        first_access(label);
      end
      begin
        #(close_ns);
        for (int p = 4 * quad; p < 4 * quad + 4; p++) begin
          clear_tx_port(p);
          tx_first_turn[p] = 1;
          tx_valid_hold[p] = 1;
          tx_closed_slots[p] = 0;
        end
        if (open_ns > close_ns) begin
          tx_closed[quad] = 1;
          #(open_ns - close_ns);
          tx_closed[quad] = 0;
        end
      end
    join
    tx_in_reset_check[quad] = 0;

    // first turns and codewords
    waited = 0;
    do begin
      #50;
      waited += 50;
      done = 1;
      for (int n = 4 * quad; n < 4 * quad + 4; n++)
        if (tx_first_turn[n] || tx_restart[n] != 0)
          done = 0;
      for (int stream = 0; stream < 10; stream++)
        if (tx_first_codeword[stream])
          done = 0;
    end while (!done && waited < 6000);
    if (!done) begin
      for (int n = 4 * quad; n < 4 * quad + 4; n++)
        if (tx_restart[n] != 0)
          fail($sformatf("%s: pma_tx_data_%0d %s within %0d ns", label, n,
                         tx_restart[n] == 1 ? "was never idle" : "never started again", waited));
      for (int stream = 0; stream < 10; stream++)
        if (tx_first_codeword[stream])
          tx_restart_verdict[stream] = "missing";
      for (int n = 4 * quad; n < 4 * quad + 4; n++) begin
        tx_first_turn[n] = 0;
        tx_valid_hold[n] = 0;
        tx_restart[n] = 0;
      end
      for (int stream = 0; stream < 10; stream++)
        tx_first_codeword[stream] = 0;
      tx_resync_group(quad);
    end

    // ports closed while held
    seen = "";
    last = "";
    wrong = 0;
    for (int p = 4 * quad; p < 4 * quad + 4; p++) begin
      seen = {seen, $sformatf(" %0d", tx_closed_slots[p])};
      if (tx_closed_slots[p] > 0) begin
        wrong = 1;
        last = {last, $sformatf(" %0.2f", tx_closed_last[p] - fall)};
      end else begin
        last = {last, " -"};
      end
    end
    if (wrong)
      fail_shown($sformatf("%s: ports %0d..%0d offered%s slots between %0.2f and %0.2f ns after the pin fell, the last at%s ns, expected none",
                           label, 4 * quad, 4 * quad + 3, seen, close_ns, open_ns, last));
    else if (open_ns > close_ns)
      note($sformatf("%s: no slot from %0.2f to %0.2f ns after the pin fell", label, close_ns, open_ns));

    // first turns
    seen = "";
    expected = "";
    wrong = 0;
    for (int p = 4 * quad; p < 4 * quad + 4; p++) begin
      seen = {seen, (tx_first_slots[p] < 0) ? " none" : $sformatf(" %0d", tx_first_slots[p])};
      expected = {expected, $sformatf(" %0d", first_turn_slots(p))};
      if (tx_first_slots[p] != first_turn_slots(p))
        wrong = 1;
    end
    if (wrong)
      fail_shown($sformatf("%s: the first turns on ports %0d..%0d after the reset closed after%s slots, expected%s (turns restart at 0)",
                           label, 4 * quad, 4 * quad + 3, seen, expected));
    else
      note($sformatf("%s: first turns of%s slots", label, seen));

    // first codewords on the PMA
    seen = "";
    wrong = 0;
    for (int stream = 0; stream < 10; stream++)
      if (quad_stream(quad, stream)) begin
        seen = {seen, $sformatf(" stream %0d: %s;", stream, tx_restart_verdict[stream])};
        if (tx_restart_verdict[stream] != "ok")
          wrong = 1;
      end
    if (wrong)
      fail_shown($sformatf("%s: first PMA codewords after the reset, expected a marker codeword with turn 0 from the first bit set:%s",
                           label, seen.substr(0, seen.len() - 2)));
    else
      note($sformatf("%s: every stream restarts with a marker codeword that carries turn 0", label));
  endtask

  task automatic test_tx_reset();
    real widths [6];

    bring_up();
    wait_turns(8'hFF, 2, 30000, "start");

    // group resets
    group_reset_held(0, 0, 5);
    group_reset_held(1, 1, 5);
    for (int p = 0; p < 8; p++)
      tx_codewords[p] = 0;
    wait_turns(8'hFF, 2, 30000, "after the group resets");
    expect_transmit(8'hFF, 1, "after the group resets");
    for (int s = 0; s < 10; s++)
      skipped_records[s] = 0;

    // tx quad 1 at 128GFC
    tx_quad_reset(1, -1, 25.0, "tx_rst_n_1 low for 25 ns at 128GFC");
    tx_quad_reset(1, -1, 200.0, "tx_rst_n_1 low for 200 ns at 128GFC");

    // tx quad 0 at 64GFC, from a 50 ps pulse up
    widths = '{0.05, 0.7, 1.5, 9.0, 40.0, 300.0};
    foreach (widths[i])
      tx_quad_reset(0, 0, widths[i], $sformatf("tx_rst_n_0 low for %0.2f ns at 64GFC", widths[i]));

    for (int p = 0; p < 8; p++)
      tx_codewords[p] = 0;
    wait_turns(8'hFF, 2, 20000, "after the tx resets");
    expect_transmit(8'hFF, 1, "after the tx resets");
    expect_no_skips(10'h20F, "tx resets");
    for (int lane = 0; lane < 8; lane++)
      expect_register(lane_reg(lane, LOCK_LOSS), 32'h0, $sformatf("lane %0d LOCK_LOSS after the tx resets", lane));
  endtask

  // MAIN
  initial begin
    for (int n = 0; n < 16; n++) begin
      expect_q[n] = new();
      far_bits[n] = new();
      rx_partial[n] = new();
      rx_turns[n] = new();
      tx_partial[n] = new();
      tx_turns[n] = new();
      tx_stream_bits[n] = new();
      tx_slices[n] = new();
    end

    test_name = "workload";
    seed = 1;
    core_period = 0.8888;
    marker_setting = 5;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("m=%d", marker_setting));
    verbose = $test$plusargs("verbose");
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ longint'(seed);
    errors = 0;
    core_cycle = 0;
    core_low_cycles = 0;
    apb_accesses = 0;
    timing_on = 0;
    tx_invalid_percent = 1;

    core_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    for (int g = 0; g < 2; g++) begin
      tx_rst_n[g] = 1'b0;
      loopback[g] = 0;
      dut_mode_128[g] = 0;
      dut_period[g] = 5;
      deal_pointer[g] = 0;
      tx_group_synced[g] = 0;
      tx_next_port[g] = 0;
      tx_in_reset_check[g] = 0;
      tx_reset_cycles[g] = 0;
      tx_closed[g] = 0;
      tx_break[g] = 0;
      disrupt_until[g] = 0;
    end
    for (int n = 0; n < 8; n++) begin
      rx_rst_n[n] = 1'b0;
      uncabled[n] = 0;
      signal_drop[n] = 0;
      bad_markers[n] = 0;
      bad_marker_delay[n] = 0;
      hunt_markers[n] = 0;
      bad_run[n] = 0;
      rx_stop[n] = 0;
      rx_phase[n] = 0.05 * rand_range(0, 26);
      lane_offset[n] = rand_range(0, 79);
      pma_rx_data[n] = '0;
      serdes_sig_det[n] = 0;
      serdes_adapt_done[n] = 0;
      activity[n] = 0;
      adapt_count[n] = 0;
      client_rx_ready[n] = 1'b1;
      client_tx_valid[n] = 1'b0;
      client_tx_data[n] = '0;
      client_tx_frame[n] = 1'b0;
      ready_policy[n] = 0;
      stall_until[n] = 0;
      good_turns[n] = 0;
      bad_turns[n] = 0;
      dropped_turns[n] = 0;
      corrected_cw[n] = 0;
      corrected_symbols[n] = 0;
      timing_first[n] = 0;
      timing_last[n] = 0;
      timing_count[n] = 0;
      tx_next[n] = data_block({rand32(), rand32()});
      tx_gap_percent[n] = 8;
      tx_frame_state[n] = 0;
      tx_slots[n] = 0;
      tx_slot_after[n] = 0;
      tx_closed_slots[n] = 0;
      tx_closed_last[n] = 0.0;
      tx_first_turn[n] = 0;
      tx_first_slots[n] = 0;
      tx_valid_hold[n] = 0;
      tx_restart[n] = 0;
      tx_codewords[n] = 0;
      tx_bit_count[n] = 0;
      tx_marker_gap[n] = 0;
      tx_resync_lane(n);
    end
    bad_triple = 0;
    for (int s = 0; s < 10; s++) begin
      far_index[s] = 0;
      error_max[s] = 0;
      error_percent[s] = 0;
      marker_errors[s] = 0;
      bad_every[s] = 0;
      bad_serial[s] = 0;
      hunt_period[s] = 0;
      long_locators[s] = 0;
      skip_window[s] = 0;
      rx_synced[s] = 0;
      rx_disrupt[s] = 0;
      rx_junk[s] = 0;
      skipped_records[s] = 0;
      tx_count[s] = 0;
      tx_serial[s] = 0;
      tx_unmatched[s] = 0;
      tx_first_codeword[s] = 0;
      tx_restart_verdict[s] = "";
    end
    far_restart(0, 0, 5);
    far_restart(1, 0, 5);

    note($sformatf("test %s, seed %0d, core_clk %0.4f ns", test_name, seed, core_period));
    case (test_name)
      "workload": begin
        bring_up();
        test_workload();
      end
      "skew128": test_skew128(marker_setting, marker_setting % 2 == 0);
      "uncorrectable": test_uncorrectable();
      "core_reset": test_core_reset();
      "domain_reset": test_domain_reset();
      "negotiate": test_negotiate();
      "relock": test_relock();
      "backpressure": test_backpressure();
      "registers": test_registers();
      "capture": test_capture();
      "tx_reset": test_tx_reset();
      default: fail($sformatf("no test named %s", test_name));
    endcase
    finish_run();
  end

endmodule
