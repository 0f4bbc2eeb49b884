// Deskew FIFO of one lane, written on the lane's rx clock and read on the core clock.
module deskew_fifo
  import pcs_pkg::*;
(
  // WRITE SIDE (rx_clk)
  input  logic        rx_clk,
  input  logic        rx_rst,
  input  logic [1:0]  dsk_valid,
  input  logic [63:0] dsk_data0,
  input  logic [63:0] dsk_data1,
  input  logic        dsk_locked,
  input  logic        dsk_rst,

  // READ SIDE (core_clk)
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        mode_128,
  input  logic        rd_en,
  input  logic [6:0]  rd_addr,       // word address, bit 0 selects the bank
  output logic [63:0] rd_data,       // word read in the previous cycle
  input  logic [7:0]  free_ptr,      // every word before this position has been read
  output logic [7:0]  wr_ptr,        // every word before this position has been written
  output logic        locked,
  output logic        flush
);

  logic        rx_hold;
  logic        core_hold;
  logic        core_clear;
  logic        flush_start_q;
  logic        rx_hold_q;
  logic [1:0]  quiet_q;
  logic        quiet_done;
  logic        valid_q;           // write pointers mean something to the read side
  logic        valid_core;
  logic [1:0]  tail_q;
  logic        read_flush;
  logic        free_clear;

  // write side
  logic        locked_q;
  logic        armed_q;
  logic [7:0]  wr_pos_q;
  logic [6:0]  even_wr_count;
  logic [6:0]  odd_wr_count;
  logic [6:0]  even_wr_gray_q;
  logic [6:0]  odd_wr_gray_q;
  logic [6:0]  even_free_gray_rx;
  logic [6:0]  odd_free_gray_rx;
  logic [6:0]  even_free_rx;
  logic [6:0]  odd_free_rx;
  logic [6:0]  even_used;
  logic [6:0]  odd_used;
  logic        write_ok;
  logic        take0;
  logic        take1;
  logic        slot0_en;
  logic        slot1_en;
  logic [63:0] slot0_data;
  logic        even_wen;
  logic        odd_wen;
  logic [63:0] even_wdata;
  logic [63:0] odd_wdata;
  logic        overflow;

  // read side
  logic [6:0]  even_wr_gray_core;
  logic [6:0]  odd_wr_gray_core;
  logic [6:0]  even_wr_core;
  logic [6:0]  odd_wr_core;
  logic [6:0]  bank_lead;
  logic [6:0]  even_free_target;
  logic [6:0]  odd_free_target;
  logic [6:0]  even_free_q;
  logic [6:0]  odd_free_q;
  logic [6:0]  even_free_next;
  logic [6:0]  odd_free_next;
  logic [6:0]  even_free_gray_q;
  logic [6:0]  odd_free_gray_q;
  logic [1:0]  pace_q;
  logic        step;
  logic        armed_core;
  logic        rd_bank_q;
  logic [63:0] even_rdata;
  logic [63:0] odd_rdata;

  // FLUSH HANDSHAKE
  // An overflow restarts the lane through the same flush as a reset, so both halves start
  // again empty and at a codeword boundary. After a lock loss the flush waits until the read
  // side has freed every written word. The front end stops at the first word of a marker
  // codeword, so those words are whole codewords, and a flush any earlier would cut them.
  xing_flush u_flush (
    .clk_a   (rx_clk),
    .rst_a   (rx_rst || dsk_rst || flush_start_q),
    .hold_a  (rx_hold),
    .clear_a (),
    .clk_b   (core_clk),
    .rst_b   (core_rst),
    .hold_b  (core_hold),
    .clear_b (core_clear)
  );

  // POINTER VALIDITY
  // The far side can learn of a flush late, because a flush request waits until the
  // acknowledgement of the previous one has fallen. The write pointers are therefore frozen,
  // not cleared, when a flush begins. The valid flag falls first, and the pointers clear only
  // after four rx cycles, by which time the read side has seen the flag low and holds its
  // synchronizers in reset. A reset that arrives from the read side takes the same path.
  assign quiet_done = quiet_q == 2'd3;

  always_ff @(posedge rx_clk) begin
    if (rx_rst) begin
      rx_hold_q <= 1'b1;
      quiet_q <= '0;
      valid_q <= 1'b0;
    end else begin
      rx_hold_q <= rx_hold;
      if (rx_hold && !rx_hold_q) begin
        quiet_q <= '0;
      end else if (!quiet_done) begin
        quiet_q <= quiet_q + 2'd1;
      end
      valid_q <= !rx_hold && quiet_done;
    end
  end

  // WRITE ADMISSION
  // Writing starts with the first word of a codeword once the lane is locked.
  assign write_ok = valid_q && !rx_hold && !dsk_rst && dsk_locked;
  assign take0 = write_ok && dsk_valid[0] && (armed_q || dsk_data0[FLAG_FIRST]);
  assign take1 = write_ok && dsk_valid[1] && (armed_q || take0 || dsk_data1[FLAG_FIRST]);

  assign slot0_en = take0 || take1;
  assign slot1_en = take0 && take1;
  assign slot0_data = take0 ? dsk_data0 : dsk_data1;

  // BANK STEERING
  assign even_wr_count = wr_pos_q[7:1] + {6'd0, wr_pos_q[0]};
  assign odd_wr_count = wr_pos_q[7:1];

  assign even_wen = wr_pos_q[0] ? slot1_en : slot0_en;
  assign odd_wen = wr_pos_q[0] ? slot0_en : slot1_en;
  assign even_wdata = wr_pos_q[0] ? dsk_data1 : slot0_data;
  assign odd_wdata = wr_pos_q[0] ? slot0_data : dsk_data1;

  assign even_used = even_wr_count - even_free_rx;
  assign odd_used = odd_wr_count - odd_free_rx;
  assign overflow = (even_wen && even_used == 7'd64) || (odd_wen && odd_used == 7'd64);

  sram_64x64 u_even (
    .wclk  (rx_clk),
    .wen   (even_wen && !overflow),
    .waddr (even_wr_count[5:0]),
    .wdata (even_wdata),
    .rclk  (core_clk),
    .ren   (rd_en && !rd_addr[0]),
    .raddr (rd_addr[6:1]),
    .rdata (even_rdata)
  );

  sram_64x64 u_odd (
    .wclk  (rx_clk),
    .wen   (odd_wen && !overflow),
    .waddr (odd_wr_count[5:0]),
    .wdata (odd_wdata),
    .rclk  (core_clk),
    .ren   (rd_en && rd_addr[0]),
    .raddr (rd_addr[6:1]),
    .rdata (odd_rdata)
  );

  // WRITE POINTERS
  // The Gray registers follow the position one cycle after the SRAM write, and each bank
  // count moves by at most one per rx cycle.
  always_ff @(posedge rx_clk) begin
    if (quiet_done && !valid_q) begin
      wr_pos_q <= '0;
      even_wr_gray_q <= '0;
      odd_wr_gray_q <= '0;
    end else if (valid_q) begin
      if (!overflow) begin
        wr_pos_q <= wr_pos_q + {6'd0, slot1_en, slot0_en && !slot1_en};
      end
      even_wr_gray_q <= even_wr_count ^ (even_wr_count >> 1);
      odd_wr_gray_q <= odd_wr_count ^ (odd_wr_count >> 1);
    end
  end

  always_ff @(posedge rx_clk) begin
    if (!valid_q || rx_hold) begin
      armed_q <= 1'b0;
    end else if (slot0_en) begin
      armed_q <= 1'b1;
    end
  end

  always_ff @(posedge rx_clk) begin
    if (rx_rst) begin
      locked_q <= 1'b0;
      flush_start_q <= 1'b0;
    end else begin
      locked_q <= dsk_locked;
      flush_start_q <= (armed_q && !locked_q && even_used == 7'd0 && odd_used == 7'd0) || overflow;
    end
  end

  // FREE POINTERS INTO RX
  sync_bit #(.WIDTH(7), .STAGES(3)) u_even_free_sync (
    .clk (rx_clk),
    .rst (rx_hold || !valid_q),
    .d   (even_free_gray_q),
    .q   (even_free_gray_rx)
  );

  sync_bit #(.WIDTH(7), .STAGES(3)) u_odd_free_sync (
    .clk (rx_clk),
    .rst (rx_hold || !valid_q),
    .d   (odd_free_gray_q),
    .q   (odd_free_gray_rx)
  );

  always_comb begin
    for (int i = 0; i < 7; i++) begin
      even_free_rx[i] = ^(even_free_gray_rx >> i);
      odd_free_rx[i] = ^(odd_free_gray_rx >> i);
    end
  end

  // WRITE POINTERS INTO CORE
  // The read side stays flushed for three cycles after the handshake, so that the valid
  // flag, one flop slower than the acknowledgement, has been seen low before it resumes.
  sync_bit #(.STAGES(3)) u_valid_sync (
    .clk (core_clk),
    .rst (core_hold),
    .d   (valid_q),
    .q   (valid_core)
  );

  always_ff @(posedge core_clk) begin
    if (core_hold) begin
      tail_q <= 2'd3;
    end else if (tail_q != 2'd0) begin
      tail_q <= tail_q - 2'd1;
    end
  end

  assign read_flush = core_hold || tail_q != 2'd0 || !valid_core;
  assign flush = read_flush;

  sync_bit #(.WIDTH(7), .STAGES(3)) u_even_wr_sync (
    .clk (core_clk),
    .rst (read_flush),
    .d   (even_wr_gray_q),
    .q   (even_wr_gray_core)
  );

  sync_bit #(.WIDTH(7), .STAGES(3)) u_odd_wr_sync (
    .clk (core_clk),
    .rst (read_flush),
    .d   (odd_wr_gray_q),
    .q   (odd_wr_gray_core)
  );

  sync_bit #(.STAGES(3)) u_lock_sync (
    .clk (core_clk),
    .rst (read_flush),
    .d   (armed_q),
    .q   (armed_core)
  );

  always_comb begin
    for (int i = 0; i < 7; i++) begin
      even_wr_core[i] = ^(even_wr_gray_core >> i);
      odd_wr_core[i] = ^(odd_wr_gray_core >> i);
    end
  end

  // The two banks are sampled independently, so the even count can lead, match or even
  // trail the odd one. The contiguous position is the shorter of the two runs.
  assign bank_lead = even_wr_core - odd_wr_core;

  always_ff @(posedge core_clk) begin
    if (read_flush) begin
      wr_ptr <= '0;
      locked <= 1'b0;
    end else begin
      if (bank_lead != 7'd0 && !bank_lead[6]) begin
        wr_ptr <= {odd_wr_core, 1'b1};
      end else begin
        wr_ptr <= {even_wr_core, 1'b0};
      end
      locked <= armed_core;
    end
  end

  // FREE POINTERS
  // The freed position can jump by a codeword slice, so each bank count walks towards it.
  // It steps at most once per rx period (two core cycles at 64GFC, four at 128GFC), so the
  // write side never samples a move of more than one between its own edges.
  // In a core reset the pointers keep their value until the flush request has risen, since
  // the write side still samples them until it sees that request.
  assign free_clear = core_clear || (read_flush && !core_hold);

  assign even_free_target = free_ptr[7:1] + {6'd0, free_ptr[0]};
  assign odd_free_target = free_ptr[7:1];
  assign step = pace_q == 2'd0;

  assign even_free_next = even_free_q + {6'd0, step && even_free_q != even_free_target};
  assign odd_free_next = odd_free_q + {6'd0, step && odd_free_q != odd_free_target};

  always_ff @(posedge core_clk) begin
    if (free_clear) begin
      pace_q <= '0;
      even_free_q <= '0;
      odd_free_q <= '0;
      even_free_gray_q <= '0;
      odd_free_gray_q <= '0;
    end else if (!read_flush) begin
      if (step) begin
        pace_q <= mode_128 ? 2'd3 : 2'd1;
      end else begin
        pace_q <= pace_q - 2'd1;
      end
      even_free_q <= even_free_next;
      odd_free_q <= odd_free_next;
      even_free_gray_q <= even_free_next ^ (even_free_next >> 1);
      odd_free_gray_q <= odd_free_next ^ (odd_free_next >> 1);
    end
  end

  // READ DATA
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      rd_bank_q <= 1'b0;
    end else if (rd_en) begin
      rd_bank_q <= rd_addr[0];
    end
  end

  assign rd_data = rd_bank_q ? odd_rdata : even_rdata;

endmodule
