// ============================================================================
// rls_engine.sv
// Decision-directed RLS tap and matrix update
// ============================================================================

module rls_engine #(
  parameter int RLS_MULTS = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_enable,

  // Frame
  input  logic                   frame_start,
  input  logic                   frame_half,
  input  logic [5:0]             frame_step,
  input  logic [63:0]            frame_sample_lag,
  input  logic [1:0]             frame_carrier,
  input  logic                   frame_slot,
  input  logic [15:0]            frame_lambda,
  input  logic [23:0]            frame_linv,
  input  logic [5:0]             frame_known,

  // Tap load of a new burst
  input  logic                   load_start,
  input  logic [1:0]             load_carrier,
  input  logic                   load_slot,

  // Tentative decision
  input  logic                   decision_valid,
  input  logic                   decision,

  // Tap file, antenna index outermost, tap index 2 k + component
  input  logic [1:0][9:0][17:0]  active_taps,
  output logic [1:0]             tap_update_valid,
  output logic [1:0]             tap_update_half,
  output logic [1:0][3:0]        tap_update_index,
  output logic [1:0][17:0]       tap_update_delta,
  output logic                   tap_load_valid,

  // Initial matrices and taps from the correlator
  input  logic                   init_valid,
  input  logic                   init_antenna,
  input  logic [7:0]             init_address,
  input  logic [63:0]            init_data,
  output logic                   init_ready,

  // Matrix memories, index is the antenna
  output logic [1:0]             matrix_enable,
  output logic [1:0]             matrix_write,
  output logic [1:0][7:0]        matrix_address,
  output logic [1:0][63:0]       matrix_wdata,
  input  logic [1:0][63:0]       matrix_rdata
);

  import eq_pkg::*;
  import rls_schedule_pkg::*;

  // ==========================================================================
  // Frame phase and updates in flight
  // ==========================================================================

  // The phase runs on through pauses between bursts so that the last
  // updates of a burst complete. The tap load of a burst sets it to the
  // load cycle, 48 cycles ahead of the burst's first frame, so that every
  // frame starts at phase 0 and the control word needs no override at a
  // frame start. The last updates of a burst end before that load. Entry 0
  // of the history is the newest frame from the cycle after its start.
  logic [5:0] phase;
  logic [5:0] phase_q;
  logic [2:0] live_q;
  logic [2:0] half_q;
  logic [1:0] carrier_q [3];
  logic [2:0] slot_q;

  assign phase = load_start ? 6'(SCHEDULE_LOAD_CYCLE) : phase_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_q <= '0;
      live_q  <= '0;
    end else begin
      phase_q <= phase + 6'd1;
      if (phase == 6'd0)
        live_q <= {live_q[1:0], frame_start && frame_step != 6'(LAST_STEP)};
    end
  end

  always_ff @(posedge clk) begin
    if (phase == 6'd0) begin
      half_q       <= {half_q[1:0], frame_half};
      slot_q       <= {slot_q[1:0], frame_slot};
      carrier_q[2] <= carrier_q[1];
      carrier_q[1] <= carrier_q[0];
      carrier_q[0] <= frame_carrier;
    end
  end

  // The sequencer holds the sample and LAMBDA through the frame, and both are
  // used only inside it. The matrix scaling runs into the next burst's first
  // frame, so linv is held here.
  logic [23:0] linv_q;

  logic frame_clk;

  clock_gate u_frame_gate (
    .clk         (clk),
    .enable      (frame_start),
    .test_enable (scan_enable),
    .gated_clk   (frame_clk)
  );

  always_ff @(posedge frame_clk) begin
    linv_q <= frame_linv;
  end

  // The control word is looked up a cycle ahead
  rls_step_t control      [2];
  rls_step_t control_next [2];
  rls_step_t control_q    [2];

  for (genvar antenna = 0; antenna < 2; antenna++) begin : g_control
    assign control_next[antenna] = rls_control(RLS_MULTS, antenna, phase + 6'd1);

    always_ff @(posedge clk) begin
      control_q[antenna] <= control_next[antenna];
    end

    assign control[antenna] = control_q[antenna];
  end

  // ==========================================================================
  // Regressor
  // ==========================================================================

  // Bit i is dt(s - 2 - i), 1 for a symbol of -1. Each antenna has its own
  // copy, as every bit steers a whole column of the pi sum.
  logic [1:0][4:0] regressor_q;
  logic [3:0]      history_q [2];
  logic [3:0]      older;
  logic [4:0]      regressor;

  assign older     = (frame_step == 6'd0) ? frame_known[5:2] : history_q[half_q[0]];
  assign regressor = {older, decision};

  always_ff @(posedge clk) begin
    if (control[0].decision) begin
      regressor_q          <= {2{regressor}};
      history_q[half_q[0]] <= regressor[3:0];
    end
  end

  // ==========================================================================
  // Datapaths
  // ==========================================================================

  logic [1:0][63:0] capture_q;
  logic [1:0]       tap_valid;
  logic [1:0][3:0]  tap_index;
  logic [1:0][17:0] tap_delta;
  logic [1:0]       tap_request;
  logic [1:0][63:0] write_data;
  logic [1:0][28:0] gamma;
  logic [1:0][23:0] estimate;
  logic [1:0]       normalize;
  logic [1:0]       seed_read;
  logic [1:0]       round_read;
  logic [1:0][23:0] mantissa;
  logic [23:0]      seed;
  logic [23:0]      reciprocal;

  for (genvar antenna = 0; antenna < 2; antenna++) begin : g_antenna

    localparam int LANES = (RLS_MULTS + 1 - antenna) / 2;

    rls_datapath #(
      .LANES (LANES)
    ) u_datapath (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_enable  (scan_enable),
      .control      (control[antenna]),
      .control_next (control_next[antenna]),
      .regressor    (regressor_q[antenna]),
      .sample_i     (frame_sample_lag[32 * antenna +: 16]),
      .sample_q     (frame_sample_lag[32 * antenna + 16 +: 16]),
      .lambda       (frame_lambda),
      .linv         (linv_q),
      .taps         (active_taps[antenna]),
      .capture      (capture_q[antenna]),
      .tap_valid    (tap_valid[antenna]),
      .tap_index    (tap_index[antenna]),
      .tap_delta    (tap_delta[antenna]),
      .write_data   (write_data[antenna]),
      .gamma        (gamma[antenna]),
      .estimate     (estimate[antenna]),
      .normalize    (normalize[antenna]),
      .seed_read    (seed_read[antenna]),
      .round_read   (round_read[antenna]),
      .mantissa     (mantissa[antenna]),
      .seed         (seed),
      .reciprocal   (reciprocal)
    );

    assign tap_request[antenna] = tap_valid[antenna] && live_q[control[antenna].tap_age];

  end

  // The schedule keeps the antennas apart on every reciprocal step
  rls_reciprocal u_reciprocal (
    .clk           (clk),
    .scan_enable   (scan_enable),
    .normalize     (normalize),
    .seed_antenna  (seed_read[1]),
    .round_antenna (round_read[1]),
    .gamma_sum     (gamma),
    .estimate      (estimate),
    .mantissa      (mantissa),
    .seed          (seed),
    .reciprocal    (reciprocal)
  );

  // ==========================================================================
  // Tap load
  // ==========================================================================

  // Taps 0 to 9 of half A, then of half B, one a cycle on both antennas.
  // Words 8 to 11 are read at the first of their three taps and the capture
  // register holds each word until the next read.
  logic       load_active_q;
  logic       load_half_q;
  logic [3:0] load_tap_q;
  logic [1:0] load_field_q;
  logic [1:0] load_word_q;
  logic [1:0] load_carrier_q;
  logic       load_slot_q;
  logic       load_read;
  logic [2:0] load_pipe_valid_q;
  logic       load_pipe_half_q  [3];
  logic [3:0] load_pipe_tap_q   [3];
  logic [1:0] load_pipe_field_q [3];

  assign load_read = load_active_q && load_field_q == 2'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_active_q     <= 1'b0;
      load_half_q       <= 1'b0;
      load_tap_q        <= '0;
      load_field_q      <= '0;
      load_word_q       <= '0;
      load_pipe_valid_q <= '0;
    end else begin
      if (load_start) begin
        load_active_q <= 1'b1;
        load_half_q   <= 1'b0;
        load_tap_q    <= '0;
        load_field_q  <= '0;
        load_word_q   <= '0;
      end else if (load_active_q) begin
        if (load_tap_q == 4'd9) begin
          load_tap_q   <= '0;
          load_field_q <= '0;
          load_word_q  <= '0;
          load_half_q  <= 1'b1;
          if (load_half_q)
            load_active_q <= 1'b0;
        end else begin
          load_tap_q <= load_tap_q + 4'd1;
          if (load_field_q == 2'd2) begin
            load_field_q <= '0;
            load_word_q  <= load_word_q + 2'd1;
          end else begin
            load_field_q <= load_field_q + 2'd1;
          end
        end
      end
      load_pipe_valid_q <= {load_pipe_valid_q[1:0], load_active_q};
    end
  end

  always_ff @(posedge clk) begin
    if (load_start) begin
      load_carrier_q <= load_carrier;
      load_slot_q    <= load_slot;
    end
    load_pipe_half_q[0]  <= load_half_q;
    load_pipe_tap_q[0]   <= load_tap_q;
    load_pipe_field_q[0] <= load_field_q;
    for (int stage = 1; stage < 3; stage++) begin
      load_pipe_half_q[stage]  <= load_pipe_half_q[stage - 1];
      load_pipe_tap_q[stage]   <= load_pipe_tap_q[stage - 1];
      load_pipe_field_q[stage] <= load_pipe_field_q[stage - 1];
    end
  end

  // ==========================================================================
  // Tap writes
  // ==========================================================================

  assign tap_load_valid = load_pipe_valid_q[2];

  for (genvar antenna = 0; antenna < 2; antenna++) begin : g_tap_port
    assign tap_update_valid[antenna] = tap_load_valid || tap_request[antenna];
    assign tap_update_half[antenna]  = tap_load_valid ? load_pipe_half_q[2] : half_q[control[antenna].tap_age];
    assign tap_update_index[antenna] = tap_load_valid ? load_pipe_tap_q[2] : tap_index[antenna];
    assign tap_update_delta[antenna] = tap_load_valid ? capture_q[antenna][18 * load_pipe_field_q[2] +: 18] :
                                                        tap_delta[antenna];
  end

  // ==========================================================================
  // Matrix memory ports
  // ==========================================================================

  // Scheduled reads and writes come first, then the tap load, then the
  // correlator. The schedule never meets the tap load, because the last
  // update of a burst ends before the load of the next.
  logic [1:0] read_request;
  logic [1:0] write_request;
  logic [1:0] scheduled;

  for (genvar antenna = 0; antenna < 2; antenna++) begin : g_port
    assign read_request[antenna]  = control[antenna].read_valid && live_q[control[antenna].read_age];
    assign write_request[antenna] = control[antenna].write_valid && live_q[control[antenna].write_age];
    assign scheduled[antenna]     = read_request[antenna] || write_request[antenna];
  end

  assign init_ready = !(|scheduled) && !load_active_q;

  logic [1:0]       matrix_enable_q;
  logic [1:0]       matrix_write_q;
  logic [1:0][7:0]  matrix_address_q;
  logic [1:0][63:0] matrix_wdata_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      matrix_enable_q <= '0;
      matrix_write_q  <= '0;
    end else begin
      for (int antenna = 0; antenna < 2; antenna++) begin
        matrix_enable_q[antenna] <= scheduled[antenna] || load_read ||
                                    (init_valid && init_ready && init_antenna == 1'(antenna));
        matrix_write_q[antenna]  <= write_request[antenna] ||
                                    (!scheduled[antenna] && !load_active_q &&
                                     init_valid && init_ready && init_antenna == 1'(antenna));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int antenna = 0; antenna < 2; antenna++) begin
      if (read_request[antenna]) begin
        matrix_address_q[antenna] <= {carrier_q[control[antenna].read_age],
                                      slot_q[control[antenna].read_age],
                                      half_q[control[antenna].read_age],
                                      1'b0, control[antenna].read_word};
      end else if (write_request[antenna]) begin
        matrix_address_q[antenna] <= {carrier_q[control[antenna].write_age],
                                      slot_q[control[antenna].write_age],
                                      half_q[control[antenna].write_age],
                                      1'b0, control[antenna].write_word};
      end else if (load_active_q) begin
        matrix_address_q[antenna] <= {load_carrier_q, load_slot_q, load_half_q, 2'b10, load_word_q};
      end else if (init_valid) begin
        matrix_address_q[antenna] <= init_address;
      end
    end
  end

  for (genvar antenna = 0; antenna < 2; antenna++) begin : g_wdata
    logic wdata_clk;

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (write_request[antenna] || (!read_request[antenna] && !load_active_q && init_valid)),
      .test_enable (scan_enable),
      .gated_clk   (wdata_clk)
    );

    always_ff @(posedge wdata_clk) begin
      matrix_wdata_q[antenna] <= write_request[antenna] ? write_data[antenna] : init_data;
    end
  end

  assign matrix_enable  = matrix_enable_q;
  assign matrix_write   = matrix_write_q;
  assign matrix_address = matrix_address_q;
  assign matrix_wdata   = matrix_wdata_q;

  // Read data lands in a register with nothing in front of it
  always_ff @(posedge clk) begin
    capture_q <= matrix_rdata;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  always @(posedge clk) begin
    if (rst_n) begin
      assert (RLS_MULTS >= 4 && RLS_MULTS <= 6)
        else $error("RLS_MULTS must be 4 to 6");
      assert (SCHEDULE_DECISION_CYCLE == DECISION_CYCLE)
        else $error("schedule and loop disagree on the decision cycle");
      assert (SCHEDULE_TAP_READ_CYCLE == TAP_READ_CYCLE)
        else $error("schedule and branch metrics disagree on the tap reads");
      assert (!(load_active_q && |scheduled))
        else $error("tap load meets a scheduled matrix access");
      assert (!(tap_load_valid && |tap_request))
        else $error("tap load meets a tap correction");
      assert (!(control[0].decision && live_q[0] && !decision_valid))
        else $error("no tentative decision in its cycle");
      assert (!(frame_start && phase != 6'd0))
        else $error("frame start at phase %0d, not %0d cycles after its tap load", phase,
                    FRAME_CYCLES - SCHEDULE_LOAD_CYCLE);
      assert (!(normalize[0] && normalize[1]) && !(seed_read[0] && seed_read[1]) && !(round_read[0] && round_read[1]))
        else $error("both antennas on the reciprocal");
    end
  end

endmodule
