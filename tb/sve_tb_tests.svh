// ============================================================================
// sve_tb_tests.svh : test sequences of the top-level testbench
// ============================================================================

  // ==========================================================================
  // Shared pieces
  // ==========================================================================

  task automatic open_regions(input int low, input int high);
    for (int region = low; region <= high; region++)
      open_region(region);
  endtask

  // Snapshot read and live read of every line, and optionally a write and a
  // second snapshot read; the reference model decides what each returns
  task automatic read_back(input logic [31:0] lines[$], input bit rewrite);
    foreach (lines[index]) begin
      push(1'b0, 1'b1, lines[index], 0);
      push(1'b0, 1'b0, lines[index], 0);
      if (rewrite) begin
        push(1'b1, 1'b0, lines[index], 0);
        push(1'b0, 1'b1, lines[index], 0);
      end
    end
    wait_drained(60000);
  endtask

  // Fresh lines of one region, slice and index set. With 'same_bucket' they
  // also share one bucket of the table.
  function automatic void lines_in_set(input int region, input int slice, input int set, input int count,
                                       input bit same_bucket, output logic [31:0] lines[$]);
    logic [31:0] line;
    int          high;
    int          bucket;
    lines.delete();
    bucket = -1;
    high   = 256 * (1 + random.below(1000));
    for (int attempt = 0; lines.size() < count; attempt++) begin
      if (attempt > 20000)
        fail("no lines left in the set");
      line = make_line(region, slice, set, high + random.below(256));
      if (touched.exists(line))
        continue;
      if (same_bucket && bucket >= 0 && line_bucket(line, table_size) != bucket)
        continue;
      bucket = line_bucket(line, table_size);
      touched[line] = 1'b1;
      lines.push_back(line);
    end
  endfunction

  // Fresh line of a set whose bucket is, or with 'same' low is not, 'bucket'
  function automatic logic [31:0] line_by_bucket(input int region, input int slice, input int set,
                                                 input int bucket, input bit same);
    logic [31:0] line;
    for (int attempt = 0; attempt < 100000; attempt++) begin
      line = make_line(region, slice, set, random.below(1 << 18));
      if (!touched.exists(line) && ((line_bucket(line, table_size) == bucket) == same)) begin
        touched[line] = 1'b1;
        return line;
      end
    end
    fail("no line found for the set and bucket");
    return '0;
  endfunction

  // The line with slice address bits [15:0] inverted, which keeps its index
  // set, and bit 16 inverted as well, so that it is a fresh line
  function automatic logic [31:0] inverted_line(input logic [31:0] line);
    logic [31:0] inverted;
    inverted = line ^ 32'h0007_FFFC;
    if (touched.exists(inverted))
      fail($sformatf("inverted line %0h already used", inverted));
    touched[inverted] = 1'b1;
    return inverted;
  endfunction

  // Fresh line of a set whose bucket holds no other line that the bench has
  // used in the slice, so that only this line's write-back fetches it
  function automatic logic [31:0] lone_line(input int region, input int slice, input int set);
    bit          used[int];
    logic [31:0] line;
    foreach (touched[other])
      if (line_slice(other) == slice)
        used[line_bucket(other, table_size)] = 1'b1;
    for (int attempt = 0; attempt < 1000; attempt++) begin
      line = make_line(region, slice, set, random.below(1 << 18));
      if (!touched.exists(line) && !used.exists(line_bucket(line, table_size))) begin
        touched[line] = 1'b1;
        return line;
      end
    end
    fail("no line left whose bucket holds no other line");
    return '0;
  endfunction

  // Index set of a slice to which no line that the bench has used maps, so
  // every way of it is still invalid
  function automatic int unused_set(input int slice);
    bit used[int];
    int set;
    foreach (touched[line])
      if (line_slice(line) == slice)
        used[line_set(line)] = 1'b1;
    for (int attempt = 0; attempt < 1000; attempt++) begin
      set = random.below(INDEX_SETS);
      if (!used.exists(set))
        return set;
    end
    fail($sformatf("channel %0d: no index set left unused", slice));
    return 0;
  endfunction

  // Bucket of a slice to which no line that the bench has used maps, so it
  // holds no entry
  function automatic int unused_bucket(input int slice);
    bit used[int];
    int bucket;
    foreach (touched[line])
      if (line_slice(line) == slice)
        used[line_bucket(line, table_size)] = 1'b1;
    for (int attempt = 0; attempt < 1000; attempt++) begin
      bucket = random.below(1 << table_size);
      if (!used.exists(bucket))
        return bucket;
    end
    fail($sformatf("channel %0d: no bucket left unused", slice));
    return 0;
  endfunction

  // Fresh lines of one region, slice, index set and bucket
  function automatic void lines_in_bucket(input int region, input int slice, input int set, input int bucket,
                                          input int count, output logic [31:0] lines[$]);
    lines.delete();
    for (int index = 0; index < count; index++)
      lines.push_back(line_by_bucket(region, slice, set, bucket, 1'b1));
  endfunction

  // Every request queued so far answered within 'limit' cycles. The progress
  // limit must be longer, so that a request left waiting is named here.
  task automatic wait_answered(input longint limit, input string what);
    longint start;
    int     unanswered[CHANNELS];
    start = cycle;
    while (request_queue.size() > 0 || presenting || board.outstanding() > 0) begin
      wait_cycles(16);
      if (cycle - start > limit) begin
        unanswered = '{default: 0};
        foreach (board.pending[tag])
          unanswered[line_slice(board.pending[tag].line)]++;
        foreach (request_queue[index])
          unanswered[line_slice(request_queue[index].line)]++;
        if (presenting)
          unanswered[line_slice(presented.line)]++;
        fail($sformatf("%s: %0d, %0d, %0d and %0d requests of channels 0 to 3 unanswered after %0d cycles:%s;%s",
                       what, unanswered[0], unanswered[1], unanswered[2], unanswered[3], cycle - start,
                       board.describe_outstanding(), dram_state()));
      end
    end
  endtask

  // Hold the responses to reads of one address of a channel until released
  task automatic hold_reads(input int channel, input logic [31:0] address);
    dram_setting[channel].hold_address = address;
    dram_setting[channel].hold_until   = NEVER;
    dram_hold_seen[channel]            = 1'b0;
  endtask

  task automatic wait_held_read(input int channel);
    for (int count = 0; count < 4000 && !dram_hold_seen[channel]; count++)
      wait_cycles(4);
    if (!dram_hold_seen[channel])
      fail($sformatf("no read of %0h issued in channel %0d", dram_setting[channel].hold_address, channel));
  endtask

  task automatic release_reads(input int channel);
    dram_setting[channel].hold_until = cycle;
  endtask

  function automatic bit dram_quiet(input int cycles);
    for (int channel = 0; channel < CHANNELS; channel++)
      if (dram_reads_waiting[channel] > 0 || dram_last_request[channel] + cycles > cycle)
        return 1'b0;
    return 1'b1;
  endfunction

  // Pairs of requests to one line at spacings from 'first_spacing' to
  // 'last_spacing', for each kind of pair in 'kinds': 0 write then live read,
  // 1 write then snapshot read, 2 write then write, 3 snapshot read then
  // write, 4 live read then write, 5 snapshot read then live read. With
  // 'logged_first' every line is logged
  // beforehand, so its entries are released at issue rather than after a
  // round trip.
  task automatic spacing_sweep(input int region, input int first_spacing, input int last_spacing,
                               input int step, input logic [5:0] kinds, input bit logged_first);
    longint      base;
    longint      first_at;
    logic [31:0] lines[$];
    int          pair_kinds[$];
    int          pair_spacings[$];
    for (int kind = 0; kind < 6; kind++)
      if (kinds[kind])
        for (int spacing = first_spacing; spacing <= last_spacing; spacing += step) begin
          lines.push_back(fresh_line(region, random.below(4)));
          pair_kinds.push_back(kind);
          pair_spacings.push_back(spacing);
        end
    if (logged_first) begin
      foreach (lines[index])
        push(1'b1, 1'b0, lines[index], 0);
      wait_quiet();
    end
    base = cycle + 8;
    foreach (lines[index]) begin
      first_at = base + 3 * index;
      push_at(pair_kinds[index] <= 2, pair_kinds[index] == 3 || pair_kinds[index] == 5, lines[index], first_at);
      push_at(pair_kinds[index] >= 2 && pair_kinds[index] <= 4, pair_kinds[index] == 1, lines[index],
              first_at + pair_spacings[index]);
    end
    wait_drained(60000);
    read_back(lines, 1'b0);
  endtask

  // Wait, at most 'limit' cycles, for a cycle in whose middle a port
  // condition holds, then assert the core reset there
  task automatic reset_at_phase(input int phase, input int limit, input real release_offset);
    bit found;
    found = 1'b0;
    for (int count = 0; count < limit && !found; count++) begin
      @(posedge core_clk);
      #(core_period_ns * 0.3);
      case (phase)
        0: found = host_req_valid && host_req_ready === 1'b1;
        1: found = host_req_valid && host_req_ready === 1'b0;
        2: found = host_rsp_valid === 1'b1 && !host_rsp_ready;
        3: found = host_rsp_valid === 1'b1 && host_rsp_ready;
        4: found = dram_req_valid[1] === 1'b1 && !dram_req_ready[1] && dram_reads_waiting[1] > 0;
        5: found = dram_rsp_valid[2] && dram_rsp_ready[2] === 1'b1;
        default: found = 1'b1;
      endcase
    end
    core_reset(CORE_RESET_CYCLES, release_offset);
  endtask

  // Initialization started without waiting for it, so a reset can cut it
  task automatic manual_init_start();
    reg_write(REG_TABLE_SIZE, 32'd8);
    table_size        = 8;
    host_closed_until = cycle + LONGEST_DRAM_RESPONSE;
    reg_write(REG_CONTROL, 32'(1) << CONTROL_INIT_START);
  endtask

  // After a core reset: registers restored, irq low, a request waiting at the
  // port for the first cycle after initialization, and initialization
  task automatic recover_from_core_reset();
    reg_expect(REG_STATUS, 32'hFFFF_FFFF, 32'h0, "STATUS after core reset");
    reg_expect(REG_TABLE_SIZE, 32'hFFFF_FFFF, 32'(TABLE_SIZE_RESET), "TABLE_SIZE after core reset");
    reg_expect(REG_REGION_ENABLE, 32'hFFFF_FFFF, 32'h0, "REGION_ENABLE after core reset");
    reg_expect(REG_EPOCH + 12'(4), 32'hFFFF_FFFF, 32'h0, "EPOCH[1] after core reset");
    reg_expect(REG_FREE_COUNT, 32'hFFFF_FFFF, 32'h0, "FREE_COUNT after core reset");
    check_irq("after core reset");
    dram_defaults();
    reset_host_settings();
    push_early_requests();
    start_init(8);
  endtask

  // Lines logged before a core reset, some of them written back to their
  // buckets. After the reset the region opens at the same epoch again, where
  // a bucket entry from before the reset would look current.
  task automatic stale_bucket_setup(input int region, output logic [31:0] lines[$]);
    logic [31:0] set_lines[$];
    lines.delete();
    for (int slice = 0; slice < CHANNELS; slice++) begin
      lines_in_set(region, slice, random.below(INDEX_SETS), 7, 1'b0, set_lines);
      foreach (set_lines[index]) begin
        push(1'b1, 1'b0, set_lines[index], 0);
        lines.push_back(set_lines[index]);
      end
    end
    wait_quiet();
  endtask

  task automatic stale_bucket_check(input int region, input logic [31:0] lines[$]);
    if (lines.size() == 0)
      return;
    open_region(region);
    foreach (lines[index])
      push(1'b0, 1'b1, lines[index], 0);
    wait_drained(60000);
  endtask

  // ==========================================================================
  // Memory test
  // ==========================================================================

  function automatic logic [22:0] fault_bits(input string kind);
    logic [22:0] bits;
    bits = '0;
    for (int slice = 0; slice < CHANNELS; slice++) begin
      if (kind == "fakeram_256x128") begin
        bits[SLICE_MACROS * slice + MACRO_INDEX_TAGS]    = 1'b1;
        bits[SLICE_MACROS * slice + MACRO_INDEX_OFFSETS] = 1'b1;
      end
      if (kind == "fakeram7_128x64")
        bits[SLICE_MACROS * slice + MACRO_TRACKER_PAYLOAD] = 1'b1;
      if (kind == "fakeram7_64x256") begin
        bits[SLICE_MACROS * slice + MACRO_BUFFER_LOW]  = 1'b1;
        bits[SLICE_MACROS * slice + MACRO_BUFFER_HIGH] = 1'b1;
      end
    end
    if (kind == "fakeram7_64x256") begin
      bits[MACRO_STAGING_LOW]  = 1'b1;
      bits[MACRO_STAGING_HIGH] = 1'b1;
    end
    if (kind == "fakeram_256x64")
      bits[MACRO_CONTEXT] = 1'b1;
    return bits;
  endfunction

  // Start MBIST, possibly under traffic. Requests taken before the
  // MBIST_START transfer ends are answered; none is taken from then until
  // the next initialization has ended, and no DRAM request issues after the
  // drain.
  task automatic run_mbist(input logic [22:0] expected);
    logic [31:0] status;
    logic [31:0] result;
    longint      start;
    bit          first;
    start = cycle;
    reg_write(REG_CONTROL, 32'(1) << CONTROL_MBIST_START);
    host_closed_until = NEVER;
    first = 1'b1;
    forever begin
      reg_read(REG_STATUS, status);
      if (first && (!status[STATUS_MBIST_BUSY] || status[STATUS_INIT_DONE] ||
                    status[STATUS_MBIST_PASS] || status[STATUS_MBIST_FAIL]))
        fail($sformatf("STATUS %08h just after MBIST_START", status));
      first = 1'b0;
      if (!status[STATUS_MBIST_BUSY])
        break;
      if (!dram_closed && board.outstanding() == 0 && dram_quiet(64))
        dram_closed = 1'b1;
      if (cycle - start > 40000)
        fail("MBIST not finished");
    end
    if (board.outstanding() != 0)
      fail($sformatf("MBIST ended with %0d requests unanswered", board.outstanding()));
    if (!dram_closed)
      fail("MBIST ended before the engine had drained");
    if (status[STATUS_MBIST_PASS] !== (expected == 0) || status[STATUS_MBIST_FAIL] !== (expected != 0))
      fail($sformatf("MBIST outcome: STATUS %08h, expected failures %06h", status, expected));
    if (!status[STATUS_SNAPSHOTS_DISCARDED] || status[STATUS_INIT_DONE] || status[STATUS_INIT_BUSY])
      fail($sformatf("STATUS %08h after MBIST", status));
    reg_read(REG_MBIST_RESULT, result);
    if (result !== 32'(expected))
      fail($sformatf("MBIST_RESULT %08h, expected %08h", result, 32'(expected)));
    board.discard_snapshots();
    board.sticky[STATUS_SNAPSHOTS_DISCARDED] = 1'b1;
    board.mbist_outcome = (expected == 0) ? 1 : 2;
    operational = 1'b0;
    check_irq("after MBIST");
    reg_expect(REG_REGION_ENABLE, 32'hFFFF_FFFF, 32'h0, "REGION_ENABLE after MBIST");
    reg_expect(REG_LOST_REGIONS, 32'hFFFF_FFFF, 32'h0, "LOST_REGIONS after MBIST");
    for (int region = 0; region < REGIONS; region += 3)
      reg_expect(REG_EPOCH + 12'(4 * region), 32'hFFFF_FFFF, 32'h0, $sformatf("EPOCH[%0d] after MBIST", region));
    start_init(table_size);
    reg_expect(REG_MBIST_RESULT, 32'hFFFF_FFFF, 32'(expected), "MBIST_RESULT after initialization");
    clear_sticky(32'(1) << STATUS_SNAPSHOTS_DISCARDED);
    check_irq("after clearing SNAPSHOTS_DISCARDED");
  endtask

  // shift_clk_out is low in functional mode, and in test mode follows
  // shift_clk0: first rise at the first rising edge of test_clk, then test_clk
  // divided by four with a 50% duty cycle
  task automatic check_shift_clock();
    bit samples[$];
    int rises[$];
    int falls[$];
    repeat (8) @(posedge test_clk);
    shift_out_watch = 1'b1;
    for (int count = 0; count < 16; count++) begin
      @(test_clk);
      #0.1;
      if (shift_clk_out !== 1'b0)
        fail("shift_clk_out not low in functional mode");
    end
    @(negedge test_clk);
    #0.3;
    test_mode = 1'b1;
    for (int count = 0; count < 48; count++) begin
      @(test_clk);
      #0.1;
      samples.push_back(shift_clk_out === 1'b1);
    end
    if (!samples[0])
      fail("shift_clk_out not high after the first test_clk edge in test mode");
    for (int index = 1; index < samples.size(); index++) begin
      if (samples[index] && !samples[index-1])
        rises.push_back(index);
      if (!samples[index] && samples[index-1])
        falls.push_back(index);
    end
    if (rises.size() < 4 || falls.size() < 4)
      fail($sformatf("shift_clk_out rose %0d times in 24 test_clk periods", rises.size()));
    foreach (rises[index])
      if (rises[index] % 8 != 0)
        fail($sformatf("shift_clk_out rose %0d half periods of test_clk after test mode began", rises[index]));
    foreach (falls[index])
      if (falls[index] % 8 != 4)
        fail($sformatf("shift_clk_out fell %0d half periods of test_clk after test mode began", falls[index]));

    // The shift clocks stop, here with shift_clk0 high, before test mode ends
    do begin
      @(posedge test_clk);
      #0.1;
    end while (shift_clk_out !== 1'b1);
    test_clock_on = 1'b0;
    repeat (4) #(TEST_PERIOD_NS);
    if (shift_clk_out !== 1'b1)
      fail("shift_clk_out not held high by the stopped test_clk");
    test_mode = 1'b0;
    #(TEST_PERIOD_NS);
    test_clock_on = 1'b1;
    for (int count = 0; count < 16; count++) begin
      @(test_clk);
      #0.1;
      if (shift_clk_out !== 1'b0)
        fail("shift_clk_out not low after test mode ends");
    end
  endtask

  // Initialization carried on in test mode while core_clk still runs. Both
  // clocks of each slice run, so each slice's bucket writes show which one
  // its registers follow. The engine is reset afterwards.
  task automatic init_in_test_mode();
    longint issued[CHANNELS];
    bit     started;

    power_up_resets();
    for (int channel = 0; channel < CHANNELS; channel++)
      issued[channel] = dram_requests[channel];
    manual_init_start();
    started = 1'b0;
    for (int count = 0; count < 500 && !started; count++) begin
      wait_cycles(4);
      started = 1'b1;
      for (int channel = 0; channel < CHANNELS; channel++)
        if (dram_requests[channel] < issued[channel] + 8)
          started = 1'b0;
    end
    if (!started)
      fail("no bucket writes after INIT_START");

    // test_mode rises while core_clk is high, so no clock of a slice rises
    @(posedge core_clk);
    #(core_period_ns * 0.25);
    for (int channel = 0; channel < CHANNELS; channel++)
      shift_changes[channel] = 0;
    shift_watch = 1'b1;
    test_mode   = 1'b1;
    repeat (24) @(posedge test_clk);
    #0.1;
    shift_watch = 1'b0;
    for (int channel = 0; channel < CHANNELS; channel++)
      if (shift_changes[channel] < 3)
        fail($sformatf("dram%0d request outputs changed %0d times in six shift_clk%0d periods of test mode",
                       channel, shift_changes[channel], channel));

    // Resets first, then the shift clocks stop before test mode ends
    core_rst_n = 1'b0;
    apb_rst_n  = 1'b0;
    on_core_reset();
    test_clock_on = 1'b0;
    repeat (4) #(TEST_PERIOD_NS);
    test_mode = 1'b0;
    #(TEST_PERIOD_NS);
    test_clock_on = 1'b1;
  endtask

  // ==========================================================================
  // workload: throughput at one request per cycle, then the worst load
  // ==========================================================================

  // The worst-load phase starts at a fixed cycle, so that its window stands
  // at the same simulated time in every run that power is taken from
  localparam longint WORST_LOAD_START   = 16000;
  localparam longint WORST_WINDOW_START = WORST_LOAD_START + 400;
  localparam longint WORST_WINDOW_END   = WORST_WINDOW_START + 2000;
  localparam int     WORST_SETS         = 32;
  localparam int     WORST_WRITES       = 9;
  localparam real    WORST_LOAD_MINIMUM = 0.92;

  // Fresh line of one region, slice and set whose bucket no earlier write of
  // the run uses in the slice, so that no lookup waits on another's bucket
  function automatic logic [31:0] spread_line(input int region, input int slice, input int set,
                                              input bit written[int]);
    logic [31:0] line;
    for (int attempt = 0; attempt < 4000; attempt++) begin
      line = make_line(region, slice, set, random.below(1 << 18));
      if (!touched.exists(line) && !written.exists((slice << 24) | line_bucket(line, table_size))) begin
        touched[line] = 1'b1;
        return line;
      end
    end
    fail($sformatf("channel %0d: no line of set %0d left with a bucket of its own", slice, set));
    return '0;
  endfunction

  task automatic test_workload();
    logic [31:0] logged[$];
    logic [31:0] older[$];
    logic [31:0] cold[$];
    logic [31:0] current[$];
    logic [31:0] line;
    bit          written[int];
    int          entries[int];
    int          sets[CHANNELS][$];
    int          slice;
    int          set;
    longint      start_requests[CHANNELS];
    longint      end_requests[CHANNELS];
    longint      start_accepted;
    longint      end_accepted;
    longint      boundary;
    longint      total;
    real         rate;
    real         occupancy;
    real         window_start_ns;
    real         window_end_ns;
    int          pick;

    power_up(10, 1'b1);
    open_regions(0, 15);

    // ---- Lines logged in this epoch, and lines cached from an older one
    for (int index = 0; index < 640; index++) begin
      line = fresh_line(index % 16, (index / 16) % 4);
      push(1'b1, 1'b0, line, 0);
      written[(line_slice(line) << 24) | line_bucket(line, table_size)] = 1'b1;
      if (line_region(line) < 8)
        older.push_back(line);
      else
        logged.push_back(line);
    end
    wait_quiet();
    open_regions(0, 7);
    current = logged;

    // ---- Throughput phase: 40% live reads, 30% logged writes, 10% first
    // writes on older entries, 10% first writes that miss, 10% snapshot reads
    for (int index = 0; index < 2800; index++) begin
      pick = random.below(100);
      if (pick < 40) begin
        push(1'b0, 1'b0, fresh_line(random.below(16), random.below(4)), 0);
      end else if (pick < 70) begin
        push(1'b1, 1'b0, logged[random.below(logged.size())], 0);
      end else if (pick < 80) begin
        if (older.size() > 40)
          line = older.pop_front();
        else
          line = fresh_line(random.below(16), random.below(4));
        push(1'b1, 1'b0, line, 0);
        current.push_back(line);
      end else if (pick < 90) begin
        line = fresh_line(random.below(16), random.below(4));
        push(1'b1, 1'b0, line, 0);
        current.push_back(line);
      end else if (pick < 95) begin
        push(1'b0, 1'b1, logged[random.below(logged.size())], 0);
      end else begin
        push(1'b0, 1'b1, older[older.size() - 1 - random.below(40)], 0);
      end
    end
    measure_rate(600, 2000, rate);
    $display("FIGURE host_requests_per_cycle %0.3f", rate);
    if (rate < 0.95)
      fail($sformatf("host port took %0.3f requests per cycle, expected 1", rate));
    checkpoint("throughput phase");

    // ---- Index sets of the worst load
    // In each slice the sets with the fewest current entries are filled with
    // dirty current entries, so that every first write of the worst load
    // evicts one and writes it back. Buckets already written are kept out.
    foreach (current[index]) begin
      entries[(line_slice(current[index]) << 8) | line_set(current[index])]++;
      written[(line_slice(current[index]) << 24) | line_bucket(current[index], table_size)] = 1'b1;
    end
    for (slice = 0; slice < CHANNELS; slice++) begin
      for (int count = 0; count < 4 && sets[slice].size() < WORST_SETS; count++)
        for (set = 0; set < INDEX_SETS && sets[slice].size() < WORST_SETS; set++)
          if ((entries.exists((slice << 8) | set) ? entries[(slice << 8) | set] : 0) == count)
            sets[slice].push_back(set);
      if (sets[slice].size() < WORST_SETS)
        fail($sformatf("channel %0d: too few index sets with a free way", slice));
    end
    for (int round = 0; round < 4; round++)
      for (int index = 0; index < WORST_SETS; index++)
        for (slice = 0; slice < CHANNELS; slice++) begin
          set = sets[slice][index];
          if ((entries.exists((slice << 8) | set) ? entries[(slice << 8) | set] : 0) > round)
            continue;
          line = spread_line(random.below(REGIONS), slice, set, written);
          written[(slice << 24) | line_bucket(line, table_size)] = 1'b1;
          push(1'b1, 1'b0, line, 0);
        end
    wait_quiet();
    @(posedge core_clk);
    if (cycle >= WORST_LOAD_START)
      fail($sformatf("worst-load phase due at cycle %0d, but the phases before it ran to %0d",
                     WORST_LOAD_START, cycle));
    wait_cycles(int'(WORST_LOAD_START - cycle));
    if (cycle != WORST_LOAD_START)
      fail($sformatf("worst-load phase started at cycle %0d, not %0d", cycle, WORST_LOAD_START));

    // ---- Worst load: first writes that each evict a dirty current entry,
    // 9 in every 16 requests of a slice, and live reads beside them. The
    // slices take turns, and the queue is kept topped up through the window.
    while (cycle < WORST_WINDOW_END) begin
      while (request_queue.size() < 64)
        for (int step = 0; step < 16; step++)
          for (int offset = 0; offset < CHANNELS; offset++) begin
            slice = (offset + step) % CHANNELS;
            if ((step + 1) * WORST_WRITES / 16 > step * WORST_WRITES / 16) begin
              line = spread_line(random.below(REGIONS), slice, sets[slice][random.below(WORST_SETS)], written);
              written[(slice << 24) | line_bucket(line, table_size)] = 1'b1;
              push(1'b1, 1'b0, line, 0);
              if (random.chance(4))
                cold.push_back(line);
            end else begin
              push(1'b0, 1'b0, fresh_line(random.below(REGIONS), slice), 0);
            end
          end

      // The window opens and closes on a falling edge, where no request or
      // response is counted, so its counts do not race the clock edge
      boundary = cycle + 16;
      if (boundary == WORST_WINDOW_START || boundary == WORST_WINDOW_END) begin
        wait_cycles(15);
        @(negedge core_clk);
        if (boundary == WORST_WINDOW_START) begin
          for (int channel = 0; channel < CHANNELS; channel++)
            start_requests[channel] = dram_requests[channel];
          start_accepted  = board.accepted;
          window_start_ns = $realtime;
        end else begin
          for (int channel = 0; channel < CHANNELS; channel++)
            end_requests[channel] = dram_requests[channel];
          end_accepted  = board.accepted;
          window_end_ns = $realtime;
        end
        @(posedge core_clk);
      end else begin
        wait_cycles(16);
      end
    end
    $display("FIGURE worst_load_start_ns %0.3f", window_start_ns);
    $display("FIGURE worst_load_end_ns %0.3f", window_end_ns);
    total = 0;
    for (int channel = 0; channel < CHANNELS; channel++)
      total += end_requests[channel] - start_requests[channel];
    occupancy = real'(total) / real'(CHANNELS * (WORST_WINDOW_END - WORST_WINDOW_START));
    rate      = real'(end_accepted - start_accepted) / real'(WORST_WINDOW_END - WORST_WINDOW_START);
    $display("FIGURE worst_load_host_requests_per_cycle %0.3f", rate);
    $display("FIGURE worst_load_dram_requests_per_cycle %0.3f", occupancy);
    if (occupancy < WORST_LOAD_MINIMUM)
      fail($sformatf("DRAM ports carried %0.3f requests per cycle under the worst load, expected %0.2f",
                     occupancy, WORST_LOAD_MINIMUM));
    checkpoint("worst-load phase");

    // ---- Logged copies of the worst load read back
    read_back(cold, 1'b1);
    checkpoint("workload end");

    // ---- Every region's segments returned twice, with first writes in
    // every slice between, so that each chain is emptied and filled again
    open_regions(0, 15);
    for (int region = 8; region < REGIONS; region++)
      for (int slice = 0; slice < CHANNELS; slice++)
        push(1'b1, 1'b0, fresh_line(region, slice), 0);
    wait_quiet();
    open_regions(8, 15);
    checkpoint("segments returned twice");
  endtask

  // ==========================================================================
  // slice_rate: one slice at full rate
  // ==========================================================================

  task automatic test_slice_rate();
    logic [31:0] logged[$];
    logic [31:0] older[$];
    logic [31:0] lines[$];
    logic [31:0] line;
    real         rate;
    real         slowest;
    real         writes;
    int          slice;

    power_up(8, 1'b1);
    open_regions(1, 2);

    // ---- Live reads and writes to logged lines, in equal numbers, into one
    // slice of each pair. Each live read is to the index set of the write
    // right behind it. A live read leaves the index row as it is, so that
    // write must not be held back for it.
    slowest = 1.0;
    for (int pass = 0; pass < 2; pass++) begin
      slice = (pass == 0) ? 0 : 3;
      logged.delete();
      for (int count = 0; count < 96; count++) begin
        logged.push_back(fresh_line(1 + random.below(2), slice));
        push(1'b1, 1'b0, logged[count], 0);
      end
      wait_quiet();
      for (int count = 0; count < 750; count++) begin
        line = logged[random.below(logged.size())];
        lines_in_set(random.below(16), slice, line_set(line), 1, 1'b0, lines);
        push(1'b0, 1'b0, lines[0], 0);
        push(1'b1, 1'b0, line, 0);
      end
      lines.delete();
      measure_rate(200, 1000, rate);
      if (rate < slowest)
        slowest = rate;
      wait_drained(20000);
    end
    $display("FIGURE slice_lines_per_cycle %0.3f", slowest);
    if (slowest < real'(TRACKER_ENTRIES) / real'(DRAM_LATENCY))
      fail($sformatf("a slice sustained %0.3f lines per cycle, the requirement is %0.3f",
                     slowest, real'(TRACKER_ENTRIES) / real'(DRAM_LATENCY)));
    checkpoint("one-slice rate");

    // ---- First writes at full rate into one slice
    for (int count = 0; count < 400; count++) begin
      line = fresh_line(1 + random.below(2), 1);
      push(1'b1, 1'b0, line, 0);
      if (count % 4 == 0)
        lines.push_back(line);
    end
    measure_rate(100, 300, writes);
    $display("FIGURE slice_first_writes_per_cycle %0.3f", writes);
    checkpoint("first writes into one slice");

    // ---- Snapshot reads into one slice, of logged lines and of misses
    foreach (lines[index])
      push(1'b0, 1'b1, lines[index], 0);
    for (int count = 0; count < 200; count++)
      push(1'b0, 1'b1, fresh_line(1 + random.below(2), 1), 0);
    checkpoint("snapshot reads into one slice");

    // ---- First writes to lines cached from an older epoch, between snapshot
    // reads that miss, into one slice. Each holds a line of the line buffer
    // for a round trip, so the pipeline's reads take all they may hold.
    open_region(3);
    older.delete();
    for (int count = 0; count < 64; count++) begin
      older.push_back(fresh_line(3, 2));
      push(1'b1, 1'b0, older[count], 0);
    end
    wait_quiet();
    open_region(3);
    foreach (older[index]) begin
      push(1'b1, 1'b0, older[index], 0);
      push(1'b0, 1'b1, fresh_line(3, 2), 0);
    end
    checkpoint("line buffer full in one slice");

    // ---- Forwarded snapshot reads in the top lines of the line buffer,
    // into one slice
    reads_in_top_lines(3, 0);
    checkpoint("reads in the line buffer's top lines");
  endtask

  // Write-backs take the top lines of the line buffer while first writes
  // hold the low ones. Snapshot reads that miss fill the lines between,
  // and the rest wait until the write-backs end and take the top lines.
  task automatic reads_in_top_lines(input int region, input int slice);
    logic [31:0] lines[$];
    logic [31:0] evictors[$];
    int          set;
    bit          used[int];

    // ---- Sets of four dirty entries
    for (int count = 0; count < 24; count++) begin
      do
        set = random.below(INDEX_SETS);
      while (used.exists(set));
      used[set] = 1'b1;
      lines_in_set(region, slice, set, 5, 1'b0, lines);
      for (int index = 0; index < 4; index++)
        push(1'b1, 1'b0, lines[index], 0);
      evictors.push_back(lines[4]);
    end
    wait_quiet();

    // ---- One eviction in each set, then the reads
    // A live read takes longer than two bucket round trips, so the lines of
    // the evicting first writes stay taken until every write-back has ended.
    dram_setting[slice].bucket_latency = 300;
    dram_setting[slice].latency        = 1000;
    foreach (evictors[index])
      push(1'b1, 1'b0, evictors[index], 0);
    wait_cycles(400);
    for (int count = 0; count < 30; count++)
      push(1'b0, 1'b1, fresh_line(region, slice), 0);
    wait_quiet();
    dram_defaults();
  endtask

  // ==========================================================================
  // latency: host handshake to the first DRAM request on an index hit
  // ==========================================================================

  // One request into an idle engine: its first DRAM request must come within
  // the index-hit latency, and it must issue exactly the DRAM requests of
  // the DRAM requests of its kind and index state, in its own channel only
  task automatic latency_probe(input bit write, input bit alias_window, input logic [31:0] line,
                               input int requests, inout int worst);
    longint issued[CHANNELS];
    int     slice;
    wait_quiet();
    wait_cycles(8);
    for (int channel = 0; channel < CHANNELS; channel++)
      issued[channel] = dram_requests[channel];
    slice = line_slice(line);
    push_probe(write, alias_window, line);
    probe_latency = -1;
    for (int count = 0; count < 300 && probe_latency < 0; count++)
      @(posedge core_clk);
    if (probe_latency < 0)
      fail($sformatf("no DRAM request for the request to line %0h", line));
    if (probe_latency > worst)
      worst = probe_latency;
    if (probe_latency > HIT_LATENCY_LIMIT)
      fail($sformatf("line %0h, write %0b, alias %0b: first DRAM request %0d cycles after the handshake",
                     line, write, alias_window, probe_latency));
    wait_quiet();
    for (int channel = 0; channel < CHANNELS; channel++)
      if (dram_requests[channel] - issued[channel] != ((channel == slice) ? requests : 0))
        fail($sformatf("line %0h, write %0b, alias %0b: %0d DRAM requests in channel %0d, expected %0d",
                       line, write, alias_window, dram_requests[channel] - issued[channel], channel,
                       (channel == slice) ? requests : 0));
  endtask

  task automatic test_latency();
    logic [31:0] lines[$];
    logic [31:0] spare[$];
    int          worst;

    power_up(8, 1'b0);
    open_region(1);
    for (int slice = 0; slice < CHANNELS; slice++) begin
      lines.push_back(fresh_line(1, slice));
      spare.push_back(fresh_line(1, slice));
      push(1'b1, 1'b0, lines[slice], 0);
      push(1'b1, 1'b0, spare[slice], 0);
    end
    wait_quiet();

    worst = 0;
    for (int slice = 0; slice < CHANNELS; slice++) begin
      latency_probe(1'b1, 1'b0, lines[slice], 1, worst);
      latency_probe(1'b0, 1'b1, lines[slice], 1, worst);
      latency_probe(1'b0, 1'b0, lines[slice], 1, worst);
    end

    // ---- Entries from an older epoch: the old-line read comes first. Another
    // line takes the slice's segment for the region before these probes.
    open_region(1);
    foreach (spare[slice])
      push(1'b1, 1'b0, spare[slice], 0);
    for (int slice = 0; slice < CHANNELS; slice++) begin
      latency_probe(1'b0, 1'b1, lines[slice], 1, worst);
      latency_probe(1'b1, 1'b0, lines[slice], 3, worst);
    end

    // ---- The first logged write after a command, with no segment held for
    // the region: only its log append needs the segment, so the old-line
    // read still comes within the hit latency
    open_region(1);
    for (int slice = 0; slice < CHANNELS; slice++) begin
      latency_probe(1'b1, 1'b0, spare[slice], 3, worst);
      latency_probe(1'b1, 1'b0, lines[slice], 3, worst);
    end
    $display("FIGURE hit_latency_cycles %0d", worst);

    read_back(lines, 1'b1);
    checkpoint("latency");
  endtask

  // ==========================================================================
  // snapshot: logging, snapshot reads, open and close, same-line order
  // ==========================================================================

  task automatic test_snapshot();
    logic [31:0] first[$];
    logic [31:0] second[$];
    logic [31:0] untouched[$];

    power_up(8, 1'b1);
    set_irq_enable(32'(1) << STATUS_CMD_DONE);

    // ---- Disabled region: plain writes, refused snapshot reads and alias writes
    for (int index = 0; index < 12; index++)
      first.push_back(fresh_line(2, index % 4));
    foreach (first[index]) begin
      push(1'b1, 1'b0, first[index], 0);
      push(1'b0, 1'b1, first[index], 0);
      push(1'b1, 1'b1, first[index], 0);
      push(1'b0, 1'b0, first[index], 0);
    end
    checkpoint("disabled region");

    // ---- Open: first writes log, snapshot reads return the line at the open
    snapshot_command(2, OP_OPEN, 1'b0);
    checkpoint("open with CMD_DONE pending");
    clear_sticky(32'(1) << STATUS_CMD_DONE);
    check_irq("CMD_DONE cleared");
    open_region(5);
    for (int index = 0; index < 12; index++) begin
      second.push_back(fresh_line(5, index % 4));
      untouched.push_back(fresh_line(5, index % 4));
    end
    foreach (first[index]) begin
      push(1'b0, 1'b1, first[index], 0);
      push(1'b1, 1'b0, first[index], 0);
      push(1'b0, 1'b1, first[index], 0);
      push(1'b1, 1'b0, first[index], 0);
      push(1'b0, 1'b0, first[index], 0);
      push(1'b0, 1'b1, first[index], 0);
    end
    foreach (second[index]) begin
      push(1'b1, 1'b0, second[index], 0);
      push(1'b0, 1'b1, second[index], 0);
      push(1'b1, 1'b1, second[index], 0);
      push(1'b0, 1'b1, untouched[index], 0);
    end
    checkpoint("first writes");

    // ---- Close: plain writes, refused snapshot reads, segments returned
    close_region(2);
    read_back(first, 1'b1);
    checkpoint("closed region");

    // ---- Reopen: the snapshot is the live data at the open
    open_region(2);
    read_back(first, 1'b1);
    open_region(5);
    read_back(second, 1'b1);
    read_back(untouched, 1'b1);
    checkpoint("reopened regions");

    // ---- Same-line order at many spacings, and requests meeting a release
    spacing_sweep(2, 0, 16, 1, 6'b111111, 1'b0);
    spacing_sweep(5, 0, 16, 1, 6'b111111, 1'b1);

    // Around the release of an entry held for a round trip: a first write
    // released at its log append, a snapshot read that missed released when
    // its data is passed on
    spacing_sweep(2, 196, 228, 1, 6'b100011, 1'b0);
    spacing_sweep(5, 180, 250, 5, 6'b011100, 1'b0);
    meeting_cases();
    checkpoint("same-line order");

    // ---- A snapshot read and a write just before an open, in the APB
    // transfer that follows
    for (int round = 0; round < 4; round++) begin
      push(1'b0, 1'b1, second[round], 0);
      push(1'b1, 1'b0, second[round + 4], 0);
      push(1'b0, 1'b1, second[round + 4], 0);
      snapshot_command(5, OP_OPEN, 1'b1);
      push(1'b0, 1'b1, second[round], 0);
      push(1'b0, 1'b1, second[round + 4], 0);
    end
    checkpoint("open behind a snapshot read");
  endtask

  // Requests that meet on one line
  task automatic meeting_cases();
    logic [31:0] lines[$];
    logic [31:0] line;
    longint      base;

    // ---- Write, snapshot read, write, snapshot read, live read back to back
    line = fresh_line(5, 1);
    base = cycle + 4;
    push_at(1'b1, 1'b0, line, base);
    push_at(1'b0, 1'b1, line, base + 1);
    push_at(1'b1, 1'b0, line, base + 2);
    push_at(1'b0, 1'b1, line, base + 3);
    push_at(1'b0, 1'b0, line, base + 4);
    wait_drained(5000);

    // ---- Snapshot read, then first write in the next cycle
    line = fresh_line(2, 3);
    base = cycle + 4;
    push_at(1'b0, 1'b1, line, base);
    push_at(1'b1, 1'b0, line, base + 1);
    push_at(1'b0, 1'b1, line, base + 2);
    wait_drained(5000);

    // ---- Live reads of a line while it is being logged
    line = fresh_line(5, 0);
    base = cycle + 4;
    push_at(1'b1, 1'b0, line, base);
    for (int step = 1; step < 12; step++)
      push_at(step % 3 == 0, 1'b0, line, base + 17 * step);
    wait_drained(5000);

    // ---- Two lines of one set written while the other's fill is out
    lines_in_set(5, 2, random.below(INDEX_SETS), 2, 1'b0, lines);
    base = cycle + 4;
    push_at(1'b1, 1'b0, lines[0], base);
    push_at(1'b1, 1'b0, lines[1], base + 1);
    push_at(1'b0, 1'b1, lines[0], base + 2);
    push_at(1'b1, 1'b0, lines[0], base + 3);
    push_at(1'b0, 1'b1, lines[1], base + 4);
    wait_drained(5000);
    read_back(lines, 1'b0);
  endtask

  // ==========================================================================
  // index: same-set updates, fills, evictions and write-backs
  // ==========================================================================

  task automatic test_index();
    logic [31:0] lines[$];
    logic [31:0] all_lines[$];
    longint      base;
    int          spacings[$];

    // A table of 512 buckets takes in bit 8 of the hash, and still leaves
    // eight lines of one set in each bucket
    power_up(9, 1'b1);
    open_regions(3, 4);

    // ---- First writes into one set in consecutive cycles, entries from an
    // older epoch
    for (int slice = 0; slice < CHANNELS; slice++) begin
      lines_in_set(3, slice, random.below(INDEX_SETS), 4, 1'b0, lines);
      foreach (lines[index]) begin
        push(1'b1, 1'b0, lines[index], 0);
        all_lines.push_back(lines[index]);
      end
    end
    wait_quiet();
    open_region(3);
    base = cycle + 4;
    foreach (all_lines[index])
      push_at(1'b1, 1'b0, all_lines[index], base + 4 * (index % 4) + index / 4);
    wait_drained(20000);
    read_back(all_lines, 1'b1);
    checkpoint("same-set first writes on older entries");

    // ---- First writes into one set in consecutive cycles, all missing
    all_lines.delete();
    base = cycle + 4;
    for (int slice = 0; slice < CHANNELS; slice++) begin
      lines_in_set(3, slice, random.below(INDEX_SETS), 3, 1'b0, lines);
      foreach (lines[index]) begin
        push_at(1'b1, 1'b0, lines[index], base + 3 * slice + index);
        all_lines.push_back(lines[index]);
      end
    end
    wait_drained(20000);
    read_back(all_lines, 1'b1);
    checkpoint("same-set first writes on misses");

    // ---- An update of a set while a fill of that set is outstanding
    spacings = '{1, 2, 3, 4, 6, 9, 14, 30, 70, 120, 170, 190, 198, 202, 206, 215, 240};
    all_lines.delete();
    foreach (spacings[index]) begin
      lines_in_set(4, index % 4, random.below(INDEX_SETS), 3, 1'b0, lines);
      push(1'b1, 1'b0, lines[1], 0);
      push(1'b1, 1'b0, lines[2], 0);
      foreach (lines[member])
        all_lines.push_back(lines[member]);
    end
    wait_quiet();
    open_region(4);
    base = cycle + 4;
    foreach (spacings[index]) begin
      push_at(1'b1, 1'b0, all_lines[3 * index], base + 2 * index);
      push_at(1'b1, 1'b0, all_lines[3 * index + 1], base + 2 * index + spacings[index]);
      push_at(1'b0, 1'b1, all_lines[3 * index], base + 2 * index + spacings[index] + 1);
      push_at(1'b1, 1'b0, all_lines[3 * index + 2], base + 2 * index + spacings[index] + 2);
    end
    wait_drained(20000);
    read_back(all_lines, 1'b1);
    checkpoint("updates during fills");

    // ---- Evictions, write-backs and re-access of the evicted lines
    spacings = '{1, 5, 20, 50, 100, 180, 260, 400};
    all_lines.delete();
    for (int slice = 0; slice < CHANNELS; slice++) begin
      lines_in_set(3, slice, random.below(INDEX_SETS), 8, 1'b0, lines);
      base = cycle + 4 + 40 * slice;
      foreach (lines[index]) begin
        push_at(1'b1, 1'b0, lines[index], base + 2 * index);
        all_lines.push_back(lines[index]);
      end
      foreach (spacings[index]) begin
        push_at(1'b1, 1'b0, lines[index % 4], base + 16 + spacings[index]);
        push_at(1'b0, 1'b1, lines[(index + 1) % 4], base + 17 + spacings[index]);
      end
    end
    wait_drained(20000);
    read_back(all_lines, 1'b0);
    checkpoint("evictions");

    // ---- Two evictions into one bucket within a round trip, and a lookup
    // of the bucket while they are written back
    all_lines.delete();
    for (int slice = 0; slice < CHANNELS; slice++) begin
      lines_in_set(3, slice, random.below(INDEX_SETS), 7, 1'b1, lines);
      base = cycle + 4 + 20 * slice;
      foreach (lines[index]) begin
        push_at(1'b1, 1'b0, lines[index], base + index);
        all_lines.push_back(lines[index]);
      end
      push_at(1'b1, 1'b0, lines[0], base + 30);
      push_at(1'b1, 1'b0, lines[1], base + 31);
      push_at(1'b0, 1'b1, lines[2], base + 32);
      push_at(1'b0, 1'b1, lines[0], base + 230);
      push_at(1'b0, 1'b1, lines[1], base + 231);
    end
    wait_drained(20000);
    read_back(all_lines, 1'b1);
    checkpoint("two evictions into one bucket");

    // ---- An evicted line read and written while its write-back fetch is
    // held: the victim buffer answers
    all_lines.delete();
    for (int slice = 0; slice < CHANNELS; slice += 3) begin
      int set;
      int bucket;
      set = random.below(INDEX_SETS);
      lines.delete();
      lines.push_back(line_by_bucket(4, slice, set, -1, 1'b0));
      bucket = line_bucket(lines[0], table_size);
      push(1'b1, 1'b0, lines[0], 0);
      wait_quiet();

      // First writes to the set until the line is evicted: ways that hold
      // stale entries are taken before it
      hold_reads(slice, BUCKET_BASE + 32'(bucket));
      for (int count = 0; count < 8 && !dram_hold_seen[slice]; count++) begin
        lines.push_back(line_by_bucket(4, slice, set, bucket, 1'b0));
        push(1'b1, 1'b0, lines[count + 1], 0);
        wait_drained(5000);
        if (count >= 3)
          wait_cycles(250);
      end
      wait_held_read(slice);
      for (int round = 0; round < 3; round++) begin
        wait_cycles(20 + 30 * round);
        push(1'b0, 1'b1, lines[0], 0);
        push(1'b1, 1'b0, lines[0], 0);
        push(1'b0, 1'b1, lines[0], 0);
      end
      wait_cycles(100);
      release_reads(slice);
      wait_drained(20000);
      foreach (lines[index])
        all_lines.push_back(lines[index]);
    end
    read_back(all_lines, 1'b1);
    checkpoint("victim buffer during a held write-back");

    // ---- A write-back merges with the entries of its bucket
    all_lines.delete();
    for (int slice = 0; slice < CHANNELS; slice++) begin
      int set;
      lines_in_set(4, slice, random.below(INDEX_SETS), 5, 1'b1, lines);
      set = line_set(lines[0]);
      foreach (lines[index])
        push(1'b1, 1'b0, lines[index], 0);
      wait_quiet();
      push(1'b1, 1'b0, lines[0], 0);
      wait_quiet();
      for (int count = 0; count < 4; count++) begin
        lines.push_back(line_by_bucket(4, slice, set, line_bucket(lines[0], table_size), 1'b0));
        push(1'b1, 1'b0, lines[lines.size() - 1], 0);
      end
      foreach (lines[index])
        all_lines.push_back(lines[index]);
    end
    wait_quiet();
    read_back(all_lines, 1'b1);
    checkpoint("write-back merge");

    // ---- Two fills of one set at several spacings
    all_lines.delete();
    base     = cycle + 4;
    spacings = '{1, 2, 4, 6, 9, 13};
    foreach (spacings[index]) begin
      lines_in_set(4, index % 4, random.below(INDEX_SETS), 2, 1'b0, lines);
      push_at(1'b1, 1'b0, lines[0], base + 20 * index);
      push_at(1'b1, 1'b0, lines[1], base + 20 * index + spacings[index]);
      all_lines.push_back(lines[0]);
      all_lines.push_back(lines[1]);
    end
    wait_drained(20000);
    read_back(all_lines, 1'b1);
    checkpoint("two fills of one set");

    // ---- Entries found in their buckets after a new open
    open_region(3);
    read_back(all_lines, 1'b1);
    checkpoint("bucket entries from an older epoch");

    // ---- A line found logged in its bucket while the read issued beside
    // the bucket fetch is held: the line returns after the resolution and
    // is dropped. Eight first writes into the set evict the first of them.
    all_lines.delete();
    for (int slice = 0; slice < CHANNELS; slice++) begin
      lines_in_set(4, slice, random.below(INDEX_SETS), 8, 1'b0, lines);
      foreach (lines[index]) begin
        push(1'b1, 1'b0, lines[index], 0);
        all_lines.push_back(lines[index]);
      end
    end
    wait_quiet();
    for (int slice = 0; slice < CHANNELS; slice++) begin
      hold_reads(slice, live_address(all_lines[8 * slice]));
      push(1'b0, 1'b1, all_lines[8 * slice], 0);
      push(1'b1, 1'b0, all_lines[8 * slice], 0);
      push(1'b0, 1'b1, all_lines[8 * slice], 0);
    end
    for (int slice = 0; slice < CHANNELS; slice++)
      wait_held_read(slice);
    wait_drained(5000);
    wait_cycles(50);
    for (int slice = 0; slice < CHANNELS; slice++)
      release_reads(slice);
    read_back(all_lines, 1'b1);
    checkpoint("parallel reads dropped after the bucket");

    // ---- Snapshot reads of lines found logged in their buckets, with live
    // reads slower than bucket fetches. Each read beside a fetch returns
    // after its line is dropped, and the reads hold the low lines of the
    // line buffer one after another. The open drains only once each of
    // those lines is free again. Eight first writes into a set evict the
    // first four of them.
    begin
      logic [31:0] dropped[$];
      for (int slice = 0; slice < CHANNELS; slice++)
        for (int count = 0; count < 12; count++) begin
          lines_in_set(4, slice, random.below(INDEX_SETS), 8, 1'b0, lines);
          foreach (lines[index])
            push(1'b1, 1'b0, lines[index], 0);
          for (int index = 0; index < 4; index++)
            dropped.push_back(lines[index]);
        end
      wait_quiet();
      for (int channel = 0; channel < CHANNELS; channel++) begin
        dram_setting[channel].latency        = 900;
        dram_setting[channel].bucket_latency = 40;
      end
      foreach (dropped[index])
        push(1'b0, 1'b1, dropped[index], 0);
      wait_quiet();
      dram_defaults();
      open_region(4);
      checkpoint("dropped reads across the line buffer");
    end

    // ---- The victim buffer filled behind a write-back whose bucket is
    // locked by a held fetch. Write-backs go in order, so 32 evictions in
    // eight full sets queue behind it, and the last fill waits. The second
    // pass repeats the first with line bits [15:0] inverted, so that each
    // victim slot sees both values of the bits that the bucket hash reads.
    begin
      logic [31:0] heads[CHANNELS][$];
      logic [31:0] fillers[CHANNELS][$];
      logic [31:0] evictors[CHANNELS][$];
      logic [31:0] lasts[CHANNELS];
      logic [31:0] locks[CHANNELS];
      logic [31:0] line;
      int          buckets[CHANNELS];
      int          set;
      for (int slice = 0; slice < CHANNELS; slice++) begin
        lines_in_set(4, slice, random.below(INDEX_SETS), 4, 1'b1, heads[slice]);
        lines_in_set(4, slice, line_set(heads[slice][0]), 1, 1'b0, lines);
        lasts[slice] = lines[0];
        // Victims with line bits [15:8] at 0, and at 1 in the second pass
        for (int count = 0; count < 8; count++) begin
          set = random.below(INDEX_SETS);
          while (fillers[slice].size() < 4 * (count + 1)) begin
            line = make_line(4, slice, set, (1 + random.below(1000)) << 8);
            if (!touched.exists(line)) begin
              touched[line] = 1'b1;
              fillers[slice].push_back(line);
            end
          end
          lines_in_set(4, slice, set, 4, 1'b0, lines);
          evictors[slice] = {evictors[slice], lines};
        end
      end
      for (int pass = 0; pass < 2; pass++) begin
        if (pass == 1)
          for (int slice = 0; slice < CHANNELS; slice++) begin
            for (int index = 0; index < heads[slice].size(); index++)
              heads[slice][index] = inverted_line(heads[slice][index]);
            for (int index = 0; index < fillers[slice].size(); index++)
              fillers[slice][index] = inverted_line(fillers[slice][index]);
            for (int index = 0; index < evictors[slice].size(); index++)
              evictors[slice][index] = inverted_line(evictors[slice][index]);
            lasts[slice] = inverted_line(lasts[slice]);
          end
        all_lines.delete();
        for (int slice = 0; slice < CHANNELS; slice++) begin
          buckets[slice] = line_bucket(heads[slice][0], table_size);
          locks[slice]   = line_by_bucket(4, slice, (line_set(heads[slice][0]) + 128) % INDEX_SETS,
                                          buckets[slice], 1'b1);
          all_lines = {all_lines, heads[slice], fillers[slice]};
        end
        foreach (all_lines[index])
          push(1'b1, 1'b0, all_lines[index], 0);
        wait_quiet();
        for (int slice = 0; slice < CHANNELS; slice++) begin
          hold_reads(slice, BUCKET_BASE + 32'(buckets[slice]));
          push(1'b0, 1'b1, locks[slice], 0);
        end
        for (int slice = 0; slice < CHANNELS; slice++)
          wait_held_read(slice);
        for (int slice = 0; slice < CHANNELS; slice++)
          push(1'b1, 1'b0, lasts[slice], 0);
        wait_drained_queue();
        wait_cycles(300);
        for (int slice = 0; slice < CHANNELS; slice++)
          for (int index = 0; index < evictors[slice].size(); index++)
            push(1'b1, 1'b0, evictors[slice][index], 0);
        wait_drained_queue();
        wait_cycles(600);
        for (int slice = 0; slice < CHANNELS; slice++) begin
          release_reads(slice);
          all_lines = {all_lines, evictors[slice], lasts[slice], locks[slice]};
        end
        wait_quiet();
        read_back(all_lines, 1'b0);
        checkpoint("victim buffer full");
      end
    end

    // ---- Lines fetched back clean from their buckets and rewritten after
    // an open, four in an unused set so that one fills each way. A rewrite
    // logs its line and makes the entry dirty, so the next eviction writes
    // it back and a snapshot read finds the copy in the bucket.
    begin
      logic [31:0] rewritten[CHANNELS][$];
      int          sets[CHANNELS];
      open_region(5);
      all_lines.delete();
      for (int slice = 0; slice < CHANNELS; slice++) begin
        sets[slice] = unused_set(slice);
        for (int way = 0; way < 4; way++) begin
          rewritten[slice].push_back(lone_line(5, slice, sets[slice]));
          all_lines.push_back(rewritten[slice][way]);
        end
      end
      foreach (all_lines[index])
        push(1'b1, 1'b0, all_lines[index], 0);
      wait_quiet();
      evict_by_first_writes(5, sets, rewritten, "logged in this epoch");

      // A miss whose bucket holds a current entry inserts it clean
      foreach (all_lines[index])
        push(1'b1, 1'b0, all_lines[index], 0);
      wait_quiet();
      open_region(5);
      foreach (all_lines[index])
        push(1'b1, 1'b0, all_lines[index], 0);
      wait_quiet();
      evict_by_first_writes(5, sets, rewritten, "rewritten after an open");
      read_back(all_lines, 1'b1);
      checkpoint("clean entries rewritten after an open");
    end
  endtask

  // First writes into one set of every slice until the bucket of each line
  // cached there is fetched, which only that line's write-back does. A fill
  // takes its way when its bucket returns, about one round trip later.
  task automatic evict_by_first_writes(input int region, input int sets[CHANNELS], input logic [31:0] lines[CHANNELS][$],
                                       input string what);
    logic [31:0] address;
    bit          waiting;
    for (int slice = 0; slice < CHANNELS; slice++)
      for (int index = 0; index < lines[slice].size(); index++)
        dram_watch[slice][BUCKET_BASE + 32'(line_bucket(lines[slice][index], table_size))] = 1'b0;
    for (int round = 0; round < 16; round++) begin
      waiting = 1'b0;
      for (int slice = 0; slice < CHANNELS; slice++)
        if (!all_fetched(slice)) begin
          push(1'b1, 1'b0, lone_line(region, slice, sets[slice]), 0);
          waiting = 1'b1;
        end
      if (!waiting)
        break;
      wait_drained(5000);
      wait_cycles(250);
    end
    for (int slice = 0; slice < CHANNELS; slice++)
      for (int index = 0; index < lines[slice].size(); index++) begin
        address = BUCKET_BASE + 32'(line_bucket(lines[slice][index], table_size));
        if (!dram_watch[slice][address])
          fail($sformatf("channel %0d: no write-back of line %0h, %s, after 16 first writes into set %0d",
                         slice, lines[slice][index], what, sets[slice]));
      end
    for (int slice = 0; slice < CHANNELS; slice++)
      dram_watch[slice].delete();
    wait_quiet();
  endtask

  function automatic bit all_fetched(input int slice);
    bit watched[logic [31:0]];
    watched = dram_watch[slice];
    foreach (watched[address])
      if (!watched[address])
        return 1'b0;
    return 1'b1;
  endfunction

  // ==========================================================================
  // limits: register rules, full bucket, epoch wrap, free list
  // ==========================================================================

  // Bucket fetch latencies of the full-bucket drop beside a bucket write, one
  // for each channel in each round. The drop meets a bucket write at one
  // latency in every seven, so eight in a row leave no phase out.
  localparam int FULL_DROP_ROUNDS = 2;
  localparam int FULL_DROP_LATENCIES [FULL_DROP_ROUNDS][CHANNELS] = '{'{151, 152, 153, 154}, '{155, 156, 157, 158}};

  task automatic apb_refusal(input bit write, input logic [11:0] address);
    logic [31:0] data;
    bit          error;
    bit          aborted;
    apb_transfer(write, address, 32'hFFFF_FFFF, data, error, aborted);
    if (!error || data !== '0)
      fail($sformatf("APB %s of undefined address %03h: error %0b, data %08h",
                     write ? "write" : "read", address, error, data));
  endtask

  // Opens of an idle region in batches of COMMAND writes without waiting for
  // each. A write that meets a running command is ignored, so the epoch
  // tells how many were taken.
  task automatic epoch_count_up(input int region, input int target);
    logic [31:0] status;
    logic [31:0] epoch;
    int          taken;
    while (board.epoch[region] != target) begin
      for (int count = 0; count < 16 && count < target - board.epoch[region]; count++)
        reg_write(REG_COMMAND, (32'(OP_OPEN) << 8) | 32'(region));
      do
        reg_read(REG_STATUS, status);
      while (status[STATUS_CMD_BUSY]);
      reg_read(REG_EPOCH + 12'(4 * region), epoch);
      taken = int'(epoch[7:0]) - board.epoch[region];
      if (taken <= 0 || taken > 16 || epoch[31:8] != '0)
        fail($sformatf("EPOCH[%0d] reads %08h after open commands from epoch %0d", region, epoch,
                       board.epoch[region]));
      repeat (taken)
        board.command_done(region, OP_OPEN);
    end
  endtask

  // Eight logged lines of another set fill the bucket of X. X is evicted and
  // the response to its write-back fetch is held, while a live read and a
  // snapshot read of X wait behind a stalled DRAM port. When the fetch
  // returns, the bucket is full and X is dropped. Snapshot reads of the
  // region from then on, in the slice, get an error before LOST_REGIONS is
  // set; one that looked X up in the victim buffer before may still return
  // the logged copy, and none may return the line written after the open.
  task automatic slice_lost_bit(input int region, input int slice);
    logic [31:0] fillers[$];
    logic [31:0] evictors[$];
    logic [31:0] line;
    logic [31:0] status;
    int          bucket;
    int          set;

    open_region(region);
    lines_in_set(region, slice, random.below(INDEX_SETS), 12, 1'b1, fillers);
    bucket = line_bucket(fillers[0], table_size);
    foreach (fillers[index])
      push(1'b1, 1'b0, fillers[index], 0);
    wait_quiet();
    do
      set = random.below(INDEX_SETS);
    while (set == line_set(fillers[0]));
    line = line_by_bucket(region, slice, set, bucket, 1'b1);
    push(1'b1, 1'b0, line, 0);
    wait_quiet();

    hold_reads(slice, BUCKET_BASE + 32'(bucket));
    for (int count = 0; count < 8 && !dram_hold_seen[slice]; count++) begin
      evictors.push_back(line_by_bucket(region, slice, set, bucket, 1'b0));
      push(1'b1, 1'b0, evictors[count], 0);
      wait_drained(5000);
      if (count >= 3)
        wait_cycles(250);
    end
    wait_held_read(slice);

    board.loss_pending[region]  = 1'b1;
    dram_setting[slice].stall_start = cycle + 1;
    dram_setting[slice].stall_end   = cycle + 200;
    push(1'b0, 1'b0, line, 0);
    push(1'b0, 1'b1, line, 0);
    // A miss whose bucket fetch waits behind the stalled port, so that its
    // bucket returns after the loss
    push(1'b0, 1'b1, line_by_bucket(region, slice, random.below(INDEX_SETS), bucket, 1'b0), 0);
    wait_cycles(60);
    release_reads(slice);
    for (int delay = 0; delay < 40; delay += 3) begin
      push_at(1'b0, 1'b1, line, cycle + 2 + delay);
      push_at(1'b0, 1'b1, fillers[delay % 12], cycle + 3 + delay);
    end
    wait_quiet();
    reg_read(REG_STATUS, status);
    if (!status[STATUS_BUCKET_FULL])
      fail("STATUS.BUCKET_FULL not set after the held write-back met a full bucket");
    board.loss_pending[region] = 1'b0;
    board.lost[region]         = 1'b1;
    board.sticky[STATUS_BUCKET_FULL] = 1'b1;
    checkpoint("loss seen by the slice");
    push(1'b0, 1'b1, line, 0);
    push(1'b0, 1'b1, fillers[0], 0);
    wait_drained(5000);
    clear_sticky(32'(1) << STATUS_BUCKET_FULL);
    close_region(region);
  endtask

  task automatic test_limits();
    logic [31:0] lines[$];
    logic [31:0] set_lines[$];
    logic [31:0] full_lines[$];
    logic [31:0] wrap_lines[$];
    logic [31:0] neighbours[$];
    logic [31:0] status;
    longint      issued;
    longint      base;
    int          lost_neighbours[$];

    // ---- Register rules before initialization
    power_up_resets();
    check_reset_registers();
    reg_write(REG_TABLE_SIZE, 32'd7);
    reg_write(REG_TABLE_SIZE, 32'd25);
    reg_expect(REG_TABLE_SIZE, 32'hFFFF_FFFF, 32'd16, "TABLE_SIZE after values out of range");
    reg_write(REG_COMMAND, (32'(OP_OPEN) << 8) | 32'd3);
    reg_expect(REG_EPOCH + 12'(4 * 3), 32'hFFFF_FFFF, 32'h0, "EPOCH[3] after a command before initialization");
    reg_expect(REG_STATUS, 32'hFFFF_FFFF, 32'h0, "STATUS after a command before initialization");
    apb_refusal(1'b0, 12'h068);
    apb_refusal(1'b1, 12'h0FC);
    apb_refusal(1'b0, 12'h800);
    apb_refusal(1'b1, 12'hFFC);
    apb_refusal(1'b0, 12'h009);
    apb_refusal(1'b1, 12'h016);
    reg_write(REG_ID, 32'h0);
    reg_write(REG_EPOCH, 32'hFF);
    reg_write(REG_FREE_COUNT, 32'h1FF);
    reg_write(REG_REGION_ENABLE, 32'hFFFF);
    reg_write(REG_MBIST_RESULT, 32'h7F_FFFF);
    reg_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after a write");
    reg_expect(REG_EPOCH, 32'hFFFF_FFFF, 32'h0, "EPOCH[0] after a write");
    reg_expect(REG_FREE_COUNT, 32'hFFFF_FFFF, 32'h0, "FREE_COUNT after a write");
    reg_expect(REG_REGION_ENABLE, 32'hFFFF_FFFF, 32'h0, "REGION_ENABLE after a write");
    reg_expect(REG_MBIST_RESULT, 32'hFFFF_FFFF, 32'h0, "MBIST_RESULT after a write");
    reg_expect(REG_CONTROL, 32'hFFFF_FFFF, 32'h0, "CONTROL");
    reg_expect(REG_COMMAND, 32'hFFFF_FFFF, 32'h0, "COMMAND");
    set_irq_enable(32'hFFFF_FFFF);
    reg_expect(REG_IRQ_ENABLE, 32'hFFFF_FFFF, STATUS_STICKY, "IRQ_ENABLE");

    // ---- MBIST_START and INIT_START during initialization are ignored
    fork
      start_init(8);
      begin
        wait (initializing);
        reg_write(REG_CONTROL, 32'(1) << CONTROL_MBIST_START);
        reg_write(REG_CONTROL, 32'(1) << CONTROL_INIT_START);
      end
    join
    reg_expect(REG_STATUS, 32'hFFFF_FFFF, 32'(1) << STATUS_INIT_DONE, "STATUS after initialization");
    issued = dram_requests[0] + dram_requests[1] + dram_requests[2] + dram_requests[3];
    reg_write(REG_CONTROL, 32'(1) << CONTROL_INIT_START);
    reg_write(REG_TABLE_SIZE, 32'd12);
    reg_write(REG_COMMAND, 32'h0000_0007);
    reg_write(REG_COMMAND, 32'h0000_0307);
    wait_cycles(300);
    if (dram_requests[0] + dram_requests[1] + dram_requests[2] + dram_requests[3] != issued)
      fail("DRAM requests after an INIT_START written with INIT_DONE set");
    reg_expect(REG_TABLE_SIZE, 32'hFFFF_FFFF, 32'd8, "TABLE_SIZE written after INIT_START");
    checkpoint("register rules");

    // ---- A command or MBIST_START while a command drains is ignored
    open_region(7);
    for (int count = 0; count < 24; count++)
      push(1'b1, 1'b0, fresh_line(7, 0), 0);
    dram_setting[0].stall_start = cycle + 20;
    dram_setting[0].stall_end   = cycle + 1500;
    wait_cycles(60);
    hold_region(10);
    reg_write(REG_COMMAND, (32'(OP_OPEN) << 8) | 32'd10);
    reg_read(REG_STATUS, status);
    if (!status[STATUS_CMD_BUSY])
      fail("STATUS.CMD_BUSY clear while a command drains behind a stalled DRAM port");
    reg_write(REG_COMMAND, (32'(OP_OPEN) << 8) | 32'd11);
    reg_write(REG_CONTROL, 32'(1) << CONTROL_MBIST_START);
    do begin
      reg_read(REG_STATUS, status);
      if (cycle > dram_setting[0].stall_end + 20000)
        fail($sformatf("command still busy 20000 cycles after the DRAM port resumed (STATUS %08h);%s", status, dram_state()));
    end while (status[STATUS_CMD_BUSY]);
    board.command_done(10, OP_OPEN);
    blocked_region = -1;
    clear_sticky(32'(1) << STATUS_CMD_DONE);
    checkpoint("command during a drain");

    // ---- Full bucket: nine dirty entries evicted into one bucket of eight,
    // in every slice. Regions whose number differs from it in one bit stay
    // open beside the lost one.
    open_region(2);
    open_region(4);
    open_region(14);
    open_region(6);
    lost_neighbours = '{7, 4, 2, 14};
    base = cycle + 4;
    for (int slice = 0; slice < CHANNELS; slice++) begin
      lines_in_set(6, slice, random.below(INDEX_SETS), 13, 1'b1, set_lines);
      foreach (set_lines[index])
        push_at(1'b1, 1'b0, set_lines[index], base + 24 * index + 6 * slice);
      if (slice == 1)
        lines = set_lines;
      else
        full_lines = {full_lines, set_lines};
    end
    wait_quiet();
    reg_read(REG_STATUS, status);
    if (!status[STATUS_BUCKET_FULL])
      fail("STATUS.BUCKET_FULL not set after nine evictions into one bucket");
    board.lost[6] = 1'b1;
    board.sticky[STATUS_BUCKET_FULL] = 1'b1;
    checkpoint("full bucket");
    read_back(lines, 1'b1);
    for (int slice = 0; slice < CHANNELS; slice++)
      foreach (lost_neighbours[index])
        push(1'b0, 1'b1, fresh_line(lost_neighbours[index], slice), 0);
    read_back(full_lines, 1'b0);
    checkpoint("writes to a lost region");
    clear_sticky(32'(1) << STATUS_BUCKET_FULL);
    check_irq("after clearing BUCKET_FULL");
    // Six first writes evict the four stale ways and two new entries, whose
    // write-backs replace stale entries of the bucket
    open_region(6);
    read_back(lines, 1'b0);
    lines = lines[0:5];
    read_back(lines, 1'b1);
    checkpoint("region reopened after a full bucket");

    // ---- A loss seen by the slice before LOST_REGIONS shows it
    slice_lost_bit(11, 2);

    // ---- Epoch wrap: 256 commands, the last scrubbing the index and buckets
    open_region(9);
    for (int slice = 0; slice < CHANNELS; slice++) begin
      lines_in_set(9, slice, random.below(INDEX_SETS), 6, 1'b0, lines);
      foreach (lines[index])
        wrap_lines.push_back(lines[index]);
    end
    foreach (wrap_lines[index])
      push(1'b1, 1'b0, wrap_lines[index], 0);

    // Dirty entries of another region in the next set of each, which the
    // scrub passes over
    open_region(12);
    for (int slice = 0; slice < CHANNELS; slice++) begin
      lines_in_set(12, slice, (line_set(wrap_lines[6 * slice]) + 1) % INDEX_SETS, 4, 1'b0, set_lines);
      foreach (set_lines[index]) begin
        push(1'b1, 1'b0, set_lines[index], 0);
        neighbours.push_back(set_lines[index]);
      end
    end
    wait_quiet();
    snapshot_command(9, OP_CLOSE, 1'b0);
    snapshot_command(9, OP_OPEN, 1'b0);
    epoch_count_up(9, 255);
    reg_expect(REG_STATUS, 32'(1) << STATUS_EPOCH_SCRUB, 32'h0, "EPOCH_SCRUB before the wrap");
    snapshot_command(9, OP_OPEN, 1'b0);
    checkpoint("epoch wrap");
    clear_sticky((32'(1) << STATUS_EPOCH_SCRUB) | (32'(1) << STATUS_CMD_DONE));
    check_irq("after clearing EPOCH_SCRUB");
    open_region(9);
    read_back(wrap_lines, 1'b1);
    checkpoint("epoch reused after the scrub");

    // Those entries evicted after the scrub are written back
    for (int slice = 0; slice < CHANNELS; slice++) begin
      lines_in_set(12, slice, line_set(neighbours[4 * slice]), 5, 1'b0, set_lines);
      foreach (set_lines[index])
        push(1'b1, 1'b0, set_lines[index], 0);
    end
    wait_quiet();
    read_back(neighbours, 1'b0);
    checkpoint("other regions kept by the scrub");

    // ---- Segments return to the free list on close
    close_region(9);
    close_region(6);
    checkpoint("free list after closes");

    // ---- Victims that must leave the buffer
    lookups_before_write_backs();
    for (int round = 0; round < FULL_DROP_ROUNDS; round++)
      drop_beside_write_back(round);
  endtask

  // ==========================================================================
  // Victims of one bucket behind its lookups, and a full-bucket drop in the
  // cycle of another bucket write
  // ==========================================================================

  // Forty-eight first writes whose lines share one bucket, offered at once
  // into an empty part of the index: in slice 1 into two sets, 24 each, and
  // in slice 2 into one set. Every write misses and fetches the bucket, and
  // 40 or 44 of them evict a dirty entry back into it, more than the victim
  // buffer holds. Every write must be answered. Eight victims fit the bucket
  // and the rest are dropped, so both regions are lost.
  task automatic lookups_before_write_backs();
    logic [31:0] pair_lines[$];
    logic [31:0] single_lines[$];
    logic [31:0] first[$];
    logic [31:0] second[$];
    logic [31:0] status;
    int          pair_region;
    int          single_region;
    int          bucket;

    pair_region   = 10;
    single_region = 11;
    open_region(pair_region);
    open_region(single_region);
    set_irq_enable(32'(1) << STATUS_BUCKET_FULL);
    bucket = unused_bucket(1);
    lines_in_bucket(pair_region, 1, unused_set(1), bucket, 24, first);
    lines_in_bucket(pair_region, 1, unused_set(1), bucket, 24, second);
    foreach (first[index])
      pair_lines = {pair_lines, first[index], second[index]};
    bucket = unused_bucket(2);
    lines_in_bucket(single_region, 2, unused_set(2), bucket, 48, single_lines);

    // Write-backs may wait behind the lookups or go ahead of them, so one
    // write may wait for many round trips of the bucket
    dram_defaults();
    progress_limit = 40000;
    for (int index = 0; index < 48; index++) begin
      push(1'b1, 1'b0, pair_lines[index], 0);
      push(1'b1, 1'b0, single_lines[index], 0);
    end
    wait_answered(30000, "48 first writes into one bucket");
    wait_quiet();
    reg_read(REG_STATUS, status);
    if (!status[STATUS_BUCKET_FULL])
      fail("STATUS.BUCKET_FULL not set after 48 first writes into one bucket");
    board.lost[pair_region]   = 1'b1;
    board.lost[single_region] = 1'b1;
    board.sticky[STATUS_BUCKET_FULL] = 1'b1;
    checkpoint("first writes into one bucket");
    clear_sticky(32'(1) << STATUS_BUCKET_FULL);
    snapshot_command(pair_region, OP_OPEN, 1'b1, 4000);
    snapshot_command(single_region, OP_OPEN, 1'b1, 4000);
    reset_host_settings();
    checkpoint("regions reopened after first writes into one bucket");
  endtask

  // In each slice, twelve first writes into set S1 fill bucket B1 with eight
  // entries of one region and leave four dirty entries in S1. Four first
  // writes of another region into set S2 leave four dirty entries there,
  // whose bucket B2 is empty. Then four more first writes into S2 evict them
  // toward B2, and one more into S1 evicts an entry that finds B1 full and is
  // dropped. Bucket fetches take a set time and other reads 1 to 5 cycles,
  // and the settings of the rounds put the drop in the cycle in which a B2
  // bucket write issues in some slices. Both victims must leave the buffer:
  // the next command ends, and a later lookup of B2 is answered.
  task automatic drop_beside_write_back(input int round);
    logic [31:0] first[CHANNELS][$];
    logic [31:0] second[CHANNELS][$];
    logic [31:0] later[CHANNELS];
    logic [31:0] kept_lines[$];
    logic [31:0] status;
    int          dropped[CHANNELS];
    int          kept[CHANNELS];
    int          bucket;

    dropped = '{0, 1, 3, 5};
    kept    = '{8, 13, 15, 12};
    if (round == 0) begin
      foreach (dropped[slice]) begin
        open_region(dropped[slice]);
        open_region(kept[slice]);
      end
      set_irq_enable(32'(1) << STATUS_BUCKET_FULL);
    end
    for (int slice = 0; slice < CHANNELS; slice++) begin
      bucket = unused_bucket(slice);
      lines_in_bucket(dropped[slice], slice, unused_set(slice), bucket, 13, first[slice]);
      bucket = unused_bucket(slice);
      lines_in_bucket(kept[slice], slice, unused_set(slice), bucket, 8, second[slice]);
      later[slice] = line_by_bucket(kept[slice], slice, unused_set(slice), bucket, 1'b1);
    end

    // ---- B1 full and both sets dirty, on a fast memory
    for (int channel = 0; channel < CHANNELS; channel++)
      dram_setting[channel].latency = 20;
    for (int slice = 0; slice < CHANNELS; slice++)
      for (int index = 0; index < 12; index++)
        push(1'b1, 1'b0, first[slice][index], 0);
    wait_quiet();
    for (int slice = 0; slice < CHANNELS; slice++)
      for (int index = 0; index < 4; index++)
        push(1'b1, 1'b0, second[slice][index], 0);
    wait_quiet();

    // ---- Evictions toward B2, then one toward the full B1
    $write("full-bucket drop, round %0d: bucket fetches answered in", round);
    for (int channel = 0; channel < CHANNELS; channel++) begin
      dram_setting[channel].latency        = 1;
      dram_setting[channel].jitter         = 4;
      dram_setting[channel].bucket_latency = FULL_DROP_LATENCIES[round][channel];
      $write(" %0d", FULL_DROP_LATENCIES[round][channel]);
    end
    $display(" cycles");
    progress_limit = 6000;
    for (int slice = 0; slice < CHANNELS; slice++) begin
      for (int index = 4; index < 8; index++)
        push(1'b1, 1'b0, second[slice][index], 0);
      push(1'b1, 1'b0, first[slice][12], 0);
    end
    wait_answered(4000, $sformatf("full-bucket drop, round %0d", round));
    wait_quiet();
    for (int channel = 0; channel < CHANNELS; channel++) begin
      dram_setting[channel].latency        = 20;
      dram_setting[channel].jitter         = 0;
      dram_setting[channel].bucket_latency = 0;
    end

    reg_read(REG_STATUS, status);
    if (!status[STATUS_BUCKET_FULL])
      fail("STATUS.BUCKET_FULL not set after an eviction into a full bucket");
    foreach (dropped[slice])
      board.lost[dropped[slice]] = 1'b1;
    board.sticky[STATUS_BUCKET_FULL] = 1'b1;
    checkpoint("full-bucket drop");
    clear_sticky(32'(1) << STATUS_BUCKET_FULL);

    // ---- The victim buffer is empty again, so the command drains
    foreach (dropped[slice])
      snapshot_command(dropped[slice], OP_OPEN, 1'b1, 4000);
    foreach (later[slice])
      push(1'b1, 1'b0, later[slice], 0);
    wait_answered(4000, $sformatf("lookups after the full-bucket drop, round %0d", round));
    reset_host_settings();
    foreach (second[slice])
      kept_lines = {kept_lines, second[slice]};
    read_back(kept_lines, 1'b0);
    dram_defaults();
    checkpoint("after a full-bucket drop");
  endtask

  // ==========================================================================
  // open_traffic: commands and register reads under host traffic
  // ==========================================================================

  task automatic test_open_traffic();
    bit          traffic_done;
    logic [31:0] value;

    power_up(8, 1'b1);
    open_regions(0, 5);
    set_irq_enable(32'(1) << STATUS_BUCKET_FULL);
    gap_percent  = 10;
    traffic_done = 1'b0;
    fork
      begin
        for (int batch = 0; batch < 8; batch++) begin
          push_mix(450, 30, 35, 30, 60, 0, 9, 4'hF, 500);
          while (request_queue.size() > 100)
            wait_cycles(8);
        end
        wait_drained(60000);
        traffic_done = 1'b1;
      end
      begin
        while (!traffic_done) begin
          wait_cycles(150 + random.below(400));
          if (!traffic_done) begin
            int region;
            region = random.below(10);
            snapshot_command(region, (board.enabled[region] && random.chance(30)) ? OP_CLOSE : OP_OPEN, 1'b1);
          end
        end
      end
      begin
        while (!traffic_done) begin
          reg_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID under traffic");
          reg_expect(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 32'(1) << STATUS_BUCKET_FULL, "IRQ_ENABLE under traffic");
          reg_expect(REG_LOST_REGIONS, 32'hFFFF_FFFF, 32'h0, "LOST_REGIONS under traffic");
          reg_expect(REG_TABLE_SIZE, 32'hFFFF_FFFF, 32'd8, "TABLE_SIZE under traffic");
          reg_read(REG_STATUS, value);
          if (value[STATUS_MBIST_BUSY] || !value[STATUS_INIT_DONE] || value[STATUS_BUCKET_FULL])
            fail($sformatf("STATUS %08h under traffic", value));
          if (blocked_region < 0) begin
            reg_read(REG_REGION_ENABLE, value);
            if (blocked_region < 0 && value[15:0] !== board.enable_mask())
              fail($sformatf("REGION_ENABLE %04h under traffic, expected %04h", value[15:0], board.enable_mask()));
          end
        end
      end
    join
    checkpoint("open and close under traffic");
  endtask

  // ==========================================================================
  // reset_core: core reset alone in mid-traffic
  // ==========================================================================

  task automatic test_reset_core();
    logic [31:0] stale[$];
    logic [31:0] data;
    bit          error;
    bit          aborted;
    real         offsets[$];
    longint      accepted_before;

    offsets = '{0.1, 0.3, 0.45, 0.2};
    power_up(8, 1'b1);
    for (int phase = 0; phase < 11; phase++) begin
      open_region(0);
      if (phase % 3 == 0)
        stale_bucket_setup(1, stale);
      else
        stale.delete();
      push_mix(300, 35, 35, 25, 50, 0, 3, 4'hF, 200);
      wait_cycles(50 + random.below(200));
      case (phase)
        0, 3, 5: reset_at_phase(phase, 2000, offsets[phase % 4]);
        1: begin
          // Host port closed by a full response path
          rsp_hold_start = cycle;
          rsp_hold_end   = cycle + 3000;
          progress_limit = 6000;
          reset_at_phase(1, 2500, offsets[phase % 4]);
        end
        2: begin
          rsp_ready_percent = 40;
          reset_at_phase(2, 2000, offsets[phase % 4]);
        end
        4: begin
          // DRAM port stalled with reads outstanding
          dram_setting[1].stall_start = cycle + 2;
          dram_setting[1].stall_end   = cycle + 400;
          reset_at_phase(4, 350, offsets[phase % 4]);
        end
        6: begin
          // In the middle of initialization
          core_reset(CORE_RESET_CYCLES, 0.25);
          reset_host_settings();
          dram_defaults();
          manual_init_start();
          wait_cycles(300);
          core_reset(CORE_RESET_CYCLES, 0.35);
        end
        7: begin
          // While a snapshot command drains
          fork
            snapshot_command(2, OP_OPEN, 1'b1);
            begin
              wait_cycles(20);
              core_reset(CORE_RESET_CYCLES, 0.15);
            end
          join
        end
        8: begin
          // In each half cycle of an APB transfer
          for (int offset = 0; offset < 8; offset++) begin
            fork
              begin
                apb_transfer(offset % 2, REG_IRQ_ENABLE, 32'h0000_1000, data, error, aborted);
                if (aborted)
                  fail("APB transfer abandoned by a core reset alone");
                if (error && offset % 2 == 0 && data !== '0)
                  fail("APB transfer cut by a core reset returned data");
              end
              begin
                @(posedge apb_clk);
                #(APB_PERIOD_NS * (0.5 * offset) + 0.7);
                core_reset(CORE_RESET_CYCLES, 0.4);
              end
            join
            wait_cycles(30);
            reg_expect(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h0, "IRQ_ENABLE after a core reset");
          end

          // While a read of ID waits for its acknowledge, after a read of
          // another value. It ends with ID, or with an error and no data.
          for (int offset = 0; offset < 6; offset++) begin
            reg_read(REG_TABLE_SIZE, data);
            fork
              begin
                apb_transfer(1'b0, REG_ID, '0, data, error, aborted);
                if (aborted || (error ? data !== '0 : data !== ID_VALUE))
                  fail($sformatf("ID read cut by a core reset %0.1f ns into its access phase: error %0b, data %08h",
                                 0.3 + 3.3 * offset, error, data));
              end
              begin
                wait (apb_penable);
                @(posedge apb_clk);
                #(0.3 + 3.3 * offset);
                core_reset(CORE_RESET_CYCLES, 0.4);
              end
            join
            wait_cycles(30);
          end
        end
        10: begin
          // With an evicted entry in every victim buffer
          victims_held(0);
          core_reset(CORE_RESET_CYCLES, 0.3);
        end
        default: begin
          // In the first cycle in which the host port is open again
          core_reset(CORE_RESET_CYCLES, 0.3);
          reset_host_settings();
          dram_defaults();
          push_early_requests();
          accepted_before = board.accepted;
          manual_init_start();
          for (int count = 0; count < 20000 && board.accepted == accepted_before; count++)
            @(posedge core_clk);
          if (board.accepted == accepted_before)
            fail("host port not open after initialization");
          #(core_period_ns * 0.3);
          core_reset(CORE_RESET_CYCLES, 0.3);
        end
      endcase
      recover_from_core_reset();
      wait_drained(60000);
      stale_bucket_check(1, stale);
      if (phase % 3 == 0 || phase >= 9)
        checkpoint($sformatf("core reset in phase %0d", phase));
    end
  endtask

  // First writes into one set of every slice until a logged line is
  // evicted, with the fetch of its bucket for the write-back held
  task automatic victims_held(input int region);
    logic [31:0] lines[CHANNELS];
    int          sets[CHANNELS];
    int          buckets[CHANNELS];
    bit          waiting;

    wait_quiet();
    for (int slice = 0; slice < CHANNELS; slice++) begin
      sets[slice]    = random.below(INDEX_SETS);
      lines[slice]   = line_by_bucket(region, slice, sets[slice], -1, 1'b0);
      buckets[slice] = line_bucket(lines[slice], table_size);
      push(1'b1, 1'b0, lines[slice], 0);
    end
    wait_quiet();

    for (int slice = 0; slice < CHANNELS; slice++)
      hold_reads(slice, BUCKET_BASE + 32'(buckets[slice]));
    for (int count = 0; count < 8; count++) begin
      waiting = 1'b0;
      for (int slice = 0; slice < CHANNELS; slice++)
        if (!dram_hold_seen[slice]) begin
          push(1'b1, 1'b0, line_by_bucket(region, slice, sets[slice], buckets[slice], 1'b0), 0);
          waiting = 1'b1;
        end
      if (!waiting)
        break;
      wait_drained(5000);
      if (count >= 3)
        wait_cycles(250);
    end
    for (int slice = 0; slice < CHANNELS; slice++)
      wait_held_read(slice);
  endtask

  // ==========================================================================
  // reset_apb: APB reset alone, at each cycle of a transfer
  // ==========================================================================

  task automatic test_reset_apb();
    bit          traffic_done;
    logic [31:0] data;
    logic [31:0] enable_value;
    bit          error;
    bit          aborted;

    // ---- APB reset while initialization runs
    power_up_resets();
    check_reset_registers();
    push_early_requests();
    fork
      start_init(8);
      begin
        wait (initializing);
        wait_cycles(40 + random.below(200));
        apb_reset(APB_RESET_CYCLES, 0.6);
      end
    join
    open_regions(0, 3);
    set_irq_enable(32'(1) << STATUS_CMD_DONE);
    snapshot_command(4, OP_OPEN, 1'b0);

    traffic_done = 1'b0;
    fork
      begin
        for (int batch = 0; batch < 8; batch++) begin
          push_mix(300, 35, 35, 25, 50, 0, 4, 4'hF, 300);
          while (request_queue.size() > 60)
            wait_cycles(8);
        end
        wait_drained(60000);
        traffic_done = 1'b1;
      end
      begin
        // ---- In each half cycle of a transfer, under host traffic
        for (int offset = 0; offset < 14; offset++) begin
          enable_value = (offset % 3 == 0) ? 32'h0 : (32'(1) << STATUS_CMD_DONE);
          fork
            apb_transfer(offset % 2, (offset % 4 < 2) ? REG_IRQ_ENABLE : REG_STATUS,
                         (offset % 4 < 2) ? enable_value : 32'h0, data, error, aborted);
            begin
              @(posedge apb_clk);
              #(APB_PERIOD_NS * (0.5 * offset) + 0.3 * (offset % 3) + 0.4);
              apb_reset(APB_RESET_CYCLES, 0.6 + 0.1 * (offset % 4));
            end
          join
          if (offset % 3 == 1) begin
            // A transfer offered during the reset is not taken
            fork
              apb_reset(2 * APB_RESET_CYCLES, 0.9);
              begin
                #1.0;
                apb_transfer(1'b1, REG_IRQ_ENABLE, 32'h0, data, error, aborted);
                if (!aborted)
                  fail("APB transfer completed during an APB reset");
              end
            join
          end
          // First cycle after the reset ends
          reg_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after an APB reset");
          reg_read(REG_IRQ_ENABLE, data);
          if (data !== irq_enable && data !== (enable_value & STATUS_STICKY))
            fail($sformatf("IRQ_ENABLE %08h after an abandoned write", data));
          set_irq_enable(32'(1) << STATUS_CMD_DONE);
          check_irq("after an APB reset");
          wait_cycles(random.below(100));
        end

        // ---- While a command runs
        fork
          snapshot_command(3, OP_OPEN, 1'b0);
          begin
            wait (blocked_region == 3);
            repeat (3 + random.below(6)) @(posedge apb_clk);
            apb_reset(APB_RESET_CYCLES, 0.5);
          end
        join
      end
    join
    checkpoint("APB resets under traffic");

    // ---- While MBIST runs
    push_mix(400, 35, 35, 25, 50, 0, 4, 4'hF, 300);
    wait_cycles(100);
    fork
      run_mbist('0);
      begin
        wait (host_closed_until == NEVER);
        wait_cycles(600);
        apb_reset(APB_RESET_CYCLES, 0.2);
      end
    join
    open_regions(0, 3);
    push_mix(300, 35, 35, 25, 50, 0, 4, 4'hF, 300);
    checkpoint("APB reset during MBIST");
  endtask

  // ==========================================================================
  // reset_both: both resets together in mid-traffic
  // ==========================================================================

  task automatic test_reset_both();
    logic [31:0] stale[$];
    logic [31:0] data;
    bit          error;
    bit          aborted;

    shift_out_watch = 1'b1;
    power_up(8, 1'b1);
    for (int variant = 0; variant < 6; variant++) begin
      open_region(0);
      if (variant % 2 == 0)
        stale_bucket_setup(1, stale);
      else
        stale.delete();
      push_mix(300, 35, 35, 25, 50, 0, 3, 4'hF, 200);
      wait_cycles(80 + random.below(200));
      #(core_period_ns * 0.1 * (variant + 1));
      case (variant)
        0: both_resets(0.2, 0.7);
        1: begin
          // Core held past the APB reset: APB transfers end with an error
          apb_rst_n    = 1'b0;
          fork
            core_reset(20 * CORE_RESET_CYCLES, 0.1);
            begin
              repeat (APB_RESET_CYCLES) @(posedge apb_clk);
              #0.3;
              apb_rst_n    = 1'b1;
              apb_transfer(1'b0, REG_ID, '0, data, error, aborted);
              if (!error || data !== '0)
                fail($sformatf("APB read in core reset: error %0b, data %08h", error, data));
              apb_transfer(1'b1, REG_IRQ_ENABLE, 32'hFFFF_FFFF, data, error, aborted);
              if (!error)
                fail("APB write in core reset answered without an error");
            end
          join
        end
        2: begin
          // Core first, APB while the core is in reset
          fork
            core_reset(CORE_RESET_CYCLES, 0.3);
            begin
              wait_cycles(7);
              apb_reset(APB_RESET_CYCLES, 0.2);
            end
          join
        end
        3: begin
          // APB first, core during the APB reset
          fork
            apb_reset(APB_RESET_CYCLES, 0.5);
            begin
              repeat (2) @(posedge apb_clk);
              core_reset(CORE_RESET_CYCLES, 0.25);
            end
          join
        end
        4: begin
          // Both during an APB transfer
          fork
            apb_transfer(1'b0, REG_STATUS, '0, data, error, aborted);
            begin
              repeat (2) @(posedge apb_clk);
              #3.3;
              both_resets(0.35, 0.15);
            end
          join
        end
        default: begin
          // Both during initialization
          both_resets(0.2, 0.2);
          reset_host_settings();
          dram_defaults();
          manual_init_start();
          wait_cycles(200);
          both_resets(0.4, 0.6);
        end
      endcase
      if (variant == 0)
        check_reset_registers();
      recover_from_core_reset();
      wait_drained(60000);
      stale_bucket_check(1, stale);
      if (variant % 2 == 1)
        checkpoint($sformatf("both resets, variant %0d", variant));
    end
  endtask

  // ==========================================================================
  // mbist: MBIST before initialization and under traffic, with the fault
  // named by +sve_sram_fault
  // ==========================================================================

  task automatic test_mbist();
    string kind;

    kind = "";
    void'($value$plusargs("sve_sram_fault=%s", kind));
    fault_mask    = fault_bits(kind);
    test_clock_on = 1'b1;
    #0.1;
    core_rst_n = 1'b0;
    apb_rst_n  = 1'b0;
    check_shift_clock();
    init_in_test_mode();

    // ---- Before the first initialization
    power_up_resets();
    check_reset_registers();
    push_early_requests();
    table_size = 8;
    run_mbist(fault_mask);

    // ---- Under traffic
    set_irq_enable(32'(1) << STATUS_SNAPSHOTS_DISCARDED);
    open_regions(0, 3);
    push_mix(600, 30, 40, 25, 50, 0, 5, 4'hF, 200);
    wait_cycles(300);
    run_mbist(fault_mask);
    open_regions(0, 3);
    push_mix(600, 30, 40, 25, 50, 0, 5, 4'hF, 200);
    checkpoint("traffic after MBIST");
  endtask

  // ==========================================================================
  // stress: reordering memory, stalls, full response path, MBIST
  // ==========================================================================

  task automatic test_stress();
    logic [31:0] lines[$];
    logic [31:0] line;
    longint      start;
    int          waiting;

    power_up(8, 1'b1);
    open_regions(0, 7);
    set_irq_enable(STATUS_STICKY);

    // ---- Reordering memory with ready stalls, host with gaps
    for (int channel = 0; channel < CHANNELS; channel++) begin
      dram_setting[channel].jitter        = 60;
      dram_setting[channel].ready_percent = 85;
    end
    gap_percent       = 5;
    rsp_ready_percent = 70;
    push_mix(1000, 30, 40, 25, 60, 0, 9, 4'hF, 400);
    checkpoint("reordering memory");

    // ---- host_rsp_ready low past the staging, both pairs returning in the
    // same cycles
    for (int channel = 0; channel < CHANNELS; channel++) begin
      dram_setting[channel].jitter        = 0;
      dram_setting[channel].ready_percent = 100;
      dram_setting[channel].burst_period  = 32;
      dram_setting[channel].burst_length  = 8;
    end
    gap_percent       = 0;
    rsp_ready_percent = 100;
    progress_limit    = 8000;
    push_mix(700, 70, 15, 15, 40, 0, 9, 4'hF, 400);
    wait_cycles(20);
    rsp_hold_start = cycle + 40;
    rsp_hold_end   = cycle + 40 + 12 * STAGING_LINES + 800;
    wait_drained(60000);
    dram_defaults();
    reset_host_settings();
    checkpoint("response path full");

    // ---- A backlog of responses in one slice of each pair under a slow
    // host: live reads of the other slice still pass it at the pair merge
    for (int side = 0; side < 2; side++) begin
      rsp_ready_percent = 25;
      for (int count = 0; count < 600; count++)
        push(1'b0, 1'b0, fresh_line(random.below(16), 2 * (count % 2) + side), 0);
      wait_drained_queue();
      wait_cycles(250);
      lines.delete();
      for (int count = 0; count < 4; count++) begin
        lines.push_back(fresh_line(random.below(16), 2 * (count % 2) + 1 - side));
        push(1'b0, 1'b0, lines[count], 0);
      end
      wait_drained_queue();
      start = cycle;
      do begin
        wait_cycles(8);
        waiting = 0;
        foreach (board.pending[tag])
          foreach (lines[index])
            if (board.pending[tag].line == lines[index])
              waiting++;
        if (waiting > 0 && cycle - start > 800)
          fail($sformatf("%0d live reads held behind the other slice of their pair for %0d cycles",
                         waiting, cycle - start));
      end while (waiting > 0);
      wait_drained(60000);
      reset_host_settings();
    end
    checkpoint("pair merge under a slow host");

    // ---- One DRAM port stalled for 400 cycles under a write burst
    for (int count = 0; count < 180; count++) begin
      line = fresh_line(random.below(8), 2);
      lines.push_back(line);
      push(1'b1, 1'b0, line, 0);
      if (count % 3 == 0)
        push(1'b1, 1'b0, lines[random.below(lines.size())], 0);
    end
    dram_setting[2].stall_start = cycle + 30;
    dram_setting[2].stall_end   = cycle + 430;
    push_mix(300, 40, 40, 20, 50, 0, 7, 4'hB, 400);
    wait_drained(60000);
    read_back(lines, 1'b0);
    checkpoint("stalled DRAM port");

    // ---- Commands under reordering traffic
    for (int channel = 0; channel < CHANNELS; channel++)
      dram_setting[channel].jitter = 30;
    push_mix(400, 30, 40, 25, 60, 0, 9, 4'hF, 400);
    wait_cycles(100);
    open_region(2);
    close_region(6);
    open_region(9);
    wait_drained(60000);
    dram_defaults();
    checkpoint("commands under reordering");

    // ---- MBIST started under traffic passes, and needs initialization. The
    // memory refuses requests at random, so the bucket clears queue up.
    for (int channel = 0; channel < CHANNELS; channel++)
      dram_setting[channel].ready_percent = 60;
    push_mix(500, 30, 40, 25, 60, 0, 9, 4'hF, 400);
    wait_cycles(150);
    run_mbist('0);
    dram_defaults();
    open_regions(0, 1);
    push_mix(300, 30, 40, 25, 60, 0, 5, 4'hF, 400);
    checkpoint("traffic after MBIST");
  endtask
