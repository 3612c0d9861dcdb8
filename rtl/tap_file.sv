// ============================================================================
// tap_file.sv
// Taps of the two active half contexts
// ============================================================================

module tap_file (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_enable,
  input  logic                   frame_half,

  // One write per antenna and cycle, a correction or with tap_load_valid a
  // new tap, in tap index order
  input  logic [1:0]             tap_update_valid,
  input  logic [1:0]             tap_update_half,
  input  logic [1:0][3:0]        tap_update_index,
  input  logic [1:0][17:0]       tap_update_delta,
  input  logic                   tap_load_valid,

  // Taps of the frame's half, antenna index outermost, tap index 2 k + component
  output logic [1:0][9:0][17:0]  active_taps
);

  import eq_pkg::*;

  // ==========================================================================
  // Write request
  // ==========================================================================

  logic [1:0]       request_valid_q;
  logic [1:0]       request_half_q;
  logic [1:0][17:0] request_delta_q;
  logic             request_load_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      request_valid_q <= '0;
    else
      request_valid_q <= tap_update_valid;
  end

  always_ff @(posedge clk) begin
    request_half_q  <= tap_update_half;
    request_delta_q <= tap_update_delta;
    request_load_q  <= tap_load_valid;
  end

  // ==========================================================================
  // Tap banks
  // ==========================================================================

  // Each bank of one half and antenna rotates by one tap per write, with the
  // new value of entry 0 entering at entry 9. Writes come in index order 0
  // to 9, so the bank is back in place after every full update or load,
  // and the schedule keeps all readers out of the rotation. The banks hold
  // the taps inverted, which lets the half select map to one inverting gate
  // a bit. The banks are one packed array, because an unpacked one written
  // from four clocks does not map to flip-flops in every tool.
  logic [1:0][1:0][9:0][17:0] tap_q;

  for (genvar half = 0; half < 2; half++) begin : g_half
    for (genvar antenna = 0; antenna < 2; antenna++) begin : g_antenna

      logic               bank_clk;
      logic signed [17:0] current;
      logic signed [17:0] written;

      clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (request_valid_q[antenna] && request_half_q[antenna] == 1'(half)),
        .test_enable (scan_enable),
        .gated_clk   (bank_clk)
      );

      assign current = request_load_q ? '0 : ~tap_q[half][antenna][0];
      assign written = saturate18(32'(current) + 32'($signed(request_delta_q[antenna])));

      always_ff @(posedge bank_clk) begin
        for (int index = 0; index < 9; index++)
          tap_q[half][antenna][index] <= tap_q[half][antenna][index + 1];
        tap_q[half][antenna][9] <= ~written;
      end

    end
  end

  // ==========================================================================
  // Taps of the frame's half
  // ==========================================================================

  // The half select follows frame_half a cycle late, one copy for each tap
  // pair, to keep the wide select off the sequencer's register. Nothing
  // reads the taps in the first cycle of a frame, where the select is
  // still that of the frame before: the branch metrics load the sample then
  // and the RLS schedule computes no error there.
  logic [1:0][4:0] half_q;

  always_ff @(posedge clk) begin
    half_q <= {10{frame_half}};
  end

  always_comb begin
    for (int antenna = 0; antenna < 2; antenna++)
      for (int index = 0; index < 10; index++)
        active_taps[antenna][index] = ~tap_q[half_q[antenna][index / 2]][antenna][index];
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

`ifndef SYNTHESIS
  logic [3:0] expected_index_q [2][2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int half = 0; half < 2; half++)
        for (int antenna = 0; antenna < 2; antenna++)
          expected_index_q[half][antenna] <= '0;
    end else begin
      for (int antenna = 0; antenna < 2; antenna++) begin
        if (tap_update_valid[antenna]) begin
          assert (tap_update_index[antenna] == expected_index_q[tap_update_half[antenna]][antenna])
            else $error("tap %0d written out of order", tap_update_index[antenna]);
          expected_index_q[tap_update_half[antenna]][antenna] <=
            (tap_update_index[antenna] == 4'd9) ? 4'd0 : tap_update_index[antenna] + 4'd1;
        end
      end
    end
  end
`endif

endmodule
