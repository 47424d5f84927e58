// ============================================================================
// fakeram7_64x256.sv : simulation model of the 64 x 256 SRAM macro
// ============================================================================

// A write replaces the whole row, unlike the kit's model, which ORs it in.
// rd_out changes only on a read and holds between reads.
// +sve_sram_fault=fakeram7_64x256 holds bit 0 of every word read from this macro kind at 1.
module fakeram7_64x256 (
  output logic [255:0] rd_out,
  input  logic [5:0] addr_in,
  input  logic        we_in,
  input  logic [255:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [255:0] mem [0:63];
  bit stuck_bit;
  string fault_kind;

  initial begin
    stuck_bit = 1'b0;
    if ($value$plusargs("sve_sram_fault=%s", fault_kind))
      stuck_bit = (fault_kind == "fakeram7_64x256");
  end

  always_ff @(posedge clk) begin
    if (ce_in && we_in)
      mem[addr_in] <= wd_in;
    if (ce_in && !we_in)
      rd_out <= mem[addr_in] | {{(255){1'b0}}, stuck_bit};
  end

endmodule
