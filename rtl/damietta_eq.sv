// ============================================================================
// damietta_eq.sv
// Damietta-EQ equalizer top level
// ============================================================================

module damietta_eq #(
  parameter int RLS_MULTS = 4
) (
  // Clocks and resets
  input  logic        clk,
  input  logic        aclk,
  input  logic        rst_n,
  input  logic        aresetn,

  // Sample input
  input  logic        smp_valid,
  output logic        smp_ready,
  input  logic [63:0] smp_data,
  input  logic [1:0]  smp_carrier,
  input  logic [7:0]  smp_symbol,

  // Decision output
  output logic        dec_valid,
  input  logic        dec_ready,
  output logic [31:0] dec_data,
  output logic [1:0]  dec_carrier,
  output logic        dec_half,
  output logic [1:0]  dec_word,

  // Control
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        irq,

  // Scan
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

endmodule
