// ============================================================================
// sve_slice.sv : one slice of the engine, hardened and placed four times
// ============================================================================

module sve_slice
  import sve_pkg::*;
#(
  parameter int TRACKER_ENTRIES = 112
) (
  // ---- Clocks, reset and test ---------------------------------------------
  input  logic                          core_clk,
  input  logic                          shift_clk,
  input  logic                          rst_n,
  input  logic                          test_mode,
  input  logic                          scan_en,
  input  logic [SLICE_SCAN_CHAINS-1:0]  scan_in,
  output logic [SLICE_SCAN_CHAINS-1:0]  scan_out,

  // ---- Requests from the top ----------------------------------------------
  input  logic                          req_valid,
  input  logic                          req_write,
  input  logic                          req_alias,
  input  logic [HOST_TAG_BITS-1:0]      req_tag,
  input  logic [SLICE_ADDR_BITS-1:0]    req_addr,
  input  logic [EPOCH_BITS-1:0]         req_epoch,
  input  logic                          req_region_enabled,
  input  logic                          req_region_lost,
  input  logic [LINE_BITS-1:0]          req_data,
  output logic                          req_credit,
  output logic                          req_wcredit,

  // ---- Responses to the top -----------------------------------------------
  output logic                          rsp_valid,
  output logic                          rsp_write,
  output logic                          rsp_error,
  output logic [HOST_TAG_BITS-1:0]      rsp_tag,
  output logic [LINE_BITS-1:0]          rsp_data,
  input  logic                          rsp_credit,

  // ---- DRAM port ----------------------------------------------------------
  output logic                          dram_req_valid,
  input  logic                          dram_req_ready,
  output logic                          dram_req_write,
  output logic [DRAM_ADDR_BITS-1:0]     dram_req_addr,
  output logic [DRAM_TAG_BITS-1:0]      dram_req_tag,
  output logic [LINE_BITS-1:0]          dram_req_data,
  input  logic                          dram_rsp_valid,
  output logic                          dram_rsp_ready,
  input  logic [DRAM_TAG_BITS-1:0]      dram_rsp_tag,
  input  logic [LINE_BITS-1:0]          dram_rsp_data,

  // ---- Log segments -------------------------------------------------------
  output logic                          seg_req_valid,
  output logic [REGION_BITS-1:0]        seg_req_region,
  input  logic                          seg_rsp_valid,
  input  logic [SEGMENT_BITS-1:0]       seg_rsp_segment,
  input  logic                          seg_rsp_empty,

  // ---- Control from the context unit --------------------------------------
  input  logic                          ctl_open_valid,
  input  logic [REGION_BITS-1:0]        ctl_open_region,
  input  logic                          ctl_init_start,
  input  logic [TABLE_SIZE_BITS-1:0]    ctl_table_size,
  input  logic                          ctl_scrub_valid,
  input  logic [REGION_BITS-1:0]        ctl_scrub_region,
  output logic                          ctl_idle,
  output logic                          ctl_busy,
  output logic                          ctl_bucket_full_valid,
  output logic [REGION_BITS-1:0]        ctl_bucket_full_region,

  // ---- Memory test --------------------------------------------------------
  input  logic                          mbist_en,
  input  logic                          mbist_ce,
  input  logic                          mbist_we,
  input  logic [7:0]                    mbist_addr,
  input  logic                          mbist_data,
  input  logic                          mbist_compare,
  output logic [SLICE_MACROS-1:0]       mbist_fail
);

  // Chains are stitched after placement
  assign scan_out = '0;

endmodule
