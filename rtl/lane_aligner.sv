// Lane aligner of one group: feeds the group's decoders from the lanes' deskew FIFOs.
module lane_aligner
  import pcs_pkg::*;
(
  input  logic             clk,
  input  logic             rst,              // core or group reset
  input  logic             mode_128,

  // DESKEW FIFOS
  output logic [3:0]       fifo_rd_en,
  output logic [3:0][6:0]  fifo_rd_addr,
  input  logic [3:0][63:0] fifo_rd_data,
  input  logic [3:0][7:0]  fifo_wr_ptr,
  output logic [3:0][7:0]  fifo_free_ptr,
  input  logic [3:0]       fifo_locked,
  input  logic [3:0]       fifo_flush,

  // DECODERS
  output logic [3:0]       dec_in_valid,
  output logic [3:0][63:0] dec_in_data,

  // STATUS
  output logic             aligned,
  output logic             align_fail
);

  // A found marker is dropped once its lane holds more than 56 words from it on: 55 words
  // (330 symbols) of skew, and the one word by which the latest marker has to be visible.
  localparam logic [7:0] SKEW_LIMIT = 8'd56;
  localparam logic [7:0] SLICE = 8'(SLICE_WORDS);
  localparam logic [6:0] LAST_WORD_528 = 7'(WORDS_528 - 1);
  localparam logic [6:0] LAST_WORD_544 = 7'(WORDS_544 - 1);

  logic [1:0]        phase_q;

  // per lane
  logic [3:0][7:0]   origin_q;           // next slice to scan, read position at 64GFC, row 0 when aligned
  logic [3:0][7:0]   origin_next;
  logic [3:0][7:0]   fill_q;             // written words from the origin on
  logic [3:0][7:0]   fill_next;
  logic [3:0]        direct_available;
  logic [3:0][7:0]   fill;               // written words from the selected position on
  logic [3:0][7:0]   lane_addr;
  logic [3:0]        available;
  logic [3:0]        seen_q;
  logic [3:0]        scan_req_q;
  logic [3:0]        scan_data_q;
  logic [3:0]        scan_start;
  logic [3:0]        scan_marker;
  logic [3:0]        drop;
  logic [3:0]        direct_start;

  // group
  logic              aligned_q;
  logic              lose;
  logic              accept;
  logic [7:0]        next_pos_q;         // row 0 of the next codeword, from the origins
  logic [7:0]        position;
  logic [7:0]        free_offset;
  logic [1:0]        deal_q;             // group codeword count, modulo 4
  logic              dispatch;
  logic              row0_bad;
  logic              row0_bad_q;

  // readers, one per codeword in flight
  logic [1:0]        busy_q;
  logic [1:0]        zero_q;             // remaining words are zeros
  logic [1:0][7:0]   pos_q;
  logic [1:0][4:0]   rows_q;
  logic [1:0][1:0]   target_q;
  logic [1:0]        marker_q;
  logic [1:0]        marker_req_q;       // row 0 read at dispatch for its marker flag
  logic [1:0]        marker_data_q;
  logic [1:0]        head_q;             // row 0 not yet loaded
  logic [1:0]        row_req_q;
  logic [1:0]        row_data_q;
  logic [1:0][2:0]   ready_words_q;
  logic [1:0][6:0]   word_q;
  logic [1:0][3:0][59:0] row_q;
  logic [1:0]        row_request;
  logic [1:0]        emit;
  logic [1:0][63:0]  emit_word;
  logic [1:0]        reading;
  logic              older;

  // 64GFC pass-through
  logic [3:0]        direct_req_q;
  logic [3:0]        direct_data_q;
  logic [3:0]        in_codeword_q;
  logic [3:0][6:0]   count_q;
  logic [3:0]        direct_marker_q;
  logic [3:0]        pad_q;
  logic [3:0]        pad_emit;
  logic [3:0][63:0]  pad_word;

  // PHASE
  // Reader 0 reads the FIFOs in phase 0 and reader 1 in phase 2. Codewords are dealt in
  // phases 0 and 2, and the reader of each request is chosen one phase ahead.
  always_ff @(posedge clk) begin
    if (rst) begin
      phase_q <= '0;
    end else begin
      phase_q <= phase_q + 2'd1;
    end
  end

  // POSITION SELECT
  always_comb begin
    if (!aligned_q) begin
      position = '0;
    end else begin
      case (phase_q)
        2'd3: position = pos_q[0];
        2'd1: position = pos_q[1];
        default: position = next_pos_q;
      endcase
    end
  end

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      fill[lane] = fill_q[lane] - position;
      lane_addr[lane] = origin_q[lane] + position;
      available[lane] = fill[lane] != 8'd0 && (!fill[lane][7] || fill[lane][6:0] == 7'd0);
    end
  end

  // MARKER SEARCH
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      scan_start[lane] = mode_128 && !aligned_q && !fifo_flush[lane] && !seen_q[lane]
                         && !scan_req_q[lane] && !scan_data_q[lane] && available[lane];
      scan_marker[lane] = fifo_rd_data[lane][FLAG_FIRST] && fifo_rd_data[lane][FLAG_MARKER];
      drop[lane] = mode_128 && !aligned_q && seen_q[lane] && fill_q[lane] > SKEW_LIMIT;
    end
  end

  assign accept = mode_128 && !aligned_q && (&seen_q) && !(|drop) && (&fifo_locked)
                  && !(|fifo_flush);

  // ALIGNMENT LOSS
  // Row 0 of every codeword must start a slice on all four lanes with one marker flag. The
  // check is registered, because the SRAM read data leave no time for the loss that follows.
  assign row0_bad = (|(row_data_q & head_q & ~zero_q))
                    && !((&{fifo_rd_data[3][FLAG_FIRST], fifo_rd_data[2][FLAG_FIRST],
                            fifo_rd_data[1][FLAG_FIRST], fifo_rd_data[0][FLAG_FIRST]})
                         && fifo_rd_data[1][FLAG_MARKER] == fifo_rd_data[0][FLAG_MARKER]
                         && fifo_rd_data[2][FLAG_MARKER] == fifo_rd_data[0][FLAG_MARKER]
                         && fifo_rd_data[3][FLAG_MARKER] == fifo_rd_data[0][FLAG_MARKER]);

  assign lose = aligned_q && ((|fifo_flush) || !(&fifo_locked) || row0_bad_q);

  // DEALING
  assign dispatch = aligned_q && !lose && !phase_q[0] && !busy_q[deal_q[0]] && (&available);

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      row_request[r] = aligned_q && !lose && phase_q == (r == 0 ? 2'd3 : 2'd1) && busy_q[r]
                       && !zero_q[r] && rows_q[r] != 5'(SLICE_WORDS) && (&available);
    end
  end

  // 64GFC READS
  // A group is never aligned at 64GFC, so the read position is the origin and the fill count
  // is taken as it is, without the position subtracted.
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      direct_available[lane] = fill_q[lane] != 8'd0 && (!fill_q[lane][7] || fill_q[lane][6:0] == 7'd0);
      direct_start[lane] = !mode_128 && !fifo_flush[lane] && !pad_q[lane] && direct_available[lane];
    end
  end

  // LANE STATE
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      origin_next[lane] = origin_q[lane];
      if (fifo_flush[lane]) begin
        origin_next[lane] = '0;
      end else if (lose) begin
        origin_next[lane] = origin_q[lane] + next_pos_q;
      end else if (direct_start[lane]) begin
        origin_next[lane] = origin_q[lane] + 8'd1;
      end else if (drop[lane] || (scan_data_q[lane] && !scan_marker[lane])) begin
        origin_next[lane] = origin_q[lane] + SLICE;
      end
    end
  end

  // FILL COUNT
  // The count is worked out for every origin step from registers alone, and the step that is
  // taken only selects one, so the read decision reaches fill_q without passing an adder.
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      if (fifo_flush[lane]) begin
        fill_next[lane] = fifo_wr_ptr[lane];
      end else if (lose) begin
        fill_next[lane] = fifo_wr_ptr[lane] - origin_q[lane] - next_pos_q;
      end else if (direct_start[lane]) begin
        fill_next[lane] = fifo_wr_ptr[lane] - origin_q[lane] - 8'd1;
      end else if (drop[lane] || (scan_data_q[lane] && !scan_marker[lane])) begin
        fill_next[lane] = fifo_wr_ptr[lane] - origin_q[lane] - SLICE;
      end else begin
        fill_next[lane] = fifo_wr_ptr[lane] - origin_q[lane];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      origin_q <= '0;
      fill_q <= '0;
      seen_q <= '0;
      scan_req_q <= '0;
      scan_data_q <= '0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        origin_q[lane] <= origin_next[lane];
        fill_q[lane] <= fill_next[lane];
        if (fifo_flush[lane] || lose || drop[lane]) begin
          seen_q[lane] <= 1'b0;
        end else if (scan_data_q[lane] && scan_marker[lane]) begin
          seen_q[lane] <= 1'b1;
        end
        scan_req_q[lane] <= scan_start[lane];
        scan_data_q[lane] <= scan_req_q[lane] && !fifo_flush[lane];
      end
    end
  end

  // GROUP STATE
  always_ff @(posedge clk) begin
    if (rst) begin
      row0_bad_q <= 1'b0;
    end else begin
      row0_bad_q <= row0_bad;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      aligned_q <= 1'b0;
      next_pos_q <= '0;
      deal_q <= '0;
    end else begin
      if (lose) begin
        aligned_q <= 1'b0;
      end else if (accept) begin
        aligned_q <= 1'b1;
      end
      if (lose || accept) begin
        next_pos_q <= '0;
      end else if (dispatch) begin
        next_pos_q <= next_pos_q + SLICE;
      end
      if (dispatch) begin
        deal_q <= deal_q + 2'd1;
      end
    end
  end

  assign aligned = aligned_q;
  assign align_fail = |drop;

  // READERS
  // A reader asks for a row only when all four lane words are written, loads them one cycle
  // after the request and then emits the row as four decoder words. The next row of the same
  // reader lands just as the fourth word leaves, so a codeword streams without gaps.
  // The marker flag comes from an extra read of row 0 in the dispatch cycle, which is a free
  // read slot. A flush can zero the codeword before its first row is loaded, and its zero words
  // still need the flag, so a zeroed reader waits for that read before it emits.
  always_ff @(posedge clk) begin
    if (rst) begin
      busy_q <= '0;
      zero_q <= '0;
      pos_q <= '0;
      rows_q <= '0;
      target_q <= '0;
      marker_q <= '0;
      marker_req_q <= '0;
      marker_data_q <= '0;
      head_q <= '0;
      row_req_q <= '0;
      row_data_q <= '0;
      ready_words_q <= '0;
      word_q <= '0;
    end else begin
      for (int r = 0; r < 2; r++) begin
        row_req_q[r] <= row_request[r];
        row_data_q[r] <= row_req_q[r];
        marker_req_q[r] <= dispatch && deal_q[0] == 1'(r);
        marker_data_q[r] <= marker_req_q[r];

        if (dispatch && deal_q[0] == 1'(r)) begin
          busy_q[r] <= 1'b1;
          zero_q[r] <= 1'b0;
          pos_q[r] <= next_pos_q;
          rows_q[r] <= '0;
          target_q[r] <= deal_q;
          marker_q[r] <= 1'b0;
          head_q[r] <= 1'b1;
          ready_words_q[r] <= '0;
          word_q[r] <= '0;
        end else if (busy_q[r]) begin
          if (lose) begin
            zero_q[r] <= 1'b1;
          end
          if (row_request[r]) begin
            pos_q[r] <= pos_q[r] + 8'd1;
            rows_q[r] <= rows_q[r] + 5'd1;
          end
          if (marker_data_q[r]) begin
            marker_q[r] <= fifo_rd_data[0][FLAG_MARKER];
          end
          if (row_data_q[r] && !zero_q[r]) begin
            head_q[r] <= 1'b0;
          end
          if (row_data_q[r] && !zero_q[r]) begin
            ready_words_q[r] <= 3'd4;
          end else if (emit[r]) begin
            ready_words_q[r] <= ready_words_q[r] - 3'd1;
          end
          if (emit[r]) begin
            word_q[r] <= word_q[r] + 7'd1;
            if (word_q[r] == LAST_WORD_528) begin
              busy_q[r] <= 1'b0;
              zero_q[r] <= 1'b0;
            end
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < 2; r++) begin
      if (row_data_q[r]) begin
        for (int lane = 0; lane < 4; lane++) begin
          row_q[r][lane] <= fifo_rd_data[lane][59:0];
        end
      end
    end
  end

  // Codeword symbol 24w + 4k + L is symbol k of lane L's word w, so decoder word d of a row
  // takes row symbols 6d to 6d+5.
  always_comb begin
    for (int r = 0; r < 2; r++) begin
      emit[r] = busy_q[r] && !marker_req_q[r] && !marker_data_q[r]
                && (zero_q[r] || ready_words_q[r] != 3'd0);
      emit_word[r] = '0;
      if (!zero_q[r]) begin
        for (int m = 0; m < 6; m++) begin
          for (int d = 0; d < 4; d++) begin
            if (word_q[r][1:0] == 2'(d)) begin
              emit_word[r][10*m +: 10] = row_q[r][(6*d + m) % 4][10*((6*d + m) / 4) +: 10];
            end
          end
        end
      end
      emit_word[r][FLAG_FIRST] = word_q[r] == 7'd0;
      emit_word[r][FLAG_LAST] = word_q[r] == LAST_WORD_528;
      emit_word[r][FLAG_MARKER] = marker_q[r];
    end
  end

  // FREE POSITIONS
  // The older reader holding a codeword is the one dealt next, as dealing alternates.
  assign older = deal_q[0];
  assign reading[0] = busy_q[0] && !zero_q[0];
  assign reading[1] = busy_q[1] && !zero_q[1];

  always_comb begin
    if (!aligned_q) begin
      free_offset = '0;
    end else if (reading[older]) begin
      free_offset = pos_q[older];
    end else if (reading[!older]) begin
      free_offset = pos_q[!older];
    end else begin
      free_offset = next_pos_q;
    end
  end

  // FIFO REQUESTS
  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_rd_en <= '0;
      fifo_rd_addr <= '0;
      fifo_free_ptr <= '0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        fifo_rd_en[lane] <= scan_start[lane] || direct_start[lane] || (|row_request) || dispatch;
        fifo_rd_addr[lane] <= lane_addr[lane][6:0];
        fifo_free_ptr[lane] <= origin_q[lane] + free_offset;
      end
    end
  end

  // 64GFC PASS-THROUGH
  // A lane flushed in mid-codeword has its codeword finished with zero words, so the decoder
  // never sees a codeword cut short.
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      pad_emit[lane] = pad_q[lane] && !direct_data_q[lane];
      pad_word[lane] = '0;
      pad_word[lane][FLAG_MARKER] = direct_marker_q[lane];
      pad_word[lane][FLAG_LAST] = count_q[lane] == LAST_WORD_544;
      pad_word[lane][FLAG_SHORT] = count_q[lane] == LAST_WORD_544;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      direct_req_q <= '0;
      direct_data_q <= '0;
      in_codeword_q <= '0;
      count_q <= '0;
      direct_marker_q <= '0;
      pad_q <= '0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        direct_req_q[lane] <= direct_start[lane];
        direct_data_q[lane] <= direct_req_q[lane];
        if (direct_data_q[lane]) begin
          if (fifo_rd_data[lane][FLAG_FIRST]) begin
            count_q[lane] <= 7'd1;
            direct_marker_q[lane] <= fifo_rd_data[lane][FLAG_MARKER];
          end else begin
            count_q[lane] <= count_q[lane] + 7'd1;
          end
          in_codeword_q[lane] <= !fifo_rd_data[lane][FLAG_LAST];
          if (fifo_rd_data[lane][FLAG_LAST]) begin
            pad_q[lane] <= 1'b0;
          end else if (fifo_flush[lane]) begin
            pad_q[lane] <= 1'b1;
          end
        end else if (pad_emit[lane]) begin
          count_q[lane] <= count_q[lane] + 7'd1;
          if (count_q[lane] == LAST_WORD_544) begin
            in_codeword_q[lane] <= 1'b0;
            pad_q[lane] <= 1'b0;
          end
        end else if (fifo_flush[lane] && in_codeword_q[lane]) begin
          pad_q[lane] <= 1'b1;
        end
      end
    end
  end

  // DECODER INPUTS
  always_ff @(posedge clk) begin
    if (rst) begin
      dec_in_valid <= '0;
    end else begin
      for (int t = 0; t < 4; t++) begin
        if (mode_128) begin
          dec_in_valid[t] <= (emit[0] && target_q[0] == 2'(t)) || (emit[1] && target_q[1] == 2'(t));
        end else begin
          dec_in_valid[t] <= direct_data_q[t] || pad_emit[t];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < 4; t++) begin
      if (mode_128) begin
        if (emit[1] && target_q[1] == 2'(t)) begin
          dec_in_data[t] <= emit_word[1];
        end else begin
          dec_in_data[t] <= emit_word[0];
        end
      end else if (direct_data_q[t]) begin
        dec_in_data[t] <= fifo_rd_data[t];
      end else begin
        dec_in_data[t] <= pad_word[t];
      end
    end
  end

endmodule
