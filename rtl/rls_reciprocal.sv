// ============================================================================
// rls_reciprocal.sv
// Reciprocal normalization, seed table and final rounding
// ============================================================================

module rls_reciprocal (
  input  logic               clk,
  input  logic               scan_enable,
  input  logic               normalize,
  input  logic signed [28:0] gamma_sum,
  input  logic signed [23:0] estimate,
  output logic signed [23:0] mantissa,
  output logic signed [23:0] seed,
  output logic signed [23:0] reciprocal
);

  import eq_pkg::*;

  // ==========================================================================
  // Normalization
  // ==========================================================================

  // gamma = max(sat28(sum), 2^19) lies in [2^19, 2^27), so its leading one
  // is bit 19 to 26.
  logic        [26:0] gamma;
  logic        [3:0]  exponent;
  logic        [22:0] normalized;
  logic        [22:0] mantissa_q;
  logic        [3:0]  shift_q;

  always_comb begin
    if (gamma_sum > 29'sd134217727)
      gamma = 27'h7ffffff;
    else if (gamma_sum < 29'sd524288)
      gamma = 27'd524288;
    else
      gamma = gamma_sum[26:0];
  end

  always_comb begin
    exponent = 4'd0;
    for (int position = 0; position < 8; position++)
      if (gamma[19 + position])
        exponent = 4'(position + 1);
  end

  // exponent is e - 18, so e >= 22 shifts right by exponent - 4
  always_comb begin
    case (exponent)
      4'd1:    normalized = {gamma[19:0], 3'b000};
      4'd2:    normalized = {gamma[20:0], 2'b00};
      4'd3:    normalized = {gamma[21:0], 1'b0};
      4'd4:    normalized = gamma[22:0];
      4'd5:    normalized = gamma[23:1];
      4'd6:    normalized = gamma[24:2];
      4'd7:    normalized = gamma[25:3];
      default: normalized = gamma[26:4];
    endcase
  end

  logic normalize_clk;

  clock_gate u_normalize_gate (
    .clk         (clk),
    .enable      (normalize),
    .test_enable (scan_enable),
    .gated_clk   (normalize_clk)
  );

  always_ff @(posedge normalize_clk) begin
    mantissa_q <= normalized;
    shift_q    <= exponent;
  end

  assign mantissa = {1'b0, mantissa_q};

  // ==========================================================================
  // Seed and final rounding
  // ==========================================================================

  logic [24:0] rounded;

  assign seed = {1'b0, reciprocal_seed(mantissa_q[21:16])};

  // The estimate is positive and below 2^23, so the rounding cannot overflow.
  always_comb begin
    rounded = ({estimate[23], estimate} + (25'd1 << (shift_q - 4'd1))) >> shift_q;
  end

  assign reciprocal = rounded[23:0];

endmodule
