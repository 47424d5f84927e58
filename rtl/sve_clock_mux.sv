// ============================================================================
// sve_clock_mux.sv : static clock select between two sources
// ============================================================================

// The select is a mode pin that only changes with both clocks stopped, so no
// glitch-free switching is needed.
module sve_clock_mux (
  input  logic clock_a,
  input  logic clock_b,
  input  logic select,
  output logic clock_out
);

  assign clock_out = select ? clock_b : clock_a;

endmodule
