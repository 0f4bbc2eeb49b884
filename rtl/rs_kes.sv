// Folded reformulated inversionless Berlekamp-Massey key-equation solver.
module rs_kes
  import pcs_pkg::*;
#(
  parameter int SOLVER_SLICES = pcs_pkg::SOLVER_SLICES
) (
  input  logic                              clk,
  input  logic                              rst,
  input  logic                              cfg_mode_128,
  input  logic                              start,
  input  logic [2*T_544-1:0][SYM_W-1:0]     syndrome,
  output logic                              done,          // results below are final from this cycle on
  output logic [T_544:0][SYM_W-1:0]         lambda,
  output logic [T_544-1:0][SYM_W-1:0]       omega,
  output logic [4:0]                        degree,        // register length of the locator
  output logic                              degree_over    // length above t
);

  localparam int CELLS = 3 * T_544 + 1;
  localparam int PHASES = (SOLVER_SLICES >= 23) ? 2 : 3;
  localparam int SLOTS = PHASES * SOLVER_SLICES;

  logic [CELLS-1:0][SYM_W-1:0] delta;
  logic [CELLS-1:0][SYM_W-1:0] theta;
  logic [CELLS-1:0][SYM_W-1:0] delta_start;
  logic [CELLS-1:0][SYM_W-1:0] delta_up;
  logic [SLOTS-1:0][SYM_W-1:0] slot_up;
  logic [SLOTS-1:0][SYM_W-1:0] slot_theta;
  logic [SOLVER_SLICES-1:0][SYM_W-1:0] slice_up;
  logic [SOLVER_SLICES-1:0][SYM_W-1:0] slice_theta;
  logic [SOLVER_SLICES-1:0][SYM_W-1:0] slice_result;

  logic [SYM_W-1:0] discrepancy;                 // broadcast to every slice
  logic [SYM_W-1:0] gamma;                       // broadcast to every slice
  logic             update;
  logic signed [6:0] order;              // k of the algorithm, 2t - 2L after the last iteration
  logic signed [6:0] order_next;
  logic [PHASES-1:0] phase;
  logic [4:0]       iteration;
  logic [4:0]       last_iteration;
  logic             busy;

  // START VALUES
  // Syndromes fill cells 0 to 2t-1 and cell 3t starts at one, for the code that the mode selects.
  always_comb begin
    delta_start = '0;
    for (int i = 0; i < 2 * T_528; i++)
      delta_start[i] = syndrome[i];
    if (cfg_mode_128) begin
      delta_start[3*T_528] = 10'h001;
    end else begin
      for (int i = 2 * T_528; i < 2 * T_544; i++)
        delta_start[i] = syndrome[i];
      delta_start[3*T_544] = 10'h001;
    end
  end

  // SLICE INPUTS
  for (genvar i = 0; i < CELLS; i++) begin : g_up
    if (i == CELLS - 1) begin : g_top
      assign delta_up[i] = '0;
    end else begin : g_inner
      assign delta_up[i] = delta[i+1];
    end
  end

  always_comb begin
    slot_up = '0;
    slot_theta = '0;
    slot_up[CELLS-1:0] = delta_up;
    slot_theta[CELLS-1:0] = theta;
  end

  always_comb begin
    slice_up = '0;
    slice_theta = '0;
    for (int c = 0; c < PHASES; c++) begin
      for (int s = 0; s < SOLVER_SLICES; s++) begin
        slice_up[s] = slice_up[s] | (phase[c] ? slot_up[c*SOLVER_SLICES+s] : '0);
        slice_theta[s] = slice_theta[s] | (phase[c] ? slot_theta[c*SOLVER_SLICES+s] : '0);
      end
    end
  end

  // SLICE UPDATE
  for (genvar s = 0; s < SOLVER_SLICES; s++) begin : g_slice
    assign slice_result[s] = gf_pkg::mul(gamma, slice_up[s]) ^ gf_pkg::mul(discrepancy, slice_theta[s]);
  end

  // PROCESSING CELLS
  // Cell i is updated by slice i mod SOLVER_SLICES in phase i / SOLVER_SLICES. Phases run upwards, so a cell
  // still reads the old value of the cell above it.
  for (genvar i = 0; i < CELLS; i++) begin : g_cell
    localparam int SLICE = i % SOLVER_SLICES;
    localparam int PHASE = i / SOLVER_SLICES;

    always_ff @(posedge clk) begin
      if (start) begin
        delta[i] <= delta_start[i];
        theta[i] <= delta_start[i];
      end else if (busy && phase[PHASE]) begin
        delta[i] <= slice_result[SLICE];
        if (update)
          theta[i] <= delta_up[i];
      end
    end
  end

  // BROADCAST REGISTERS
  // Cell 0 is written in phase 0, so it holds the next discrepancy by the last phase.
  assign order_next = update ? -order - 7'sd1 : order + 7'sd1;

  always_ff @(posedge clk) begin
    if (start) begin
      discrepancy <= syndrome[0];
      gamma <= 10'h001;
      order <= '0;
      update <= |syndrome[0];
    end else if (busy && phase[PHASES-1]) begin
      discrepancy <= delta[0];
      order <= order_next;
      update <= (|delta[0]) && !order_next[6];
      if (update)
        gamma <= discrepancy;
    end
  end

  // SCHEDULE
  assign last_iteration = cfg_mode_128 ? 5'(2 * T_528 - 1) : 5'(2 * T_544 - 1);

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      done <= 1'b0;
      phase <= PHASES'(1);
      iteration <= '0;
    end else begin
      done <= 1'b0;
      if (start) begin
        busy <= 1'b1;
        phase <= PHASES'(1);
        iteration <= '0;
      end else if (busy) begin
        phase <= {phase[PHASES-2:0], phase[PHASES-1]};
        if (phase[PHASES-1]) begin
          iteration <= iteration + 5'd1;
          if (iteration == last_iteration) begin
            busy <= 1'b0;
            done <= 1'b1;
          end
        end
      end
    end
  end

  // RESULTS
  // Lambda sits in cells t to 2t and the evaluator in cells 0 to t-1.
  always_comb begin
    lambda = '0;
    omega = '0;
    if (cfg_mode_128) begin
      for (int j = 0; j <= T_528; j++)
        lambda[j] = delta[T_528+j];
      for (int j = 0; j < T_528; j++)
        omega[j] = delta[j];
    end else begin
      for (int j = 0; j <= T_544; j++)
        lambda[j] = delta[T_544+j];
      for (int j = 0; j < T_544; j++)
        omega[j] = delta[j];
    end
  end

  assign degree_over = order[6];
  assign degree = (cfg_mode_128 ? 5'(T_528) : 5'(T_544)) - 5'(order >>> 1);

endmodule
