// ============================================================================
// tb_training_correlator.sv
// Correlator outputs against the reference model
// ============================================================================

`timescale 1ns/1ps

module tb_training_correlator;

  import eq_model_pkg::*;

  localparam int BURSTS = 40;

  logic             clk = 1'b0;
  logic             rst_n = 1'b0;
  logic             train_valid;
  logic [1:0]       train_carrier;
  logic             train_slot;
  logic             train_take;
  logic [3:0][15:0] lambda;
  logic [3:0][25:0] tsc;
  logic             corr_read_valid;
  logic [1:0]       corr_read_carrier;
  logic [8:0]       corr_read_address;
  logic             corr_read_grant;
  logic [3:0][63:0] sample_data;
  logic             init_valid;
  logic             init_antenna;
  logic [7:0]       init_address;
  logic [63:0]      init_data;
  logic             init_ready;
  logic             train_done;
  logic [1:0]       train_done_carrier;
  logic             train_done_slot;
  logic [3:0]       train_shift;
  logic [15:0]      train_lambda;
  logic [23:0]      train_linv;
  logic [5:0]       train_known_a;
  logic [5:0]       train_known_b;

  always #5 clk = ~clk;

  training_correlator dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .test_enable        (1'b0),
    .train_valid        (train_valid),
    .train_carrier      (train_carrier),
    .train_slot         (train_slot),
    .train_take         (train_take),
    .lambda             (lambda),
    .tsc                (tsc),
    .corr_read_valid    (corr_read_valid),
    .corr_read_carrier  (corr_read_carrier),
    .corr_read_address  (corr_read_address),
    .corr_read_grant    (corr_read_grant),
    .sample_data        (sample_data),
    .init_valid         (init_valid),
    .init_antenna       (init_antenna),
    .init_address       (init_address),
    .init_data          (init_data),
    .init_ready         (init_ready),
    .train_done         (train_done),
    .train_done_carrier (train_done_carrier),
    .train_done_slot    (train_done_slot),
    .train_shift        (train_shift),
    .train_lambda       (train_lambda),
    .train_linv         (train_linv),
    .train_known_a      (train_known_a),
    .train_known_b      (train_known_b)
  );

  // --------------------------------------------------------------------------
  // Sample memories with the read latency of the sample writer
  // --------------------------------------------------------------------------

  logic [63:0] memory [4][512];
  logic [3:0]  deny_read;
  logic [63:0] read_stage [4];
  int          errors = 0;
  int          checks = 0;

  assign corr_read_grant = corr_read_valid && !deny_read[corr_read_carrier];

  always_ff @(posedge clk) begin
    for (int carrier = 0; carrier < 4; carrier++) begin
      if (corr_read_grant && (corr_read_carrier == 2'(carrier))) begin
        read_stage[carrier] <= memory[carrier][corr_read_address];
      end else if (deny_read[carrier]) begin
        read_stage[carrier] <= {$urandom, $urandom};
      end
      sample_data[carrier] <= read_stage[carrier];
    end
    deny_read  <= 4'($urandom_range(0, 15)) & {4{$urandom_range(0, 3) == 0}};
    init_ready <= ($urandom_range(0, 3) != 0);
  end

  // --------------------------------------------------------------------------
  // Expected writes
  // --------------------------------------------------------------------------

  logic [63:0] expected_word [2][16];
  logic [47:0] written;

  function automatic logic [63:0] tap_word(input training_t training, input int antenna, input int half, input int word);
    burst_taps_t taps;
    logic [17:0] component [12];
    half_initial_taps(training, half, taps);
    for (int index = 0; index < 12; index++) begin
      component[index] = 18'd0;
    end
    for (int k = 0; k < 5; k++) begin
      component[2 * k]     = 18'(taps[antenna][k][0]);
      component[2 * k + 1] = 18'(taps[antenna][k][1]);
    end
    return {10'd0, component[3 * word + 2], component[3 * word + 1], component[3 * word]};
  endfunction

  function automatic logic [63:0] matrix_word(input int q, input int word);
    matrix_t matrix;
    logic [63:0] value;
    initial_matrix(q, matrix);
    value = 64'd0;
    value[23:0] = 24'(matrix[2 * word]);
    if (2 * word + 1 < 15) begin
      value[47:24] = 24'(matrix[2 * word + 1]);
    end
    return value;
  endfunction

  // Bit j - 1 is d(-j)
  function automatic logic [5:0] known_bits(input logic [25:0] code, input int half);
    logic [5:0] bits;
    for (int j = 1; j <= 6; j++) begin
      bits[j - 1] = training_decision(code, half, j);
    end
    return bits;
  endfunction

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------

  task automatic fill_burst(input int carrier, input int slot, input int scale);
    for (int symbol = 0; symbol < 256; symbol++) begin
      logic [63:0] word;
      for (int lane = 0; lane < 4; lane++) begin
        int value;
        case (scale)
          0:       value = $signed(16'($urandom)) >>> 12;
          1:       value = $signed(16'($urandom)) >>> 4;
          2:       value = ($urandom_range(0, 1) != 0) ? 32767 : -32768;
          default: value = $signed(16'($urandom));
        endcase
        word[16 * lane +: 16] = 16'(value);
      end
      memory[carrier][{slot[0], 8'(symbol)}] = word;
    end
  endtask

  initial begin
    int          carrier;
    int          slot;
    int          cycles;
    logic [15:0] lambda_value;
    logic [25:0] tsc_value;
    sample_array_t samples;
    training_t   training;

    train_valid   = 1'b0;
    train_carrier = 2'd0;
    train_slot    = 1'b0;
    lambda        = '0;
    tsc           = '0;
    repeat (4) @(posedge clk);
    rst_n = 1'b1;

    for (int burst = 0; burst < BURSTS; burst++) begin
      carrier = $urandom_range(0, 3);
      slot    = $urandom_range(0, 1);
      fill_burst(carrier, slot, burst % 4);
      if (burst == 0) begin
        lambda_value = 16'hE000;
      end else if (burst == 1) begin
        lambda_value = 16'hFFFF;
      end else begin
        lambda_value = 16'($urandom_range(16'hE000, 16'hFFFF));
      end
      tsc_value = 26'($urandom);

      // Other carriers hold different values to catch a wrong snapshot
      for (int other = 0; other < 4; other++) begin
        lambda[other] = 16'($urandom_range(16'hE000, 16'hFFFF));
        tsc[other]    = 26'($urandom);
      end
      lambda[carrier] = lambda_value;
      tsc[carrier]    = tsc_value;

      // Reference
      for (int symbol = 0; symbol < 148; symbol++) begin
        for (int antenna = 0; antenna < 2; antenna++) begin
          for (int component = 0; component < 2; component++) begin
            samples[symbol][antenna][component] = int'($signed(memory[carrier][{slot[0], 8'(symbol)}][32 * antenna + 16 * component +: 16]));
          end
        end
      end
      correlate(samples, tsc_value, lambda_value, training);

      written = '0;
      @(negedge clk);
      train_valid   = 1'b1;
      train_carrier = 2'(carrier);
      train_slot    = slot[0];
      @(posedge clk);
      while (!train_take) begin
        @(posedge clk);
      end
      @(negedge clk);
      train_valid = 1'b0;

      // Registers change after the take and must not matter
      lambda[carrier] = 16'hE000 ^ 16'($urandom_range(0, 8191));
      tsc[carrier]    = ~tsc_value;

      cycles = 0;
      while (!train_done) begin
        @(posedge clk);
        cycles++;
        if (init_valid && init_ready) begin
          int antenna;
          int half;
          int word;
          logic [63:0] expected;
          antenna = int'(init_antenna);
          half    = int'(init_address[4]);
          word    = int'(init_address[3:0]);
          if (init_address[7:5] != {2'(carrier), slot[0]} || word > 11) begin
            $display("ERROR burst %0d write address %h", burst, init_address);
            errors++;
          end else begin
            expected = (word < 8) ? matrix_word(training.q[antenna], word) : tap_word(training, antenna, half, word - 8);
            checks++;
            if (init_data !== expected) begin
              $display("ERROR burst %0d antenna %0d half %0d word %0d got %h expected %h", burst, antenna, half, word, init_data, expected);
              errors++;
            end
            written[24 * antenna + 12 * half + word] = 1'b1;
          end
        end
        if (cycles > 5000) begin
          $display("ERROR burst %0d no done", burst);
          errors++;
          break;
        end
      end

      checks++;
      if (written != {48{1'b1}}) begin
        $display("ERROR burst %0d words written %h", burst, written);
        errors++;
      end

      checks++;
      if (train_done_carrier != 2'(carrier) || train_done_slot != slot[0] || train_lambda != lambda_value ||
          train_shift != 4'(training.shift) || train_linv != 24'(training.linv) ||
          train_known_a != known_bits(tsc_value, 0) || train_known_b != known_bits(tsc_value, 1)) begin
        $display("ERROR burst %0d done fields: shift %0d/%0d linv %0d/%0d lambda %h/%h", burst,
                 train_shift, training.shift, train_linv, training.linv, train_lambda, lambda_value);
        errors++;
      end
      if (burst < 4) begin
        $display("burst %0d carrier %0d slot %0d q %0d/%0d shift %0d linv %0d cycles %0d", burst, carrier, slot,
                 training.q[0], training.q[1], training.shift, training.linv, cycles);
      end
    end

    $display("%0d checks, %0d errors", checks, errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule
