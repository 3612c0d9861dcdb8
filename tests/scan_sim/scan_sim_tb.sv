// ============================================================================
// scan_sim_tb.sv
// Scan shift and capture through every chain of the netlist
// ============================================================================

`timescale 1ns/1ps

module scan_sim_tb;

  import scan_sim_cell_pkg::*;

  localparam realtime SHIFT_HALF   = 20ns;
  localparam int      CHAINS       = 16;
  localparam int      LEAD_BITS    = 4;
  localparam int      WALK_BITS    = 24;
  localparam int      ALTERNATING  = 32;
  localparam int      RANDOM_BITS  = 64;
  localparam int      PATTERN_BITS = LEAD_BITS + WALK_BITS + ALTERNATING + RANDOM_BITS;
  localparam int      ROUNDS       = 8;
  localparam int      EDGES        = 3;
  localparam int      REPORTED     = 5;

  // --------------------------------------------------------------------------
  // Design
  // --------------------------------------------------------------------------

  logic        clk;
  logic        aclk;
  logic        rst_n;
  logic        aresetn;

  logic        smp_valid;
  logic        smp_ready;
  logic [63:0] smp_data;
  logic [1:0]  smp_carrier;
  logic [7:0]  smp_symbol;

  logic        dec_valid;
  logic        dec_ready;
  logic [31:0] dec_data;
  logic [1:0]  dec_carrier;
  logic        dec_half;
  logic [1:0]  dec_word;

  logic        s_axi_awvalid;
  logic        s_axi_awready;
  logic [11:0] s_axi_awaddr;
  logic        s_axi_wvalid;
  logic        s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_bvalid;
  logic        s_axi_bready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid;
  logic        s_axi_arready;
  logic [11:0] s_axi_araddr;
  logic        s_axi_rvalid;
  logic        s_axi_rready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        irq;

  logic        scan_en;
  logic        test_mode;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  damietta_eq dut (.*);

  // --------------------------------------------------------------------------
  // Chains and pattern
  // --------------------------------------------------------------------------

  int chain_length   [CHAINS];
  bit chain_inverted [CHAINS];
  int walk_seen      [CHAINS];
  int mismatches     [CHAINS];
  int chain_first    [CHAINS];
  int longest;
  int errors;

  // Lead zeros, a walking one, alternating bits and then a pseudo-random run
  // that differs from chain to chain
  function automatic logic pattern_bit(input int chain, input int position);
    logic [15:0] lfsr;
    if (position < LEAD_BITS)
      return 1'b0;
    if (position < LEAD_BITS + WALK_BITS)
      return position == LEAD_BITS;
    if (position < LEAD_BITS + WALK_BITS + ALTERNATING)
      return position[0];
    lfsr = 16'hACE1 ^ 16'(chain * 16'h1F35);
    for (int step = LEAD_BITS + WALK_BITS + ALTERNATING; step <= position; step++)
      lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
    return lfsr[0];
  endfunction

  // --------------------------------------------------------------------------
  // Capture
  // --------------------------------------------------------------------------

  wire  [CELLS-1:0] cell_data;
  wire  [CELLS-1:0] cell_state;
  wire  [CELLS-1:0] cell_clock;
  logic [CELLS-1:0] loaded;
  logic [CELLS-1:0] expected;
  logic [CELLS-1:0] data_before;
  logic [CELLS-1:0] clock_before;
  wire  [GATES-1:0] gate_enable;
  logic [GATES-1:0] enable_before;

  int load_errors;
  int clocked_bits;
  int held_bits;
  int unknown_clocks;
  int clock_errors;
  int internal_compared;
  int internal_errors;
  int unload_compared;
  int unload_errors;
  int unload_excluded;

  scan_sim_cells cells (.data(cell_data), .state(cell_state), .clock(cell_clock), .gate_enable(gate_enable));

  function automatic string cell_text(input int index);
    for (int chain = CHAINS - 1; chain >= 0; chain--)
      if (index >= chain_first[chain])
        return $sformatf("chain %0d cell %0d (%s)", chain, index - chain_first[chain], CELL_NAMES[index]);
    return "";
  endfunction

  task automatic randomize_inputs();
    smp_valid     = 1'($urandom);
    smp_data      = {$urandom, $urandom};
    smp_carrier   = 2'($urandom);
    smp_symbol    = 8'($urandom);
    dec_ready     = 1'($urandom);
    s_axi_awvalid = 1'($urandom);
    s_axi_awaddr  = 12'($urandom);
    s_axi_wvalid  = 1'($urandom);
    s_axi_wdata   = $urandom;
    s_axi_wstrb   = 4'($urandom);
    s_axi_bready  = 1'($urandom);
    s_axi_arvalid = 1'($urandom);
    s_axi_araddr  = 12'($urandom);
    s_axi_rready  = 1'($urandom);
  endtask

  // Each shift pass unloads the last capture and loads a pseudo-random
  // state. Reads are at the falling edge, where the last cell of a chain
  // shows at scan_out before the first shift.
  task automatic shift_pass(input bit unload, input bit load);
    for (int step = 0; step < longest; step++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        int   index;
        int   position;
        logic value;
        if (unload && step < chain_length[chain]) begin
          index = chain_first[chain] + chain_length[chain] - 1 - step;
          if ($isunknown(expected[index]))
            unload_excluded++;
          else begin
            unload_compared++;
            if (scan_out[chain] !== (expected[index] ^ UNLOAD_INVERTED[index])) begin
              if (unload_errors < REPORTED)
                $error("%s: unloaded %b, expected %b after capture", cell_text(index), scan_out[chain],
                       expected[index] ^ UNLOAD_INVERTED[index]);
              unload_errors++;
            end
          end
        end
        value = load ? 1'($urandom) : 1'b0;
        scan_in[chain] = value;
        position = longest - 1 - step;
        if (position < chain_length[chain])
          loaded[chain_first[chain] + position] = value ^ LOAD_INVERTED[chain_first[chain] + position];
      end
      @(negedge clk);
    end
  endtask

  // The edge reaches a cell where every gate on its clock path has its
  // functional enable high, taken before the edge. The gates' scan enables
  // must be low and play no part.
  function automatic logic edge_expected(input int index);
    logic open_path;
    open_path = 1'b1;
    for (int gate = CELL_GATE[index]; gate >= 0; gate = GATE_PARENT[gate])
      open_path &= enable_before[gate];
    return open_path;
  endfunction

  // A cell expects its functional input from just before the edge where the
  // edge reaches it, and its own value where a closed gate holds its clock
  // low. The clock pin must agree.
  task automatic capture_edge();
    randomize_inputs();
    #(SHIFT_HALF - 1ns);
    data_before   = cell_data;
    clock_before  = cell_clock;
    enable_before = gate_enable;
    @(posedge clk);
    #1ns;
    for (int index = 0; index < CELLS; index++) begin
      logic edge_due;
      logic edge_seen;
      edge_due  = edge_expected(index);
      edge_seen = clock_before[index] === 1'b0 ? cell_clock[index] : 1'bx;
      if ($isunknown(edge_due) || $isunknown(edge_seen)) begin
        if (unknown_clocks < REPORTED)
          $error("%s: clock pin %b before the capture edge, %b after, gate path %b", cell_text(index),
                 clock_before[index], cell_clock[index], edge_due);
        expected[index] = 1'bx;
        unknown_clocks++;
      end else if (edge_seen !== edge_due) begin
        if (clock_errors < REPORTED)
          $error("%s: capture edge %s at the clock pin, expected %s through gate %s", cell_text(index),
                 edge_seen ? "seen" : "not seen", edge_due ? "open" : "closed",
                 CELL_GATE[index] < 0 ? "none" : GATE_NAMES[CELL_GATE[index]]);
        clock_errors++;
      end
      if (!$isunknown(edge_due) && !$isunknown(edge_seen)) begin
        if (edge_due) begin
          expected[index] = data_before[index];
          clocked_bits++;
        end else
          held_bits++;
      end
      if (!$isunknown(expected[index])) begin
        internal_compared++;
        if (cell_state[index] !== expected[index]) begin
          if (internal_errors < REPORTED)
            $error("%s: captured %b, expected %b", cell_text(index), cell_state[index], expected[index]);
          internal_errors++;
        end
      end
    end
  endtask

  // The SRAMs are filled before the first load, because words that the
  // flush wrote from unknown registers would give unknown reads.
  task automatic capture_rounds();
    cells.fill_memories();
    for (int round = 0; round <= ROUNDS; round++) begin
      shift_pass(round > 0, round < ROUNDS);
      if (round == ROUNDS)
        break;

      for (int index = 0; index < CELLS; index++)
        if (cell_state[index] !== loaded[index]) begin
          if (load_errors < REPORTED)
            $error("%s: loaded %b, expected %b", cell_text(index), cell_state[index], loaded[index]);
          load_errors++;
        end
      expected = loaded;

      scan_en = 1'b0;
      for (int edge_index = 0; edge_index < EDGES; edge_index++) begin
        if (edge_index > 0)
          @(negedge clk);
        capture_edge();
      end
      @(negedge clk);
      scan_en = 1'b1;
    end
  endtask

  // --------------------------------------------------------------------------
  // Shift
  // --------------------------------------------------------------------------

  // Both clocks run together at the shift period
  initial begin
    clk  = 1'b0;
    aclk = 1'b0;
    forever begin
      #(SHIFT_HALF);
      clk  = 1'b1;
      aclk = 1'b1;
      #(SHIFT_HALF);
      clk  = 1'b0;
      aclk = 1'b0;
    end
  end

  initial begin
    // Shift mode with both reset pins high, which test mode passes straight
    // to the registers
    rst_n         = 1'b1;
    aresetn       = 1'b1;
    scan_en       = 1'b1;
    test_mode     = 1'b1;
    scan_in       = '0;
    smp_valid     = 1'b0;
    smp_data      = '0;
    smp_carrier   = '0;
    smp_symbol    = '0;
    dec_ready     = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr  = '0;
    s_axi_wvalid  = 1'b0;
    s_axi_wdata   = '0;
    s_axi_wstrb   = '0;
    s_axi_bready  = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_araddr  = '0;
    s_axi_rready  = 1'b0;

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int inverted;
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), chain_length[chain]) || chain_length[chain] < 1) begin
        $error("no length for chain %0d", chain);
        $display("SCAN SIM FAIL: chain lengths missing");
        $finish;
      end
      inverted = 0;
      void'($value$plusargs($sformatf("chain_inverted_%0d=%%d", chain), inverted));
      chain_inverted[chain] = inverted != 0;
      walk_seen[chain]      = -1;
      mismatches[chain]     = 0;
      chain_first[chain]    = chain == 0 ? 0 : chain_first[chain - 1] + chain_length[chain - 1];
      if (chain_length[chain] > longest)
        longest = chain_length[chain];
    end
    if (chain_first[CHAINS - 1] + chain_length[CHAINS - 1] != CELLS) begin
      $error("chain lengths add up to %0d cells, the cell list has %0d",
             chain_first[CHAINS - 1] + chain_length[CHAINS - 1], CELLS);
      $display("SCAN SIM FAIL: chain lengths and cell list differ");
      $finish;
    end

    // Inputs change and outputs are read at the falling edge. After n rising
    // edges a chain of length L shows the bit given n - L edges earlier.
    for (int shift = 0; shift < longest + PATTERN_BITS; shift++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int   position;
        logic expected;
        position = shift - chain_length[chain];
        if (position >= 0 && position < PATTERN_BITS) begin
          expected = pattern_bit(chain, position) ^ chain_inverted[chain];
          if (scan_out[chain] !== expected) begin
            if (mismatches[chain] == 0)
              $error("chain %0d: scan_out is %b after %0d shifts, expected %b", chain, scan_out[chain], shift, expected);
            mismatches[chain]++;
          end
        end
        if (walk_seen[chain] < 0 && scan_out[chain] === !chain_inverted[chain] && shift >= LEAD_BITS)
          walk_seen[chain] = shift - LEAD_BITS;
        scan_in[chain] = shift < PATTERN_BITS ? pattern_bit(chain, shift) : 1'b0;
      end
    end

    // Result by chain
    errors = 0;
    $display("chain  length  first one after  mismatches");
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("%5d  %6d  %15d  %10d", chain, chain_length[chain], walk_seen[chain], mismatches[chain]);
      if (mismatches[chain] != 0 || walk_seen[chain] != chain_length[chain])
        errors++;
    end
    if (errors != 0)
      $error("%0d chains failed to shift", errors);

    capture_rounds();

    // Result of capture
    $display("capture: %0d rounds of %0d edges, %0d cells", ROUNDS, EDGES, CELLS);
    $display("capture: %0d loaded bits wrong", load_errors);
    $display("capture: %0d edges at cells, %0d held by closed gates, %0d with an unknown clock, %0d against the gates",
             clocked_bits, held_bits, unknown_clocks, clock_errors);
    $display("capture: %0d bits compared at the cells, %0d wrong", internal_compared, internal_errors);
    $display("capture: %0d bits compared at scan_out, %0d wrong, %0d excluded as unknown",
             unload_compared, unload_errors, unload_excluded);
    if (load_errors != 0 || internal_errors != 0 || unload_errors != 0 || unknown_clocks != 0 || clock_errors != 0)
      errors++;

    // With the SRAMs filled every expected bit is known, so no cell may be
    // left out of the comparison
    if (unload_compared < ROUNDS * CELLS) begin
      $error("%0d captured bits compared, fewer than %0d", unload_compared, ROUNDS * CELLS);
      errors++;
    end

    if (errors == 0)
      $display("SCAN SIM PASS: %0d chains shifted, %0d captured bits compared, %0d excluded",
               CHAINS, unload_compared, unload_excluded);
    else begin
      $error("%0d chain or capture checks failed", errors);
      $display("SCAN SIM FAIL: %0d chain or capture checks failed", errors);
    end
    $finish;
  end

endmodule
