// ============================================================================
// reset_state_bad.sv : a busy flag that no reset clears
// ============================================================================

module reset_state_bad (
  input  logic clk,
  input  logic rst_n,
  input  logic start,
  output logic busy,
  output logic done_valid
);

  logic running;

  // Left out of the reset on purpose, so busy stays unknown until a start
  always_ff @(posedge clk) begin
    if (start) begin
      running <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_valid <= 1'b0;
    end else begin
      done_valid <= running;
    end
  end

  assign busy = running;

endmodule
