`timescale 1ns/100fs

module pcs_lane_tb;

  import rs_model_pkg::*;
  import pcs_model_pkg::*;

  // RUN SETTINGS
  string test_name;
  int seed;
  real core_period;
  int errors;
  longint unsigned random_state;
  longint core_cycle;

  localparam real HALF_PERIOD_64 = 0.692;
  localparam real HALF_PERIOD_128 = 1.426;
  localparam real HALF_PERIOD_FAST = 0.1;     // a transmit clock far above the core clock
  localparam real SCAN_HALF_PERIOD = 2.5;
  localparam int WATCHDOG_NS = 120000;
  localparam int SETTLE_CYCLES = 256;
  localparam int GROUP_RESET_CYCLES = 64;
  localparam int WORDS_64 = 91;
  localparam int WORDS_128 = 88;
  localparam int SLICE_WORDS = 22;
  localparam int CODEWORD_SPACING = 92;       // decoder input, first word to first word

  // DUT SIGNALS
  logic         rx_clk;
  logic         rx_rst_n;
  logic [79:0]  pma_rx_data;
  logic         tx_clk;
  logic         tx_rst_n;
  wire  [79:0]  pma_tx_data;
  wire          serdes_rate;
  wire  [5:0]   serdes_eq;
  logic         serdes_sig_det;
  logic         serdes_adapt_done;
  logic         core_clk;
  logic         core_rst_n;
  logic [2:0]   lane_id;
  logic         cfg_mode_128;
  logic [7:0]   cfg_marker_period;
  logic         grp_rst;
  wire          grp_rst_req;
  wire  [1:0]   dsk_valid;
  wire  [63:0]  dsk_data0;
  wire  [63:0]  dsk_data1;
  wire          dsk_locked;
  wire          dsk_rst;
  logic         dec_in_valid;
  logic [63:0]  dec_in_data;
  wire          dly_wr_en;
  wire  [7:0]   dly_wr_addr;
  wire  [63:0]  dly_wr_data;
  wire          dly_rd_en;
  wire  [7:0]   dly_rd_addr;
  logic [63:0]  dly_rd_data;
  wire  [65:0]  client_rx_data;
  wire          client_rx_valid;
  wire          client_rx_last;
  logic         client_rx_ready;
  logic [65:0]  client_tx_data;
  logic         client_tx_valid;
  logic         client_tx_frame;
  wire          client_tx_ready;
  wire          client_tx_last;
  wire          enc_out_valid;
  wire  [63:0]  enc_out_data;
  logic         enc_out_ready;
  logic         txd_wr_en;
  logic [4:0]   txd_wr_addr;
  logic [59:0]  txd_wr_data;
  logic [5:0]   txd_wr_ptr;
  wire  [5:0]   txd_rd_ptr;
  wire          txd_hold;
  logic         reg_req;
  logic         reg_wr;
  logic [7:0]   reg_addr;
  logic [31:0]  reg_wdata;
  wire          reg_ack;
  wire          reg_err;
  wire  [31:0]  reg_rdata;
  logic         scan_clk;
  logic         scan_en;
  logic         test_mode;
  logic [5:0]   scan_in;
  wire  [5:0]   scan_out;

  pcs_lane dut (
    .rx_clk(rx_clk),
    .rx_rst_n(rx_rst_n),
    .pma_rx_data(pma_rx_data),
    .tx_clk(tx_clk),
    .tx_rst_n(tx_rst_n),
    .pma_tx_data(pma_tx_data),
    .serdes_rate(serdes_rate),
    .serdes_eq(serdes_eq),
    .serdes_sig_det(serdes_sig_det),
    .serdes_adapt_done(serdes_adapt_done),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .lane_id(lane_id),
    .cfg_mode_128(cfg_mode_128),
    .cfg_marker_period(cfg_marker_period),
    .grp_rst(grp_rst),
    .grp_rst_req(grp_rst_req),
    .dsk_valid(dsk_valid),
    .dsk_data0(dsk_data0),
    .dsk_data1(dsk_data1),
    .dsk_locked(dsk_locked),
    .dsk_rst(dsk_rst),
    .dec_in_valid(dec_in_valid),
    .dec_in_data(dec_in_data),
    .dly_wr_en(dly_wr_en),
    .dly_wr_addr(dly_wr_addr),
    .dly_wr_data(dly_wr_data),
    .dly_rd_en(dly_rd_en),
    .dly_rd_addr(dly_rd_addr),
    .dly_rd_data(dly_rd_data),
    .client_rx_data(client_rx_data),
    .client_rx_valid(client_rx_valid),
    .client_rx_last(client_rx_last),
    .client_rx_ready(client_rx_ready),
    .client_tx_data(client_tx_data),
    .client_tx_valid(client_tx_valid),
    .client_tx_frame(client_tx_frame),
    .client_tx_ready(client_tx_ready),
    .client_tx_last(client_tx_last),
    .enc_out_valid(enc_out_valid),
    .enc_out_data(enc_out_data),
    .enc_out_ready(enc_out_ready),
    .txd_wr_en(txd_wr_en),
    .txd_wr_addr(txd_wr_addr),
    .txd_wr_data(txd_wr_data),
    .txd_wr_ptr(txd_wr_ptr),
    .txd_rd_ptr(txd_rd_ptr),
    .txd_hold(txd_hold),
    .reg_req(reg_req),
    .reg_wr(reg_wr),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_err(reg_err),
    .reg_rdata(reg_rdata),
    .scan_clk(scan_clk),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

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

  function automatic logic [59:0] rand60();
    return {28'(rand32()), rand32()};
  endfunction

  // REPORTING
  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("ERROR %0.1f ns: %s", $realtime, message);
  endfunction

  function automatic void note(string message);
    $display("%0.1f ns: %s", $realtime, message);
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
  // Every generator waits for 1 ns so that the settings of time 0 are in place. A stopped clock
  // stops low, so that a mux that switches over it passes no short pulse.
  bit core_stop;
  bit rx_stop;
  bit tx_stop;
  bit scan_run;
  bit tx_fast;
  real rx_half;

  initial begin
    core_clk = 0;
    #1;
    forever begin
      if (core_stop && !core_clk)
        wait (!core_stop);
      #(core_period / 2.0) core_clk = ~core_clk;
    end
  end

  initial begin
    rx_clk = 0;
    #1.13;
    forever begin
      if (rx_stop && !rx_clk)
        wait (!rx_stop);
      #(rx_half) rx_clk = ~rx_clk;
    end
  end

  initial begin
    tx_clk = 0;
    #1.29;
    forever begin
      if (tx_stop && !tx_clk)
        wait (!tx_stop);
      #(tx_fast ? HALF_PERIOD_FAST : (serdes_rate === 1'b1) ? HALF_PERIOD_128 : HALF_PERIOD_64) tx_clk = ~tx_clk;
    end
  end

  initial begin
    scan_clk = 0;
    forever begin
      wait (scan_run);
      #(SCAN_HALF_PERIOD) scan_clk = 1;
      #(SCAN_HALF_PERIOD) scan_clk = 0;
    end
  end

  // The top's clock roots, which the bench's own models of the top run on.
  wire core_root = test_mode ? scan_clk : core_clk;
  wire rx_root = test_mode ? scan_clk : rx_clk;
  wire tx_root = test_mode ? scan_clk : tx_clk;

  always @(posedge core_root)
    core_cycle <= core_cycle + 1;

  // TOP RESET AND GROUP RESET
  // The top holds the group reset through a core reset and for 64 cycles after its last request,
  // and changes the mode and M only while it is high.
  logic [1:0] core_sync;
  wire top_core_rst = !core_sync[1] && !test_mode;
  int group_count;
  bit group_request;
  bit next_mode;
  int next_period;
  int group_high_cycles;

  always @(posedge core_root or negedge core_rst_n) begin
    if (!core_rst_n)
      core_sync <= 2'b00;
    else
      core_sync <= {core_sync[0], 1'b1};
  end

  always @(posedge core_root) begin
    if (top_core_rst || grp_rst_req === 1'b1 || group_request) begin
      group_count <= GROUP_RESET_CYCLES - 1;
      grp_rst <= 1'b1;
    end else if (group_count != 0) begin
      group_count <= group_count - 1;
    end else begin
      grp_rst <= 1'b0;
    end
    if (grp_rst) begin
      cfg_mode_128 <= next_mode;
      cfg_marker_period <= 8'(next_period);
    end
    group_high_cycles <= grp_rst ? group_high_cycles + 1 : 0;
  end

  // The logic behind the client ports sits in reset from the cycle after the group reset rises.
  wire ports_closed = grp_rst && group_high_cycles >= 2;

  // FAR END
  // The link partner sends from time 0, whatever the lane does. At 64GFC it sends whole codewords,
  // which reach the decoder through the bench's deskew model. At 128GFC it sends one lane's slices,
  // and the decoder is fed from a model of the aligner instead.
  class far_codeword;
    int index;
    bit marker;
    bit exact;
    bit lost;                 // third bad marker in a row while locked
    longint start_bit;
    symbol_q_t symbols;
  endclass

  far_codeword far_list[$];
  bit far_bits[$];
  longint far_bits_made;
  longint far_bits_sent;
  bit far_mode;
  int far_period;
  int far_lane;
  int far_error_percent;
  int far_error_max;
  int far_bad_every;
  bit far_marker_noise;
  int far_slip_index;
  int far_plan[$];            // damage masks of the coming markers, bit 6 marks the one that loses lock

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

  // Symbol errors in a codeword of n symbols. A marker codeword keeps its marker block clean.
  function automatic void add_errors(ref symbol_q_t codeword, input int t, input bit marker, input int index,
                                     input int percent, input int most, input int bad_every);
    bit used [];
    bit fail_flag;
    int corrected;
    int low;
    int target;
    symbol_q_t original;
    symbol_q_t trial;
    used = new[codeword.size()];
    low = marker ? 26 : 0;
    if (bad_every > 0 && index % bad_every == bad_every - 1) begin
      original = codeword;
      target = t + rand_range(1, 3);
      do begin
        codeword = original;
        foreach (used[i])
          used[i] = 0;
        for (int e = 0; e < target; e++)
          flip_symbol(codeword, used, free_position(used, low, codeword.size() - 1));
        trial = codeword;
        rs_decode(trial, t, fail_flag, corrected);
      end while (!fail_flag);
      return;
    end
    if (most > 0 && rand_range(0, 99) < percent) begin
      target = rand_range(1, most);
      for (int e = 0; e < target; e++)
        flip_symbol(codeword, used, free_position(used, low, codeword.size() - 1));
    end
  endfunction

  function automatic void far_generate();
    far_codeword record;
    block_q_t blocks;
    symbol_q_t codeword;
    logic [59:0] pattern;
    int mask;
    record = new();
    record.index = far_list.size();
    record.marker = (record.index % far_period == 0);
    record.exact = 1;
    record.start_bit = far_bits_made;
    if (far_mode) begin
      for (int k = 0; k < 132; k++)
        record.symbols.push_back(symbol_t'(rand32()));
      if (record.marker) begin
        pattern = marker_pattern(1, far_lane);
        for (int k = 0; k < 6; k++)
          record.symbols[k] = pattern[10 * k +: 10];
      end
    end else begin
      for (int b = 0; b < (record.marker ? MARKER_CLIENT_BLOCKS : CLIENT_BLOCKS); b++)
        blocks.push_back(random_client_block());
      codeword = build_codeword(blocks, record.marker, 0);
      add_errors(codeword, T_64, record.marker, record.index, far_error_percent, far_error_max, far_bad_every);
      record.symbols = codeword;
    end

    mask = 0;
    if (record.marker && far_plan.size() > 0) begin
      mask = far_plan.pop_front();
    end else if (record.marker && far_marker_noise) begin
      for (int h = rand_range(0, 2); h > 0; h--)
        mask = mask | (1 << rand_range(0, 5));
    end
    for (int k = 0; k < 6; k++)
      if (mask[k])
        record.symbols[k] = record.symbols[k] ^ symbol_t'(rand_range(1, 1023));
    record.exact = (mask[5:0] == 0);
    record.lost = mask[6];

    foreach (record.symbols[j])
      for (int i = 0; i < 10; i++)
        far_bits.push_back(record.symbols[j][i]);
    far_bits_made += 10 * record.symbols.size();
    far_list.push_back(record);
  endfunction

  function automatic void far_restart(bit mode, int period, int lane, int offset);
    far_mode = mode;
    far_period = period;
    far_lane = lane;
    far_list.delete();
    far_bits.delete();
    far_plan.delete();
    far_bits_made = offset;
    far_bits_sent = 0;
    far_slip_index = 0;
    for (int i = 0; i < offset; i++)
      far_bits.push_back(rand32() % 2);
  endfunction

  // Extra bits after the codewords already made, as a bit slip of the recovered clock would give.
  function automatic void far_slip(int bits);
    for (int i = 0; i < bits; i++)
      far_bits.push_back(rand32() % 2);
    far_bits_made += bits;
    far_slip_index = far_list.size();
  endfunction

  always @(posedge rx_root) begin
    logic [79:0] word;
    while (far_bits.size() < 80)
      far_generate();
    for (int i = 0; i < 80; i++)
      word[i] = far_bits.pop_front();
    far_bits_sent += 80;
    pma_rx_data <= word;
  end

  // DESKEW PORT CHECKER
  // The stream may start only at the first word of a marker codeword that follows an exact marker
  // one period earlier. Every word is compared with what the far end sent, and each word goes on
  // to the decoder model at 64GFC. A stream cut in mid-codeword is completed with zero words, as
  // the aligner does.
  bit dsk_check_on;
  bit dsk_tracking;
  bit dsk_garbage;
  int dsk_cw;
  int dsk_first_cw;
  int dsk_word;
  int dsk_count;               // codewords since the stream started
  bit dsk_marker;
  int dsk_break_cw;
  bit dsk_break_partial;
  int dsk_breaks;
  longint dsk_words;
  logic [63:0] deskew_q[$];

  function automatic int lane_last_word(bit mode);
    return mode ? SLICE_WORDS - 1 : WORDS_64 - 1;
  endfunction

  function automatic logic [63:0] far_word(int index, int w);
    logic [63:0] word;
    int size;
    int last;
    last = lane_last_word(far_mode);
    size = (!far_mode && w == last) ? 4 : 6;
    word = '0;
    for (int k = 0; k < size; k++)
      word[10 * k +: 10] = far_list[index].symbols[6 * w + k];
    word[63] = (w == 0);
    word[62] = (w == last);
    word[61] = far_list[index].marker;
    word[60] = !far_mode && w == last;
    return word;
  endfunction

  function automatic int find_start(logic [63:0] word);
    int tried;
    tried = 0;
    for (int c = far_list.size() - 1; c >= 0 && tried < 3; c--) begin
      if (!far_list[c].marker || far_list[c].start_bit + 60 > far_bits_sent)
        continue;
      tried++;
      if (far_word(c, 0) !== word)
        continue;
      if (!far_list[c].exact)
        fail($sformatf("deskew stream starts at codeword %0d, whose marker was sent damaged", c));
      else if (c - far_period < far_slip_index || !far_list[c - far_period].exact)
        fail($sformatf("deskew stream starts at codeword %0d without an exact marker one period earlier", c));
      return c;
    end
    fail($sformatf("deskew stream starts with %h, the start of no marker codeword sent", word));
    return -1;
  endfunction

  function automatic void dsk_take(logic [63:0] word);
    int last;
    bit mode;
    logic [3:0] flags;
    mode = (cfg_mode_128 === 1'b1);
    last = lane_last_word(mode);
    if (!dsk_tracking) begin
      if (!word[63] || !word[61])
        fail($sformatf("deskew stream starts on a word with flags %b", word[63:60]));
      dsk_tracking = 1;
      dsk_word = 0;
      dsk_count = 0;
      dsk_cw = dsk_garbage ? -1 : find_start(word);
      dsk_first_cw = dsk_cw;
      if (dsk_cw < 0)
        dsk_garbage = 1;
    end
    if (dsk_word == 0)
      dsk_marker = (dsk_count % int'(cfg_marker_period) == 0);
    flags = {dsk_word == 0, dsk_word == last, dsk_marker, !mode && dsk_word == last};
    if (word[63:60] !== flags)
      fail($sformatf("deskew word %0d of a codeword has flags %b, expected %b", dsk_word, word[63:60], flags));

    // After a bit slip the lane reads shifted data until it loses lock.
    if (!dsk_garbage && !(far_slip_index > 0 && dsk_first_cw < far_slip_index && dsk_cw >= far_slip_index)) begin
      if (dsk_cw >= far_list.size()) begin
        fail("deskew word ahead of the far end");
        dsk_garbage = 1;
      end else if (far_list[dsk_cw].lost) begin
        fail($sformatf("deskew word of codeword %0d, which starts at the third bad marker in a row", dsk_cw));
        dsk_garbage = 1;
      end else if (word !== far_word(dsk_cw, dsk_word)) begin
        fail($sformatf("deskew word %0d of codeword %0d is %h, expected %h", dsk_word, dsk_cw, word,
                       far_word(dsk_cw, dsk_word)));
        dsk_garbage = 1;
      end
    end
    if (!mode)
      deskew_q.push_back(word);
    dsk_words++;
    dsk_word++;
    if (dsk_word > last) begin
      dsk_word = 0;
      dsk_count++;
      if (dsk_cw >= 0)
        dsk_cw++;
    end
  endfunction

  function automatic void dsk_break();
    int last;
    bit mode;
    logic [63:0] word;
    if (dsk_tracking) begin
      mode = (cfg_mode_128 === 1'b1);
      last = lane_last_word(mode);
      dsk_break_partial = (dsk_word != 0);
      dsk_break_cw = dsk_cw;
      if (dsk_word != 0 && !mode) begin
        for (int w = dsk_word; w <= last; w++) begin
          word = '0;
          word[62] = (w == last);
          word[61] = dsk_marker;
          word[60] = !mode && w == last;
          deskew_q.push_back(word);
        end
      end
      dsk_breaks++;
    end
    dsk_tracking = 0;
    dsk_garbage = 0;
  endfunction

  // Words written while the group reset is high are flushed by the top, and may be cut with the
  // new mode already applied.
  always @(posedge rx_root) begin
    if (dsk_check_on && grp_rst) begin
      dsk_break();
    end else if (dsk_check_on) begin
      if (dsk_valid !== 2'b00 && dsk_locked !== 1'b1)
        fail($sformatf("dsk_valid %b without marker lock", dsk_valid));
      if (dsk_valid === 2'b10)
        fail("deskew word 1 without word 0");
      if (dsk_valid[0] === 1'b1 && dsk_locked === 1'b1)
        dsk_take(dsk_data0);
      if (dsk_valid[1] === 1'b1 && dsk_locked === 1'b1)
        dsk_take(dsk_data1);
      if (dsk_locked !== 1'b1 || dsk_rst === 1'b1)
        dsk_break();
    end
  end

  // DECODER INPUT AND DELAY BUFFER
  // The expected client blocks of each codeword are the model's decode of exactly the words given
  // to the decoder.
  class rx_expect;
    block_q_t blocks;
    bit fail;
    int corrected;
  endclass

  rx_expect rx_expect_q[$];
  logic [63:0] aligner_q[$];   // 128GFC codewords dealt to this lane
  symbol_q_t feed_symbols;
  bit feed_marker;
  int feed_words;
  longint feed_start;
  bit feed_pause;
  int feed_gap_percent;
  int aligner_index;           // group codeword index of the next one dealt here
  int aligner_error_percent;
  int aligner_bad_every;
  int exp_corrected;
  int exp_symbols;
  int exp_uncorrectable;
  logic [63:0] delay_memory [256];
  logic [63:0] delay_written[$];
  int delay_address;

  function automatic void aligner_generate();
    block_q_t blocks;
    symbol_q_t codeword;
    bit marker;
    logic [63:0] word;
    marker = (aligner_index % int'(cfg_marker_period) == 0);
    for (int b = 0; b < (marker ? MARKER_CLIENT_BLOCKS : CLIENT_BLOCKS); b++)
      blocks.push_back(random_client_block());
    codeword = build_codeword(blocks, marker, 1);
    add_errors(codeword, T_128, marker, aligner_index / 4, aligner_error_percent, T_128, aligner_bad_every);
    for (int w = 0; w < WORDS_128; w++) begin
      word = '0;
      for (int k = 0; k < 6; k++)
        word[10 * k +: 10] = codeword[6 * w + k];
      word[63] = (w == 0);
      word[62] = (w == WORDS_128 - 1);
      word[61] = marker;
      aligner_q.push_back(word);
    end
    aligner_index += 4;
  endfunction

  function automatic void feed_clear();
    deskew_q.delete();
    aligner_q.delete();
    feed_symbols.delete();
    feed_words = 0;
    rx_expect_q.delete();
    delay_written.delete();
    delay_address = -1;
    aligner_index = int'(lane_id[1:0]);
  endfunction

  function automatic void feed_word(logic [63:0] word);
    rx_expect record;
    bit mode;
    mode = (cfg_mode_128 === 1'b1);
    if (feed_words == 0) begin
      if (!word[63])
        fail($sformatf("decoder input would start a codeword with flags %b", word[63:60]));
      feed_marker = word[61];
      feed_symbols.delete();
      feed_start = core_cycle;
    end
    for (int k = 0; k < (word[60] ? 4 : 6); k++)
      feed_symbols.push_back(word[10 * k +: 10]);
    feed_words++;
    if (word[62]) begin
      if (feed_symbols.size() != code_n(mode))
        fail($sformatf("decoder input codeword of %0d symbols", feed_symbols.size()));
      record = new();
      record.blocks = receive_codeword(feed_symbols, feed_marker, mode, record.fail, record.corrected);
      if (record.fail)
        exp_uncorrectable++;
      else if (record.corrected > 0) begin
        exp_corrected++;
        exp_symbols += record.corrected;
      end
      rx_expect_q.push_back(record);
      feed_words = 0;
    end
  endfunction

  always @(posedge core_root) begin
    bit mode;
    bit take;
    logic [63:0] word;
    mode = (cfg_mode_128 === 1'b1);
    dec_in_valid <= 1'b0;
    dec_in_data <= {rand32(), rand32()};
    if (grp_rst) begin
      feed_clear();
    end else begin
      if (mode && aligner_q.size() == 0 && core_cycle - feed_start >= CODEWORD_SPACING)
        aligner_generate();
      take = 0;
      if (mode ? aligner_q.size() > 0 : deskew_q.size() > 0) begin
        if (feed_words == 0)
          take = !feed_pause && core_cycle - feed_start >= CODEWORD_SPACING;
        else
          take = 1;
        if (rand_range(0, 99) < feed_gap_percent)
          take = 0;
      end
      if (take) begin
        word = mode ? aligner_q.pop_front() : deskew_q.pop_front();
        dec_in_valid <= 1'b1;
        dec_in_data <= word;
        feed_word(word);
        delay_written.push_back(word);
      end
    end
  end

  // A 256-word buffer read one cycle after its address. Words are written in the order they were
  // given to the decoder, at consecutive addresses.
  always @(posedge core_root) begin
    if (dly_wr_en === 1'b1) begin
      delay_memory[dly_wr_addr] <= dly_wr_data;
      if (!grp_rst) begin
        if (delay_written.size() == 0)
          fail("delay buffer write with no decoder input word left");
        else if (dly_wr_data !== delay_written[0])
          fail($sformatf("delay buffer write of %h, expected the decoder input word %h", dly_wr_data, delay_written[0]));
        else
          void'(delay_written.pop_front());
        if (delay_address >= 0 && dly_wr_addr !== 8'(delay_address + 1))
          fail($sformatf("delay buffer write at %0d after %0d", dly_wr_addr, delay_address));
        delay_address = dly_wr_addr;
      end
    end
    if (dly_rd_en === 1'b1)
      dly_rd_data <= delay_memory[dly_rd_addr];
  end

  // CLIENT RECEIVE CHECKER
  block_q_t rx_partial;
  bit rx_cuts_allowed;
  int rx_full;
  int rx_cut;
  int rx_altered;
  longint rx_stall_until;
  int rx_blip_gap;

  function automatic void rx_codeword(block_q_t blocks);
    rx_expect record;
    int size;
    bit prefix;
    if (rx_expect_q.size() == 0) begin
      fail($sformatf("client_rx delivered a codeword of %0d blocks that the decoder was never given", blocks.size()));
      return;
    end
    record = rx_expect_q.pop_front();
    size = blocks.size();
    if (same_blocks(blocks, record.blocks)) begin
      rx_full++;
      return;
    end
    prefix = rx_cuts_allowed && size <= record.blocks.size() && blocks[size - 1] === ERROR_BLOCK;
    for (int i = 0; i < size - 1 && prefix; i++)
      if (blocks[i] !== record.blocks[i])
        prefix = 0;
    if (prefix) begin
      rx_cut++;
      return;
    end
    if (size != record.blocks.size()) begin
      fail($sformatf("client_rx codeword of %0d blocks, expected %0d (uncorrectable %0d)", size,
                     record.blocks.size(), record.fail));
      return;
    end

    // The corrections found before an uncorrectable codeword's status may already have been applied,
    // so only its last four blocks are fixed.
    if (record.fail) begin
      for (int i = size - 4; i < size; i++)
        if (blocks[i] !== ERROR_BLOCK) begin
          fail($sformatf("client_rx block %0d of an uncorrectable codeword is %h, not an error block", i, blocks[i]));
          return;
        end
      rx_full++;
      rx_altered++;
      return;
    end
    foreach (blocks[i])
      if (blocks[i] !== record.blocks[i]) begin
        fail($sformatf("client_rx block %0d is %h, expected %h (uncorrectable %0d, %0d corrected)", i, blocks[i],
                       record.blocks[i], record.fail, record.corrected));
        return;
      end
  endfunction

  always @(posedge core_root) begin
    if (ports_closed && client_rx_valid === 1'b1)
      fail("client_rx_valid while the group reset is high");
    if (grp_rst) begin
      rx_partial.delete();
    end else if (client_rx_valid === 1'b1 && client_rx_ready === 1'b1) begin
      rx_partial.push_back(client_rx_data);
      if (client_rx_last === 1'b1) begin
        rx_codeword(rx_partial);
        rx_partial.delete();
      end
    end

    // One-cycle stalls at most twice a codeword never cut one.
    if (core_cycle < rx_stall_until) begin
      client_rx_ready <= 1'b0;
    end else if (rx_blip_gap > 50 && rand_range(0, 99) < 2) begin
      rx_blip_gap <= 0;
      client_rx_ready <= 1'b0;
    end else begin
      rx_blip_gap <= rx_blip_gap + 1;
      client_rx_ready <= 1'b1;
    end
  end

  // CLIENT TRANSMIT DRIVER
  // The slot that the lane offers in cycle c is filled in cycle c + 2. Every slot of a turn is
  // recorded as the block that the lane must send, and outside slots the inputs carry junk.
  block_q_t tx_turn;
  int tx_turn_index;
  int tx_turns;
  int tx_gap_percent;
  int tx_invalid_percent;
  bit tx_frame_state;
  bit tx_stage;
  logic [67:0] tx_stage_slot;  // frame, valid, block

  function automatic bit turn_marker(int index);
    int group_index;
    group_index = (cfg_mode_128 === 1'b1) ? 4 * index + int'(lane_id[1:0]) : index;
    return group_index % int'(cfg_marker_period) == 0;
  endfunction

  function automatic block_t invalid_block();
    if (rand_range(0, 1) == 0)
      return {rand32(), rand32(), 2'(rand_range(0, 1) * 3)};
    return control_block(8'h00, {rand32(), 24'(rand32())});
  endfunction

  // ENCODER OUTPUT CHECKER
  // The encoder output is one symbol stream of the turns' codewords in order. Each word carries
  // the flags of the codeword that its symbol 0 belongs to.
  symbol_t enc_symbols[$];
  bit enc_markers[$];
  logic [63:0] enc_backlog[$];
  longint enc_position;
  int enc_words;

  function automatic void tx_close_turn();
    bit marker;
    symbol_q_t codeword;
    marker = turn_marker(tx_turn_index);
    if (tx_turn.size() != (marker ? MARKER_CLIENT_BLOCKS : CLIENT_BLOCKS)) begin
      fail($sformatf("client_tx_last closed turn %0d after %0d slots (marker turn %0d)", tx_turn_index,
                     tx_turn.size(), marker));
    end else begin
      codeword = build_codeword(tx_turn, marker, cfg_mode_128 === 1'b1);
      foreach (codeword[j])
        enc_symbols.push_back(codeword[j]);
      enc_markers.push_back(marker);
    end
    tx_turn.delete();
    tx_turn_index++;
    tx_turns++;
  endfunction

  function automatic void enc_check();
    int n;
    int c;
    longint start;
    logic [63:0] word;
    logic [63:0] expected;
    n = (cfg_mode_128 === 1'b1) ? 528 : 544;
    while (enc_backlog.size() > 0 && enc_symbols.size() >= enc_position + 6) begin
      word = enc_backlog.pop_front();
      c = int'(enc_position / n);
      start = longint'(c) * n;
      expected = '0;
      for (int k = 0; k < 6; k++)
        expected[10 * k +: 10] = enc_symbols[enc_position + k];
      expected[63] = (enc_position - start < 6);
      expected[62] = (enc_position + 6 >= start + n);
      expected[61] = enc_markers[c];
      if (word !== expected)
        fail($sformatf("encoder word at symbol %0d of codeword %0d is %h, expected %h", enc_position - start, c,
                       word, expected));
      enc_position += 6;
      enc_words++;
    end
    if (enc_backlog.size() > 200)
      fail("encoder words run ahead of every turn offered");
  endfunction

  function automatic void tx_clear();
    tx_turn.delete();
    tx_turn_index = 0;
    tx_stage = 0;
    enc_symbols.delete();
    enc_markers.delete();
    enc_backlog.delete();
    enc_position = 0;
  endfunction

  // The transmit units follow the core half of the transmit FIFO into reset, so a turn open when
  // the FIFO is held is dropped and transmit restarts at turn 0.
  int tx_held_cycles;

  always @(posedge core_root) begin
    bit valid;
    logic [65:0] data;
    if (ports_closed && (client_tx_ready === 1'b1 || client_tx_last === 1'b1))
      fail("client_tx_ready or client_tx_last while the group reset is high");
    if (tx_held_cycles >= 2 && (client_tx_ready === 1'b1 || client_tx_last === 1'b1))
      fail("client_tx_ready or client_tx_last while the transmit FIFO is held");
    tx_held_cycles = (txd_hold === 1'b1) ? tx_held_cycles + 1 : 0;

    if (tx_stage) begin
      client_tx_frame <= tx_stage_slot[67];
      client_tx_valid <= tx_stage_slot[66];
      client_tx_data <= tx_stage_slot[65:0];
    end else begin
      client_tx_frame <= rand32() % 2;
      client_tx_valid <= rand32() % 2;
      client_tx_data <= {rand32(), rand32(), 2'(rand32())};
    end

    tx_stage = 0;
    if (grp_rst || txd_hold === 1'b1) begin
      tx_clear();
    end else if (client_tx_ready === 1'b1) begin
      if (rand_range(0, 99) < 4)
        tx_frame_state = !tx_frame_state;
      valid = (rand_range(0, 99) >= tx_gap_percent);
      if (rand_range(0, 99) < tx_invalid_percent)
        data = invalid_block();
      else
        data = random_client_block();
      if (!valid)
        data = {rand32(), rand32(), 2'(rand32())};
      tx_stage = 1;
      tx_stage_slot = {tx_frame_state, valid, data};
      tx_turn.push_back(valid ? sanitize(data) : fill_block(tx_frame_state));
      if (client_tx_last === 1'b1)
        tx_close_turn();
    end else if (client_tx_last === 1'b1) begin
      fail("client_tx_last outside a slot");
    end
  end

  // TRANSMIT FIFO WRITER
  // At 64GFC the top writes each encoder word into the lane's transmit FIFO. At 128GFC the
  // distributor fills it with slices of the group's codewords, which the bench stands in for with
  // random words. The written-up-to pointer follows the writes by one cycle.
  int write_position;
  int pointer_shadow;
  int enc_ready_percent;
  bit pma_flush;
  int pma_flush_age;
  bit pma_expect[$];

  function automatic void txd_write(logic [59:0] word);
    txd_wr_en <= 1'b1;
    txd_wr_addr <= 5'(write_position);
    txd_wr_data <= word;
    write_position = (write_position + 1) % 64;
    for (int i = 0; i < 60; i++)
      pma_expect.push_back(word[i]);
  endfunction

  always @(posedge core_root) begin
    bit mode;
    bit room;
    int fill;
    mode = (cfg_mode_128 === 1'b1);
    txd_wr_en <= 1'b0;
    txd_wr_data <= rand60();
    txd_wr_addr <= 5'(rand32());
    if (grp_rst || txd_hold === 1'b1)
      tx_clear();
    if (enc_out_valid === 1'b1 && enc_out_ready === 1'b1 && !grp_rst && txd_hold !== 1'b1) begin
      enc_backlog.push_back(enc_out_data);
      enc_check();
      if (!mode && txd_hold !== 1'b1)
        txd_write(enc_out_data[59:0]);
    end
    if (txd_hold === 1'b1) begin
      write_position = 0;
      pointer_shadow = 0;
      if (!pma_flush) begin
        pma_flush = 1;
        pma_flush_age = 0;
      end
      pma_expect.delete();
    end
    fill = (write_position - int'(txd_rd_ptr) + 64) % 64;
    room = txd_hold === 1'b0 && fill < 30;
    if (mode && room && rand_range(0, 99) < 90) begin
      txd_write(rand60());
      fill++;
      room = fill < 30;
    end
    enc_out_ready <= (mode || room) && rand_range(0, 99) < enc_ready_percent;
    txd_wr_ptr <= 6'(pointer_shadow);
    pointer_shadow = write_position;
  end

  // PMA TRANSMIT CHECKER
  // Every PMA word is the next 80 bits written into the FIFO, or all zeros while it is empty. After
  // a flush a few words of the old contents may still leave before the zeros.
  bit pma_check_on;
  longint pma_words;

  function automatic bit pma_next_matches(logic [79:0] word);
    if (pma_expect.size() < 80)
      return 0;
    for (int i = 0; i < 80; i++)
      if (word[i] !== pma_expect[i])
        return 0;
    return 1;
  endfunction

  always @(posedge tx_root) begin
    logic [79:0] word;
    word = pma_tx_data;
    if (pma_check_on && !$isunknown(word)) begin
      if (pma_flush) begin
        pma_flush_age++;
        if (word != 0 && pma_next_matches(word)) begin
          pma_flush = 0;
        end else if (word != 0 && pma_flush_age > 16) begin
          fail($sformatf("pma_tx_data %h while the transmit FIFO is flushed", word));
          pma_flush_age = 0;
        end
      end
      if (!pma_flush) begin
        if (pma_next_matches(word)) begin
          for (int i = 0; i < 80; i++)
            void'(pma_expect.pop_front());
          pma_words++;
        end else if (word != 0) begin
          fail($sformatf("pma_tx_data %h is not the next word written", word));
          pma_flush = 1;
          pma_flush_age = 0;
        end
      end
    end
  end

  // REGISTER BUS
  // Tasks drive the inputs a little after a clock edge, so that the lane samples them at the next
  // edge whichever clock derivation the simulator evaluates first.
  int reg_pending;

  // Nothing is judged while the core domain is in reset, where a netlist's answer flop may start high.
  always @(posedge core_root) begin
    if (top_core_rst || (core_rst_n !== 1'b1 && !test_mode)) begin
      reg_pending = 0;
    end else begin
      if (reg_ack === 1'b1) begin
        if (reg_pending == 0)
          fail("reg_ack with no request outstanding");
        else
          reg_pending--;
      end
      if (reg_req === 1'b1)
        reg_pending++;
    end
  end

  // Drives the request in the current cycle.
  task automatic reg_access_now(input bit write, input logic [7:0] address, input logic [31:0] wdata,
                                output logic [31:0] rdata, output bit error);
    int waited;
    reg_req = 1'b1;
    reg_wr = write;
    reg_addr = address;
    reg_wdata = wdata;
    @(posedge core_root);
    #0.1;
    reg_req = 1'b0;
    reg_wr = rand32() % 2;
    reg_addr = 8'(rand32());
    reg_wdata = rand32();
    waited = 1;
    while (reg_ack !== 1'b1 && waited < 4) begin
      @(posedge core_root);
      #0.1;
      waited++;
    end
    if (reg_ack !== 1'b1) begin
      fail($sformatf("no register answer within 4 cycles to the access of %h (write %0d)", address, write));
      rdata = 'x;
      error = 1;
    end else begin
      rdata = reg_rdata;
      error = (reg_err === 1'b1);
      if ((write || error) && reg_rdata !== 32'h0)
        fail($sformatf("reg_rdata %h with the answer to the access of %h (write %0d, error %0d)", reg_rdata, address,
                       write, error));
    end
  endtask

  task automatic reg_access(input bit write, input logic [7:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error);
    @(posedge core_root);
    #0.1;
    reg_access_now(write, address, wdata, rdata, error);
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] rdata);
    bit error;
    reg_access(0, address, 32'h0, rdata, error);
    if (error)
      fail($sformatf("read of lane register %h answers reg_err", address));
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] wdata);
    logic [31:0] unused;
    bit error;
    reg_access(1, address, wdata, unused, error);
    if (error)
      fail($sformatf("write of lane register %h answers reg_err", address));
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] value, input string what);
    logic [31:0] rdata;
    read_register(address, rdata);
    if (rdata !== value)
      fail($sformatf("%s: register %h reads %h, expected %h", what, address, rdata, value));
  endtask

  task automatic expect_error(input bit write, input logic [7:0] address, input logic [31:0] wdata, input string what);
    logic [31:0] rdata;
    bit error;
    reg_access(write, address, wdata, rdata, error);
    if (!error)
      fail($sformatf("%s: %s of %h answers without reg_err", what, write ? "write" : "read", address));
  endtask

  task automatic read_status(output logic [7:0] status);
    logic [31:0] rdata;
    read_register(LANE_STATUS, rdata);
    if (rdata[31:8] !== 24'h0)
      fail($sformatf("LANE_STATUS %h has bits set above 7", rdata));
    status = rdata[7:0];
  endtask

  task automatic expect_status(input logic [7:0] value, input logic [7:0] care, input string what);
    logic [7:0] status;
    read_status(status);
    if ((status & care) !== (value & care))
      fail($sformatf("%s: LANE_STATUS %h, expected %h in the bits %h", what, status, value, care));
  endtask

  // MONITORS
  int lock_rises;
  int lock_falls;
  bit lock_seen;
  int dsk_resets;
  bit dsk_rst_seen;
  int read_pointer_moves;
  logic [5:0] read_pointer_last;
  int request_rises;
  bit request_seen;
  longint group_fall_cycle;
  bit group_seen;
  bit watch_tx_held;           // the tx domain is held: FIFO core half held, PMA output zero
  bit watch_shift;             // shift mode with the reset pins low: no domain in reset

  always @(posedge rx_root) begin
    if (dsk_locked === 1'b1 && !lock_seen)
      lock_rises++;
    if (dsk_locked !== 1'b1 && lock_seen)
      lock_falls++;
    lock_seen = (dsk_locked === 1'b1);
    if (dsk_rst === 1'b1 && !dsk_rst_seen)
      dsk_resets++;
    dsk_rst_seen = (dsk_rst === 1'b1);
    if (watch_shift && (dsk_rst !== 1'b0 || dsk_locked !== 1'b1))
      fail("the receive domain leaves lock or enters reset in shift mode");
  end

  always @(posedge core_root) begin
    if (txd_rd_ptr !== read_pointer_last)
      read_pointer_moves++;
    read_pointer_last = txd_rd_ptr;
    if (grp_rst_req === 1'b1 && !request_seen)
      request_rises++;
    request_seen = (grp_rst_req === 1'b1);
    if (!grp_rst && group_seen)
      group_fall_cycle = core_cycle;
    group_seen = grp_rst;
    if (watch_tx_held && txd_hold !== 1'b1)
      fail("txd_hold low while the transmit domain is held in reset");
    if (watch_shift && txd_hold !== 1'b0)
      fail("txd_hold in shift mode");
  end

  always @(posedge tx_root)
    if (watch_tx_held && pma_tx_data !== 80'h0)
      fail($sformatf("pma_tx_data %h while the transmit domain is held in reset", pma_tx_data));

  // The rate may change only inside a group reset.
  logic rate_last;
  int group_low_cycles;

  always @(posedge core_root) begin
    group_low_cycles <= grp_rst ? 0 : group_low_cycles + 1;
    if (group_low_cycles > 3 && serdes_rate !== rate_last && !$isunknown(rate_last))
      fail("serdes_rate changes outside a group reset");
    rate_last <= serdes_rate;
  end

  // A core reset clears the counters.
  always @(posedge core_root)
    if (top_core_rst) begin
      exp_corrected = 0;
      exp_symbols = 0;
      exp_uncorrectable = 0;
    end

  // SEQUENCES
  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge core_root);
  endtask

  task automatic wait_for(input string what, input int limit, ref bit flag);
    int waited;
    waited = 0;
    while (!flag && waited < limit) begin
      @(posedge core_root);
      waited++;
    end
    if (!flag)
      fail($sformatf("%s: not within %0d cycles", what, limit));
  endtask

  task automatic wait_locked(input string what, input int limit);
    int waited;
    waited = 0;
    while (dsk_locked !== 1'b1 && waited < limit) begin
      @(posedge core_root);
      waited++;
    end
    if (dsk_locked !== 1'b1)
      fail($sformatf("%s: no marker lock within %0d cycles", what, limit));
    wait_core(8);
  endtask

  task automatic wait_codewords(input string what, input int received, input int sent, input int limit);
    int rx_start;
    int tx_start;
    int waited;
    rx_start = rx_full + rx_cut;
    tx_start = tx_turns;
    waited = 0;
    while ((rx_full + rx_cut - rx_start < received || tx_turns - tx_start < sent) && waited < limit) begin
      @(posedge core_root);
      waited++;
    end
    if (rx_full + rx_cut - rx_start < received || tx_turns - tx_start < sent)
      fail($sformatf("%s: %0d codewords received and %0d turns sent in %0d cycles, expected %0d and %0d", what,
                     rx_full + rx_cut - rx_start, tx_turns - tx_start, limit, received, sent));
  endtask

  // Holds the decoder input at a codeword boundary until every codeword given has reached the
  // client. The counters then hold exactly the codewords given.
  task automatic drain(input string what);
    int waited;
    feed_pause = 1;
    waited = 0;
    while ((feed_words != 0 || rx_expect_q.size() != 0 || rx_partial.size() != 0) && waited < 3000) begin
      @(posedge core_root);
      waited++;
    end
    if (rx_expect_q.size() != 0)
      fail($sformatf("%s: %0d codewords given to the decoder never reached the client", what, rx_expect_q.size()));
    wait_core(20);
  endtask

  // Compares the counters with the codewords given since the last compare, and finds them
  // cleared by the read.
  task automatic compare_counters(input string what, input int dropped, input int lock_losses);
    expect_register(CW_CORRECTED, 32'(exp_corrected), {what, ", CW_CORRECTED"});
    expect_register(SYM_CORRECTED, 32'(exp_symbols), {what, ", SYM_CORRECTED"});
    expect_register(CW_UNCORRECTABLE, 32'(exp_uncorrectable), {what, ", CW_UNCORRECTABLE"});
    expect_register(CW_DROPPED, 32'(dropped), {what, ", CW_DROPPED"});
    expect_register(LOCK_LOSS, 32'(lock_losses), {what, ", LOCK_LOSS"});
    expect_register(CW_CORRECTED, 32'h0, {what, ", CW_CORRECTED read again"});
    expect_register(SYM_CORRECTED, 32'h0, {what, ", SYM_CORRECTED read again"});
    expect_register(CW_UNCORRECTABLE, 32'h0, {what, ", CW_UNCORRECTABLE read again"});
    expect_register(LOCK_LOSS, 32'h0, {what, ", LOCK_LOSS read again"});
    exp_corrected = 0;
    exp_symbols = 0;
    exp_uncorrectable = 0;
    feed_pause = 0;
  endtask

  task automatic drain_counters(input string what, input int dropped, input int lock_losses);
    drain(what);
    compare_counters(what, dropped, lock_losses);
  endtask

  // After a group reset the codewords in flight may or may not have been counted, so the counters
  // are read and dropped while the decoder is still empty.
  task automatic restart_counters();
    logic [31:0] unused;
    read_register(CW_CORRECTED, unused);
    read_register(SYM_CORRECTED, unused);
    read_register(CW_UNCORRECTABLE, unused);
    read_register(CW_DROPPED, unused);
    read_register(LOCK_LOSS, unused);
    exp_corrected = 0;
    exp_symbols = 0;
    exp_uncorrectable = 0;
  endtask

  // Resets every domain with the given configuration and waits for the group reset to end.
  task automatic power_on(input bit mode, input int period, input int lane, input int offset);
    core_rst_n = 1'b0;
    rx_rst_n = 1'b0;
    tx_rst_n = 1'b0;
    lane_id = 3'(lane);
    next_mode = mode;
    next_period = period;
    far_restart(mode, period, lane % 4, offset);
    rx_half = mode ? HALF_PERIOD_128 : HALF_PERIOD_64;
    wait_core(12);
    dsk_check_on = 1;
    pma_check_on = 1;
    #0.3;
    core_rst_n = 1'b1;
    rx_rst_n = 1'b1;
    tx_rst_n = 1'b1;
    while (grp_rst !== 1'b0)
      @(posedge core_root);
    if (serdes_rate !== mode)
      fail($sformatf("serdes_rate %b after the group reset, expected %b", serdes_rate, mode));
  endtask

  // Starts a group reset from the bench and applies the new mode and M inside it.
  task automatic group_reset(input bit mode, input int period, input bit restart_far, input int offset);
    next_mode = mode;
    next_period = period;
    @(posedge core_root);
    #0.1;
    group_request = 1'b1;
    @(posedge core_root);
    #0.1;
    group_request = 1'b0;
    while (dsk_rst !== 1'b1)
      @(posedge core_root);
    if (restart_far) begin
      far_restart(mode, period, int'(lane_id[1:0]), offset);
      rx_half = mode ? HALF_PERIOD_128 : HALF_PERIOD_64;
    end
    while (grp_rst !== 1'b0)
      @(posedge core_root);
  endtask

  // DEFAULTS
  initial begin
    errors = 0;
    core_cycle = 0;
    core_stop = 0;
    rx_stop = 0;
    tx_stop = 0;
    scan_run = 0;
    tx_fast = 0;
    rx_half = HALF_PERIOD_64;
    test_mode = 0;
    scan_en = 0;
    scan_in = '0;
    core_rst_n = 0;
    rx_rst_n = 0;
    tx_rst_n = 0;
    lane_id = '0;
    cfg_mode_128 = 0;
    cfg_marker_period = 8'd5;
    grp_rst = 1;
    group_count = 0;
    group_request = 0;
    group_high_cycles = 0;
    next_mode = 0;
    next_period = 5;
    serdes_sig_det = 1;
    serdes_adapt_done = 1;
    pma_rx_data = '0;
    dec_in_valid = 0;
    dec_in_data = '0;
    dly_rd_data = '0;
    client_rx_ready = 1;
    client_tx_data = '0;
    client_tx_valid = 0;
    client_tx_frame = 0;
    enc_out_ready = 0;
    txd_wr_en = 0;
    txd_wr_addr = '0;
    txd_wr_data = '0;
    txd_wr_ptr = '0;
    reg_req = 0;
    reg_wr = 0;
    reg_addr = '0;
    reg_wdata = '0;
    reg_pending = 0;
    far_mode = 0;
    far_period = 5;
    far_lane = 0;
    far_bits_made = 0;
    far_bits_sent = 0;
    far_error_percent = 0;
    far_error_max = 0;
    far_bad_every = 0;
    far_marker_noise = 0;
    far_slip_index = 0;
    dsk_check_on = 0;
    dsk_tracking = 0;
    dsk_garbage = 0;
    dsk_cw = 0;
    dsk_first_cw = 0;
    dsk_word = 0;
    dsk_count = 0;
    dsk_marker = 0;
    dsk_break_cw = 0;
    dsk_break_partial = 0;
    dsk_breaks = 0;
    dsk_words = 0;
    feed_words = 0;
    feed_start = 0;
    feed_pause = 0;
    feed_gap_percent = 5;
    aligner_index = 0;
    aligner_error_percent = 0;
    aligner_bad_every = 0;
    exp_corrected = 0;
    exp_symbols = 0;
    exp_uncorrectable = 0;
    delay_address = -1;
    rx_cuts_allowed = 0;
    rx_full = 0;
    rx_cut = 0;
    rx_altered = 0;
    rx_stall_until = 0;
    rx_blip_gap = 0;
    tx_turn_index = 0;
    tx_turns = 0;
    tx_gap_percent = 10;
    tx_invalid_percent = 3;
    tx_frame_state = 0;
    tx_stage = 0;
    tx_stage_slot = '0;
    enc_position = 0;
    enc_words = 0;
    write_position = 0;
    pointer_shadow = 0;
    enc_ready_percent = 90;
    pma_flush = 1;
    pma_flush_age = 0;
    pma_check_on = 0;
    pma_words = 0;
    foreach (delay_memory[i])
      delay_memory[i] = '0;
    lock_rises = 0;
    lock_falls = 0;
    lock_seen = 0;
    dsk_resets = 0;
    dsk_rst_seen = 0;
    read_pointer_moves = 0;
    read_pointer_last = '0;
    request_rises = 0;
    request_seen = 0;
    group_fall_cycle = 0;
    group_seen = 0;
    watch_tx_held = 0;
    watch_shift = 0;
    rate_last = 0;
    group_low_cycles = 0;
  end

  // MAIN
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "traffic";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 0.8888;
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ longint'(seed);
    void'(rand32());
    #0.5;
    case (test_name)
      "traffic": test_traffic();
      "rate128": test_rate128();
      "lock": test_lock();
      "registers": test_registers();
      "resets": test_resets();
      "shift": test_shift();
      default: fail({"unknown test ", test_name});
    endcase
    note($sformatf("%0d codewords received whole, %0d cut, %0d uncorrectable with other blocks altered, %0d turns sent, %0d encoder words, %0d PMA words",
                   rx_full, rx_cut, rx_altered, tx_turns, enc_words, pma_words));
    finish_run();
  end

  // TESTS
  localparam logic [5:0] TRIPLES [20] = '{6'h07, 6'h0B, 6'h13, 6'h23, 6'h0D, 6'h15, 6'h25, 6'h19, 6'h29, 6'h31,
                                          6'h0E, 6'h16, 6'h26, 6'h1A, 6'h2A, 6'h32, 6'h1C, 6'h2C, 6'h34, 6'h38};
  localparam logic [5:0] PAIRS [15] = '{6'h03, 6'h05, 6'h09, 6'h11, 6'h21, 6'h06, 6'h0A, 6'h12, 6'h22, 6'h0C,
                                        6'h14, 6'h24, 6'h18, 6'h28, 6'h30};
  localparam logic [7:0] STATUS_UP = 8'h39;     // locked, signal detect, state 3

  // Waits until the far end has sent every marker of its plan, and one codeword more.
  task automatic wait_plan_sent(input string what);
    int waited;
    int index;
    waited = 0;
    while (far_plan.size() > 0 && waited < 20000) begin
      @(posedge core_root);
      waited++;
    end
    index = far_list.size() - 1;
    while (far_bits_sent < far_list[index].start_bit + 2 * 10 * far_list[index].symbols.size() && waited < 20000) begin
      @(posedge core_root);
      waited++;
    end
    if (waited >= 20000)
      fail($sformatf("%s: the far end never sent its planned markers", what));
  endtask

  // 64GFC traffic both ways with symbol errors up to t, uncorrectable codewords, damaged marker
  // symbols and client stalls.
  task automatic test_traffic();
    int requests;
    far_error_percent = 40;
    far_error_max = T_64 - 2;
    far_bad_every = 9;
    tx_gap_percent = 15;
    tx_invalid_percent = 5;
    power_on(0, 3, 3, 37);
    requests = request_rises;
    wait_locked("64GFC", 2000);
    far_marker_noise = 1;
    wait_codewords("64GFC traffic", 25, 25, 5000);
    expect_status(STATUS_UP, 8'hFF, "64GFC traffic");

    // A stall that outlasts the buffer cuts codewords, and one of 450 cycles is paid back.
    rx_cuts_allowed = 1;
    rx_stall_until = core_cycle + 200;
    wait_core(500);
    rx_stall_until = core_cycle + 450;
    wait_core(450);
    wait_codewords("after the client stalls", 6, 6, 2000);
    if (rx_cut == 0)
      fail("client stalls of 200 and 450 cycles cut no codeword");
    rx_cuts_allowed = 0;
    wait_codewords("64GFC traffic after the stalls", 6, 6, 2000);
    if (request_rises != requests)
      fail("grp_rst_req after a client stall of 450 cycles");
    drain_counters("64GFC traffic", rx_cut, 0);
    if (pma_words < 1000)
      fail($sformatf("only %0d PMA words transmitted", pma_words));
  endtask

  // A rate change to 128GFC inside a group reset, on the third lane of a group with an odd M, so
  // that the lane's markers move by 40 bits in the PMA word from one to the next. Then bit slips at
  // 128GFC, and back to 64GFC.
  task automatic test_rate128();
    int falls;
    int waited;
    far_error_percent = 30;
    far_error_max = 8;
    power_on(0, 4, 6, 11);
    wait_locked("64GFC", 2500);
    wait_codewords("64GFC before the rate change", 4, 4, 3000);
    drain_counters("64GFC before the rate change", 0, 0);

    aligner_error_percent = 40;
    aligner_bad_every = 5;
    group_reset(1, 5, 1, 23);
    if (serdes_rate !== 1'b1)
      fail("serdes_rate is not 1 after the group reset to 128GFC");
    restart_counters();
    expect_status(8'h16, 8'hF7, "128GFC settle");
    wait_locked("128GFC", 4000);
    wait_codewords("128GFC traffic", 8, 10, 8000);
    drain_counters("128GFC traffic", 0, 0);

    // At an even M every marker keeps its bit offset. Nine slips of 11 bits move it from bit 9
    // through every bit phase of a symbol, and the lane must find it again at each.
    group_reset(1, 6, 1, 9);
    restart_counters();
    wait_locked("128GFC at M = 6", 4000);
    for (int slip = 1; slip <= 9; slip++) begin
      falls = lock_falls;
      far_slip(11);
      waited = 0;
      while (lock_falls == falls && waited < 3000) begin
        @(posedge core_root);
        waited++;
      end
      if (lock_falls != falls + 1)
        fail($sformatf("128GFC slip %0d: lock fell %0d times", slip, lock_falls - falls));
      wait_locked($sformatf("128GFC relock at bit %0d", (9 + 11 * slip) % 80), 3000);
      expect_register(LOCK_LOSS, 32'h1, $sformatf("128GFC slip %0d", slip));
    end
    wait_codewords("128GFC after the bit slips", 4, 4, 8000);
    drain_counters("128GFC after the bit slips", 0, 0);

    // and back, with a marker in every codeword
    group_reset(0, 1, 1, 71);
    if (serdes_rate !== 1'b0)
      fail("serdes_rate is not 0 after the group reset to 64GFC");
    restart_counters();
    wait_locked("64GFC after 128GFC", 2500);
    wait_codewords("64GFC after 128GFC", 4, 4, 3000);
    drain_counters("64GFC after 128GFC", 0, 0);
  endtask

  // Marker lock rules at 64GFC with a marker in every codeword.
  task automatic test_lock();
    int rises;
    int falls;
    int resets;
    int breaks;
    int lost;
    far_error_percent = 20;
    far_error_max = 6;
    power_on(0, 1, 0, 53);
    rises = lock_rises;

    // Exact and inexact markers in turn never give two exact markers one period apart.
    for (int i = 0; i < 24; i++)
      far_plan.push_back((i % 2 == 0) ? 0 : (1 << (i / 2 % 6)));
    wait_plan_sent("hunt");
    if (lock_rises != rises)
      fail("marker lock without two exact markers one period apart");
    expect_status(8'h38, 8'hFF, "hunting");
    wait_locked("after the exact markers", 600);

    // Up to two symbols differ: the lane stays locked.
    falls = lock_falls;
    for (int i = 0; i < 15; i++) begin
      far_plan.push_back(PAIRS[i]);
      if (i % 5 == 4)
        far_plan.push_back(0);
    end
    wait_plan_sent("markers with two symbols wrong");
    if (lock_falls != falls)
      fail("lock lost on markers with at most two symbols wrong");
    expect_register(LOCK_LOSS, 32'h0, "markers with two symbols wrong");

    // Three bad markers in a row lose lock at the third, over every set of three symbols.
    for (int round = 0; round < 7; round++) begin
      falls = lock_falls;
      far_plan.push_back(TRIPLES[(3 * round) % 20]);
      far_plan.push_back(TRIPLES[(3 * round + 1) % 20]);
      far_plan.push_back(7'(TRIPLES[(3 * round + 2) % 20]) | 7'h40);
      wait_plan_sent("three bad markers");
      lost = -1;
      for (int c = far_list.size() - 1; c >= 0 && lost < 0; c--)
        if (far_list[c].lost)
          lost = c;
      if (lock_falls != falls + 1)
        fail($sformatf("round %0d: lock fell %0d times at three bad markers", round, lock_falls - falls));
      else if (dsk_break_cw != lost || dsk_break_partial)
        fail($sformatf("round %0d: the stream ended before codeword %0d (partial %0d), expected %0d", round,
                       dsk_break_cw, dsk_break_partial, lost));
      wait_locked("relock after three bad markers", 800);
      expect_register(LOCK_LOSS, 32'h1, $sformatf("round %0d of three bad markers", round));
    end

    // A bit slip loses lock and the lane locks again at the new offset.
    falls = lock_falls;
    far_slip(10 * rand_range(1, 40) + rand_range(1, 9));
    wait_plan_sent("bit slip");
    wait_core(800);
    if (lock_falls != falls + 1)
      fail("no lock loss after a bit slip");
    wait_locked("relock after a bit slip", 800);
    expect_register(LOCK_LOSS, 32'h1, "bit slip");
    wait_codewords("after the bit slip", 3, 3, 2000);

    // A signal detect drop under 16 cycles is filtered, a longer one resets the receiver alone.
    resets = dsk_resets;
    breaks = dsk_breaks;
    #0.37;
    serdes_sig_det = 0;
    wait_core(8);
    serdes_sig_det = 1;
    wait_core(100);
    if (dsk_resets != resets || dsk_breaks != breaks)
      fail("a signal detect drop of 8 cycles reached the receiver");
    expect_status(STATUS_UP, 8'hFF, "signal detect drop of 8 cycles");
    serdes_sig_det = 0;
    wait_core(60);
    expect_status(8'h22, 8'hFF, "signal detect lost");
    if (dsk_resets != resets + 1)
      fail("a signal detect loss of 60 cycles did not reset the receiver");
    serdes_sig_det = 1;
    wait_locked("relock after signal detect", 1500);
    expect_status(STATUS_UP, 8'hFF, "signal detect back");
    wait_codewords("after the loss of signal detect", 3, 3, 2000);

    // An rx reset in mid-codeword: the cut codeword is completed and delivered.
    while (!(dsk_tracking && dsk_word > 20 && dsk_word < 60))
      @(posedge rx_root);
    #0.2;
    rx_rst_n = 0;
    repeat (20) @(posedge rx_root);
    expect_status(8'h0A, 8'h0F, "rx reset");
    expect_register(LANE_CTRL, 32'h0, "rx reset");
    #0.2;
    rx_rst_n = 1;
    if (!dsk_break_partial)
      fail("the rx reset did not cut the stream in mid-codeword");
    wait_locked("relock after the rx reset", 1500);
    wait_codewords("after the rx reset", 3, 3, 2000);
    drain_counters("lock", 0, 0);
  endtask

  // Register map, reset values, error answers, the equalizer, retrain and the bring-up sequence.
  task automatic test_registers();
    logic [7:0] status;
    logic [31:0] rdata;
    longint change;
    int requests;
    int waited;
    serdes_sig_det = 0;
    serdes_adapt_done = 0;
    far_error_percent = 50;
    far_error_max = 10;

    power_on(0, 2, 5, 3);
    expect_register(LANE_CTRL, 32'h0, "reset value");
    expect_register(CW_CORRECTED, 32'h0, "reset value");
    expect_register(CW_UNCORRECTABLE, 32'h0, "reset value");
    expect_register(CW_DROPPED, 32'h0, "reset value");
    expect_register(SYM_CORRECTED, 32'h0, "reset value");
    expect_register(LOCK_LOSS, 32'h0, "reset value");
    expect_status(8'h16, 8'hFF, "transmit settle");

    // The transmit side is released 256 cycles after the group reset, the receiver waits.
    change = 0;
    waited = 0;
    do begin
      read_status(status);
      waited++;
      if (status[7:4] != 4'd1 && change == 0)
        change = core_cycle;
    end while (change == 0 && waited < 200);
    if (change < group_fall_cycle + SETTLE_CYCLES - 4 || change > group_fall_cycle + SETTLE_CYCLES + 16)
      fail($sformatf("the settle time ended %0d cycles after the group reset, expected %0d", change - group_fall_cycle,
                     SETTLE_CYCLES));
    wait_core(10);
    expect_status(8'h22, 8'hFF, "waiting for signal");
    serdes_sig_det = 1;
    wait_core(20);
    expect_status(8'h2A, 8'hFF, "signal without adaptation");
    serdes_adapt_done = 1;
    wait_core(20);
    expect_status(8'h38, 8'hFE, "link up");
    wait_locked("registers", 2000);
    expect_status(STATUS_UP, 8'hFF, "locked");

    // LANE_CTRL
    requests = request_rises;
    write_register(LANE_CTRL, 32'h0000_002A);
    wait_core(2);
    if (serdes_eq !== 6'h2A)
      fail($sformatf("serdes_eq %h after LANE_CTRL 0x2A", serdes_eq));
    expect_register(LANE_CTRL, 32'h2A, "LANE_CTRL");
    write_register(LANE_CTRL, 32'hFFFF_FEFF);
    wait_core(2);
    if (serdes_eq !== 6'h3F)
      fail($sformatf("serdes_eq %h after LANE_CTRL 0x3F", serdes_eq));
    expect_register(LANE_CTRL, 32'h3F, "LANE_CTRL with every bit but retrain");
    for (int low = 1; low < 4; low++)
      expect_register(LANE_CTRL | 8'(low), 32'h3F, "LANE_CTRL at an address with low bits set");
    wait_core(30);
    if (request_rises != requests)
      fail("grp_rst_req after a LANE_CTRL write without retrain");

    // Retrain asks for a group reset, and the registers are served while it lasts.
    write_register(LANE_CTRL, 32'h0000_0111);
    waited = 0;
    while (grp_rst_req !== 1'b1 && waited < 6) begin
      @(posedge core_root);
      waited++;
    end
    if (grp_rst_req !== 1'b1)
      fail("no grp_rst_req after a retrain write");
    wait_core(12);
    if (grp_rst_req !== 1'b0)
      fail("grp_rst_req still high inside the group reset");
    expect_status(8'h0E, 8'hFF, "group reset");
    expect_register(LANE_CTRL, 32'h11, "LANE_CTRL after retrain");
    if (serdes_eq !== 6'h11)
      fail($sformatf("serdes_eq %h inside the group reset, expected 11", serdes_eq));
    while (grp_rst)
      @(posedge core_root);
    restart_counters();
    wait_locked("after retrain", 2500);

    // Unmapped offsets and writes to read-only registers
    expect_error(0, 8'h1C, 32'h0, "unmapped");
    expect_error(1, 8'h1C, 32'h1, "unmapped");
    expect_error(0, 8'h20, 32'h0, "unmapped");
    expect_error(1, 8'h40, 32'hFFFF_FFFF, "unmapped");
    expect_error(0, 8'h80, 32'h0, "unmapped");
    expect_error(0, 8'hFC, 32'h0, "unmapped");
    wait_codewords("registers traffic", 6, 4, 3000);
    drain("registers");
    expect_error(1, LANE_STATUS, 32'hFFFF_FFFF, "read-only");
    expect_error(1, CW_CORRECTED, 32'h0, "read-only");
    expect_error(1, CW_UNCORRECTABLE, 32'h0, "read-only");
    expect_error(1, CW_DROPPED, 32'h0, "read-only");
    expect_error(1, SYM_CORRECTED, 32'h0, "read-only");
    expect_error(1, LOCK_LOSS, 32'h0, "read-only");
    expect_register(LANE_CTRL, 32'h11, "LANE_CTRL after the error answers");
    compare_counters("after writes to the counters", 0, 0);
  endtask

  // A group reset with a transmit clock far above the core clock, a one-cycle core reset, a tx
  // reset alone, and a client stall that overflows the owed turns.
  task automatic test_resets();
    logic [31:0] rdata;
    bit error;
    int breaks;
    int received;
    int waited;
    longint words;
    far_error_percent = 20;
    far_error_max = 8;
    power_on(0, 2, 7, 19);
    wait_locked("resets", 2000);
    wait_codewords("before the resets", 4, 4, 3000);

    // The transmit domain stays in reset through the group reset and the settle time.
    tx_fast = 1;
    wait_core(20);
    next_mode = 0;
    next_period = 2;
    @(posedge core_root);
    #0.1;
    group_request = 1'b1;
    @(posedge core_root);
    #0.1;
    group_request = 1'b0;
    wait_core(6);
    watch_tx_held = 1;
    wait_core(10);
    expect_status(8'h0E, 8'hFF, "group reset");
    while (grp_rst)
      @(posedge core_root);
    wait_core(SETTLE_CYCLES - 8);
    watch_tx_held = 0;
    waited = 0;
    while (txd_hold !== 1'b0 && waited < 60) begin
      @(posedge core_root);
      waited++;
    end
    if (txd_hold !== 1'b0)
      fail("the transmit FIFO is still held 60 cycles after the settle time");
    tx_fast = 0;
    restart_counters();
    wait_locked("after the group reset", 2000);
    wait_codewords("after the group reset", 4, 4, 3000);

    // A core reset pulse shorter than a cycle, then an access in the first cycle after it.
    write_register(LANE_CTRL, 32'h15);
    @(posedge core_clk);
    #(core_period / 4.0);
    core_rst_n = 0;
    #(core_period / 2.0);
    core_rst_n = 1;
    @(posedge core_root);
    @(posedge core_root);
    #0.1;
    reg_access_now(0, LANE_CTRL, 32'h0, rdata, error);
    if (error || rdata !== 32'h0)
      fail($sformatf("first access after a core reset: LANE_CTRL %h, error %0d", rdata, error));
    if (serdes_eq !== 6'h0)
      fail("serdes_eq not cleared by the core reset");
    while (grp_rst)
      @(posedge core_root);
    expect_register(CW_CORRECTED, 32'h0, "after the core reset");
    expect_register(LOCK_LOSS, 32'h0, "after the core reset");
    wait_locked("after the core reset", 2000);
    wait_codewords("after the core reset", 4, 4, 3000);

    // A tx reset alone holds the PMA output and leaves the receiver alone.
    breaks = dsk_breaks;
    received = rx_full;
    @(posedge tx_clk);
    #0.2;
    tx_rst_n = 0;
    repeat (6) @(posedge tx_clk);
    watch_tx_held = 1;
    repeat (60) @(posedge tx_clk);
    expect_status(8'h04, 8'h04, "tx reset");
    watch_tx_held = 0;
    #0.2;
    tx_rst_n = 1;
    waited = 0;
    while (txd_hold !== 1'b0 && waited < 40) begin
      @(posedge core_root);
      waited++;
    end
    if (txd_hold !== 1'b0)
      fail("the transmit FIFO is still held 40 cycles after the tx reset");
    words = pma_words;
    wait_codewords("after the tx reset", 4, 4, 3000);
    if (pma_words < words + 200)
      fail("the PMA output did not resume after the tx reset");
    if (dsk_breaks != breaks || rx_full < received + 4)
      fail("the tx reset disturbed the receiver");
    expect_status(STATUS_UP, 8'hFF, "after the tx reset");

    // Owed turns that would overflow raise the group reset instead.
    drain_counters("before the long stall", 0, 0);
    rx_cuts_allowed = 1;
    rx_stall_until = core_cycle + 6000;
    waited = 0;
    while (grp_rst_req !== 1'b1 && waited < 6000) begin
      @(posedge core_root);
      waited++;
    end
    if (grp_rst_req !== 1'b1)
      fail("a client stall of 6000 cycles did not raise grp_rst_req");
    else if (waited < 450)
      fail($sformatf("grp_rst_req after a client stall of only %0d cycles", waited));
    rx_stall_until = 0;
    wait_core(4);
    while (grp_rst)
      @(posedge core_root);
    rx_cuts_allowed = 0;
    read_register(CW_DROPPED, rdata);
    if (rdata < 16)
      fail($sformatf("CW_DROPPED %0d after the owed turns overflowed", rdata));
    restart_counters();
    wait_locked("after the owed turns", 2000);
    wait_codewords("after the owed turns", 4, 4, 3000);
    drain_counters("resets", 0, 0);
  endtask

  // Test mode with scan_en low: every domain runs on scan_clk, and the reset pins do not reach the logic.
  task automatic test_shift();
    int received;
    int sent;
    int moves;
    longint words;
    logic [535:0] held;
    far_error_percent = 20;
    far_error_max = 6;
    power_on(0, 2, 1, 29);
    wait_locked("shift", 2000);
    wait_codewords("before shift mode", 3, 3, 3000);
    write_register(LANE_CTRL, 32'h2A);

    // Functional clocks stop low, then test_mode selects scan_clk. scan_en stays low, because with
    // it high the chains of the netlist shift and no output is defined.
    rx_stop = 1;
    tx_stop = 1;
    core_stop = 1;
    #5;
    test_mode = 1;
    pma_check_on = 0;
    #1;
    scan_run = 1;
    received = rx_full;
    sent = tx_turns;
    moves = read_pointer_moves;
    words = dsk_words;
    wait_core(300);
    expect_register(LANE_CTRL, 32'h2A, "shift mode");
    expect_status(STATUS_UP, 8'hFF, "shift mode");
    wait_core(300);
    if (core_clk !== 1'b0 || rx_clk !== 1'b0 || tx_clk !== 1'b0)
      fail("a functional clock ran in shift mode");
    if (rx_full < received + 1 || tx_turns < sent + 2)
      fail($sformatf("the core domain on scan_clk: %0d codewords received, %0d turns sent", rx_full - received,
                     tx_turns - sent));
    if (dsk_words < words + 400)
      fail($sformatf("the receive domain on scan_clk gave %0d words in 600 cycles", dsk_words - words));
    if (read_pointer_moves < moves + 100)
      fail($sformatf("the transmit domain on scan_clk: read pointer moved %0d times", read_pointer_moves - moves));

    // The reset pins are held off in shift mode.
    #1.3;
    core_rst_n = 0;
    rx_rst_n = 0;
    tx_rst_n = 0;
    watch_shift = 1;
    received = rx_full;
    sent = tx_turns;
    moves = read_pointer_moves;
    words = dsk_words;
    wait_core(200);
    expect_register(LANE_CTRL, 32'h2A, "shift mode with the reset pins low");
    expect_status(STATUS_UP, 8'hFF, "shift mode with the reset pins low");
    wait_core(200);
    watch_shift = 0;
    if (rx_full < received + 1 || tx_turns < sent + 2 || dsk_words < words + 300 || read_pointer_moves < moves + 60)
      fail("the domains stall in shift mode with the reset pins low");

    // With scan_clk still, the functional clocks move nothing.
    scan_run = 0;
    #6;
    core_stop = 0;
    rx_stop = 0;
    tx_stop = 0;
    held = {pma_tx_data, dsk_valid, dsk_data0, dsk_data1, dsk_locked, dsk_rst, client_rx_data, client_rx_valid,
            client_rx_last, client_tx_ready, client_tx_last, enc_out_valid, enc_out_data, txd_rd_ptr, txd_hold,
            reg_ack, reg_err, reg_rdata, serdes_rate, serdes_eq, grp_rst_req, dly_wr_en, dly_wr_addr, dly_rd_en,
            dly_rd_addr, dly_wr_data};
    repeat (60) begin
      @(posedge core_clk);
      #0.1;
      if ({pma_tx_data, dsk_valid, dsk_data0, dsk_data1, dsk_locked, dsk_rst, client_rx_data, client_rx_valid,
           client_rx_last, client_tx_ready, client_tx_last, enc_out_valid, enc_out_data, txd_rd_ptr, txd_hold,
           reg_ack, reg_err, reg_rdata, serdes_rate, serdes_eq, grp_rst_req, dly_wr_en, dly_wr_addr, dly_rd_en,
           dly_rd_addr, dly_wr_data} !== held) begin
        fail("outputs move with the functional clocks in shift mode");
        break;
      end
    end

    // Leaving shift mode with the reset pins still low resets every domain.
    rx_stop = 1;
    tx_stop = 1;
    core_stop = 1;
    #6;
    test_mode = 0;
    pma_check_on = 1;
    #1;
    rx_stop = 0;
    tx_stop = 0;
    core_stop = 0;
    wait_core(20);
    #0.3;
    core_rst_n = 1;
    rx_rst_n = 1;
    tx_rst_n = 1;
    while (grp_rst !== 1'b0)
      @(posedge core_root);
    expect_register(LANE_CTRL, 32'h0, "after shift mode with the reset pins low");
    wait_locked("after shift mode", 2000);
    wait_codewords("after shift mode", 4, 4, 3000);
    drain_counters("after shift mode", 0, 0);
  endtask

endmodule
