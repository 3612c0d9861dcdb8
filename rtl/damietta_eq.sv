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

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  logic core_rst_n;
  logic core_rst_early_n;
  logic axi_rst_n;
  logic axi_rst_early_n;

  reset_sync u_rst_core (
    .clk           (clk),
    .reset_in_n    (rst_n),
    .test_mode     (test_mode),
    .reset_n       (core_rst_n),
    .reset_early_n (core_rst_early_n)
  );

  reset_sync u_rst_axi (
    .clk           (aclk),
    .reset_in_n    (aresetn),
    .test_mode     (test_mode),
    .reset_n       (axi_rst_n),
    .reset_early_n (axi_rst_early_n)
  );

  // Chains are stitched in the layout flow
  assign scan_out = 16'd0;

  // --------------------------------------------------------------------------
  // Nets between units
  // --------------------------------------------------------------------------

  // Control registers and status
  logic [3:0][15:0] lambda;
  logic [3:0][25:0] tsc;
  logic [15:0]      core_status;

  // Sample memories
  logic [3:0]       smem_enable;
  logic [3:0]       smem_write;
  logic [3:0][8:0]  smem_address;
  logic [63:0]      smem_wdata;
  logic [3:0][63:0] smem_rdata;
  logic [3:0][63:0] sample_data;

  // Burst queue and slots
  logic             burst_complete;
  logic [1:0]       burst_carrier;
  logic             burst_slot;
  logic             release_valid;
  logic [1:0]       release_carrier;
  logic             release_slot;
  logic             seq_read_valid;
  logic [1:0]       seq_read_carrier;
  logic [8:0]       seq_read_address;
  logic             corr_read_valid;
  logic [1:0]       corr_read_carrier;
  logic [8:0]       corr_read_address;
  logic             corr_read_grant;

  // Training
  logic             train_valid;
  logic [1:0]       train_carrier;
  logic             train_slot;
  logic             train_take;
  logic             train_done;
  logic [1:0]       train_done_carrier;
  logic             train_done_slot;
  logic [3:0]       train_shift;
  logic [15:0]      train_lambda;
  logic [23:0]      train_linv;
  logic [5:0]       train_known_a;
  logic [5:0]       train_known_b;

  // Frames and loads
  logic             frame_start;
  logic             frame_start_metric;
  logic             frame_start_acs;
  logic             frame_half;
  logic [5:0]       frame_step;
  logic [63:0]      frame_sample;
  logic [63:0]      frame_sample_lag;
  logic [1:0]       frame_carrier;
  logic             frame_slot;
  logic [3:0]       frame_shift;
  logic [15:0]      frame_lambda;
  logic [23:0]      frame_linv;
  logic [5:0]       frame_known;
  logic             load_start;
  logic [1:0]       load_carrier;
  logic             load_slot;

  // Initial matrix and tap writes
  logic             init_valid;
  logic             init_antenna;
  logic [7:0]       init_address;
  logic [63:0]      init_data;
  logic             init_ready;

  // Matrix memories
  logic [1:0]       matrix_enable;
  logic [1:0]       matrix_write;
  logic [1:0][7:0]  matrix_address;
  logic [1:0][63:0] matrix_wdata;
  logic [1:0][63:0] matrix_rdata;

  // Survivors and traceback
  logic             survivor_valid;
  logic             survivor_half;
  logic [5:0]       survivor_step;
  logic [15:0]      survivor_bits;
  logic             end_valid;
  logic             end_half;
  logic [3:0]       end_state;
  logic [1:0]       svmem_enable;
  logic [1:0]       svmem_write;
  logic [1:0][7:0]  svmem_address;
  logic [15:0]      svmem_wdata;
  logic [1:0][15:0] svmem_rdata;
  logic             survivor_free;
  logic             burst_done;

  // --------------------------------------------------------------------------
  // Control registers
  // --------------------------------------------------------------------------

  axi_regs u_axi_regs (
    .aclk           (aclk),
    .aresetn        (axi_rst_n),
    .areset_early_n (axi_rst_early_n),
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

  // --------------------------------------------------------------------------
  // Sample writer and sample memories
  // --------------------------------------------------------------------------

  sample_writer u_sample_writer (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .rst_early_n       (core_rst_early_n),
    .smp_valid         (smp_valid),
    .smp_ready         (smp_ready),
    .smp_data          (smp_data),
    .smp_carrier       (smp_carrier),
    .smp_symbol        (smp_symbol),
    .burst_complete    (burst_complete),
    .burst_carrier     (burst_carrier),
    .burst_slot        (burst_slot),
    .release_valid     (release_valid),
    .release_carrier   (release_carrier),
    .release_slot      (release_slot),
    .seq_read_valid    (seq_read_valid),
    .seq_read_carrier  (seq_read_carrier),
    .seq_read_address  (seq_read_address),
    .corr_read_valid   (corr_read_valid),
    .corr_read_carrier (corr_read_carrier),
    .corr_read_address (corr_read_address),
    .corr_read_grant   (corr_read_grant),
    .sample_data       (sample_data),
    .smem_enable       (smem_enable),
    .smem_write        (smem_write),
    .smem_address      (smem_address),
    .smem_wdata        (smem_wdata),
    .smem_rdata        (smem_rdata)
  );

  sram_512x64 u_smem0 (
    .clk     (clk),
    .enable  (smem_enable[0]),
    .write   (smem_write[0]),
    .address (smem_address[0]),
    .wdata   (smem_wdata),
    .rdata   (smem_rdata[0])
  );

  sram_512x64 u_smem1 (
    .clk     (clk),
    .enable  (smem_enable[1]),
    .write   (smem_write[1]),
    .address (smem_address[1]),
    .wdata   (smem_wdata),
    .rdata   (smem_rdata[1])
  );

  sram_512x64 u_smem2 (
    .clk     (clk),
    .enable  (smem_enable[2]),
    .write   (smem_write[2]),
    .address (smem_address[2]),
    .wdata   (smem_wdata),
    .rdata   (smem_rdata[2])
  );

  sram_512x64 u_smem3 (
    .clk     (clk),
    .enable  (smem_enable[3]),
    .write   (smem_write[3]),
    .address (smem_address[3]),
    .wdata   (smem_wdata),
    .rdata   (smem_rdata[3])
  );

  // --------------------------------------------------------------------------
  // Training correlator
  // --------------------------------------------------------------------------

  training_correlator u_correlator (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .test_enable        (scan_en),
    .train_valid        (train_valid),
    .train_carrier      (train_carrier),
    .train_slot         (train_slot),
    .train_take         (train_take),
    .lambda             (lambda),
    .tsc                (tsc),
    .corr_read_valid    (corr_read_valid),
    .corr_read_carrier  (corr_read_carrier),
    .corr_read_address  (corr_read_address),
    .corr_read_grant    (corr_read_grant),
    .sample_data        (sample_data),
    .init_valid         (init_valid),
    .init_antenna       (init_antenna),
    .init_address       (init_address),
    .init_data          (init_data),
    .init_ready         (init_ready),
    .train_done         (train_done),
    .train_done_carrier (train_done_carrier),
    .train_done_slot    (train_done_slot),
    .train_shift        (train_shift),
    .train_lambda       (train_lambda),
    .train_linv         (train_linv),
    .train_known_a      (train_known_a),
    .train_known_b      (train_known_b)
  );

  // --------------------------------------------------------------------------
  // Sequencer
  // --------------------------------------------------------------------------

  eq_sequencer u_sequencer (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .test_enable        (scan_en),
    .burst_complete     (burst_complete),
    .burst_carrier      (burst_carrier),
    .burst_slot         (burst_slot),
    .train_valid        (train_valid),
    .train_carrier      (train_carrier),
    .train_slot         (train_slot),
    .train_take         (train_take),
    .train_done         (train_done),
    .train_done_carrier (train_done_carrier),
    .train_done_slot    (train_done_slot),
    .train_shift        (train_shift),
    .train_lambda       (train_lambda),
    .train_linv         (train_linv),
    .train_known_a      (train_known_a),
    .train_known_b      (train_known_b),
    .survivor_free      (survivor_free),
    .burst_done         (burst_done),
    .seq_read_valid     (seq_read_valid),
    .seq_read_carrier   (seq_read_carrier),
    .seq_read_address   (seq_read_address),
    .sample_data        (sample_data),
    .release_valid      (release_valid),
    .release_carrier    (release_carrier),
    .release_slot       (release_slot),
    .frame_start        (frame_start),
    .frame_start_metric (frame_start_metric),
    .frame_start_acs    (frame_start_acs),
    .frame_half         (frame_half),
    .frame_step         (frame_step),
    .frame_sample       (frame_sample),
    .frame_sample_lag   (frame_sample_lag),
    .frame_carrier      (frame_carrier),
    .frame_slot         (frame_slot),
    .frame_shift        (frame_shift),
    .frame_lambda       (frame_lambda),
    .frame_linv         (frame_linv),
    .frame_known        (frame_known),
    .load_start         (load_start),
    .load_carrier       (load_carrier),
    .load_slot          (load_slot),
    .core_status        (core_status)
  );

  // --------------------------------------------------------------------------
  // Equalizer loop
  // --------------------------------------------------------------------------

  // Loop nets
  logic [1:0][9:0][17:0] active_taps;
  logic [1:0]            tap_update_valid;
  logic [1:0]            tap_update_half;
  logic [1:0][3:0]       tap_update_index;
  logic [1:0][17:0]      tap_update_delta;
  logic                  tap_load_valid;
  logic                  metric_valid;
  logic [31:0][16:0]     branch_metrics;
  logic                  decision_valid;
  logic                  decision;

  tap_file u_taps (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_enable      (scan_en),
    .frame_half       (frame_half),
    .tap_update_valid (tap_update_valid),
    .tap_update_half  (tap_update_half),
    .tap_update_index (tap_update_index),
    .tap_update_delta (tap_update_delta),
    .tap_load_valid   (tap_load_valid),
    .active_taps      (active_taps)
  );

  branch_metric u_branch_metric (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .frame_start  (frame_start_metric),
    .frame_sample (frame_sample),
    .frame_shift  (frame_shift),
    .active_taps  (active_taps),
    .metric_valid (metric_valid),
    .branch       (branch_metrics)
  );

  acs u_acs (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .frame_start    (frame_start_acs),
    .frame_half     (frame_half),
    .frame_step     (frame_step),
    .frame_known    (frame_known),
    .metric_valid   (metric_valid),
    .branch         (branch_metrics),
    .survivor_valid (survivor_valid),
    .survivor_half  (survivor_half),
    .survivor_step  (survivor_step),
    .survivor_bits  (survivor_bits),
    .end_valid      (end_valid),
    .end_half       (end_half),
    .end_state      (end_state),
    .decision_valid (decision_valid),
    .decision       (decision)
  );

  rls_engine #(
    .RLS_MULTS (RLS_MULTS)
  ) u_rls (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_enable      (scan_en),
    .frame_start      (frame_start),
    .frame_half       (frame_half),
    .frame_step       (frame_step),
    .frame_sample_lag (frame_sample_lag),
    .frame_carrier    (frame_carrier),
    .frame_slot       (frame_slot),
    .frame_lambda     (frame_lambda),
    .frame_linv       (frame_linv),
    .frame_known      (frame_known),
    .load_start       (load_start),
    .load_carrier     (load_carrier),
    .load_slot        (load_slot),
    .decision_valid   (decision_valid),
    .decision         (decision),
    .active_taps      (active_taps),
    .tap_update_valid (tap_update_valid),
    .tap_update_half  (tap_update_half),
    .tap_update_index (tap_update_index),
    .tap_update_delta (tap_update_delta),
    .tap_load_valid   (tap_load_valid),
    .init_valid       (init_valid),
    .init_antenna     (init_antenna),
    .init_address     (init_address),
    .init_data        (init_data),
    .init_ready       (init_ready),
    .matrix_enable    (matrix_enable),
    .matrix_write     (matrix_write),
    .matrix_address   (matrix_address),
    .matrix_wdata     (matrix_wdata),
    .matrix_rdata     (matrix_rdata)
  );

  sram_256x64 u_mmem0 (
    .clk     (clk),
    .enable  (matrix_enable[0]),
    .write   (matrix_write[0]),
    .address (matrix_address[0]),
    .wdata   (matrix_wdata[0]),
    .rdata   (matrix_rdata[0])
  );

  sram_256x64 u_mmem1 (
    .clk     (clk),
    .enable  (matrix_enable[1]),
    .write   (matrix_write[1]),
    .address (matrix_address[1]),
    .wdata   (matrix_wdata[1]),
    .rdata   (matrix_rdata[1])
  );

  // --------------------------------------------------------------------------
  // Traceback and survivor memories
  // --------------------------------------------------------------------------

  traceback u_traceback (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .survivor_valid (survivor_valid),
    .survivor_half  (survivor_half),
    .survivor_step  (survivor_step),
    .survivor_bits  (survivor_bits),
    .end_valid      (end_valid),
    .end_half       (end_half),
    .end_state      (end_state),
    .frame_carrier  (frame_carrier),
    .svmem_enable   (svmem_enable),
    .svmem_write    (svmem_write),
    .svmem_address  (svmem_address),
    .svmem_wdata    (svmem_wdata),
    .svmem_rdata    (svmem_rdata),
    .dec_valid      (dec_valid),
    .dec_ready      (dec_ready),
    .dec_data       (dec_data),
    .dec_carrier    (dec_carrier),
    .dec_half       (dec_half),
    .dec_word       (dec_word),
    .survivor_free  (survivor_free),
    .burst_done     (burst_done)
  );

  sram_256x16 u_svmem0 (
    .clk     (clk),
    .enable  (svmem_enable[0]),
    .write   (svmem_write[0]),
    .address (svmem_address[0]),
    .wdata   (svmem_wdata),
    .rdata   (svmem_rdata[0])
  );

  sram_256x16 u_svmem1 (
    .clk     (clk),
    .enable  (svmem_enable[1]),
    .write   (svmem_write[1]),
    .address (svmem_address[1]),
    .wdata   (svmem_wdata),
    .rdata   (svmem_rdata[1])
  );

endmodule
