// ============================================================================
// test_convergence.sv
// RLS tap convergence on a static complex channel
// ============================================================================

module test_convergence;
  import eq_model_pkg::*;
  import eq_channel_pkg::*;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam logic [15:0] TRACK_LAMBDA    = 16'hE000;
  localparam int          TRACK_STEPS     = 60;
  localparam int          TRACK_SETTLE    = 40;
  localparam real         TRACK_NOISE     = 2.0;
  localparam int          TRACK_TOLERANCE = 16;

  localparam logic [15:0] BURST_LAMBDA    = 16'hF800;
  localparam int          BURSTS          = 20;
  localparam real         BURST_NOISE     = 5.0;
  localparam int          BURST_TOLERANCE = 16;

  // Static channel in sample LSB, tap by component
  localparam int TRUE_TAPS [5][2] = '{'{1500, -700}, '{-900, 1200}, '{600, 400},
                                      '{-300, -800}, '{200, 100}};

  burst_source   source;
  antenna_taps_t taps;
  antenna_taps_t reference_taps;
  matrix_t       matrix;
  matrix_t       reference_matrix;
  regressor_t    u;
  rls_detail_t   detail;
  rls_detail_t   reference_detail;
  int            sample [2];
  int            symbol [TRACK_STEPS + 4];
  int            linv;
  int            deviation;
  int            worst_track;
  int            worst_burst;
  int            mismatches;
  int            errors;
  real           clean;
  burst_raw_t    raw;
  burst_words_t  words;
  logic [147:0]  bits;
  int            expected;
  int            tap;
  bit            failed;

  function automatic int magnitude(input int value);
    return (value < 0) ? -value : value;
  endfunction

  // Error taken as its conjugate, as a wrong reading of the transpose would
  function automatic void conjugated_tap_update(inout antenna_taps_t taps, input regressor_t u,
                                                input int sample [2], inout rls_detail_t detail);
    longint correction;
    for (int component = 0; component < 2; component++) begin
      detail.error[component] = 4 * longint'(sample[component]);
      for (int i = 0; i < 5; i++)
        detail.error[component] -= u[i] * longint'(taps[i][component]);
    end
    for (int i = 0; i < 5; i++)
      for (int component = 0; component < 2; component++) begin
        correction = sat(rnd(longint'(detail.gain[i]) * ((component == 0) ? detail.error[0] : -detail.error[1]), 20), 18);
        taps[i][component] = int'(sat(longint'(taps[i][component]) + correction, 18));
      end
  endfunction

  initial begin
    failed = 0;

    // ========================================================================
    // Tracking from zero taps with known symbols
    // ========================================================================

    source = new(32'd77);
    for (int n = 0; n < TRACK_STEPS + 4; n++)
      symbol[n] = source.random_bit() ? -1 : 1;

    linv = recip(longint'(TRACK_LAMBDA) <<< 4);
    initial_matrix(1, matrix);
    reference_matrix = matrix;
    for (int i = 0; i < 5; i++)
      for (int component = 0; component < 2; component++) begin
        taps[i][component]           = 0;
        reference_taps[i][component] = 0;
      end

    worst_track = 0;
    mismatches  = 0;
    for (int n = 0; n < TRACK_STEPS; n++) begin
      for (int i = 0; i < 5; i++)
        u[i] = symbol[n + 4 - i];
      for (int component = 0; component < 2; component++) begin
        clean = 0.0;
        for (int k = 0; k < 5; k++)
          clean += TRUE_TAPS[k][component] * u[k];
        sample[component] = int'($floor(clean + TRACK_NOISE * source.gaussian() + 0.5));
      end

      rls_gain(matrix, u, TRACK_LAMBDA, detail);
`ifdef CONJUGATE_ERROR
      conjugated_tap_update(taps, u, sample, detail);
`else
      tap_update(taps, u, sample, detail);
`endif
      matrix_update(matrix, detail, linv);

`ifndef CONJUGATE_ERROR
      // The pieces must equal the whole update
      rls_update(reference_taps, reference_matrix, u, sample, TRACK_LAMBDA, linv, reference_detail);
      if (reference_taps != taps || reference_matrix != matrix)
        mismatches++;
`endif

      if (n >= TRACK_SETTLE)
        for (int k = 0; k < 5; k++)
          for (int component = 0; component < 2; component++) begin
            deviation = magnitude(taps[k][component] - 4 * TRUE_TAPS[k][component]);
            if (deviation > worst_track)
              worst_track = deviation;
          end
    end

    $display("tracking: largest tap deviation %0d after step %0d (limit %0d), piecewise mismatches %0d",
             worst_track, TRACK_SETTLE, TRACK_TOLERANCE, mismatches);
    $display("tracking: final taps g0 (%0d, %0d) g1 (%0d, %0d) g4 (%0d, %0d)",
             taps[0][0], taps[0][1], taps[1][0], taps[1][1], taps[4][0], taps[4][1]);
    if (worst_track > TRACK_TOLERANCE || mismatches != 0)
      failed = 1;

    // ========================================================================
    // Whole bursts on a static channel
    // ========================================================================

    source                = new(32'd78);
    source.doppler_hz     = 0.0;
    source.tap_scale      = 2000.0;
    source.noise_sigma[0] = BURST_NOISE;
    source.noise_sigma[1] = BURST_NOISE;

    worst_burst = 0;
    errors      = 0;
    for (int burst = 0; burst < BURSTS; burst++) begin
      source.tsc = gsm_tsc(burst % 8);
      source.make_burst(raw, bits);
      equalize_burst(raw, BURST_LAMBDA, source.tsc, words);

      for (int n = 0; n <= 60; n++)
        errors += int'(words[n / 32][n % 32] != bits[n]);
      for (int n = 87; n <= 147; n++)
        errors += int'(words[2 + (n - 87) / 32][(n - 87) % 32] != bits[n]);

      // Taps after the last update of each half
      for (int half = 0; half < 2; half++)
        for (int antenna = 0; antenna < 2; antenna++)
          for (int k = 0; k < 5; k++) begin
            tap = (half == 0) ? 4 - k : k;
            for (int component = 0; component < 2; component++) begin
              expected  = int'($floor(4.0 * source.true_tap(antenna, tap, 0, component) + 0.5));
              deviation = magnitude(trace_step[half][60].taps[antenna][k][component] - expected);
              if (deviation > worst_burst)
                worst_burst = deviation;
            end
          end
    end

    $display("bursts: largest tap deviation at step 60 %0d (limit %0d), bit errors %0d",
             worst_burst, BURST_TOLERANCE, errors);
    if (worst_burst > BURST_TOLERANCE || errors != 0)
      failed = 1;

    if (failed) begin
      $display("MODEL FAIL");
      $error("model test failed");
    end
    else
      $display("MODEL PASS");
    $finish;
  end
endmodule
