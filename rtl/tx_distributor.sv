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

  logic              phase_q;
  logic [3:0]        accept;

  // 64GFC, per lane
  logic [3:0][5:0]   lane_pos_q;
  logic [3:0][5:0]   lane_pos_next;
  logic [3:0][5:0]   lane_room;

  // 128GFC, two streams: stream s takes the group's codewords of parity s, from encoders
  // s and s + 2 in turn
  logic [1:0]        pick_q;             // upper bit of the stream's encoder
  logic [1:0][2:0]   index_q;            // group codeword, modulo 8
  logic [1:0][5:0]   base_q;             // FIFO position of the codeword's lane slice
  logic [1:0][6:0]   word_q;
  logic [1:0][2:0][59:0] gather_q;
  logic              started_q;

  logic [1:0][63:0]  stream_data;
  logic [1:0]        stream_accept;
  logic [1:0]        row_write;
  logic [1:0]        pick_next;
  logic [1:0][2:0]   index_next;
  logic [1:0][5:0]   base_next;
  logic [1:0][6:0]   word_next;
  logic [1:0]        may_run;
  logic [1:0]        room_ok;
  logic [1:0][3:0][59:0] row_lane;
  logic              older;
  logic [5:0]        written;
  logic [3:0]        ready_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase_q <= 1'b0;
    end else begin
      phase_q <= !phase_q;
    end
  end

  assign accept = enc_out_valid & enc_out_ready;

  // 64GFC POSITIONS
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      lane_pos_next[lane] = lane_pos_q[lane] + {5'd0, accept[lane]};
      lane_room[lane] = lane_pos_next[lane] - txd_rd_ptr[lane];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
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

      pick_next[s] = pick_q[s];
      index_next[s] = index_q[s];
      base_next[s] = base_q[s];
      word_next[s] = word_q[s];
      if (stream_accept[s]) begin
        if (word_q[s] == LAST_WORD) begin
          pick_next[s] = !pick_q[s];
          index_next[s] = index_q[s] + 3'd2;
          base_next[s] = base_q[s] + 2 * SLICE;
          word_next[s] = '0;
        end else begin
          word_next[s] = word_q[s] + 7'd1;
        end
      end
    end
  end

  // A stream that has finished its codeword may run three codewords ahead of the other.
  // It waits, so at most two consecutive codewords are open at any time and the written
  // position below stays contiguous.
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      may_run[s] = index_next[s] - index_next[1 - s] != 3'd3;
    end
  end

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      room_ok[s] = 1'b1;
      for (int lane = 0; lane < 4; lane++) begin
        if (6'(base_next[s] + {1'b0, word_next[s][6:2]} - txd_rd_ptr[lane]) >= 6'd32) begin
          room_ok[s] = 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pick_q <= '0;
      index_q <= 6'b001_000;
      base_q <= {SLICE, 6'd0};
      word_q <= '0;
    end else begin
      pick_q <= pick_next;
      index_q <= index_next;
      base_q <= base_next;
      word_q <= word_next;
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
  always_comb begin
    for (int e = 0; e < 4; e++) begin
      if (mode_128) begin
        ready_next[e] = pick_next[e % 2] == 1'(e / 2) && may_run[e % 2]
                        && (word_next[e % 2][1:0] != 2'd3
                            || (phase_q != 1'(e % 2) && room_ok[e % 2]));
      end else begin
        ready_next[e] = !lane_room[e][5] && !txd_hold[e];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      enc_out_ready <= '0;
    end else begin
      enc_out_ready <= ready_next;
    end
  end

  // FIFO WRITES
  always_ff @(posedge clk) begin
    if (rst) begin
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
      end else if (row_write[1]) begin
        txd_wr_addr[lane] <= 5'(base_q[1] + {1'b0, word_q[1][6:2]});
        txd_wr_data[lane] <= row_lane[1][lane];
      end else begin
        txd_wr_addr[lane] <= 5'(base_q[0] + {1'b0, word_q[0][6:2]});
        txd_wr_data[lane] <= row_lane[0][lane];
      end
    end
  end

  // WRITTEN POSITION
  // The older open codeword bounds what is contiguous. At 128GFC the position is held at 0
  // until the first lane slice is complete, because one encoder alone fills a lane slower
  // than the lane sends it.
  assign older = index_q[1] - index_q[0] == 3'd1 || index_q[1] - index_q[0] == 3'd3 ? 1'b0 : 1'b1;
  assign written = base_q[older] + {1'b0, word_q[older][6:2]};

  always_ff @(posedge clk) begin
    if (rst) begin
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
