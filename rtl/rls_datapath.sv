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
  input  rls_schedule_pkg::rls_step_t control,
  input  rls_schedule_pkg::rls_step_t control_next,

  // Update inputs
  input  logic [4:0]                regressor,
  input  logic signed [15:0]        sample_i,
  input  logic signed [15:0]        sample_q,
  input  logic [15:0]               lambda,
  input  logic signed [23:0]        linv,
  input  logic [9:0][17:0]          taps,
  input  logic [63:0]               capture,

  // Shared reciprocal
  output logic signed [28:0]        gamma,
  output logic signed [23:0]        estimate,
  output logic                      normalize,
  output logic                      seed_read,
  output logic                      round_read,
  input  logic signed [23:0]        mantissa,
  input  logic signed [23:0]        seed,
  input  logic signed [23:0]        reciprocal,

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

  // Registers that load on an enable sit behind clock gates, one per group.
  // Each group keeps its register in its own block, since a register array
  // written from several clocks does not map to flip-flops in every tool.
  logic signed [23:0] entry [15];

  for (genvar word = 0; word < 8; word++) begin : g_entry
    localparam int WIDTH = (word < 7) ? 48 : 24;

    logic             entry_clk;
    logic [WIDTH-1:0] entry_q;

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (control.load_valid && control.load_word == 3'(word)),
      .test_enable (scan_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= capture[WIDTH-1:0];
    end

    assign entry[2 * word] = entry_q[23:0];

    if (word < 7) begin : g_high
      assign entry[2 * word + 1] = entry_q[47:24];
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
  // Selects of pi, gamma and eps
  // ==========================================================================

  // The terms of the next pi row and the selects of gamma and eps are
  // taken from the next cycle's control word and registered, so that no
  // decode or wide select sits in front of the sums. The schedule loads the
  // matrix entries two cycles ahead of their pi row for this.
  logic [4:0][23:0] row_term_q;
  logic [4:0]       gamma_row_q;
  logic             gamma_first_q;
  logic [9:0]       eps_tap_q;
  logic [4:0]       eps_row_q;
  logic [3:0]       eps_base_q;

  always_ff @(posedge clk) begin
    for (int j = 0; j < 5; j++) begin
      row_term_q[j] <= '0;
      for (int i = 0; i < 5; i++)
        if (control_next.pi_index == 3'(i))
          row_term_q[j] <= entry[entry_index(i, j)];
    end
    for (int i = 0; i < 5; i++) begin
      gamma_row_q[i] <= control_next.gamma_index == 3'(i);
      eps_row_q[i]   <= control_next.eps_index == 3'(i);
      for (int component = 0; component < 2; component++)
        eps_tap_q[2 * i + component] <= control_next.eps_index == 3'(i) &&
                                        control_next.eps_component == 1'(component);
    end
    gamma_first_q <= control_next.gamma_index == 3'd0;
    for (int component = 0; component < 2; component++) begin
      eps_base_q[component]     <= control_next.eps_index == 3'd0 && control_next.eps_component == 1'(component);
      eps_base_q[2 + component] <= control_next.eps_index != 3'd0 && control_next.eps_component == 1'(component);
    end
  end

  // ==========================================================================
  // pi and gamma
  // ==========================================================================

  logic signed [26:0] row_sum;
  logic signed [23:0] pi     [5];
  logic signed [23:0] pi_old [3:4];

  // A negative term enters inverted, and its missing one is added back with
  // the count of negative terms.
  always_comb begin
    row_sum = 27'(regressor[0]) + 27'(regressor[1]) + 27'(regressor[2]) + 27'(regressor[3]) + 27'(regressor[4]);
    for (int j = 0; j < 5; j++)
      row_sum = row_sum + 27'($signed(row_term_q[j] ^ {24{regressor[j]}}));
  end

  for (genvar i = 0; i < 5; i++) begin : g_pi
    logic               pi_clk;
    logic signed [23:0] pi_q;

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (control.pi_valid && control.pi_index == 3'(i)),
      .test_enable (scan_enable),
      .gated_clk   (pi_clk)
    );

    always_ff @(posedge pi_clk) begin
      pi_q <= saturate24(32'(row_sum));
    end

    assign pi[i] = pi_q;

    // Rows 3 and 4 come last, so only their matrix products run on past
    // the next update's pi
    if (i >= 3) begin : g_old
      logic signed [23:0] pi_old_q;

      always_ff @(posedge pi_clk) begin
        pi_old_q <= pi_q;
      end

      assign pi_old[i] = pi_old_q;
    end
  end

  logic signed [23:0] gamma_term;
  logic               gamma_sign;
  logic signed [28:0] gamma_base;
  logic signed [28:0] gamma_q;

  always_comb begin
    gamma_term = '0;
    gamma_sign = 1'b0;
    for (int i = 0; i < 5; i++) begin
      gamma_term = gamma_term | (pi[i] & {24{gamma_row_q[i]}});
      gamma_sign = gamma_sign | (regressor[i] & gamma_row_q[i]);
    end
  end

  assign gamma_base = gamma_first_q ? 29'({lambda, 4'b0000}) : gamma_q;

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

  // One tap a cycle into the error of one component, starting from the sample
  logic signed [20:0] eps [2];
  logic signed [20:0] error_base;
  logic signed [17:0] error_tap;
  logic               error_sign;
  logic signed [20:0] error_sum;

  always_comb begin
    error_base = ((21'(sample_i) <<< 2) & {21{eps_base_q[0]}}) | ((21'(sample_q) <<< 2) & {21{eps_base_q[1]}}) |
                 (eps[0] & {21{eps_base_q[2]}}) | (eps[1] & {21{eps_base_q[3]}});
    error_tap  = '0;
    error_sign = 1'b0;
    for (int tap = 0; tap < 10; tap++)
      error_tap = error_tap | (taps[tap] & {18{eps_tap_q[tap]}});
    for (int i = 0; i < 5; i++)
      error_sign = error_sign | (regressor[i] & eps_row_q[i]);
    error_sum = error_sign ? error_base + 21'(error_tap) : error_base - 21'(error_tap);
  end

  for (genvar component = 0; component < 2; component++) begin : g_eps
    logic               eps_clk;
    logic signed [20:0] eps_q;

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (control.eps_valid && control.eps_component == 1'(component)),
      .test_enable (scan_enable),
      .gated_clk   (eps_clk)
    );

    always_ff @(posedge eps_clk) begin
      eps_q <= error_sum;
    end

    assign eps[component] = eps_q;
  end

  // ==========================================================================
  // Reciprocal
  // ==========================================================================

  logic signed [23:0] x_q;
  logic signed [23:0] f_q;
  logic signed [23:0] r_q;

  assign gamma      = gamma_q;
  assign estimate   = x_q;
  assign normalize  = control.normalize;
  assign seed_read  = control.seed;
  assign round_read = control.round_final;

  // ==========================================================================
  // Operand bus
  // ==========================================================================

  logic signed [23:0] k      [5];
  logic signed [23:0] result [LANES];
  logic signed [23:0] a_value;
  logic signed [23:0] b_value;
  logic signed [35:0] accumulator [LANES];

  always_comb begin
    case (control.a_select)
      4'd0:    a_value = mantissa;
      4'd1:    a_value = x_q;
      4'd2:    a_value = r_q;
      4'd3:    a_value = k[0];
      4'd4:    a_value = k[1];
      4'd5:    a_value = k[2];
      4'd6:    a_value = k[3];
      4'd7:    a_value = k[4];
      4'd8:    a_value = result[0];
      default: a_value = result[LANES - 1];
    endcase
    if (LANES > 2 && control.a_select == 4'd9)
      a_value = result[1];
  end

  always_comb begin
    case (control.b_select)
      4'd0:    b_value = x_q;
      4'd1:    b_value = f_q;
      4'd2:    b_value = pi[0];
      4'd3:    b_value = pi[1];
      4'd4:    b_value = pi[2];
      4'd5:    b_value = pi[3];
      4'd6:    b_value = pi[4];
      4'd7:    b_value = pi_old[3];
      4'd8:    b_value = pi_old[4];
      4'd9:    b_value = 24'(eps[0]);
      4'd10:   b_value = 24'(eps[1]);
      default: b_value = linv;
    endcase
  end

  // ==========================================================================
  // Lanes
  // ==========================================================================

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    rls_lane u_lane (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_enable (scan_enable),
      .issue       (control.issue && control.issue_lane == 2'(lane)),
      .round22     (control.round22),
      .a_value     (a_value),
      .b_value     (b_value),
      .accumulator (accumulator[lane])
    );
  end

  // ==========================================================================
  // Write-back
  // ==========================================================================

  // One lane writes back in a cycle. F and T share the subtractor, the
  // rounding is already in the accumulator.
  logic signed [35:0] written;
  logic               round22_back;
  logic signed [27:0] shifted;
  logic signed [23:0] value;
  logic signed [24:0] minuend;
  logic signed [25:0] difference;
  logic signed [23:0] back_value;

  assign written      = (LANES > 2 && control.back_lane == 2'd2) ? accumulator[LANES - 1] :
                        control.back_lane[0] ? accumulator[1] : accumulator[0];
  assign round22_back = control.back_kind == BACK_F || control.back_kind == BACK_X;
  assign shifted      = round22_back ? 28'($signed(written[35:10])) : written[35:8];
  assign value        = saturate24(32'(shifted));
  assign minuend      = (control.back_kind == BACK_F) ? 25'sh0800000 :
                        control.back_index[0] ? 25'($signed(capture[47:24])) : 25'($signed(capture[23:0]));
  assign difference   = 26'(minuend) - 26'(value);

  always_comb begin
    case (control.back_kind)
      BACK_F,
      BACK_T:   back_value = saturate24(32'(difference));
      BACK_TAP: back_value = 24'(saturate18(32'(shifted)));
      default:  back_value = value;
    endcase
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_result
    logic               result_clk;
    logic signed [23:0] result_q;

    clock_gate u_result_gate (
      .clk         (clk),
      .enable      (control.back_kind == BACK_T && control.back_lane == 2'(lane)),
      .test_enable (scan_enable),
      .gated_clk   (result_clk)
    );

    always_ff @(posedge result_clk) begin
      result_q <= back_value;
    end

    assign result[lane] = result_q;
  end

  // ==========================================================================
  // Write-back destinations
  // ==========================================================================

  logic signed [23:0] stage_q;

  assign tap_valid = control.back_kind == BACK_TAP;
  assign tap_index = control.back_index;
  assign tap_delta = back_value[17:0];

  logic f_clk;
  logic x_clk;
  logic r_clk;
  logic stage_clk;

  clock_gate u_f_gate (
    .clk         (clk),
    .enable      (control.back_kind == BACK_F),
    .test_enable (scan_enable),
    .gated_clk   (f_clk)
  );

  clock_gate u_x_gate (
    .clk         (clk),
    .enable      (control.seed || control.back_kind == BACK_X),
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
    f_q <= back_value;
  end

  always_ff @(posedge x_clk) begin
    x_q <= control.seed ? seed : back_value;
  end

  always_ff @(posedge r_clk) begin
    r_q <= reciprocal;
  end

  always_ff @(posedge stage_clk) begin
    stage_q <= back_value;
  end

  for (genvar i = 0; i < 5; i++) begin : g_gain
    logic               k_clk;
    logic signed [23:0] k_q;

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (control.back_kind == BACK_K && control.back_index[2:0] == 3'(i)),
      .test_enable (scan_enable),
      .gated_clk   (k_clk)
    );

    always_ff @(posedge k_clk) begin
      k_q <= back_value;
    end

    assign k[i] = k_q;
  end

  // ==========================================================================
  // Matrix word
  // ==========================================================================

  logic signed [23:0] low_entry;
  logic signed [23:0] high_entry;

  assign low_entry  = control.write_low_staged ? stage_q : back_value;
  assign high_entry = (control.write_word == 3'd7) ? '0 :
                      control.write_high_staged ? stage_q : back_value;

  assign write_data = {16'h0000, high_entry, low_entry};

endmodule
