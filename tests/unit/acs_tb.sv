// ============================================================================
// acs_tb.sv
// Add-compare-select and decisions against the reference model
// ============================================================================

`timescale 1ns / 1ps

module acs_tb;

  import eq_model_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4.255 clk = ~clk;

  logic              frame_start;
  logic              frame_half;
  logic [5:0]        frame_step;
  logic [5:0]        frame_known;
  logic              metric_valid;
  logic [31:0][16:0] branch;
  logic              survivor_valid;
  logic              survivor_half;
  logic [5:0]        survivor_step;
  logic [15:0]       survivor_bits;
  logic              end_valid;
  logic              end_half;
  logic [3:0]        end_state;
  logic              decision_valid;
  logic              decision;

  acs u_acs (.*);

  int errors = 0;
  int checks = 0;

  task automatic check(input string what, input int value, input int expected);
    checks++;
    if (value != expected) begin
      errors++;
      if (errors < 10)
        $display("%s: %0d, expected %0d", what, value, expected);
    end
  endtask

  // Two halves interleaved frame by frame, as the sequencer runs them
  task automatic run_burst(input logic [25:0] tsc, input int spread);
    metric_array_t metric [2];
    metric_array_t next;
    branch_array_t branches;
    logic [15:0]   survivors;
    int            best;
    logic          known [2][1:6];
    bit            seen_survivor;
    bit            seen_end;
    bit            seen_decision;

    for (int half = 0; half < 2; half++) begin
      initial_metrics(tsc, half, metric[half]);
      for (int j = 1; j <= 6; j++)
        known[half][j] = training_decision(tsc, half, j);
    end

    for (int s = 0; s < STEPS; s++) begin
      for (int half = 0; half < 2; half++) begin
        for (int j = 0; j < 32; j++)
          branches[j] = ($urandom_range(0, 7) == 0) ? 65536 : $urandom_range(0, spread);
        acs_step(metric[half], branches, next, survivors);
        metric[half] = next;
        best = best_state(metric[half]);

        frame_start <= 1'b1;
        frame_half  <= 1'(half);
        frame_step  <= 6'(s);
        for (int j = 1; j <= 6; j++)
          frame_known[j - 1] <= known[half][j];
        @(posedge clk);
        frame_start <= 1'b0;
        seen_survivor = 0;
        seen_end      = 0;
        seen_decision = 0;
        for (int cycle = 1; cycle < 64; cycle++) begin
          metric_valid <= (cycle == eq_pkg::METRIC_CYCLE);
          for (int j = 0; j < 32; j++)
            branch[j] <= 17'(branches[j]);
          if (survivor_valid) begin
            seen_survivor = 1;
            check("survivors", survivor_bits, survivors);
            check("survivor step", survivor_step, s);
            check("survivor half", survivor_half, half);
          end
          if (end_valid) begin
            seen_end = 1;
            check("end state", end_state, eq_model_pkg::end_state(metric[half]));
            check("end half", end_half, half);
          end
          if (decision_valid) begin
            seen_decision = 1;
            check("decision cycle", cycle, eq_pkg::DECISION_CYCLE);
            check("decision", decision, (s >= 2) ? best[2] : known[half][2 - s]);
          end
          @(posedge clk);
        end
        check("survivor pulse", seen_survivor, 1);
        check("end pulse", seen_end, s == 60);
        check("decision pulse", seen_decision, 1);
      end
    end
  endtask

  initial begin
    frame_start  = 1'b0;
    metric_valid = 1'b0;
    repeat (3) @(posedge clk);
    rst_n = 1'b1;
    @(posedge clk);
    run_burst(26'h2c4d1e5, 65536);
    run_burst(26'h0a3f0b7, 2000);
    run_burst(26'h3ffffff, 300);
    run_burst(26'h1234567, 65536);
    if (errors == 0 && checks > 0)
      $display("PASS acs_tb checks=%0d", checks);
    else
      $display("FAIL acs_tb checks=%0d errors=%0d", checks, errors);
    $finish;
  end

endmodule
