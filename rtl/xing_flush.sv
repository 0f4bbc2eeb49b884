// Flush handshake between two clock domains of a crossing.
module xing_flush (
  input  logic clk_a,
  input  logic rst_a,
  output logic hold_a,      // side a makes no transfer and clears what it receives
  output logic clear_a,     // side a clears what it launches (toggles, pointers)
  input  logic clk_b,
  input  logic rst_b,
  output logic hold_b,
  output logic clear_b
);

  logic a_req_q;            // flush request to side b
  logic a_owed_q;           // reset seen, request waits for the old acknowledgement to fall
  logic a_ack_q;            // side a has flushed for the request of side b
  logic a_sees_req;
  logic a_sees_ack;
  logic a_raise;

  logic b_req_q;
  logic b_owed_q;
  logic b_ack_q;
  logic b_sees_req;
  logic b_sees_ack;
  logic b_raise;

  // SIDE A
  // The request and acknowledgement synchronizers have no reset. A reset synchronizer would show a
  // far request that is still high as low for two cycles after the release, and the side could
  // launch a toggle inside that window.
  sync_bit #(.STAGES(2)) u_a_ack_sync (
    .clk (clk_a),
    .rst (1'b0),
    .d   (b_ack_q),
    .q   (a_sees_ack)
  );

  sync_bit #(.STAGES(2)) u_a_req_sync (
    .clk (clk_a),
    .rst (1'b0),
    .d   (b_req_q),
    .q   (a_sees_req)
  );

  // A new request waits until the acknowledgement of the previous one is seen low, because a
  // stale acknowledgement would end the new flush before side b has seen it. The request falls
  // only after the reset has ended and the acknowledgement is seen.
  // The branches are ordered so that an unknown acknowledgement at power-on raises the request,
  // which lets the loop through both unreset synchronizers settle in four-state simulation.
  // The owed flag is cleared while the request is high. Both flops can power up set, and the flag
  // would otherwise raise a second flush once the first request falls after the release.
  assign a_raise = (rst_a || a_owed_q) && !a_req_q && !a_sees_ack;

  always_ff @(posedge clk_a) begin
    if (!(rst_a || a_owed_q) || a_req_q) begin
      if (a_req_q) begin
        a_owed_q <= 1'b0;
        if (!rst_a && a_sees_ack) begin
          a_req_q <= 1'b0;
        end
      end
    end else if (a_sees_ack) begin
      a_owed_q <= 1'b1;
    end else begin
      a_owed_q <= 1'b0;
      a_req_q <= 1'b1;
    end
  end

  // Acknowledged in reset too, so a far flush never waits for this side's reset to end.
  always_ff @(posedge clk_a) begin
    a_ack_q <= a_sees_req;
  end

  assign hold_a = rst_a || a_owed_q || a_req_q || a_sees_req;
  assign clear_a = a_raise || a_req_q || a_sees_req;

  // SIDE B
  sync_bit #(.STAGES(2)) u_b_ack_sync (
    .clk (clk_b),
    .rst (1'b0),
    .d   (a_ack_q),
    .q   (b_sees_ack)
  );

  sync_bit #(.STAGES(2)) u_b_req_sync (
    .clk (clk_b),
    .rst (1'b0),
    .d   (a_req_q),
    .q   (b_sees_req)
  );

  assign b_raise = (rst_b || b_owed_q) && !b_req_q && !b_sees_ack;

  always_ff @(posedge clk_b) begin
    if (!(rst_b || b_owed_q) || b_req_q) begin
      if (b_req_q) begin
        b_owed_q <= 1'b0;
        if (!rst_b && b_sees_ack) begin
          b_req_q <= 1'b0;
        end
      end
    end else if (b_sees_ack) begin
      b_owed_q <= 1'b1;
    end else begin
      b_owed_q <= 1'b0;
      b_req_q <= 1'b1;
    end
  end

  always_ff @(posedge clk_b) begin
    b_ack_q <= b_sees_req;
  end

  assign hold_b = rst_b || b_owed_q || b_req_q || b_sees_req;
  assign clear_b = b_raise || b_req_q || b_sees_req;

endmodule
