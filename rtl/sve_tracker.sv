// ============================================================================
// sve_tracker.sv : in-flight line tracker, orders requests to one line
// ============================================================================

module sve_tracker
  import sve_pkg::*;
  import sve_slice_pkg::*;
#(
  parameter int ENTRIES = 112
) (
  input  logic                       clock,
  input  logic                       reset_n,

  // ---- Cycle 5: match of the arriving request -----------------------------
  input  logic                       arrival_valid,
  input  logic [SLICE_ADDR_BITS-1:0] arrival_line,

  // ---- Cycle 6: allocation ------------------------------------------------
  input  logic                       allocate_valid,
  input  request_t                   allocate_request,
  output logic [ENTRY_BITS-1:0]      allocate_entry,
  output logic                       linked,

  // ---- Entry done, and pass abandoned -------------------------------------
  input  logic                       release_valid,
  input  logic [ENTRY_BITS-1:0]      release_entry,
  input  logic                       retry_valid,
  input  logic [ENTRY_BITS-1:0]      retry_entry,

  // ---- Miss resolution requests -------------------------------------------
  input  logic                       resolve_valid,
  input  logic [ENTRY_BITS-1:0]      resolve_entry,
  input  logic [MISS_BITS-1:0]       resolve_miss,
  output logic                       resolve_accept,

  // ---- Replayed pass ------------------------------------------------------
  output pass_t                      replay,
  input  logic                       replay_take,

  output logic                       empty,

  // ---- Memory test --------------------------------------------------------
  input  logic                       mbist_en,
  input  logic                       mbist_ce,
  input  logic                       mbist_we,
  input  logic [7:0]                 mbist_addr,
  input  logic                       mbist_data,
  input  logic                       mbist_compare,
  output logic                       mbist_fail
);

  // ==========================================================================
  // Match fields
  // ==========================================================================

  logic [ENTRIES-1:0]         entry_valid;
  logic [ENTRIES-1:0]         entry_tail;
  logic [ENTRIES-1:0]         entry_next_valid;
  logic [ENTRIES-1:0]         entry_ready;
  logic [SLICE_ADDR_BITS-1:0] entry_line [ENTRIES];
  logic [ENTRY_BITS-1:0]      entry_next [ENTRIES];

  // ==========================================================================
  // Cycle 5: compare against every entry
  // ==========================================================================

  logic [ENTRIES-1:0]    match;
  logic [ENTRY_BITS-1:0] match_entry;
  logic                  match_valid_q;
  logic [ENTRY_BITS-1:0] match_entry_q;
  logic                  bypass_q;

  // At most one valid tail holds a line, so the index is an OR of the hits
  always_comb begin
    match_entry = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      match[entry] = entry_valid[entry] && entry_tail[entry] && (entry_line[entry] == arrival_line);
      if (match[entry])
        match_entry = match_entry | ENTRY_BITS'(entry);
    end
  end

  // The request allocated in this cycle is not yet in the entry fields, so
  // one comparator against it stands in for its entry.
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      match_valid_q <= 1'b0;
      bypass_q      <= 1'b0;
    end else begin
      match_valid_q <= arrival_valid && (|match);
      bypass_q      <= arrival_valid && allocate_valid && (arrival_line == allocate_request.line);
    end
  end

  always_ff @(posedge clock) begin
    match_entry_q <= match_entry;
  end

  // ==========================================================================
  // Free pointer, computed one cycle ahead
  // ==========================================================================

  logic [ENTRY_BITS-1:0] free_entry_q;
  logic                  free_found_q;
  logic [ENTRIES-1:0]    allocate_select;
  logic [ENTRIES-1:0]    free_vector;
  logic                  free_found;
  logic [ENTRY_BITS-1:0] free_entry;

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++)
      allocate_select[entry] = allocate_valid && (free_entry_q == ENTRY_BITS'(entry));
  end

  assign free_vector = ~entry_valid & ~allocate_select;

  sve_first_one #(
    .WIDTH      (ENTRIES),
    .INDEX_BITS (ENTRY_BITS)
  ) u_free (
    .bits  (free_vector),
    .found (free_found),
    .index (free_entry)
  );

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      free_found_q <= 1'b0;
      free_entry_q <= '0;
    end else begin
      free_found_q <= free_found;
      free_entry_q <= free_entry;
    end
  end

  assign allocate_entry = free_entry_q;

  // ==========================================================================
  // Cycle 6: allocate and link
  // ==========================================================================

  logic [ENTRY_BITS-1:0] previous_entry_q;
  logic                  release_previous_valid_q;
  logic [ENTRY_BITS-1:0] release_previous_entry_q;
  logic [ENTRY_BITS-1:0] link_target;
  logic                  link_released;
  logic                  link;
  logic [ENTRIES-1:0]    link_select;
  logic [ENTRIES-1:0]    release_select;

  // Release bypass: an entry released in cycle 5 or 6 takes no successor
  assign link_target   = bypass_q ? previous_entry_q : match_entry_q;
  assign link_released = (release_valid && (release_entry == link_target))
                      || (release_previous_valid_q && (release_previous_entry_q == link_target));
  assign link          = allocate_valid && (bypass_q || match_valid_q) && !link_released;

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      link_select[entry]    = link && (link_target == ENTRY_BITS'(entry));
      release_select[entry] = release_valid && (release_entry == ENTRY_BITS'(entry));
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      linked                   <= 1'b0;
      release_previous_valid_q <= 1'b0;
    end else begin
      linked                   <= link;
      release_previous_valid_q <= release_valid;
    end
  end

  always_ff @(posedge clock) begin
    release_previous_entry_q <= release_entry;
    if (allocate_valid)
      previous_entry_q <= free_entry_q;
  end

  // ==========================================================================
  // Release and wake of the successor
  // ==========================================================================

  logic                  wake_valid;
  logic [ENTRY_BITS-1:0] wake_entry;

  // Selected by comparison, so that entry numbers past the last entry read
  // nothing
  always_comb begin
    wake_valid = 1'b0;
    wake_entry = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (release_entry == ENTRY_BITS'(entry)) begin
        wake_valid = release_valid && entry_next_valid[entry];
        wake_entry = entry_next[entry];
      end
    end
  end

  // ==========================================================================
  // Replay pick, payload read, replay register
  // ==========================================================================

  logic                  pick_valid_q;
  logic [ENTRY_BITS-1:0] pick_entry_q;
  logic                  pick_resolution_q;
  logic [MISS_BITS-1:0]  pick_miss_q;
  logic                  read_pending_q;
  logic [ENTRY_BITS-1:0] read_entry_q;
  logic                  read_resolution_q;
  logic [MISS_BITS-1:0]  read_miss_q;
  logic [ENTRIES-1:0]    batch;
  logic                  read_enable;
  logic                  pick_load;
  logic [ENTRIES-1:0]    ready_batch;
  logic                  batch_found;
  logic [ENTRY_BITS-1:0] batch_entry;
  logic                  ready_pick;
  logic [ENTRY_BITS-1:0] ready_entry;
  logic [ENTRIES-1:0]    pick_select;
  // The two spare payload bits are written as zero and never read
  /* verilator lint_off UNUSEDSIGNAL */
  logic [PAYLOAD_BITS-1:0] payload_read;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                  replay_valid_q;
  logic                  replay_resolution_q;
  logic [MISS_BITS-1:0]  replay_miss_q;
  logic [ENTRY_BITS-1:0] replay_entry_q;
  request_t              replay_request_q;

  // Ready entries are served in batches, lowest first within a batch, so an
  // entry that keeps failing cannot hold back a higher one.
  assign ready_batch = entry_ready & batch;

  sve_first_one #(
    .WIDTH      (ENTRIES),
    .INDEX_BITS (ENTRY_BITS)
  ) u_ready (
    .bits  (ready_batch),
    .found (batch_found),
    .index (batch_entry)
  );

  assign ready_entry = batch_entry;

  // The payload port is free when no allocation writes it; the read lands
  // in the replay register one cycle later, so that register must be free.
  assign read_enable    = pick_valid_q && !allocate_valid && !read_pending_q
                       && (!replay_valid_q || replay_take);
  assign pick_load      = !pick_valid_q || read_enable;
  assign resolve_accept = pick_load && resolve_valid;
  assign ready_pick     = pick_load && !resolve_valid && batch_found;

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++)
      pick_select[entry] = ready_pick && (ready_entry == ENTRY_BITS'(entry));
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      pick_valid_q   <= 1'b0;
      read_pending_q <= 1'b0;
      batch          <= '0;
      replay_valid_q <= 1'b0;
    end else begin
      if (pick_load)
        pick_valid_q <= resolve_valid || batch_found;
      if (!batch_found)
        batch <= entry_ready;
      else if (ready_pick)
        batch <= batch & ~pick_select;
      read_pending_q <= read_enable;
      if (read_pending_q)
        replay_valid_q <= 1'b1;
      else if (replay_take)
        replay_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clock) begin
    if (pick_load) begin
      pick_entry_q      <= resolve_valid ? resolve_entry : ready_entry;
      pick_resolution_q <= resolve_valid;
      pick_miss_q       <= resolve_miss;
    end
    if (read_enable) begin
      read_entry_q      <= pick_entry_q;
      read_resolution_q <= pick_resolution_q;
      read_miss_q       <= pick_miss_q;
    end
    if (read_pending_q) begin
      replay_resolution_q <= read_resolution_q;
      replay_miss_q       <= read_miss_q;
      replay_entry_q      <= read_entry_q;
      replay_request_q    <= request_t'(payload_read[REQUEST_BITS-1:0]);
    end
  end

  assign replay.valid      = replay_valid_q;
  assign replay.arrival    = 1'b0;
  assign replay.resolution = replay_resolution_q;
  assign replay.miss       = replay_miss_q;
  assign replay.entry      = replay_entry_q;
  assign replay.request    = replay_request_q;

  // ==========================================================================
  // Entry update
  // ==========================================================================

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      entry_valid      <= '0;
      entry_ready      <= '0;
      entry_tail       <= '0;
      entry_next_valid <= '0;
    end else begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (allocate_select[entry]) begin
          entry_valid[entry]      <= 1'b1;
          entry_tail[entry]       <= 1'b1;
          entry_next_valid[entry] <= 1'b0;
        end else begin
          if (release_select[entry])
            entry_valid[entry] <= 1'b0;
          if (link_select[entry]) begin
            entry_tail[entry]       <= 1'b0;
            entry_next_valid[entry] <= 1'b1;
          end
        end

        if (pick_select[entry])
          entry_ready[entry] <= 1'b0;
        else if ((wake_valid && (wake_entry == ENTRY_BITS'(entry)))
              || (retry_valid && (retry_entry == ENTRY_BITS'(entry))))
          entry_ready[entry] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clock) begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (allocate_select[entry])
        entry_line[entry] <= allocate_request.line;
      if (link_select[entry])
        entry_next[entry] <= free_entry_q;
    end
  end

  assign empty = ~|entry_valid;

  // ==========================================================================
  // Payload macro
  // ==========================================================================

  sve_sram_128x64 u_payload (
    .clk          (clock),
    .ce           (allocate_valid || read_enable),
    .we           (allocate_valid),
    .addr         (allocate_valid ? free_entry_q : pick_entry_q),
    .wdata        (PAYLOAD_BITS'(allocate_request)),
    .rdata        (payload_read),
    .bist_en      (mbist_en),
    .bist_ce      (mbist_ce),
    .bist_we      (mbist_we),
    .bist_addr    (mbist_addr),
    .bist_data    (mbist_data),
    .bist_compare (mbist_compare),
    .bist_fail    (mbist_fail)
  );

  // ==========================================================================
  // Checks
  // ==========================================================================

  // Not judged at time zero, where a random start state can read as out of
  // reset before the reset edge arrives
  always_ff @(posedge clock) begin
    if (reset_n && allocate_valid)
      assert (free_found_q || $time == 0);
  end

endmodule
