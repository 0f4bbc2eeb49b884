// APB slave that passes each access to the core clock by a request and acknowledge toggle pair.
module apb_slave (
  input  logic        apb_clk,
  input  logic        apb_rst,

  // APB
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [15:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  // FLUSH HANDSHAKE WITH THE CORE SIDE
  input  logic        core_clk,
  input  logic        core_rst,
  output logic        core_hold,

  // REQUEST TO THE CORE SIDE (apb_clk)
  output logic        xfer_req_toggle,
  output logic        xfer_wr,
  output logic [15:0] xfer_addr,
  output logic [31:0] xfer_wdata,

  // RESPONSE FROM THE CORE SIDE (core_clk)
  input  logic        xfer_ack_toggle,
  input  logic        xfer_err,
  input  logic [31:0] xfer_rdata
);

  logic apb_hold;
  logic apb_clear;
  logic ack_sync;
  logic ack_seen_q;
  logic busy_q;
  logic access;
  logic launch;

  // FLUSH
  // The core half needs no clear of its own, because reg_bus clears its answer toggle through
  // the whole hold.
  xing_flush u_flush (
    .clk_a   (apb_clk),
    .rst_a   (apb_rst),
    .hold_a  (apb_hold),
    .clear_a (apb_clear),
    .clk_b   (core_clk),
    .rst_b   (core_rst),
    .hold_b  (core_hold),
    .clear_b ()
  );

  sync_bit #(.STAGES(3)) u_ack_sync (
    .clk (apb_clk),
    .rst (apb_hold),
    .d   (xfer_ack_toggle),
    .q   (ack_sync)
  );

  assign access = psel && penable && !pready;
  assign launch = access && !busy_q && !apb_hold;

  // ACCESS CONTROL
  // A flush wins over an acknowledgement seen in the same cycle: the access then ends with
  // pslverr, because the far side may have been reset under it.
  always_ff @(posedge apb_clk) begin
    if (apb_hold) begin
      ack_seen_q <= 1'b0;
      busy_q <= 1'b0;
      pready <= access;
      pslverr <= 1'b1;
      prdata <= '0;
    end else begin
      pready <= 1'b0;
      if (busy_q) begin
        if (ack_sync != ack_seen_q) begin
          ack_seen_q <= ack_sync;
          busy_q <= 1'b0;
          pready <= 1'b1;
          pslverr <= xfer_err;
          prdata <= xfer_rdata;
        end
      end else if (access) begin
        busy_q <= 1'b1;
      end
    end
  end

  // REQUEST TOGGLE
  // Kept through a reset until the flush request has risen, so the core never sees the toggle
  // move before it sees the flush.
  always_ff @(posedge apb_clk) begin
    if (apb_clear) begin
      xfer_req_toggle <= 1'b0;
    end else if (launch) begin
      xfer_req_toggle <= !xfer_req_toggle;
    end
  end

  // REQUEST FIELDS
  // Loaded only with the toggle and never reset, because the core may still be taking a toggle
  // launched before an APB reset.
  always_ff @(posedge apb_clk) begin
    if (launch) begin
      xfer_wr <= pwrite;
      xfer_addr <= paddr;
      xfer_wdata <= pwdata;
    end
  end

endmodule
