// ============================================================================
// tb_eq_sequencer.sv
// Frame schedule, loads, sample reads and slot release
// ============================================================================

`timescale 1ns/1ps

module tb_eq_sequencer;

  logic             clk = 1'b0;
  logic             rst_n = 1'b0;
  logic             burst_complete = 1'b0;
  logic [1:0]       burst_carrier = '0;
  logic             burst_slot = 1'b0;
  logic             train_valid;
  logic [1:0]       train_carrier;
  logic             train_slot;
  logic             train_take;
  logic             train_done = 1'b0;
  logic [1:0]       train_done_carrier = '0;
  logic             train_done_slot = 1'b0;
  logic [3:0]       train_shift = '0;
  logic [15:0]      train_lambda = '0;
  logic [23:0]      train_linv = '0;
  logic [5:0]       train_known_a = '0;
  logic [5:0]       train_known_b = '0;
  logic             survivor_free = 1'b1;
  logic             burst_done = 1'b0;
  logic             seq_read_valid;
  logic [1:0]       seq_read_carrier;
  logic [8:0]       seq_read_address;
  logic [3:0][63:0] sample_data;
  logic             release_valid;
  logic [1:0]       release_carrier;
  logic             release_slot;
  logic             frame_start;
  logic             frame_start_metric;
  logic             frame_start_acs;
  logic             frame_half;
  logic [5:0]       frame_step;
  logic [63:0]      frame_sample;
  logic [63:0]      frame_sample_lag;
  logic [1:0]       frame_carrier;
  logic             frame_slot;
  logic [3:0]       frame_shift;
  logic [15:0]      frame_lambda;
  logic [23:0]      frame_linv;
  logic [5:0]       frame_known;
  logic             load_start;
  logic [1:0]       load_carrier;
  logic             load_slot;
  logic [15:0]      core_status;

  always #5 clk = ~clk;

  eq_sequencer dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .test_enable        (1'b0),
    .burst_complete     (burst_complete),
    .burst_carrier      (burst_carrier),
    .burst_slot         (burst_slot),
    .train_valid        (train_valid),
    .train_carrier      (train_carrier),
    .train_slot         (train_slot),
    .train_take         (train_take),
    .train_done         (train_done),
    .train_done_carrier (train_done_carrier),
    .train_done_slot    (train_done_slot),
    .train_shift        (train_shift),
    .train_lambda       (train_lambda),
    .train_linv         (train_linv),
    .train_known_a      (train_known_a),
    .train_known_b      (train_known_b),
    .survivor_free      (survivor_free),
    .burst_done         (burst_done),
    .seq_read_valid     (seq_read_valid),
    .seq_read_carrier   (seq_read_carrier),
    .seq_read_address   (seq_read_address),
    .sample_data        (sample_data),
    .release_valid      (release_valid),
    .release_carrier    (release_carrier),
    .release_slot       (release_slot),
    .frame_start        (frame_start),
    .frame_start_metric (frame_start_metric),
    .frame_start_acs    (frame_start_acs),
    .frame_half         (frame_half),
    .frame_step         (frame_step),
    .frame_sample       (frame_sample),
    .frame_sample_lag   (frame_sample_lag),
    .frame_carrier      (frame_carrier),
    .frame_slot         (frame_slot),
    .frame_shift        (frame_shift),
    .frame_lambda       (frame_lambda),
    .frame_linv         (frame_linv),
    .frame_known        (frame_known),
    .load_start         (load_start),
    .load_carrier       (load_carrier),
    .load_slot          (load_slot),
    .core_status        (core_status)
  );

  int errors = 0;
  int checks = 0;

  task automatic expect_true(input string what, input bit condition);
    checks++;
    if (!condition) begin
      $display("ERROR %0t %s", $time, what);
      errors++;
    end
  endtask

  // Copies of the frame start for the branch metrics and the ACS
  always @(posedge clk) begin
    if (rst_n)
      expect_true("frame start copies equal frame_start",
                  frame_start_metric === frame_start && frame_start_acs === frame_start);
  end

  // --------------------------------------------------------------------------
  // Sample memories, a word names its own carrier and address
  // --------------------------------------------------------------------------

  function automatic logic [63:0] pattern(input int carrier, input int address);
    return {16'hA5A5, 8'(carrier), 8'(address >> 8), 8'(address), 24'h5A5A5A};
  endfunction

  logic [63:0] stage [4];
  logic [8:0]  last_read [4];

  always @(posedge clk) begin
    for (int carrier = 0; carrier < 4; carrier++) begin
      if (seq_read_valid && seq_read_carrier == 2'(carrier)) begin
        stage[carrier] <= pattern(carrier, int'(seq_read_address));
      end
      sample_data[carrier] <= stage[carrier];
    end
  end

  // --------------------------------------------------------------------------
  // Correlator stand-in, records in training order
  // --------------------------------------------------------------------------

  typedef struct {
    int          carrier;
    int          slot;
    logic [55:0] record;
  } burst_t;

  burst_t training [$];
  burst_t trained [$];
  int     train_delay = 200;

  logic correlator_idle = 1'b1;

  assign train_take = train_valid && correlator_idle;

  initial begin
    forever begin
      @(negedge clk);
      #1;
      while (train_take) begin
        burst_t item;
        item.carrier = int'(train_carrier);
        item.slot    = int'(train_slot);
        item.record  = {$urandom, $urandom};
        @(negedge clk);
        correlator_idle = 1'b0;
        repeat ($urandom_range(train_delay / 2, train_delay)) @(negedge clk);
        train_done         = 1'b1;
        train_done_carrier = 2'(item.carrier);
        train_done_slot    = item.slot[0];
        {train_known_b, train_known_a, train_linv, train_lambda, train_shift} = item.record;
        trained.push_back(item);
        @(negedge clk);
        train_done      = 1'b0;
        correlator_idle = 1'b1;
        #1;
      end
    end
  end

  expect_take: assert property (@(posedge clk) train_take |-> train_valid);

  // --------------------------------------------------------------------------
  // Frame checker
  // --------------------------------------------------------------------------

  longint cycle = 0;
  longint last_frame_cycle = -1;
  longint load_cycle = -1;
  longint last_b60_cycle = -1;
  int     frame_index = 0;
  int     bursts_run = 0;
  int     back_to_back = 0;
  burst_t current;
  int     load_pending = 0;
  int     load_expected_carrier;
  int     load_expected_slot;
  int     released [8];

  always @(posedge clk) cycle++;

  always @(posedge clk) begin
    if (rst_n && load_start) begin
      expect_true("load while one is pending", load_pending == 0);
      expect_true("load without a trained burst", trained.size() > 0);
      if (trained.size() > 0) begin
        expect_true("load order", int'(load_carrier) == trained[0].carrier && int'(load_slot) == trained[0].slot);
      end
      if (last_b60_cycle >= 0 && frame_index == 0) begin
        expect_true("load before cycle 16 of the last frame", cycle - last_b60_cycle >= 16);
      end
      load_cycle   = cycle;
      load_pending = 1;
    end

    if (rst_n && release_valid) begin
      released[2 * int'(release_carrier) + int'(release_slot)]++;
      expect_true("release of the running burst", int'(release_carrier) == current.carrier && int'(release_slot) == current.slot);
      expect_true("release before the last frame", frame_index == 121);
    end

    if (rst_n && frame_start) begin
      int half;
      int step;
      int sample_symbol;
      int lag_symbol;
      logic [55:0] record;
      half = frame_index % 2;
      step = frame_index / 2;
      if (frame_index == 0) begin
        expect_true("first frame without a load", load_pending == 1);
        expect_true("load 48 cycles ahead", cycle - load_cycle == 48);
        if (last_b60_cycle >= 0 && cycle - last_b60_cycle == 64) begin
          back_to_back++;
        end
        current = trained.pop_front();
        load_pending = 0;
      end else begin
        expect_true("frames 64 cycles apart", cycle - last_frame_cycle == 64);
      end
      record = current.record;
      sample_symbol = (half == 0) ? 64 - step : 87 + step;
      lag_symbol    = (half == 0) ? 66 - step : 85 + step;
      expect_true($sformatf("frame %0d half/step", frame_index), int'(frame_half) == half && int'(frame_step) == step);
      expect_true("frame carrier/slot", int'(frame_carrier) == current.carrier && int'(frame_slot) == current.slot);
      expect_true($sformatf("frame %0d sample", frame_index), frame_sample == pattern(current.carrier, 256 * current.slot + sample_symbol));
      expect_true($sformatf("frame %0d lag", frame_index), frame_sample_lag == pattern(current.carrier, 256 * current.slot + lag_symbol));
      expect_true("frame record", {frame_linv, frame_lambda, frame_shift} == record[43:0]);
      expect_true("frame known", frame_known == ((half == 0) ? record[49:44] : record[55:50]));
      last_frame_cycle = cycle;
      frame_index++;
      if (frame_index == 122) begin
        expect_true("slot released once", released[2 * current.carrier + current.slot] == 1);
        released[2 * current.carrier + current.slot] = 0;
        last_b60_cycle = cycle;
        frame_index = 0;
        bursts_run++;
      end
    end
  end

  // Outputs hold between frame starts
  logic [63:0] held_sample;

  always @(posedge clk) begin
    if (rst_n && !frame_start && frame_index != 0) begin
      checks++;
      if (frame_sample != held_sample) begin
        $display("ERROR frame sample changed within a frame");
        errors++;
      end
    end
    held_sample <= frame_sample;
  end

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------

  task automatic complete(input int carrier, input int slot);
    @(negedge clk);
    burst_complete = 1'b1;
    burst_carrier  = 2'(carrier);
    burst_slot     = slot[0];
    @(negedge clk);
    burst_complete = 1'b0;
  endtask

  initial begin
    for (int index = 0; index < 8; index++) begin
      released[index] = 0;
    end
    repeat (4) @(posedge clk);
    rst_n = 1'b1;

    // One timeslot of four carriers, back to back
    for (int carrier = 0; carrier < 4; carrier++) begin
      complete(carrier, 0);
      repeat (3) @(negedge clk);
    end
    repeat (10) @(negedge clk);
    expect_true("queued bits", core_status[3:0] != 4'b0000);
    wait (bursts_run == 4);
    expect_true("back to back bursts", back_to_back == 3);

    // A busy survivor memory holds the next burst
    complete(1, 1);
    complete(3, 1);
    survivor_free = 1'b0;
    repeat (2000) @(negedge clk);
    expect_true("no load while no buffer is free", load_pending == 0 && bursts_run == 4);
    survivor_free = 1'b1;
    wait (bursts_run == 6);

    // A burst trained late starts after a pause
    train_delay = 4000;
    complete(2, 1);
    wait (bursts_run == 7);
    repeat (100) @(negedge clk);

    // Completion count
    repeat (5) begin
      @(negedge clk);
      burst_done = 1'b1;
      @(negedge clk);
      burst_done = 1'b0;
    end
    repeat (4) @(negedge clk);
    expect_true("completion count", core_status[15:8] == 8'd5);
    expect_true("idle", core_status[4] == 1'b0 && core_status[3:0] == 4'b0000);

    $display("%0d checks, %0d errors, %0d bursts", checks, errors, bursts_run);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule
