// ============================================================================
// sample_writer.sv
// Sample derotation, burst slots and sample memory ports
// ============================================================================

module sample_writer (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             rst_early_n,

  // Sample input
  input  logic             smp_valid,
  output logic             smp_ready,
  input  logic [63:0]      smp_data,
  input  logic [1:0]       smp_carrier,
  input  logic [7:0]       smp_symbol,

  // Burst completion and slot release
  output logic             burst_complete,
  output logic [1:0]       burst_carrier,
  output logic             burst_slot,
  input  logic             release_valid,
  input  logic [1:0]       release_carrier,
  input  logic             release_slot,

  // Read ports
  input  logic             seq_read_valid,
  input  logic [1:0]       seq_read_carrier,
  input  logic [8:0]       seq_read_address,
  input  logic             corr_read_valid,
  input  logic [1:0]       corr_read_carrier,
  input  logic [8:0]       corr_read_address,
  output logic             corr_read_grant,
  output logic [3:0][63:0] sample_data,

  // Sample memories
  output logic [3:0]       smem_enable,
  output logic [3:0]       smem_write,
  output logic [3:0][8:0]  smem_address,
  output logic [63:0]      smem_wdata,
  input  logic [3:0][63:0] smem_rdata
);

  localparam logic [7:0] LAST_SYMBOL = 8'd147;

  // --------------------------------------------------------------------------
  // Derotation helpers
  // --------------------------------------------------------------------------

  function automatic logic [15:0] negate(input logic [15:0] value);
    logic [15:0] result;
    if (value == 16'h8000) begin
      result = 16'h7fff;
    end else begin
      result = 16'd0 - value;
    end
    return result;
  endfunction

  function automatic logic [31:0] derotate(input logic [31:0] sample, input logic [1:0] phase);
    logic [15:0] in_phase;
    logic [15:0] quadrature;
    logic [31:0] result;
    in_phase   = sample[15:0];
    quadrature = sample[31:16];
    case (phase)
      2'd0:    result = {quadrature, in_phase};
      2'd1:    result = {negate(in_phase), quadrature};
      2'd2:    result = {negate(quadrature), negate(in_phase)};
      default: result = {in_phase, negate(quadrature)};
    endcase
    return result;
  endfunction

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------

  logic        ready_q;
  logic        input_valid_q;
  logic [63:0] input_data_q;
  logic [1:0]  input_carrier_q;
  logic [7:0]  input_symbol_q;
  logic        skid_valid_q;
  logic [63:0] skid_data_q;
  logic [1:0]  skid_carrier_q;
  logic [7:0]  skid_symbol_q;

  logic [3:0]  write_slot_q;
  logic [7:0]  slot_busy_q;

  logic        write_valid_q;
  logic        write_last_q;
  logic [1:0]  write_carrier_q;
  logic [8:0]  write_address_q;
  logic [63:0] write_data_q;

  // --------------------------------------------------------------------------
  // Read arbitration
  // --------------------------------------------------------------------------

  logic [3:0] seq_hit;
  logic [3:0] corr_hit;
  logic [3:0] write_hit;
  logic       write_blocked;
  logic       write_fire;

  always_comb begin
    for (int carrier = 0; carrier < 4; carrier++) begin
      seq_hit[carrier]   = seq_read_valid && (seq_read_carrier == 2'(carrier));
      corr_hit[carrier]  = corr_read_valid && (corr_read_carrier == 2'(carrier));
      write_hit[carrier] = write_valid_q && (write_carrier_q == 2'(carrier));
    end
  end

  // Reads win over the writer, and the sequencer wins over the correlator
  assign corr_read_grant = corr_read_valid && !(seq_read_valid && (seq_read_carrier == corr_read_carrier));
  assign write_blocked   = seq_hit[write_carrier_q] || corr_hit[write_carrier_q];
  assign write_fire      = write_valid_q && !write_blocked;

  // Memory pins
  always_comb begin
    for (int carrier = 0; carrier < 4; carrier++) begin
      smem_enable[carrier] = seq_hit[carrier] || corr_hit[carrier] || write_hit[carrier];
      smem_write[carrier]  = !seq_hit[carrier] && !corr_hit[carrier];
      if (seq_hit[carrier]) begin
        smem_address[carrier] = seq_read_address;
      end else if (corr_hit[carrier]) begin
        smem_address[carrier] = corr_read_address;
      end else begin
        smem_address[carrier] = write_address_q;
      end
    end
  end

  assign smem_wdata = write_data_q;

  // Read capture, one register per memory with nothing in front of it
  always_ff @(posedge clk) begin
    sample_data <= smem_rdata;
  end

  // --------------------------------------------------------------------------
  // Input and skid registers
  // --------------------------------------------------------------------------

  logic input_slot;
  logic input_slot_free;
  logic write_free;
  logic advance;
  logic input_free;
  logic accept;
  logic skid_valid_next;

  assign input_slot      = write_slot_q[input_carrier_q];
  assign input_slot_free = !slot_busy_q[{input_carrier_q, input_slot}];
  assign write_free      = !write_valid_q || write_fire;
  assign advance         = input_valid_q && input_slot_free && write_free;
  assign input_free      = !input_valid_q || advance;
  assign accept          = smp_valid && ready_q;
  assign skid_valid_next = !input_free && (skid_valid_q || accept);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid_q <= 1'b0;
      skid_valid_q  <= 1'b0;
    end else begin
      if (input_free) begin
        input_valid_q <= skid_valid_q || accept;
      end
      skid_valid_q <= skid_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (input_free && skid_valid_q) begin
      input_data_q    <= skid_data_q;
      input_carrier_q <= skid_carrier_q;
      input_symbol_q  <= skid_symbol_q;
    end else if (input_free && accept) begin
      input_data_q    <= smp_data;
      input_carrier_q <= smp_carrier;
      input_symbol_q  <= smp_symbol;
    end
    if (!input_free && accept) begin
      skid_data_q    <= smp_data;
      skid_carrier_q <= smp_carrier;
      skid_symbol_q  <= smp_symbol;
    end
  end

  // Ready has no asynchronous reset, so that it rises in the first cycle
  // after the reset ends.
  always_ff @(posedge clk) begin
    ready_q <= rst_early_n && !skid_valid_next;
  end

  assign smp_ready = ready_q;

  // --------------------------------------------------------------------------
  // Burst slots
  // --------------------------------------------------------------------------

  logic input_last;

  assign input_last = (input_symbol_q == LAST_SYMBOL);

  // A slot turns busy when its last sample leaves the input register, so
  // that the next sample of the carrier already sees the other slot.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_slot_q <= 4'd0;
      slot_busy_q  <= 8'd0;
    end else begin
      if (advance && input_last) begin
        write_slot_q[input_carrier_q]              <= !input_slot;
        slot_busy_q[{input_carrier_q, input_slot}] <= 1'b1;
      end
      if (release_valid) begin
        slot_busy_q[{release_carrier, release_slot}] <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Write register
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid_q  <= 1'b0;
      burst_complete <= 1'b0;
    end else begin
      if (write_free) begin
        write_valid_q <= advance;
      end
      burst_complete <= write_fire && write_last_q;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      write_last_q          <= input_last;
      write_carrier_q       <= input_carrier_q;
      write_address_q       <= {input_slot, input_symbol_q};
      write_data_q[31:0]    <= derotate(input_data_q[31:0], input_symbol_q[1:0]);
      write_data_q[63:32]   <= derotate(input_data_q[63:32], input_symbol_q[1:0]);
    end
    burst_carrier <= write_carrier_q;
    burst_slot    <= write_address_q[8];
  end

endmodule
