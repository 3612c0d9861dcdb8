// ============================================================================
// reset_sim_tb.sv
// Known control outputs after both resets from X
// ============================================================================

`timescale 1ns/1ps

module reset_sim_tb;

  localparam realtime     CLK_HALF          = 4.255ns;
  localparam int          CORE_RESET_CYCLES = 8;
  localparam int          AXI_RESET_CYCLES  = 4;
  localparam int          RESET_DELAY       = 3;
  localparam int          WATCH_CYCLES      = 400;
  localparam int          READ_CYCLES       = 32;
  localparam int          REPORT_LIMIT      = 20;
  localparam logic [11:0] ID_ADDRESS        = 12'h000;
  localparam logic [31:0] ID_VALUE          = 32'hDA3E0100;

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
  // Clocks
  // --------------------------------------------------------------------------

  // aclk rises on every second rising edge of clk, as at the block pins
  int cycle;

  initial begin
    clk   = 1'b0;
    aclk  = 1'b0;
    cycle = 0;
    forever begin
      #(CLK_HALF);
      clk   = 1'b1;
      aclk  = ~aclk;
      cycle = cycle + 1;
      #(CLK_HALF);
      clk = 1'b0;
    end
  end

  // Inputs change and outputs are read at the falling edge of clk. One with
  // aclk low comes just before a rising edge of aclk.
  task automatic aclk_point();
    do @(negedge clk); while (aclk !== 1'b0);
  endtask

  // --------------------------------------------------------------------------
  // Output watch
  // --------------------------------------------------------------------------

  bit watching;
  int errors;
  int checked;
  int unknown_cycles [string];
  int first_unknown  [string];
  int last_unknown   [string];

  task automatic fail(input string message);
    errors++;
    if (errors <= REPORT_LIMIT)
      $error("cycle %0d: %s", cycle, message);
  endtask

  // Each output that is ever X or Z is reported once, with the cycles
  function automatic void check_known(input string name, input logic [15:0] value);
    if (!$isunknown(value))
      return;
    if (!unknown_cycles.exists(name)) begin
      unknown_cycles[name] = 0;
      first_unknown[name]  = cycle;
      $error("cycle %0d: %s is %b after reset", cycle, name, value);
    end
    unknown_cycles[name]++;
    last_unknown[name] = cycle;
    errors++;
  endfunction

  // scan_out is left out: in functional mode it carries the last flop of
  // each chain, which is data and holds no reset value.
  always @(negedge clk) begin
    if (watching) begin
      checked++;
      check_known("smp_ready",     smp_ready);
      check_known("dec_valid",     dec_valid);
      check_known("dec_carrier",   dec_carrier);
      check_known("dec_half",      dec_half);
      check_known("dec_word",      dec_word);
      check_known("s_axi_awready", s_axi_awready);
      check_known("s_axi_wready",  s_axi_wready);
      check_known("s_axi_bvalid",  s_axi_bvalid);
      check_known("s_axi_bresp",   s_axi_bresp);
      check_known("s_axi_arready", s_axi_arready);
      check_known("s_axi_rvalid",  s_axi_rvalid);
      check_known("s_axi_rresp",   s_axi_rresp);
      check_known("irq",           irq);
    end
  end

  // --------------------------------------------------------------------------
  // ID read
  // --------------------------------------------------------------------------

  task automatic read_id();
    int waited;

    aclk_point();
    s_axi_araddr  = ID_ADDRESS;
    s_axi_arvalid = 1'b1;
    s_axi_rready  = 1'b1;

    waited = 0;
    while (s_axi_arready !== 1'b1 && waited < READ_CYCLES) begin
      aclk_point();
      waited++;
    end
    if (s_axi_arready !== 1'b1) begin
      fail("read address of ID not accepted");
      return;
    end

    // Address taken on the next edge
    aclk_point();
    s_axi_arvalid = 1'b0;
    s_axi_araddr  = 12'h000;

    waited = 0;
    while (s_axi_rvalid !== 1'b1 && waited < READ_CYCLES) begin
      aclk_point();
      waited++;
    end
    if (s_axi_rvalid !== 1'b1) begin
      fail("no read response for ID");
      return;
    end
    if (s_axi_rdata !== ID_VALUE || s_axi_rresp !== 2'b00)
      fail($sformatf("ID read gave %h, response %b, expected %h, response 00", s_axi_rdata, s_axi_rresp, ID_VALUE));
    else
      $display("ID read %h", s_axi_rdata);

    aclk_point();
    s_axi_rready = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  initial begin
    int core_end;
    int axi_end;

    // Idle inputs and both reset pins low from power-up
    rst_n         = 1'b0;
    aresetn       = 1'b0;
    smp_valid     = 1'b0;
    smp_data      = '0;
    smp_carrier   = '0;
    smp_symbol    = '0;
    dec_ready     = 1'b1;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr  = '0;
    s_axi_wvalid  = 1'b0;
    s_axi_wdata   = '0;
    s_axi_wstrb   = '0;
    s_axi_bready  = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_araddr  = '0;
    s_axi_rready  = 1'b0;
    scan_en       = 1'b0;
    test_mode     = 1'b0;
    scan_in       = '0;

    // Each pin is low over its minimum count of rising edges of its clock
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n    = 1'b1;
        core_end = cycle + RESET_DELAY;
      end
      begin
        repeat (AXI_RESET_CYCLES) @(posedge aclk);
        @(negedge clk);
        aresetn = 1'b1;
        axi_end = cycle + 2 * RESET_DELAY;
      end
    join
    $display("rst_n rose after cycle %0d, aresetn after cycle %0d", core_end - RESET_DELAY, axi_end - 2 * RESET_DELAY);

    // A reset ends three cycles of its own clock after its pin rises
    wait (cycle >= core_end && cycle >= axi_end);
    @(negedge clk);
    watching = 1'b1;

    repeat (16) @(negedge clk);
    read_id();

    wait (checked >= WATCH_CYCLES);
    watching = 1'b0;

    foreach (unknown_cycles[name])
      $display("%s: X or Z in %0d of %0d cycles, first %0d, last %0d", name, unknown_cycles[name], checked,
               first_unknown[name], last_unknown[name]);
    if (errors == 0)
      $display("RESET SIM PASS: %0d cycles with known control outputs", checked);
    else
      $display("RESET SIM FAIL: %0d errors", errors);
    $finish;
  end

  // Guard against a run that hangs
  initial begin
    #(2 * CLK_HALF * (WATCH_CYCLES + 200));
    $error("time limit reached");
    $display("RESET SIM FAIL: time limit");
    $finish;
  end

endmodule
