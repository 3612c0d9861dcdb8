// ============================================================================
// rls_arith_tb.sv
// Lane products and reciprocal against the arithmetic formulas
// ============================================================================

`timescale 1ns / 1ps

module rls_arith_tb;

  import eq_model_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_enable = 1'b0;

  always #4.255 clk = ~clk;

  // Stimulus moves 1 ns after each clock edge, clear of the clock-gated
  // registers of the design
  logic drive_clk;

  assign #1 drive_clk = clk;

  int errors = 0;
  int checks = 0;

  // ==========================================================================
  // Lane
  // ==========================================================================

  logic               issue;
  logic               round22;
  logic signed [23:0] a_value;
  logic signed [23:0] b_value;
  logic signed [35:0] accumulator;

  rls_lane u_lane (.*);

  // Bits 47:12 of the exact product plus half an LSB at bit 20 or 22
  task automatic lane_product(input longint a, input longint b, input bit wide_round, output longint result);
    issue   <= 1'b1;
    round22 <= wide_round;
    a_value <= 24'(a);
    b_value <= 24'(b);
    @(posedge drive_clk);
    issue <= 1'b0;
    repeat (4) @(posedge drive_clk);
    result = accumulator;
  endtask

  task automatic check_lane(input longint a, input longint b, input bit wide_round);
    longint result;
    longint expected;
    lane_product(a, b, wide_round, result);
    expected = (a * b + (wide_round ? (longint'(1) <<< 21) : (longint'(1) <<< 19))) >>> 12;
    checks++;
    if (result != expected) begin
      errors++;
      $display("lane %0d x %0d: %0d, expected %0d", a, b, result, expected);
    end
  endtask

  // ==========================================================================
  // Reciprocal
  // ==========================================================================

  logic [1:0]         normalize;
  logic               seed_antenna;
  logic               round_antenna;
  logic [1:0][28:0]   gamma_sum;
  logic [1:0][23:0]   estimate;
  logic [1:0][23:0]   mantissa;
  logic signed [23:0] seed;
  logic signed [23:0] reciprocal;

  rls_reciprocal u_reciprocal (.*);

  // Newton steps on the lane, rounded and saturated as the write-back does.
  // The other antenna's inputs carry a different value, so a wrong select
  // shows.
  task automatic check_reciprocal(input longint gamma, input int antenna);
    longint x;
    longint t;
    longint f;
    longint product;
    longint expected;

    gamma_sum[antenna]     <= 29'(gamma);
    gamma_sum[1 - antenna] <= 29'(gamma + 12345);
    normalize[antenna]     <= 1'b1;
    seed_antenna           <= 1'(antenna);
    round_antenna          <= 1'(antenna);
    @(posedge drive_clk);
    normalize <= '0;
    @(posedge drive_clk);
    x = seed;
    for (int iteration = 0; iteration < 2; iteration++) begin
      lane_product($signed(mantissa[antenna]), x, 1'b1, product);
      t = sat(product >>> 10, 24);
      f = sat((longint'(1) <<< 23) - t, 24);
      lane_product(x, f, 1'b1, product);
      x = sat(product >>> 10, 24);
      end
    estimate[antenna]     <= 24'(x);
    estimate[1 - antenna] <= 24'(x + 777);
    repeat (2) @(posedge drive_clk);
    expected = recip(gamma < (1 <<< 19) ? (1 <<< 19) : gamma);
    checks++;
    if (reciprocal != expected) begin
      errors++;
      $display("recip(%0d): %0d, expected %0d", gamma, reciprocal, expected);
    end
  endtask

  initial begin
    issue     = 1'b0;
    normalize = '0;
    repeat (3) @(posedge drive_clk);
    rst_n = 1'b1;
    @(posedge drive_clk);

    // Corners of both operands
    check_lane(-8388608, -8388608, 1'b0);
    check_lane(8388607, -8388608, 1'b1);
    check_lane(-8388608, 8388607, 1'b0);
    check_lane(8388607, 8388607, 1'b0);
    check_lane(-1, 4095, 1'b0);
    check_lane(1, -4096, 1'b1);
    check_lane(0, 0, 1'b0);
    repeat (2000)
      check_lane(longint'($signed(24'($urandom))), longint'($signed(24'($urandom))), 1'($urandom_range(0, 1)));

    // Every exponent, its edges and gamma at the clamp
    check_reciprocal(1 <<< 19, 0);
    check_reciprocal(100, 1);
    check_reciprocal((1 <<< 27) - 1, 0);
    for (int e = 19; e <= 26; e++) begin
      check_reciprocal(longint'(1) <<< e, e % 2);
      check_reciprocal((longint'(1) <<< (e + 1)) - 1, 1 - e % 2);
      repeat (200)
        check_reciprocal((longint'(1) <<< e) + longint'($urandom_range(0, (1 << e) - 1)), $urandom_range(0, 1));
    end

    if (errors == 0)
      $display("PASS rls_arith_tb checks=%0d", checks);
    else
      $display("FAIL rls_arith_tb checks=%0d errors=%0d", checks, errors);
    $finish;
  end

endmodule
