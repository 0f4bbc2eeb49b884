// Reset synchronizer: asynchronous assertion, release on the second clock edge.
module reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic test_mode,
  output logic rst
);

  logic [1:0] stage_q;   // 1 = released

  // These are the only flops of the design with an asynchronous clear.
  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      stage_q <= 2'b00;
    end else begin
      stage_q <= {stage_q[0], 1'b1};
    end
  end

  assign rst = !stage_q[1] && !test_mode;

endmodule
