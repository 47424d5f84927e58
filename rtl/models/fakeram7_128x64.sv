// ============================================================================
// fakeram7_128x64.sv : simulation model of the 128 x 64 SRAM macro
// ============================================================================

// A write replaces the whole row, unlike the kit's model, which ORs it in.
// rd_out changes only on a read and holds between reads.
// +sve_sram_fault=fakeram7_128x64 holds bit 0 of every word read from this macro kind at 1.
module fakeram7_128x64 (
  output logic [63:0] rd_out,
  input  logic [6:0] addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] mem [0:127];
  bit stuck_bit;
  string fault_kind;

  initial begin
    stuck_bit = 1'b0;
    if ($value$plusargs("sve_sram_fault=%s", fault_kind))
      stuck_bit = (fault_kind == "fakeram7_128x64");
  end

  always_ff @(posedge clk) begin
    if (ce_in && we_in)
      mem[addr_in] <= wd_in;
    if (ce_in && !we_in)
      rd_out <= mem[addr_in] | {{(63){1'b0}}, stuck_bit};
  end

endmodule
