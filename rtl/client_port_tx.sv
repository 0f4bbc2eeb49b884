// Transmit client port registers: one flop each way for the slot protocol.
module client_port_tx (
  input  logic        clk,
  input  logic        rst,

  // PARTITION
  output logic [65:0] lane_data,
  output logic        lane_valid,
  output logic        lane_frame,
  input  logic        lane_ready,
  input  logic        lane_last,

  // PINS
  input  logic [65:0] pin_data,
  input  logic        pin_valid,
  input  logic        pin_frame,
  output logic        pin_ready,
  output logic        pin_last
);

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_valid <= 1'b0;
      lane_frame <= 1'b0;
      pin_ready <= 1'b0;
      pin_last <= 1'b0;
    end else begin
      lane_valid <= pin_valid;
      lane_frame <= pin_frame;
      pin_ready <= lane_ready;
      pin_last <= lane_last;
    end
  end

  always_ff @(posedge clk) begin
    lane_data <= pin_data;
  end

endmodule
