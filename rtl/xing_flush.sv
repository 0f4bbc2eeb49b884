// Flush handshake between two clock domains of a crossing.
module xing_flush (
  input  logic clk_a,
  input  logic rst_a,
  output logic hold_a,
  input  logic clk_b,
  input  logic rst_b,
  output logic hold_b
);

  logic a_wait_q;       // a reset seen, waiting for the old acknowledgement to fall
  logic a_req_q;        // a flush request to side b
  logic a_ack_q;        // side a has flushed for the request of side b
  logic a_sees_req;
  logic a_sees_ack;

  logic b_wait_q;
  logic b_req_q;
  logic b_ack_q;
  logic b_sees_req;
  logic b_sees_ack;

  // SIDE A
  // The acknowledgement synchronizer resets to 1, so a new request is raised only after the
  // acknowledgement of any earlier handshake has been seen low. A stale acknowledgement then
  // never ends a flush that side b has not answered.
  sync_bit #(.STAGES(2), .RESET_VALUE(1'b1)) u_a_ack_sync (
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
      a_wait_q <= 1'b1;
      a_req_q <= 1'b0;
    end else if (a_wait_q && !a_sees_ack) begin
      a_wait_q <= 1'b0;
      a_req_q <= 1'b1;
    end else if (a_req_q && a_sees_ack) begin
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

  assign hold_a = rst_a || a_wait_q || a_req_q || a_sees_req;

  // SIDE B
  sync_bit #(.STAGES(2), .RESET_VALUE(1'b1)) u_b_ack_sync (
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
      b_wait_q <= 1'b1;
      b_req_q <= 1'b0;
    end else if (b_wait_q && !b_sees_ack) begin
      b_wait_q <= 1'b0;
      b_req_q <= 1'b1;
    end else if (b_req_q && b_sees_ack) begin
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

  assign hold_b = rst_b || b_wait_q || b_req_q || b_sees_req;

endmodule
