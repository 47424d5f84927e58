// ============================================================================
// sve_clock_mux.sv : static clock select between two sources
// ============================================================================

// The select is a mode pin that only changes with both clocks stopped, so no
// glitch-free switching is needed. Kit cells are instantiated so that a
// constant select cuts the unselected input in timing analysis.
module sve_clock_mux (
  input  logic clock_a,
  input  logic clock_b,
  input  logic select,
  output logic clock_out
);

  logic select_n;

  INVx1_ASAP7_75t_R u_select_inverter (
    .A (select),
    .Y (select_n)
  );

  AO22x2_ASAP7_75t_R u_select_gate (
    .A1 (clock_a),
    .A2 (select_n),
    .B1 (clock_b),
    .B2 (select),
    .Y  (clock_out)
  );

endmodule
