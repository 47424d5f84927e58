// ============================================================================
// sve_slice_pkg.sv : internal types and formats of the slice
// ============================================================================

package sve_slice_pkg;

  import sve_pkg::*;

  // ---- Sizes --------------------------------------------------------------
  localparam int ENTRY_BITS        = 7;
  localparam int WRITE_LINE_BITS   = 4;
  localparam int BUFFER_LINES      = 64;
  localparam int BUFFER_LINE_BITS  = 6;
  localparam int VICTIMS           = 32;
  localparam int VICTIM_BITS       = 5;
  localparam int MISSES            = 32;
  localparam int MISS_BITS         = 5;
  localparam int SETS              = 256;
  localparam int SET_BITS          = 8;
  localparam int WAYS              = 4;
  localparam int INDEX_TAG_BITS    = 22;
  localparam int LOG_BITS          = SEGMENT_BITS + SLOT_BITS;
  localparam int BUCKET_BITS       = 24;
  localparam int LOCK_BITS         = 16;
  localparam int BUCKET_ENTRIES    = 8;
  localparam int PAYLOAD_BITS      = 64;
  localparam int REQUEST_BITS      = 62;

  // ---- DRAM tag kinds -----------------------------------------------------
  localparam logic [1:0] TAG_HOST   = 2'd0;
  localparam logic [1:0] TAG_STORE  = 2'd1;
  localparam logic [1:0] TAG_SEARCH = 2'd2;
  localparam logic [1:0] TAG_MERGE  = 2'd3;

  // ---- Line-buffer line states and actions --------------------------------
  localparam logic [1:0] LINE_FREE     = 2'd0;
  localparam logic [1:0] LINE_RESERVED = 2'd1;
  localparam logic [1:0] LINE_PRESENT  = 2'd2;

  localparam logic [2:0] ACTION_NONE    = 3'd0;
  localparam logic [2:0] ACTION_APPEND  = 3'd1;
  localparam logic [2:0] ACTION_FORWARD = 3'd2;
  localparam logic [2:0] ACTION_BUCKET  = 3'd3;
  localparam logic [2:0] ACTION_DROP    = 3'd4;

  // ---- Request as held in the tracker payload -----------------------------
  typedef struct packed {
    logic [SLICE_ADDR_BITS-1:0] line;
    logic [HOST_TAG_BITS-1:0]   tag;
    logic [EPOCH_BITS-1:0]      epoch;
    logic                       write;
    logic                       snapshot;
    logic                       enabled;
    logic                       lost;
    logic [WRITE_LINE_BITS-1:0] write_line;
  } request_t;

  // ---- One pass through the request pipeline ------------------------------
  typedef struct packed {
    logic                       valid;
    logic                       arrival;
    logic                       resolution;
    logic [MISS_BITS-1:0]       miss;
    logic [ENTRY_BITS-1:0]      entry;
    request_t                   request;
  } pass_t;

  // ---- One step of a pass toward the DRAM port ----------------------------
  typedef struct packed {
    logic                       dram;
    logic                       write;
    logic [DRAM_ADDR_BITS-1:0]  address;
    logic [DRAM_TAG_BITS-1:0]   tag;
    logic                       write_data;
    logic [WRITE_LINE_BITS-1:0] write_line;
    logic                       release_entry;
    logic [ENTRY_BITS-1:0]      entry;
    logic                       complete;
    logic                       error;
  } issue_t;

  // ---- Index entry as kept in the victim buffer and the bucket table ------
  typedef struct packed {
    logic [SLICE_ADDR_BITS-1:0] line;
    logic [EPOCH_BITS-1:0]      epoch;
    logic [SEGMENT_BITS-1:0]    segment;
    logic [SLOT_BITS-1:0]       slot;
  } entry_t;

  // ---- Address map --------------------------------------------------------
  function automatic logic [DRAM_ADDR_BITS-1:0] live_address(input logic [SLICE_ADDR_BITS-1:0] line);
    return {2'b00, line};
  endfunction

  function automatic logic [DRAM_ADDR_BITS-1:0] log_address(input logic [LOG_BITS-1:0] offset);
    return DRAM_LOG_BASE | {8'd0, offset};
  endfunction

  function automatic logic [DRAM_ADDR_BITS-1:0] bucket_address(input logic [BUCKET_BITS-1:0] bucket);
    return DRAM_BUCKET_BASE | {8'd0, bucket};
  endfunction

  // XOR fold of the line into 24 bits, one to one for fixed line[29:24]
  function automatic logic [BUCKET_BITS-1:0] bucket_hash(input logic [SLICE_ADDR_BITS-1:0] line);
    logic [7:0] fold;
    fold = line[23:16] ^ {2'b00, line[29:24]};
    return {fold, line[15:8] ^ fold, line[7:0] ^ {line[11:8], line[15:12]} ^ fold};
  endfunction

  function automatic logic [BUCKET_BITS-1:0] bucket_mask(input logic [TABLE_SIZE_BITS-1:0] table_size);
    logic [BUCKET_BITS-1:0] mask;
    for (int bit_index = 0; bit_index < BUCKET_BITS; bit_index++)
      mask[bit_index] = (5'(bit_index) < table_size);
    return mask;
  endfunction

  // ---- DRAM tags ----------------------------------------------------------
  function automatic logic [DRAM_TAG_BITS-1:0] host_tag(input logic [HOST_TAG_BITS-1:0] tag);
    return {TAG_HOST, 6'd0, tag};
  endfunction

  function automatic logic [DRAM_TAG_BITS-1:0] store_tag(input logic [BUFFER_LINE_BITS-1:0] line);
    return {TAG_STORE, 16'd0, line};
  endfunction

  function automatic logic [DRAM_TAG_BITS-1:0] search_tag(input logic [MISS_BITS-1:0] miss);
    return {TAG_SEARCH, 17'd0, miss};
  endfunction

  function automatic logic [DRAM_TAG_BITS-1:0] merge_tag(input logic                        scrub,
                                                          input logic [VICTIM_BITS-1:0]      victim,
                                                          input logic [BUFFER_LINE_BITS-1:0] line);
    return {TAG_MERGE, 10'd0, scrub, victim, line};
  endfunction

  // ---- Index row words ----------------------------------------------------
  // Tag word {valid, tag[21:0], epoch[7:0], spare}, offset word
  // {segment[7:0], slot[15:0], spare[7:0]}, four of each to a row.
  function automatic logic [31:0] tag_word(input logic [INDEX_TAG_BITS-1:0] tag,
                                           input logic [EPOCH_BITS-1:0]     epoch);
    return {1'b1, tag, epoch, 1'b0};
  endfunction

  function automatic logic [31:0] offset_word(input logic [LOG_BITS-1:0] offset);
    return {offset, 8'd0};
  endfunction

  function automatic logic [SET_BITS-1:0] index_set(input logic [15:0] line);
    return line[7:0] ^ line[15:8];
  endfunction

  // ---- Bucket entries -----------------------------------------------------
  // {valid, line[29:0], epoch[7:0], segment[7:0], slot[15:0], spare}
  function automatic logic [63:0] bucket_word(input entry_t entry);
    return {1'b1, entry.line, entry.epoch, entry.segment, entry.slot, 1'b0};
  endfunction

endpackage
