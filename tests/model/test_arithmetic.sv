// ============================================================================
// test_arithmetic.sv
// Reciprocal, derotation, metrics and correlator pieces
// ============================================================================

module test_arithmetic;
  import eq_model_pkg::*;
  import eq_channel_pkg::*;

  int            failures;
  longint        value;
  longint        exact;
  longint        result;
  longint        error;
  longint        worst;
  logic [63:0]   word;
  metric_array_t metric;
  metric_array_t next;
  branch_array_t branch;
  burst_taps_t   taps;
  step_sample_t  sample;
  logic [15:0]   survivors;
  sample_array_t samples;
  training_t     training;
  logic [25:0]   tsc;
  logic [60:0]   decisions;
  logic [31:0]   word0;
  logic [31:0]   word1;
  int            symbol [148];
  matrix_t       matrix;
  antenna_taps_t context_taps;
  logic [63:0]   image [16];

  localparam int TRUE_TAPS [2][5][2] = '{'{'{310, -45}, '{-120, 88}, '{64, 17}, '{-9, -30}, '{5, 2}},
                                         '{'{-77, 150}, '{40, -60}, '{-33, 21}, '{12, 8}, '{-3, -1}}};

  function automatic void check(input bit condition, input string what);
    if (!condition) begin
      $display("failed: %s", what);
      failures++;
    end
  endfunction

  function automatic logic [63:0] pack_word(input int i0, input int q0, input int i1, input int q1);
    return {16'(q1), 16'(i1), 16'(q0), 16'(i0)};
  endfunction

  initial begin
    failures = 0;

    // ========================================================================
    // Reciprocal
    // ========================================================================

    check(recip_seed(0) == 4161790, "seed 0");
    check(recip_seed(63) == 2105376, "seed 63");

    // Every forgetting factor, then a sweep of the gamma range
    worst = 0;
    for (int lambda = 'hE000; lambda <= 'hFFFF; lambda++) begin
      value  = longint'(lambda) <<< 4;
      exact  = ((longint'(1) <<< 41) / value + 1) >>> 1;
      result = longint'(recip(value));
      error  = (result > exact) ? result - exact : exact - result;
      if (error > worst)
        worst = error;
    end
    $display("recip over LAMBDA << 4: largest error %0d LSB", worst);
    check(worst <= 2, "recip of LAMBDA << 4 within 2 LSB");
    check(recip(longint'(16'hE000) <<< 4) == 1198373, "linv of 0xE000");

    worst = 0;
    for (value = 1 << 19; value < (longint'(1) << 27); value = value + value / 97 + 1) begin
      exact  = ((longint'(1) <<< 41) / value + 1) >>> 1;
      result = longint'(recip(value));
      error  = (result > exact) ? result - exact : exact - result;
      if (error > worst)
        worst = error;
    end
    $display("recip from 2^19 to 2^27: largest error %0d LSB", worst);
    check(worst <= 2, "recip within 2 LSB");
    check(recip(longint'(1) <<< 19) == 2097152, "recip of 0.5");
    check(recip(longint'(1) <<< 20) == 1048576, "recip of 1.0");

    // ========================================================================
    // Rounding and saturation
    // ========================================================================

    check(rnd(6, 2) == 2 && rnd(-6, 2) == -1 && rnd(-7, 2) == -2 && rnd(5, 0) == 5, "rnd halves up");
    check(sat(200, 8) == 127 && sat(-200, 8) == -128 && sat(-128, 8) == -128, "sat8");
    check(leading_one(0) == 0 && leading_one(1) == 0 && leading_one(64'h10_0000_0000) == 36, "leading one");

    // ========================================================================
    // Derotation
    // ========================================================================

    word = pack_word(100, -200, -32768, 5);
    check(derotate(word, 0) == pack_word(100, -200, -32768, 5),  "derotate n mod 4 = 0");
    check(derotate(word, 1) == pack_word(-200, -100, 5, 32767),  "derotate n mod 4 = 1");
    check(derotate(word, 2) == pack_word(-100, 200, 32767, -5),  "derotate n mod 4 = 2");
    check(derotate(word, 147) == pack_word(200, 100, -5, -32768), "derotate n mod 4 = 3");

    // ========================================================================
    // Metric comparison, ACS and tournament
    // ========================================================================

    check(metric_less(32'hFFFFF, 1) && !metric_less(1, 32'hFFFFF), "modulo compare across the wrap");
    check(!metric_less(5, 5) && metric_less(4, 5), "compare ties");

    for (int state = 0; state < 16; state++)
      metric[state] = 100;
    check(best_state(metric) == 0, "all equal gives state 0");
    metric[5] = 50;
    metric[9] = 50;
    check(best_state(metric) == 5, "tie goes to the lower index");
    metric[9] = 49;
    check(best_state(metric) == 9, "strictly less wins");
    for (int state = 0; state < 16; state++)
      metric[state] = 16;
    metric[3] = 32'hFFFF0;
    check(best_state(metric) == 3, "best across the wrap");

    for (int state = 0; state < 16; state++)
      metric[state] = (state == 6) ? 0 : 131072;
    for (int j = 0; j < 32; j++)
      branch[j] = 7;
    acs_step(metric, branch, next, survivors);
    check(survivors == 16'h0000 && next[12] == 7 && next[13] == 7 && next[0] == 131079, "ACS ties keep c0");
    metric[14] = 0;
    metric[6]  = 10;
    acs_step(metric, branch, next, survivors);
    check(survivors == 16'h3000 && next[12] == 7, "ACS takes the smaller c1");
    metric[14] = 32'hFFFF0;
    metric[6]  = 32'h00010;
    acs_step(metric, branch, next, survivors);
    check(survivors == 16'h3000 && next[13] == 32'hFFFF7, "ACS compares modulo 2^20");

    // ========================================================================
    // Branch metric range
    // ========================================================================

    for (int antenna = 0; antenna < 2; antenna++)
      for (int k = 0; k < 5; k++)
        for (int component = 0; component < 2; component++)
          taps[antenna][k][component] = 131071;
    for (int antenna = 0; antenna < 2; antenna++)
      for (int component = 0; component < 2; component++)
        sample[antenna][component] = -32768;
    branch_metrics(taps, sample, 0, branch);
    check(branch[0] == 65536 && branch[31] == 4 * 127 * 127, "largest branch metrics");
    for (int antenna = 0; antenna < 2; antenna++)
      for (int k = 0; k < 5; k++)
        for (int component = 0; component < 2; component++)
          taps[antenna][k][component] = 0;
    sample = '{'{12288, -12288}, '{4096, -4096}};
    branch_metrics(taps, sample, 15, branch);
    check(branch[0] == 6 && branch[17] == 6, "rounding at the largest shift");

    // ========================================================================
    // Correlator on a clean channel
    // ========================================================================

    tsc = gsm_tsc(5);
    for (int n = 0; n < 148; n++)
      symbol[n] = (n >= 61 && n <= 86) ? (tsc[n - 61] ? -1 : 1) : ((n * 7 % 5) < 2 ? -1 : 1);
    for (int n = 0; n < 148; n++)
      for (int antenna = 0; antenna < 2; antenna++)
        for (int component = 0; component < 2; component++) begin
          samples[n][antenna][component] = 0;
          for (int k = 0; k < 5; k++)
            if (n >= k)
              samples[n][antenna][component] += TRUE_TAPS[antenna][k][component] * symbol[n - k];
        end
    correlate(samples, tsc, 16'hF800, training);
    for (int antenna = 0; antenna < 2; antenna++)
      for (int k = 0; k < 5; k++)
        for (int component = 0; component < 2; component++)
          check(training.taps[antenna][k][component] == 4 * TRUE_TAPS[antenna][k][component], "clean taps");
    check(training.energy[0] == 0 && training.energy[1] == 0 && training.q[0] == 1 && training.q[1] == 1,
          "clean residual and q");
    $display("clean training: power %0d, shift %0d, linv %0d", training.power, training.shift, training.linv);
    check(training.shift == 4 && training.linv == recip(longint'(16'hF800) <<< 4), "clean shift and linv");

    // ========================================================================
    // Packing
    // ========================================================================

    decisions = '1;
    pack_half(decisions, 0, word0, word1);
    check(word0 == 32'hFFFFFFFF && word1 == 32'h1FFFFFFF, "half A word 1 upper bits");
    decisions = 61'h1;
    pack_half(decisions, 0, word0, word1);
    check(word0 == 32'h0 && word1 == 32'h10000000, "half A d(0) is symbol 60");
    pack_half(decisions, 1, word0, word1);
    check(word0 == 32'h1 && word1 == 32'h0, "half B d(0) is symbol 87");

    // ========================================================================
    // Matrix memory context
    // ========================================================================

    for (int entry = 0; entry < 15; entry++)
      matrix[entry] = (entry % 2 == 0) ? entry + 1 : -(entry + 1);
    for (int k = 0; k < 5; k++) begin
      context_taps[k][0] = 100 * k + 1;
      context_taps[k][1] = -(100 * k + 2);
    end
    context_words(matrix, context_taps, image);
    check(image[0] == {16'h0000, 24'hFFFFFE, 24'h000001}, "matrix word 0");
    check(image[7] == {16'h0000, 24'h000000, 24'h00000F}, "matrix word 7");
    check(image[8] == {10'h000, 18'd101, 18'h3FFFE, 18'd1}, "tap word 8");
    check(image[11] == {10'h000, 18'h0, 18'h0, 18'h3FE6E}, "tap word 11");
    check(image[12] == '0 && image[15] == '0, "unused words");

    $display("arithmetic checks failed: %0d", failures);
    if (failures != 0) begin
      $display("MODEL FAIL");
      $error("model test failed");
    end
    else
      $display("MODEL PASS");
    $finish;
  end
endmodule
