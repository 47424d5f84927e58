// ============================================================================
// sve_pkg.sv : shared widths and constants of the engine
// ============================================================================

package sve_pkg;

  // ---- Lines and host interface -------------------------------------------
  localparam int LINE_BITS       = 512;
  localparam int HOST_ADDR_BITS  = 33;
  localparam int HOST_TAG_BITS   = 16;
  localparam int SLICE_ADDR_BITS = 30;
  localparam int SLICES          = 4;
  localparam int REGIONS         = 16;
  localparam int REGION_BITS     = 4;
  localparam int EPOCH_BITS      = 8;

  // ---- DRAM port ----------------------------------------------------------
  localparam int DRAM_ADDR_BITS  = 32;
  localparam int DRAM_TAG_BITS   = 24;
  localparam logic [31:0] DRAM_LOG_BASE    = 32'h4000_0000;
  localparam logic [31:0] DRAM_BUCKET_BASE = 32'h8000_0000;
  localparam int MAX_DRAM_LATENCY = 1024;

  // ---- Log segments -------------------------------------------------------
  localparam int SEGMENTS        = 256;
  localparam int SEGMENT_BITS    = 8;
  localparam int SLOT_BITS       = 16;

  // ---- Credits ------------------------------------------------------------
  localparam int WRITE_DATA_LINES   = 12;
  localparam int OLD_LINE_LINES     = 52;

  // ---- Bucket table -------------------------------------------------------
  localparam int TABLE_SIZE_BITS    = 5;
  localparam int TABLE_SIZE_DEFAULT = 16;
  localparam int TABLE_SIZE_MIN     = 8;
  localparam int TABLE_SIZE_MAX     = 24;

  // ---- Scan ---------------------------------------------------------------
  localparam int SLICE_SCAN_CHAINS = 110;
  localparam int TOP_SCAN_CHAINS   = 80;
  localparam int TOP_SCAN_PINS     = TOP_SCAN_CHAINS + SLICES * SLICE_SCAN_CHAINS;

  // ---- Memory test --------------------------------------------------------
  localparam int SLICE_MACROS = 5;
  localparam int TOP_MACROS   = 3;

endpackage
