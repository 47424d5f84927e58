// ============================================================================
// sve_log_writer.sv : per-region log pointer, epoch and lost bit
// ============================================================================

module sve_log_writer
  import sve_pkg::*;
  import sve_slice_pkg::*;
(
  input  logic                    clock,
  input  logic                    reset_n,
  input  logic                    initialize,

  // ---- Query of the pass in cycle 7 ---------------------------------------
  input  logic [REGION_BITS-1:0]  query_region,
  output logic                    query_valid,
  output logic [LOG_BITS-1:0]     query_offset,
  output logic                    query_lost,
  output logic                    request_pending,

  // ---- Slot taken, segment asked for --------------------------------------
  input  logic                    take,
  input  logic                    ask,

  // ---- Epoch of every region ----------------------------------------------
  output logic [EPOCH_BITS-1:0]   region_epoch [REGIONS],

  // ---- Losses -------------------------------------------------------------
  input  logic                    bucket_full,
  input  logic [REGION_BITS-1:0]  bucket_full_region,

  // ---- Segment port -------------------------------------------------------
  output logic                    seg_req_valid,
  output logic [REGION_BITS-1:0]  seg_req_region,
  input  logic                    seg_rsp_valid,
  input  logic [SEGMENT_BITS-1:0] seg_rsp_segment,
  input  logic                    seg_rsp_empty,

  // ---- Snapshot commands --------------------------------------------------
  input  logic                    ctl_open_valid,
  input  logic [REGION_BITS-1:0]  ctl_open_region
);

  logic [REGIONS-1:0]      pointer_valid;
  logic [REGIONS-1:0]      lost;
  logic [SEGMENT_BITS-1:0] segment [REGIONS];
  logic [SLOT_BITS-1:0]    slot    [REGIONS];

  // ==========================================================================
  // Segment port registers
  // ==========================================================================

  logic                    response_valid_q;
  logic [SEGMENT_BITS-1:0] response_segment_q;
  logic                    response_empty_q;

  always_ff @(posedge clock) begin
    if (!reset_n)
      response_valid_q <= 1'b0;
    else
      response_valid_q <= seg_rsp_valid;
  end

  always_ff @(posedge clock) begin
    response_segment_q <= seg_rsp_segment;
    response_empty_q   <= seg_rsp_empty;
  end

  // One request is outstanding at most, so the answer belongs to
  // seg_req_region.
  always_ff @(posedge clock) begin
    if (!reset_n || initialize) begin
      seg_req_valid   <= 1'b0;
      request_pending <= 1'b0;
    end else begin
      seg_req_valid <= ask;
      if (ask)
        request_pending <= 1'b1;
      else if (response_valid_q)
        request_pending <= 1'b0;
    end
  end

  always_ff @(posedge clock) begin
    if (ask)
      seg_req_region <= query_region;
  end

  // ==========================================================================
  // Query
  // ==========================================================================

  assign query_valid  = pointer_valid[query_region];
  assign query_offset = {segment[query_region], slot[query_region]};
  assign query_lost   = lost[query_region];

  // ==========================================================================
  // Region state
  // ==========================================================================

  always_ff @(posedge clock) begin
    if (!reset_n || initialize) begin
      pointer_valid <= '0;
      lost          <= '0;
      for (int region = 0; region < REGIONS; region++)
        region_epoch[region] <= '0;
    end else begin
      for (int region = 0; region < REGIONS; region++) begin
        if (ctl_open_valid && (ctl_open_region == REGION_BITS'(region))) begin
          pointer_valid[region] <= 1'b0;
          lost[region]          <= 1'b0;
          region_epoch[region]  <= region_epoch[region] + 1'b1;
        end else begin
          if (take && (query_region == REGION_BITS'(region)) && (slot[region] == '1))
            pointer_valid[region] <= 1'b0;
          else if (response_valid_q && !response_empty_q && (seg_req_region == REGION_BITS'(region)))
            pointer_valid[region] <= 1'b1;
          if ((response_valid_q && response_empty_q && (seg_req_region == REGION_BITS'(region)))
           || (bucket_full && (bucket_full_region == REGION_BITS'(region))))
            lost[region] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clock) begin
    for (int region = 0; region < REGIONS; region++) begin
      if (take && (query_region == REGION_BITS'(region)))
        slot[region] <= slot[region] + 1'b1;
      else if (response_valid_q && (seg_req_region == REGION_BITS'(region))) begin
        segment[region] <= response_segment_q;
        slot[region]    <= '0;
      end
    end
  end

endmodule
