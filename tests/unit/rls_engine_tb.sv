// ============================================================================
// rls_engine_tb.sv
// RLS engine and tap file against the reference model
// ============================================================================

`timescale 1ns / 1ps

module rls_engine_tb;

  import eq_model_pkg::*;

  parameter int RLS_MULTS = 4;

  // ==========================================================================
  // Clock, reset and design
  // ==========================================================================

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_enable = 1'b0;

  always #4.255 clk = ~clk;

  // Stimulus moves 1 ns after each clock edge, clear of the clock-gated
  // registers of the design
  logic drive_clk;

  assign #1 drive_clk = clk;

  logic                  frame_start;
  logic                  frame_half;
  logic [5:0]            frame_step;
  logic [63:0]           frame_sample_lag;
  logic [1:0]            frame_carrier;
  logic                  frame_slot;
  logic [15:0]           frame_lambda;
  logic [23:0]           frame_linv;
  logic [5:0]            frame_known;
  logic                  load_start;
  logic [1:0]            load_carrier;
  logic                  load_slot;
  logic                  decision_valid;
  logic                  decision;
  logic [1:0][9:0][17:0] active_taps;
  logic [1:0]            tap_update_valid;
  logic [1:0]            tap_update_half;
  logic [1:0][3:0]       tap_update_index;
  logic [1:0][17:0]      tap_update_delta;
  logic                  tap_load_valid;
  logic                  init_valid;
  logic                  init_antenna;
  logic [7:0]            init_address;
  logic [63:0]           init_data;
  logic                  init_ready;
  logic [1:0]            matrix_enable;
  logic [1:0]            matrix_write;
  logic [1:0][7:0]       matrix_address;
  logic [1:0][63:0]      matrix_wdata;
  logic [1:0][63:0]      matrix_rdata;

  rls_engine #(.RLS_MULTS(RLS_MULTS)) u_rls (.*);

  tap_file u_taps (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_enable      (scan_enable),
    .frame_half       (frame_half),
    .tap_update_valid (tap_update_valid),
    .tap_update_half  (tap_update_half),
    .tap_update_index (tap_update_index),
    .tap_update_delta (tap_update_delta),
    .tap_load_valid   (tap_load_valid),
    .active_taps      (active_taps)
  );

  // Matrix memories, read data held until the next read
  logic [63:0] memory [2][256];

  always_ff @(posedge clk) begin
    for (int antenna = 0; antenna < 2; antenna++) begin
      if (matrix_enable[antenna] && matrix_write[antenna])
        memory[antenna][matrix_address[antenna]] <= matrix_wdata[antenna];
      else if (matrix_enable[antenna])
        matrix_rdata[antenna] <= memory[antenna][matrix_address[antenna]];
    end
  end

  // ==========================================================================
  // Burst data
  // ==========================================================================

  localparam int BURSTS = 3;

  // The prefetch reads matrix word 0 in this frame cycle
  localparam int MATRIX_CHECK_CYCLE = 9;

  int errors = 0;
  int checks = 0;

  // Per burst: decision bits d(-6) to d(60), samples x(-2) to x(60)
  logic          bits    [BURSTS][2][-6:60];
  int            samples [BURSTS][2][-2:60][2][2];
  antenna_taps_t reference_taps   [BURSTS][2][2];
  matrix_t       reference_matrix [BURSTS][2][2];
  int            burst_carrier [BURSTS] = '{1, 1, 3};
  int            burst_slot    [BURSTS] = '{0, 1, 0};
  logic [15:0]   burst_lambda  [BURSTS] = '{16'hE000, 16'hF800, 16'hE000};

  function automatic int clip16(input int value);
    return (value > 32767) ? 32767 : (value < -32768) ? -32768 : value;
  endfunction

  task automatic make_burst(input int burst);
    int channel [2][5][2];
    int sum;
    for (int antenna = 0; antenna < 2; antenna++)
      for (int k = 0; k < 5; k++)
        for (int component = 0; component < 2; component++)
          channel[antenna][k][component] = $urandom_range(0, 40000) - 20000;
    for (int half = 0; half < 2; half++) begin
      for (int s = -6; s <= 60; s++)
        bits[burst][half][s] = 1'($urandom_range(0, 1));
      for (int s = -2; s <= 60; s++)
        for (int antenna = 0; antenna < 2; antenna++)
          for (int component = 0; component < 2; component++) begin
            sum = $urandom_range(0, 2000) - 1000;
            for (int k = 0; k < 5; k++)
              if (s - k >= -6)
                sum += (bits[burst][half][s - k] ? -channel[antenna][k][component] : channel[antenna][k][component]) / 4;
            samples[burst][half][s][antenna][component] = clip16(sum);
          end
      for (int antenna = 0; antenna < 2; antenna++) begin
        for (int k = 0; k < 5; k++)
          for (int component = 0; component < 2; component++)
            reference_taps[burst][half][antenna][k][component] = channel[antenna][k][component] + $urandom_range(0, 8000) - 4000;
        initial_matrix(1 + (antenna * 3 + half + burst * 5) % 8, reference_matrix[burst][half][antenna]);
      end
    end
  endtask

  function automatic logic [63:0] sample_word(input int burst, input int half, input int s);
    logic [63:0] word;
    for (int antenna = 0; antenna < 2; antenna++)
      for (int component = 0; component < 2; component++)
        word[32 * antenna + 16 * component +: 16] = 16'(samples[burst][half][s][antenna][component]);
    return word;
  endfunction

  function automatic logic [63:0] matrix_word(input matrix_t matrix, input int word);
    logic [63:0] value;
    value = '0;
    value[23:0] = 24'(matrix[2 * word]);
    if (word < 7)
      value[47:24] = 24'(matrix[2 * word + 1]);
    return value;
  endfunction

  function automatic logic [63:0] tap_word(input antenna_taps_t taps, input int word);
    logic [63:0] value;
    value = '0;
    for (int field = 0; field < 3; field++)
      if (3 * word + field < 10)
        value[18 * field +: 18] = 18'(taps[(3 * word + field) / 2][(3 * word + field) % 2]);
    return value;
  endfunction

  // ==========================================================================
  // Correlator stand-in
  // ==========================================================================

  // Writes the initial matrices and taps of a burst through the init port,
  // while the burst before it runs.
  event write_request;
  event write_done;
  int   write_burst;
  int   init_waits = 0;

  initial begin
    init_valid = 1'b0;
    forever begin
      @(write_request);
      for (int antenna = 0; antenna < 2; antenna++)
        for (int half = 0; half < 2; half++)
          for (int word = 0; word < 12; word++) begin
            init_valid   <= 1'b1;
            init_antenna <= 1'(antenna);
            init_address <= {2'(burst_carrier[write_burst]), 1'(burst_slot[write_burst]), 1'(half), 4'(word)};
            init_data    <= (word < 8) ? matrix_word(reference_matrix[write_burst][half][antenna], word)
                                       : tap_word(reference_taps[write_burst][half][antenna], word - 8);
            @(posedge drive_clk);
            while (!init_ready) begin
              init_waits++;
              @(posedge drive_clk);
            end
          end
      init_valid <= 1'b0;
      -> write_done;
    end
  end

  // ==========================================================================
  // Frames
  // ==========================================================================

  task automatic check_context(input int burst, input int half, input int s, input bit taps_too = 1'b1,
                               input bit matrix_too = 1'b1);
    logic [7:0] address;
    for (int antenna = 0; antenna < 2; antenna++) begin
      for (int k = 0; k < 5 && taps_too; k++)
        for (int component = 0; component < 2; component++) begin
          checks++;
          if ($signed(active_taps[antenna][2 * k + component]) != reference_taps[burst][half][antenna][k][component]) begin
            errors++;
            if (errors < 10)
              $display("tap mismatch burst %0d half %0d step %0d antenna %0d tap %0d.%0d: %0d, expected %0d", burst, half, s,
                       antenna, k, component, $signed(active_taps[antenna][2 * k + component]),
                       reference_taps[burst][half][antenna][k][component]);
          end
        end
      for (int word = 0; word < 8 && matrix_too; word++) begin
        address = {2'(burst_carrier[burst]), 1'(burst_slot[burst]), 1'(half), 1'b0, 3'(word)};
        checks++;
        if (memory[antenna][address][47:0] != matrix_word(reference_matrix[burst][half][antenna], word)[47:0]) begin
          errors++;
          if (errors < 10)
            $display("matrix mismatch burst %0d half %0d step %0d antenna %0d word %0d: %h, expected %h", burst, half, s,
                     antenna, word, memory[antenna][address][47:0],
                     matrix_word(reference_matrix[burst][half][antenna], word)[47:0]);
        end
      end
    end
  endtask

  task automatic pulse_load(input int burst);
    load_carrier <= 2'(burst_carrier[burst]);
    load_slot    <= 1'(burst_slot[burst]);
    load_start   <= 1'b1;
    @(posedge drive_clk);
    load_start <= 1'b0;
  endtask

  // Runs the 122 frames of a burst. With chain set, the next burst's load
  // comes 16 cycles into B60 and its first frame 48 cycles later.
  task automatic run_burst(input int burst, input bit chain);
    int            linv;
    regressor_t    u;
    int            delayed [2];
    rls_detail_t   detail;
    antenna_taps_t taps;
    matrix_t       matrix;
    linv = recip(longint'(burst_lambda[burst]) <<< 4);

    for (int s = 0; s <= 60; s++) begin
      for (int half = 0; half < 2; half++) begin
        frame_start      <= 1'b1;
        frame_half       <= 1'(half);
        frame_step       <= 6'(s);
        frame_sample_lag <= sample_word(burst, half, s - 2);
        frame_carrier    <= 2'(burst_carrier[burst]);
        frame_slot       <= 1'(burst_slot[burst]);
        frame_lambda     <= burst_lambda[burst];
        frame_linv       <= 24'(linv);
        for (int j = 1; j <= 6; j++)
          frame_known[j - 1] <= bits[burst][half][-j];
        @(posedge drive_clk);
        frame_start <= 1'b0;
        check_context(burst, half, s, 1'b1, 1'b0);

        // Matrices once the prefetch of this step may read them
        for (int cycle = 1; cycle < 64; cycle++) begin
          if (cycle == MATRIX_CHECK_CYCLE)
            check_context(burst, half, s, 1'b0, 1'b1);
          decision_valid <= (cycle == eq_pkg::DECISION_CYCLE);
          decision       <= bits[burst][half][s - 2];
          load_start     <= chain && s == 60 && half == 1 && cycle == 16;
          load_carrier   <= 2'(burst_carrier[(burst + 1) % BURSTS]);
          load_slot      <= 1'(burst_slot[(burst + 1) % BURSTS]);
          @(posedge drive_clk);
        end
        load_start <= 1'b0;

        if (s < 60) begin
          for (int i = 0; i < 5; i++)
            u[i] = bits[burst][half][s - 2 - i] ? -1 : 1;
          for (int antenna = 0; antenna < 2; antenna++) begin
            delayed[0] = samples[burst][half][s - 2][antenna][0];
            delayed[1] = samples[burst][half][s - 2][antenna][1];
            taps   = reference_taps[burst][half][antenna];
            matrix = reference_matrix[burst][half][antenna];
            rls_update(taps, matrix, u, delayed, burst_lambda[burst], linv, detail);
            reference_taps[burst][half][antenna]   = taps;
            reference_matrix[burst][half][antenna] = matrix;
          end
        end
      end
    end
  endtask

  // After a burst the matrices must hold the update of step 59, since step
  // 60 writes nothing. The tap file holds the next burst by then.
  task automatic check_idle_burst(input int burst);
    for (int half = 0; half < 2; half++)
      check_context(burst, half, 61, 1'b0);
  endtask

  initial begin
    frame_start    = 1'b0;
    frame_half     = 1'b0;
    frame_step     = '0;
    load_start     = 1'b0;
    decision_valid = 1'b0;
    repeat (10) @(posedge drive_clk);
    rst_n = 1'b1;
    repeat (5) @(posedge drive_clk);

    for (int burst = 0; burst < BURSTS; burst++)
      make_burst(burst);

    // Burst 0 after reset
    write_burst = 0;
    -> write_request;
    @(write_done);
    pulse_load(0);
    repeat (47) @(posedge drive_clk);

    // Burst 1 follows back to back, its initial values written meanwhile
    write_burst = 1;
    -> write_request;
    run_burst(0, 1);
    check_idle_burst(0);
    $display("burst 0 done, %0d checks, %0d errors", checks, errors);

    // Burst 2 after a pause
    write_burst = 2;
    -> write_request;
    run_burst(1, 0);
    check_idle_burst(1);
    $display("burst 1 done, %0d checks, %0d errors", checks, errors);
    repeat (37) @(posedge drive_clk);
    pulse_load(2);
    repeat (47) @(posedge drive_clk);
    run_burst(2, 0);
    repeat (200) @(posedge drive_clk);
    check_idle_burst(2);
    $display("burst 2 done, %0d checks, %0d errors, %0d init waits", checks, errors, init_waits);

    if (errors == 0 && checks > 0)
      $display("PASS rls_engine_tb RLS_MULTS=%0d checks=%0d", RLS_MULTS, checks);
    else
      $display("FAIL rls_engine_tb RLS_MULTS=%0d checks=%0d errors=%0d", RLS_MULTS, checks, errors);
    $finish;
  end

endmodule
