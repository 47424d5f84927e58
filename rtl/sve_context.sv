// ============================================================================
// sve_context.sv : snapshot contexts, segment free list and command sequencer
// ============================================================================

module sve_context
  import sve_pkg::*;
(
  input  logic                               clock,
  input  logic                               reset_n,

  // ---- Register requests, taken this cycle --------------------------------
  input  logic                               command_take,
  input  logic                               command_open,
  input  logic [REGION_BITS-1:0]             command_region,
  input  logic                               init_take,
  input  logic                               mbist_take,

  // ---- Status -------------------------------------------------------------
  output logic                               init_done,
  output logic                               init_busy,
  output logic                               command_busy,
  output logic                               mbist_busy,
  output logic                               free_list_empty_event,
  output logic                               bucket_full_event,
  output logic                               epoch_scrub_event,
  output logic                               command_done_event,
  output logic [REGIONS-1:0]                 region_enabled,
  output logic [REGIONS-1:0]                 lost_regions,
  output logic [REGIONS-1:0][EPOCH_BITS-1:0] region_epoch,
  output logic [SEGMENT_BITS:0]              free_count,

  // ---- Host port ----------------------------------------------------------
  output logic                               port_open,
  output logic                               credits_open,
  input  logic                               request_busy,
  input  logic                               response_busy,

  // ---- Slices -------------------------------------------------------------
  input  logic [SLICES-1:0]                  seg_req_valid,
  input  logic [SLICES-1:0][REGION_BITS-1:0] seg_req_region,
  output logic [SLICES-1:0]                  seg_rsp_valid,
  output logic [SEGMENT_BITS-1:0]            seg_rsp_segment,
  output logic                               seg_rsp_empty,
  output logic                               ctl_open_valid,
  output logic                               ctl_init_start,
  output logic                               ctl_scrub_valid,
  output logic [REGION_BITS-1:0]             ctl_region,
  input  logic [SLICES-1:0]                  ctl_idle,
  input  logic [SLICES-1:0]                  ctl_busy,
  input  logic [SLICES-1:0]                  ctl_bucket_full_valid,
  input  logic [SLICES-1:0][REGION_BITS-1:0] ctl_bucket_full_region,

  // ---- Memory test --------------------------------------------------------
  output logic                               mbist_run,
  input  logic                               mbist_done,
  input  logic                               bist_en,
  input  logic                               bist_ce,
  input  logic                               bist_we,
  input  logic [7:0]                         bist_addr,
  input  logic                               bist_data,
  input  logic                               bist_compare,
  output logic                               bist_fail
);

  localparam int CHAINS        = REGIONS * SLICES;
  localparam int CHAIN_BITS    = REGION_BITS + 2;
  localparam int COUNT_BITS    = SEGMENT_BITS + 1;
  localparam int WAIT_BITS     = 11;
  localparam int LINK_BITS     = 64;

  // ---- Sequencer states ---------------------------------------------------
  typedef enum logic [2:0] {
    UNINIT = 3'd0,
    INIT   = 3'd1,
    READY  = 3'd2,
    DRAIN  = 3'd3,
    SCRUB  = 3'd4,
    FREE   = 3'd5,
    OPEN   = 3'd6,
    MBIST  = 3'd7
  } state_t;

  state_t                            state;
  logic                              for_mbist;
  logic                              open_operation;
  logic                              init_sent;
  logic [WAIT_BITS-1:0]              wait_count;
  logic [1:0]                        free_step;
  logic                              discard;
  logic                              drained;
  logic                              slices_idle;
  logic                              slices_quiet;

  // ---- Slice inputs -------------------------------------------------------
  logic [SLICES-1:0]                 idle_seen;
  logic [SLICES-1:0]                 busy_seen;
  logic [SLICES-1:0]                 full_seen;
  logic [SLICES-1:0][REGION_BITS-1:0] full_region;
  logic [SLICES-1:0]                 request_seen;
  logic [SLICES-1:0][REGION_BITS-1:0] request_region;

  // ---- Free list and chains -----------------------------------------------
  logic [SEGMENT_BITS-1:0]           free_head;
  logic [SEGMENT_BITS-1:0]           free_tail;
  logic [SEGMENT_BITS-1:0]           chain_head  [CHAINS];
  logic [SEGMENT_BITS-1:0]           chain_tail  [CHAINS];
  logic [COUNT_BITS-1:0]             chain_count [CHAINS];

  // ---- Segment grants -----------------------------------------------------
  logic [SLICES-1:0]                 pending;
  logic                              grant_take;
  logic [1:0]                        grant_slice;
  logic [1:0]                        next_slice;
  logic                              grant_start;
  logic                              grants_on;
  logic [REGION_BITS-1:0]            grant_region;
  logic [CHAIN_BITS-1:0]             grant_chain;
  logic [CHAIN_BITS-1:0]             free_chain;
  logic                              free_link;
  logic                              free_rebuilt;

  // ---- Link macro ---------------------------------------------------------
  logic                              link_enable;
  logic                              link_write;
  logic [SEGMENT_BITS-1:0]           link_address;
  logic [SEGMENT_BITS-1:0]           link_next;
  logic [LINK_BITS-1:0]              link_read;

  // ==========================================================================
  // Slice inputs, registered at the top
  // ==========================================================================

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      idle_seen    <= '0;
      busy_seen    <= '0;
      full_seen    <= '0;
      request_seen <= '0;
    end else begin
      idle_seen    <= ctl_idle;
      busy_seen    <= ctl_busy;
      full_seen    <= ctl_bucket_full_valid;
      request_seen <= seg_req_valid;
    end
  end

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_seen
    always_ff @(posedge clock) begin
      full_region[slice] <= ctl_bucket_full_region[slice];
      if (seg_req_valid[slice])
        request_region[slice] <= seg_req_region[slice];
    end
  end

  assign slices_idle  = &idle_seen;
  assign slices_quiet = !(|busy_seen);

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  // Every accepted request answered, every slice idle, no segment in flight.
  // The wait lets the last requests reach the slices and their ctl_idle fall.
  assign drained = (|wait_count[WAIT_BITS-1:3]) && !request_busy && !response_busy && slices_idle
                   && pending == '0 && request_seen == '0 && !grant_take && seg_rsp_valid == '0;

  assign discard = (state == MBIST) && mbist_done;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      state           <= UNINIT;
      for_mbist       <= 1'b0;
      init_sent       <= 1'b0;
      wait_count      <= '0;
      free_step       <= '0;
      ctl_open_valid  <= 1'b0;
      ctl_init_start  <= 1'b0;
      ctl_scrub_valid <= 1'b0;
      credits_open    <= 1'b0;
    end else begin
      ctl_open_valid  <= 1'b0;
      ctl_init_start  <= 1'b0;
      ctl_scrub_valid <= 1'b0;
      if (!wait_count[WAIT_BITS-1])
        wait_count <= wait_count + 1'b1;

      unique case (state)
        UNINIT: begin
          if (mbist_take) begin
            state      <= DRAIN;
            for_mbist  <= 1'b1;
            wait_count <= '0;
          end else if (init_take) begin
            state     <= INIT;
            init_sent <= 1'b0;
          end
        end

        // Slices are told to start only while idle, then the links are
        // rebuilt while the slices clear their bucket tables
        INIT: begin
          if (!init_sent) begin
            if (slices_idle) begin
              init_sent      <= 1'b1;
              ctl_init_start <= 1'b1;
              credits_open   <= 1'b1;
              wait_count     <= '0;
            end
          end else if (wait_count[WAIT_BITS-1] && slices_quiet) begin
            state <= READY;
          end
        end

        READY: begin
          if (mbist_take) begin
            state      <= DRAIN;
            for_mbist  <= 1'b1;
            wait_count <= '0;
          end else if (command_take) begin
            state      <= DRAIN;
            for_mbist  <= 1'b0;
            wait_count <= '0;
          end
        end

        DRAIN: begin
          if (drained) begin
            wait_count <= '0;
            if (for_mbist) begin
              state <= MBIST;
            end else if (region_epoch[ctl_region] == '1) begin
              state           <= SCRUB;
              ctl_scrub_valid <= 1'b1;
            end else begin
              state     <= FREE;
              free_step <= '0;
            end
          end
        end

        // ctl_busy is ignored for four cycles after the pulse
        SCRUB: begin
          if ((|wait_count[WAIT_BITS-1:2]) && slices_quiet) begin
            state     <= FREE;
            free_step <= '0;
          end
        end

        FREE: begin
          free_step <= free_step + 1'b1;
          if (free_step == 2'd3)
            state <= OPEN;
        end

        OPEN: begin
          state          <= READY;
          ctl_open_valid <= 1'b1;
        end

        MBIST: begin
          if (mbist_done)
            state <= UNINIT;
        end
      endcase
    end
  end

  // Command held while it runs
  always_ff @(posedge clock) begin
    if (state == READY && command_take) begin
      open_operation <= command_open;
      ctl_region     <= command_region;
    end
  end

  // Status
  assign port_open    = (state == READY);
  assign mbist_run    = (state == MBIST);
  assign init_busy    = (state == INIT);
  assign mbist_busy   = (state == MBIST) || (state == DRAIN && for_mbist);
  assign command_busy = (state == SCRUB) || (state == FREE) || (state == OPEN) || (state == DRAIN && !for_mbist);
  assign init_done    = (state == READY) || command_busy;

  assign command_done_event = (state == OPEN);
  assign epoch_scrub_event  = (state == DRAIN) && drained && !for_mbist && region_epoch[ctl_region] == '1;
  assign bucket_full_event  = |full_seen;

  // ==========================================================================
  // Region epochs, enables and lost bits
  // ==========================================================================

  always_ff @(posedge clock) begin
    if (!reset_n || discard) begin
      region_epoch   <= '0;
      region_enabled <= '0;
      lost_regions   <= '0;
    end else begin
      for (int slice = 0; slice < SLICES; slice++) begin
        if (full_seen[slice])
          lost_regions[full_region[slice]] <= 1'b1;
      end
      if (free_list_empty_event)
        lost_regions[grant_region] <= 1'b1;
      if (state == OPEN) begin
        region_epoch[ctl_region]   <= region_epoch[ctl_region] + 1'b1;
        region_enabled[ctl_region] <= open_operation;
        lost_regions[ctl_region]   <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Segment grants
  // ==========================================================================

  // One request at a time, round-robin over the slices. The head's link is
  // read in the first cycle and the grant is made in the second.
  assign grants_on    = (state == READY) || (state == DRAIN);
  assign grant_start  = grants_on && !grant_take && pending != '0;
  assign grant_region = request_region[grant_slice];
  assign grant_chain  = {grant_region, grant_slice};

  always_comb begin
    next_slice = grant_slice;
    for (int step = 4; step >= 1; step--) begin
      if (pending[2'(grant_slice + 2'(step))])
        next_slice = 2'(grant_slice + 2'(step));
    end
  end

  assign free_list_empty_event = grant_take && free_count == '0;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      pending       <= '0;
      grant_take    <= 1'b0;
      grant_slice   <= '0;
      seg_rsp_valid <= '0;
    end else begin
      seg_rsp_valid <= '0;
      if (grant_start) begin
        grant_take  <= 1'b1;
        grant_slice <= next_slice;
      end
      if (grant_take) begin
        grant_take                 <= 1'b0;
        seg_rsp_valid[grant_slice] <= 1'b1;
      end
      for (int slice = 0; slice < SLICES; slice++) begin
        if (request_seen[slice])
          pending[slice] <= 1'b1;
        else if (grant_take && grant_slice == 2'(slice))
          pending[slice] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (grant_take) begin
      seg_rsp_segment <= free_head;
      seg_rsp_empty   <= (free_count == '0);
    end
  end

  // ==========================================================================
  // Free list and chains
  // ==========================================================================

  // A command links each of the region's chains to the free list's tail
  assign free_chain   = {ctl_region, free_step};
  assign free_link    = (state == FREE) && chain_count[free_chain] != '0;
  assign free_rebuilt = (state == INIT) && init_sent && wait_count == WAIT_BITS'(SEGMENTS - 1);

  always_ff @(posedge clock) begin
    if (!reset_n || discard)
      free_count <= '0;
    else if (free_rebuilt)
      free_count <= COUNT_BITS'(SEGMENTS);
    else if (grant_take && free_count != '0)
      free_count <= free_count - 1'b1;
    else if (free_link)
      free_count <= free_count + chain_count[free_chain];
  end

  always_ff @(posedge clock) begin
    if (free_rebuilt) begin
      free_head <= '0;
      free_tail <= SEGMENT_BITS'(SEGMENTS - 1);
    end else if (grant_take && free_count != '0) begin
      free_head <= link_read[SEGMENT_BITS-1:0];
    end else if (free_link) begin
      if (free_count == '0)
        free_head <= chain_head[free_chain];
      free_tail <= chain_tail[free_chain];
    end
  end

  always_ff @(posedge clock) begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!reset_n || discard)
        chain_count[chain] <= '0;
      else if (grant_take && free_count != '0 && grant_chain == CHAIN_BITS'(chain))
        chain_count[chain] <= chain_count[chain] + 1'b1;
      else if (free_link && free_chain == CHAIN_BITS'(chain))
        chain_count[chain] <= '0;
    end
  end

  always_ff @(posedge clock) begin
    if (grant_take && free_count != '0) begin
      if (chain_count[grant_chain] == '0)
        chain_head[grant_chain] <= free_head;
      chain_tail[grant_chain] <= free_head;
    end
  end

  // ==========================================================================
  // Link macro: row s holds the segment after s
  // ==========================================================================

  always_comb begin
    link_enable  = 1'b0;
    link_write   = 1'b0;
    link_address = free_head;
    link_next    = '0;
    if (state == INIT && init_sent && wait_count < WAIT_BITS'(SEGMENTS)) begin
      link_enable  = 1'b1;
      link_write   = 1'b1;
      link_address = wait_count[SEGMENT_BITS-1:0];
      link_next    = wait_count[SEGMENT_BITS-1:0] + 1'b1;
    end else if (grant_start && free_count > COUNT_BITS'(1)) begin
      link_enable  = 1'b1;
    end else if (grant_take && free_count != '0 && chain_count[grant_chain] != '0) begin
      link_enable  = 1'b1;
      link_write   = 1'b1;
      link_address = chain_tail[grant_chain];
      link_next    = free_head;
    end else if (free_link && free_count != '0) begin
      link_enable  = 1'b1;
      link_write   = 1'b1;
      link_address = free_tail;
      link_next    = chain_head[free_chain];
    end
  end

  sve_sram_256x64 u_links (
    .clk          (clock),
    .ce           (link_enable),
    .we           (link_write),
    .addr         (link_address),
    .wdata        ({{(LINK_BITS - SEGMENT_BITS){1'b0}}, link_next}),
    .rdata        (link_read),
    .bist_en      (bist_en),
    .bist_ce      (bist_ce),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_compare (bist_compare),
    .bist_fail    (bist_fail)
  );

endmodule
