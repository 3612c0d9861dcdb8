// ============================================================================
// tb_clock_gate.sv
// Clock gate wrapper in function and shift
// ============================================================================

`timescale 1ns/1ps

module tb_clock_gate;

  logic clk;
  logic enable;
  logic test_enable;
  logic gated_clk;

  int   errors;
  int   rises;

  clock_gate dut (.*);

  initial begin
    clk = 0;
    forever #4.255 clk = ~clk;
  end

  always @(posedge gated_clk)
    rises++;

  // Rising edges of the gated clock over eight cycles with the inputs held
  task automatic count_edges(input logic enable_value, input logic test_value, input int expected);
    @(negedge clk);
    enable      = enable_value;
    test_enable = test_value;
    @(negedge clk);
    rises = 0;
    repeat (8) @(negedge clk);
    if (rises != expected) begin
      $display("enable %0d test_enable %0d: %0d rising edges, expected %0d", enable_value, test_value, rises, expected);
      errors++;
    end
  endtask

  initial begin
    errors      = 0;
    enable      = 0;
    test_enable = 0;
    repeat (4) @(negedge clk);

    count_edges(0, 0, 0);
    count_edges(1, 0, 8);
    count_edges(0, 1, 8);
    count_edges(1, 1, 8);
    count_edges(0, 0, 0);

    if (errors == 0)
      $display("PASS");
    else
      $display("FAIL");
    $finish;
  end

endmodule
