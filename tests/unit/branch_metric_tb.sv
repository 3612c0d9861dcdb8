// ============================================================================
// branch_metric_tb.sv
// Branch metrics against the reference model
// ============================================================================

`timescale 1ns / 1ps

module branch_metric_tb;

  import eq_model_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4.255 clk = ~clk;

  logic                  frame_start;
  logic [63:0]           frame_sample;
  logic [3:0]            frame_shift;
  logic [1:0][9:0][17:0] active_taps;
  logic                  metric_valid;
  logic [31:0][16:0]     branch;

  branch_metric u_branch_metric (.*);

  int errors = 0;
  int checks = 0;

  // Extreme values half of the time, so that errors saturate
  function automatic int pick(input int width);
    int limit;
    limit = 1 << (width - 1);
    case ($urandom_range(0, 5))
      0:       return limit - 1;
      1:       return -limit;
      default: return $urandom_range(0, 2 * limit - 1) - limit;
    endcase
  endfunction

  task automatic run_frame(input int shift);
    burst_taps_t   taps;
    step_sample_t  sample;
    branch_array_t expected;

    for (int antenna = 0; antenna < 2; antenna++)
      for (int component = 0; component < 2; component++) begin
        sample[antenna][component] = pick(16);
        for (int k = 0; k < 5; k++)
          taps[antenna][k][component] = ($urandom_range(0, 3) == 0) ? pick(18) : pick(14);
      end
    branch_metrics(taps, sample, shift, expected);

    for (int antenna = 0; antenna < 2; antenna++)
      for (int component = 0; component < 2; component++) begin
        frame_sample[32 * antenna + 16 * component +: 16] <= 16'(sample[antenna][component]);
        for (int k = 0; k < 5; k++)
          active_taps[antenna][2 * k + component] <= 18'(taps[antenna][k][component]);
      end
    frame_shift <= 4'(shift);
    frame_start <= 1'b1;
    @(posedge clk);
    frame_start <= 1'b0;
    for (int cycle = 1; cycle < 64; cycle++) begin

      // The sample is read with frame_start only and the taps up to their
      // last read cycle, so anything may follow on those buses
      frame_sample <= {$urandom, $urandom};
      if (cycle > eq_pkg::TAP_READ_CYCLE)
        for (int index = 0; index < 20; index++)
          active_taps[index / 10][index % 10] <= 18'($urandom);

      if (metric_valid) begin
        if (cycle != eq_pkg::METRIC_CYCLE) begin
          errors++;
          $display("metrics valid in frame cycle %0d", cycle);
        end
        for (int j = 0; j < 32; j++) begin
          checks++;
          if (int'(branch[j]) != expected[j]) begin
            errors++;
            if (errors < 10)
              $display("shift %0d hypothesis %0d: %0d, expected %0d", shift, j, branch[j], expected[j]);
          end
        end
      end
      @(posedge clk);
    end
  endtask

  initial begin
    frame_start = 1'b0;
    repeat (3) @(posedge clk);
    rst_n = 1'b1;
    @(posedge clk);
    for (int frame = 0; frame < 800; frame++)
      run_frame(frame % 16);
    if (errors == 0 && checks == 800 * 32)
      $display("PASS branch_metric_tb checks=%0d", checks);
    else
      $display("FAIL branch_metric_tb checks=%0d errors=%0d", checks, errors);
    $finish;
  end

endmodule
