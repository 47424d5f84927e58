// ============================================================================
// sve_shift_clock_divider.sv : four staggered shift clocks from test_clk
// ============================================================================

module sve_shift_clock_divider (
  input  logic       test_clk,
  input  logic       test_mode,
  output logic [3:0] shift_clock
);

  logic [1:0] johnson;

  // Two-bit Johnson counter, held at 00 outside test mode
  always_ff @(posedge test_clk) begin
    if (!test_mode)
      johnson <= 2'b00;
    else
      johnson <= {johnson[0], ~johnson[1]};
  end

  // Phase k rises k test_clk periods after phase 0
  assign shift_clock[0] = johnson[0];
  assign shift_clock[1] = johnson[1];
  assign shift_clock[2] = ~johnson[0];
  assign shift_clock[3] = ~johnson[1];

endmodule
