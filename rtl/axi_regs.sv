// ============================================================================
// axi_regs.sv
// AXI4-Lite control and status registers
// ============================================================================

module axi_regs (
  input  logic             aclk,
  input  logic             aresetn,
  input  logic             areset_early_n,

  // AXI4-Lite slave
  input  logic             s_axi_awvalid,
  output logic             s_axi_awready,
  input  logic [11:0]      s_axi_awaddr,
  input  logic             s_axi_wvalid,
  output logic             s_axi_wready,
  input  logic [31:0]      s_axi_wdata,
  input  logic [3:0]       s_axi_wstrb,
  output logic             s_axi_bvalid,
  input  logic             s_axi_bready,
  output logic [1:0]       s_axi_bresp,
  input  logic             s_axi_arvalid,
  output logic             s_axi_arready,
  input  logic [11:0]      s_axi_araddr,
  output logic             s_axi_rvalid,
  input  logic             s_axi_rready,
  output logic [31:0]      s_axi_rdata,
  output logic [1:0]       s_axi_rresp,
  output logic             irq,

  // Core side, levels between the clock domains
  input  logic             core_rst_n,
  input  logic [15:0]      core_status,
  output logic [3:0][15:0] lambda,
  output logic [3:0][25:0] tsc
);

  localparam logic [31:0] ID_VALUE      = 32'hDA3E0100;
  localparam logic [15:0] LAMBDA_RESET  = 16'hF800;
  localparam logic [15:0] LAMBDA_MIN    = 16'hE000;

  // Word addresses
  localparam logic [9:0]  ADDR_ID         = 10'h000;
  localparam logic [9:0]  ADDR_CTRL       = 10'h001;
  localparam logic [9:0]  ADDR_STATUS     = 10'h002;
  localparam logic [9:0]  ADDR_IRQ_STATUS = 10'h003;

  assign s_axi_bresp = 2'b00;
  assign s_axi_rresp = 2'b00;

  // --------------------------------------------------------------------------
  // Channel registers
  // --------------------------------------------------------------------------

  logic        aw_valid_q;
  logic [9:0]  aw_address_q;
  logic        w_valid_q;
  logic [31:0] w_data_q;
  logic [3:0]  w_strobe_q;
  logic        ar_valid_q;
  logic [9:0]  ar_address_q;
  logic        awready_q;
  logic        wready_q;
  logic        arready_q;
  logic        bvalid_q;
  logic        rvalid_q;
  logic [31:0] rdata_q;

  logic        aw_accept;
  logic        w_accept;
  logic        ar_accept;
  logic        write_go;
  logic        read_go;
  logic        aw_valid_next;
  logic        w_valid_next;
  logic        ar_valid_next;
  logic        bvalid_next;

  assign aw_accept = s_axi_awvalid && awready_q;
  assign w_accept  = s_axi_wvalid && wready_q;
  assign ar_accept = s_axi_arvalid && arready_q;

  // A write address is only taken while no response is owed, so a write
  // never waits for the B channel once its data is present.
  assign write_go = aw_valid_q && w_valid_q;

  // A read waits one cycle behind a write that executes, so that a read and
  // a write accepted together return the value after the write.
  assign read_go = ar_valid_q && !write_go && (!rvalid_q || s_axi_rready);

  assign aw_valid_next = (aw_valid_q && !write_go) || aw_accept;
  assign w_valid_next  = (w_valid_q && !write_go) || w_accept;
  assign ar_valid_next = (ar_valid_q && !read_go) || ar_accept;
  assign bvalid_next   = write_go || (bvalid_q && !s_axi_bready);

  always_ff @(posedge aclk or negedge aresetn) begin
    if (!aresetn) begin
      aw_valid_q <= 1'b0;
      w_valid_q  <= 1'b0;
      ar_valid_q <= 1'b0;
      bvalid_q   <= 1'b0;
      rvalid_q   <= 1'b0;
    end else begin
      aw_valid_q <= aw_valid_next;
      w_valid_q  <= w_valid_next;
      ar_valid_q <= ar_valid_next;
      bvalid_q   <= bvalid_next;
      if (read_go) begin
        rvalid_q <= 1'b1;
      end else if (s_axi_rready) begin
        rvalid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge aclk) begin
    if (aw_accept) begin
      aw_address_q <= s_axi_awaddr[11:2];
    end
    if (w_accept) begin
      w_data_q   <= s_axi_wdata;
      w_strobe_q <= s_axi_wstrb;
    end
    if (ar_accept) begin
      ar_address_q <= s_axi_araddr[11:2];
    end
  end

  // Ready flops have no asynchronous reset, so that they rise in the first
  // cycle after the reset ends.
  always_ff @(posedge aclk) begin
    awready_q <= areset_early_n && !aw_valid_next && !bvalid_next;
    wready_q  <= areset_early_n && !w_valid_next;
    arready_q <= areset_early_n && !ar_valid_next;
  end

  assign s_axi_awready = awready_q;
  assign s_axi_wready  = wready_q;
  assign s_axi_arready = arready_q;
  assign s_axi_bvalid  = bvalid_q;
  assign s_axi_rvalid  = rvalid_q;
  assign s_axi_rdata   = rdata_q;

  // --------------------------------------------------------------------------
  // Register file
  // --------------------------------------------------------------------------

  function automatic logic [31:0] merge(input logic [31:0] old_value, input logic [31:0] new_value, input logic [3:0] strobe);
    logic [31:0] result;
    for (int lane = 0; lane < 4; lane++) begin
      result[8*lane +: 8] = strobe[lane] ? new_value[8*lane +: 8] : old_value[8*lane +: 8];
    end
    return result;
  endfunction

  logic             ctrl_q;
  logic             irq_status_q;
  logic             irq_q;
  logic             done_seen_q;
  logic [3:0][15:0] lambda_q;
  logic [3:0][25:0] tsc_q;

  logic             ctrl_next;
  logic             irq_status_next;
  logic             burst_done_event;
  logic [3:0][15:0] lambda_next;
  logic [3:0][25:0] tsc_next;

  // Completion count bit 0 toggles once per burst. A core reset clears it,
  // so the edge is ignored while the core is in reset.
  assign burst_done_event = core_rst_n && (core_status[8] != done_seen_q);

  always_ff @(posedge aclk) begin
    done_seen_q <= core_status[8];
  end

  always_comb begin
    logic [31:0] merged;
    merged          = 32'd0;
    ctrl_next       = ctrl_q;
    irq_status_next = irq_status_q;
    lambda_next     = lambda_q;
    tsc_next        = tsc_q;

    if (write_go && (aw_address_q == ADDR_CTRL)) begin
      merged    = merge({31'd0, ctrl_q}, w_data_q, w_strobe_q);
      ctrl_next = merged[0];
    end

    if (write_go && (aw_address_q == ADDR_IRQ_STATUS) && w_strobe_q[0] && w_data_q[0]) begin
      irq_status_next = 1'b0;
    end

    // A new completion wins over a clear in the same cycle
    if (burst_done_event) begin
      irq_status_next = 1'b1;
    end

    for (int carrier = 0; carrier < 4; carrier++) begin
      if (write_go && (aw_address_q == 10'(4 + 4 * carrier))) begin
        merged = merge({16'd0, lambda_q[carrier]}, w_data_q, w_strobe_q);
        if (merged[15:0] < LAMBDA_MIN) begin
          lambda_next[carrier] = LAMBDA_MIN;
        end else begin
          lambda_next[carrier] = merged[15:0];
        end
      end
      if (write_go && (aw_address_q == 10'(5 + 4 * carrier))) begin
        merged = merge({6'd0, tsc_q[carrier]}, w_data_q, w_strobe_q);
        tsc_next[carrier] = merged[25:0];
      end
    end
  end

  always_ff @(posedge aclk or negedge aresetn) begin
    if (!aresetn) begin
      ctrl_q       <= 1'b0;
      irq_status_q <= 1'b0;
      irq_q        <= 1'b0;
      lambda_q     <= {4{LAMBDA_RESET}};
      tsc_q        <= '0;
    end else begin
      ctrl_q       <= ctrl_next;
      irq_status_q <= irq_status_next;
      irq_q        <= ctrl_next && irq_status_next;
      lambda_q     <= lambda_next;
      tsc_q        <= tsc_next;
    end
  end

  assign irq    = irq_q;
  assign lambda = lambda_q;
  assign tsc    = tsc_q;

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------

  logic [31:0] read_value;

  always_comb begin
    read_value = 32'd0;
    case (ar_address_q)
      ADDR_ID:         read_value = ID_VALUE;
      ADDR_CTRL:       read_value = {31'd0, ctrl_q};
      ADDR_STATUS:     read_value = {16'd0, core_status};
      ADDR_IRQ_STATUS: read_value = {31'd0, irq_status_q};
      default:         read_value = 32'd0;
    endcase
    for (int carrier = 0; carrier < 4; carrier++) begin
      if (ar_address_q == 10'(4 + 4 * carrier)) begin
        read_value = {16'd0, lambda_q[carrier]};
      end
      if (ar_address_q == 10'(5 + 4 * carrier)) begin
        read_value = {6'd0, tsc_q[carrier]};
      end
    end
  end

  always_ff @(posedge aclk) begin
    if (read_go) begin
      rdata_q <= read_value;
    end
  end

endmodule
