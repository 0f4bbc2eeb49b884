// Lane status, control and error counters on the register bus.
module lane_regs (
  input  logic        clk,
  input  logic        rst,

  // REGISTER BUS
  input  logic        reg_req,
  input  logic        reg_wr,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic        reg_err,
  output logic [31:0] reg_rdata,

  // RECEIVE DOMAIN
  input  logic        rx_clk,
  input  logic        rx_rst,
  input  logic        rx_locked,       // rx_clk level
  input  logic        rx_lock_loss,    // rx_clk pulse

  // STATUS
  input  logic        rx_in_reset,
  input  logic        tx_in_reset,
  input  logic        signal_detect,
  input  logic [3:0]  sequencer_state,

  // CODEWORD EVENTS
  input  logic        cw_corrected,
  input  logic        cw_uncorrectable,
  input  logic        cw_dropped,
  input  logic [4:0]  symbols_corrected,

  // CONTROL
  output logic [5:0]  eq_setting,
  output logic        retrain
);

  localparam logic [5:0] ADDR_STATUS = 6'h00;
  localparam logic [5:0] ADDR_CTRL = 6'h01;
  localparam logic [5:0] ADDR_CORRECTED = 6'h02;
  localparam logic [5:0] ADDR_UNCORRECTABLE = 6'h03;
  localparam logic [5:0] ADDR_DROPPED = 6'h04;
  localparam logic [5:0] ADDR_SYMBOLS = 6'h05;
  localparam logic [5:0] ADDR_LOCK_LOSS = 6'h06;

  logic [5:0]  word_addr;
  logic        read_access;
  logic        write_access;

  logic        rx_hold;
  logic        rx_clear;
  logic        core_hold;
  logic        loss_toggle_q;
  logic        loss_toggle_sync;
  logic        loss_toggle_seen_q;
  logic        lock_loss_event;
  logic        locked_sync;

  logic [31:0] corrected_q;
  logic [31:0] uncorrectable_q;
  logic [31:0] dropped_q;
  logic [31:0] symbols_q;
  logic [31:0] lock_loss_q;
  logic [32:0] symbols_sum;

  logic [31:0] read_data;
  logic        access_error;

  assign word_addr = reg_addr[7:2];
  assign read_access = reg_req && !reg_wr;
  assign write_access = reg_req && reg_wr;

  // LOCK LOSS CROSSING
  // The toggle is flushed with the receive domain, so a reset of either side never counts an event.
  xing_flush u_flush (
    .clk_a   (rx_clk),
    .rst_a   (rx_rst),
    .hold_a  (rx_hold),
    .clear_a (rx_clear),
    .clk_b   (clk),
    .rst_b   (rst),
    .hold_b  (core_hold),
    .clear_b ()
  );

  always_ff @(posedge rx_clk) begin
    if (rx_clear) begin
      loss_toggle_q <= 1'b0;
    end else if (rx_lock_loss && !rx_hold) begin
      loss_toggle_q <= !loss_toggle_q;
    end
  end

  sync_bit #(.STAGES(3)) u_loss_sync (
    .clk (clk),
    .rst (core_hold),
    .d   (loss_toggle_q),
    .q   (loss_toggle_sync)
  );

  always_ff @(posedge clk) begin
    if (core_hold) begin
      loss_toggle_seen_q <= 1'b0;
    end else begin
      loss_toggle_seen_q <= loss_toggle_sync;
    end
  end

  assign lock_loss_event = loss_toggle_sync != loss_toggle_seen_q;

  sync_bit #(.STAGES(3)) u_locked_sync (
    .clk (clk),
    .rst (rst),
    .d   (rx_locked),
    .q   (locked_sync)
  );

  // COUNTERS
  // An event in the cycle of a clearing read is kept, so no event is lost to the read.
  assign symbols_sum = {1'b0, symbols_q} + {28'd0, symbols_corrected};

  always_ff @(posedge clk) begin
    if (rst) begin
      corrected_q <= '0;
      uncorrectable_q <= '0;
      dropped_q <= '0;
      symbols_q <= '0;
      lock_loss_q <= '0;
    end else begin
      if (read_access && word_addr == ADDR_CORRECTED) begin
        corrected_q <= {31'd0, cw_corrected};
      end else if (cw_corrected && !(&corrected_q)) begin
        corrected_q <= corrected_q + 32'd1;
      end

      if (read_access && word_addr == ADDR_UNCORRECTABLE) begin
        uncorrectable_q <= {31'd0, cw_uncorrectable};
      end else if (cw_uncorrectable && !(&uncorrectable_q)) begin
        uncorrectable_q <= uncorrectable_q + 32'd1;
      end

      if (read_access && word_addr == ADDR_DROPPED) begin
        dropped_q <= {31'd0, cw_dropped};
      end else if (cw_dropped && !(&dropped_q)) begin
        dropped_q <= dropped_q + 32'd1;
      end

      if (read_access && word_addr == ADDR_SYMBOLS) begin
        symbols_q <= {27'd0, symbols_corrected};
      end else if (symbols_sum[32]) begin
        symbols_q <= '1;
      end else begin
        symbols_q <= symbols_sum[31:0];
      end

      if (read_access && word_addr == ADDR_LOCK_LOSS) begin
        lock_loss_q <= {31'd0, lock_loss_event};
      end else if (lock_loss_event && !(&lock_loss_q)) begin
        lock_loss_q <= lock_loss_q + 32'd1;
      end
    end
  end

  // CONTROL REGISTER
  always_ff @(posedge clk) begin
    if (rst) begin
      eq_setting <= '0;
      retrain <= 1'b0;
    end else begin
      retrain <= write_access && word_addr == ADDR_CTRL && reg_wdata[8];
      if (write_access && word_addr == ADDR_CTRL) begin
        eq_setting <= reg_wdata[5:0];
      end
    end
  end

  // READ DATA AND ERRORS
  always_comb begin
    read_data = '0;
    access_error = 1'b0;
    case (word_addr)
      ADDR_STATUS: begin
        read_data = {24'd0, sequencer_state, signal_detect, tx_in_reset, rx_in_reset, locked_sync};
        access_error = reg_wr;
      end
      ADDR_CTRL: begin
        read_data = {26'd0, eq_setting};
      end
      ADDR_CORRECTED: begin
        read_data = corrected_q;
        access_error = reg_wr;
      end
      ADDR_UNCORRECTABLE: begin
        read_data = uncorrectable_q;
        access_error = reg_wr;
      end
      ADDR_DROPPED: begin
        read_data = dropped_q;
        access_error = reg_wr;
      end
      ADDR_SYMBOLS: begin
        read_data = symbols_q;
        access_error = reg_wr;
      end
      ADDR_LOCK_LOSS: begin
        read_data = lock_loss_q;
        access_error = reg_wr;
      end
      default: begin
        access_error = 1'b1;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      reg_ack <= 1'b0;
      reg_err <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ack <= reg_req;
      reg_err <= reg_req && access_error;
      reg_rdata <= (reg_req && !reg_wr) ? read_data : '0;
    end
  end

endmodule
