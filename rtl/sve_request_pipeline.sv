// ============================================================================
// sve_request_pipeline.sv : lookup stages and per-request decision
// ============================================================================

module sve_request_pipeline
  import sve_pkg::*;
  import sve_slice_pkg::*;
(
  input  logic                        clock,
  input  logic                        reset_n,

  // ---- Cycle 4: new request and replayed pass -----------------------------
  input  logic                        arrival_valid,
  input  request_t                    arrival,
  input  logic [WRITE_LINE_BITS-1:0]  arrival_write_line,
  input  pass_t                       replay,
  output logic                        replay_take,

  // ---- Cycle 5 ------------------------------------------------------------
  output logic                        arrival_store,
  output logic                        arrival_refused,
  output logic                        lookup_valid,
  output logic [SET_BITS-1:0]         lookup_set,
  output logic [SLICE_ADDR_BITS-1:0]  search_line,

  // ---- Cycle 6 ------------------------------------------------------------
  output logic                        allocate_valid,
  output request_t                    allocate_request,
  input  logic [ENTRY_BITS-1:0]       allocate_entry,
  output logic [INDEX_TAG_BITS-1:0]   compare_tag,
  output logic [EPOCH_BITS-1:0]       compare_epoch,
  output logic [SLICE_ADDR_BITS-1:0]  lock_line,
  output logic                        ahead_valid,
  output logic [SLICE_ADDR_BITS-1:0]  ahead_line,
  input  logic                        pending_valid,
  input  logic [SET_BITS-1:0]         pending_set,

  // ---- Cycle 7: lookup results --------------------------------------------
  input  logic                        linked,
  input  logic [WAYS-1:0]             way_hit,
  input  logic [WAYS-1:0]             way_current,
  input  logic [WAYS-1:0]             way_valid,
  input  logic [WAYS-1:0]             way_stale,
  input  logic [WAYS*32-1:0]          tag_row,
  input  logic [WAYS*32-1:0]          offset_row,
  input  logic [WAYS-1:0]             dirty,
  input  logic [2:0]                  recency,
  input  logic                        victim_hit,
  input  logic [LOG_BITS-1:0]         victim_offset,
  input  logic                        locked,
  input  logic [BUCKET_BITS-1:0]      table_mask,

  // ---- Cycle 7: resources -------------------------------------------------
  input  logic [2:0]                  queue_space,
  input  logic                        reserve_available,
  input  logic [BUFFER_LINE_BITS-1:0] reserve_line,
  input  logic                        victim_available,
  input  logic                        miss_available,
  input  logic [MISS_BITS-1:0]        miss_slot,
  input  logic                        log_valid,
  input  logic [LOG_BITS-1:0]         log_offset,
  input  logic                        log_lost,
  input  logic                        log_pending,

  // ---- Cycle 7: miss result -----------------------------------------------
  output logic [MISS_BITS-1:0]        lookup_slot,
  output logic [MISS_BITS-1:0]        result_slot,
  input  logic                        result_found,
  input  logic [LOG_BITS-1:0]         result_offset,
  input  logic [BUFFER_LINE_BITS-1:0] result_buffer_line,

  // ---- Cycle 7: decision --------------------------------------------------
  output logic [REGION_BITS-1:0]      region,
  output logic [1:0]                  step_count,
  output issue_t                      steps [3],
  output logic                        retry_valid,
  output logic [ENTRY_BITS-1:0]       retry_entry,
  output logic                        resolution_done,
  output logic                        resolution_retry,
  output logic                        update_valid,
  output logic                        update_row,
  output logic [SET_BITS-1:0]         update_set,
  output logic [WAYS*32-1:0]          update_tag_row,
  output logic [WAYS*32-1:0]          update_offset_row,
  output logic [WAYS-1:0]             update_dirty,
  output logic [2:0]                  update_recency,
  output logic                        victim_insert,
  output entry_t                      victim_entry,
  output logic                        miss_allocate,
  output logic                        miss_skip_fetch,
  output logic [ENTRY_BITS-1:0]       miss_entry,
  output logic [SLICE_ADDR_BITS-1:0]  miss_line,
  output logic [EPOCH_BITS-1:0]       miss_epoch,
  output logic [BUFFER_LINE_BITS-1:0] miss_buffer_line,
  output logic [LOCK_BITS-1:0]        miss_bucket,
  output logic                        reserve_valid,
  output logic [2:0]                  reserve_action,
  output logic [BUCKET_BITS-1:0]      reserve_address,
  output logic [ENTRY_BITS-1:0]       reserve_owner,
  output logic                        action_valid,
  output logic [BUFFER_LINE_BITS-1:0] action_line,
  output logic [2:0]                  action_kind,
  output logic [BUCKET_BITS-1:0]      action_address,
  output logic [ENTRY_BITS-1:0]       action_owner,
  output logic                        log_take,
  output logic                        log_ask,

  output logic                        idle
);

  // ==========================================================================
  // Lookup need
  // ==========================================================================

  // Logged writes and snapshot reads of an enabled region read the index,
  // and so does the resolution of a write that missed.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic needs_index(input pass_t pass);
    if (pass.resolution)
      return pass.request.write;
    return pass.request.enabled && !pass.request.lost && (pass.request.write != pass.request.snapshot);
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // ==========================================================================
  // Cycle 5: pass selection
  // ==========================================================================

  pass_t arrival_pass;
  pass_t pass_five;

  always_comb begin
    arrival_pass                    = '0;
    arrival_pass.valid              = arrival_valid;
    arrival_pass.arrival            = 1'b1;
    arrival_pass.request            = arrival;
    arrival_pass.request.write_line = arrival_write_line;
  end

  // A replay gives way to a new request, and to a pending row write when it
  // would read the index itself.
  assign replay_take = replay.valid && !arrival_valid && !(needs_index(replay) && pending_valid);
  assign pass_five   = arrival_valid ? arrival_pass : (replay_take ? replay : '0);

  assign arrival_store   = arrival_valid && arrival.write && !arrival.snapshot;
  assign arrival_refused = arrival_valid && arrival.write && arrival.snapshot;
  assign lookup_valid    = pass_five.valid && needs_index(pass_five);
  assign lookup_set      = index_set(pass_five.request.line[15:0]);
  assign search_line     = pass_five.request.line;

  // ==========================================================================
  // Cycle 6
  // ==========================================================================

  pass_t               pass_six;
  logic                read_six;
  logic [SET_BITS-1:0] set_six;
  pass_t               pass_seven;
  logic                index_seven;
  logic                lock_seven;
  logic [SET_BITS-1:0] set_seven;
  logic                hazard;
  logic [BUCKET_BITS-1:0] bucket;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      pass_six.valid <= 1'b0;
      read_six       <= 1'b0;
    end else begin
      pass_six.valid <= pass_five.valid;
      read_six       <= lookup_valid;
    end
  end

  always_ff @(posedge clock) begin
    pass_six.arrival    <= pass_five.arrival;
    pass_six.resolution <= pass_five.resolution;
    pass_six.miss       <= pass_five.miss;
    pass_six.entry      <= pass_five.entry;
    pass_six.request    <= pass_five.request;
    set_six             <= lookup_set;
  end

  assign allocate_valid   = pass_six.valid && pass_six.arrival;
  assign allocate_request = pass_six.request;
  assign compare_tag      = pass_six.request.line[SLICE_ADDR_BITS-1 -: INDEX_TAG_BITS];
  assign compare_epoch    = pass_six.request.epoch;
  assign lock_line        = pass_six.request.line;
  assign ahead_valid      = lock_seven;
  assign ahead_line       = pass_seven.request.line;

  // Same-set hazard: the row read in cycle 5 is stale if the pass ahead may
  // update it or an update of it is still waiting, so the pass is replayed.
  assign hazard = (pass_seven.valid && index_seven && (set_seven == set_six))
               || (pending_valid && (pending_set == set_six));

  logic index_ok;

  // A resolution takes no bucket lock, so it does not count as a pass ahead
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      pass_seven.valid <= 1'b0;
      index_seven      <= 1'b0;
      lock_seven       <= 1'b0;
      index_ok         <= 1'b0;
    end else begin
      pass_seven.valid <= pass_six.valid;
      index_seven      <= pass_six.valid && read_six;
      lock_seven       <= pass_six.valid && read_six && !pass_six.resolution;
      index_ok         <= read_six && !hazard;
    end
  end

  always_ff @(posedge clock) begin
    pass_seven.arrival    <= pass_six.arrival;
    pass_seven.resolution <= pass_six.resolution;
    pass_seven.miss       <= pass_six.miss;
    pass_seven.entry      <= pass_six.arrival ? allocate_entry : pass_six.entry;
    pass_seven.request    <= pass_six.request;
    set_seven             <= set_six;
    bucket                <= bucket_hash(pass_six.request.line) & table_mask;
  end

  // ==========================================================================
  // Cycle 7: request kind and index state
  // ==========================================================================

  request_t                  request;
  logic                      live_read;
  logic                      plain_write;
  logic                      refused_write;
  logic                      snapshot_read;
  logic                      lost;
  logic                      logging;
  logic                      hit_current;
  logic                      hit_older;
  logic [1:0]                hit_way;
  logic [LOG_BITS-1:0]       hit_offset;
  logic [INDEX_TAG_BITS-1:0] line_tag;

  assign request       = pass_seven.request;
  assign region        = request.line[SLICE_ADDR_BITS-1 -: REGION_BITS];
  assign result_slot   = pass_seven.miss;
  assign lookup_slot   = pass_six.miss;
  assign live_read     = !request.write && !request.snapshot;
  assign plain_write   = request.write && !request.snapshot;
  assign refused_write = request.write && request.snapshot;
  assign snapshot_read = !request.write && request.snapshot;
  assign lost          = request.lost || log_lost;
  assign logging       = request.enabled && !lost;
  assign hit_current   = (|way_current) || victim_hit;
  assign hit_older     = (|way_hit) && !hit_current;
  assign line_tag      = request.line[SLICE_ADDR_BITS-1 -: INDEX_TAG_BITS];

  always_comb begin
    hit_way = '0;
    for (int way = 0; way < WAYS; way++)
      if (way_hit[way])
        hit_way = hit_way | 2'(way);
  end

  assign hit_offset = victim_hit ? victim_offset : offset_row[32*hit_way+31 -: LOG_BITS];

  // ==========================================================================
  // Cycle 7: insertion way and eviction
  // ==========================================================================

  logic                      invalid_found;
  logic [1:0]                invalid_way;
  logic                      stale_found;
  logic [1:0]                stale_way;
  logic [1:0]                recent_way;
  logic [1:0]                insert_way;
  logic [EPOCH_BITS-1:0]     evict_epoch;
  logic [LOG_BITS-1:0]       evict_offset;
  logic                      evict_keep;
  logic [INDEX_TAG_BITS-1:0] evict_tag;

  sve_first_one #(
    .WIDTH      (WAYS),
    .INDEX_BITS (2)
  ) u_invalid (
    .bits  (~way_valid),
    .found (invalid_found),
    .index (invalid_way)
  );

  sve_first_one #(
    .WIDTH      (WAYS),
    .INDEX_BITS (2)
  ) u_stale (
    .bits  (way_stale),
    .found (stale_found),
    .index (stale_way)
  );

  assign recent_way = recency[0] ? {1'b1, recency[2]} : {1'b0, recency[1]};
  assign insert_way = invalid_found ? invalid_way : (stale_found ? stale_way : recent_way);

  // Only a dirty entry of the current epoch is worth a write-back
  assign evict_tag    = tag_row[32*insert_way+30 -: INDEX_TAG_BITS];
  assign evict_epoch  = tag_row[32*insert_way+8 -: EPOCH_BITS];
  assign evict_offset = offset_row[32*insert_way+31 -: LOG_BITS];
  assign evict_keep        = !invalid_found && !stale_found && dirty[insert_way];

  always_comb begin
    victim_entry.line    = {evict_tag, set_seven ^ evict_tag[7:0]};
    victim_entry.epoch   = evict_epoch;
    victim_entry.segment = evict_offset[LOG_BITS-1 -: SEGMENT_BITS];
    victim_entry.slot    = evict_offset[SLOT_BITS-1:0];
  end

  // ==========================================================================
  // Cycle 7: decision
  // ==========================================================================

  function automatic issue_t make_step(input logic                      dram,
                                       input logic                      write,
                                       input logic [DRAM_ADDR_BITS-1:0] address,
                                       input logic [DRAM_TAG_BITS-1:0]  tag,
                                       input logic                      complete,
                                       input logic                      error,
                                       input logic                      release_entry);
    issue_t step;
    step.dram          = dram;
    step.write         = write;
    step.address       = address;
    step.tag           = tag;
    step.write_data    = dram && write;
    step.write_line    = '0;
    step.release_entry = release_entry;
    step.entry         = '0;
    step.complete      = complete;
    step.error         = error;
    return step;
  endfunction

  logic                      commit;
  logic                      needs_log;
  logic                      wants_log;
  logic                      insert;
  logic                      insert_dirty;
  logic [LOG_BITS-1:0]       insert_offset;
  logic                      touch;
  logic [1:0]                touch_way;
  logic [DRAM_ADDR_BITS-1:0] live;
  logic [DRAM_TAG_BITS-1:0]  host;
  issue_t                    live_write;

  assign live       = live_address(request.line);
  assign host       = host_tag(request.tag);

  always_comb begin
    live_write            = make_step(1'b1, 1'b1, live, host, 1'b1, 1'b0, 1'b0);
    live_write.write_line = request.write_line;
    live_write.entry      = pass_seven.entry;
  end

  always_comb begin
    commit          = 1'b0;
    needs_log       = 1'b0;
    wants_log       = 1'b0;
    insert          = 1'b0;
    insert_dirty    = 1'b0;
    insert_offset   = log_offset;
    touch           = 1'b0;
    touch_way       = hit_way;
    step_count      = '0;
    steps[0]        = '0;
    steps[1]        = '0;
    steps[2]        = '0;
    reserve_valid   = 1'b0;
    reserve_action  = ACTION_NONE;
    reserve_address = log_offset;
    reserve_owner   = pass_seven.entry;
    miss_allocate   = 1'b0;
    miss_skip_fetch = 1'b0;
    action_valid    = 1'b0;
    action_kind     = ACTION_DROP;
    action_address  = '0;
    action_owner    = pass_seven.entry;

    if (pass_seven.resolution) begin
      // ---- Resolution of a miss after its bucket has returned, or of a
      // first write that waited for a segment ----
      action_valid = 1'b1;
      if (lost) begin
        steps[0]   = make_step(1'b0, request.write, live, host, snapshot_read, snapshot_read, 1'b1);
        step_count = 2'd1;
        commit     = (queue_space != '0);
      end else if (snapshot_read && result_found) begin
        steps[0]   = make_step(1'b1, 1'b0, log_address(result_offset), host, 1'b0, 1'b0, 1'b1);
        step_count = 2'd1;
        commit     = (queue_space != '0);
      end else if (snapshot_read) begin
        action_kind    = ACTION_FORWARD;
        action_address = BUCKET_BITS'(request.tag);
        steps[0]       = make_step(1'b0, 1'b0, live, host, 1'b0, 1'b0, 1'b1);
        step_count     = 2'd1;
        commit         = (queue_space != '0);
      end else if (result_found) begin
        insert        = 1'b1;
        insert_offset = result_offset;
        steps[0]      = make_step(1'b0, 1'b1, live, host, 1'b0, 1'b0, 1'b1);
        step_count    = 2'd1;
        commit        = index_ok && !pending_valid && (!evict_keep || victim_available) && (queue_space != '0);
      end else begin
        needs_log      = 1'b1;
        wants_log      = 1'b1;
        insert         = 1'b1;
        insert_dirty   = 1'b1;
        action_kind    = ACTION_APPEND;
        action_address = log_offset;
        commit         = index_ok && !pending_valid && (!evict_keep || victim_available) && log_valid;
      end
    end else if (live_read) begin
      steps[0]   = make_step(1'b1, 1'b0, live, host, 1'b0, 1'b0, 1'b1);
      step_count = 2'd1;
      commit     = (queue_space != '0);
    end else if (refused_write || (snapshot_read && !logging)) begin
      steps[0]   = make_step(1'b0, request.write, live, host, 1'b1, 1'b1, 1'b1);
      step_count = 2'd1;
      commit     = (queue_space != '0);
    end else if (plain_write && (!logging || hit_current)) begin
      touch      = logging && !victim_hit;
      steps[0]   = live_write;
      steps[0].release_entry = 1'b1;
      step_count = 2'd1;
      commit     = (!logging || index_ok) && (queue_space != '0);
    end else if (plain_write && hit_older) begin
      // ---- First write, entry cached from an older epoch ----
      // Without a segment the old-line read and the live write still issue,
      // and a resolution pass makes the log append and rewrites the entry
      // once the segment is in.
      wants_log     = 1'b1;
      reserve_valid = 1'b1;
      steps[0]      = make_step(1'b1, 1'b0, live, store_tag(reserve_line), 1'b0, 1'b0, 1'b0);
      steps[1]      = live_write;
      step_count    = 2'd2;
      if (log_valid) begin
        needs_log      = 1'b1;
        touch          = 1'b1;
        reserve_action = ACTION_APPEND;
        commit         = index_ok && !pending_valid && reserve_available && (queue_space >= 3'd2);
      end else begin
        miss_allocate   = 1'b1;
        miss_skip_fetch = 1'b1;
        commit          = index_ok && miss_available && reserve_available && (queue_space >= 3'd2);
      end
    end else if (plain_write) begin
      // ---- First write, index miss ----
      reserve_valid = 1'b1;
      miss_allocate = 1'b1;
      steps[0]      = make_step(1'b1, 1'b0, bucket_address(bucket), search_tag(miss_slot), 1'b0, 1'b0, 1'b0);
      steps[1]      = make_step(1'b1, 1'b0, live, store_tag(reserve_line), 1'b0, 1'b0, 1'b0);
      steps[2]      = live_write;
      step_count    = 2'd3;
      commit        = index_ok && !locked && miss_available && reserve_available && (queue_space >= 3'd3);
    end else if (hit_current) begin
      steps[0]   = make_step(1'b1, 1'b0, log_address(hit_offset), host, 1'b0, 1'b0, 1'b1);
      step_count = 2'd1;
      commit     = index_ok && (queue_space != '0);
    end else if (hit_older) begin
      steps[0]   = make_step(1'b1, 1'b0, live, host, 1'b0, 1'b0, 1'b1);
      step_count = 2'd1;
      commit     = index_ok && (queue_space != '0);
    end else begin
      // ---- Snapshot read, index miss ----
      reserve_valid = 1'b1;
      miss_allocate = 1'b1;
      steps[0]      = make_step(1'b1, 1'b0, bucket_address(bucket), search_tag(miss_slot), 1'b0, 1'b0, 1'b0);
      steps[1]      = make_step(1'b1, 1'b0, live, store_tag(reserve_line), 1'b0, 1'b0, 1'b0);
      step_count    = 2'd2;
      commit        = index_ok && !locked && miss_available && reserve_available && (queue_space >= 3'd2);
    end

    // A linked arrival waits for its predecessor and does nothing now
    if (!pass_seven.valid || (pass_seven.arrival && linked))
      commit = 1'b0;

    // Line and entry of the pass, on every step
    for (int step = 0; step < 3; step++) begin
      steps[step].write_line = request.write_line;
      steps[step].entry      = pass_seven.entry;
    end

    if (!commit) begin
      step_count     = '0;
      reserve_valid  = 1'b0;
      miss_allocate  = 1'b0;
      action_valid   = 1'b0;
      insert         = 1'b0;
      touch          = 1'b0;
    end
  end

  // ==========================================================================
  // Cycle 7: outcome toward the other units
  // ==========================================================================

  logic [1:0] update_way;
  logic [2:0] touched_recency;

  assign retry_valid      = pass_seven.valid && !pass_seven.resolution && !(pass_seven.arrival && linked) && !commit;
  assign retry_entry      = pass_seven.entry;
  assign resolution_done  = pass_seven.valid && pass_seven.resolution && commit;
  assign resolution_retry = pass_seven.valid && pass_seven.resolution && !commit;

  assign log_take = commit && needs_log;
  assign log_ask  = pass_seven.valid && wants_log && !lost && !log_valid && !log_pending;

  assign miss_entry       = pass_seven.entry;
  assign miss_line        = request.line;
  assign miss_epoch       = request.epoch;
  assign miss_buffer_line = reserve_line;
  assign miss_bucket      = bucket[LOCK_BITS-1:0];
  assign action_line      = result_buffer_line;

  assign victim_insert = insert && evict_keep;

  // Row update: in place on a first write that hit, else into the chosen
  // way. A first write that waited for a segment finds its own older entry
  // again and rewrites it in place. That entry is stale, so nothing is
  // evicted for it.
  assign update_way = (insert && !(|way_hit)) ? insert_way : touch_way;

  always_comb begin
    touched_recency = recency;
    if (update_way[1]) begin
      touched_recency[0] = 1'b0;
      touched_recency[2] = !update_way[0];
    end else begin
      touched_recency[0] = 1'b1;
      touched_recency[1] = !update_way[0];
    end
  end

  // The way is selected by comparison, not by a variable part-select, which
  // one synthesis front end reads as a write to no way at all.
  always_comb begin
    update_tag_row    = tag_row;
    update_offset_row = offset_row;
    update_dirty      = dirty;
    for (int way = 0; way < 4; way++) begin
      if (update_way == 2'(way)) begin
        update_tag_row[32*way +: 32]    = tag_word(line_tag, request.epoch);
        update_offset_row[32*way +: 32] = offset_word(insert ? insert_offset : log_offset);
        update_dirty[way]               = insert ? insert_dirty : (dirty[way] || needs_log);
      end
    end
  end

  assign update_valid   = insert || touch;
  assign update_row     = insert || needs_log;
  assign update_set     = set_seven;
  assign update_recency = touched_recency;

  assign idle = !pass_six.valid && !pass_seven.valid;

endmodule
