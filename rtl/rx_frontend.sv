// Receive front end: marker search, marker and codeword lock, and the gearbox to six-symbol words.
module rx_frontend
  import pcs_pkg::*;
(
  input  logic               rx_clk,
  input  logic               rst,

  input  logic [79:0]        pma_rx_data,

  input  logic               cfg_mode_128,
  input  logic [7:0]         cfg_marker_period,
  input  logic [1:0]         lane_id,         // lane within the group

  output logic [1:0]         dsk_valid,
  output logic [FWORD_W-1:0] dsk_data0,
  output logic [FWORD_W-1:0] dsk_data1,
  output logic               dsk_locked,
  output logic               dsk_rst,
  output logic               lock_loss        // one cycle, as lock falls
);

  localparam int PATTERN_SPAN = 130;          // bit positions that a pattern symbol can start at
  localparam int LAST_544 = WORDS_544 - 1;
  localparam int LAST_SLICE = SLICE_WORDS - 1;

  typedef enum logic [1:0] {
    HUNT,
    CANDIDATE,
    CONFIRM,
    LOCKED
  } lock_state_t;

  // INPUT WORDS
  logic [79:0] word_now;
  logic [79:0] word_last;
  logic [79:0] word_older;

  always_ff @(posedge rx_clk) begin
    word_now <= pma_rx_data;
    word_last <= word_now;
    word_older <= word_last;
  end

  // MARKER SEARCH
  // All six pattern symbols are searched at all 80 offsets. At 128GFC the last two are the lane
  // pattern of lane_id alone, because group lane L always arrives on lane 4g + L and the aligner
  // never reorders lanes.
  logic [159:0]            search_window;
  logic [9:0]              lane_symbol [2];
  logic [3:0]              prefix_match [PATTERN_SPAN];
  logic [1:0]              lane_match [PATTERN_SPAN];
  logic [79:0]             offset_hit;
  logic                    hit_any;
  logic [3:0]              hit_bit;     // offset modulo 10
  logic [2:0]              hit_symbol;  // offset divided by 10

  assign search_window = {word_now, word_last};
  assign lane_symbol[0] = MARKER_LANE_A[lane_id];
  assign lane_symbol[1] = MARKER_LANE_B[lane_id];

  always_comb begin
    for (int p = 0; p < PATTERN_SPAN; p++) begin
      for (int s = 0; s < 4; s++)
        prefix_match[p][s] = search_window[p +: SYM_W] == MARKER_PREFIX[s];
      for (int s = 0; s < 2; s++)
        lane_match[p][s] = search_window[p +: SYM_W] == lane_symbol[s];
    end
  end

  // P0 P1 P2 P3 A B at 128GFC, P0 P0 P0 P0 P1 P1 at 64GFC
  always_comb begin
    for (int k = 0; k < 80; k++) begin
      if (cfg_mode_128)
        offset_hit[k] = prefix_match[k][0] && prefix_match[k + 10][1]
                        && prefix_match[k + 20][2] && prefix_match[k + 30][3]
                        && lane_match[k + 40][0] && lane_match[k + 50][1];
      else
        offset_hit[k] = prefix_match[k][0] && prefix_match[k + 10][0]
                        && prefix_match[k + 20][0] && prefix_match[k + 30][0]
                        && prefix_match[k + 40][1] && prefix_match[k + 50][1];
    end
  end

  // FIRST HIT
  // The data can carry the pattern too, so one window can hold two hits. The earliest is taken, so
  // that the candidate is the first hit in the stream whatever the word alignment, and the offset is
  // encoded from that hit alone.
  logic [7:0] symbol_hit;      // a hit at offsets 10s to 10s+9
  logic [7:0] first_symbol;
  logic [9:0] group_hit;       // hits of the first symbol group, by offset modulo 10
  logic [9:0] first_bit;
  logic       symbol_seen;
  logic       bit_seen;

  always_comb begin
    for (int s = 0; s < 8; s++)
      symbol_hit[s] = |offset_hit[10 * s +: 10];
    hit_any = |symbol_hit;

    symbol_seen = 1'b0;
    for (int s = 0; s < 8; s++) begin
      first_symbol[s] = symbol_hit[s] && !symbol_seen;
      symbol_seen = symbol_seen || symbol_hit[s];
    end

    group_hit = '0;
    for (int s = 0; s < 8; s++)
      if (first_symbol[s])
        group_hit = group_hit | offset_hit[10 * s +: 10];

    bit_seen = 1'b0;
    for (int b = 0; b < 10; b++) begin
      first_bit[b] = group_hit[b] && !bit_seen;
      bit_seen = bit_seen || group_hit[b];
    end

    hit_symbol = '0;
    for (int s = 0; s < 8; s++)
      if (first_symbol[s])
        hit_symbol = hit_symbol | 3'(s);
    hit_bit = '0;
    for (int b = 0; b < 10; b++)
      if (first_bit[b])
        hit_bit = hit_bit | 4'(b);
  end

  // SYMBOL ALIGNMENT
  // Sixteen symbols from bit bit_offset of word_older. Each cycle eight of them are new.
  logic [3:0]   bit_offset;
  logic [239:0] raw_window;
  logic [159:0] symbol_window;

  assign raw_window = {word_now, word_last, word_older};
  assign symbol_window = 160'(raw_window >> bit_offset);

  // GEARBOX
  // Word 0 is cut every cycle and word 1 whenever it fits in the sixteen symbols, so exactly eight
  // symbols are used per cycle on average and read_symbol stays within 0 to 8.
  logic [3:0]  read_symbol;        // first unread symbol of symbol_window
  logic [6:0]  word_index;         // index of word 0 in its codeword or lane slice
  logic [7:0]  codeword_index;     // codeword count within the marker period
  logic [6:0]  last_index;
  logic [7:0]  last_codeword;

  logic        first0;
  logic        last0;
  logic        short0;
  logic        marker0;
  logic [6:0]  word_index1;
  logic [7:0]  codeword_index1;
  logic        first1;
  logic        last1;
  logic        short1;
  logic        marker1;
  logic [3:0]  length0;
  logic [3:0]  length1;
  logic [3:0]  start1;
  logic        take1;
  logic [59:0] symbols0;
  logic [59:0] symbols1;
  logic [3:0]  read_symbol_next;
  logic [6:0]  word_index_next;
  logic [7:0]  codeword_index_next;

  assign last_index = cfg_mode_128 ? 7'(LAST_SLICE) : 7'(LAST_544);
  assign last_codeword = cfg_marker_period - 8'd1;

  always_comb begin
    first0 = word_index == 7'd0;
    last0 = word_index == last_index;
    short0 = !cfg_mode_128 && last0;
    marker0 = codeword_index == 8'd0;

    word_index1 = last0 ? 7'd0 : word_index + 7'd1;
    codeword_index1 = codeword_index;
    if (last0)
      codeword_index1 = (codeword_index == last_codeword) ? 8'd0 : codeword_index + 8'd1;
    first1 = last0;
    last1 = word_index1 == last_index;
    short1 = !cfg_mode_128 && last1;
    marker1 = codeword_index1 == 8'd0;

    length0 = short0 ? 4'd4 : 4'd6;
    length1 = short1 ? 4'd4 : 4'd6;
    start1 = read_symbol + length0;
    take1 = 5'(start1) + 5'(length1) <= 5'd16;

    symbols0 = 60'(symbol_window >> (SYM_W * read_symbol));
    symbols1 = 60'(symbol_window >> (SYM_W * start1));
    if (short0)
      symbols0[59:40] = '0;
    if (short1)
      symbols1[59:40] = '0;

    if (take1) begin
      read_symbol_next = start1 + length1 - 4'd8;
      word_index_next = last1 ? 7'd0 : word_index1 + 7'd1;
      codeword_index_next = codeword_index1;
      if (last1)
        codeword_index_next = (codeword_index1 == last_codeword) ? 8'd0 : codeword_index1 + 8'd1;
    end else begin
      read_symbol_next = start1 - 4'd8;
      word_index_next = word_index1;
      codeword_index_next = codeword_index1;
    end
  end

  // MARKER CHECK
  logic [59:0] marker_pattern;
  logic        check0;
  logic        check1;
  logic        check;
  logic [59:0] check_symbols;
  logic [5:0]  symbol_differs;
  logic        marker_exact;
  logic        marker_good;

  always_comb begin
    if (cfg_mode_128)
      marker_pattern = {MARKER_LANE_B[lane_id], MARKER_LANE_A[lane_id],
                        MARKER_PREFIX[3], MARKER_PREFIX[2], MARKER_PREFIX[1], MARKER_PREFIX[0]};
    else
      marker_pattern = {MARKER_PREFIX[1], MARKER_PREFIX[1], MARKER_PREFIX[0],
                        MARKER_PREFIX[0], MARKER_PREFIX[0], MARKER_PREFIX[0]};
  end

  assign check0 = first0 && marker0;
  assign check1 = take1 && first1 && marker1;
  assign check = check0 || check1;
  assign check_symbols = check0 ? symbols0 : symbols1;

  always_comb begin
    for (int s = 0; s < 6; s++)
      symbol_differs[s] = check_symbols[SYM_W * s +: SYM_W] != marker_pattern[SYM_W * s +: SYM_W];
  end

  // At most two of six differ when no three do.
  always_comb begin
    marker_exact = symbol_differs == 6'd0;
    marker_good = 1'b1;
    for (int i = 0; i < 6; i++)
      for (int j = i + 1; j < 6; j++)
        for (int k = j + 1; k < 6; k++)
          if (symbol_differs[i] && symbol_differs[j] && symbol_differs[k])
            marker_good = 1'b0;
  end

  // LOCK
  lock_state_t state;
  lock_state_t state_next;
  logic [1:0]  bad_markers;
  logic [1:0]  bad_markers_next;
  logic        search_hit;

  assign search_hit = (state == HUNT) && hit_any;

  always_comb begin
    state_next = state;
    bad_markers_next = bad_markers;
    case (state)
      HUNT: begin
        if (hit_any)
          state_next = CANDIDATE;
      end
      CANDIDATE: begin
        if (check)
          state_next = marker_exact ? CONFIRM : HUNT;
      end
      CONFIRM: begin
        bad_markers_next = '0;
        if (check)
          state_next = marker_exact ? LOCKED : HUNT;
      end
      default: begin
        if (check && marker_good) begin
          bad_markers_next = '0;
        end else if (check) begin
          bad_markers_next = bad_markers + 2'd1;
          if (bad_markers == 2'd2)
            state_next = HUNT;
        end
      end
    endcase
  end

  // A lock decision holds from the checked word on, so a stream starts and stops only at the
  // first word of a marker codeword. A stream that starts on word 1 moves it to word 0.
  logic locked_before;
  logic locked_after;
  logic valid0;
  logic valid1;
  logic start_on_word1;

  assign locked_before = state == LOCKED;
  assign locked_after = state_next == LOCKED;
  assign valid0 = check0 ? locked_after : locked_before;
  assign valid1 = take1 && (check ? locked_after : locked_before);
  assign start_on_word1 = !valid0 && valid1;

  // Lock stays up with the last words before a lost marker and falls in the next cycle.
  logic stream_on;

  assign stream_on = locked_after || valid0;

  always_ff @(posedge rx_clk) begin
    if (rst) begin
      state <= HUNT;
      bad_markers <= '0;
      bit_offset <= '0;
      read_symbol <= '0;
      word_index <= '0;
      codeword_index <= '0;
    end else begin
      state <= state_next;
      bad_markers <= bad_markers_next;
      if (search_hit) begin
        bit_offset <= hit_bit;
        read_symbol <= {1'b0, hit_symbol};
        word_index <= '0;
        codeword_index <= '0;
      end else begin
        read_symbol <= read_symbol_next;
        word_index <= word_index_next;
        codeword_index <= codeword_index_next;
      end
    end
  end

  // DESKEW WRITE PORT
  always_ff @(posedge rx_clk) begin
    if (start_on_word1)
      dsk_data0 <= {first1, last1, marker1, short1, symbols1};
    else
      dsk_data0 <= {first0, last0, marker0, short0, symbols0};
    dsk_data1 <= {first1, last1, marker1, short1, symbols1};
  end

  always_ff @(posedge rx_clk) begin
    if (rst) begin
      dsk_valid <= '0;
      dsk_locked <= 1'b0;
      lock_loss <= 1'b0;
    end else begin
      dsk_valid <= {valid0 && valid1, valid0 || valid1};
      dsk_locked <= stream_on;
      lock_loss <= dsk_locked && !stream_on;
    end
  end

  always_ff @(posedge rx_clk)
    dsk_rst <= rst;

endmodule
