// ============================================================================
// sve_index_cache.sv : four-way version-index cache in two macros
// ============================================================================

module sve_index_cache
  import sve_pkg::*;
  import sve_slice_pkg::*;
(
  input  logic                      clock,
  input  logic                      reset_n,

  // ---- Cycle 5: row read --------------------------------------------------
  input  logic                      lookup_valid,
  input  logic [SET_BITS-1:0]       lookup_set,

  // ---- Cycle 6: compare ---------------------------------------------------
  input  logic [INDEX_TAG_BITS-1:0] compare_tag,
  input  logic [EPOCH_BITS-1:0]     compare_epoch,
  input  logic [EPOCH_BITS-1:0]     region_epoch [REGIONS],

  // ---- Cycle 7: registered lookup result ----------------------------------
  output logic [WAYS-1:0]           way_hit,
  output logic [WAYS-1:0]           way_current,
  output logic [WAYS-1:0]           way_valid,
  output logic [WAYS-1:0]           way_stale,
  output logic [WAYS*32-1:0]        tag_row,
  output logic [WAYS*32-1:0]        offset_row,
  output logic [WAYS-1:0]           dirty,
  output logic [2:0]                recency,

  // ---- Cycle 7: update ----------------------------------------------------
  input  logic                      update_valid,
  input  logic                      update_row,
  input  logic [SET_BITS-1:0]       update_set,
  input  logic [WAYS*32-1:0]        update_tag_row,
  input  logic [WAYS*32-1:0]        update_offset_row,
  input  logic [WAYS-1:0]           update_dirty,
  input  logic [2:0]                update_recency,
  output logic                      pending_valid,
  output logic [SET_BITS-1:0]       pending_set,

  // ---- Sweeps: clear after reset, scrub of one region ---------------------
  input  logic                      clear_start,
  input  logic                      scrub_start,
  input  logic [REGION_BITS-1:0]    scrub_region,
  output logic                      sweep_busy,

  // ---- Memory test --------------------------------------------------------
  input  logic                      mbist_en,
  input  logic                      mbist_ce,
  input  logic                      mbist_we,
  input  logic [7:0]                mbist_addr,
  input  logic                      mbist_data,
  input  logic                      mbist_compare,
  output logic [1:0]                mbist_fail
);

  // ==========================================================================
  // Dirty and pseudo-LRU bits
  // ==========================================================================

  logic [WAYS-1:0] dirty_bits   [SETS];
  logic [2:0]      recency_bits [SETS];

  // ==========================================================================
  // Sweep sequencer
  // ==========================================================================

  // A scrub reads a tag row, keeps it one cycle and writes it back with the
  // region's ways cleared, so each set takes three cycles.
  localparam logic [1:0] SWEEP_IDLE    = 2'd0;
  localparam logic [1:0] SWEEP_CLEAR   = 2'd1;
  localparam logic [1:0] SWEEP_READ    = 2'd2;
  localparam logic [1:0] SWEEP_WRITE   = 2'd3;

  logic [1:0]             sweep_state;
  logic [SET_BITS-1:0]    sweep_set;
  logic                   sweep_hold;
  logic [REGION_BITS-1:0] sweep_region;
  logic [WAYS*32-1:0]     sweep_row;
  logic [WAYS-1:0]        sweep_clear_ways;
  logic [WAYS*32-1:0]     tag_read;
  logic [WAYS*32-1:0]     offset_read;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      sweep_state <= SWEEP_IDLE;
      sweep_hold  <= 1'b0;
    end else begin
      case (sweep_state)
        SWEEP_IDLE: begin
          if (clear_start)
            sweep_state <= SWEEP_CLEAR;
          else if (scrub_start)
            sweep_state <= SWEEP_READ;
          sweep_hold <= 1'b0;
        end
        SWEEP_CLEAR: begin
          if (sweep_set == '1)
            sweep_state <= SWEEP_IDLE;
        end
        SWEEP_READ: begin
          if (sweep_hold) begin
            sweep_state <= SWEEP_WRITE;
            sweep_hold  <= 1'b0;
          end else begin
            sweep_hold <= 1'b1;
          end
        end
        default: begin
          if (sweep_set == '1)
            sweep_state <= SWEEP_IDLE;
          else
            sweep_state <= SWEEP_READ;
        end
      endcase
    end
  end

  always_ff @(posedge clock) begin
    if (sweep_state == SWEEP_IDLE) begin
      sweep_set    <= '0;
      sweep_region <= scrub_region;
    end else if ((sweep_state == SWEEP_CLEAR) || (sweep_state == SWEEP_WRITE)) begin
      sweep_set <= sweep_set + 1'b1;
    end
    if ((sweep_state == SWEEP_READ) && sweep_hold)
      sweep_row <= tag_read;
  end

  always_comb begin
    for (int way = 0; way < WAYS; way++)
      sweep_clear_ways[way] = sweep_row[32*way+31] && (sweep_row[32*way+30 -: REGION_BITS] == sweep_region);
  end

  assign sweep_busy = (sweep_state != SWEEP_IDLE);

  // ==========================================================================
  // Pending row write
  // ==========================================================================

  // An update waits here for a cycle without a lookup read; a lookup of the
  // same set meanwhile is abandoned by the request pipeline.
  logic [WAYS*32-1:0] pending_tag_row;
  logic [WAYS*32-1:0] pending_offset_row;
  logic               pending_write;

  assign pending_write = pending_valid && !lookup_valid && !sweep_busy;

  always_ff @(posedge clock) begin
    if (!reset_n || clear_start)
      pending_valid <= 1'b0;
    else if (update_valid && update_row)
      pending_valid <= 1'b1;
    else if (pending_write)
      pending_valid <= 1'b0;
  end

  always_ff @(posedge clock) begin
    if (update_valid && update_row) begin
      pending_set        <= update_set;
      pending_tag_row    <= update_tag_row;
      pending_offset_row <= update_offset_row;
    end
  end

  // ==========================================================================
  // Macros
  // ==========================================================================

  logic                 tag_ce;
  logic                 tag_we;
  logic                 offset_ce;
  logic                 offset_we;
  logic [SET_BITS-1:0]  macro_set;
  logic [WAYS*32-1:0]   tag_wdata;
  logic [WAYS*32-1:0]   offset_wdata;

  always_comb begin
    tag_ce       = 1'b0;
    tag_we       = 1'b0;
    offset_ce    = 1'b0;
    offset_we    = 1'b0;
    macro_set    = lookup_set;
    tag_wdata    = pending_tag_row;
    offset_wdata = pending_offset_row;
    case (sweep_state)
      SWEEP_CLEAR: begin
        tag_ce       = 1'b1;
        tag_we       = 1'b1;
        offset_ce    = 1'b1;
        offset_we    = 1'b1;
        macro_set    = sweep_set;
        tag_wdata    = '0;
        offset_wdata = '0;
      end
      SWEEP_READ: begin
        tag_ce    = !sweep_hold;
        macro_set = sweep_set;
      end
      SWEEP_WRITE: begin
        tag_ce    = 1'b1;
        tag_we    = 1'b1;
        macro_set = sweep_set;
        for (int way = 0; way < WAYS; way++)
          tag_wdata[32*way +: 32] = sweep_clear_ways[way] ? 32'd0 : sweep_row[32*way +: 32];
      end
      default: begin
        if (lookup_valid) begin
          tag_ce    = 1'b1;
          offset_ce = 1'b1;
        end else if (pending_write) begin
          tag_ce    = 1'b1;
          tag_we    = 1'b1;
          offset_ce = 1'b1;
          offset_we = 1'b1;
          macro_set = pending_set;
        end
      end
    endcase
  end

  sve_sram_256x128 u_tags (
    .clk          (clock),
    .ce           (tag_ce),
    .we           (tag_we),
    .addr         (macro_set),
    .wdata        (tag_wdata),
    .rdata        (tag_read),
    .bist_en      (mbist_en),
    .bist_ce      (mbist_ce),
    .bist_we      (mbist_we),
    .bist_addr    (mbist_addr),
    .bist_data    (mbist_data),
    .bist_compare (mbist_compare),
    .bist_fail    (mbist_fail[0])
  );

  sve_sram_256x128 u_offsets (
    .clk          (clock),
    .ce           (offset_ce),
    .we           (offset_we),
    .addr         (macro_set),
    .wdata        (offset_wdata),
    .rdata        (offset_read),
    .bist_en      (mbist_en),
    .bist_ce      (mbist_ce),
    .bist_we      (mbist_we),
    .bist_addr    (mbist_addr),
    .bist_data    (mbist_data),
    .bist_compare (mbist_compare),
    .bist_fail    (mbist_fail[1])
  );

  // ==========================================================================
  // Cycle 6: way compare and epoch check
  // ==========================================================================

  logic [SET_BITS-1:0]    compare_set;
  logic [WAYS-1:0]        compare_valid;
  logic [WAYS-1:0]        compare_hit;
  logic [WAYS-1:0]        compare_epoch_equal;
  logic [WAYS-1:0]        compare_stale;
  logic [REGION_BITS-1:0] way_region [WAYS];
  logic [EPOCH_BITS-1:0]  way_epoch  [WAYS];

  always_ff @(posedge clock) begin
    compare_set <= lookup_set;
  end

  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      way_region[way]          = tag_read[32*way+30 -: REGION_BITS];
      way_epoch[way]           = tag_read[32*way+8 -: EPOCH_BITS];
      compare_valid[way]       = tag_read[32*way+31];
      compare_hit[way]         = compare_valid[way] && (tag_read[32*way+30 -: INDEX_TAG_BITS] == compare_tag);
      compare_epoch_equal[way] = (way_epoch[way] == compare_epoch);
      compare_stale[way]       = compare_valid[way] && (way_epoch[way] != region_epoch[way_region[way]]);
    end
  end

  always_ff @(posedge clock) begin
    way_hit     <= compare_hit;
    way_current <= compare_hit & compare_epoch_equal;
    way_valid   <= compare_valid;
    way_stale   <= compare_stale;
    tag_row     <= tag_read;
    offset_row  <= offset_read;
    dirty       <= dirty_bits[compare_set];
    recency     <= recency_bits[compare_set];
  end

  // ==========================================================================
  // Dirty and pseudo-LRU update
  // ==========================================================================

  always_ff @(posedge clock) begin
    if (!reset_n || clear_start) begin
      for (int set = 0; set < SETS; set++) begin
        dirty_bits[set]   <= '0;
        recency_bits[set] <= '0;
      end
    end else if (sweep_state == SWEEP_WRITE) begin
      dirty_bits[sweep_set] <= dirty_bits[sweep_set] & ~sweep_clear_ways;
    end else if (update_valid) begin
      dirty_bits[update_set]   <= update_dirty;
      recency_bits[update_set] <= update_recency;
    end
  end

endmodule
