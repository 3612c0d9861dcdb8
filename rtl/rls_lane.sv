// ============================================================================
// rls_lane.sv
// RLS multiplier lane, 24x12 array in two passes
// ============================================================================

module rls_lane (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_enable,
  input  logic               issue,
  input  logic               round22,
  input  logic signed [23:0] a_value,
  input  logic signed [23:0] b_value,
  output logic signed [35:0] accumulator
);

  // ==========================================================================
  // Operand stage
  // ==========================================================================

  logic signed [23:0] a_operand_q;
  logic signed [23:0] b_operand_q;
  logic               round22_operand_q;
  logic               low_pass_q;
  logic               high_pass_q;

  logic operand_clk;

  clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_enable),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    a_operand_q       <= a_value;
    b_operand_q       <= b_value;
    round22_operand_q <= round22;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      low_pass_q  <= 1'b0;
      high_pass_q <= 1'b0;
    end else begin
      low_pass_q  <= issue;
      high_pass_q <= low_pass_q;
    end
  end

  // ==========================================================================
  // Product stage
  // ==========================================================================

  // The low pass takes B[11:0] unsigned, the high pass B[23:12] signed. Bits
  // 11:0 of the low product never reach a result, so that pass keeps only
  // its upper part.
  logic signed [12:0] b_slice;
  logic signed [36:0] product;
  logic signed [35:0] product_q;
  logic               round22_product_q;
  logic               low_product_q;
  logic               high_product_q;

  assign b_slice = high_pass_q ? {b_operand_q[23], b_operand_q[23:12]} : {1'b0, b_operand_q[11:0]};
  assign product = a_operand_q * b_slice;

  always_ff @(posedge clk) begin
    product_q         <= high_pass_q ? product[35:0] : 36'($signed(product[36:12]));
    round22_product_q <= round22_operand_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      low_product_q  <= 1'b0;
      high_product_q <= 1'b0;
    end else begin
      low_product_q  <= low_pass_q;
      high_product_q <= high_pass_q;
    end
  end

  // ==========================================================================
  // Accumulator stage
  // ==========================================================================

  // The accumulator holds bits 47:12 of the exact sum. The first pass adds
  // half an LSB of the result, so write-back only shifts and saturates.
  logic signed [35:0] addend;
  logic signed [35:0] acc_q;

  assign addend = low_product_q ? (round22_product_q ? 36'sd512 : 36'sd128) : acc_q;

  logic acc_clk;

  clock_gate u_acc_gate (
    .clk         (clk),
    .enable      (low_product_q || high_product_q),
    .test_enable (scan_enable),
    .gated_clk   (acc_clk)
  );

  always_ff @(posedge acc_clk) begin
    acc_q <= addend + product_q;
  end

  assign accumulator = acc_q;

endmodule
