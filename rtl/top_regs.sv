// Top registers and the group reset generators.
module top_regs
  import pcs_pkg::*;
(
  input  logic            clk,
  input  logic            rst,

  // REGISTER BUS
  input  logic            reg_req,
  input  logic            reg_wr,
  input  logic [7:0]      reg_addr,
  input  logic [31:0]     reg_wdata,
  output logic            reg_ack,
  output logic            reg_err,
  output logic [31:0]     reg_rdata,

  // GROUP STATUS
  input  logic [1:0]      grp_aligned,
  input  logic [1:0]      grp_align_fail,     // rejected marker set, one pulse each
  input  logic [7:0]      lane_grp_rst_req,

  // GROUP CONFIGURATION
  output logic [1:0]      grp_rst,
  output logic [1:0]      cfg_mode_128,
  output logic [1:0][7:0] cfg_marker_period
);

  localparam logic [31:0] ID_VALUE = 32'h4B50_0100;
  localparam logic [7:0] DEFAULT_PERIOD = 8'd5;
  localparam logic [5:0] ADDR_ID = 6'h00;
  localparam logic [5:0] ADDR_SCRATCH = 6'h01;
  localparam logic [5:0] ADDR_GROUP0_CTRL = 6'h04;
  localparam logic [5:0] ADDR_GROUP1_CTRL = 6'h05;
  localparam logic [5:0] ADDR_GROUP_STATUS = 6'h06;
  localparam logic [5:0] ADDR_ALIGN_FAIL = 6'h07;
  localparam int RESET_COUNT_W = $clog2(GROUP_RESET_CYCLES);

  logic [5:0]              word_addr;
  logic                    read_access;
  logic                    write_access;
  logic                    ctrl_value_bad;

  logic [31:0]             scratch_q;
  logic [1:0]              mode_q;
  logic [1:0][7:0]         period_q;
  logic [1:0]              ctrl_write;
  logic [1:0]              reset_start;
  logic [1:0][RESET_COUNT_W-1:0] reset_count_q;
  logic [1:0][15:0]        align_fail_q;

  logic [31:0]             read_data;
  logic                    access_error;

  assign word_addr = reg_addr[7:2];
  assign read_access = reg_req && !reg_wr;
  assign write_access = reg_req && reg_wr;

  // A period of 0, or under 5 at 128GFC, is refused and changes nothing.
  assign ctrl_value_bad = reg_wdata[15:8] == 8'd0 || (reg_wdata[0] && reg_wdata[15:8] < 8'd5);

  assign ctrl_write[0] = write_access && word_addr == ADDR_GROUP0_CTRL && !ctrl_value_bad;
  assign ctrl_write[1] = write_access && word_addr == ADDR_GROUP1_CTRL && !ctrl_value_bad;

  // WRITABLE REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      scratch_q <= '0;
      mode_q <= '0;
      period_q <= {DEFAULT_PERIOD, DEFAULT_PERIOD};
    end else begin
      if (write_access && word_addr == ADDR_SCRATCH) begin
        scratch_q <= reg_wdata;
      end
      for (int group = 0; group < 2; group++) begin
        if (ctrl_write[group]) begin
          mode_q[group] <= reg_wdata[0];
          period_q[group] <= reg_wdata[15:8];
        end
      end
    end
  end

  // GROUP RESET
  // The configuration outputs follow the control registers only while the group reset is high,
  // so every unit of the group sees them change inside its reset.
  assign reset_start[0] = ctrl_write[0] || (|lane_grp_rst_req[3:0]);
  assign reset_start[1] = ctrl_write[1] || (|lane_grp_rst_req[7:4]);

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_count_q <= {2{RESET_COUNT_W'(GROUP_RESET_CYCLES - 1)}};
      grp_rst <= 2'b11;
      cfg_mode_128 <= '0;
      cfg_marker_period <= {DEFAULT_PERIOD, DEFAULT_PERIOD};
    end else begin
      for (int group = 0; group < 2; group++) begin
        if (reset_start[group]) begin
          reset_count_q[group] <= RESET_COUNT_W'(GROUP_RESET_CYCLES - 1);
          grp_rst[group] <= 1'b1;
        end else if (reset_count_q[group] != '0) begin
          reset_count_q[group] <= reset_count_q[group] - 1'b1;
        end else begin
          grp_rst[group] <= 1'b0;
        end
        if (grp_rst[group]) begin
          cfg_mode_128[group] <= mode_q[group];
          cfg_marker_period[group] <= period_q[group];
        end
      end
    end
  end

  // ALIGNMENT FAILURES
  always_ff @(posedge clk) begin
    if (rst) begin
      align_fail_q <= '0;
    end else begin
      for (int group = 0; group < 2; group++) begin
        if (read_access && word_addr == ADDR_ALIGN_FAIL) begin
          align_fail_q[group] <= {15'd0, grp_align_fail[group]};
        end else if (grp_align_fail[group] && !(&align_fail_q[group])) begin
          align_fail_q[group] <= align_fail_q[group] + 16'd1;
        end
      end
    end
  end

  // READ DATA AND ERRORS
  always_comb begin
    read_data = '0;
    access_error = 1'b0;
    case (word_addr)
      ADDR_ID: begin
        read_data = ID_VALUE;
        access_error = reg_wr;
      end
      ADDR_SCRATCH: begin
        read_data = scratch_q;
      end
      ADDR_GROUP0_CTRL: begin
        read_data = {16'd0, period_q[0], 7'd0, mode_q[0]};
        access_error = reg_wr && ctrl_value_bad;
      end
      ADDR_GROUP1_CTRL: begin
        read_data = {16'd0, period_q[1], 7'd0, mode_q[1]};
        access_error = reg_wr && ctrl_value_bad;
      end
      ADDR_GROUP_STATUS: begin
        read_data = {26'd0, grp_rst, 2'b00, grp_aligned};
        access_error = reg_wr;
      end
      ADDR_ALIGN_FAIL: begin
        read_data = {align_fail_q[1], align_fail_q[0]};
        access_error = reg_wr;
      end
      default: begin
        access_error = 1'b1;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      reg_ack <= 1'b0;
      reg_err <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ack <= reg_req;
      reg_err <= reg_req && access_error;
      reg_rdata <= read_access ? read_data : '0;
    end
  end

endmodule
