// ============================================================================
// sve_line_buffer.sv : write-data lines and the 64-line read buffer
// ============================================================================

module sve_line_buffer
  import sve_pkg::*;
  import sve_slice_pkg::*;
(
  input  logic                        clock,
  input  logic                        reset_n,
  input  logic                        scan_en,
  input  logic                        initialize,

  // ---- Write data of arriving writes (cycle 5) ----------------------------
  input  logic                        arrival_store,
  input  logic                        arrival_refused,
  input  logic [LINE_BITS-1:0]        arrival_data,
  output logic [WRITE_LINE_BITS-1:0]  arrival_write_line,

  // ---- Write data toward the DRAM port ------------------------------------
  input  logic [WRITE_LINE_BITS-1:0]  write_read_line,
  output logic [LINE_BITS-1:0]        write_read_data,
  input  logic                        write_free,
  input  logic [WRITE_LINE_BITS-1:0]  write_free_line,
  output logic [1:0]                  write_lines_freed,

  // ---- Reservation by the request pipeline (cycle 7) ----------------------
  output logic                        reserve_available,
  output logic [BUFFER_LINE_BITS-1:0] reserve_line,
  input  logic                        reserve_valid,
  input  logic [2:0]                  reserve_action,
  input  logic [BUCKET_BITS-1:0]      reserve_address,
  input  logic [ENTRY_BITS-1:0]       reserve_owner,

  // ---- Action chosen by a miss resolution (cycle 7) -----------------------
  input  logic                        action_valid,
  input  logic [BUFFER_LINE_BITS-1:0] action_line,
  input  logic [2:0]                  action_kind,
  input  logic [BUCKET_BITS-1:0]      action_address,
  input  logic [ENTRY_BITS-1:0]       action_owner,

  // ---- Reservation of a bucket image --------------------------------------
  output logic                        image_available,
  output logic [BUFFER_LINE_BITS-1:0] image_line,
  input  logic                        image_reserve,
  input  logic [BUCKET_BITS-1:0]      image_bucket,
  input  logic [VICTIM_BITS-1:0]      image_victim,
  input  logic                        image_scrub,

  // ---- Store of a DRAM response -------------------------------------------
  input  logic                        store_valid,
  input  logic [BUFFER_LINE_BITS-1:0] store_line,
  input  logic [LINE_BITS-1:0]        store_data,
  input  logic [BUCKET_ENTRIES-1:0]   store_replace,
  input  logic [BUCKET_ENTRIES-1:0]   store_clear,
  input  logic [63:0]                 store_word,
  input  logic                        store_discard,

  // ---- Lines read out -----------------------------------------------------
  output logic [LINE_BITS-1:0]        stored_data,
  output logic                        out_valid,
  output logic [2:0]                  out_action,
  output logic [BUCKET_BITS-1:0]      out_address,
  output logic [ENTRY_BITS-1:0]       out_owner,
  output logic [LINE_BITS-1:0]        out_data,
  input  logic                        out_take,

  output logic                        idle,

  // ---- Memory test --------------------------------------------------------
  input  logic                        mbist_en,
  input  logic                        mbist_ce,
  input  logic                        mbist_we,
  input  logic [7:0]                  mbist_addr,
  input  logic                        mbist_data,
  input  logic                        mbist_compare,
  output logic [1:0]                  mbist_fail
);

  localparam int WRITE_LINES = WRITE_DATA_LINES;
  localparam int COUNT_BITS  = BUFFER_LINE_BITS + 1;

  // ==========================================================================
  // Write-data lines
  // ==========================================================================

  // Host write data waits in registers, because the single-port buffer
  // cannot also take the stores of DRAM responses at full rate.
  logic [WRITE_LINES-1:0]     write_used;
  logic [WRITE_LINES-1:0]     write_load;
  logic [WRITE_LINES-1:0]     write_free_vector;
  logic                       write_free_found;
  logic [WRITE_LINE_BITS-1:0] write_free_index;
  logic [LINE_BITS-1:0]       write_selected [WRITE_LINES];
  logic [WRITE_LINES-1:0]     write_clock;

  always_comb begin
    for (int line = 0; line < WRITE_LINES; line++)
      write_load[line] = arrival_store && (arrival_write_line == WRITE_LINE_BITS'(line));
  end

  assign write_free_vector = ~write_used & ~write_load;

  sve_first_one #(
    .WIDTH      (WRITE_LINES),
    .INDEX_BITS (WRITE_LINE_BITS)
  ) u_write_free (
    .bits  (write_free_vector),
    .found (write_free_found),
    .index (write_free_index)
  );

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      write_used         <= '0;
      arrival_write_line <= '0;
      write_lines_freed  <= '0;
    end else begin
      for (int line = 0; line < WRITE_LINES; line++) begin
        if (write_load[line])
          write_used[line] <= 1'b1;
        else if (write_free && (write_free_line == WRITE_LINE_BITS'(line)))
          write_used[line] <= 1'b0;
      end
      if (write_free_found)
        arrival_write_line <= write_free_index;
      write_lines_freed <= 2'(write_free) + 2'(arrival_refused);
    end
  end

  for (genvar line = 0; line < WRITE_LINES; line++) begin : g_write_line
    sve_clock_gate u_gate (
      .clock       (clock),
      .enable      (write_load[line]),
      .test_enable (scan_en),
      .gated_clock (write_clock[line])
    );

    logic [LINE_BITS-1:0] data;

    always_ff @(posedge write_clock[line]) begin
      data <= arrival_data;
    end

    assign write_selected[line] = (write_read_line == WRITE_LINE_BITS'(line)) ? data : '0;
  end

  always_comb begin
    write_read_data = '0;
    for (int line = 0; line < WRITE_LINES; line++)
      write_read_data = write_read_data | write_selected[line];
  end

  // ==========================================================================
  // Line state
  // ==========================================================================

  logic [1:0]                  line_state   [BUFFER_LINES];
  logic [2:0]                  line_action  [BUFFER_LINES];
  logic [BUCKET_BITS-1:0]      line_address [BUFFER_LINES];
  logic [ENTRY_BITS-1:0]       line_owner   [BUFFER_LINES];
  logic [BUFFER_LINES-1:0]     line_request;
  logic [BUFFER_LINES-1:0]     line_used;
  logic [BUFFER_LINES-1:0]     line_ready;
  logic [BUFFER_LINES-1:0]     reserve_select;
  logic [BUFFER_LINES-1:0]     image_select;
  logic [BUFFER_LINES-1:0]     free_vector;
  logic [BUFFER_LINES-1:0]     free_reversed;
  logic                        first_found;
  logic [BUFFER_LINE_BITS-1:0] first_free;
  logic                        last_found;
  logic [BUFFER_LINE_BITS-1:0] last_free_reversed;
  logic [COUNT_BITS-1:0]       request_count;

  always_comb begin
    request_count = '0;
    for (int line = 0; line < BUFFER_LINES; line++) begin
      line_used[line]      = (line_state[line] != LINE_FREE);
      line_ready[line]     = (line_state[line] == LINE_PRESENT)
                          && ((line_action[line] == ACTION_APPEND) || (line_action[line] == ACTION_FORWARD)
                           || (line_action[line] == ACTION_BUCKET));
      reserve_select[line] = reserve_valid && (reserve_line == BUFFER_LINE_BITS'(line));
      image_select[line]   = image_reserve && (image_line == BUFFER_LINE_BITS'(line));
      free_reversed[BUFFER_LINES-1-line] = free_vector[line];
      request_count        = request_count + COUNT_BITS'(line_used[line] && line_request[line]);
    end
  end

  assign free_vector = ~line_used & ~reserve_select & ~image_select;

  // The pipeline takes the lowest free line and the miss handler the
  // highest, so both may reserve in one cycle.
  sve_first_one #(
    .WIDTH      (BUFFER_LINES),
    .INDEX_BITS (BUFFER_LINE_BITS)
  ) u_first_free (
    .bits  (free_vector),
    .found (first_found),
    .index (first_free)
  );

  sve_first_one #(
    .WIDTH      (BUFFER_LINES),
    .INDEX_BITS (BUFFER_LINE_BITS)
  ) u_last_free (
    .bits  (free_reversed),
    .found (last_found),
    .index (last_free_reversed)
  );

  // Reads that must not be refused hold at most OLD_LINE_LINES lines, so
  // write-backs always find one.
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      reserve_available <= 1'b0;
      image_available   <= 1'b0;
      reserve_line      <= '0;
      image_line        <= '0;
    end else begin
      reserve_available <= first_found && (request_count < COUNT_BITS'(OLD_LINE_LINES - 1));
      image_available   <= last_found && (first_free != ~last_free_reversed);
      reserve_line      <= first_free;
      image_line        <= ~last_free_reversed;
    end
  end

  // ==========================================================================
  // Store register
  // ==========================================================================

  logic                        store_keep;
  logic                        store_pending;
  logic [BUFFER_LINE_BITS-1:0] store_pending_line;
  logic [LINE_BITS-1:0]        store_register;
  logic [LINE_BITS-1:0]        store_write;
  logic                        store_clock;

  assign store_keep = store_valid && (line_action[store_line] != ACTION_DROP);

  sve_clock_gate u_store_gate (
    .clock       (clock),
    .enable      (store_keep),
    .test_enable (scan_en),
    .gated_clock (store_clock)
  );

  always_ff @(posedge store_clock) begin
    store_register <= store_data;
  end

  // Bucket merge or scrub, one 64-bit entry at a time, chosen by the miss
  // handler from the registered line
  assign stored_data = store_register;

  always_comb begin
    for (int index = 0; index < BUCKET_ENTRIES; index++) begin
      if (store_replace[index])
        store_write[64*index +: 64] = store_word;
      else if (store_clear[index])
        store_write[64*index +: 64] = '0;
      else
        store_write[64*index +: 64] = store_register[64*index +: 64];
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n || initialize)
      store_pending <= 1'b0;
    else
      store_pending <= store_keep;
  end

  always_ff @(posedge clock) begin
    if (store_keep)
      store_pending_line <= store_line;
  end

  // ==========================================================================
  // Read out
  // ==========================================================================

  logic                        read_found;
  logic [BUFFER_LINE_BITS-1:0] read_line;
  logic                        read_enable;
  logic                        read_pending;
  logic [2:0]                  read_action;
  logic [BUCKET_BITS-1:0]      read_address;
  logic [ENTRY_BITS-1:0]       read_owner;
  logic [1:0]                  queue_count;
  logic                        queue_head;
  logic                        queue_tail;
  logic [1:0]                  queue_clock;
  logic [LINE_BITS-1:0]        buffer_read;

  sve_first_one #(
    .WIDTH      (BUFFER_LINES),
    .INDEX_BITS (BUFFER_LINE_BITS)
  ) u_read (
    .bits  (line_ready),
    .found (read_found),
    .index (read_line)
  );

  // The store of a response has the port; a read is made only when the
  // queue has room for its data whatever is taken meanwhile.
  assign read_enable = read_found && !store_pending && ((2'(read_pending) + queue_count) < 2'd2);

  always_ff @(posedge clock) begin
    if (!reset_n || initialize)
      read_pending <= 1'b0;
    else
      read_pending <= read_enable;
  end

  always_ff @(posedge clock) begin
    if (read_enable) begin
      read_action  <= line_action[read_line];
      read_address <= line_address[read_line];
      read_owner   <= line_owner[read_line];
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n || initialize) begin
      queue_count <= '0;
      queue_head  <= 1'b0;
      queue_tail  <= 1'b0;
    end else begin
      if (read_pending)
        queue_tail <= !queue_tail;
      if (out_take)
        queue_head <= !queue_head;
      queue_count <= queue_count + 2'(read_pending) - 2'(out_take);
    end
  end

  for (genvar entry = 0; entry < 2; entry++) begin : g_queue
    sve_clock_gate u_gate (
      .clock       (clock),
      .enable      (read_pending && (queue_tail == 1'(entry))),
      .test_enable (scan_en),
      .gated_clock (queue_clock[entry])
    );

    logic [LINE_BITS-1:0]   data;
    logic [2:0]             action;
    logic [BUCKET_BITS-1:0] address;
    logic [ENTRY_BITS-1:0]  owner;

    always_ff @(posedge queue_clock[entry]) begin
      data    <= buffer_read;
      action  <= read_action;
      address <= read_address;
      owner   <= read_owner;
    end
  end

  assign out_valid   = (queue_count != '0);
  assign out_action  = queue_head ? g_queue[1].action  : g_queue[0].action;
  assign out_address = queue_head ? g_queue[1].address : g_queue[0].address;
  assign out_owner   = queue_head ? g_queue[1].owner   : g_queue[0].owner;
  assign out_data    = queue_head ? g_queue[1].data    : g_queue[0].data;

  // ==========================================================================
  // Line state update
  // ==========================================================================

  always_ff @(posedge clock) begin
    if (!reset_n || initialize) begin
      for (int line = 0; line < BUFFER_LINES; line++) begin
        line_state[line]   <= LINE_FREE;
        line_action[line]  <= ACTION_NONE;
        line_request[line] <= 1'b0;
      end
    end else begin
      for (int line = 0; line < BUFFER_LINES; line++) begin
        if (reserve_select[line]) begin
          line_state[line]   <= LINE_RESERVED;
          line_action[line]  <= reserve_action;
          line_request[line] <= 1'b1;
        end else if (image_select[line]) begin
          line_state[line]   <= LINE_RESERVED;
          line_action[line]  <= ACTION_BUCKET;
          line_request[line] <= 1'b0;
        end else begin
          if (action_valid && (action_line == BUFFER_LINE_BITS'(line)))
            line_action[line] <= action_kind;
          if (store_valid && (store_line == BUFFER_LINE_BITS'(line)) && !store_keep)
            line_state[line] <= LINE_FREE;
          else if (store_pending && (store_pending_line == BUFFER_LINE_BITS'(line)))
            line_state[line] <= store_discard ? LINE_FREE : LINE_PRESENT;
          else if (read_enable && (read_line == BUFFER_LINE_BITS'(line)))
            line_state[line] <= LINE_FREE;
          else if ((line_state[line] == LINE_PRESENT) && (line_action[line] == ACTION_DROP))
            line_state[line] <= LINE_FREE;
        end
      end
    end
  end

  always_ff @(posedge clock) begin
    for (int line = 0; line < BUFFER_LINES; line++) begin
      if (reserve_select[line]) begin
        line_address[line] <= reserve_address;
        line_owner[line]   <= reserve_owner;
      end else if (image_select[line]) begin
        line_address[line] <= image_bucket;
        line_owner[line]   <= {image_scrub, 1'b0, image_victim};
      end else if (action_valid && (action_line == BUFFER_LINE_BITS'(line))) begin
        line_address[line] <= action_address;
        line_owner[line]   <= action_owner;
      end
    end
  end

  // ==========================================================================
  // Macros
  // ==========================================================================

  logic                        macro_ce;
  logic                        macro_we;
  logic [BUFFER_LINE_BITS-1:0] macro_line;

  // A full bucket is not written back, so its image line is freed unwritten
  assign macro_ce   = (store_pending && !store_discard) || read_enable;
  assign macro_we   = store_pending;
  assign macro_line = store_pending ? store_pending_line : read_line;

  sve_sram_64x256 u_low (
    .clk          (clock),
    .ce           (macro_ce),
    .we           (macro_we),
    .addr         (macro_line),
    .wdata        (store_write[255:0]),
    .rdata        (buffer_read[255:0]),
    .bist_en      (mbist_en),
    .bist_ce      (mbist_ce),
    .bist_we      (mbist_we),
    .bist_addr    (mbist_addr),
    .bist_data    (mbist_data),
    .bist_compare (mbist_compare),
    .bist_fail    (mbist_fail[0])
  );

  sve_sram_64x256 u_high (
    .clk          (clock),
    .ce           (macro_ce),
    .we           (macro_we),
    .addr         (macro_line),
    .wdata        (store_write[511:256]),
    .rdata        (buffer_read[511:256]),
    .bist_en      (mbist_en),
    .bist_ce      (mbist_ce),
    .bist_we      (mbist_we),
    .bist_addr    (mbist_addr),
    .bist_data    (mbist_data),
    .bist_compare (mbist_compare),
    .bist_fail    (mbist_fail[1])
  );

  // ==========================================================================
  // Status and checks
  // ==========================================================================

  assign idle = (write_used == '0) && (line_used == '0) && !store_pending && !read_pending && !out_valid;

  // Not judged at time zero, where a random start state can read as out of
  // reset before the reset edge arrives
  always_ff @(posedge clock) begin
    if (reset_n && arrival_store)
      assert (write_used[arrival_write_line] == 1'b0 || $time == 0);
    if (reset_n && store_valid)
      assert (line_state[store_line] == LINE_RESERVED || $time == 0);
  end

endmodule
