// ============================================================================
// eq_sequencer.sv
// Burst queue, frame schedule and burst records
// ============================================================================

module eq_sequencer (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,

  // Completed bursts
  input  logic             burst_complete,
  input  logic [1:0]       burst_carrier,
  input  logic             burst_slot,

  // Training
  output logic             train_valid,
  output logic [1:0]       train_carrier,
  output logic             train_slot,
  input  logic             train_take,
  input  logic             train_done,
  input  logic [1:0]       train_done_carrier,
  input  logic             train_done_slot,
  input  logic [3:0]       train_shift,
  input  logic [15:0]      train_lambda,
  input  logic [23:0]      train_linv,
  input  logic [5:0]       train_known_a,
  input  logic [5:0]       train_known_b,

  // Traceback
  input  logic             survivor_free,
  input  logic             burst_done,

  // Sample memory reads and slot release
  output logic             seq_read_valid,
  output logic [1:0]       seq_read_carrier,
  output logic [8:0]       seq_read_address,
  input  logic [3:0][63:0] sample_data,
  output logic             release_valid,
  output logic [1:0]       release_carrier,
  output logic             release_slot,

  // Loop units. The frame start comes in three copies of one value, for
  // the RLS engine, the branch metrics and the ACS, each a register of its
  // own to split the fanout.
  output logic             frame_start,
  output logic             frame_start_metric,
  output logic             frame_start_acs,
  output logic             frame_half,
  output logic [5:0]       frame_step,
  output logic [63:0]      frame_sample,
  output logic [63:0]      frame_sample_lag,
  output logic [1:0]       frame_carrier,
  output logic             frame_slot,
  output logic [3:0]       frame_shift,
  output logic [15:0]      frame_lambda,
  output logic [23:0]      frame_linv,
  output logic [5:0]       frame_known,
  output logic             load_start,
  output logic [1:0]       load_carrier,
  output logic             load_slot,

  // Status, changes held for two cycles
  output logic [15:0]      core_status
);

  localparam logic [5:0] LAST_STEP  = 6'd60;
  localparam logic [5:0] LOAD_CYCLE = 6'd16;

  // --------------------------------------------------------------------------
  // Burst queue
  // --------------------------------------------------------------------------

  // Entries run from run_ptr (next to equalize) over trained_ptr and
  // train_ptr to write_ptr. Eight entries cover every burst slot.
  logic [2:0] queue_q [8];
  logic [3:0] write_ptr_q;
  logic [3:0] train_ptr_q;
  logic [3:0] trained_ptr_q;
  logic [3:0] run_ptr_q;
  logic       run_available;
  logic [2:0] run_entry;
  logic       launch;

  assign train_valid                 = (train_ptr_q != write_ptr_q);
  assign {train_carrier, train_slot} = queue_q[train_ptr_q[2:0]];
  assign run_available               = (run_ptr_q != trained_ptr_q);
  assign run_entry                   = queue_q[run_ptr_q[2:0]];

  always_ff @(posedge clk) begin
    if (burst_complete) begin
      queue_q[write_ptr_q[2:0]] <= {burst_carrier, burst_slot};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr_q   <= 4'd0;
      train_ptr_q   <= 4'd0;
      trained_ptr_q <= 4'd0;
      run_ptr_q     <= 4'd0;
    end else begin
      if (burst_complete) begin
        write_ptr_q <= write_ptr_q + 4'd1;
      end
      if (train_take) begin
        train_ptr_q <= train_ptr_q + 4'd1;
      end
      if (train_done) begin
        trained_ptr_q <= trained_ptr_q + 4'd1;
      end
      if (launch) begin
        run_ptr_q <= run_ptr_q + 4'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Burst records
  // --------------------------------------------------------------------------

  // One record per burst slot, each bank on its own gated clock because a
  // record is written once per burst.
  logic [55:0] record_q [8];
  logic [55:0] record_in;

  assign record_in = {train_known_b, train_known_a, train_linv, train_lambda, train_shift};

  for (genvar index = 0; index < 8; index++) begin : g_record
    logic        record_enable;
    logic        record_clk;
    logic [55:0] entry_q;

    assign record_enable = train_done && ({train_done_carrier, train_done_slot} == 3'(index));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (record_enable),
      .test_enable (test_enable),
      .gated_clk   (record_clk)
    );

    always_ff @(posedge record_clk) begin
      entry_q <= record_in;
    end

    assign record_q[index] = entry_q;
  end

  // --------------------------------------------------------------------------
  // Frame schedule
  // --------------------------------------------------------------------------

  logic        active_q;
  logic [5:0]  cycle_q;
  logic        in_frame_q;
  logic        new_burst_q;
  logic [1:0]  next_carrier_q;
  logic        next_slot_q;
  logic [5:0]  known_a_q;
  logic [5:0]  known_b_q;
  logic [63:0] lag_stage_q;
  logic        frame_load_q;

  logic        last_frame;
  logic        next_exists;
  logic        upcoming_half;
  logic [5:0]  upcoming_step;
  logic [1:0]  upcoming_carrier;
  logic        upcoming_slot;
  logic [7:0]  sample_symbol;
  logic [7:0]  lag_symbol;
  logic [55:0] next_record;

  assign last_frame       = in_frame_q && frame_half && (frame_step == LAST_STEP);
  assign next_exists      = new_burst_q || (in_frame_q && !last_frame);
  assign upcoming_half    = new_burst_q ? 1'b0 : !frame_half;
  assign upcoming_step    = new_burst_q ? 6'd0 : (frame_half ? frame_step + 6'd1 : frame_step);
  assign upcoming_carrier = new_burst_q ? next_carrier_q : frame_carrier;
  assign upcoming_slot    = new_burst_q ? next_slot_q : frame_slot;
  assign next_record      = record_q[{next_carrier_q, next_slot_q}];

  // Half A takes x(s) = y(64 - s), half B takes x(s) = y(87 + s)
  assign sample_symbol = upcoming_half ? (8'd87 + 8'(upcoming_step)) : (8'd64 - 8'(upcoming_step));
  assign lag_symbol    = upcoming_half ? (8'd85 + 8'(upcoming_step)) : (8'd66 - 8'(upcoming_step));

  // A burst starts from idle at once, or back to back in cycle 16 of the
  // last frame of the burst before it.
  assign launch = run_available && survivor_free && !new_burst_q &&
                  (!active_q || ((cycle_q == LOAD_CYCLE - 6'd1) && last_frame));

  // The next frame and its carrier hold still from cycle 16 of a frame on,
  // so the sample selects and the load of the frame registers are taken a
  // cycle ahead. The selects come in one copy for each sample register.
  logic [1:0][3:0] sample_select_q;

  always_ff @(posedge clk) begin
    for (int copy = 0; copy < 2; copy++)
      sample_select_q[copy] <= 4'(1) << upcoming_carrier;
  end

  function automatic logic [63:0] select_sample(input logic [3:0][63:0] data, input logic [3:0] select);
    logic [63:0] sample;
    sample = '0;
    for (int carrier = 0; carrier < 4; carrier++)
      sample = sample | (data[carrier] & {64{select[carrier]}});
    return sample;
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_q           <= 1'b0;
      cycle_q            <= 6'd0;
      in_frame_q         <= 1'b0;
      new_burst_q        <= 1'b0;
      load_start         <= 1'b0;
      frame_start        <= 1'b0;
      frame_start_metric <= 1'b0;
      frame_start_acs    <= 1'b0;
      frame_load_q       <= 1'b0;
      seq_read_valid     <= 1'b0;
      release_valid      <= 1'b0;
    end else begin
      load_start         <= launch;
      frame_start        <= 1'b0;
      frame_start_metric <= 1'b0;
      frame_start_acs    <= 1'b0;
      frame_load_q       <= active_q && (cycle_q == 6'd62) && next_exists;
      release_valid      <= 1'b0;

      if (!active_q) begin
        if (launch) begin
          active_q <= 1'b1;
          cycle_q  <= LOAD_CYCLE;
        end
      end else begin
        cycle_q <= cycle_q + 6'd1;
      end

      if (launch) begin
        new_burst_q <= 1'b1;
      end

      // Sample reads for the next frame in cycles 60 and 61
      if (active_q && (cycle_q == 6'd59)) begin
        seq_read_valid <= next_exists;
      end
      if (active_q && (cycle_q == 6'd61)) begin
        seq_read_valid <= 1'b0;
        release_valid  <= next_exists && upcoming_half && (upcoming_step == LAST_STEP);
      end

      if (active_q && (cycle_q == 6'd63)) begin
        if (next_exists) begin
          frame_start        <= 1'b1;
          frame_start_metric <= 1'b1;
          frame_start_acs    <= 1'b1;
          in_frame_q         <= 1'b1;
          new_burst_q        <= 1'b0;
        end else begin
          active_q   <= 1'b0;
          in_frame_q <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (launch) begin
      {load_carrier, load_slot}     <= run_entry;
      {next_carrier_q, next_slot_q} <= run_entry;
    end

    if (cycle_q == 6'd59) begin
      seq_read_carrier <= upcoming_carrier;
      seq_read_address <= {upcoming_slot, lag_symbol};
    end
    if (cycle_q == 6'd60) begin
      seq_read_address <= {upcoming_slot, sample_symbol};
    end
    if (cycle_q == 6'd61) begin
      release_carrier <= upcoming_carrier;
      release_slot    <= upcoming_slot;
    end
    if (cycle_q == 6'd62) begin
      lag_stage_q <= select_sample(sample_data, sample_select_q[0]);
    end

    if (frame_load_q) begin
      frame_half       <= upcoming_half;
      frame_step       <= upcoming_step;
      frame_carrier    <= upcoming_carrier;
      frame_slot       <= upcoming_slot;
      frame_sample     <= select_sample(sample_data, sample_select_q[1]);
      frame_sample_lag <= lag_stage_q;
      if (new_burst_q) begin
        frame_shift  <= next_record[3:0];
        frame_lambda <= next_record[19:4];
        frame_linv   <= next_record[43:20];
        known_a_q    <= next_record[49:44];
        known_b_q    <= next_record[55:50];
        frame_known  <= next_record[49:44];
      end else begin
        frame_known  <= upcoming_half ? known_b_q : known_a_q;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Status
  // --------------------------------------------------------------------------

  logic [7:0] queued_q;
  logic [7:0] done_count_q;
  logic       status_phase_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queued_q       <= 8'd0;
      done_count_q   <= 8'd0;
      status_phase_q <= 1'b0;
      core_status    <= 16'd0;
    end else begin
      if (burst_complete) begin
        queued_q[{burst_carrier, burst_slot}] <= 1'b1;
      end
      if (launch) begin
        queued_q[run_entry] <= 1'b0;
      end
      if (burst_done) begin
        done_count_q <= done_count_q + 8'd1;
      end

      // The control clock samples the status on every second edge, so it
      // changes on every second edge only.
      status_phase_q <= !status_phase_q;
      if (status_phase_q) begin
        core_status[3:0]  <= {|queued_q[7:6], |queued_q[5:4], |queued_q[3:2], |queued_q[1:0]};
        core_status[4]    <= active_q;
        core_status[7:5]  <= 3'd0;
        core_status[15:8] <= done_count_q;
      end
    end
  end

endmodule
