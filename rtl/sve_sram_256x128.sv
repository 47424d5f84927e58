// ============================================================================
// sve_sram_256x128.sv : 256 x 128 SRAM with its memory-test collar
// ============================================================================

// The collar ignores test addresses at or above the depth, so every macro of a
// level can run one March sequence over 256 addresses at once.
module sve_sram_256x128 (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]  addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata,
  input  logic         bist_en,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic         bist_data,
  input  logic         bist_compare,
  output logic         bist_fail
);

  logic             bist_in_range;
  logic             macro_ce;
  logic             macro_we;
  logic [7:0]       macro_addr;
  logic [127:0]     macro_wdata;
  logic             check_pending;
  logic             check_data;
  logic             mismatch;

  // Input selection
  assign bist_in_range = 1'b1;
  assign macro_ce      = bist_en ? (bist_ce && bist_in_range) : ce;
  assign macro_we      = bist_en ? bist_we : we;
  assign macro_addr    = bist_en ? bist_addr[7:0] : addr;
  assign macro_wdata   = bist_en ? {128{bist_data}} : wdata;

  fakeram_256x128 u_macro (
    .rd_out  (rdata),
    .addr_in (macro_addr),
    .we_in   (macro_we),
    .wd_in   (macro_wdata),
    .clk     (clk),
    .ce_in   (macro_ce)
  );

  // Read-back compare
  always_ff @(posedge clk) begin
    check_pending <= bist_en && bist_ce && !bist_we && bist_compare && bist_in_range;
    check_data    <= bist_data;
  end

  assign mismatch = check_pending && (rdata != {128{check_data}});

  always_ff @(posedge clk) begin
    if (!bist_en)
      bist_fail <= 1'b0;
    else if (mismatch)
      bist_fail <= 1'b1;
  end

endmodule
