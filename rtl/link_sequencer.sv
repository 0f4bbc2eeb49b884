// Lane bring-up: SerDes sideband and the release of the lane's rx and tx resets.
module link_sequencer
  import pcs_pkg::*;
(
  input  logic       clk,
  input  logic       rst,

  // GROUP
  input  logic       grp_rst,
  input  logic       cfg_mode_128,
  output logic       grp_rst_req,

  // SERDES SIDEBAND
  output logic       serdes_rate,
  output logic [5:0] serdes_eq,
  input  logic       serdes_sig_det,    // asynchronous
  input  logic       serdes_adapt_done, // asynchronous

  // LANE CONTROL
  input  logic [5:0] eq_setting,
  input  logic       retrain,
  input  logic       owed_overflow,

  // RESET REQUESTS
  output logic       rx_rst_req,
  output logic       tx_rst_req,

  // STATUS
  output logic       signal_detect,
  output logic [3:0] state
);

  typedef enum logic [3:0] {
    RESET = 4'd0,
    SETTLE = 4'd1,
    WAIT_SIGNAL = 4'd2,
    LINK_UP = 4'd3
  } seq_state_t;

  localparam int SETTLE_W = $clog2(TX_SETTLE_CYCLES);
  localparam int LOS_W = $clog2(LOS_FILTER_CYCLES);

  seq_state_t        state_q;
  logic [SETTLE_W-1:0] settle_count_q;
  logic [LOS_W-1:0]  los_count_q;
  logic              adapt_done;
  logic              signal_lost;

  // SIDEBAND INPUTS
  sync_bit #(.WIDTH(2), .STAGES(2)) u_sideband_sync (
    .clk (clk),
    .rst (rst),
    .d   ({serdes_adapt_done, serdes_sig_det}),
    .q   ({adapt_done, signal_detect})
  );

  // SIDEBAND OUTPUTS
  always_ff @(posedge clk) begin
    if (rst) begin
      serdes_rate <= 1'b0;
      serdes_eq <= '0;
    end else begin
      serdes_rate <= cfg_mode_128;
      serdes_eq <= eq_setting;
    end
  end

  // LOSS OF SIGNAL FILTER
  always_ff @(posedge clk) begin
    if (rst || state_q != LINK_UP || signal_detect) begin
      los_count_q <= '0;
    end else if (!signal_lost) begin
      los_count_q <= los_count_q + 1'b1;
    end
  end

  assign signal_lost = &los_count_q;

  // BRING-UP STATE
  // The tx domain is released after the settle time alone, so that both ends of a link transmit
  // and each can find the signal of the other.
  always_ff @(posedge clk) begin
    if (rst || grp_rst) begin
      state_q <= RESET;
      settle_count_q <= '0;
    end else begin
      case (state_q)
        RESET: begin
          state_q <= SETTLE;
        end
        SETTLE: begin
          settle_count_q <= settle_count_q + 1'b1;
          if (&settle_count_q) begin
            state_q <= WAIT_SIGNAL;
          end
        end
        WAIT_SIGNAL: begin
          if (signal_detect && adapt_done) begin
            state_q <= LINK_UP;
          end
        end
        LINK_UP: begin
          if (signal_lost) begin
            state_q <= WAIT_SIGNAL;
          end
        end
        default: begin
          state_q <= RESET;
        end
      endcase
    end
  end

  assign state = state_q;

  // RESET REQUESTS
  // These drive the asynchronous inputs of the rx and tx reset synchronizers, so they come
  // straight from flops.
  always_ff @(posedge clk) begin
    if (rst || grp_rst) begin
      rx_rst_req <= 1'b1;
      tx_rst_req <= 1'b1;
    end else begin
      rx_rst_req <= state_q != LINK_UP;
      tx_rst_req <= state_q == RESET || state_q == SETTLE;
    end
  end

  // GROUP RESET REQUEST
  // A request wins over the running group reset, so a retrain that arrives while the group is
  // in reset restarts its count. The request falls once the group reset is seen.
  always_ff @(posedge clk) begin
    if (rst) begin
      grp_rst_req <= 1'b0;
    end else if (retrain || owed_overflow) begin
      grp_rst_req <= 1'b1;
    end else if (grp_rst) begin
      grp_rst_req <= 1'b0;
    end
  end

endmodule
