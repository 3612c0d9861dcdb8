// ============================================================================
// correlator_shift_check.sv
// Mutant of the metric shift load against the design
// ============================================================================

// The mutant loads train_shift in every idle cycle outside FINISH, where the
// design loads it in FINISH. train_shift is read only by the sequencer's
// burst records, which load with train_done while scan_en is low, so the
// two agree at every port if they agree whenever train_done is high.
module correlator_shift_check (
  input logic       clk,
  input logic       rst_n,
  input logic       finish,
  input logic       mult_busy,
  input logic [3:0] shift_level,
  input logic [3:0] train_shift,
  input logic       train_done
);

  logic [3:0] mutant_shift;
  logic       started = 1'b0;

  // Start from reset
  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // Mutant register
  always_ff @(posedge clk) begin
    if (!finish && !mult_busy) begin
      mutant_shift <= shift_level;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && train_done) begin
      assert (mutant_shift == train_shift);
    end
  end

endmodule

bind training_correlator correlator_shift_check u_shift_check (
  .clk         (clk),
  .rst_n       (rst_n),
  .finish      (state_q == FINISH),
  .mult_busy   (mult_busy),
  .shift_level (shift_level),
  .train_shift (train_shift),
  .train_done  (train_done)
);
