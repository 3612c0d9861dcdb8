// ============================================================================
// reset_sync.sv
// Reset synchronizer, assertion and release
// ============================================================================

module reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic reset_n,
  output logic reset_early_n
);

  logic stage_q;
  logic middle_q;
  logic sync_q;

  // Both edges of the pin pass through three flops. The first stage feeds
  // only the second, so that a metastable first stage never reaches logic.
  always_ff @(posedge clk) begin
    stage_q  <= reset_in_n;
    middle_q <= stage_q;
    sync_q   <= middle_q;
  end

  // In test mode the pin drives the domain reset directly, so that the tester
  // controls every reset during scan shift and capture. The bypass is a kit
  // multiplexer so that synthesis can't merge the pin into the synchronized
  // reset, which would leave a timed path from the raw pin in functional mode.
  sg13g2_mux2_1 u_bypass (
    .A0 (sync_q),
    .A1 (reset_in_n),
    .S  (test_mode),
    .X  (reset_n)
  );

  // Port ready flops load this one cycle ahead of reset_n, so that they rise
  // in the first cycle after the reset ends and fall as it takes effect.
  sg13g2_mux2_1 u_early_bypass (
    .A0 (middle_q),
    .A1 (reset_in_n),
    .S  (test_mode),
    .X  (reset_early_n)
  );

endmodule
