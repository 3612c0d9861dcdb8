// ============================================================================
// traceback_buffer_check.sv
// Unreset write buffer mutant against the design
// ============================================================================

// The mutant's write buffer keeps its value through a core reset. It is read
// by a survivor write after a burst's first step, by the end state of a half
// and by the ready flag behind it. Where the mutant's register equals the
// design's at each of those reads, every later state and port agrees.
//
// The claim is proved by induction. The lemmas state why no survivor or end
// pulse comes between a core reset and the first step of a burst: only a
// launched burst starts a frame, its first frame carries half A and step 0,
// and the survivor pulse of that frame comes 24 cycles after its start.
module traceback_buffer_check (
  input logic       clk,
  input logic       rst_n,

  // Traceback
  input logic       first_step,
  input logic       next_buffer_q,
  input logic       write_buffer_q,
  input logic       survivor_valid,
  input logic       end_valid,
  input logic       complete_q,

  // Add-compare-select
  input logic [4:0] pulse_q,
  input logic       acs_half,
  input logic [5:0] acs_step,

  // Branch metrics
  input logic [4:0] metric_cycle,

  // Sequencer
  input logic       active_q,
  input logic [5:0] frame_cycle,
  input logic       in_frame_q,
  input logic       new_burst_q,
  input logic       frame_load_q,
  input logic       frame_start_acs,
  input logic       frame_start_metric,
  input logic       frame_half,
  input logic [5:0] frame_step
);

  localparam logic [5:0] PULSE_CYCLE = 6'd24;

  logic mutant_buffer;
  logic first_seen_q;
  logic started = 1'b0;

  // Start from reset
  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // Mutant register, no reset
  always_ff @(posedge clk) begin
    if (rst_n && first_step) begin
      mutant_buffer <= next_buffer_q;
    end
  end

  // First step since the last core reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_seen_q <= 1'b0;
    end else if (first_step) begin
      first_seen_q <= 1'b1;
    end
  end

  always_comb begin
    if (rst_n && started) begin

      // Claim
      if ((survivor_valid && !first_step) || end_valid || complete_q) begin
        assert (mutant_buffer == write_buffer_q);
      end

      // Lemmas
      if (first_seen_q) begin
        assert (mutant_buffer == write_buffer_q);
      end
      assert (frame_start_acs == frame_start_metric);

      if (!first_seen_q) begin
        assert (pulse_q[4:1] == 4'd0);
        assert (!complete_q);
        if (!active_q) begin
          assert (!in_frame_q && !new_burst_q && !frame_load_q);
        end
        if (active_q && !in_frame_q) begin
          assert (new_burst_q && frame_cycle >= 6'd16);
        end
        if (active_q && !in_frame_q && frame_cycle == 6'd63) begin
          assert (frame_load_q);
        end
        if (frame_load_q) begin
          assert (active_q && !in_frame_q && new_burst_q && frame_cycle == 6'd63);
        end
        if (!in_frame_q) begin
          assert (metric_cycle == 5'd0 && pulse_q == 5'd0);
        end
        if (in_frame_q) begin
          assert (!frame_half && frame_step == 6'd0 && !new_burst_q && frame_cycle <= PULSE_CYCLE);
        end
        if (in_frame_q && frame_cycle == 6'd0) begin
          assert (frame_start_acs && metric_cycle == 5'd0);
        end
        if (in_frame_q && frame_cycle != 6'd0) begin
          assert (metric_cycle == 5'(frame_cycle));
        end
        if (frame_start_acs) begin
          assert (in_frame_q && frame_cycle == 6'd0 && !frame_half && frame_step == 6'd0);
        end
        if (pulse_q[0] || metric_cycle != 5'd0) begin
          assert (!acs_half && acs_step == 6'd0);
        end
        if (in_frame_q && frame_cycle == PULSE_CYCLE) begin
          assert (pulse_q[0]);
        end
        if (pulse_q[0]) begin
          assert (in_frame_q && frame_cycle == PULSE_CYCLE);
        end
      end
    end
  end

endmodule

bind damietta_eq traceback_buffer_check u_buffer_check (
  .clk                (clk),
  .rst_n              (u_traceback.rst_n),
  .first_step         (u_traceback.first_step),
  .next_buffer_q      (u_traceback.next_buffer_q),
  .write_buffer_q     (u_traceback.write_buffer_q),
  .survivor_valid     (u_traceback.survivor_valid),
  .end_valid          (u_traceback.end_valid),
  .complete_q         (u_traceback.complete_q),
  .pulse_q            (u_acs.pulse_q),
  .acs_half           (u_acs.half_q),
  .acs_step           (u_acs.step_q),
  .metric_cycle       (u_branch_metric.cycle_q),
  .active_q           (u_sequencer.active_q),
  .frame_cycle        (u_sequencer.cycle_q),
  .in_frame_q         (u_sequencer.in_frame_q),
  .new_burst_q        (u_sequencer.new_burst_q),
  .frame_load_q       (u_sequencer.frame_load_q),
  .frame_start_acs    (u_sequencer.frame_start_acs),
  .frame_start_metric (u_sequencer.frame_start_metric),
  .frame_half         (u_sequencer.frame_half),
  .frame_step         (u_sequencer.frame_step)
);
