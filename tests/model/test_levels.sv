// ============================================================================
// test_levels.sv
// Weak and strong bursts, with a co-channel interferer
// ============================================================================

module test_levels;
  import eq_model_pkg::*;
  import eq_channel_pkg::*;

  localparam int          CASES  = 4;
  localparam int          BURSTS = 100;
  localparam logic [15:0] LAMBDA = 16'hF800;

  // Tap rms, noise sigma, carrier to interference (0 for none), allowed bit errors
  localparam real CASE_TAP   [CASES] = '{10.0, 20000.0, 20000.0, 6000.0};
  localparam real CASE_NOISE [CASES] = '{0.5,  20.0,    20.0,    20.0};
  localparam real CASE_CI_DB [CASES] = '{0.0,  0.0,     9.0,     9.0};
  localparam real CASE_LIMIT [CASES] = '{0.0,  0.0,     0.01,    0.01};

  burst_source  source;
  burst_raw_t   raw;
  burst_words_t words;
  logic [147:0] bits;
  int           errors;
  int           clipped;
  int           saturated_taps;
  int           shift_low;
  int           shift_high;
  int           component;
  real          rate;
  bit           failed;

  initial begin
    failed = 0;

    for (int index = 0; index < CASES; index++) begin
      source                = new(32'd900 + index);
      source.doppler_hz     = 100.0;
      source.tap_scale      = CASE_TAP[index];
      source.noise_sigma[0] = CASE_NOISE[index];
      source.noise_sigma[1] = CASE_NOISE[index];
      if (CASE_CI_DB[index] != 0.0)
        source.interference_scale = CASE_TAP[index] / $pow(10.0, CASE_CI_DB[index] / 20.0);

      errors         = 0;
      clipped        = 0;
      saturated_taps = 0;
      shift_low      = 15;
      shift_high     = 0;

      for (int burst = 0; burst < BURSTS; burst++) begin
        source.tsc = gsm_tsc(burst % 8);
        source.make_burst(raw, bits);
        equalize_burst(raw, LAMBDA, source.tsc, words);

        for (int n = 0; n <= 60; n++)
          errors += int'(words[n / 32][n % 32] != bits[n]);
        for (int n = 87; n <= 147; n++)
          errors += int'(words[2 + (n - 87) / 32][(n - 87) % 32] != bits[n]);

        // Clipped samples and saturated taps
        for (int n = 0; n < 148; n++)
          for (int part = 0; part < 4; part++) begin
            component = int'($signed(raw[n][16 * part +: 16]));
            if (component == 32767 || component == -32768)
              clipped++;
          end
        for (int half = 0; half < 2; half++)
          for (int s = 0; s < 61; s++)
            for (int antenna = 0; antenna < 2; antenna++)
              for (int k = 0; k < 5; k++)
                for (int part = 0; part < 2; part++)
                  if (trace_step[half][s].taps[antenna][k][part] == 131071 ||
                      trace_step[half][s].taps[antenna][k][part] == -131072)
                    saturated_taps++;

        if (trace_training.shift < shift_low)
          shift_low = trace_training.shift;
        if (trace_training.shift > shift_high)
          shift_high = trace_training.shift;
      end

      rate = real'(errors) / (BURSTS * 122);
      $display("taps %0.0f noise %0.1f C/I %0.0f dB: bit errors %0d (rate %0.5f, limit %0.3f), shift %0d to %0d, clipped components %0.3f%%, saturated taps %0d",
               CASE_TAP[index], CASE_NOISE[index], CASE_CI_DB[index], errors, rate, CASE_LIMIT[index],
               shift_low, shift_high, 100.0 * clipped / (BURSTS * 148 * 4), saturated_taps);
      if (rate > CASE_LIMIT[index])
        failed = 1;
    end

    if (failed) begin
      $display("MODEL FAIL");
      $error("model test failed");
    end
    else
      $display("MODEL PASS");
    $finish;
  end
endmodule
