// ============================================================================
// test_high_doppler.sv
// Error-free decisions at 420 Hz Doppler and LAMBDA 0xE000
// ============================================================================

module test_high_doppler;
  import eq_model_pkg::*;
  import eq_channel_pkg::*;

  localparam int          BURSTS = 200;
  localparam logic [15:0] LAMBDA = 16'hE000;

  burst_source  source;
  burst_raw_t   raw;
  burst_words_t words;
  burst_words_t expected;
  logic [147:0] bits;
  int           errors;
  int           burst_errors;
  int           tentative_errors;
  int           seen3     [2];
  int           seen144   [2];
  int           max_tap;
  int           max_entry;
  int           min_diagonal;
  int           symbol;
  bit           failed;

  function automatic int magnitude(input int value);
    return (value < 0) ? -value : value;
  endfunction

  initial begin
    source                = new(32'd2024);
    source.doppler_hz     = 420.0;
    source.tap_scale      = 2000.0;
    source.noise_sigma[0] = 20.0;
    source.noise_sigma[1] = 20.0;

    errors           = 0;
    burst_errors     = 0;
    tentative_errors = 0;
    seen3            = '{0, 0};
    seen144          = '{0, 0};
    max_tap          = 0;
    max_entry        = 0;
    min_diagonal     = 1 << 23;

    for (int burst = 0; burst < BURSTS; burst++) begin
      source.tsc = gsm_tsc(burst % 8);
      source.make_burst(raw, bits);
      equalize_burst(raw, LAMBDA, source.tsc, words);

      // Expected words from the transmitted bits
      for (int w = 0; w < 4; w++) begin
        expected[w] = '0;
        for (int i = 0; i < 32; i++) begin
          symbol = (w < 2) ? 32 * w + i : 87 + 32 * (w - 2) + i;
          if ((w < 2 && symbol <= 60) || (w >= 2 && symbol <= 147))
            expected[w][i] = bits[symbol];
        end
      end

      // Decision errors
      for (int w = 0; w < 4; w++)
        errors += $countones(words[w] ^ expected[w]);
      if (words != expected) begin
        burst_errors++;
        $display("burst %0d errors: %h %h %h %h expected %h %h %h %h", burst,
                 words[0], words[1], words[2], words[3],
                 expected[0], expected[1], expected[2], expected[3]);
      end
      if (words[0][3] == bits[3])
        seen3[bits[3]]++;
      if (words[3][144 - 119] == bits[144])
        seen144[bits[144]]++;

      // Tentative decisions and ranges from the trace
      for (int half = 0; half < 2; half++)
        for (int s = 2; s < 61; s++) begin
          symbol = (half == 0) ? 60 - (s - 2) : 87 + (s - 2);
          if (trace_step[half][s].tentative != bits[symbol])
            tentative_errors++;
          for (int antenna = 0; antenna < 2; antenna++) begin
            for (int k = 0; k < 5; k++)
              for (int component = 0; component < 2; component++)
                if (magnitude(trace_step[half][s].taps[antenna][k][component]) > max_tap)
                  max_tap = magnitude(trace_step[half][s].taps[antenna][k][component]);
            for (int entry = 0; entry < 15; entry++)
              if (magnitude(trace_step[half][s].matrix[antenna][entry]) > max_entry)
                max_entry = magnitude(trace_step[half][s].matrix[antenna][entry]);
            for (int i = 0; i < 5; i++)
              if (trace_step[half][s].matrix[antenna][matrix_index(i, i)] < min_diagonal)
                min_diagonal = trace_step[half][s].matrix[antenna][matrix_index(i, i)];
          end
        end
    end

    $display("bursts %0d, bit errors %0d, bursts with errors %0d, tentative errors %0d",
             BURSTS, errors, burst_errors, tentative_errors);
    $display("symbol 3 correct as 0/1: %0d/%0d, symbol 144 correct as 0/1: %0d/%0d",
             seen3[0], seen3[1], seen144[0], seen144[1]);
    $display("largest tap %0d, largest matrix entry %0d, smallest diagonal %0d",
             max_tap, max_entry, min_diagonal);

    failed = (errors != 0) || seen3[0] == 0 || seen3[1] == 0 || seen144[0] == 0 || seen144[1] == 0;
    if (failed) begin
      $display("MODEL FAIL");
      $error("model test failed");
    end
    else
      $display("MODEL PASS");
    $finish;
  end
endmodule
