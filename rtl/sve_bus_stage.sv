// ============================================================================
// sve_bus_stage.sv : pipeline register on a long bus
// ============================================================================

module sve_bus_stage #(
  parameter int VALID_BITS = 1,
  parameter int DATA_BITS  = 1
) (
  input  logic                  clock,
  input  logic                  reset_n,
  input  logic                  test_enable,
  input  logic [VALID_BITS-1:0] valid_in,
  input  logic [DATA_BITS-1:0]  data_in,
  output logic [VALID_BITS-1:0] valid_out,
  output logic [DATA_BITS-1:0]  data_out
);

  logic data_clock;

  // Valid bits
  always_ff @(posedge clock) begin
    if (!reset_n)
      valid_out <= '0;
    else
      valid_out <= valid_in;
  end

  // Data, held between transfers so the bus does not toggle
  sve_clock_gate u_data_gate (
    .clock       (clock),
    .enable      (|valid_in),
    .test_enable (test_enable),
    .gated_clock (data_clock)
  );

  always_ff @(posedge data_clock) begin
    data_out <= data_in;
  end

endmodule
