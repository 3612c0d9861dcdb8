// ============================================================================
// test_antenna_noise.sv
// Separate antenna matrices under unequal noise
// ============================================================================

module test_antenna_noise;
  import eq_model_pkg::*;
  import eq_channel_pkg::*;

  localparam int          BURSTS = 20;
  localparam logic [15:0] LAMBDA = 16'hF800;

  // Equal noise on both antennas must make this test fail
`ifdef EQUAL_NOISE
  localparam real NOISE_ANTENNA1 = 5.0;
`else
  localparam real NOISE_ANTENNA1 = 400.0;
`endif

  burst_source  source;
  burst_raw_t   raw;
  burst_words_t words;
  logic [147:0] bits;
  int           errors;
  int           equal_q;
  int           equal_matrices;
  int           equal_gains;
  bit           failed;

  initial begin
    source                = new(32'd5150);
    source.doppler_hz     = 100.0;
    source.tap_scale      = 2000.0;
    source.noise_sigma[0] = 5.0;
    source.noise_sigma[1] = NOISE_ANTENNA1;

    errors         = 0;
    equal_q        = 0;
    equal_matrices = 0;
    equal_gains    = 0;

    for (int burst = 0; burst < BURSTS; burst++) begin
      source.tsc = gsm_tsc(burst % 8);
      source.make_burst(raw, bits);
      equalize_burst(raw, LAMBDA, source.tsc, words);

      for (int n = 0; n <= 60; n++)
        errors += int'(words[n / 32][n % 32] != bits[n]);
      for (int n = 87; n <= 147; n++)
        errors += int'(words[2 + (n - 87) / 32][(n - 87) % 32] != bits[n]);

      // Scale of each antenna follows its own residual
      $display("burst %0d: residual energy %0d and %0d, q %0d and %0d", burst,
               trace_training.energy[0], trace_training.energy[1],
               trace_training.q[0], trace_training.q[1]);
      if (trace_training.q[0] >= trace_training.q[1])
        equal_q++;

      // Matrices and gains of every step
      for (int half = 0; half < 2; half++)
        for (int s = 0; s < 61; s++) begin
          if (trace_step[half][s].matrix[0] == trace_step[half][s].matrix[1])
            equal_matrices++;
          if (s < 60 && trace_step[half][s].update[0].gain == trace_step[half][s].update[1].gain)
            equal_gains++;
        end
    end

    $display("bursts %0d: q not larger on the noisier antenna %0d, steps with equal matrices %0d, with equal gains %0d, bit errors %0d",
             BURSTS, equal_q, equal_matrices, equal_gains, errors);

    failed = equal_q != 0 || equal_matrices != 0 || equal_gains != 0 || errors != 0;
    if (failed) begin
      $display("MODEL FAIL");
      $error("model test failed");
    end
    else
      $display("MODEL PASS");
    $finish;
  end
endmodule
