// ============================================================================
// sve_reset_sync.sv : reset synchronizer, asynchronous assert
// ============================================================================

// In test mode the port reset passes straight through, so the tester controls
// the reset and the two stages can sit on a scan chain.
module sve_reset_sync (
  input  logic clock,
  input  logic reset_n_in,
  input  logic test_mode,
  output logic reset_n_out
);

  logic first_stage;
  logic second_stage;

  always_ff @(posedge clock or negedge reset_n_in) begin
    if (!reset_n_in) begin
      first_stage  <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage  <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // Bypass select
  sve_clock_mux u_bypass (
    .clock_a   (second_stage),
    .clock_b   (reset_n_in),
    .select    (test_mode),
    .clock_out (reset_n_out)
  );

endmodule
