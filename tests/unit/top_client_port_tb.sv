`timescale 1ns/1ps
// Client port register testbench: receive skid buffer and transmit slot registers.
module top_client_port_tb;

  localparam realtime CORE_HALF = 0.4444;

  int seed = 1;
  int source_percent = 70;
  int sink_percent = 60;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("source=%d", source_percent));
    void'($value$plusargs("sink=%d", sink_percent));
    void'($urandom(seed));
  end

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #(CORE_HALF) clk = !clk;

  // RECEIVE
  logic [65:0] lane_data;
  logic        lane_valid;
  logic        lane_last;
  logic        lane_ready;
  logic [65:0] pin_data;
  logic        pin_valid;
  logic        pin_last;
  logic        pin_ready;

  client_port_rx dut_rx (
    .clk        (clk),
    .rst        (rst),
    .lane_data  (lane_data),
    .lane_valid (lane_valid),
    .lane_last  (lane_last),
    .lane_ready (lane_ready),
    .pin_data   (pin_data),
    .pin_valid  (pin_valid),
    .pin_last   (pin_last),
    .pin_ready  (pin_ready)
  );

  // TRANSMIT
  logic [65:0] tx_lane_data;
  logic        tx_lane_valid;
  logic        tx_lane_frame;
  logic        tx_lane_ready;
  logic        tx_lane_last;
  logic [65:0] tx_pin_data;
  logic        tx_pin_valid;
  logic        tx_pin_frame;
  logic        tx_pin_ready;
  logic        tx_pin_last;

  client_port_tx dut_tx (
    .clk        (clk),
    .rst        (rst),
    .lane_data  (tx_lane_data),
    .lane_valid (tx_lane_valid),
    .lane_frame (tx_lane_frame),
    .lane_ready (tx_lane_ready),
    .lane_last  (tx_lane_last),
    .pin_data   (tx_pin_data),
    .pin_valid  (tx_pin_valid),
    .pin_frame  (tx_pin_frame),
    .pin_ready  (tx_pin_ready),
    .pin_last   (tx_pin_last)
  );

  int errors = 0;
  int sent = 0;
  int received = 0;
  int slots = 0;
  int slot_cycle [$];
  int cycle = 0;
  bit reset_seen = 1;

  // Both sides change their outputs a little after the edge and judge a transfer from the
  // values held before it.
  initial begin
    lane_valid = 1'b0;
    lane_data = '0;
    lane_last = 1'b0;
    pin_ready = 1'b0;
    tx_lane_ready = 1'b0;
    tx_lane_last = 1'b0;
    tx_pin_data = '0;
    tx_pin_valid = 1'b0;
    tx_pin_frame = 1'b0;
    repeat (4) @(posedge clk);
    #0.1;
    rst = 1'b0;
    repeat (20000) begin
      automatic bit rx_taken = lane_valid && lane_ready;
      automatic bit pin_taken = pin_valid && pin_ready;
      automatic bit slot = tx_pin_ready;
      if (reset_seen && (pin_valid || lane_ready || tx_pin_ready)) begin
        $error("port active in reset");
        errors++;
      end
      if (pin_taken) begin
        if (pin_data != 66'(received) || pin_last != (received % 7 == 6)) begin
          $error("block %0d arrived as %0d", received, pin_data);
          errors++;
        end
        received++;
      end
      if (slot) begin
        tx_pin_data = 66'(slots);
        tx_pin_valid = 1'b1;
        tx_pin_frame = slots[0];
        slot_cycle.push_back(cycle);
        slots++;
      end else begin
        tx_pin_valid = 1'b0;
      end
      if (tx_lane_valid) begin
        automatic int driven = slot_cycle.pop_front();
        if (cycle - driven != 1) begin
          $error("slot seen %0d cycles after the pins, expected 1", cycle - driven);
          errors++;
        end
      end
      @(posedge clk);
      reset_seen = rst;
      #0.1;
      cycle++;
      if (rx_taken) sent++;
      if (cycle == 10000) begin
        rst = 1'b1;
      end
      if (cycle == 10001) begin
        // the reset drops what the port holds, and the source starts its count again
        sent = 0;
        received = 0;
        slot_cycle.delete();
      end
      if (cycle == 10003) rst = 1'b0;

      if (!lane_valid || rx_taken || cycle == 10001) begin
        lane_valid = $urandom_range(99) < source_percent && cycle != 10000;
        lane_data = 66'(sent);
        lane_last = sent % 7 == 6;
      end
      pin_ready = $urandom_range(99) < sink_percent && cycle != 10000;
      tx_lane_ready = $urandom_range(99) < 50;
      tx_lane_last = tx_lane_ready && $urandom_range(9) == 0;
    end
    $display("%0d blocks through the receive port, %0d transmit slots", received, slots);
    if (received < 10000 * (source_percent < sink_percent ? source_percent : sink_percent) * 3 / 400) begin
      $error("too few blocks");
      errors++;
    end
    if (errors == 0) $display("TEST PASS");
    else $display("TEST FAIL");
    $finish;
  end

endmodule
