// ============================================================================
// branch_metric.sv
// Branch metrics of 32 hypotheses over both antennas
// ============================================================================

module branch_metric (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   frame_start,
  input  logic [63:0]            frame_sample,
  input  logic [3:0]             frame_shift,
  input  logic [1:0][9:0][17:0]  active_taps,
  output logic                   metric_valid,
  output logic [31:0][16:0]      branch
);

  import eq_pkg::*;

  localparam int ERROR_WIDTH = 21;

  // ==========================================================================
  // Frame cycle
  // ==========================================================================

  // Cycle 0 loads the sample, cycles 1 to 5 subtract the taps and cycles 6
  // to 20 walk the hypotheses 0 to 15 in Gray order.
  logic [4:0] cycle_q;
  logic [4:0] cycle_next;

  always_comb begin
    if (frame_start)
      cycle_next = 5'd1;
    else if (cycle_q != '0)
      cycle_next = cycle_q + 5'd1;
    else
      cycle_next = '0;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      cycle_q <= '0;
    else
      cycle_q <= cycle_next;
  end

  assign metric_valid = (cycle_q == 5'(METRIC_CYCLE));

  function automatic logic [3:0] gray(input int m);
    return 4'(m ^ (m >> 1));
  endfunction

  // Tap stepped in a cycle, whether it is doubled and whether the error of
  // hypothesis j (bit 4 clear) adds it
  function automatic logic [6:0] tap_step(input logic [4:0] cycle);
    logic [4:0] select;
    logic       double;
    logic       add;
    select = '0;
    double = 1'b0;
    add    = 1'b0;
    for (int k = 0; k < 5; k++) begin
      if (cycle == 5'(k + 1))
        select = 5'(1 << k);
    end
    for (int m = 1; m < 16; m++) begin
      if (cycle == 5'(m + 5)) begin
        for (int k = 3; k >= 0; k--)
          if (((m >> k) & 1) == 1 && (m & ((1 << k) - 1)) == 0) begin
            select = 5'(1 << k);
            add    = gray(m)[k];
          end
        double = 1'b1;
      end
    end
    return {add, double, select};
  endfunction

  // The step is decoded from the next cycle count and registered, one copy
  // for each error component, so that the tap selects leave registers.
  logic [3:0][4:0] tap_select_q;
  logic [3:0]      tap_double_q;
  logic [3:0]      tap_add_q;

  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++)
      {tap_add_q[c], tap_double_q[c], tap_select_q[c]} <= tap_step(cycle_next);
  end

  // ==========================================================================
  // Errors, one pair per component
  // ==========================================================================

  // error_q[c][0] is 4 x + half - p(j) and error_q[c][1] is 4 x + half + p(j),
  // the error of the complement hypothesis 31 - j.
  logic signed [ERROR_WIDTH-1:0] half_lsb;
  logic signed [ERROR_WIDTH-1:0] error_q [4][2];

  assign half_lsb = (frame_shift == 4'd0) ? '0 : ERROR_WIDTH'(1) <<< (frame_shift - 4'd1);

  // The frame start selects the sample at the error registers, so that the
  // wide frame_start net stays off the adders.
  for (genvar c = 0; c < 4; c++) begin : g_component

    logic signed [17:0]            tap;
    logic signed [ERROR_WIDTH-1:0] operand;
    logic signed [ERROR_WIDTH-1:0] start;
    logic                          negate [2];

    always_comb begin
      tap = '0;
      for (int k = 0; k < 5; k++)
        tap = tap | (active_taps[c / 2][2 * k + c % 2] & {18{tap_select_q[c][k]}});
    end

    assign operand   = tap_double_q[c] ? ERROR_WIDTH'(tap) <<< 1 : ERROR_WIDTH'(tap);
    assign start     = half_lsb + (ERROR_WIDTH'($signed(frame_sample[16 * c +: 16])) <<< 2);
    assign negate[0] = !tap_add_q[c];
    assign negate[1] = tap_add_q[c];

    for (genvar sign = 0; sign < 2; sign++) begin : g_sign
      always_ff @(posedge clk) begin
        if (frame_start)
          error_q[c][sign] <= start;
        else
          error_q[c][sign] <= error_q[c][sign] + (operand ^ {ERROR_WIDTH{negate[sign]}}) +
                              ERROR_WIDTH'(negate[sign]);
      end
    end

  end

  // ==========================================================================
  // Scaled errors
  // ==========================================================================

  // The rounding half is already in the error, so only shift and saturate
  function automatic logic signed [7:0] scale(input logic signed [ERROR_WIDTH-1:0] value,
                                              input logic [3:0] shift);
    logic signed [ERROR_WIDTH-1:0] shifted;
    shifted = value >>> shift;
    if (shifted > ERROR_WIDTH'(127))
      return 8'sd127;
    if (shifted < -ERROR_WIDTH'(128))
      return -8'sd128;
    return shifted[7:0];
  endfunction

  logic signed [7:0] scaled_q [4][2];

  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++)
      for (int sign = 0; sign < 2; sign++)
        scaled_q[c][sign] <= scale(error_q[c][sign], frame_shift);
  end

  // ==========================================================================
  // Squares and metric chains
  // ==========================================================================

  // Entry m of the low chain ends up with hypothesis gray(m) and entry 16 + m
  // with 31 - gray(m). The chains shift every cycle, so branch holds the
  // metrics only in the cycle of metric_valid.
  logic [16:0] metric_sum [2];
  logic [16:0] metric_q   [32];

  function automatic logic [16:0] square(input logic signed [7:0] value);
    logic signed [15:0] wide;
    wide = 16'(value);
    return 17'(wide * wide);
  endfunction

  always_comb begin
    for (int sign = 0; sign < 2; sign++) begin
      metric_sum[sign] = '0;
      for (int c = 0; c < 4; c++)
        metric_sum[sign] = metric_sum[sign] + square(scaled_q[c][sign]);
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 15; m++) begin
      metric_q[m]      <= metric_q[m + 1];
      metric_q[16 + m] <= metric_q[17 + m];
    end
    metric_q[15] <= metric_sum[0];
    metric_q[31] <= metric_sum[1];
  end

  always_comb begin
    for (int m = 0; m < 16; m++) begin
      branch[gray(m)]      = metric_q[m];
      branch[31 - gray(m)] = metric_q[16 + m];
    end
  end

endmodule
