// Receive client port registers: a skid buffer between the partition and the pins.
module client_port_rx (
  input  logic        clk,
  input  logic        rst,

  // PARTITION
  input  logic [65:0] lane_data,
  input  logic        lane_valid,
  input  logic        lane_last,
  output logic        lane_ready,

  // PINS
  output logic [65:0] pin_data,
  output logic        pin_valid,
  output logic        pin_last,
  input  logic        pin_ready
);

  logic        take;
  logic        out_free;
  logic        skid_valid_q;
  logic        skid_valid_next;
  logic [65:0] skid_data_q;
  logic        skid_last_q;

  assign take = lane_valid && lane_ready;
  assign out_free = !pin_valid || pin_ready;

  // The partition sees ready from a flop, so a block can still arrive in the cycle after
  // the pins stall. The skid register holds it, and ready falls while it is full.
  always_comb begin
    skid_valid_next = skid_valid_q;
    if (out_free) begin
      skid_valid_next = skid_valid_q && take;
    end else if (take) begin
      skid_valid_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pin_valid <= 1'b0;
      skid_valid_q <= 1'b0;
      lane_ready <= 1'b0;
    end else begin
      if (out_free) begin
        pin_valid <= skid_valid_q || take;
      end
      skid_valid_q <= skid_valid_next;
      lane_ready <= !skid_valid_next;
    end
  end

  // DATA
  always_ff @(posedge clk) begin
    if (out_free) begin
      if (skid_valid_q) begin
        pin_data <= skid_data_q;
        pin_last <= skid_last_q;
      end else begin
        pin_data <= lane_data;
        pin_last <= lane_last;
      end
    end
    if (take && (skid_valid_q || !out_free)) begin
      skid_data_q <= lane_data;
      skid_last_q <= lane_last;
    end
  end

endmodule
