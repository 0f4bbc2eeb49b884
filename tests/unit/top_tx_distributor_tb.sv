`timescale 1ns/1ps
// Transmit distributor testbench: encoder models in, transmit FIFO models out.
module top_tx_distributor_tb;
  import pcs_pkg::*;

  localparam realtime CORE_HALF = 0.4444;

  // SETTINGS
  int mode_128 = 1;
  int gap_percent = 0;
  int seed = 1;
  int run_cycles = 20000;
  int rd_delay = 4;

  initial begin
    void'($value$plusargs("mode128=%d", mode_128));
    void'($value$plusargs("gap=%d", gap_percent));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", run_cycles));
    void'($value$plusargs("rd_delay=%d", rd_delay));
    void'($urandom(seed));
  end

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #(CORE_HALF) clk = !clk;

  initial begin
    repeat (5) @(posedge clk);
    rst <= 1'b0;
  end

  // DUT
  logic [3:0]       enc_out_valid;
  logic [3:0][63:0] enc_out_data;
  logic [3:0]       enc_out_ready;
  logic [3:0]       txd_wr_en;
  logic [3:0][4:0]  txd_wr_addr;
  logic [3:0][59:0] txd_wr_data;
  logic [3:0][5:0]  txd_wr_ptr;
  logic [3:0][5:0]  txd_rd_ptr;

  tx_distributor dut (
    .clk           (clk),
    .rst           (rst),
    .mode_128      (mode_128 != 0),
    .enc_out_valid (enc_out_valid),
    .enc_out_data  (enc_out_data),
    .enc_out_ready (enc_out_ready),
    .txd_wr_en     (txd_wr_en),
    .txd_wr_addr   (txd_wr_addr),
    .txd_wr_data   (txd_wr_data),
    .txd_wr_ptr    (txd_wr_ptr),
    .txd_rd_ptr    (txd_rd_ptr),
    .txd_hold      (4'b0000)
  );

  function automatic logic [9:0] symbol(int encoder, int codeword, int index);
    return 10'((codeword * 529 + index + (mode_128 != 0 ? 0 : encoder * 97)) % 1024);
  endfunction

  int errors = 0;

  // ENCODER MODELS
  // Encoder e sends group codewords e, e + 4, e + 8, ... at 128GFC, and its own numbered
  // codewords at 64GFC (91 words, with no repacking in this model).
  for (genvar e = 0; e < 4; e++) begin : g_encoder
    int codeword;
    int word;
    int words;

    function automatic logic [63:0] encoder_word(int n, int w);
      logic [63:0] value = '0;
      for (int k = 0; k < 6; k++) begin
        value[10*k +: 10] = symbol(e, n, 6 * w + k);
      end
      value[FLAG_FIRST] = w == 0;
      value[FLAG_LAST] = w == words - 1;
      return value;
    endfunction

    initial begin
      words = mode_128 != 0 ? WORDS_528 : WORDS_544;
      codeword = mode_128 != 0 ? e : 0;
      word = 0;
      enc_out_valid[e] = 1'b0;
      enc_out_data[e] = '0;
      @(negedge rst);
      forever begin
        automatic bit taken;
        @(negedge clk);
        taken = enc_out_valid[e] && enc_out_ready[e];
        @(posedge clk);
        #0.1;
        if (taken) begin
          word++;
          if (word == words) begin
            word = 0;
            codeword += mode_128 != 0 ? 4 : 1;
          end
        end
        enc_out_valid[e] = $urandom_range(99) >= gap_percent;
        enc_out_data[e] = encoder_word(codeword, word);
      end
    end
  end

  // TRANSMIT FIFO MODELS
  // Each lane drains at the line rate once 16 (128GFC) or 8 words are contiguous, reports its
  // read pointer a few cycles late, and checks every word it sends.
  int peak = 0;
  int underflows = 0;
  int sent [4];

  for (genvar lane = 0; lane < 4; lane++) begin : g_fifo
    logic [59:0] entry [32];
    bit          full [32];
    logic [5:0]  read_pos = '0;
    logic [5:0]  read_seen [8];
    real         credit = 0.0;
    bit          started = 0;
    int          codeword = 0;
    int          word = 0;

    always @(posedge clk) begin
      if (rst) begin
        for (int i = 0; i < 32; i++) full[i] = 0;
        for (int i = 0; i < 8; i++) read_seen[i] = '0;
        read_pos = '0;
        started = 0;
        credit = 0.0;
        sent[lane] = 0;
      end else begin
        automatic logic [5:0] level = txd_wr_ptr[lane] - read_pos;

        // write port
        if (txd_wr_en[lane]) begin
          if (full[txd_wr_addr[lane]]) begin
            $error("lane %0d entry %0d overwritten before it was read", lane, txd_wr_addr[lane]);
            errors++;
          end
          entry[txd_wr_addr[lane]] = txd_wr_data[lane];
          full[txd_wr_addr[lane]] = 1;
        end
        if (int'(level) > peak && level <= 6'd32) peak = int'(level);
        if (level > 6'd32) begin
          $error("lane %0d written position %0d runs %0d ahead of the reader", lane, txd_wr_ptr[lane], level);
          errors++;
        end

        // read side
        if (!started && int'(level) >= (mode_128 != 0 ? 16 : 8)) started = 1;
        if (started) credit += mode_128 != 0 ? 0.4155 : 0.8556;
        if (credit >= 1.0) begin
          if (level == 6'd0) begin
            underflows++;
            credit = 0.0;
          end else begin
            automatic logic [59:0] want;
            credit -= 1.0;
            if (!full[read_pos[4:0]]) begin
              $error("lane %0d entry %0d offered but never written", lane, read_pos[4:0]);
              errors++;
            end
            if (mode_128 != 0) begin
              for (int k = 0; k < 6; k++) want[10*k +: 10] = symbol(0, codeword, 24 * word + 4 * k + lane);
              word++;
              if (word == SLICE_WORDS) begin
                word = 0;
                codeword++;
              end
            end else begin
              for (int k = 0; k < 6; k++) want[10*k +: 10] = symbol(lane, codeword, 6 * word + k);
              word++;
              if (word == WORDS_544) begin
                word = 0;
                codeword++;
              end
            end
            if (entry[read_pos[4:0]] != want) begin
              $error("lane %0d word %0d of codeword %0d is %h, expected %h", lane, word, codeword,
                     entry[read_pos[4:0]], want);
              errors++;
            end
            full[read_pos[4:0]] = 0;
            read_pos = read_pos + 6'd1;
            sent[lane]++;
          end
        end
        for (int i = 7; i > 0; i--) read_seen[i] = read_seen[i-1];
        read_seen[0] = read_pos;
      end
    end

    assign txd_rd_ptr[lane] = read_seen[rd_delay];
  end

  // END OF RUN
  initial begin
    repeat (run_cycles) @(posedge clk);
    $display("words sent per lane %0d %0d %0d %0d, peak level %0d of 32, %0d underflows",
             sent[0], sent[1], sent[2], sent[3], peak, underflows);
    if (gap_percent == 0 && sent[0] < run_cycles * (mode_128 != 0 ? 2 : 4) / 5) begin
      $error("too few words sent");
      errors++;
    end
    if (gap_percent == 0 && underflows != 0) begin
      $error("transmit FIFO ran empty with encoders always ready");
      errors++;
    end
    if (errors == 0) $display("TEST PASS");
    else $display("TEST FAIL");
    $finish;
  end

endmodule
