// ============================================================================
// training_correlator.sv
// Initial taps, matrices, metric scale and 1/lambda
// ============================================================================

module training_correlator (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,

  // Queued bursts
  input  logic             train_valid,
  input  logic [1:0]       train_carrier,
  input  logic             train_slot,
  output logic             train_take,

  // Control registers, control clock levels
  input  logic [3:0][15:0] lambda,
  input  logic [3:0][25:0] tsc,

  // Sample memory read port
  output logic             corr_read_valid,
  output logic [1:0]       corr_read_carrier,
  output logic [8:0]       corr_read_address,
  input  logic             corr_read_grant,
  input  logic [3:0][63:0] sample_data,

  // Initial matrix and tap writes
  output logic             init_valid,
  output logic             init_antenna,
  output logic [7:0]       init_address,
  output logic [63:0]      init_data,
  input  logic             init_ready,

  // Trained burst
  output logic             train_done,
  output logic [1:0]       train_done_carrier,
  output logic             train_done_slot,
  output logic [3:0]       train_shift,
  output logic [15:0]      train_lambda,
  output logic [23:0]      train_linv,
  output logic [5:0]       train_known_a,
  output logic [5:0]       train_known_b
);

  localparam logic [7:0] FIRST_SYMBOL = 8'd71;

  // --------------------------------------------------------------------------
  // Arithmetic helpers
  // --------------------------------------------------------------------------

  function automatic logic [5:0] leading_one(input logic [47:0] value);
    logic [5:0] index;
    index = 6'd0;
    for (int position = 0; position < 48; position++) begin
      if (value[position]) begin
        index = 6'(position);
      end
    end
    return index;
  endfunction

  function automatic logic [23:0] round22_sat24(input logic [47:0] product);
    logic signed [47:0] rounded;
    logic [23:0]        result;
    rounded = ($signed(product) + 48'sd2097152) >>> 22;
    if (rounded > 48'sd8388607) begin
      result = 24'h7fffff;
    end else if (rounded < -48'sd8388608) begin
      result = 24'h800000;
    end else begin
      result = rounded[23:0];
    end
    return result;
  endfunction

  function automatic logic [20:0] round_tap(input logic [20:0] sum);
    logic signed [20:0] rounded;
    logic [20:0]        result;
    rounded = ($signed(sum) + 21'sd2) >>> 2;
    if (rounded > 21'sd131071) begin
      result = 21'(18'sh1ffff);
    end else if (rounded < -21'sd131072) begin
      result = 21'h1e0000;
    end else begin
      result = rounded;
    end
    return result;
  endfunction

  // floor(2^29 / (129 + 2 i)) for i = m[21:16]. A clamped LAMBDA keeps
  // i in 48 to 63, so only the upper quarter of the table is held.
  function automatic logic [23:0] reciprocal_seed(input logic [3:0] index);
    logic [23:0] seed;
    case (index)
      4'd0:    seed = 24'd2386092;
      4'd1:    seed = 24'd2365070;
      4'd2:    seed = 24'd2344414;
      4'd3:    seed = 24'd2324116;
      4'd4:    seed = 24'd2304167;
      4'd5:    seed = 24'd2284557;
      4'd6:    seed = 24'd2265278;
      4'd7:    seed = 24'd2246321;
      4'd8:    seed = 24'd2227680;
      4'd9:    seed = 24'd2209345;
      4'd10:   seed = 24'd2191309;
      4'd11:   seed = 24'd2173566;
      4'd12:   seed = 24'd2156108;
      4'd13:   seed = 24'd2138927;
      4'd14:   seed = 24'd2122019;
      default: seed = 24'd2105376;
    endcase
    return seed;
  endfunction

  // --------------------------------------------------------------------------
  // Control
  // --------------------------------------------------------------------------

  typedef enum logic [3:0] {
    IDLE,
    RECIP,
    READ,
    TAPS,
    ROUND,
    RESID,
    DRAIN,
    WRITE,
    FINISH
  } state_t;

  state_t      state_q;
  logic [3:0]  count_q;
  logic [1:0]  recip_step_q;
  logic        antenna_q;
  logic        pass_q;
  logic [3:0]  word_q;
  logic        write_half_q;
  logic [3:0]  write_word_q;

  logic        mult_busy;
  logic        enter_read;
  logic [3:0]  read_word;

  assign train_take = (state_q == IDLE) && train_valid;

  // --------------------------------------------------------------------------
  // Snapshot of the burst and its carrier registers
  // --------------------------------------------------------------------------

  logic [1:0]  carrier_q;
  logic        slot_q;
  logic [15:0] lambda_q;
  logic [25:0] tsc_q;
  logic        snapshot_clk;

  clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (train_take),
    .test_enable (test_enable),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    carrier_q <= train_carrier;
    slot_q    <= train_slot;
    lambda_q  <= lambda[train_carrier];
    tsc_q     <= tsc[train_carrier];
  end

  // --------------------------------------------------------------------------
  // Shared multiplier, 24 x 8 bits a cycle, three cycles a product
  // --------------------------------------------------------------------------

  logic               mult_start;
  logic [23:0]        mult_start_a;
  logic [23:0]        mult_start_b;
  logic               mult_start_target;
  logic               energy_clear;

  logic [23:0]        mult_a_q;
  logic [23:0]        mult_b_q;
  logic [1:0]         mult_index_q;
  logic               mult_run_q;
  logic               mult_target_q;
  logic signed [32:0] partial_q;
  logic [1:0]         partial_index_q;
  logic               partial_valid_q;
  logic               partial_target_q;
  logic [47:0]        energy_q;
  logic [47:0]        signal_energy_q;

  logic signed [8:0]  mult_chunk;
  logic [47:0]        partial_shifted;
  logic [47:0]        accumulate_in;
  logic [47:0]        accumulate_sum;

  assign mult_busy  = mult_run_q || partial_valid_q;
  assign mult_chunk = (mult_index_q == 2'd2) ? $signed({mult_b_q[7], mult_b_q[7:0]}) : $signed({1'b0, mult_b_q[7:0]});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mult_run_q      <= 1'b0;
      partial_valid_q <= 1'b0;
    end else begin
      if (mult_start) begin
        mult_run_q <= 1'b1;
      end else if (mult_index_q == 2'd2) begin
        mult_run_q <= 1'b0;
      end
      partial_valid_q <= mult_run_q;
    end
  end

  always_ff @(posedge clk) begin
    if (mult_start) begin
      mult_a_q      <= mult_start_a;
      mult_b_q      <= mult_start_b;
      mult_index_q  <= 2'd0;
      mult_target_q <= mult_start_target;
    end else if (mult_run_q) begin
      mult_b_q     <= {8'd0, mult_b_q[23:8]};
      mult_index_q <= mult_index_q + 2'd1;
    end
    partial_q        <= $signed(mult_a_q) * mult_chunk;
    partial_index_q  <= mult_index_q;
    partial_target_q <= mult_target_q;
  end

  // Accumulate the partial product into the energy or the signal energy
  assign partial_shifted = 48'($signed(partial_q)) << (8 * partial_index_q);
  assign accumulate_in   = partial_target_q ? signal_energy_q : energy_q;
  assign accumulate_sum  = accumulate_in + partial_shifted;

  always_ff @(posedge clk) begin
    if (energy_clear) begin
      energy_q <= 48'd0;
    end else if (partial_valid_q && !partial_target_q) begin
      energy_q <= accumulate_sum;
    end
    if (train_take) begin
      signal_energy_q <= 48'd0;
    end else if (partial_valid_q && partial_target_q) begin
      signal_energy_q <= accumulate_sum;
    end
  end

  // --------------------------------------------------------------------------
  // Sample and tap registers
  // --------------------------------------------------------------------------

  logic [15:0]      sample_i_q;
  logic [15:0]      sample_q_q;
  logic [20:0]      tap_i_q [5];
  logic [20:0]      tap_q_q [5];
  logic [21:0]      residual_i_q;
  logic [21:0]      residual_q_q;
  logic [63:0]      read_word_data;
  logic [31:0]      antenna_word;
  logic [4:0]       code_index;
  logic             code_bit;
  logic             rotate;
  logic             tap_clk;
  logic [20:0]      tail_i;
  logic [20:0]      tail_q;

  assign read_word_data = sample_data[carrier_q];
  assign antenna_word   = antenna_q ? read_word_data[63:32] : read_word_data[31:0];

  // Training bit t - k, with t = 10 + word and k the rotation count
  assign code_index = 5'd10 + 5'(word_q) - 5'(count_q);
  assign code_bit   = tsc_q[code_index];

  assign rotate = ((state_q == TAPS) && (count_q <= 4'd4)) ||
                  (state_q == ROUND) ||
                  ((state_q == RESID) && (count_q <= 4'd4));

  // Tap k sits at the head in rotation count k, and five rotations bring
  // the bank back to its home order.
  always_comb begin
    logic [20:0] base_i;
    logic [20:0] base_q;
    base_i = (word_q == 4'd0) ? 21'd0 : tap_i_q[0];
    base_q = (word_q == 4'd0) ? 21'd0 : tap_q_q[0];
    case (state_q)
      TAPS: begin
        tail_i = code_bit ? base_i - 21'($signed(sample_i_q)) : base_i + 21'($signed(sample_i_q));
        tail_q = code_bit ? base_q - 21'($signed(sample_q_q)) : base_q + 21'($signed(sample_q_q));
      end
      ROUND: begin
        tail_i = round_tap(tap_i_q[0]);
        tail_q = round_tap(tap_q_q[0]);
      end
      default: begin
        tail_i = tap_i_q[0];
        tail_q = tap_q_q[0];
      end
    endcase
  end

  clock_gate u_tap_gate (
    .clk         (clk),
    .enable      (rotate),
    .test_enable (test_enable),
    .gated_clk   (tap_clk)
  );

  always_ff @(posedge tap_clk) begin
    for (int index = 0; index < 4; index++) begin
      tap_i_q[index] <= tap_i_q[index + 1];
      tap_q_q[index] <= tap_q_q[index + 1];
    end
    tap_i_q[4] <= tail_i;
    tap_q_q[4] <= tail_q;
  end

  always_ff @(posedge clk) begin
    if ((state_q == READ) && (count_q == 4'd2)) begin
      sample_i_q <= antenna_word[15:0];
      sample_q_q <= antenna_word[31:16];
    end

    // r(t) = 4 y(61 + t) - sum of h(k) c(t - k)
    if ((state_q == RESID) && (count_q <= 4'd4)) begin
      logic [21:0] base_i;
      logic [21:0] base_q;
      base_i = (count_q == 4'd0) ? 22'($signed({sample_i_q, 2'b00})) : residual_i_q;
      base_q = (count_q == 4'd0) ? 22'($signed({sample_q_q, 2'b00})) : residual_q_q;
      if (code_bit) begin
        residual_i_q <= base_i + 22'($signed(tap_i_q[0]));
        residual_q_q <= base_q + 22'($signed(tap_q_q[0]));
      end else begin
        residual_i_q <= base_i - 22'($signed(tap_i_q[0]));
        residual_q_q <= base_q - 22'($signed(tap_q_q[0]));
      end
    end
  end

  // --------------------------------------------------------------------------
  // Reciprocal of LAMBDA << 4
  // --------------------------------------------------------------------------

  // LAMBDA << 4 always has its leading one at bit 19, so the mantissa is
  // LAMBDA << 7 and the result is rnd(x2, 1).
  logic [23:0] mantissa;
  logic [23:0] newton_x_q;
  logic [23:0] newton_f_q;
  logic [23:0] linv_q;
  logic [23:0] product_rounded;
  logic [24:0] correction;
  logic [24:0] linv_rounded;

  assign mantissa        = {1'b0, lambda_q, 7'd0};
  assign product_rounded = round22_sat24(energy_q);
  assign correction      = 25'h800000 - 25'($signed(product_rounded));
  assign linv_rounded    = (25'($signed(product_rounded)) + 25'd1) >>> 1;

  always_ff @(posedge clk) begin
    if ((state_q == RECIP) && (count_q == 4'd0) && (recip_step_q == 2'd0)) begin
      newton_x_q <= reciprocal_seed(lambda_q[12:9]);
    end
    if ((state_q == RECIP) && (count_q == 4'd6)) begin
      if (!recip_step_q[0]) begin
        if ($signed(correction) > 25'sd8388607) begin
          newton_f_q <= 24'h7fffff;
        end else begin
          newton_f_q <= correction[23:0];
        end
      end else begin
        newton_x_q <= product_rounded;
      end
      if (recip_step_q == 2'd3) begin
        linv_q <= linv_rounded[23:0];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Multiplier jobs
  // --------------------------------------------------------------------------

  always_comb begin
    mult_start        = 1'b0;
    mult_start_a      = 24'd0;
    mult_start_b      = 24'd0;
    mult_start_target = 1'b0;
    energy_clear      = 1'b0;
    case (state_q)
      RECIP: begin
        if (count_q == 4'd1) begin
          mult_start   = 1'b1;
          energy_clear = 1'b1;
          mult_start_a = recip_step_q[0] ? newton_x_q : mantissa;
          mult_start_b = recip_step_q[0] ? newton_f_q : newton_x_q;
        end
      end
      TAPS: begin
        mult_start        = (count_q == 4'd0) || (count_q == 4'd3);
        mult_start_target = 1'b1;
        mult_start_a      = (count_q == 4'd0) ? 24'($signed(sample_i_q)) : 24'($signed(sample_q_q));
        mult_start_b      = mult_start_a;
      end
      ROUND: begin
        energy_clear = 1'b1;
      end
      RESID: begin
        mult_start   = (count_q == 4'd5) || (count_q == 4'd8);
        mult_start_a = (count_q == 4'd5) ? 24'($signed(residual_i_q)) : 24'($signed(residual_q_q));
        mult_start_b = mult_start_a;
      end
      default: begin
      end
    endcase
  end

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  logic [3:0] initial_q;

  assign enter_read = ((state_q == RECIP) && (count_q == 4'd6) && (recip_step_q == 2'd3)) ||
                      ((state_q == TAPS) && (count_q == 4'd4) && (word_q != 4'd15)) ||
                      ((state_q == ROUND) && (count_q == 4'd4)) ||
                      ((state_q == RESID) && (count_q == 4'd8) && (word_q != 4'd15)) ||
                      ((state_q == WRITE) && write_half_q && (write_word_q == 4'd12) && !antenna_q && (!init_valid || init_ready));

  assign read_word = ((state_q == TAPS) || (state_q == RESID)) ? word_q + 4'd1 : 4'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q         <= IDLE;
      count_q         <= 4'd0;
      corr_read_valid <= 1'b0;
      init_valid      <= 1'b0;
      train_done      <= 1'b0;
    end else begin
      count_q    <= count_q + 4'd1;
      train_done <= 1'b0;

      if (enter_read) begin
        corr_read_valid <= 1'b1;
      end else if (corr_read_grant) begin
        corr_read_valid <= 1'b0;
      end

      case (state_q)
        IDLE: begin
          if (train_take) begin
            state_q <= RECIP;
            count_q <= 4'd0;
          end
        end

        RECIP: begin
          if (count_q == 4'd6) begin
            count_q <= 4'd0;
            if (recip_step_q == 2'd3) begin
              state_q <= READ;
            end
          end
        end

        READ: begin
          if ((count_q == 4'd0) && !corr_read_grant) begin
            count_q <= 4'd0;
          end
          if (count_q == 4'd2) begin
            state_q <= pass_q ? RESID : TAPS;
            count_q <= 4'd0;
          end
        end

        TAPS: begin
          if (count_q == 4'd4) begin
            count_q <= 4'd0;
            state_q <= (word_q == 4'd15) ? ROUND : READ;
          end
        end

        ROUND: begin
          if (count_q == 4'd4) begin
            count_q <= 4'd0;
            state_q <= READ;
          end
        end

        RESID: begin
          if (count_q == 4'd8) begin
            count_q <= 4'd0;
            state_q <= (word_q == 4'd15) ? DRAIN : READ;
          end
        end

        DRAIN: begin
          if (!mult_busy) begin
            state_q <= WRITE;
          end
        end

        WRITE: begin
          if (write_half_q && (write_word_q == 4'd12) && (!init_valid || init_ready)) begin
            init_valid <= 1'b0;
            state_q    <= antenna_q ? FINISH : READ;
            count_q    <= 4'd0;
          end else if (!init_valid || init_ready) begin
            init_valid <= (write_word_q != 4'd12);
          end
        end

        FINISH: begin
          if (!mult_busy) begin
            train_done <= 1'b1;
            state_q    <= IDLE;
          end
        end

        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Loop counters and datapath loads
  // --------------------------------------------------------------------------

  logic [3:0]  residual_q_level;
  logic [23:0] diagonal;
  logic [17:0] tap_component [10];
  logic [63:0] word_data;

  // q = min(max((L(E) >> 1) - 4, 1), 8)
  always_comb begin
    logic [5:0] half_level;
    half_level = leading_one(energy_q) >> 1;
    if (half_level >= 6'd12) begin
      residual_q_level = 4'd8;
    end else if (half_level <= 6'd5) begin
      residual_q_level = 4'd1;
    end else begin
      residual_q_level = 4'(half_level - 6'd4);
    end
  end

  assign diagonal = 24'd1 << (5'd20 - 5'(initial_q));

  // g(k) = h(k) in half B and h(4 - k) in half A
  always_comb begin
    for (int tap = 0; tap < 5; tap++) begin
      if (write_half_q) begin
        tap_component[2 * tap]     = tap_i_q[tap][17:0];
        tap_component[2 * tap + 1] = tap_q_q[tap][17:0];
      end else begin
        tap_component[2 * tap]     = tap_i_q[4 - tap][17:0];
        tap_component[2 * tap + 1] = tap_q_q[4 - tap][17:0];
      end
    end
  end

  always_comb begin
    word_data = 64'd0;
    case (write_word_q)
      4'd0:    word_data[23:0]  = diagonal;
      4'd2:    word_data[47:24] = diagonal;
      4'd4:    word_data[47:24] = diagonal;
      4'd6:    word_data[23:0]  = diagonal;
      4'd7:    word_data[23:0]  = diagonal;
      4'd8:    word_data        = {10'd0, tap_component[2], tap_component[1], tap_component[0]};
      4'd9:    word_data        = {10'd0, tap_component[5], tap_component[4], tap_component[3]};
      4'd10:   word_data        = {10'd0, tap_component[8], tap_component[7], tap_component[6]};
      4'd11:   word_data        = {46'd0, tap_component[9]};
      default: word_data        = 64'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (state_q == IDLE) begin
      recip_step_q <= 2'd0;
      antenna_q    <= 1'b0;
      pass_q       <= 1'b0;
      word_q       <= 4'd0;
    end

    if ((state_q == RECIP) && (count_q == 4'd6)) begin
      recip_step_q <= recip_step_q + 2'd1;
    end

    if (enter_read) begin
      corr_read_carrier <= carrier_q;
      corr_read_address <= {slot_q, FIRST_SYMBOL + 8'(read_word)};
      word_q            <= read_word;
    end

    if ((state_q == ROUND) && (count_q == 4'd4)) begin
      pass_q <= 1'b1;
    end

    if ((state_q == DRAIN) && !mult_busy) begin
      initial_q    <= residual_q_level;
      write_half_q <= 1'b0;
      write_word_q <= 4'd0;
    end

    if ((state_q == WRITE) && (!init_valid || init_ready) && (write_word_q != 4'd12)) begin
      init_antenna <= antenna_q;
      init_address <= {carrier_q, slot_q, write_half_q, write_word_q};
      init_data    <= word_data;
      if ((write_word_q == 4'd11) && !write_half_q) begin
        write_half_q <= 1'b1;
        write_word_q <= 4'd0;
      end else begin
        write_word_q <= write_word_q + 4'd1;
      end
    end

    if ((state_q == WRITE) && write_half_q && (write_word_q == 4'd12) && (!init_valid || init_ready)) begin
      antenna_q <= 1'b1;
      pass_q    <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Trained burst
  // --------------------------------------------------------------------------

  // shift = min(max((L(S) >> 1) - 6, 0), 15)
  logic [3:0] shift_level;

  always_comb begin
    logic [5:0] half_level;
    half_level = leading_one(signal_energy_q) >> 1;
    if (half_level >= 6'd21) begin
      shift_level = 4'd15;
    end else if (half_level <= 6'd6) begin
      shift_level = 4'd0;
    end else begin
      shift_level = 4'(half_level - 6'd6);
    end
  end

  always_ff @(posedge clk) begin
    if ((state_q == FINISH) && !mult_busy) begin
      train_shift <= shift_level;
    end
  end

  assign train_done_carrier = carrier_q;
  assign train_done_slot    = slot_q;
  assign train_lambda       = lambda_q;
  assign train_linv         = linv_q;
  assign train_known_a      = tsc_q[5:0];
  assign train_known_b      = {tsc_q[20], tsc_q[21], tsc_q[22], tsc_q[23], tsc_q[24], tsc_q[25]};

endmodule
