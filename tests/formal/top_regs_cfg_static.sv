// Proof of the static-configuration exceptions at the top (constraints of the top, crossings:
// STATIC CONFIGURATION) and of the input condition that the partition's own exceptions on its cfg
// pins rest on. For each group, with every input free:
// - a change of cfg_mode_128 or cfg_marker_period comes only in a cycle after one in which the
//   group reset (grp_rst) or the core reset was 1, and with grp_rst 1 in the cycle of the change;
// - grp_rst then stays 1 for at least HOLD_CYCLES cycles, counting the cycle of the change.
// The partition registers grp_rst once and holds its units in reset while the registered copy is 1,
// so its cfg readers are in reset from the cycle of a change for HOLD_CYCLES cycles: no edge in
// that window samples the pins outside a reset, which the two-cycle paths and the missing hold
// relation on the pins need.
module top_regs_cfg_static
  import pcs_pkg::*;
#(
  parameter int HOLD_CYCLES = 60
) (
  input logic        clk,
  input logic        rst,
  input logic        reg_req,
  input logic        reg_wr,
  input logic [7:0]  reg_addr,
  input logic [31:0] reg_wdata,
  input logic [1:0]  grp_aligned,
  input logic [1:0]  grp_align_fail,
  input logic [7:0]  lane_grp_rst_req
);
  logic            reg_ack;
  logic            reg_err;
  logic [31:0]     reg_rdata;
  logic [1:0]      grp_rst;
  logic [1:0]      cfg_mode_128;
  logic [1:0][7:0] cfg_marker_period;

  top_regs u_regs (
    .clk               (clk),
    .rst               (rst),
    .reg_req           (reg_req),
    .reg_wr            (reg_wr),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_err           (reg_err),
    .reg_rdata         (reg_rdata),
    .grp_aligned       (grp_aligned),
    .grp_align_fail    (grp_align_fail),
    .lane_grp_rst_req  (lane_grp_rst_req),
    .grp_rst           (grp_rst),
    .cfg_mode_128      (cfg_mode_128),
    .cfg_marker_period (cfg_marker_period)
  );

  // The first cycle is a core reset; nothing is asked of the state before it.
  logic            started = 1'b0;
  logic            rst_q;
  logic [1:0]      grp_rst_q;
  logic [1:0]      mode_q;
  logic [1:0][7:0] period_q;
  logic [1:0][6:0] age_q = {2{7'(HOLD_CYCLES)}};
  logic [1:0][6:0] age;
  logic [1:0]      changed;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    rst_q <= rst;
    grp_rst_q <= grp_rst;
    mode_q <= cfg_mode_128;
    period_q <= cfg_marker_period;
    for (int g = 0; g < 2; g++) begin
      age_q[g] <= age[g] < 7'(HOLD_CYCLES) ? age[g] + 7'd1 : age[g];
    end
  end

  always_comb begin
    for (int g = 0; g < 2; g++) begin
      changed[g] = started && (cfg_mode_128[g] != mode_q[g] || cfg_marker_period[g] != period_q[g]);
      age[g] = changed[g] ? 7'd0 : age_q[g];
    end
  end

  always_comb begin
    if (!started) assume (rst);
  end

  always_comb begin
    for (int g = 0; g < 2; g++) begin
      if (changed[g]) assert (rst_q || grp_rst_q[g]);
      if (started && age[g] < 7'(HOLD_CYCLES)) assert (grp_rst[g]);
    end
  end
endmodule
