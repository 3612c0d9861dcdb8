// ============================================================================
// rls_reciprocal.sv
// Shared reciprocal normalization, seed table and rounding
// ============================================================================

module rls_reciprocal (
  input  logic                   clk,
  input  logic                   scan_enable,
  input  logic [1:0]             normalize,
  input  logic                   seed_antenna,
  input  logic                   round_antenna,
  input  logic [1:0][28:0]       gamma_sum,
  input  logic [1:0][23:0]       estimate,
  output logic [1:0][23:0]       mantissa,
  output logic signed [23:0]     seed,
  output logic signed [23:0]     reciprocal
);

  import eq_pkg::*;

  // ==========================================================================
  // Normalization
  // ==========================================================================

  // gamma = max(sat28(sum), 2^19) lies in [2^19, 2^27), so its leading one
  // is bit 19 to 26.
  // The antennas normalize in different cycles, antenna 1 when its
  // request is up
  logic signed [28:0] sum;
  logic        [26:0] gamma;
  logic        [3:0]  exponent;
  logic        [22:0] normalized;
  logic        [22:0] held_mantissa [2];
  logic        [3:0]  held_shift    [2];

  assign sum = normalize[1] ? gamma_sum[1] : gamma_sum[0];

  always_comb begin
    if (sum > 29'sd134217727)
      gamma = 27'h7ffffff;
    else if (sum < 29'sd524288)
      gamma = 27'd524288;
    else
      gamma = sum[26:0];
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

  for (genvar antenna = 0; antenna < 2; antenna++) begin : g_antenna
    logic        normalize_clk;
    logic [22:0] mantissa_q;
    logic [3:0]  shift_q;

    clock_gate u_normalize_gate (
      .clk         (clk),
      .enable      (normalize[antenna]),
      .test_enable (scan_enable),
      .gated_clk   (normalize_clk)
    );

    always_ff @(posedge normalize_clk) begin
      mantissa_q <= normalized;
      shift_q    <= exponent;
    end

    assign held_mantissa[antenna] = mantissa_q;
    assign held_shift[antenna]    = shift_q;
    assign mantissa[antenna]      = {1'b0, mantissa_q};
  end

  // ==========================================================================
  // Seed and final rounding
  // ==========================================================================

  logic [22:0] seed_mantissa;
  logic [23:0] value;
  logic [3:0]  shift;
  logic [24:0] rounded;

  assign seed_mantissa = seed_antenna ? held_mantissa[1] : held_mantissa[0];
  assign seed          = {1'b0, reciprocal_seed(seed_mantissa[21:16])};

  // The estimate is positive and below 2^23, so the rounding cannot overflow.
  assign value = round_antenna ? estimate[1] : estimate[0];
  assign shift = round_antenna ? held_shift[1] : held_shift[0];

  always_comb begin
    rounded = ({value[23], value} + (25'd1 << (shift - 4'd1))) >> shift;
  end

  assign reciprocal = rounded[23:0];

endmodule
