// ============================================================================
// acs.sv
// 16-state add-compare-select and tentative decision
// ============================================================================

module acs (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                frame_start,
  input  logic                frame_half,
  input  logic [5:0]          frame_step,
  input  logic [5:0]          frame_known,
  input  logic                metric_valid,
  input  logic [31:0][16:0]   branch,

  // Survivors and end state to traceback
  output logic                survivor_valid,
  output logic                survivor_half,
  output logic [5:0]          survivor_step,
  output logic [15:0]         survivor_bits,
  output logic                end_valid,
  output logic                end_half,
  output logic [3:0]          end_state,

  // Tentative decision dt(s - 2) to the RLS engine
  output logic                decision_valid,
  output logic                decision
);

  import eq_pkg::*;

  // ==========================================================================
  // Frame
  // ==========================================================================

  logic       half_q;
  logic [5:0] step_q;
  logic [1:0] known_q;

  always_ff @(posedge clk) begin
    if (frame_start) begin
      half_q  <= frame_half;
      step_q  <= frame_step;
      known_q <= frame_known[1:0];
    end
  end

  // ==========================================================================
  // Recursion
  // ==========================================================================

  // The two contexts alternate frame by frame, so the idle context's
  // metrics swap in at every frame start. Step 0 starts from the training
  // state instead.
  logic [19:0] path_metric_q  [16];
  logic [19:0] other_metric_q [16];
  logic [19:0] candidate0     [16];
  logic [19:0] candidate1     [16];
  logic [15:0] select;
  logic [15:0] survivor_q;

  always_comb begin
    for (int state = 0; state < 16; state++) begin
      candidate0[state] = path_metric_q[state / 2] + 20'(branch[state]);
      candidate1[state] = path_metric_q[state / 2 + 8] + 20'(branch[state + 16]);
      select[state]     = metric_less(candidate1[state], candidate0[state]);
    end
  end

  always_ff @(posedge clk) begin
    if (frame_start) begin
      for (int state = 0; state < 16; state++) begin
        if (frame_step == 6'd0)
          path_metric_q[state] <= (4'(state) == frame_known[3:0]) ? 20'd0 : 20'd131072;
        else
          path_metric_q[state] <= other_metric_q[state];
        other_metric_q[state] <= path_metric_q[state];
      end
    end else if (metric_valid) begin
      for (int state = 0; state < 16; state++)
        path_metric_q[state] <= select[state] ? candidate1[state] : candidate0[state];
    end
  end

  always_ff @(posedge clk) begin
    if (metric_valid)
      survivor_q <= select;
  end

  // ==========================================================================
  // Best state, four levels
  // ==========================================================================

  // The path metrics hold still from the cycle after the ACS to the next
  // frame, so each level registers only its winner selects and reads the
  // metrics through the selects of the levels below.
  logic [7:0]  level1_q;
  logic [3:0]  level2_q;
  logic [1:0]  level3_q;
  logic [3:0]  best_q;
  logic [19:0] level1_metric [8];
  logic [3:0]  level1_state  [8];
  logic [19:0] level2_metric [4];
  logic [3:0]  level2_state  [4];
  logic [19:0] level3_metric [2];
  logic [3:0]  level3_state  [2];

  always_comb begin
    for (int pair = 0; pair < 8; pair++) begin
      level1_metric[pair] = level1_q[pair] ? path_metric_q[2 * pair + 1] : path_metric_q[2 * pair];
      level1_state[pair]  = 4'(2 * pair) | 4'(level1_q[pair]);
    end
    for (int pair = 0; pair < 4; pair++) begin
      level2_metric[pair] = level2_q[pair] ? level1_metric[2 * pair + 1] : level1_metric[2 * pair];
      level2_state[pair]  = level2_q[pair] ? level1_state[2 * pair + 1] : level1_state[2 * pair];
    end
    for (int pair = 0; pair < 2; pair++) begin
      level3_metric[pair] = level3_q[pair] ? level2_metric[2 * pair + 1] : level2_metric[2 * pair];
      level3_state[pair]  = level3_q[pair] ? level2_state[2 * pair + 1] : level2_state[2 * pair];
    end
  end

  always_ff @(posedge clk) begin
    for (int pair = 0; pair < 8; pair++)
      level1_q[pair] <= metric_less(path_metric_q[2 * pair + 1], path_metric_q[2 * pair]);
    for (int pair = 0; pair < 4; pair++)
      level2_q[pair] <= metric_less(level1_metric[2 * pair + 1], level1_metric[2 * pair]);
    for (int pair = 0; pair < 2; pair++)
      level3_q[pair] <= metric_less(level2_metric[2 * pair + 1], level2_metric[2 * pair]);
    best_q <= metric_less(level3_metric[1], level3_metric[0]) ? level3_state[1] : level3_state[0];
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================

  // Pulses after the ACS: survivors in frame cycle 10, the end state in
  // cycle 11 and the decision in cycle 14
  logic [4:0] pulse_q;
  logic [3:0] end_state_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      pulse_q <= '0;
    else
      pulse_q <= {pulse_q[3:0], metric_valid};
  end

  always_ff @(posedge clk) begin
    end_state_q <= metric_less(path_metric_q[8], path_metric_q[0]) ? 4'd8 : 4'd0;
  end

  assign survivor_valid = pulse_q[0];
  assign survivor_half  = half_q;
  assign survivor_step  = step_q;
  assign survivor_bits  = survivor_q;
  assign end_valid      = pulse_q[1] && step_q == 6'(LAST_STEP);
  assign end_half       = half_q;
  assign end_state      = end_state_q;
  assign decision_valid = pulse_q[4];

  always_comb begin
    if (step_q == 6'd0)
      decision = known_q[1];
    else if (step_q == 6'd1)
      decision = known_q[0];
    else
      decision = best_q[2];
  end

endmodule
