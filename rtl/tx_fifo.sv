// Transmit FIFO from core_clk to tx_clk with a 60-to-80-bit gearbox.
module tx_fifo
  import pcs_pkg::*;
(
  input  logic              core_clk,
  input  logic              core_rst,
  input  logic              cfg_mode_128,
  input  logic              txd_wr_en,
  input  logic [4:0]        txd_wr_addr,
  input  logic [WORD_W-1:0] txd_wr_data,
  input  logic [5:0]        txd_wr_ptr,
  output logic [5:0]        txd_rd_ptr,
  output logic              core_hold,      // core half flushed, the writer must restart at 0

  input  logic              tx_clk,
  input  logic              tx_rst,
  output logic [79:0]       pma_tx_data,

  input  logic              test_mode
);

  // At 128GFC a lane slice arrives at one word every four core cycles until the next codeword
  // overlaps it, which drains 8 words before the pointer jumps. The read side waits for 16 there.
  localparam int START_WORDS_64 = 8;
  localparam int START_WORDS_128 = 16;

  function automatic logic [5:0] gray6(input logic [5:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [4:0] gray5(input logic [4:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [5:0] binary6(input logic [5:0] value);
    for (int i = 5; i >= 0; i--)
      binary6[i] = ^(value >> i);
  endfunction

  function automatic logic [4:0] binary5(input logic [4:0] value);
    for (int i = 4; i >= 0; i--)
      binary5[i] = ^(value >> i);
  endfunction

  // FLUSH
  // Each side keeps its own pointers through a reset until its flush request has risen, and
  // clears them then or when it sees the far request.
  logic core_clear;
  logic tx_hold;
  logic tx_clear;

  xing_flush u_flush (
    .clk_a   (core_clk),
    .rst_a   (core_rst),
    .hold_a  (core_hold),
    .clear_a (core_clear),
    .clk_b   (tx_clk),
    .rst_b   (tx_rst),
    .hold_b  (tx_hold),
    .clear_b (tx_clear)
  );

  // STORAGE
  // Even and odd entries sit in separate banks, so a tx cycle that takes two words reads one
  // from each. Each entry has a clock gate that opens only in the cycle that writes it. The
  // enables are kept to a short decode of the write port, because the gate samples them at its
  // own clock pin, ahead of the flops that it drives.
  logic [WORD_W-1:0] bank_even [16];
  logic [WORD_W-1:0] bank_odd [16];

  for (genvar row = 0; row < 16; row++) begin : g_row
    logic              even_write;
    logic              odd_write;
    logic              even_clock;
    logic              odd_clock;
    logic [WORD_W-1:0] even_word;
    logic [WORD_W-1:0] odd_word;

    assign even_write = txd_wr_en && txd_wr_addr == {4'(row), 1'b0};
    assign odd_write = txd_wr_en && txd_wr_addr == {4'(row), 1'b1};

    clock_gate u_even_gate (
      .clk     (core_clk),
      .en      (even_write),
      .test_en (test_mode),
      .gclk    (even_clock)
    );

    clock_gate u_odd_gate (
      .clk     (core_clk),
      .en      (odd_write),
      .test_en (test_mode),
      .gclk    (odd_clock)
    );

    always_ff @(posedge even_clock) begin
      even_word <= txd_wr_data;
    end

    always_ff @(posedge odd_clock) begin
      odd_word <= txd_wr_data;
    end

    assign bank_even[row] = even_word;
    assign bank_odd[row] = odd_word;
  end

  // WRITE POINTER CROSSING
  // txd_wr_ptr can jump by several entries when an overlapping 128GFC codeword completes. The
  // crossing copy follows it one entry a cycle, so its Gray code changes one bit at a time.
  logic [5:0] write_follow;
  logic [5:0] write_follow_next;
  logic [5:0] write_gray;

  assign write_follow_next = (write_follow != txd_wr_ptr) ? write_follow + 6'd1 : write_follow;

  always_ff @(posedge core_clk) begin
    if (core_clear) begin
      write_follow <= '0;
      write_gray <= '0;
    end else if (!core_hold) begin
      write_follow <= write_follow_next;
      write_gray <= gray6(write_follow_next);
    end
  end

  // READ POINTERS INTO CORE
  // The bank pointers are sampled at slightly different times. Each gives a lower bound on the
  // words read (2*even - 1 and 2*odd), and the larger bound is reported.
  logic [4:0] even_gray;
  logic [4:0] odd_gray;
  logic [4:0] even_gray_sync;
  logic [4:0] odd_gray_sync;
  logic [4:0] even_seen;
  logic [4:0] odd_seen;
  logic [4:0] bank_lead;

  sync_bit #(.WIDTH(5), .STAGES(3)) u_even_sync (
    .clk (core_clk),
    .rst (core_hold),
    .d   (even_gray),
    .q   (even_gray_sync)
  );

  sync_bit #(.WIDTH(5), .STAGES(3)) u_odd_sync (
    .clk (core_clk),
    .rst (core_hold),
    .d   (odd_gray),
    .q   (odd_gray_sync)
  );

  assign even_seen = binary5(even_gray_sync);
  assign odd_seen = binary5(odd_gray_sync);
  assign bank_lead = even_seen - odd_seen;

  always_ff @(posedge core_clk) begin
    if (core_hold)
      txd_rd_ptr <= '0;
    else if (bank_lead != 5'd0 && !bank_lead[4])
      txd_rd_ptr <= {even_seen, 1'b0} - 6'd1;
    else
      txd_rd_ptr <= {odd_seen, 1'b0};
  end

  // WRITE POINTER INTO TX
  logic [5:0] write_gray_sync;
  logic [5:0] write_seen;

  sync_bit #(.WIDTH(6), .STAGES(3)) u_write_sync (
    .clk (tx_clk),
    .rst (tx_hold),
    .d   (write_gray),
    .q   (write_gray_sync)
  );

  assign write_seen = binary6(write_gray_sync);

  // The mode is static under the group reset, so one flop chain carries it.
  logic mode_128;

  sync_bit #(.STAGES(3)) u_mode_sync (
    .clk (tx_clk),
    .rst (tx_hold),
    .d   (cfg_mode_128),
    .q   (mode_128)
  );

  // READ SIDE
  // Four words make three PMA words. Phase 0 takes an even and an odd word and keeps 40 bits,
  // phase 1 an even word and keeps 20, phase 2 an odd word and keeps none.
  logic [5:0]  read_count;
  logic [4:0]  even_count;
  logic [4:0]  odd_count;
  logic [1:0]  phase;
  logic        running;
  logic [39:0] residue;
  logic [5:0]  available;
  logic        enough;
  logic        start;
  logic        read;
  logic        read_even;
  logic        read_odd;
  logic [WORD_W-1:0] word_even;
  logic [WORD_W-1:0] word_odd;

  assign available = write_seen - read_count;
  assign enough = (phase == 2'd0) ? (available >= 6'd2) : (available != 6'd0);
  assign start = available >= (mode_128 ? 6'(START_WORDS_128) : 6'(START_WORDS_64));
  assign read = !tx_hold && (running || start) && enough;
  assign read_even = read && phase != 2'd2;
  assign read_odd = read && phase != 2'd1;
  assign word_even = bank_even[even_count[3:0]];
  assign word_odd = bank_odd[odd_count[3:0]];

  always_ff @(posedge tx_clk) begin
    if (tx_clear) begin
      read_count <= '0;
      even_count <= '0;
      odd_count <= '0;
      even_gray <= '0;
      odd_gray <= '0;
      phase <= '0;
      running <= 1'b0;
    end else if (read) begin
      running <= 1'b1;
      read_count <= read_count + ((phase == 2'd0) ? 6'd2 : 6'd1);
      phase <= (phase == 2'd2) ? 2'd0 : phase + 2'd1;
      if (read_even) begin
        even_count <= even_count + 5'd1;
        even_gray <= gray5(even_count + 5'd1);
      end
      if (read_odd) begin
        odd_count <= odd_count + 5'd1;
        odd_gray <= gray5(odd_count + 5'd1);
      end
    end
  end

  always_ff @(posedge tx_clk) begin
    if (tx_clear) begin
      residue <= '0;
      pma_tx_data <= '0;
    end else if (!read) begin
      pma_tx_data <= '0;
    end else begin
      case (phase)
        2'd0: begin
          pma_tx_data <= {word_odd[19:0], word_even};
          residue <= word_odd[59:20];
        end
        2'd1: begin
          pma_tx_data <= {word_even[39:0], residue};
          residue[19:0] <= word_even[59:40];
        end
        default: begin
          pma_tx_data <= {word_odd, residue[19:0]};
        end
      endcase
    end
  end

endmodule
