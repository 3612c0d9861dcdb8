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

  // B[11:0] goes straight to the multiplier's B register for the low pass,
  // and the operand register keeps B[23:12] for the high pass. The B
  // register then sits next to the array, while the operand registers stand
  // in their column.
  logic signed [23:0] a_operand_q;
  logic signed [11:0] b_operand_q;
  logic signed [12:0] b_slice_q;
  logic               round22_operand_q;
  logic               low_pass_q;
  logic               high_pass_q;

  logic operand_clk;
  logic slice_clk;

  clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_enable),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    a_operand_q       <= a_value;
    b_operand_q       <= b_value[23:12];
    round22_operand_q <= round22;
  end

  // A lane issues at most every second cycle, so the issue and the low pass
  // never meet.
  clock_gate u_slice_gate (
    .clk         (clk),
    .enable      (issue || low_pass_q),
    .test_enable (scan_enable),
    .gated_clk   (slice_clk)
  );

  always_ff @(posedge slice_clk) begin
    b_slice_q <= low_pass_q ? {b_operand_q[11], b_operand_q} : {1'b0, b_value[11:0]};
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
  logic signed [36:0] product;
  logic signed [35:0] product_q;
  logic               round22_product_q;
  logic               low_product_q;
  logic               high_product_q;

  assign product = a_operand_q * b_slice_q;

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
  logic        [18:0] sum_low;
  logic        [17:0] sum_high;
  logic        [17:0] sum_high_carry;

  assign addend = low_product_q ? (round22_product_q ? 36'sd512 : 36'sd128) : acc_q;

  // The upper half is added for both carries out of the lower half, which
  // then selects one, to halve the carry chain.
  assign sum_low        = {1'b0, addend[17:0]} + {1'b0, product_q[17:0]};
  assign sum_high       = addend[35:18] + product_q[35:18];
  assign sum_high_carry = addend[35:18] + product_q[35:18] + 18'd1;

  logic acc_clk;

  clock_gate u_acc_gate (
    .clk         (clk),
    .enable      (low_product_q || high_product_q),
    .test_enable (scan_enable),
    .gated_clk   (acc_clk)
  );

  always_ff @(posedge acc_clk) begin
    acc_q <= {sum_low[18] ? sum_high_carry : sum_high, sum_low[17:0]};
  end

  assign accumulator = acc_q;

endmodule
