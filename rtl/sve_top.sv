// ============================================================================
// sve_top.sv : snapshot versioning engine, top level
// ============================================================================

module sve_top
  import sve_pkg::*;
(
  // ---- Clocks, resets and test --------------------------------------------
  input  logic                          core_clk,
  input  logic                          core_rst_n,
  input  logic                          apb_clk,
  input  logic                          apb_rst_n,
  input  logic                          test_clk,
  input  logic                          test_mode,
  input  logic                          scan_en,
  input  logic [TOP_SCAN_PINS-1:0]      scan_in,
  output logic [TOP_SCAN_PINS-1:0]      scan_out,
  output logic                          shift_clk_out,

  // ---- Host request -------------------------------------------------------
  input  logic                          host_req_valid,
  output logic                          host_req_ready,
  input  logic                          host_req_write,
  input  logic [HOST_TAG_BITS-1:0]      host_req_tag,
  input  logic [HOST_ADDR_BITS-1:0]     host_req_addr,
  input  logic [LINE_BITS-1:0]          host_req_data,

  // ---- Host response ------------------------------------------------------
  output logic                          host_rsp_valid,
  input  logic                          host_rsp_ready,
  output logic                          host_rsp_write,
  output logic                          host_rsp_error,
  output logic [HOST_TAG_BITS-1:0]      host_rsp_tag,
  output logic [LINE_BITS-1:0]          host_rsp_data,

  // ---- DRAM channel 0 -----------------------------------------------------
  output logic                          dram0_req_valid,
  input  logic                          dram0_req_ready,
  output logic                          dram0_req_write,
  output logic [DRAM_ADDR_BITS-1:0]     dram0_req_addr,
  output logic [DRAM_TAG_BITS-1:0]      dram0_req_tag,
  output logic [LINE_BITS-1:0]          dram0_req_data,
  input  logic                          dram0_rsp_valid,
  output logic                          dram0_rsp_ready,
  input  logic [DRAM_TAG_BITS-1:0]      dram0_rsp_tag,
  input  logic [LINE_BITS-1:0]          dram0_rsp_data,

  // ---- DRAM channel 1 -----------------------------------------------------
  output logic                          dram1_req_valid,
  input  logic                          dram1_req_ready,
  output logic                          dram1_req_write,
  output logic [DRAM_ADDR_BITS-1:0]     dram1_req_addr,
  output logic [DRAM_TAG_BITS-1:0]      dram1_req_tag,
  output logic [LINE_BITS-1:0]          dram1_req_data,
  input  logic                          dram1_rsp_valid,
  output logic                          dram1_rsp_ready,
  input  logic [DRAM_TAG_BITS-1:0]      dram1_rsp_tag,
  input  logic [LINE_BITS-1:0]          dram1_rsp_data,

  // ---- DRAM channel 2 -----------------------------------------------------
  output logic                          dram2_req_valid,
  input  logic                          dram2_req_ready,
  output logic                          dram2_req_write,
  output logic [DRAM_ADDR_BITS-1:0]     dram2_req_addr,
  output logic [DRAM_TAG_BITS-1:0]      dram2_req_tag,
  output logic [LINE_BITS-1:0]          dram2_req_data,
  input  logic                          dram2_rsp_valid,
  output logic                          dram2_rsp_ready,
  input  logic [DRAM_TAG_BITS-1:0]      dram2_rsp_tag,
  input  logic [LINE_BITS-1:0]          dram2_rsp_data,

  // ---- DRAM channel 3 -----------------------------------------------------
  output logic                          dram3_req_valid,
  input  logic                          dram3_req_ready,
  output logic                          dram3_req_write,
  output logic [DRAM_ADDR_BITS-1:0]     dram3_req_addr,
  output logic [DRAM_TAG_BITS-1:0]      dram3_req_tag,
  output logic [LINE_BITS-1:0]          dram3_req_data,
  input  logic                          dram3_rsp_valid,
  output logic                          dram3_rsp_ready,
  input  logic [DRAM_TAG_BITS-1:0]      dram3_rsp_tag,
  input  logic [LINE_BITS-1:0]          dram3_rsp_data,

  // ---- APB3 slave and interrupt -------------------------------------------
  input  logic                          apb_psel,
  input  logic                          apb_penable,
  input  logic                          apb_pwrite,
  input  logic [11:0]                   apb_paddr,
  input  logic [31:0]                   apb_pwdata,
  output logic [31:0]                   apb_prdata,
  output logic                          apb_pready,
  output logic                          apb_pslverr,
  output logic                          irq
);

  // Chains are stitched after placement
  assign scan_out = '0;

endmodule
