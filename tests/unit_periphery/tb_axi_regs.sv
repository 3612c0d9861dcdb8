// ============================================================================
// tb_axi_regs.sv
// Control registers through the AXI4-Lite port
// ============================================================================

`timescale 1ns/1ps

module tb_axi_regs;

  logic             aclk = 1'b0;
  logic             aresetn_pin = 1'b0;
  logic             aresetn;
  logic             areset_early_n;
  logic             s_axi_awvalid = 1'b0;
  logic             s_axi_awready;
  logic [11:0]      s_axi_awaddr = '0;
  logic             s_axi_wvalid = 1'b0;
  logic             s_axi_wready;
  logic [31:0]      s_axi_wdata = '0;
  logic [3:0]       s_axi_wstrb = '0;
  logic             s_axi_bvalid;
  logic             s_axi_bready = 1'b0;
  logic [1:0]       s_axi_bresp;
  logic             s_axi_arvalid = 1'b0;
  logic             s_axi_arready;
  logic [11:0]      s_axi_araddr = '0;
  logic             s_axi_rvalid;
  logic             s_axi_rready = 1'b0;
  logic [31:0]      s_axi_rdata;
  logic [1:0]       s_axi_rresp;
  logic             irq;
  logic             core_rst_n = 1'b1;
  logic [15:0]      core_status = 16'h0000;
  logic [3:0][15:0] lambda;
  logic [3:0][25:0] tsc;

  always #10 aclk = ~aclk;

  reset_sync u_reset (
    .clk           (aclk),
    .reset_in_n    (aresetn_pin),
    .test_mode     (1'b0),
    .reset_n       (aresetn),
    .reset_early_n (areset_early_n)
  );

  axi_regs dut (
    .aclk           (aclk),
    .aresetn        (aresetn),
    .areset_early_n (areset_early_n),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (s_axi_rready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .irq            (irq),
    .core_rst_n     (core_rst_n),
    .core_status    (core_status),
    .lambda         (lambda),
    .tsc            (tsc)
  );

  int errors = 0;
  int checks = 0;

  task automatic check(input string what, input logic [31:0] got, input logic [31:0] expected);
    checks++;
    if (got !== expected) begin
      $display("ERROR %s: got %h expected %h", what, got, expected);
      errors++;
    end
  endtask

  // --------------------------------------------------------------------------
  // Register model
  // --------------------------------------------------------------------------

  logic [31:0] model [1024];

  function automatic logic [31:0] model_mask(input int word);
    if (word == 1 || word == 3) return 32'h0000_0001;
    if (word >= 4 && word < 20 && word % 4 == 0) return 32'h0000_ffff;
    if (word >= 4 && word < 20 && word % 4 == 1) return 32'h03ff_ffff;
    return 32'h0;
  endfunction

  task automatic model_reset();
    for (int word = 0; word < 1024; word++) begin
      model[word] = 32'd0;
    end
    model[0] = 32'hDA3E0100;
    for (int carrier = 0; carrier < 4; carrier++) begin
      model[4 + 4 * carrier] = 32'h0000F800;
    end
  endtask

  task automatic model_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe);
    int          word;
    logic [31:0] merged;
    word = int'(address[11:2]);
    for (int lane = 0; lane < 4; lane++) begin
      merged[8 * lane +: 8] = strobe[lane] ? data[8 * lane +: 8] : model[word][8 * lane +: 8];
    end
    if (word == 3) begin
      if (strobe[0] && data[0]) begin
        model[3] = 32'd0;
      end
    end else if (word == 1 || (word >= 4 && word < 20 && word % 4 < 2)) begin
      model[word] = merged & model_mask(word);
      if (word >= 4 && word % 4 == 0 && model[word] < 32'hE000) begin
        model[word] = 32'hE000;
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Master
  // --------------------------------------------------------------------------

  int bready_delay = 0;
  int rready_delay = 0;

  // Inputs change at the falling edge. A handshake completes at the next
  // rising edge when valid and ready are both 1 at the falling edge.
  task automatic write_register(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe);
    int w_delay;
    int aw_done;
    int w_done;
    w_delay = $urandom_range(0, 2);
    aw_done = 0;
    w_done  = 0;
    @(negedge aclk);
    s_axi_awvalid = 1'b1;
    s_axi_awaddr  = address;
    while (!(aw_done && w_done)) begin
      if (w_delay == 0 && !w_done) begin
        s_axi_wvalid = 1'b1;
        s_axi_wdata  = data;
        s_axi_wstrb  = strobe;
      end
      if (w_delay > 0) begin
        w_delay--;
      end
      #1;
      if (s_axi_awvalid && s_axi_awready) begin
        aw_done = 1;
      end
      if (s_axi_wvalid && s_axi_wready) begin
        w_done = 1;
      end
      @(negedge aclk);
      if (aw_done) begin
        s_axi_awvalid = 1'b0;
      end
      if (w_done) begin
        s_axi_wvalid = 1'b0;
      end
    end
    repeat (bready_delay) @(negedge aclk);
    s_axi_bready = 1'b1;
    #1;
    while (!s_axi_bvalid) begin
      @(negedge aclk);
      #1;
    end
    check("bresp", 32'(s_axi_bresp), 32'd0);
    @(negedge aclk);
    s_axi_bready = 1'b0;
    model_write(address, data, strobe);
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    @(negedge aclk);
    s_axi_arvalid = 1'b1;
    s_axi_araddr  = address;
    #1;
    while (!s_axi_arready) begin
      @(negedge aclk);
      #1;
    end
    @(negedge aclk);
    s_axi_arvalid = 1'b0;
    repeat (rready_delay) @(negedge aclk);
    s_axi_rready = 1'b1;
    #1;
    while (!s_axi_rvalid) begin
      @(negedge aclk);
      #1;
    end
    data = s_axi_rdata;
    check("rresp", 32'(s_axi_rresp), 32'd0);
    @(negedge aclk);
    s_axi_rready = 1'b0;
  endtask

  task automatic check_register(input logic [11:0] address);
    logic [31:0] data;
    read_register(address, data);
    check($sformatf("read %h", address), data, model[address[11:2]]);
  endtask

  // Address, write and read handshakes all in one cycle
  task automatic same_cycle(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    @(negedge aclk);
    while (!(s_axi_awready && s_axi_wready && s_axi_arready)) @(negedge aclk);
    s_axi_awvalid = 1'b1;
    s_axi_awaddr  = address;
    s_axi_wvalid  = 1'b1;
    s_axi_wdata   = data;
    s_axi_wstrb   = 4'hf;
    s_axi_arvalid = 1'b1;
    s_axi_araddr  = address;
    @(negedge aclk);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_bready  = 1'b1;
    s_axi_rready  = 1'b1;
    while (!s_axi_rvalid) @(negedge aclk);
    read_data = s_axi_rdata;
    while (!s_axi_bvalid && !s_axi_awready) @(negedge aclk);
    @(negedge aclk);
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    model_write(address, data, 4'hf);
    check($sformatf("same-cycle read %h", address), read_data, model[address[11:2]]);
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  initial begin
    logic [31:0] data;
    logic [11:0] address;

    model_reset();

    // Ready stays low in reset and rises in the first cycle after it ends
    repeat (6) @(posedge aclk);
    check("ready in reset", {s_axi_awready, s_axi_wready, s_axi_arready}, 3'b000);
    @(negedge aclk);
    aresetn_pin = 1'b1;
    @(posedge aclk);
    #1;
    check("ready one cycle after pin", {s_axi_awready, s_axi_wready, s_axi_arready}, 3'b000);
    @(posedge aclk);
    #1;
    check("ready two cycles after pin", {s_axi_awready, s_axi_wready, s_axi_arready}, 3'b000);
    check("reset two cycles after pin", 32'(aresetn), 32'd0);
    @(posedge aclk);
    #1;
    check("reset ended", 32'(aresetn), 32'd1);
    check("ready in first cycle after reset", {s_axi_awready, s_axi_wready, s_axi_arready}, 3'b111);

    // Reset values, including unlisted addresses
    for (int word = 0; word < 24; word++) begin
      check_register(12'(4 * word));
    end
    check_register(12'hffc);

    // Status from the core
    core_status = 16'h5a1f;
    repeat (2) @(posedge aclk);
    model[2] = 32'h00005a1f;
    check_register(12'h008);

    // Random writes and reads
    for (int trial = 0; trial < 400; trial++) begin
      bready_delay = $urandom_range(0, 3);
      rready_delay = $urandom_range(0, 3);
      address = 12'(4 * $urandom_range(0, 23)) | 12'($urandom_range(0, 3));
      if (address[11:2] == 10'd3) begin
        address = 12'h004;
      end
      if ($urandom_range(0, 1) != 0) begin
        write_register(address, $urandom, 4'($urandom));
      end else begin
        check_register(address);
      end
    end
    for (int word = 0; word < 24; word++) begin
      check_register(12'(4 * word));
    end
    check("lambda port 2", 32'(lambda[2]), model[12]);
    check("tsc port 3", 32'(tsc[3]), model[17]);

    // Clamp, by whole word and by byte
    write_register(12'h010, 32'h0000_1234, 4'hf);
    check_register(12'h010);
    write_register(12'h020, 32'hffff_e001, 4'hf);
    check_register(12'h020);
    write_register(12'h030, 32'h0000_ffff, 4'hf);
    write_register(12'h030, 32'h0000_0000, 4'h2);
    check_register(12'h030);

    // A read and a write in one cycle return the new value
    same_cycle(12'h010, 32'h0000_f123);
    same_cycle(12'h014, 32'h0155_aaaa);
    same_cycle(12'h004, 32'h0000_0001);
    same_cycle(12'h040, 32'h0000_0042);
    same_cycle(12'h044, 32'h03ff_ffff);

    // Completion event sets IRQ_STATUS, irq follows CTRL
    write_register(12'h004, 32'h0, 4'hf);
    core_status[8] = ~core_status[8];
    repeat (3) @(posedge aclk);
    model[3] = 32'd1;
    model[2] = {16'd0, core_status};
    check_register(12'h00c);
    check("irq masked", 32'(irq), 32'd0);
    write_register(12'h004, 32'h1, 4'h1);
    @(posedge aclk);
    check("irq enabled", 32'(irq), 32'd1);
    write_register(12'h00c, 32'h1, 4'h0);
    check_register(12'h00c);
    write_register(12'h00c, 32'h1, 4'h1);
    check_register(12'h00c);
    @(posedge aclk);
    check("irq cleared", 32'(irq), 32'd0);

    // A core reset clears the count without an event
    core_rst_n = 1'b0;
    core_status[8] = ~core_status[8];
    repeat (4) @(posedge aclk);
    core_rst_n = 1'b1;
    repeat (4) @(posedge aclk);
    model[2] = {16'd0, core_status};
    check_register(12'h00c);
    check("irq after core reset", 32'(irq), 32'd0);

    // Control reset in mid-transfer drops it and restores every register
    @(negedge aclk);
    s_axi_awvalid = 1'b1;
    s_axi_awaddr  = 12'h014;
    @(negedge aclk);
    s_axi_awvalid = 1'b0;
    aresetn_pin = 1'b0;
    repeat (3) @(posedge aclk);
    #1;
    for (int cycle = 0; cycle < 4; cycle++) begin
      check("ready in mid-traffic reset", {s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid}, 5'b00000);
      @(posedge aclk);
      #1;
    end
    @(negedge aclk);
    aresetn_pin = 1'b1;
    repeat (4) @(posedge aclk);
    model_reset();
    model[2] = {16'd0, core_status};
    for (int word = 0; word < 24; word++) begin
      check_register(12'(4 * word));
    end

    $display("%0d checks, %0d errors", checks, errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule
