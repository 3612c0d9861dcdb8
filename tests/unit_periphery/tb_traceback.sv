// ============================================================================
// tb_traceback.sv
// Traceback, tail rule and packing against the model
// ============================================================================

`timescale 1ns/1ps

module tb_traceback;

  import eq_model_pkg::*;

  localparam int BURSTS = 12;

  logic             clk = 1'b0;
  logic             rst_n = 1'b0;
  logic             survivor_valid = 1'b0;
  logic             survivor_half = 1'b0;
  logic [5:0]       survivor_step = 6'd0;
  logic [15:0]      survivor_bits = 16'd0;
  logic             end_valid = 1'b0;
  logic             end_half = 1'b0;
  logic [3:0]       end_state = 4'd0;
  logic [1:0]       frame_carrier = 2'd0;
  logic [1:0]       svmem_enable;
  logic [1:0]       svmem_write;
  logic [1:0][7:0]  svmem_address;
  logic [15:0]      svmem_wdata;
  logic [1:0][15:0] svmem_rdata;
  logic             dec_valid;
  logic             dec_ready = 1'b0;
  logic [31:0]      dec_data;
  logic [1:0]       dec_carrier;
  logic             dec_half;
  logic [1:0]       dec_word;
  logic             survivor_free;
  logic             burst_done;

  always #5 clk = ~clk;

  traceback dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .survivor_valid (survivor_valid),
    .survivor_half  (survivor_half),
    .survivor_step  (survivor_step),
    .survivor_bits  (survivor_bits),
    .end_valid      (end_valid),
    .end_half       (end_half),
    .end_state      (end_state),
    .frame_carrier  (frame_carrier),
    .svmem_enable   (svmem_enable),
    .svmem_write    (svmem_write),
    .svmem_address  (svmem_address),
    .svmem_wdata    (svmem_wdata),
    .svmem_rdata    (svmem_rdata),
    .dec_valid      (dec_valid),
    .dec_ready      (dec_ready),
    .dec_data       (dec_data),
    .dec_carrier    (dec_carrier),
    .dec_half       (dec_half),
    .dec_word       (dec_word),
    .survivor_free  (survivor_free),
    .burst_done     (burst_done)
  );

  sram_256x16 u_svmem0 (
    .clk     (clk),
    .enable  (svmem_enable[0]),
    .write   (svmem_write[0]),
    .address (svmem_address[0]),
    .wdata   (svmem_wdata),
    .rdata   (svmem_rdata[0])
  );

  sram_256x16 u_svmem1 (
    .clk     (clk),
    .enable  (svmem_enable[1]),
    .write   (svmem_write[1]),
    .address (svmem_address[1]),
    .wdata   (svmem_wdata),
    .rdata   (svmem_rdata[1])
  );

  // --------------------------------------------------------------------------
  // Expected words, in output order
  // --------------------------------------------------------------------------

  typedef struct {
    logic [31:0] data;
    logic [1:0]  carrier;
    logic        half;
    logic [1:0]  word;
  } word_t;

  word_t expected [$];
  int    errors = 0;
  int    taken = 0;
  int    done_count = 0;
  int    stall_mode = 0;

  // Receiver, with phases of long stalls that fill both buffers
  always @(negedge clk) begin
    case (stall_mode)
      0:       dec_ready <= 1'b1;
      1:       dec_ready <= ($urandom_range(0, 2) == 0);
      default: dec_ready <= 1'b0;
    endcase
  end

  always @(posedge clk) begin
    if (rst_n && dec_valid && dec_ready) begin
      if (expected.size() == 0) begin
        $display("ERROR unexpected word %h", dec_data);
        errors++;
      end else begin
        word_t head;
        head = expected.pop_front();
        if (dec_data !== head.data || dec_carrier !== head.carrier || dec_half !== head.half || dec_word !== head.word) begin
          $display("ERROR word %0d got %h c%0d h%0d w%0d expected %h c%0d h%0d w%0d", taken,
                   dec_data, dec_carrier, dec_half, dec_word, head.data, head.carrier, head.half, head.word);
          errors++;
        end
      end
      taken++;
    end
    if (burst_done) begin
      done_count++;
      if (taken % 4 != 0) begin
        $display("ERROR burst_done after word %0d", taken);
        errors++;
      end
    end
  end

  // Output holds while not taken
  logic        held_valid;
  logic [36:0] held_value;

  always @(posedge clk) begin
    if (held_valid && !(dec_valid && {dec_data, dec_carrier, dec_half, dec_word} == held_value)) begin
      $display("ERROR output changed before it was taken");
      errors++;
    end
    held_valid <= dec_valid && !dec_ready;
    held_value <= {dec_data, dec_carrier, dec_half, dec_word};
  end

  // --------------------------------------------------------------------------
  // Bursts as the add-compare-select delivers them
  // --------------------------------------------------------------------------

  task automatic run_burst(input int burst);
    logic [15:0] survivors [2][STEPS];
    logic [60:0] decisions;
    int          start [2];
    int          carrier;
    word_t       item;

    carrier = $urandom_range(0, 3);
    for (int half = 0; half < 2; half++) begin
      for (int step = 0; step < STEPS; step++) begin
        survivors[half][step] = 16'($urandom);
      end
      start[half] = (burst < 4) ? 8 * ((burst >> half) & 1) : 8 * $urandom_range(0, 1);
    end

    for (int half = 0; half < 2; half++) begin
      logic [31:0] word0;
      logic [31:0] word1;
      traceback(survivors[half], start[half], decisions);
      pack_half(decisions, half, word0, word1);
      item.carrier = 2'(carrier);
      item.half    = half[0];
      item.word    = 2'd0;
      item.data    = word0;
      expected.push_back(item);
      item.word    = 2'd1;
      item.data    = word1;
      expected.push_back(item);
    end

    for (int frame = 0; frame < 2 * STEPS; frame++) begin
      int half;
      int step;
      half = frame % 2;
      step = frame / 2;
      @(negedge clk);
      frame_carrier = 2'(carrier);
      repeat (9) @(negedge clk);
      survivor_valid = 1'b1;
      survivor_half  = half[0];
      survivor_step  = 6'(step);
      survivor_bits  = survivors[half][step];
      @(negedge clk);
      survivor_valid = 1'b0;
      if (step == STEPS - 1) begin
        end_valid = 1'b1;
        end_half  = half[0];
        end_state = 4'(start[half]);
        @(negedge clk);
        end_valid = 1'b0;
        repeat (52) @(negedge clk);
      end else begin
        repeat (53) @(negedge clk);
      end
    end
  endtask

  initial begin
    int waited;
    int full_seen;
    full_seen = 0;
    repeat (4) @(posedge clk);
    rst_n = 1'b1;

    for (int burst = 0; burst < BURSTS; burst++) begin
      stall_mode = (burst >= 4 && burst < 7) ? 2 : (burst % 2);

      // The sequencer asks for a free buffer 48 cycles before the first frame
      waited = 0;
      while (!survivor_free) begin
        @(negedge clk);
        waited++;
        if (waited == 3000) begin
          stall_mode = 1;
          full_seen  = 1;
        end
      end
      repeat (48) @(negedge clk);
      run_burst(burst);
    end

    stall_mode = 1;
    repeat (2000) @(negedge clk);

    if (expected.size() != 0) begin
      $display("ERROR %0d words not delivered", expected.size());
      errors++;
    end
    if (!full_seen) begin
      $display("ERROR both buffers never filled");
      errors++;
    end
    if (done_count != BURSTS) begin
      $display("ERROR %0d burst_done pulses for %0d bursts", done_count, BURSTS);
      errors++;
    end
    $display("%0d words, %0d errors", taken, errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule
