// Core side of the register crossing: address decode and the pipelined register bus.
module reg_bus (
  input  logic             clk,
  input  logic             rst,
  input  logic             hold,

  // FROM THE APB SIDE (apb_clk)
  input  logic             xfer_req_toggle,
  input  logic             xfer_wr,
  input  logic [15:0]      xfer_addr,
  input  logic [31:0]      xfer_wdata,

  // TO THE APB SIDE
  output logic             xfer_ack_toggle,
  output logic             xfer_err,
  output logic [31:0]      xfer_rdata,

  // REGISTER BUS
  output logic             top_req,
  output logic [7:0]       lane_req,
  output logic             bus_wr,
  output logic [7:0]       bus_addr,
  output logic [31:0]      bus_wdata,
  input  logic             top_ack,
  input  logic             top_err,
  input  logic [31:0]      top_rdata,
  input  logic [7:0]       lane_ack,
  input  logic [7:0]       lane_err,
  input  logic [7:0][31:0] lane_rdata
);

  logic        req_sync;
  logic        req_seen_q;
  logic        busy_q;
  logic        new_request;
  logic        miss;
  logic        answer;
  logic        top_hit;
  logic        lane_hit;
  logic [7:0]  lane_select;
  logic        any_ack;
  logic        any_err;
  logic [31:0] any_rdata;
  logic [7:0]  lane_ack_q;
  logic [7:0]  lane_err_q;
  logic [7:0][31:0] lane_rdata_q;

  // REQUEST TOGGLE
  sync_bit #(.STAGES(3)) u_req_sync (
    .clk (clk),
    .rst (hold),
    .d   (xfer_req_toggle),
    .q   (req_sync)
  );

  assign new_request = req_sync != req_seen_q && !busy_q;

  // DECODE
  assign top_hit = xfer_addr[15:8] == 8'h00;
  assign lane_hit = xfer_addr[15:11] == 5'b00010;

  always_comb begin
    lane_select = '0;
    lane_select[xfer_addr[10:8]] = lane_hit;
  end

  // LANE ANSWER STAGE
  // The farthest lane answers from some 550 um away, so each lane's answer is registered before
  // the answers are merged. The acknowledgements are cleared through a hold, so that no answer of a
  // flushed access reaches a later one.
  always_ff @(posedge clk) begin
    if (hold) begin
      lane_ack_q <= '0;
    end else begin
      lane_ack_q <= lane_ack;
    end
  end

  always_ff @(posedge clk) begin
    lane_err_q <= lane_err;
    lane_rdata_q <= lane_rdata;
  end

  // RESPONSE COLLECTION
  always_comb begin
    any_ack = top_ack;
    any_err = top_ack && top_err;
    any_rdata = top_ack ? top_rdata : '0;
    for (int lane = 0; lane < 8; lane++) begin
      any_ack = any_ack || lane_ack_q[lane];
      any_err = any_err || (lane_ack_q[lane] && lane_err_q[lane]);
      any_rdata = any_rdata | (lane_ack_q[lane] ? lane_rdata_q[lane] : '0);
    end
  end

  // BUS CONTROL
  // An address outside the top and lane blocks is answered here with an error.
  assign miss = new_request && !top_hit && !lane_hit;
  assign answer = !hold && (miss || (busy_q && any_ack));

  always_ff @(posedge clk) begin
    if (hold) begin
      req_seen_q <= 1'b0;
      busy_q <= 1'b0;
      top_req <= 1'b0;
      lane_req <= '0;
    end else begin
      top_req <= 1'b0;
      lane_req <= '0;
      if (new_request) begin
        req_seen_q <= req_sync;
        busy_q <= !miss;
        top_req <= top_hit;
        lane_req <= lane_select;
      end else if (busy_q && any_ack) begin
        busy_q <= 1'b0;
      end
    end
  end

  // ANSWER TOGGLE
  // Cleared through the whole hold. After its own flush the core answers nothing until it has
  // seen the old acknowledgement low, so the toggle is already 0 while its flush request waits.
  always_ff @(posedge clk) begin
    if (hold) begin
      xfer_ack_toggle <= 1'b0;
    end else if (answer) begin
      xfer_ack_toggle <= !xfer_ack_toggle;
    end
  end

  // The answer fields are loaded only with the toggle and never cleared, because the APB side
  // may take them after a core reset that follows the answer.
  always_ff @(posedge clk) begin
    if (answer) begin
      xfer_err <= miss || any_err;
      xfer_rdata <= miss ? '0 : any_rdata;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bus_wr <= 1'b0;
      bus_addr <= '0;
      bus_wdata <= '0;
    end else if (new_request) begin
      bus_wr <= xfer_wr;
      bus_addr <= xfer_addr[7:0];
      bus_wdata <= xfer_wdata;
    end
  end

endmodule
