// ============================================================================
// rls_datapath.sv
// RLS update registers and lanes of one antenna
// ============================================================================

module rls_datapath #(
  parameter int LANES = 2
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_enable,
  input  eq_pkg::rls_control_t      control,

  // Update inputs
  input  logic [4:0]                regressor,
  input  logic signed [15:0]        sample_i,
  input  logic signed [15:0]        sample_q,
  input  logic [15:0]               lambda,
  input  logic signed [23:0]        linv,
  input  logic [9:0][17:0]          taps,
  input  logic [63:0]               capture,

  // Tap corrections and matrix write data
  output logic                      tap_valid,
  output logic [3:0]                tap_index,
  output logic signed [17:0]        tap_delta,
  output logic [63:0]               write_data
);

  import eq_pkg::*;

  // ==========================================================================
  // Matrix entries for pi
  // ==========================================================================

  // Registers that load on an enable sit behind clock gates, one per group
  logic signed [23:0] entry_q [15];

  for (genvar word = 0; word < 8; word++) begin : g_entry
    logic entry_clk;

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (control.load_valid && control.load_word == 3'(word)),
      .test_enable (scan_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q[2 * word] <= capture[23:0];
      if (word < 7)
        entry_q[2 * word + 1] <= capture[47:24];
    end
  end

  function automatic int entry_index(input int i, input int j);
    int row;
    int column;
    row    = (i < j) ? i : j;
    column = (i < j) ? j : i;
    return 5 * row - (row * (row - 1)) / 2 + (column - row);
  endfunction

  // ==========================================================================
  // pi and gamma
  // ==========================================================================

  logic signed [23:0] row_term [5];
  logic signed [26:0] row_sum;
  logic signed [23:0] pi_q     [5];
  logic signed [23:0] pi_old_q [5];

  always_comb begin
    for (int j = 0; j < 5; j++) begin
      row_term[j] = '0;
      for (int i = 0; i < 5; i++)
        if (control.pi_index == 3'(i))
          row_term[j] = entry_q[entry_index(i, j)];
    end
    row_sum = '0;
    for (int j = 0; j < 5; j++)
      row_sum = regressor[j] ? row_sum - 27'(row_term[j]) : row_sum + 27'(row_term[j]);
  end

  for (genvar i = 0; i < 5; i++) begin : g_pi
    logic pi_clk;

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (control.pi_valid && control.pi_index == 3'(i)),
      .test_enable (scan_enable),
      .gated_clk   (pi_clk)
    );

    always_ff @(posedge pi_clk) begin
      pi_q[i]     <= saturate24(32'(row_sum));
      pi_old_q[i] <= pi_q[i];
    end
  end

  logic signed [23:0] gamma_term;
  logic               gamma_sign;
  logic signed [28:0] gamma_base;
  logic signed [28:0] gamma_q;

  always_comb begin
    gamma_term = pi_q[0];
    gamma_sign = regressor[0];
    for (int i = 1; i < 5; i++) begin
      if (control.gamma_index == 3'(i)) begin
        gamma_term = pi_q[i];
        gamma_sign = regressor[i];
      end
    end
  end

  assign gamma_base = (control.gamma_index == 3'd0) ? 29'({lambda, 4'b0000}) : gamma_q;

  logic gamma_clk;

  clock_gate u_gamma_gate (
    .clk         (clk),
    .enable      (control.gamma_valid),
    .test_enable (scan_enable),
    .gated_clk   (gamma_clk)
  );

  always_ff @(posedge gamma_clk) begin
    gamma_q <= gamma_sign ? gamma_base - 29'(gamma_term) : gamma_base + 29'(gamma_term);
  end

  // ==========================================================================
  // Prediction error with the taps before the update
  // ==========================================================================

  logic signed [20:0] error_sum;
  logic signed [20:0] eps_q     [2];
  logic signed [20:0] eps_old_q [2];

  always_comb begin
    error_sum = control.eps_component ? 21'(sample_q) <<< 2 : 21'(sample_i) <<< 2;
    for (int i = 0; i < 5; i++) begin
      if (regressor[i])
        error_sum = error_sum + 21'($signed(taps[2 * i + 32'(control.eps_component)]));
      else
        error_sum = error_sum - 21'($signed(taps[2 * i + 32'(control.eps_component)]));
    end
  end

  for (genvar component = 0; component < 2; component++) begin : g_eps
    logic eps_clk;

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (control.eps_valid && control.eps_component == 1'(component)),
      .test_enable (scan_enable),
      .gated_clk   (eps_clk)
    );

    always_ff @(posedge eps_clk) begin
      eps_q[component]     <= error_sum;
      eps_old_q[component] <= eps_q[component];
    end
  end

  // ==========================================================================
  // Reciprocal
  // ==========================================================================

  logic signed [23:0] mantissa;
  logic signed [23:0] seed;
  logic signed [23:0] reciprocal;
  logic signed [23:0] x_q;
  logic signed [23:0] f_q;
  logic signed [23:0] r_q;

  rls_reciprocal u_reciprocal (
    .clk         (clk),
    .scan_enable (scan_enable),
    .normalize   (control.normalize),
    .gamma_sum   (gamma_q),
    .estimate    (x_q),
    .mantissa    (mantissa),
    .seed        (seed),
    .reciprocal  (reciprocal)
  );

  // ==========================================================================
  // Lanes
  // ==========================================================================

  logic signed [23:0] k_q      [5];
  logic signed [23:0] result_q [LANES];
  logic signed [23:0] a_value  [LANES];
  logic signed [23:0] b_value  [LANES];
  logic signed [47:0] accumulator [LANES];
  logic signed [23:0] back_value  [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane

    lane_control_t lane_control;
    assign lane_control = control.lane[lane];

    // Operand select
    always_comb begin
      case (lane_control.a_select)
        4'd0:    a_value[lane] = mantissa;
        4'd1:    a_value[lane] = x_q;
        4'd2:    a_value[lane] = r_q;
        4'd3:    a_value[lane] = k_q[0];
        4'd4:    a_value[lane] = k_q[1];
        4'd5:    a_value[lane] = k_q[2];
        4'd6:    a_value[lane] = k_q[3];
        4'd7:    a_value[lane] = k_q[4];
        default: a_value[lane] = result_q[lane];
      endcase
    end

    always_comb begin
      case (lane_control.b_select)
        5'd0:    b_value[lane] = x_q;
        5'd1:    b_value[lane] = f_q;
        5'd2:    b_value[lane] = pi_q[0];
        5'd3:    b_value[lane] = pi_q[1];
        5'd4:    b_value[lane] = pi_q[2];
        5'd5:    b_value[lane] = pi_q[3];
        5'd6:    b_value[lane] = pi_q[4];
        5'd7:    b_value[lane] = pi_old_q[0];
        5'd8:    b_value[lane] = pi_old_q[1];
        5'd9:    b_value[lane] = pi_old_q[2];
        5'd10:   b_value[lane] = pi_old_q[3];
        5'd11:   b_value[lane] = pi_old_q[4];
        5'd12:   b_value[lane] = 24'(eps_q[0]);
        5'd13:   b_value[lane] = 24'(eps_q[1]);
        5'd14:   b_value[lane] = 24'(eps_old_q[0]);
        5'd15:   b_value[lane] = 24'(eps_old_q[1]);
        default: b_value[lane] = linv;
      endcase
    end

    rls_lane u_lane (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_enable (scan_enable),
      .issue       (lane_control.issue),
      .round22     (lane_control.round22),
      .a_value     (a_value[lane]),
      .b_value     (b_value[lane]),
      .accumulator (accumulator[lane])
    );

    // Write-back, rounding already in the accumulator
    logic signed [27:0] shifted20;
    logic signed [25:0] shifted22;
    logic signed [23:0] value20;
    logic signed [23:0] value22;
    logic signed [23:0] subtrahend;
    logic signed [23:0] capture_entry;

    assign shifted20     = accumulator[lane][47:20];
    assign shifted22     = accumulator[lane][47:22];
    assign value20       = saturate24(32'(shifted20));
    assign value22       = saturate24(32'(shifted22));
    assign capture_entry = lane_control.back_index[0] ? capture[47:24] : capture[23:0];

    always_comb begin
      case (lane_control.back_kind)
        BACK_F:   back_value[lane] = saturate24(32'sd8388608 - 32'(value22));
        BACK_X:   back_value[lane] = value22;
        BACK_TAP: back_value[lane] = 24'(saturate18(32'(shifted20)));
        BACK_T:   back_value[lane] = saturate24(32'(capture_entry) - 32'(value20));
        default:  back_value[lane] = value20;
      endcase
    end

    logic result_clk;

    clock_gate u_result_gate (
      .clk         (clk),
      .enable      (lane_control.back_kind == BACK_T),
      .test_enable (scan_enable),
      .gated_clk   (result_clk)
    );

    always_ff @(posedge result_clk) begin
      result_q[lane] <= back_value[lane];
    end

  end

  // ==========================================================================
  // Write-back destinations
  // ==========================================================================

  logic signed [23:0] stage_q;
  logic               f_write;
  logic               x_write;
  logic signed [23:0] f_value;
  logic signed [23:0] x_value;
  logic signed [23:0] stage_value;
  logic [4:0]         k_write;
  logic signed [23:0] k_value [5];

  always_comb begin
    f_write     = 1'b0;
    x_write     = 1'b0;
    f_value     = '0;
    x_value     = '0;
    tap_valid   = 1'b0;
    tap_index   = '0;
    tap_delta   = '0;
    k_write     = '0;
    stage_value = '0;
    for (int i = 0; i < 5; i++)
      k_value[i] = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (control.lane[lane].back_kind == BACK_F) begin
        f_write = 1'b1;
        f_value = f_value | back_value[lane];
      end
      if (control.lane[lane].back_kind == BACK_X) begin
        x_write = 1'b1;
        x_value = x_value | back_value[lane];
      end
      if (control.lane[lane].back_kind == BACK_TAP) begin
        tap_valid = 1'b1;
        tap_index = tap_index | control.lane[lane].back_index;
        tap_delta = tap_delta | back_value[lane][17:0];
      end
      for (int i = 0; i < 5; i++) begin
        if (control.lane[lane].back_kind == BACK_K && control.lane[lane].back_index[2:0] == 3'(i)) begin
          k_write[i] = 1'b1;
          k_value[i] = k_value[i] | back_value[lane];
        end
      end
      if (control.stage_lane == 2'(lane))
        stage_value = back_value[lane];
    end
  end

  logic f_clk;
  logic x_clk;
  logic r_clk;
  logic stage_clk;

  clock_gate u_f_gate (
    .clk         (clk),
    .enable      (f_write),
    .test_enable (scan_enable),
    .gated_clk   (f_clk)
  );

  clock_gate u_x_gate (
    .clk         (clk),
    .enable      (control.seed || x_write),
    .test_enable (scan_enable),
    .gated_clk   (x_clk)
  );

  clock_gate u_r_gate (
    .clk         (clk),
    .enable      (control.round_final),
    .test_enable (scan_enable),
    .gated_clk   (r_clk)
  );

  clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (control.stage_valid),
    .test_enable (scan_enable),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge f_clk) begin
    f_q <= f_value;
  end

  always_ff @(posedge x_clk) begin
    x_q <= control.seed ? seed : x_value;
  end

  always_ff @(posedge r_clk) begin
    r_q <= reciprocal;
  end

  always_ff @(posedge stage_clk) begin
    stage_q <= stage_value;
  end

  for (genvar i = 0; i < 5; i++) begin : g_gain
    logic k_clk;

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (k_write[i]),
      .test_enable (scan_enable),
      .gated_clk   (k_clk)
    );

    always_ff @(posedge k_clk) begin
      k_q[i] <= k_value[i];
    end
  end

  // ==========================================================================
  // Matrix word
  // ==========================================================================

  logic signed [23:0] low_entry;
  logic signed [23:0] high_entry;

  always_comb begin
    low_entry  = stage_q;
    high_entry = stage_q;
    for (int lane = 0; lane < LANES; lane++) begin
      if (control.write_low == 2'(lane))
        low_entry = back_value[lane];
      if (control.write_high == 2'(lane))
        high_entry = back_value[lane];
    end
    if (control.write_word == 3'd7)
      high_entry = '0;
  end

  assign write_data = {16'h0000, high_entry, low_entry};

endmodule
