// ============================================================================
// sve_index_miss.sv : bucket fetch, victim write-back, scrub and table clear
// ============================================================================

module sve_index_miss
  import sve_pkg::*;
  import sve_slice_pkg::*;
(
  input  logic                        clock,
  input  logic                        reset_n,

  // ---- Control ------------------------------------------------------------
  input  logic                        init_start,
  input  logic [TABLE_SIZE_BITS-1:0]  init_table_size,
  input  logic                        scrub_start,
  input  logic [REGION_BITS-1:0]      scrub_region,
  input  logic                        test_active,
  output logic                        initialize,
  output logic                        initialized,
  output logic                        busy,
  output logic                        index_clear_start,
  output logic                        index_scrub_start,
  input  logic                        index_sweep_busy,
  output logic [BUCKET_BITS-1:0]      table_mask,
  input  logic [EPOCH_BITS-1:0]       region_epoch [REGIONS],

  // ---- Cycle 5 to 7: victim search ----------------------------------------
  input  logic [SLICE_ADDR_BITS-1:0]  search_line,
  output logic                        victim_hit,
  output logic [LOG_BITS-1:0]         victim_offset,

  // ---- Cycle 6 to 7: bucket lock ------------------------------------------
  input  logic [SLICE_ADDR_BITS-1:0]  lock_line,
  input  logic                        ahead_valid,
  input  logic [SLICE_ADDR_BITS-1:0]  ahead_line,
  output logic                        locked,

  // ---- Cycle 7: victim insertion ------------------------------------------
  output logic                        victim_available,
  input  logic                        victim_insert,
  input  entry_t                      victim_entry,

  // ---- Cycle 7: miss allocation and resolution ----------------------------
  output logic                        miss_available,
  input  logic                        miss_allocate,
  input  logic                        miss_skip_fetch,
  input  logic [ENTRY_BITS-1:0]       miss_entry,
  input  logic [SLICE_ADDR_BITS-1:0]  miss_line,
  input  logic [EPOCH_BITS-1:0]       miss_epoch,
  input  logic [BUFFER_LINE_BITS-1:0] miss_buffer_line,
  input  logic [LOCK_BITS-1:0]        miss_bucket,
  output logic [MISS_BITS-1:0]        miss_slot,
  input  logic [MISS_BITS-1:0]        lookup_slot,
  input  logic [MISS_BITS-1:0]        result_slot,
  output logic                        result_found,
  output logic [LOG_BITS-1:0]         result_offset,
  output logic [BUFFER_LINE_BITS-1:0] result_buffer_line,
  input  logic                        resolution_done,
  input  logic                        resolution_retry,

  // ---- Resolution requests to the tracker ---------------------------------
  output logic                        resolve_valid,
  output logic [ENTRY_BITS-1:0]       resolve_entry,
  output logic [MISS_BITS-1:0]        resolve_miss,
  input  logic                        resolve_accept,

  // ---- Line-buffer lines for bucket images --------------------------------
  input  logic                        image_available,
  input  logic [BUFFER_LINE_BITS-1:0] image_line,
  output logic                        image_reserve,
  output logic [BUCKET_BITS-1:0]      image_bucket,
  output logic [VICTIM_BITS-1:0]      image_victim,
  output logic                        image_scrub,

  // ---- Requests toward the DRAM arbiter -----------------------------------
  output logic                        request_valid,
  output logic                        request_write,
  output logic [DRAM_ADDR_BITS-1:0]   request_address,
  output logic [DRAM_TAG_BITS-1:0]    request_tag,
  input  logic                        request_take,

  // ---- Bucket writes issued -----------------------------------------------
  input  logic                        bucket_written,
  input  logic                        bucket_written_scrub,
  input  logic [VICTIM_BITS-1:0]      bucket_written_victim,

  // ---- DRAM responses -----------------------------------------------------
  input  logic                        response_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [DRAM_TAG_BITS-1:0]    response_tag,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [LINE_BITS-1:0]        response_data,
  input  logic [LINE_BITS-1:0]        stored_data,
  output logic [BUCKET_ENTRIES-1:0]   merge_replace,
  output logic [BUCKET_ENTRIES-1:0]   merge_clear,
  output logic [63:0]                 merge_word,
  output logic                        merged_discard,

  // ---- Limits and status --------------------------------------------------
  output logic                        bucket_full_valid,
  output logic [REGION_BITS-1:0]      bucket_full_region,
  output logic                        idle
);

  localparam int CLEAR_CYCLES = MAX_DRAM_LATENCY;

  localparam logic [1:0] MISS_FREE     = 2'd0;
  localparam logic [1:0] MISS_FETCH    = 2'd1;
  localparam logic [1:0] MISS_RESOLVED = 2'd2;
  localparam logic [1:0] MISS_INFLIGHT = 2'd3;

  // ==========================================================================
  // Table size and bucket hash
  // ==========================================================================

  logic [BUCKET_BITS-1:0] mask;

  always_ff @(posedge clock) begin
    if (init_start)
      mask <= bucket_mask(init_table_size);
  end

  assign table_mask = mask;

  // ==========================================================================
  // Victim buffer
  // ==========================================================================

  logic [VICTIMS-1:0]     victim_valid;
  logic [VICTIMS-1:0]     victim_claimed;
  entry_t                 victims [VICTIMS];
  logic [BUCKET_BITS-1:0] victim_buckets [VICTIMS];
  logic [VICTIMS-1:0]     search_match;
  logic [VICTIMS-1:0]     search_match_q;
  logic                   search_hit_q;
  entry_t                 search_entry;
  logic [VICTIMS-1:0]     victim_insert_select;
  logic [VICTIMS-1:0]     victim_free_vector;
  logic                   victim_free_found;
  logic [VICTIM_BITS-1:0] victim_free_slot;
  logic [VICTIM_BITS-1:0] victim_slot_q;
  logic                   victim_written;

  // Cycle 5: compare, cycle 6: select, cycle 7: result
  always_comb begin
    for (int victim = 0; victim < VICTIMS; victim++)
      search_match[victim] = victim_valid[victim] && (victims[victim].line == search_line);
  end

  always_ff @(posedge clock) begin
    search_match_q <= search_match;
    search_hit_q   <= |search_match;
  end

  always_comb begin
    search_entry = '0;
    for (int victim = 0; victim < VICTIMS; victim++)
      if (search_match_q[victim])
        search_entry = search_entry | victims[victim];
  end

  always_ff @(posedge clock) begin
    victim_hit    <= search_hit_q;
    victim_offset <= {search_entry.segment, search_entry.slot};
  end

  // Free slot, one cycle ahead
  always_comb begin
    for (int victim = 0; victim < VICTIMS; victim++)
      victim_insert_select[victim] = victim_insert && (victim_slot_q == VICTIM_BITS'(victim));
  end

  assign victim_free_vector = ~victim_valid & ~victim_insert_select;

  sve_first_one #(
    .WIDTH      (VICTIMS),
    .INDEX_BITS (VICTIM_BITS)
  ) u_victim_free (
    .bits  (victim_free_vector),
    .found (victim_free_found),
    .index (victim_free_slot)
  );

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      victim_available <= 1'b0;
      victim_slot_q    <= '0;
    end else begin
      victim_available <= victim_free_found;
      victim_slot_q    <= victim_free_slot;
    end
  end

  // ==========================================================================
  // Write-back order
  // ==========================================================================

  logic [VICTIM_BITS-1:0] order [VICTIMS];
  logic [VICTIM_BITS-1:0] order_head;
  logic [VICTIM_BITS-1:0] order_tail;
  logic [VICTIM_BITS:0]   order_count;
  logic                   order_pop;
  logic [VICTIM_BITS-1:0] head_victim;
  logic [BUCKET_BITS-1:0] head_bucket;
  logic                   head_fresh;

  // The head and its bucket are registered, so a write-back starts from
  // registered values only. They are taken as current one cycle after the
  // head last changed.
  always_ff @(posedge clock) begin
    head_victim <= order[order_head];
    head_bucket <= victim_buckets[order[order_head]];
  end

  always_ff @(posedge clock) begin
    if (!reset_n || initialize)
      head_fresh <= 1'b0;
    else
      head_fresh <= (order_count != '0) && !order_pop;
  end

  always_ff @(posedge clock) begin
    if (!reset_n || initialize) begin
      order_head  <= '0;
      order_tail  <= '0;
      order_count <= '0;
    end else begin
      if (victim_insert)
        order_tail <= order_tail + 1'b1;
      if (order_pop)
        order_head <= order_head + 1'b1;
      order_count <= order_count + (VICTIM_BITS+1)'(victim_insert) - (VICTIM_BITS+1)'(order_pop);
    end
  end

  always_ff @(posedge clock) begin
    if (victim_insert)
      order[order_tail] <= victim_slot_q;
  end

  // ==========================================================================
  // Miss table
  // ==========================================================================

  logic [1:0]                  miss_state   [MISSES];
  logic [ENTRY_BITS-1:0]       miss_entries [MISSES];
  logic [SLICE_ADDR_BITS-1:0]  miss_lines   [MISSES];
  logic [EPOCH_BITS-1:0]       miss_epochs  [MISSES];
  logic [BUFFER_LINE_BITS-1:0] miss_buffers [MISSES];
  logic [LOCK_BITS-1:0]        miss_buckets [MISSES];
  logic [MISSES-1:0]           miss_found;
  logic [LOG_BITS-1:0]         miss_offsets [MISSES];
  logic [MISSES-1:0]           miss_used;
  logic [MISSES-1:0]           miss_resolved;
  logic [MISSES-1:0]           miss_allocate_select;
  logic [MISSES-1:0]           miss_free_vector;
  logic                        miss_free_found;
  logic [MISS_BITS-1:0]        miss_free_slot;
  logic                        resolve_found;
  logic [MISS_BITS-1:0]        resolve_slot;

  always_comb begin
    for (int miss = 0; miss < MISSES; miss++) begin
      miss_used[miss]            = (miss_state[miss] != MISS_FREE);
      miss_resolved[miss]        = (miss_state[miss] == MISS_RESOLVED);
      miss_allocate_select[miss] = miss_allocate && (miss_slot == MISS_BITS'(miss));
    end
  end

  assign miss_free_vector = ~miss_used & ~miss_allocate_select;

  sve_first_one #(
    .WIDTH      (MISSES),
    .INDEX_BITS (MISS_BITS)
  ) u_miss_free (
    .bits  (miss_free_vector),
    .found (miss_free_found),
    .index (miss_free_slot)
  );

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      miss_available <= 1'b0;
      miss_slot      <= '0;
    end else begin
      miss_available <= miss_free_found;
      miss_slot      <= miss_free_slot;
    end
  end

  // Resolution request
  sve_first_one #(
    .WIDTH      (MISSES),
    .INDEX_BITS (MISS_BITS)
  ) u_resolve (
    .bits  (miss_resolved),
    .found (resolve_found),
    .index (resolve_slot)
  );

  assign resolve_valid = resolve_found;
  assign resolve_entry = miss_entries[resolve_slot];
  assign resolve_miss  = resolve_slot;

  // Result of the resolution pass, read in cycle 6 for cycle 7. A slot does
  // not change while its resolution pass is in flight.
  always_ff @(posedge clock) begin
    result_found       <= miss_found[lookup_slot];
    result_offset      <= miss_offsets[lookup_slot];
    result_buffer_line <= miss_buffers[lookup_slot];
  end

  // ==========================================================================
  // DRAM responses: bucket search and merge
  // ==========================================================================

  logic [1:0]                  response_kind;
  logic [MISS_BITS-1:0]        response_miss;
  logic                        response_scrub;
  logic [VICTIM_BITS-1:0]      response_victim;
  logic                        search_valid;
  logic                        merge_valid;
  logic                        merge_pending;
  logic                        merge_scrub;
  logic [VICTIM_BITS-1:0]      merge_slot;
  entry_t                      merge_victim;
  logic [63:0]                 bucket_entry  [BUCKET_ENTRIES];
  logic [SLICE_ADDR_BITS-1:0]  entry_line    [BUCKET_ENTRIES];
  logic [EPOCH_BITS-1:0]       entry_epoch   [BUCKET_ENTRIES];
  logic [BUCKET_ENTRIES-1:0]   entry_valid;
  logic [63:0]                 stored_entry  [BUCKET_ENTRIES];
  logic [SLICE_ADDR_BITS-1:0]  stored_line   [BUCKET_ENTRIES];
  logic [EPOCH_BITS-1:0]       stored_epoch  [BUCKET_ENTRIES];
  logic [REGION_BITS-1:0]      stored_region [BUCKET_ENTRIES];
  logic [BUCKET_ENTRIES-1:0]   stored_valid;
  logic [BUCKET_ENTRIES-1:0]   entry_search;
  logic [BUCKET_ENTRIES-1:0]   entry_same;
  logic [BUCKET_ENTRIES-1:0]   entry_stale;
  logic [BUCKET_ENTRIES-1:0]   entry_clear;
  logic [LOG_BITS-1:0]         search_offset;
  logic                        same_found;
  logic [2:0]                  same_index;
  logic                        invalid_found;
  logic [2:0]                  invalid_index;
  logic                        stale_found;
  logic [2:0]                  stale_index;
  logic                        place_found;
  logic [2:0]                  place_index;

  assign response_kind   = response_tag[DRAM_TAG_BITS-1 -: 2];
  assign response_miss   = response_tag[MISS_BITS-1:0];
  assign response_scrub  = response_tag[11];
  assign response_victim = response_tag[10:6];
  assign search_valid    = response_valid && (response_kind == TAG_SEARCH);
  assign merge_valid     = response_valid && (response_kind == TAG_MERGE);

  // A merge response is written into the line buffer one cycle after it
  // arrives; its victim is registered now and the entries are compared then.
  always_ff @(posedge clock) begin
    if (!reset_n || initialize)
      merge_pending <= 1'b0;
    else
      merge_pending <= merge_valid;
  end

  always_ff @(posedge clock) begin
    merge_scrub  <= response_scrub;
    merge_slot   <= response_victim;
    merge_victim <= victims[response_victim];
  end

  always_comb begin
    search_offset = '0;
    for (int index = 0; index < BUCKET_ENTRIES; index++) begin
      bucket_entry[index] = response_data[64*index +: 64];
      entry_valid[index]  = bucket_entry[index][63];
      entry_line[index]   = bucket_entry[index][62:33];
      entry_epoch[index]  = bucket_entry[index][32:25];
      entry_search[index] = entry_valid[index] && (entry_line[index] == miss_lines[response_miss])
                         && (entry_epoch[index] == miss_epochs[response_miss]);
      if (entry_search[index])
        search_offset = search_offset | bucket_entry[index][24:1];
    end
  end

  always_comb begin
    for (int index = 0; index < BUCKET_ENTRIES; index++) begin
      stored_entry[index]  = stored_data[64*index +: 64];
      stored_valid[index]  = stored_entry[index][63];
      stored_line[index]   = stored_entry[index][62:33];
      stored_epoch[index]  = stored_entry[index][32:25];
      stored_region[index] = stored_line[index][SLICE_ADDR_BITS-1 -: REGION_BITS];
      entry_same[index]    = stored_valid[index] && (stored_line[index] == merge_victim.line);
      entry_stale[index]   = stored_valid[index] && (stored_epoch[index] != region_epoch[stored_region[index]]);
      entry_clear[index]   = stored_valid[index] && (stored_region[index] == scrub_region);
    end
  end

  sve_first_one #(
    .WIDTH      (BUCKET_ENTRIES),
    .INDEX_BITS (3)
  ) u_same (
    .bits  (entry_same),
    .found (same_found),
    .index (same_index)
  );

  sve_first_one #(
    .WIDTH      (BUCKET_ENTRIES),
    .INDEX_BITS (3)
  ) u_invalid (
    .bits  (~stored_valid),
    .found (invalid_found),
    .index (invalid_index)
  );

  sve_first_one #(
    .WIDTH      (BUCKET_ENTRIES),
    .INDEX_BITS (3)
  ) u_stale (
    .bits  (entry_stale),
    .found (stale_found),
    .index (stale_index)
  );

  assign place_found = same_found || invalid_found || stale_found;
  assign place_index = same_found ? same_index : (invalid_found ? invalid_index : stale_index);

  // The merge is applied to the data as it is written into the line buffer,
  // so only the choice of entry is made here.
  always_comb begin
    merge_replace = '0;
    merge_clear   = '0;
    if (merge_pending) begin
      if (merge_scrub)
        merge_clear = entry_clear;
      else if (place_found)
        for (int place = 0; place < BUCKET_ENTRIES; place++)
          merge_replace[place] = (place_index == 3'(place));
    end
  end

  assign merge_word = bucket_word(merge_victim);

  // A full bucket is not written, and its victim is dropped
  assign merged_discard = merge_pending && !merge_scrub && !place_found;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      bucket_full_valid <= 1'b0;
    end else begin
      bucket_full_valid <= merged_discard;
    end
  end

  always_ff @(posedge clock) begin
    if (merged_discard)
      bucket_full_region <= merge_victim.line[SLICE_ADDR_BITS-1 -: REGION_BITS];
  end

  // ==========================================================================
  // Bucket lock
  // ==========================================================================

  // A bucket is locked while a miss fetch of it is out, and while a victim
  // of it is the head of the write-backs or is being written back. One
  // compare port serves the pass in cycle 6, except in the second cycle of
  // each head, when it serves the head and that pass is taken as locked.
  // It compares the low 16 bucket bits only, so buckets that differ above
  // them merely wait for each other.
  logic [BUCKET_BITS-1:0] lock_bucket;
  logic [BUCKET_BITS-1:0] ahead_bucket;
  logic                   query_head;
  logic [LOCK_BITS-1:0]   query_bucket;
  logic [MISSES-1:0]      miss_fetching;
  logic [MISSES-1:0]      miss_lock;
  logic [VICTIMS-1:0]     victim_lock;
  logic                   lock_hit;

  assign lock_bucket  = bucket_hash(lock_line) & mask;
  assign ahead_bucket = bucket_hash(ahead_line) & mask;
  assign query_bucket = query_head ? head_bucket[LOCK_BITS-1:0] : lock_bucket[LOCK_BITS-1:0];

  always_comb begin
    for (int miss = 0; miss < MISSES; miss++) begin
      miss_fetching[miss] = (miss_state[miss] == MISS_FETCH);
      miss_lock[miss]     = miss_fetching[miss] && (miss_buckets[miss] == query_bucket);
    end
    for (int victim = 0; victim < VICTIMS; victim++)
      victim_lock[victim] = victim_valid[victim] && victim_claimed[victim]
                         && (victim_buckets[victim][LOCK_BITS-1:0] == query_bucket);
  end

  assign lock_hit = (|miss_lock) || (|victim_lock);

  // The pass one stage ahead may take a lock at the end of this cycle
  always_ff @(posedge clock) begin
    locked <= lock_hit || query_head || (ahead_valid && (ahead_bucket == lock_bucket));
  end

  // ==========================================================================
  // Head of the write-backs
  // ==========================================================================

  // The head claims its bucket in its first cycle, so that lookups of the
  // bucket cannot keep its write-back out. In its second cycle it reads the
  // port for the fetches and write-backs of the bucket already out, and
  // takes the fetch of a pass that committed without seeing the claim. Its
  // write-back then waits for these alone.
  logic                   head_claimed;
  logic                   head_checked;
  logic [VICTIMS-1:0]     head_select;
  logic [MISSES-1:0]      head_allocate;
  logic [MISSES-1:0]      head_miss_wait;
  logic [VICTIMS-1:0]     head_victim_wait;
  logic                   head_locked;

  // query_head selects the bucket of the compare port, so it is a register
  always_ff @(posedge clock) begin
    if (!reset_n || initialize) begin
      head_claimed <= 1'b0;
      head_checked <= 1'b0;
      query_head   <= 1'b0;
    end else begin
      head_claimed <= head_fresh && !order_pop;
      head_checked <= head_claimed && !order_pop;
      query_head   <= head_fresh && !order_pop && !head_claimed;
    end
  end

  always_comb begin
    for (int victim = 0; victim < VICTIMS; victim++)
      head_select[victim] = (head_victim == VICTIM_BITS'(victim));
    for (int miss = 0; miss < MISSES; miss++)
      head_allocate[miss] = miss_allocate_select[miss] && !miss_skip_fetch
                         && (miss_bucket == head_bucket[LOCK_BITS-1:0]);
  end

  always_ff @(posedge clock) begin
    if (query_head) begin
      head_miss_wait   <= miss_lock | head_allocate;
      head_victim_wait <= victim_lock & ~head_select;
    end else begin
      head_miss_wait   <= (head_miss_wait & miss_fetching) | head_allocate;
      head_victim_wait <= head_victim_wait & victim_valid;
    end
  end

  assign head_locked = (|head_miss_wait) || (|head_victim_wait);

  // ==========================================================================
  // Sequencer: initialization, scrub, write-back
  // ==========================================================================

  localparam logic [1:0] MODE_RUN   = 2'd0;
  localparam logic [1:0] MODE_CLEAR = 2'd1;
  localparam logic [1:0] MODE_SCRUB = 2'd2;

  logic [1:0]                 mode;
  logic [BUCKET_BITS:0]       sweep_bucket;
  logic                       sweep_last;
  logic [10:0]                clear_cycles;
  logic [6:0]                 scrub_outstanding;
  logic                       request_free;
  logic                       skid_valid;
  logic                       skid_write;
  logic [DRAM_ADDR_BITS-1:0]  skid_address;
  logic [DRAM_TAG_BITS-1:0]   skid_tag;
  logic                       new_write;
  logic [DRAM_ADDR_BITS-1:0]  new_address;
  logic [DRAM_TAG_BITS-1:0]   new_tag;
  logic                       new_valid;
  logic                       request_load;
  logic                       clear_issue;
  logic                       scrub_issue;
  logic                       writeback_issue;

  assign request_free    = !skid_valid;
  assign sweep_last      = (sweep_bucket[BUCKET_BITS-1:0] == mask) || sweep_bucket[BUCKET_BITS];
  assign clear_issue     = (mode == MODE_CLEAR) && !sweep_bucket[BUCKET_BITS] && request_free;
  assign scrub_issue     = (mode == MODE_SCRUB) && !sweep_bucket[BUCKET_BITS] && request_free && image_available;
  assign writeback_issue = (mode == MODE_RUN) && initialized && head_checked && request_free
                        && image_available && !head_locked;
  assign order_pop       = writeback_issue;

  assign initialize        = init_start;
  assign index_clear_start = init_start;
  assign index_scrub_start = scrub_start;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      mode              <= MODE_RUN;
      initialized       <= 1'b0;
      busy              <= 1'b0;
      sweep_bucket      <= '0;
      clear_cycles      <= '0;
      scrub_outstanding <= '0;
    end else begin
      if (init_start) begin
        mode         <= MODE_CLEAR;
        initialized  <= 1'b0;
        busy         <= 1'b1;
        sweep_bucket <= '0;
        clear_cycles <= '0;
      end else if (scrub_start) begin
        mode         <= MODE_SCRUB;
        busy         <= 1'b1;
        sweep_bucket <= '0;
      end else begin
        if (test_active)
          initialized <= 1'b0;
        if ((clear_issue || scrub_issue) && sweep_last)
          sweep_bucket <= {1'b1, BUCKET_BITS'(0)};
        else if (clear_issue || scrub_issue)
          sweep_bucket <= sweep_bucket + 1'b1;
        if (clear_cycles != 11'(CLEAR_CYCLES))
          clear_cycles <= clear_cycles + 1'b1;
        scrub_outstanding <= scrub_outstanding + 7'(scrub_issue) - 7'(bucket_written && bucket_written_scrub);
        if ((mode == MODE_CLEAR) && sweep_bucket[BUCKET_BITS] && (clear_cycles == 11'(CLEAR_CYCLES))
         && !index_sweep_busy && !request_valid && !skid_valid) begin
          mode        <= MODE_RUN;
          initialized <= 1'b1;
          busy        <= 1'b0;
        end
        if ((mode == MODE_SCRUB) && sweep_bucket[BUCKET_BITS] && (scrub_outstanding == '0)
         && !index_sweep_busy && !request_valid && !skid_valid) begin
          mode <= MODE_RUN;
          busy <= 1'b0;
        end
      end
    end
  end

  // Request register toward the arbiter, with a skid register so that a new
  // request is decided from registered state alone
  assign new_valid = clear_issue || scrub_issue || writeback_issue;

  always_comb begin
    new_write   = 1'b0;
    new_address = bucket_address(head_bucket);
    new_tag     = merge_tag(1'b0, head_victim, image_line);
    if (clear_issue) begin
      new_write   = 1'b1;
      new_address = bucket_address(sweep_bucket[BUCKET_BITS-1:0]);
      new_tag     = '0;
    end else if (scrub_issue) begin
      new_address = bucket_address(sweep_bucket[BUCKET_BITS-1:0]);
      new_tag     = merge_tag(1'b1, '0, image_line);
    end
  end

  assign request_load = !request_valid || request_take;

  always_ff @(posedge clock) begin
    if (!reset_n || init_start) begin
      request_valid <= 1'b0;
      skid_valid    <= 1'b0;
    end else if (request_load) begin
      request_valid <= skid_valid || new_valid;
      skid_valid    <= 1'b0;
    end else if (new_valid) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clock) begin
    if (request_load) begin
      request_write   <= skid_valid ? skid_write : new_write;
      request_address <= skid_valid ? skid_address : new_address;
      request_tag     <= skid_valid ? skid_tag : new_tag;
    end else if (new_valid) begin
      skid_write   <= new_write;
      skid_address <= new_address;
      skid_tag     <= new_tag;
    end
  end

  assign image_reserve = scrub_issue || writeback_issue;
  assign image_bucket  = scrub_issue ? sweep_bucket[BUCKET_BITS-1:0] : head_bucket;
  assign image_victim  = head_victim;
  assign image_scrub   = scrub_issue;

  // ==========================================================================
  // Victim state
  // ==========================================================================

  // A victim dropped from a full bucket and another whose bucket write
  // issues may leave in the same cycle
  assign victim_written = bucket_written && !bucket_written_scrub;

  always_ff @(posedge clock) begin
    if (!reset_n || initialize) begin
      victim_valid   <= '0;
      victim_claimed <= '0;
    end else begin
      for (int victim = 0; victim < VICTIMS; victim++) begin
        if (victim_insert_select[victim]) begin
          victim_valid[victim]   <= 1'b1;
          victim_claimed[victim] <= 1'b0;
        end else begin
          if (head_fresh && head_select[victim])
            victim_claimed[victim] <= 1'b1;
          if ((victim_written && (bucket_written_victim == VICTIM_BITS'(victim)))
           || (merged_discard && (merge_slot == VICTIM_BITS'(victim))))
            victim_valid[victim] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clock) begin
    for (int victim = 0; victim < VICTIMS; victim++) begin
      if (victim_insert_select[victim]) begin
        victims[victim]        <= victim_entry;
        victim_buckets[victim] <= bucket_hash(victim_entry.line) & mask;
      end
    end
  end

  // ==========================================================================
  // Miss state
  // ==========================================================================

  always_ff @(posedge clock) begin
    if (!reset_n || initialize) begin
      for (int miss = 0; miss < MISSES; miss++)
        miss_state[miss] <= MISS_FREE;
    end else begin
      for (int miss = 0; miss < MISSES; miss++) begin
        if (miss_allocate_select[miss])
          miss_state[miss] <= miss_skip_fetch ? MISS_RESOLVED : MISS_FETCH;
        else if (search_valid && (response_miss == MISS_BITS'(miss)))
          miss_state[miss] <= MISS_RESOLVED;
        else if (resolve_accept && (resolve_slot == MISS_BITS'(miss)))
          miss_state[miss] <= MISS_INFLIGHT;
        else if (resolution_done && (result_slot == MISS_BITS'(miss)))
          miss_state[miss] <= MISS_FREE;
        else if (resolution_retry && (result_slot == MISS_BITS'(miss)))
          miss_state[miss] <= MISS_RESOLVED;
      end
    end
  end

  always_ff @(posedge clock) begin
    for (int miss = 0; miss < MISSES; miss++) begin
      if (miss_allocate_select[miss]) begin
        miss_entries[miss] <= miss_entry;
        miss_lines[miss]   <= miss_line;
        miss_epochs[miss]  <= miss_epoch;
        miss_buffers[miss] <= miss_buffer_line;
        miss_buckets[miss] <= miss_bucket;
        miss_found[miss]   <= 1'b0;
      end
      if (search_valid && (response_miss == MISS_BITS'(miss))) begin
        miss_found[miss]   <= |entry_search;
        miss_offsets[miss] <= search_offset;
      end
    end
  end

  // ==========================================================================
  // Status
  // ==========================================================================

  assign idle = (victim_valid == '0) && (miss_used == '0) && !request_valid && !skid_valid && !busy;

endmodule
