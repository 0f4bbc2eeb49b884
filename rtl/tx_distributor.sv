// Transmit distributor of one group: encoder words into the lanes' transmit FIFOs.
module tx_distributor
  import pcs_pkg::*;
(
  input  logic             clk,
  input  logic             rst,              // core or group reset
  input  logic             mode_128,

  // ENCODERS
  input  logic [3:0]       enc_out_valid,
  input  logic [3:0][63:0] enc_out_data,
  output logic [3:0]       enc_out_ready,

  // TRANSMIT FIFOS
  output logic [3:0]       txd_wr_en,
  output logic [3:0][4:0]  txd_wr_addr,
  output logic [3:0][59:0] txd_wr_data,
  output logic [3:0][5:0]  txd_wr_ptr,
  input  logic [3:0][5:0]  txd_rd_ptr,
  input  logic [3:0]       txd_hold          // FIFO flushed, its writer restarts at 0
);

  localparam logic [6:0] LAST_WORD = 7'(WORDS_528 - 1);
  localparam logic [5:0] SLICE = 6'(SLICE_WORDS);

  logic              group_held_q;     // 128GFC, the FIFO of a lane of the group is held
  logic              restart;
  logic              phase_q;
  logic [3:0]        accept;

  // 64GFC, per lane
  logic [3:0][5:0]   lane_pos_q;
  logic [3:0][5:0]   lane_pos_next;
  logic [3:0][1:0][5:0] lane_room;

  // 128GFC, two streams: stream s takes the group's codewords of parity s, from encoders
  // s and s + 2 in turn
  logic [1:0]        pick_q;             // upper bit of the stream's encoder
  logic [1:0][2:0]   index_q;            // group codeword, modulo 8
  logic [1:0][1:0][5:0] slot_q;         // FIFO position of the row in gathering, [stream][accepted]
  logic [1:0][6:0]   word_q;
  logic [1:0][2:0][59:0] gather_q;
  logic              started_q;

  logic [1:0][63:0]  stream_data;
  logic [1:0]        stream_accept;
  logic [1:0]        row_write;
  logic [1:0]        pick_next;
  logic [1:0][2:0]   index_next;
  logic [1:0][5:0]   slot_step;
  logic [1:0][6:0]   word_next;
  logic [1:0][3:0][59:0] row_lane;
  logic              older;
  logic [5:0]        written;
  logic [3:0]        ready_next;

  // Stream state for both outcomes of the current cycle, indexed [stream][accepted]
  logic [1:0][1:0]       pick_case;
  logic [1:0][1:0][2:0]  index_case;
  logic [1:0][1:0][6:0]  word_case;
  logic [1:0][1:0]       room_case;
  logic [1:0][1:0][1:0]  run_case;      // [stream][accepted][other stream accepted]
  logic [3:0][1:0]       turn_case;     // [encoder][its stream accepted]

  logic [3:0][1:0]       lane_ready_case;  // 64GFC, [lane][accepted]

  // GROUP HOLD
  // At 128GFC every codeword is spread over the four lanes, so the streams start again from their
  // reset state while the FIFO of any lane of the group is held. At 64GFC each lane restarts on
  // its own hold below.
  always_ff @(posedge clk) begin
    group_held_q <= mode_128 && |txd_hold;
  end

  assign restart = rst || group_held_q;

  always_ff @(posedge clk) begin
    if (restart) begin
      phase_q <= 1'b0;
    end else begin
      phase_q <= !phase_q;
    end
  end

  assign accept = enc_out_valid & enc_out_ready;

  // 64GFC POSITIONS
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      for (int taken = 0; taken < 2; taken++) begin
        lane_room[lane][taken] = lane_pos_q[lane] + 6'(taken) - txd_rd_ptr[lane];
        lane_ready_case[lane][taken] = !lane_room[lane][taken][5] && !txd_hold[lane];
      end
      lane_pos_next[lane] = accept[lane] ? lane_pos_q[lane] + 6'd1 : lane_pos_q[lane];
    end
  end

  always_ff @(posedge clk) begin
    if (restart) begin
      lane_pos_q <= '0;
    end else if (!mode_128) begin
      for (int lane = 0; lane < 4; lane++) begin
        lane_pos_q[lane] <= txd_hold[lane] ? 6'd0 : lane_pos_next[lane];
      end
    end
  end

  // 128GFC STREAMS
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      stream_data[s] = enc_out_data[{pick_q[s], 1'(s)}];
      stream_accept[s] = mode_128 && accept[{pick_q[s], 1'(s)}];
      row_write[s] = stream_accept[s] && word_q[s][1:0] == 2'd3;

      for (int taken = 0; taken < 2; taken++) begin
        pick_case[s][taken] = pick_q[s];
        index_case[s][taken] = index_q[s];
        word_case[s][taken] = word_q[s];
        if (taken == 1) begin
          if (word_q[s] == LAST_WORD) begin
            pick_case[s][taken] = !pick_q[s];
            index_case[s][taken] = index_q[s] + 3'd2;
            word_case[s][taken] = '0;
          end else begin
            word_case[s][taken] = word_q[s] + 7'd1;
          end
        end
      end

      pick_next[s] = pick_case[s][stream_accept[s]];
      index_next[s] = index_case[s][stream_accept[s]];
      word_next[s] = word_case[s][stream_accept[s]];
    end
  end

  // ROW POSITIONS
  // A row sits at the codeword's base plus word / 4. The sum is kept in registers for both
  // outcomes of the coming cycle, so the room check below starts at a flop rather than behind
  // the word counter and an adder. The taken position steps by one after a row's last word and
  // by the distance to the next base after a codeword's last word.
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      if (word_case[s][1] == LAST_WORD) begin
        slot_step[s] = 2 * SLICE - 6'(LAST_WORD[6:2]);
      end else if (word_case[s][1][1:0] == 2'd3) begin
        slot_step[s] = 6'd1;
      end else begin
        slot_step[s] = 6'd0;
      end
    end
  end

  // A stream that has finished its codeword may run three codewords ahead of the other.
  // It waits, so at most two consecutive codewords are open at any time and the written
  // position below stays contiguous.
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      for (int taken = 0; taken < 2; taken++) begin
        for (int other = 0; other < 2; other++) begin
          run_case[s][taken][other] = index_case[s][taken] - index_case[1 - s][other] != 3'd3;
        end
      end
    end
  end

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      for (int taken = 0; taken < 2; taken++) begin
        room_case[s][taken] = 1'b1;
        for (int lane = 0; lane < 4; lane++) begin
          if (6'(slot_q[s][taken] - txd_rd_ptr[lane]) >= 6'd32) begin
            room_case[s][taken] = 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (restart) begin
      pick_q <= '0;
      index_q <= 6'b001_000;
      slot_q <= {SLICE, SLICE, 6'd0, 6'd0};
      word_q <= '0;
    end else begin
      pick_q <= pick_next;
      index_q <= index_next;
      word_q <= word_next;
      for (int s = 0; s < 2; s++) begin
        if (stream_accept[s]) begin
          slot_q[s][0] <= slot_q[s][1];
          slot_q[s][1] <= slot_q[s][1] + slot_step[s];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (stream_accept[s] && word_q[s][1:0] != 2'd3) begin
        gather_q[s][word_q[s][1:0]] <= stream_data[s][59:0];
      end
    end
  end

  // Lane L takes codeword symbols L, L + 4, L + 8, ... so its word of a row gathers
  // row symbol 4k + L from encoder word (4k + L) / 6.
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      for (int lane = 0; lane < 4; lane++) begin
        for (int k = 0; k < 6; k++) begin
          if ((4 * k + lane) / 6 == 3) begin
            row_lane[s][lane][10*k +: 10] = stream_data[s][10*((4*k + lane) % 6) +: 10];
          end else begin
            row_lane[s][lane][10*k +: 10] = gather_q[s][(4*k + lane) / 6][10*((4*k + lane) % 6) +: 10];
          end
        end
      end
    end
  end

  // ENCODER READY
  // Both streams may complete a row in the same cycle, so stream s takes the last word of a
  // row only in phase s and the two never share a FIFO write port.
  // The decision is built from registered state for both outcomes of this cycle's transfers,
  // which then only select. This keeps the lanes' late enc_out_valid a few gates from the flops.
  always_comb begin
    for (int e = 0; e < 4; e++) begin
      for (int taken = 0; taken < 2; taken++) begin
        turn_case[e][taken] = pick_case[e % 2][taken] == 1'(e / 2)
                              && (word_case[e % 2][taken][1:0] != 2'd3
                                  || (phase_q != 1'(e % 2) && room_case[e % 2][taken]));
      end
    end
  end

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      if (mode_128) begin
        ready_next[e] = turn_case[e][stream_accept[e % 2]]
                        && run_case[e % 2][stream_accept[e % 2]][stream_accept[1 - e % 2]];
      end else begin
        ready_next[e] = lane_ready_case[e][accept[e]];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (restart) begin
      enc_out_ready <= '0;
    end else begin
      enc_out_ready <= ready_next;
    end
  end

  // FIFO WRITES
  // Only the stream of the current phase can complete a row, so the phase rather than the late
  // transfer picks the row to write.
  always_ff @(posedge clk) begin
    if (restart) begin
      txd_wr_en <= '0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        txd_wr_en[lane] <= mode_128 ? |row_write : accept[lane] && !txd_hold[lane];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (!mode_128) begin
        txd_wr_addr[lane] <= lane_pos_q[lane][4:0];
        txd_wr_data[lane] <= enc_out_data[lane][59:0];
      end else if (phase_q) begin
        txd_wr_addr[lane] <= slot_q[1][0][4:0];
        txd_wr_data[lane] <= row_lane[1][lane];
      end else begin
        txd_wr_addr[lane] <= slot_q[0][0][4:0];
        txd_wr_data[lane] <= row_lane[0][lane];
      end
    end
  end

  // WRITTEN POSITION
  // The older open codeword bounds what is contiguous. At 128GFC the position is held at 0
  // until the first lane slice is complete, because one encoder alone fills a lane slower
  // than the lane sends it.
  assign older = index_q[1] - index_q[0] == 3'd1 || index_q[1] - index_q[0] == 3'd3 ? 1'b0 : 1'b1;
  assign written = slot_q[older][0];

  always_ff @(posedge clk) begin
    if (restart) begin
      started_q <= 1'b0;
      txd_wr_ptr <= '0;
    end else begin
      if (index_q[0] != 3'd0) begin
        started_q <= 1'b1;
      end
      for (int lane = 0; lane < 4; lane++) begin
        if (!mode_128) begin
          txd_wr_ptr[lane] <= txd_hold[lane] ? 6'd0 : lane_pos_q[lane];
        end else if (started_q) begin
          txd_wr_ptr[lane] <= written;
        end
      end
    end
  end

endmodule
