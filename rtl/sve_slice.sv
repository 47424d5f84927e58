// ============================================================================
// sve_slice.sv : one slice of the engine, hardened and placed four times
// ============================================================================

module sve_slice
  import sve_pkg::*;
  import sve_slice_pkg::*;
#(
  parameter int TRACKER_ENTRIES = 112
) (
  // ---- Clocks, reset and test ---------------------------------------------
  input  logic                          core_clk,
  input  logic                          shift_clk,
  input  logic                          rst_n,
  input  logic                          test_mode,
  input  logic                          scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SLICE_SCAN_CHAINS-1:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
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

  // ==========================================================================
  // Clock, reset and scan
  // ==========================================================================

  logic clock;
  logic reset_n;

  sve_clock_mux u_clock_mux (
    .clock_a   (core_clk),
    .clock_b   (shift_clk),
    .select    (test_mode),
    .clock_out (clock)
  );

  sve_reset_sync u_reset_sync (
    .clock       (clock),
    .reset_n_in  (rst_n),
    .test_mode   (test_mode),
    .reset_n_out (reset_n)
  );

  // Chains are stitched after placement
  assign scan_out = '0;

  // ==========================================================================
  // Control and memory-test port registers
  // ==========================================================================

  logic                       open_valid;
  logic [REGION_BITS-1:0]     open_region;
  logic                       init_start;
  logic [TABLE_SIZE_BITS-1:0] init_table_size;
  logic                       scrub_start;
  logic [REGION_BITS-1:0]     scrub_region;
  logic                       test_en;
  logic                       test_ce;
  logic                       test_we;
  logic [7:0]                 test_addr;
  logic                       test_data;
  logic                       test_compare;
  logic [SLICE_MACROS-1:0]    test_fail;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      open_valid  <= 1'b0;
      init_start  <= 1'b0;
      scrub_start <= 1'b0;
      test_en     <= 1'b0;
      test_ce     <= 1'b0;
    end else begin
      open_valid  <= ctl_open_valid;
      init_start  <= ctl_init_start;
      scrub_start <= ctl_scrub_valid;
      test_en     <= mbist_en;
      test_ce     <= mbist_ce;
    end
  end

  always_ff @(posedge clock) begin
    open_region     <= ctl_open_region;
    init_table_size <= ctl_table_size;
    scrub_region    <= ctl_scrub_region;
    test_we         <= mbist_we;
    test_addr       <= mbist_addr;
    test_data       <= mbist_data;
    test_compare    <= mbist_compare;
  end

  logic [SLICE_MACROS-1:0] fail_q;

  always_ff @(posedge clock) begin
    if (!reset_n)
      fail_q <= '0;
    else
      fail_q <= test_fail;
  end

  assign mbist_fail = fail_q;

  // ==========================================================================
  // Units
  // ==========================================================================

  // ---- Ingress ------------------------------------------------------------
  logic                       arrival_valid;
  request_t                   arrival;
  logic [LINE_BITS-1:0]       arrival_data;
  logic                       req_credit_q;
  logic                       req_wcredit_q;
  logic                       release_valid;
  logic [ENTRY_BITS-1:0]      release_entry;
  logic [1:0]                 write_lines_freed;
  logic                       credits_idle;

  sve_slice_ingress #(
    .ENTRIES (TRACKER_ENTRIES)
  ) u_ingress (
    .clock              (clock),
    .reset_n            (reset_n),
    .req_valid          (req_valid),
    .req_write          (req_write),
    .req_alias          (req_alias),
    .req_tag            (req_tag),
    .req_addr           (req_addr),
    .req_epoch          (req_epoch),
    .req_region_enabled (req_region_enabled),
    .req_region_lost    (req_region_lost),
    .req_data           (req_data),
    .req_credit         (req_credit_q),
    .req_wcredit        (req_wcredit_q),
    .arrival_valid      (arrival_valid),
    .arrival            (arrival),
    .arrival_data       (arrival_data),
    .entry_freed        (release_valid),
    .write_lines_freed  (write_lines_freed),
    .credits_idle       (credits_idle)
  );

  // ---- Tracker ------------------------------------------------------------
  logic                       allocate_valid;
  request_t                   allocate_request;
  logic [ENTRY_BITS-1:0]      allocate_entry;
  logic                       linked;
  logic                       retry_valid;
  logic [ENTRY_BITS-1:0]      retry_entry;
  logic                       resolve_valid;
  logic [ENTRY_BITS-1:0]      resolve_entry;
  logic [MISS_BITS-1:0]       resolve_miss;
  logic                       resolve_accept;
  pass_t                      replay;
  logic                       replay_take;
  logic                       tracker_empty;

  sve_tracker #(
    .ENTRIES (TRACKER_ENTRIES)
  ) u_tracker (
    .clock            (clock),
    .reset_n          (reset_n),
    .arrival_valid    (arrival_valid),
    .arrival_line     (arrival.line),
    .allocate_valid   (allocate_valid),
    .allocate_request (allocate_request),
    .allocate_entry   (allocate_entry),
    .linked           (linked),
    .release_valid    (release_valid),
    .release_entry    (release_entry),
    .retry_valid      (retry_valid),
    .retry_entry      (retry_entry),
    .resolve_valid    (resolve_valid),
    .resolve_entry    (resolve_entry),
    .resolve_miss     (resolve_miss),
    .resolve_accept   (resolve_accept),
    .replay           (replay),
    .replay_take      (replay_take),
    .empty            (tracker_empty),
    .mbist_en         (test_en),
    .mbist_ce         (test_ce),
    .mbist_we         (test_we),
    .mbist_addr       (test_addr),
    .mbist_data       (test_data),
    .mbist_compare    (test_compare),
    .mbist_fail       (test_fail[2])
  );

  // ---- Request pipeline ---------------------------------------------------
  logic                        arrival_store;
  logic                        arrival_refused;
  logic [WRITE_LINE_BITS-1:0]  arrival_write_line;
  logic                        lookup_valid;
  logic [SET_BITS-1:0]         lookup_set;
  logic [SLICE_ADDR_BITS-1:0]  search_line;
  logic [INDEX_TAG_BITS-1:0]   compare_tag;
  logic [EPOCH_BITS-1:0]       compare_epoch;
  logic [SLICE_ADDR_BITS-1:0]  lock_line;
  logic                        ahead_valid;
  logic [SLICE_ADDR_BITS-1:0]  ahead_line;
  logic                        pending_valid;
  logic [SET_BITS-1:0]         pending_set;
  logic [WAYS-1:0]             way_hit;
  logic [WAYS-1:0]             way_current;
  logic [WAYS-1:0]             way_valid;
  logic [WAYS-1:0]             way_stale;
  logic [WAYS*32-1:0]          tag_row;
  logic [WAYS*32-1:0]          offset_row;
  logic [WAYS-1:0]             dirty;
  logic [2:0]                  recency;
  logic                        victim_hit;
  logic [LOG_BITS-1:0]         victim_offset;
  logic                        locked;
  logic [BUCKET_BITS-1:0]      table_mask;
  logic [EPOCH_BITS-1:0]       region_epoch [REGIONS];
  logic [2:0]                  queue_space;
  logic                        reserve_available;
  logic [BUFFER_LINE_BITS-1:0] reserve_line;
  logic                        victim_available;
  logic                        miss_available;
  logic [MISS_BITS-1:0]        miss_slot;
  logic                        log_valid;
  logic [LOG_BITS-1:0]         log_offset;
  logic                        log_lost;
  logic                        log_pending;
  logic [MISS_BITS-1:0]        lookup_slot;
  logic [MISS_BITS-1:0]        result_slot;
  logic                        result_found;
  logic [LOG_BITS-1:0]         result_offset;
  logic [BUFFER_LINE_BITS-1:0] result_buffer_line;
  logic [REGION_BITS-1:0]      pass_region;
  logic [1:0]                  step_count;
  issue_t                      steps [3];
  logic                        resolution_done;
  logic                        resolution_retry;
  logic                        update_valid;
  logic                        update_row;
  logic [SET_BITS-1:0]         update_set;
  logic [WAYS*32-1:0]          update_tag_row;
  logic [WAYS*32-1:0]          update_offset_row;
  logic [WAYS-1:0]             update_dirty;
  logic [2:0]                  update_recency;
  logic                        victim_insert;
  entry_t                      victim_entry;
  logic                        miss_allocate;
  logic                        miss_skip_fetch;
  logic [ENTRY_BITS-1:0]       miss_entry;
  logic [SLICE_ADDR_BITS-1:0]  miss_line;
  logic [EPOCH_BITS-1:0]       miss_epoch;
  logic [BUFFER_LINE_BITS-1:0] miss_buffer_line;
  logic [LOCK_BITS-1:0]        miss_bucket;
  logic                        reserve_valid;
  logic [2:0]                  reserve_action;
  logic [BUCKET_BITS-1:0]      reserve_address;
  logic [ENTRY_BITS-1:0]       reserve_owner;
  logic                        action_valid;
  logic [BUFFER_LINE_BITS-1:0] action_line;
  logic [2:0]                  action_kind;
  logic [BUCKET_BITS-1:0]      action_address;
  logic [ENTRY_BITS-1:0]       action_owner;
  logic                        log_take;
  logic                        log_ask;
  logic                        pipeline_idle;

  sve_request_pipeline u_pipeline (
    .clock              (clock),
    .reset_n            (reset_n),
    .arrival_valid      (arrival_valid),
    .arrival            (arrival),
    .arrival_write_line (arrival_write_line),
    .replay             (replay),
    .replay_take        (replay_take),
    .arrival_store      (arrival_store),
    .arrival_refused    (arrival_refused),
    .lookup_valid       (lookup_valid),
    .lookup_set         (lookup_set),
    .search_line        (search_line),
    .allocate_valid     (allocate_valid),
    .allocate_request   (allocate_request),
    .allocate_entry     (allocate_entry),
    .compare_tag        (compare_tag),
    .compare_epoch      (compare_epoch),
    .lock_line          (lock_line),
    .ahead_valid        (ahead_valid),
    .ahead_line         (ahead_line),
    .pending_valid      (pending_valid),
    .pending_set        (pending_set),
    .linked             (linked),
    .way_hit            (way_hit),
    .way_current        (way_current),
    .way_valid          (way_valid),
    .way_stale          (way_stale),
    .tag_row            (tag_row),
    .offset_row         (offset_row),
    .dirty              (dirty),
    .recency            (recency),
    .victim_hit         (victim_hit),
    .victim_offset      (victim_offset),
    .locked             (locked),
    .table_mask         (table_mask),
    .queue_space        (queue_space),
    .reserve_available  (reserve_available),
    .reserve_line       (reserve_line),
    .victim_available   (victim_available),
    .miss_available     (miss_available),
    .miss_slot          (miss_slot),
    .log_valid          (log_valid),
    .log_offset         (log_offset),
    .log_lost           (log_lost),
    .log_pending        (log_pending),
    .lookup_slot        (lookup_slot),
    .result_slot        (result_slot),
    .result_found       (result_found),
    .result_offset      (result_offset),
    .result_buffer_line (result_buffer_line),
    .region             (pass_region),
    .step_count         (step_count),
    .steps              (steps),
    .retry_valid        (retry_valid),
    .retry_entry        (retry_entry),
    .resolution_done    (resolution_done),
    .resolution_retry   (resolution_retry),
    .update_valid       (update_valid),
    .update_row         (update_row),
    .update_set         (update_set),
    .update_tag_row     (update_tag_row),
    .update_offset_row  (update_offset_row),
    .update_dirty       (update_dirty),
    .update_recency     (update_recency),
    .victim_insert      (victim_insert),
    .victim_entry       (victim_entry),
    .miss_allocate      (miss_allocate),
    .miss_skip_fetch    (miss_skip_fetch),
    .miss_entry         (miss_entry),
    .miss_line          (miss_line),
    .miss_epoch         (miss_epoch),
    .miss_buffer_line   (miss_buffer_line),
    .miss_bucket        (miss_bucket),
    .reserve_valid      (reserve_valid),
    .reserve_action     (reserve_action),
    .reserve_address    (reserve_address),
    .reserve_owner      (reserve_owner),
    .action_valid       (action_valid),
    .action_line        (action_line),
    .action_kind        (action_kind),
    .action_address     (action_address),
    .action_owner       (action_owner),
    .log_take           (log_take),
    .log_ask            (log_ask),
    .idle               (pipeline_idle)
  );

  // ---- Index cache --------------------------------------------------------
  logic initialize;
  logic index_clear_start;
  logic index_scrub_start;
  logic index_sweep_busy;

  sve_index_cache u_index_cache (
    .clock             (clock),
    .reset_n           (reset_n),
    .lookup_valid      (lookup_valid),
    .lookup_set        (lookup_set),
    .compare_tag       (compare_tag),
    .compare_epoch     (compare_epoch),
    .region_epoch      (region_epoch),
    .way_hit           (way_hit),
    .way_current       (way_current),
    .way_valid         (way_valid),
    .way_stale         (way_stale),
    .tag_row           (tag_row),
    .offset_row        (offset_row),
    .dirty             (dirty),
    .recency           (recency),
    .update_valid      (update_valid),
    .update_row        (update_row),
    .update_set        (update_set),
    .update_tag_row    (update_tag_row),
    .update_offset_row (update_offset_row),
    .update_dirty      (update_dirty),
    .update_recency    (update_recency),
    .pending_valid     (pending_valid),
    .pending_set       (pending_set),
    .clear_start       (index_clear_start),
    .scrub_start       (index_scrub_start),
    .scrub_region      (scrub_region),
    .sweep_busy        (index_sweep_busy),
    .mbist_en          (test_en),
    .mbist_ce          (test_ce),
    .mbist_we          (test_we),
    .mbist_addr        (test_addr),
    .mbist_data        (test_data),
    .mbist_compare     (test_compare),
    .mbist_fail        (test_fail[1:0])
  );

  // ---- Miss handler -------------------------------------------------------
  logic                        initialized;
  logic                        busy;
  logic                        image_available;
  logic [BUFFER_LINE_BITS-1:0] image_line;
  logic                        image_reserve;
  logic [BUCKET_BITS-1:0]      image_bucket;
  logic [VICTIM_BITS-1:0]      image_victim;
  logic                        image_scrub;
  logic                        miss_request_valid;
  logic                        miss_request_write;
  logic [DRAM_ADDR_BITS-1:0]   miss_request_address;
  logic [DRAM_TAG_BITS-1:0]    miss_request_tag;
  logic                        miss_request_take;
  logic                        bucket_written;
  logic                        bucket_written_scrub;
  logic [VICTIM_BITS-1:0]      bucket_written_victim;
  logic                        response_valid;
  logic [DRAM_TAG_BITS-1:0]    response_tag;
  logic [LINE_BITS-1:0]        response_data;
  logic [BUCKET_ENTRIES-1:0]   merge_replace;
  logic [BUCKET_ENTRIES-1:0]   merge_clear;
  logic [63:0]                 merge_word;
  logic                        merged_discard;
  logic [LINE_BITS-1:0]        stored_data;
  logic                        bucket_full_valid;
  logic [REGION_BITS-1:0]      bucket_full_region;
  logic                        miss_idle;

  sve_index_miss u_index_miss (
    .clock                 (clock),
    .reset_n               (reset_n),
    .init_start            (init_start),
    .init_table_size       (init_table_size),
    .scrub_start           (scrub_start),
    .scrub_region          (scrub_region),
    .test_active           (test_en),
    .initialize            (initialize),
    .initialized           (initialized),
    .busy                  (busy),
    .index_clear_start     (index_clear_start),
    .index_scrub_start     (index_scrub_start),
    .index_sweep_busy      (index_sweep_busy),
    .table_mask            (table_mask),
    .region_epoch          (region_epoch),
    .search_line           (search_line),
    .victim_hit            (victim_hit),
    .victim_offset         (victim_offset),
    .lock_line             (lock_line),
    .ahead_valid           (ahead_valid),
    .ahead_line            (ahead_line),
    .locked                (locked),
    .victim_available      (victim_available),
    .victim_insert         (victim_insert),
    .victim_entry          (victim_entry),
    .miss_available        (miss_available),
    .miss_allocate         (miss_allocate),
    .miss_skip_fetch       (miss_skip_fetch),
    .miss_entry            (miss_entry),
    .miss_line             (miss_line),
    .miss_epoch            (miss_epoch),
    .miss_buffer_line      (miss_buffer_line),
    .miss_bucket           (miss_bucket),
    .miss_slot             (miss_slot),
    .lookup_slot           (lookup_slot),
    .result_slot           (result_slot),
    .result_found          (result_found),
    .result_offset         (result_offset),
    .result_buffer_line    (result_buffer_line),
    .resolution_done       (resolution_done),
    .resolution_retry      (resolution_retry),
    .resolve_valid         (resolve_valid),
    .resolve_entry         (resolve_entry),
    .resolve_miss          (resolve_miss),
    .resolve_accept        (resolve_accept),
    .image_available       (image_available),
    .image_line            (image_line),
    .image_reserve         (image_reserve),
    .image_bucket          (image_bucket),
    .image_victim          (image_victim),
    .image_scrub           (image_scrub),
    .request_valid         (miss_request_valid),
    .request_write         (miss_request_write),
    .request_address       (miss_request_address),
    .request_tag           (miss_request_tag),
    .request_take          (miss_request_take),
    .bucket_written        (bucket_written),
    .bucket_written_scrub  (bucket_written_scrub),
    .bucket_written_victim (bucket_written_victim),
    .response_valid        (response_valid),
    .response_tag          (response_tag),
    .response_data         (response_data),
    .stored_data           (stored_data),
    .merge_replace         (merge_replace),
    .merge_clear           (merge_clear),
    .merge_word            (merge_word),
    .merged_discard        (merged_discard),
    .bucket_full_valid     (bucket_full_valid),
    .bucket_full_region    (bucket_full_region),
    .idle                  (miss_idle)
  );

  assign ctl_busy               = busy;
  assign ctl_bucket_full_region = bucket_full_region;

  // ---- Log writer ---------------------------------------------------------
  logic seg_req_valid_q;

  sve_log_writer u_log_writer (
    .clock              (clock),
    .reset_n            (reset_n),
    .initialize         (initialize),
    .query_region       (pass_region),
    .query_valid        (log_valid),
    .query_offset       (log_offset),
    .query_lost         (log_lost),
    .request_pending    (log_pending),
    .take               (log_take),
    .ask                (log_ask),
    .region_epoch       (region_epoch),
    .bucket_full        (bucket_full_valid),
    .bucket_full_region (bucket_full_region),
    .seg_req_valid      (seg_req_valid_q),
    .seg_req_region     (seg_req_region),
    .seg_rsp_valid      (seg_rsp_valid),
    .seg_rsp_segment    (seg_rsp_segment),
    .seg_rsp_empty      (seg_rsp_empty),
    .ctl_open_valid     (open_valid),
    .ctl_open_region    (open_region)
  );

  // ---- Line buffer --------------------------------------------------------
  logic [WRITE_LINE_BITS-1:0]  write_read_line;
  logic [LINE_BITS-1:0]        write_read_data;
  logic                        write_free;
  logic [WRITE_LINE_BITS-1:0]  write_free_line;
  logic                        store_valid;
  logic                        out_valid;
  logic [2:0]                  out_action;
  logic [BUCKET_BITS-1:0]      out_address;
  logic [ENTRY_BITS-1:0]       out_owner;
  logic [LINE_BITS-1:0]        out_data;
  logic                        out_take;
  logic                        line_take;
  logic                        forward_take;
  logic                        buffer_idle;

  assign store_valid = response_valid
                    && ((response_tag[DRAM_TAG_BITS-1 -: 2] == TAG_STORE) || (response_tag[DRAM_TAG_BITS-1 -: 2] == TAG_MERGE));
  assign out_take    = line_take || forward_take;

  sve_line_buffer u_line_buffer (
    .clock              (clock),
    .reset_n            (reset_n),
    .scan_en            (scan_en),
    .initialize         (initialize),
    .arrival_store      (arrival_store),
    .arrival_refused    (arrival_refused),
    .arrival_data       (arrival_data),
    .arrival_write_line (arrival_write_line),
    .write_read_line    (write_read_line),
    .write_read_data    (write_read_data),
    .write_free         (write_free),
    .write_free_line    (write_free_line),
    .write_lines_freed  (write_lines_freed),
    .reserve_available  (reserve_available),
    .reserve_line       (reserve_line),
    .reserve_valid      (reserve_valid),
    .reserve_action     (reserve_action),
    .reserve_address    (reserve_address),
    .reserve_owner      (reserve_owner),
    .action_valid       (action_valid),
    .action_line        (action_line),
    .action_kind        (action_kind),
    .action_address     (action_address),
    .action_owner       (action_owner),
    .image_available    (image_available),
    .image_line         (image_line),
    .image_reserve      (image_reserve),
    .image_bucket       (image_bucket),
    .image_victim       (image_victim),
    .image_scrub        (image_scrub),
    .store_valid        (store_valid),
    .store_line         (response_tag[BUFFER_LINE_BITS-1:0]),
    .store_data         (response_data),
    .store_replace      (merge_replace),
    .store_clear        (merge_clear),
    .store_word         (merge_word),
    .store_discard      (merged_discard),
    .stored_data        (stored_data),
    .out_valid          (out_valid),
    .out_action         (out_action),
    .out_address        (out_address),
    .out_owner          (out_owner),
    .out_data           (out_data),
    .out_take           (out_take),
    .idle               (buffer_idle),
    .mbist_en           (test_en),
    .mbist_ce           (test_ce),
    .mbist_we           (test_we),
    .mbist_addr         (test_addr),
    .mbist_data         (test_data),
    .mbist_compare      (test_compare),
    .mbist_fail         (test_fail[4:3])
  );

  // ---- DRAM arbiter -------------------------------------------------------
  logic                     complete_valid;
  logic                     complete_error;
  logic                     complete_write;
  logic [HOST_TAG_BITS-1:0] complete_tag;
  logic                     issued_valid;
  logic [HOST_TAG_BITS-1:0] issued_tag;
  logic [1:0]               complete_held;
  logic                     complete_ready;
  logic                     dram_req_valid_q;
  logic                     dram_rsp_ready_q;
  logic                     arbiter_idle;

  sve_dram_arbiter u_dram_arbiter (
    .clock                 (clock),
    .reset_n               (reset_n),
    .step_count            (step_count),
    .steps                 (steps),
    .queue_space           (queue_space),
    .line_valid            (out_valid),
    .line_action           (out_action),
    .line_address          (out_address),
    .line_owner            (out_owner),
    .line_data             (out_data),
    .line_take             (line_take),
    .miss_valid            (miss_request_valid),
    .miss_write            (miss_request_write),
    .miss_address          (miss_request_address),
    .miss_tag              (miss_request_tag),
    .miss_take             (miss_request_take),
    .write_read_line       (write_read_line),
    .write_read_data       (write_read_data),
    .release_valid         (release_valid),
    .release_entry         (release_entry),
    .write_free            (write_free),
    .write_free_line       (write_free_line),
    .bucket_written        (bucket_written),
    .bucket_written_scrub  (bucket_written_scrub),
    .bucket_written_victim (bucket_written_victim),
    .complete_valid        (complete_valid),
    .complete_error        (complete_error),
    .complete_write        (complete_write),
    .complete_tag          (complete_tag),
    .issued_valid          (issued_valid),
    .issued_tag            (issued_tag),
    .complete_held         (complete_held),
    .complete_ready        (complete_ready),
    .dram_req_valid        (dram_req_valid_q),
    .dram_req_ready        (dram_req_ready),
    .dram_req_write        (dram_req_write),
    .dram_req_addr         (dram_req_addr),
    .dram_req_tag          (dram_req_tag),
    .dram_req_data         (dram_req_data),
    .dram_rsp_valid        (dram_rsp_valid),
    .dram_rsp_ready        (dram_rsp_ready),
    .dram_rsp_tag          (dram_rsp_tag),
    .dram_rsp_data         (dram_rsp_data),
    .dropping              (!initialized),
    .response_valid        (response_valid),
    .response_tag          (response_tag),
    .response_data         (response_data),
    .idle                  (arbiter_idle)
  );

  // ---- Egress -------------------------------------------------------------
  logic rsp_valid_q;
  logic egress_idle;

  sve_slice_egress u_egress (
    .clock          (clock),
    .reset_n        (reset_n),
    .scan_en        (scan_en),
    .data_valid     (response_valid && (response_tag[DRAM_TAG_BITS-1 -: 2] == TAG_HOST)),
    .data_tag       (response_tag[HOST_TAG_BITS-1:0]),
    .data_line      (response_data),
    .forward_valid  (out_valid && (out_action == ACTION_FORWARD)),
    .forward_tag    (out_address[HOST_TAG_BITS-1:0]),
    .forward_line   (out_data),
    .forward_take   (forward_take),
    .complete_valid (complete_valid),
    .complete_error (complete_error),
    .complete_write (complete_write),
    .complete_tag   (complete_tag),
    .issued_valid   (issued_valid),
    .issued_tag     (issued_tag),
    .complete_held  (complete_held),
    .complete_ready (complete_ready),
    .dropping       (!initialized),
    .testing        (test_en),
    .data_ready     (dram_rsp_ready_q),
    .rsp_valid      (rsp_valid_q),
    .rsp_write      (rsp_write),
    .rsp_error      (rsp_error),
    .rsp_tag        (rsp_tag),
    .rsp_data       (rsp_data),
    .rsp_credit     (rsp_credit),
    .idle           (egress_idle)
  );

  // ==========================================================================
  // Idle report
  // ==========================================================================

  logic idle_q;

  always_ff @(posedge clock) begin
    if (!reset_n)
      idle_q <= 1'b0;
    else
      idle_q <= !arrival_valid && tracker_empty && pipeline_idle && !replay.valid && !pending_valid
             && miss_idle && buffer_idle && arbiter_idle && egress_idle && credits_idle && !log_pending
             && !busy && !init_start && !scrub_start;
  end

  // ==========================================================================
  // Handshake outputs
  // ==========================================================================

  // The synchronized reset asserts asynchronously, so these outputs close
  // at the assertion edge, ahead of the registers that drive them.
  assign dram_req_valid        = dram_req_valid_q && reset_n;
  assign dram_rsp_ready        = dram_rsp_ready_q && reset_n;
  assign rsp_valid             = rsp_valid_q && reset_n;
  assign req_credit            = req_credit_q && reset_n;
  assign req_wcredit           = req_wcredit_q && reset_n;
  assign seg_req_valid         = seg_req_valid_q && reset_n;
  assign ctl_bucket_full_valid = bucket_full_valid && reset_n;
  assign ctl_idle              = idle_q && reset_n;

endmodule
