// ============================================================================
// schedule_age_check.sv
// Schedule ages stay inside the frame history
// ============================================================================

// The frame history of the RLS engine (live_q, half_q, slot_q, carrier_q)
// has three entries, so an age of 3 reads past its end. Every read of the
// history by an age is gated by the valid bit of the same control word:
//
//   tap_age    live_q in the tap request, half_q in tap_update_half, which
//              the tap file takes only with tap_update_valid from a request
//   read_age   live_q in the read request, carrier_q, slot_q and half_q in
//              the matrix address, loaded only with that request
//   write_age  live_q in the write request, carrier_q, slot_q and half_q in
//              the matrix address, loaded only with that request
//
// The claim is that no valid bit is ever set with an age of 3 while the
// engine is out of reset, from its first reset on.
module schedule_age_check #(
  parameter int RESET_CYCLES = 4
) (
  input logic            clk,

  // Pins
  input logic            rst_n,
  input logic            aresetn,
  input logic            scan_en,
  input logic            test_mode,

  // RLS engine
  input logic            engine_rst_n,
  input logic [1:0]      tap_valid,
  input logic [1:0][1:0] tap_age,
  input logic [1:0]      read_valid,
  input logic [1:0][1:0] read_age,
  input logic [1:0]      write_valid,
  input logic [1:0][1:0] write_age
);

  localparam logic [1:0] OUT_OF_RANGE = 2'd3;

  // Reset pins held through the synchronizer
  logic [2:0] reset_count = 3'd0;
  logic       reset_seen  = 1'b0;

  always_ff @(posedge clk) begin
    if (reset_count != 3'(RESET_CYCLES)) begin
      reset_count <= reset_count + 3'd1;
    end
    if (!engine_rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // Function mode
  always_comb begin
    assume (!scan_en && !test_mode);
    if (reset_count != 3'(RESET_CYCLES)) begin
      assume (!rst_n && !aresetn);
    end
  end

  // Ages of valid requests
  always_comb begin
    if (reset_seen && engine_rst_n) begin
      for (int antenna = 0; antenna < 2; antenna++) begin
        if (tap_valid[antenna]) begin
          assert (tap_age[antenna] != OUT_OF_RANGE);
        end
        if (read_valid[antenna]) begin
          assert (read_age[antenna] != OUT_OF_RANGE);
        end
        if (write_valid[antenna]) begin
          assert (write_age[antenna] != OUT_OF_RANGE);
        end
      end
    end
  end

endmodule

bind damietta_eq schedule_age_check u_age_check (
  .clk          (clk),
  .rst_n        (rst_n),
  .aresetn      (aresetn),
  .scan_en      (scan_en),
  .test_mode    (test_mode),
  .engine_rst_n (u_rls.rst_n),
  .tap_valid    (u_rls.tap_valid),
  .tap_age      ({u_rls.control[1].tap_age, u_rls.control[0].tap_age}),
  .read_valid   ({u_rls.control[1].read_valid, u_rls.control[0].read_valid}),
  .read_age     ({u_rls.control[1].read_age, u_rls.control[0].read_age}),
  .write_valid  ({u_rls.control[1].write_valid, u_rls.control[0].write_valid}),
  .write_age    ({u_rls.control[1].write_age, u_rls.control[0].write_age})
);
