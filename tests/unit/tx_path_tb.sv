`timescale 1ps / 1ps

module tx_path_tb;

  // REFERENCE CONSTANTS
  // Typed in from the interface specification, independent of the RTL package.
  localparam logic [9:0] PREFIX [4] = '{10'h2A7, 10'h1D3, 10'h35C, 10'h0E9};
  localparam logic [9:0] LANE_PAT [4][2] = '{'{10'h113, 10'h2EC}, '{10'h0C6, 10'h339},
                                              '{10'h25B, 10'h1A4}, '{10'h3B0, 10'h04F}};
  localparam logic [65:0] IDLE = {56'h0, 8'h1E, 2'b10};
  localparam logic [65:0] ERROR = {{8{7'h1E}}, 8'h1E, 2'b10};
  localparam logic [7:0] TYPES [15] = '{8'h1E, 8'h2D, 8'h33, 8'h4B, 8'h55, 8'h66, 8'h78, 8'h87,
                                        8'h99, 8'hAA, 8'hB4, 8'hCC, 8'hD2, 8'hE1, 8'hFF};
  localparam int CORE_HALF = 444;

  // CONFIGURATIONS
  // mode, M, lane, enc_out_ready pattern (0 always, 1 random, 2 tx FIFO), reset in mid-traffic,
  // codewords to check
  localparam int CONFIGS = 10;
  localparam int CFG [CONFIGS][6] = '{
    '{0, 3, 0, 0, 0, 8},
    '{0, 1, 5, 1, 0, 6},
    '{0, 2, 2, 2, 0, 12},
    '{0, 5, 7, 2, 1, 14},
    '{0, 4, 1, 1, 1, 10},
    '{1, 5, 0, 0, 0, 8},
    '{1, 5, 1, 1, 0, 12},
    '{1, 6, 2, 1, 0, 10},
    '{1, 7, 3, 1, 1, 16},
    '{1, 9, 6, 1, 0, 12}
  };

  // CLOCKS AND DUT
  logic        core_clk = 1'b0;
  logic        tx_clk = 1'b0;
  logic        core_rst = 1'b1;
  logic        tx_rst = 1'b1;
  int          tx_half = 692;
  logic        cfg_mode_128 = 1'b0;
  logic [7:0]  cfg_marker_period = 8'd1;
  logic [2:0]  lane_id = 3'd0;

  always #(CORE_HALF) core_clk = !core_clk;
  always #(tx_half) tx_clk = !tx_clk;

  logic [65:0] client_tx_data;
  logic        client_tx_valid;
  logic        client_tx_frame;
  logic        client_tx_ready;
  logic        client_tx_last;
  logic        turn_marker;
  logic        turn_next;
  logic        txc_valid;
  logic        txc_ready;
  logic [63:0] txc_data;
  logic        msg_valid;
  logic        msg_ready;
  logic [63:0] msg_data;
  logic        cw_valid;
  logic        cw_ready;
  logic [63:0] cw_data;
  logic        enc_out_valid;
  logic        enc_out_ready;
  logic [63:0] enc_out_data;
  logic        txd_wr_en;
  logic [4:0]  txd_wr_addr;
  logic [59:0] txd_wr_data;
  logic [5:0]  txd_wr_ptr;
  logic [5:0]  txd_rd_ptr;
  logic        core_hold;
  logic [79:0] pma_tx_data;

  tx_transcoder u_transcoder (
    .clk             (core_clk),
    .rst             (core_rst),
    .client_tx_data  (client_tx_data),
    .client_tx_valid (client_tx_valid),
    .client_tx_frame (client_tx_frame),
    .client_tx_ready (client_tx_ready),
    .client_tx_last  (client_tx_last),
    .turn_marker     (turn_marker),
    .turn_next       (turn_next),
    .txc_valid       (txc_valid),
    .txc_ready       (txc_ready),
    .txc_data        (txc_data)
  );

  tx_marker_insert u_marker (
    .clk               (core_clk),
    .rst               (core_rst),
    .cfg_mode_128      (cfg_mode_128),
    .cfg_marker_period (cfg_marker_period),
    .lane_id           (lane_id),
    .turn_marker       (turn_marker),
    .turn_next         (turn_next),
    .txc_valid         (txc_valid),
    .txc_ready         (txc_ready),
    .txc_data          (txc_data),
    .msg_valid         (msg_valid),
    .msg_ready         (msg_ready),
    .msg_data          (msg_data)
  );

  rs_encoder u_encoder (
    .clk          (core_clk),
    .rst          (core_rst),
    .cfg_mode_128 (cfg_mode_128),
    .msg_valid    (msg_valid),
    .msg_ready    (msg_ready),
    .msg_data     (msg_data),
    .cw_valid     (cw_valid),
    .cw_ready     (cw_ready),
    .cw_data      (cw_data)
  );

  tx_repack u_repack (
    .clk           (core_clk),
    .rst           (core_rst),
    .cfg_mode_128  (cfg_mode_128),
    .cw_valid      (cw_valid),
    .cw_ready      (cw_ready),
    .cw_data       (cw_data),
    .enc_out_valid (enc_out_valid),
    .enc_out_ready (enc_out_ready),
    .enc_out_data  (enc_out_data)
  );

  tx_fifo u_fifo (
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

  // GF(2^10) AND RS REFERENCE
  function automatic logic [9:0] gmul(input logic [9:0] a, input logic [9:0] b);
    logic [19:0] wide;
    wide = '0;
    for (int i = 0; i < 10; i++)
      if (b[i])
        wide = wide ^ (20'(a) << i);
    for (int i = 19; i >= 10; i--)
      if (wide[i])
        wide = wide ^ (20'h409 << (i - 10));
    return wide[9:0];
  endfunction

  logic [9:0] generator_544 [31];
  logic [9:0] generator_528 [15];

  task automatic build_generator(input int parity, output logic [9:0] poly []);
    logic [9:0] root;
    poly = new[parity + 1];
    foreach (poly[k])
      poly[k] = '0;
    poly[0] = 10'h001;
    root = 10'h001;
    for (int i = 0; i < parity; i++) begin
      for (int k = i + 1; k > 0; k--)
        poly[k] = poly[k-1] ^ gmul(poly[k], root);
      poly[0] = gmul(poly[0], root);
      root = gmul(root, 10'h002);
    end
  endtask

  logic [9:0] gen544 [];
  logic [9:0] gen528 [];

  // Codeword symbols in transmission order from 514 message symbols, by serial division.
  task automatic rs_encode(input logic [9:0] message [514], input bit mode_128, output logic [9:0] code []);
    int parity;
    logic [9:0] rem [];
    logic [9:0] feedback;
    parity = mode_128 ? 14 : 30;
    rem = new[parity];
    foreach (rem[k])
      rem[k] = '0;
    for (int s = 0; s < 514; s++) begin
      feedback = message[s] ^ rem[parity-1];
      for (int k = parity - 1; k > 0; k--)
        rem[k] = rem[k-1] ^ gmul(feedback, mode_128 ? gen528[k] : gen544[k]);
      rem[0] = gmul(feedback, mode_128 ? gen528[0] : gen544[0]);
    end
    code = new[514 + parity];
    for (int s = 0; s < 514; s++)
      code[s] = message[s];
    for (int k = 0; k < parity; k++)
      code[514 + k] = rem[parity-1-k];
  endtask

  // TRANSCODING REFERENCE
  function automatic logic type_valid(input logic [7:0] value);
    foreach (TYPES[k])
      if (TYPES[k] == value)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic logic [65:0] slot_block(input logic [65:0] data, input logic valid, input logic frame);
    if (!valid)
      return frame ? ERROR : IDLE;
    if (data[1:0] == 2'b01)
      return data;
    if (data[1:0] == 2'b10 && type_valid(data[9:2]))
      return data;
    return ERROR;
  endfunction

  function automatic logic [256:0] transcode(input logic [65:0] b0, input logic [65:0] b1,
                                             input logic [65:0] b2, input logic [65:0] b3);
    logic [65:0] b [4];
    logic [256:0] t;
    int c;
    int r;
    b = '{b0, b1, b2, b3};
    t = '0;
    c = -1;
    for (int k = 3; k >= 0; k--)
      if (b[k][1:0] != 2'b01)
        c = k;
    if (c < 0) begin
      t[0] = 1'b1;
      for (int k = 0; k < 4; k++)
        for (int i = 0; i < 64; i++)
          t[1 + 64*k + i] = b[k][2+i];
    end else begin
      for (int k = 0; k < 4; k++)
        t[1+k] = (b[k][1:0] == 2'b01);
      for (int i = 0; i < 4; i++)
        t[5+i] = b[c][6+i];
      for (int i = 0; i < 56; i++)
        t[9+i] = b[c][10+i];
      r = 0;
      for (int k = 0; k < 4; k++) begin
        if (k != c) begin
          for (int i = 0; i < 64; i++)
            t[65 + 64*r + i] = b[k][2+i];
          r++;
        end
      end
    end
    return t;
  endfunction

  function automatic logic [9:0] marker_symbol(input int s);
    if (s < 16)
      return PREFIX[s/4];
    if (s < 20)
      return LANE_PAT[s-16][0];
    if (s < 24)
      return LANE_PAT[s-20][1];
    return '0;
  endfunction

  // RANDOM CLIENT
  function automatic logic [65:0] random_block();
    int pick;
    logic [63:0] payload;
    logic [7:0] block_type;
    pick = $urandom_range(0, 99);
    payload = {$urandom(), $urandom()};
    if (pick < 50)
      return {payload, 2'b01};
    if (pick < 86)
      return {payload[55:0], TYPES[$urandom_range(0, 14)], 2'b10};
    if (pick < 93) begin
      block_type = 8'($urandom());
      while (type_valid(block_type))
        block_type = 8'($urandom());
      return {payload[55:0], block_type, 2'b10};
    end
    return {payload, ($urandom_range(0, 1) == 0) ? 2'b00 : 2'b11};
  endfunction

  // Port registers of the top, one each way.
  logic [65:0] pin_data;
  logic        pin_valid;
  logic        pin_frame;
  logic        pin_ready;
  logic        pin_last;
  int          fill_percent = 15;

  always @(posedge core_clk) begin
    pin_ready <= client_tx_ready;
    pin_last <= client_tx_last;
    client_tx_data <= pin_data;
    client_tx_valid <= pin_valid;
    client_tx_frame <= pin_frame;
    pin_data <= random_block();
    pin_valid <= ($urandom_range(0, 99) >= fill_percent);
    pin_frame <= $urandom_range(0, 1);
  end

  // MODEL STATE
  bit          mode;
  int          period;
  int          lane;
  int          ready_style;
  int          issue_cw;
  int          issue_slot;
  int          arrive_cw;
  logic [65:0] turn_blocks [$];
  logic [63:0] expected [$];
  logic [63:0] produced [$];
  int          checked_words;
  int          checked_cws;
  bit          slot_d1;
  bit          slot_d2;
  int          last_slots;

  function automatic bit is_marker(input int k);
    int index;
    index = mode ? 4*k + (lane % 4) : k;
    return (index % period) == 0;
  endfunction

  function automatic int turn_length(input int k);
    return is_marker(k) ? 76 : 80;
  endfunction

  // 64GFC stream: symbols with the index of their codeword.
  logic [9:0] stream_symbol [$];
  int         stream_owner [$];
  int         stream_words;
  int         owner_start [int];
  int         owner_end [int];
  bit         owner_marker [int];

  task automatic model_reset();
    issue_cw = 0;
    issue_slot = 0;
    arrive_cw = 0;
    turn_blocks.delete();
    expected.delete();
    produced.delete();
    stream_symbol.delete();
    stream_owner.delete();
    stream_words = 0;
    owner_start.delete();
    owner_end.delete();
    owner_marker.delete();
  endtask

  task automatic build_codeword();
    logic [5139:0] bits;
    logic [9:0] message [514];
    logic [9:0] code [];
    logic [63:0] word;
    int block;
    int first_block;
    bit marker;
    int base;
    marker = is_marker(arrive_cw);
    bits = '0;
    first_block = 0;
    if (marker) begin
      for (int s = 0; s < 26; s++)
        for (int i = 0; i < 10; i++)
          if (10*s + i < 257)
            bits[10*s + i] = marker_symbol(s)[i];
      first_block = 1;
    end
    block = first_block;
    for (int g = 0; g < turn_blocks.size(); g += 4) begin
      bits[257*block +: 257] = transcode(turn_blocks[g], turn_blocks[g+1], turn_blocks[g+2], turn_blocks[g+3]);
      block++;
    end
    if (block != 20)
      fail("reference built a codeword of the wrong size");
    for (int s = 0; s < 514; s++)
      message[s] = bits[10*s +: 10];
    rs_encode(message, mode, code);

    if (mode) begin
      for (int w = 0; w < 88; w++) begin
        word = '0;
        for (int k = 0; k < 6; k++)
          word[10*k +: 10] = code[6*w + k];
        word[63] = (w == 0);
        word[62] = (w == 87);
        word[61] = marker;
        expected.push_back(word);
      end
    end else begin
      base = stream_words * 6 + stream_symbol.size();
      owner_start[arrive_cw] = base;
      owner_end[arrive_cw] = base + 543;
      owner_marker[arrive_cw] = marker;
      for (int s = 0; s < 544; s++) begin
        stream_symbol.push_back(code[s]);
        stream_owner.push_back(arrive_cw);
      end
      // Each output word carries the flags of the codeword of its symbol 0.
      while (stream_symbol.size() >= 6) begin
        int owner;
        int position;
        owner = stream_owner[0];
        position = stream_words * 6;
        word = '0;
        for (int k = 0; k < 6; k++) begin
          word[10*k +: 10] = stream_symbol.pop_front();
          void'(stream_owner.pop_front());
        end
        word[63] = (owner_start[owner] > position - 6);
        word[62] = (owner_end[owner] < position + 6);
        word[61] = owner_marker[owner];
        expected.push_back(word);
        stream_words++;
      end
    end
    turn_blocks.delete();
    arrive_cw++;
  endtask

  // SLOTS
  always @(posedge core_clk) begin
    if (core_rst) begin
      slot_d1 <= 1'b0;
      slot_d2 <= 1'b0;
    end else begin
      slot_d1 <= client_tx_ready;
      slot_d2 <= slot_d1;
      if (client_tx_last && !client_tx_ready)
        fail("client_tx_last without client_tx_ready");
      if (client_tx_ready) begin
        if (client_tx_last != (issue_slot == turn_length(issue_cw) - 1))
          fail($sformatf("client_tx_last %0b on slot %0d of turn %0d", client_tx_last, issue_slot, issue_cw));
        if (client_tx_last)
          last_slots++;
        issue_slot++;
        if (issue_slot == turn_length(issue_cw)) begin
          issue_slot = 0;
          issue_cw++;
        end
      end
      if (slot_d2) begin
        turn_blocks.push_back(slot_block(client_tx_data, client_tx_valid, client_tx_frame));
        if (turn_blocks.size() == turn_length(arrive_cw))
          build_codeword();
      end
    end
  end

  // ENCODER OUTPUT
  int cw_first_cycle [$];
  int cycle = 0;
  bit random_ready;

  always @(posedge core_clk) begin
    cycle++;
    if (ready_style == 1) begin
      // Long stalls stand for the turns of the other lanes of a group.
      if ($urandom_range(0, 99) < 3)
        random_ready <= !random_ready;
    end
  end

  always_comb begin
    case (ready_style)
      0: enc_out_ready = 1'b1;
      1: enc_out_ready = random_ready;
      default: enc_out_ready = ((txd_wr_ptr - txd_rd_ptr) & 6'h3F) < 6'd32;
    endcase
  end

  // Words may leave before the reference has the whole turn, so they wait in a queue.

  always @(posedge core_clk) begin
    if (!core_rst && enc_out_valid && enc_out_ready) begin
      produced.push_back(enc_out_data);
      if (enc_out_data[63])
        cw_first_cycle.push_back(cycle);
    end
    while (produced.size() > 0 && expected.size() > 0) begin
      logic [63:0] got;
      logic [63:0] want;
      got = produced.pop_front();
      want = expected.pop_front();
      if (got !== want)
        fail($sformatf("word %0d: got %h want %h", checked_words, got, want));
      if (got[62])
        checked_cws++;
      checked_words++;
    end
    if (produced.size() > 200)
      fail("encoder output far ahead of the client slots");
  end

  // TX FIFO WRITER (64GFC)
  logic [59:0] written [$];
  always @(posedge core_clk) begin
    if (core_rst || core_hold) begin
      txd_wr_ptr <= '0;
      txd_wr_en <= 1'b0;
    end else begin
      txd_wr_en <= 1'b0;
      if (ready_style == 2 && enc_out_valid && enc_out_ready) begin
        txd_wr_en <= 1'b1;
        txd_wr_addr <= txd_wr_ptr[4:0];
        txd_wr_data <= enc_out_data[59:0];
        written.push_back(enc_out_data[59:0]);
        txd_wr_ptr <= txd_wr_ptr + 6'd1;
      end
    end
  end

  // PMA STREAM CHECK
  // After a reset the old stream may run on briefly, so the check waits for the flush (zero
  // words) and then for the first word of the new stream.
  typedef enum int {PMA_FLUSH, PMA_WAIT, PMA_RUN} pma_state_t;
  pma_state_t  pma_state = PMA_FLUSH;
  int          pma_zero_run;
  logic        pma_bits [$];
  longint      pma_position;
  longint      marker_at [$];
  logic [139:0] pma_history;
  int          pma_words;
  localparam logic [59:0] MARKER_64 = {PREFIX[1], PREFIX[1], PREFIX[0], PREFIX[0], PREFIX[0], PREFIX[0]};

  task automatic pma_restart();
    pma_state = PMA_FLUSH;
    pma_zero_run = 0;
    pma_bits.delete();
    written.delete();
    marker_at.delete();
    pma_position = 0;
    pma_words = 0;
    pma_history = '0;
  endtask

  always @(posedge tx_clk) begin
    if (ready_style == 2) begin
      while (written.size() > 0) begin
        logic [59:0] word;
        word = written.pop_front();
        for (int i = 0; i < 60; i++)
          pma_bits.push_back(word[i]);
      end
      case (pma_state)
        PMA_FLUSH: begin
          pma_zero_run = (pma_tx_data == '0) ? pma_zero_run + 1 : 0;
          if (pma_zero_run >= 2)
            pma_state = PMA_WAIT;
        end
        PMA_WAIT: begin
          if (pma_tx_data != '0)
            pma_state = PMA_RUN;
        end
        default: ;
      endcase
      if (pma_state == PMA_RUN) begin
        if (pma_bits.size() < 80) begin
          fail("PMA word ahead of the written stream");
        end else begin
          logic [79:0] want;
          for (int i = 0; i < 80; i++)
            want[i] = pma_bits.pop_front();
          if (pma_tx_data !== want)
            fail($sformatf("PMA word %0d: got %h want %h", pma_words, pma_tx_data, want));
        end
        pma_words++;
        // Marker search at every bit offset.
        pma_history = {pma_tx_data, pma_history[139:80]};
        for (int offset = 0; offset < 80; offset++) begin
          if (pma_position + offset >= 60 && pma_history[offset +: 60] == MARKER_64)
            marker_at.push_back(pma_position + offset - 60);
        end
        pma_position += 80;
      end
    end
  end

  // SEQUENCE
  initial begin
    int cycles_start;
    int limit;
    build_generator(30, gen544);
    build_generator(14, gen528);
    for (int c = 0; c < CONFIGS; c++) begin
      mode = CFG[c][0];
      period = CFG[c][1];
      lane = CFG[c][2];
      ready_style = CFG[c][3];
      core_rst = 1'b1;
      tx_rst = 1'b1;
      pma_restart();
      cfg_mode_128 = mode;
      cfg_marker_period = 8'(period);
      lane_id = 3'(lane);
      tx_half = mode ? 1426 : 692;
      random_ready = 1'b1;
      fill_percent = (c % 3 == 0) ? 40 : 15;
      repeat (8) @(posedge core_clk);
      model_reset();
      pma_restart();
      cw_first_cycle.delete();
      checked_words = 0;
      checked_cws = 0;
      last_slots = 0;
      @(negedge core_clk);
      core_rst = 1'b0;
      tx_rst = 1'b0;

      if (CFG[c][4] != 0) begin
        // Core reset in mid-codeword, then a full check from the restart.
        repeat (300 + $urandom_range(0, 90)) @(posedge core_clk);
        @(negedge core_clk);
        core_rst = 1'b1;
        pma_restart();
        repeat ($urandom_range(1, 12)) @(posedge core_clk);
        model_reset();
        pma_restart();
        cw_first_cycle.delete();
        checked_cws = 0;
        @(negedge core_clk);
        core_rst = 1'b0;
      end

      cycles_start = cycle;
      limit = CFG[c][5] * (ready_style == 1 ? 400 : 140) + 400;
      while (checked_cws < CFG[c][5] && cycle - cycles_start < limit)
        @(posedge core_clk);
      if (checked_cws < CFG[c][5])
        fail($sformatf("config %0d: %0d of %0d codewords in %0d cycles", c, checked_cws, CFG[c][5], limit));
      if (last_slots < CFG[c][5])
        fail($sformatf("config %0d: only %0d turn ends", c, last_slots));

      if (ready_style == 0 && cw_first_cycle.size() >= 4) begin
        int span;
        span = cw_first_cycle[cw_first_cycle.size()-1] - cw_first_cycle[1];
        $display("config %0d: %0s %0d cycles per codeword at the encoder output", c,
                 mode ? "128GFC" : "64GFC", span / (cw_first_cycle.size() - 2));
        if (span > (cw_first_cycle.size() - 2) * (mode ? 92 : 95))
          fail("encoder path slower than its budget");
      end
      if (ready_style == 2) begin
        if (pma_state != PMA_RUN || pma_words < 100)
          fail($sformatf("config %0d: PMA stream did not run (%0d words)", c, pma_words));
        if (marker_at.size() < 2)
          fail($sformatf("config %0d: %0d markers seen on the PMA stream", c, marker_at.size()));
        for (int k = 1; k < marker_at.size(); k++)
          if (marker_at[k] - marker_at[k-1] != 64'(5440 * period))
            fail($sformatf("config %0d: markers %0d bits apart", c, marker_at[k] - marker_at[k-1]));
        $display("config %0d: %0d PMA words checked, %0d markers %0d bits apart", c, pma_words,
                 marker_at.size(), 5440 * period);
      end
      $display("config %0d: mode %0s M %0d lane %0d: %0d words, %0d codewords checked", c,
               mode ? "128GFC" : "64GFC", period, lane, checked_words, checked_cws);
    end
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #(400_000_000);
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
