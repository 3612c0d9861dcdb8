// ============================================================================
// traceback.sv
// Survivor memories, traceback and decision output
// ============================================================================

module traceback (
  input  logic             clk,
  input  logic             rst_n,

  // Survivors and end states
  input  logic             survivor_valid,
  input  logic             survivor_half,
  input  logic [5:0]       survivor_step,
  input  logic [15:0]      survivor_bits,
  input  logic             end_valid,
  input  logic             end_half,
  input  logic [3:0]       end_state,
  input  logic [1:0]       frame_carrier,

  // Survivor memories
  output logic [1:0]       svmem_enable,
  output logic [1:0]       svmem_write,
  output logic [1:0][7:0]  svmem_address,
  output logic [15:0]      svmem_wdata,
  input  logic [1:0][15:0] svmem_rdata,

  // Decision output
  output logic             dec_valid,
  input  logic             dec_ready,
  output logic [31:0]      dec_data,
  output logic [1:0]       dec_carrier,
  output logic             dec_half,
  output logic [1:0]       dec_word,

  // Sequencer
  output logic             survivor_free,
  output logic             burst_done
);

  localparam logic [5:0] LAST_STEP = 6'd60;

  // --------------------------------------------------------------------------
  // Buffer state
  // --------------------------------------------------------------------------

  logic [1:0]      buffer_busy_q;
  logic [1:0]      buffer_ready_q;
  logic [1:0][1:0] buffer_carrier_q;
  logic [1:0][1:0] buffer_end_q;
  logic            next_buffer_q;
  logic            write_buffer_q;
  logic            trace_buffer_q;
  logic            trace_release;

  // --------------------------------------------------------------------------
  // Survivor writes
  // --------------------------------------------------------------------------

  // A burst takes the next buffer with its first survivor (half A, step 0)
  logic       first_step;
  logic       target_buffer;
  logic       sv_write_valid_q;
  logic       sv_write_buffer_q;
  logic [7:0] sv_write_address_q;
  logic [15:0] sv_write_data_q;
  logic       complete_q;

  assign first_step    = survivor_valid && !survivor_half && (survivor_step == 6'd0);
  assign target_buffer = first_step ? next_buffer_q : write_buffer_q;
  assign survivor_free = !buffer_busy_q[next_buffer_q];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_buffer_q    <= 1'b0;
      write_buffer_q   <= 1'b0;
      sv_write_valid_q <= 1'b0;
      complete_q       <= 1'b0;
      buffer_busy_q    <= 2'b00;
      buffer_ready_q   <= 2'b00;
    end else begin
      sv_write_valid_q <= survivor_valid;
      complete_q       <= end_valid && end_half;

      if (first_step) begin
        write_buffer_q               <= next_buffer_q;
        next_buffer_q                <= !next_buffer_q;
        buffer_busy_q[next_buffer_q] <= 1'b1;
      end

      // Ready one cycle after the end state, behind the last survivor write
      if (complete_q) begin
        buffer_ready_q[write_buffer_q] <= 1'b1;
      end

      if (trace_release) begin
        buffer_busy_q[trace_buffer_q]  <= 1'b0;
        buffer_ready_q[trace_buffer_q] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    sv_write_buffer_q  <= target_buffer;
    sv_write_address_q <= {survivor_half, 1'b0, survivor_step};
    sv_write_data_q    <= survivor_bits;
    if (first_step) begin
      buffer_carrier_q[next_buffer_q] <= frame_carrier;
    end
    if (end_valid) begin
      buffer_end_q[write_buffer_q][end_half] <= end_state[3];
    end
  end

  // --------------------------------------------------------------------------
  // Memory pins and read capture
  // --------------------------------------------------------------------------

  logic             read_enable_q;
  logic [7:0]       read_address_q;
  logic [1:0][15:0] survivor_word_q;
  logic [1:0]       write_hit;
  logic [1:0]       read_hit;

  always_comb begin
    for (int buffer = 0; buffer < 2; buffer++) begin
      write_hit[buffer]     = sv_write_valid_q && (sv_write_buffer_q == 1'(buffer));
      read_hit[buffer]      = read_enable_q && (trace_buffer_q == 1'(buffer));
      svmem_enable[buffer]  = write_hit[buffer] || read_hit[buffer];
      svmem_write[buffer]   = write_hit[buffer];
      svmem_address[buffer] = write_hit[buffer] ? sv_write_address_q : read_address_q;
    end
  end

  assign svmem_wdata = sv_write_data_q;

  always_ff @(posedge clk) begin
    survivor_word_q <= svmem_rdata;
  end

  // A traced buffer is never written, since a burst only takes a free one
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
                   !(write_hit[0] && read_hit[0]) && !(write_hit[1] && read_hit[1]));

  // --------------------------------------------------------------------------
  // Trace
  // --------------------------------------------------------------------------

  typedef enum logic [2:0] {
    TRACE_IDLE,
    TRACE_READ,
    TRACE_DRAIN,
    TRACE_WORD0,
    TRACE_WORD1
  } trace_state_t;

  trace_state_t trace_state_q;
  logic         trace_half_q;
  logic [5:0]   read_step_q;
  logic [1:0]   flight_q;
  logic [3:0]   sigma_q;
  logic [1:0]   trace_carrier_q;
  logic [60:0]  decisions_q;
  logic         trace_start;
  logic         push_valid;
  logic         push_ready;
  logic         push;
  logic [15:0]  traced_word;
  logic         decision;

  assign trace_start = (trace_state_q == TRACE_IDLE) && buffer_ready_q[trace_buffer_q];
  assign push_valid  = (trace_state_q == TRACE_WORD0) || (trace_state_q == TRACE_WORD1);
  assign push        = push_valid && push_ready;
  assign traced_word = survivor_word_q[trace_buffer_q];
  assign decision    = sigma_q[0];

  // The buffer frees as soon as half B is read, ahead of its output words
  assign trace_release = (trace_state_q == TRACE_DRAIN) && trace_half_q && (flight_q == 2'b00) && !read_enable_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trace_state_q  <= TRACE_IDLE;
      trace_buffer_q <= 1'b0;
      trace_half_q   <= 1'b0;
      read_enable_q  <= 1'b0;
      flight_q       <= 2'b00;
    end else begin
      read_enable_q <= (trace_state_q == TRACE_READ);
      flight_q      <= {flight_q[0], read_enable_q};

      case (trace_state_q)
        TRACE_IDLE: begin
          if (trace_start) begin
            trace_half_q  <= 1'b0;
            trace_state_q <= TRACE_READ;
          end
        end

        TRACE_READ: begin
          if (read_step_q == 6'd0) begin
            trace_state_q <= TRACE_DRAIN;
          end
        end

        TRACE_DRAIN: begin
          if ((flight_q == 2'b00) && !read_enable_q) begin
            trace_state_q <= TRACE_WORD0;
          end
        end

        TRACE_WORD0: begin
          if (push) begin
            trace_state_q <= TRACE_WORD1;
          end
        end

        TRACE_WORD1: begin
          if (push) begin
            if (trace_half_q) begin
              trace_state_q  <= TRACE_IDLE;
              trace_buffer_q <= !trace_buffer_q;
            end else begin
              trace_half_q  <= 1'b1;
              trace_state_q <= TRACE_READ;
            end
          end
        end

        default: begin
          trace_state_q <= TRACE_IDLE;
        end
      endcase
    end
  end

  // Steps are read from 60 down to 0, one a cycle, and each captured word
  // moves the state back one step.
  // The carrier is kept here because a new burst can take the buffer while
  // its last words still wait for the output.
  always_ff @(posedge clk) begin
    if (trace_start) begin
      trace_carrier_q <= buffer_carrier_q[trace_buffer_q];
    end
  end

  always_ff @(posedge clk) begin
    if (trace_start || ((trace_state_q == TRACE_WORD1) && push && !trace_half_q)) begin
      read_step_q <= LAST_STEP;
      sigma_q     <= {buffer_end_q[trace_buffer_q][trace_start ? 1'b0 : 1'b1], 3'b000};
    end else begin
      if (trace_state_q == TRACE_READ) begin
        read_address_q <= {trace_half_q, 1'b0, read_step_q};
        read_step_q    <= read_step_q - 6'd1;
      end
      if (flight_q[1]) begin
        sigma_q <= {traced_word[sigma_q], sigma_q[3:1]};
        if (trace_half_q) begin
          decisions_q <= {decisions_q[59:0], decision};
        end else begin
          decisions_q <= {decision, decisions_q[60:1]};
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Output skid buffer
  // --------------------------------------------------------------------------

  logic        dec_last_q;
  logic        skid_valid_q;
  logic [31:0] skid_data_q;
  logic [1:0]  skid_carrier_q;
  logic        skid_half_q;
  logic [1:0]  skid_word_q;
  logic        skid_last_q;
  logic [31:0] push_data;
  logic        push_word;
  logic        push_last;
  logic        output_free;

  assign push_word   = (trace_state_q == TRACE_WORD1);
  assign push_last   = push_word && trace_half_q;
  assign push_data   = push_word ? {3'b000, decisions_q[60:32]} : decisions_q[31:0];
  assign push_ready  = !skid_valid_q;
  assign output_free = !dec_valid || dec_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_valid    <= 1'b0;
      skid_valid_q <= 1'b0;
      burst_done   <= 1'b0;
    end else begin
      if (output_free) begin
        dec_valid    <= skid_valid_q || push;
        skid_valid_q <= 1'b0;
      end else if (push) begin
        skid_valid_q <= 1'b1;
      end
      burst_done <= dec_valid && dec_ready && dec_last_q;
    end
  end

  // Output register, known from reset on
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_data    <= '0;
      dec_carrier <= '0;
      dec_half    <= 1'b0;
      dec_word    <= '0;
      dec_last_q  <= 1'b0;
    end else if (output_free && skid_valid_q) begin
      dec_data    <= skid_data_q;
      dec_carrier <= skid_carrier_q;
      dec_half    <= skid_half_q;
      dec_word    <= skid_word_q;
      dec_last_q  <= skid_last_q;
    end else if (output_free && push) begin
      dec_data    <= push_data;
      dec_carrier <= trace_carrier_q;
      dec_half    <= trace_half_q;
      dec_word    <= {1'b0, push_word};
      dec_last_q  <= push_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!output_free && push) begin
      skid_data_q    <= push_data;
      skid_carrier_q <= trace_carrier_q;
      skid_half_q    <= trace_half_q;
      skid_word_q    <= {1'b0, push_word};
      skid_last_q    <= push_last;
    end
  end

endmodule
