// ============================================================================
// scan_sim_tb.sv
// Scan shift through every chain of the netlist
// ============================================================================

`timescale 1ns/1ps

module scan_sim_tb;

  localparam realtime SHIFT_HALF   = 20ns;
  localparam int      CHAINS       = 16;
  localparam int      LEAD_BITS    = 4;
  localparam int      WALK_BITS    = 24;
  localparam int      ALTERNATING  = 32;
  localparam int      RANDOM_BITS  = 64;
  localparam int      PATTERN_BITS = LEAD_BITS + WALK_BITS + ALTERNATING + RANDOM_BITS;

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
    int longest;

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
      if (chain_length[chain] > longest)
        longest = chain_length[chain];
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
    if (errors == 0)
      $display("SCAN SIM PASS: %0d chains shifted", CHAINS);
    else begin
      $error("%0d chains failed", errors);
      $display("SCAN SIM FAIL: %0d chains failed", errors);
    end
    $finish;
  end

endmodule
