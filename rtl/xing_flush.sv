// Flush handshake between two clock domains of a crossing.
module xing_flush (
  input  logic clk_a,
  input  logic rst_a,
  output logic hold_a,
  input  logic clk_b,
  input  logic rst_b,
  output logic hold_b
);

  logic a_req_q;        // flush request to side b, raised on entering reset
  logic a_ack_q;        // side a has flushed for the request of side b
  logic a_sees_req;
  logic a_sees_ack;

  logic b_req_q;
  logic b_ack_q;
  logic b_sees_req;
  logic b_sees_ack;

  // SIDE A
  // The request rises in the first cycle of reset, so it reaches side b no later than any
  // crossing pointer that the reset clears (two flops against three). The side leaves hold
  // only after the acknowledgement has risen and fallen again, so a stale acknowledgement can
  // at worst end a flush that side b never left.
  sync_bit #(.STAGES(2)) u_a_ack_sync (
    .clk (clk_a),
    .rst (rst_a),
    .d   (b_ack_q),
    .q   (a_sees_ack)
  );

  sync_bit #(.STAGES(2)) u_a_req_sync (
    .clk (clk_a),
    .rst (rst_a),
    .d   (b_req_q),
    .q   (a_sees_req)
  );

  always_ff @(posedge clk_a) begin
    if (rst_a) begin
      a_req_q <= 1'b1;
    end else if (a_sees_ack) begin
      a_req_q <= 1'b0;
    end
  end

  always_ff @(posedge clk_a) begin
    if (rst_a) begin
      a_ack_q <= 1'b0;
    end else begin
      a_ack_q <= a_sees_req;
    end
  end

  assign hold_a = rst_a || a_req_q || a_sees_ack || a_sees_req;

  // SIDE B
  sync_bit #(.STAGES(2)) u_b_ack_sync (
    .clk (clk_b),
    .rst (rst_b),
    .d   (a_ack_q),
    .q   (b_sees_ack)
  );

  sync_bit #(.STAGES(2)) u_b_req_sync (
    .clk (clk_b),
    .rst (rst_b),
    .d   (a_req_q),
    .q   (b_sees_req)
  );

  always_ff @(posedge clk_b) begin
    if (rst_b) begin
      b_req_q <= 1'b1;
    end else if (b_sees_ack) begin
      b_req_q <= 1'b0;
    end
  end

  always_ff @(posedge clk_b) begin
    if (rst_b) begin
      b_ack_q <= 1'b0;
    end else begin
      b_ack_q <= b_sees_req;
    end
  end

  assign hold_b = rst_b || b_req_q || b_sees_ack || b_sees_req;

endmodule
