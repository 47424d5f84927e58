// ============================================================================
// sve_tb_pkg.sv : testbench constants, random source and reference model
// ============================================================================

package sve_tb_pkg;

  // ==========================================================================
  // Design constants
  // ==========================================================================

  // ---- Sizes --------------------------------------------------------------
  localparam int TRACKER_ENTRIES        = 112;
  localparam int CHANNELS               = 4;
  localparam int REGIONS                = 16;
  localparam int SEGMENTS               = 256;
  localparam int INDEX_SETS             = 256;
  localparam int STAGING_LINES          = 64;

  // ---- Timing -------------------------------------------------------------
  localparam int DRAM_LATENCY           = 200;
  localparam int LONGEST_DRAM_RESPONSE  = 1024;
  localparam int CORE_RESET_CYCLES      = 40;
  localparam int APB_RESET_CYCLES       = 4;
  localparam int HIT_LATENCY_LIMIT      = 8;
  localparam real APB_PERIOD_NS         = 10.0;
  localparam real TEST_PERIOD_NS        = 2.5;

  // ---- DRAM address map ---------------------------------------------------
  localparam logic [31:0] LOG_BASE      = 32'h4000_0000;
  localparam logic [31:0] LOG_END       = 32'h4100_0000;
  localparam logic [31:0] BUCKET_BASE   = 32'h8000_0000;

  // ---- Register offsets ---------------------------------------------------
  localparam logic [11:0] REG_ID            = 12'h000;
  localparam logic [11:0] REG_CONTROL       = 12'h004;
  localparam logic [11:0] REG_STATUS        = 12'h008;
  localparam logic [11:0] REG_IRQ_ENABLE    = 12'h00C;
  localparam logic [11:0] REG_TABLE_SIZE    = 12'h010;
  localparam logic [11:0] REG_COMMAND       = 12'h014;
  localparam logic [11:0] REG_REGION_ENABLE = 12'h018;
  localparam logic [11:0] REG_LOST_REGIONS  = 12'h01C;
  localparam logic [11:0] REG_EPOCH         = 12'h020;
  localparam logic [11:0] REG_FREE_COUNT    = 12'h060;
  localparam logic [11:0] REG_MBIST_RESULT  = 12'h064;

  localparam logic [31:0] ID_VALUE          = 32'h5356_4501;
  localparam int          TABLE_SIZE_RESET  = 16;

  // ---- Register fields ----------------------------------------------------
  localparam int CONTROL_INIT_START         = 0;
  localparam int CONTROL_MBIST_START        = 1;

  localparam int STATUS_INIT_DONE           = 0;
  localparam int STATUS_INIT_BUSY           = 1;
  localparam int STATUS_CMD_BUSY            = 2;
  localparam int STATUS_MBIST_BUSY          = 3;
  localparam int STATUS_MBIST_PASS          = 4;
  localparam int STATUS_MBIST_FAIL          = 5;
  localparam int STATUS_SNAPSHOTS_DISCARDED = 8;
  localparam int STATUS_FREE_LIST_EMPTY     = 9;
  localparam int STATUS_BUCKET_FULL         = 10;
  localparam int STATUS_EPOCH_SCRUB         = 11;
  localparam int STATUS_CMD_DONE            = 12;
  localparam logic [31:0] STATUS_STICKY     = 32'h0000_1F00;

  localparam int OP_OPEN                    = 1;
  localparam int OP_CLOSE                   = 2;

  // ---- Memory test result bits --------------------------------------------
  localparam int SLICE_MACROS               = 5;
  localparam int MACRO_INDEX_TAGS           = 0;
  localparam int MACRO_INDEX_OFFSETS        = 1;
  localparam int MACRO_TRACKER_PAYLOAD      = 2;
  localparam int MACRO_BUFFER_LOW           = 3;
  localparam int MACRO_BUFFER_HIGH          = 4;
  localparam int MACRO_STAGING_LOW          = 20;
  localparam int MACRO_STAGING_HIGH         = 21;
  localparam int MACRO_CONTEXT              = 22;

  typedef logic [511:0] line_t;

  // ==========================================================================
  // Run state shared by the bench modules
  // ==========================================================================

  longint unsigned run_seed;
  longint          cycle;
  int              table_size;
  int              generation;

  // Phase flags that gate the port checks
  bit              init_recording;
  bit              initializing;
  bit              operational;
  bit              dram_closed;

  function automatic void fail(string message);
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    $finish;
  endfunction

  // ==========================================================================
  // Random source
  // ==========================================================================

  function automatic longint unsigned mix64(longint unsigned value);
    value = (value ^ (value >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    value = (value ^ (value >> 27)) * 64'h94D0_49BB_1331_11EB;
    return value ^ (value >> 31);
  endfunction

  class sve_random;
    longint unsigned state;

    function new(longint unsigned seed);
      state = mix64(seed ^ 64'h5DEE_CE66_D1CE_4E5B);
    endfunction

    function longint unsigned next();
      state = state + 64'h9E37_79B9_7F4A_7C15;
      return mix64(state);
    endfunction

    function int unsigned below(int unsigned limit);
      if (limit == 0)
        return 0;
      return int'(next() % longint'(limit));
    endfunction

    function bit chance(int unsigned percent);
      return below(100) < percent;
    endfunction

    function line_t line();
      line_t value;
      for (int word = 0; word < 8; word++)
        value[64*word +: 64] = next();
      return value;
    endfunction
  endclass

  // Content of a DRAM line that was never written, fixed by the seed
  function automatic line_t dram_initial(int channel, logic [31:0] address);
    line_t           value;
    longint unsigned state;
    state = mix64(run_seed ^ (longint'(channel) << 40) ^ longint'(address) * 64'hD6E8_FEB8_6659_FD93);
    for (int word = 0; word < 8; word++) begin
      state = state + 64'h9E37_79B9_7F4A_7C15;
      value[64*word +: 64] = mix64(state);
    end
    return value;
  endfunction

  function automatic longint unsigned fold_line(line_t value);
    longint unsigned folded;
    folded = 0;
    for (int word = 0; word < 8; word++)
      folded = mix64(folded ^ value[64*word +: 64]);
    return folded;
  endfunction

  // ==========================================================================
  // Address helpers
  // ==========================================================================

  // A host line is {region[3:0], rest[25:0], slice[1:0]}; the slice address
  // is host line bits [31:2].
  function automatic int line_region(logic [31:0] line);
    return int'(line[31:28]);
  endfunction

  function automatic int line_slice(logic [31:0] line);
    return int'(line[1:0]);
  endfunction

  function automatic int line_set(logic [31:0] line);
    return int'(line[9:2] ^ line[17:10]);
  endfunction

  function automatic logic [31:0] live_address(logic [31:0] line);
    return {2'b00, line[31:2]};
  endfunction

  function automatic logic [31:0] line_of_live(int channel, logic [31:0] address);
    return {address[29:0], 2'(channel)};
  endfunction

  // Bucket of a line: the low table bits of the 24-bit XOR fold of its slice
  // address
  function automatic int line_bucket(logic [31:0] line, int size);
    logic [29:0] address;
    logic [7:0]  folded_high;
    logic [23:0] hash;
    address     = line[31:2];
    folded_high = address[23:16] ^ {2'b00, address[29:24]};
    hash        = {folded_high, address[15:8] ^ folded_high,
                   address[7:0] ^ {address[11:8], address[15:12]} ^ folded_high};
    return int'(hash & ((24'd1 << size) - 1));
  endfunction

  // Line with a chosen region, slice and index set; 'high' picks the tag
  function automatic logic [31:0] make_line(int region, int slice, int set, int high);
    logic [29:0] address;
    logic [7:0]  upper;
    upper          = 8'(high);
    address        = '0;
    address[29:26] = 4'(region);
    address[25:16] = 10'(high >> 8);
    address[15:8]  = upper;
    address[7:0]   = 8'(set) ^ upper;
    return {address, 2'(slice)};
  endfunction

  // ==========================================================================
  // Reference model and scoreboard
  // ==========================================================================

  typedef struct {
    bit           write;
    bit           alias_window;
    logic [15:0]  tag;
    logic [31:0]  line;
    line_t        data;
    longint       not_before;
    bit           probe;
  } host_request_t;

  typedef struct {
    bit           write;
    bit           alias_window;
    logic [31:0]  line;
    line_t        data;
    bit           expect_error;
    bit           check_data;
    line_t        expect_data;
    longint       accept_cycle;
    bit           live_write_due;
    bit           live_write_seen;
    longint       live_write_cycle;
    bit           responded;
    bit           error_allowed;
  } host_entry_t;

  typedef struct {
    int           channel;
    int           region;
  } append_t;

  typedef struct {
    int           tag;
    longint       response_cycle;
  } completion_t;

  class sve_board;

    // ---- Host side --------------------------------------------------------
    host_entry_t     pending[int];
    int              requests_on_line[logic [31:0]];
    int              reads_on_line[logic [31:0]];
    int              write_order[logic [31:0]][$];
    completion_t     completions[$];

    // ---- Reference state --------------------------------------------------
    line_t           live[logic [31:0]];
    line_t           committed[logic [31:0]];
    line_t           snapshot[logic [31:0]];
    bit              enabled[REGIONS];
    bit              lost[REGIONS];
    bit              loss_pending[REGIONS];
    int              epoch[REGIONS];
    bit              segment_held[REGIONS][CHANNELS];
    logic [31:0]     sticky;
    int              mbist_outcome;

    // ---- DRAM side --------------------------------------------------------
    append_t         appends[longint unsigned][$];
    int              segment_owner[CHANNELS][int];
    int              segment_life[int];
    int              slot_life[CHANNELS][logic [31:0]];
    int              slot_count[CHANNELS][int];
    int              slot_high[CHANNELS][int];
    bit              bucket_cleared[CHANNELS][int];
    bit              held_tags[CHANNELS][int];
    longint          held_last[CHANNELS];

    // ---- Statistics -------------------------------------------------------
    longint          accepted;
    longint          responses;
    longint          first_writes;
    longint          log_appends;
    longint          errors_returned;
    longint          last_progress;

    function new();
      clear_snapshots_all();
      sticky        = '0;
      mbist_outcome = 0;
      accepted      = 0;
      responses     = 0;
      first_writes  = 0;
      log_appends   = 0;
      errors_returned = 0;
      last_progress = 0;
    endfunction

    function void clear_snapshots_all();
      for (int channel = 0; channel < CHANNELS; channel++)
        held_last[channel] = -100;
      for (int region = 0; region < REGIONS; region++) begin
        enabled[region] = 1'b0;
        lost[region]    = 1'b0;
        loss_pending[region] = 1'b0;
        epoch[region]   = 0;
        for (int channel = 0; channel < CHANNELS; channel++)
          segment_held[region][channel] = 1'b0;
      end
      snapshot.delete();
      appends.delete();
      for (int channel = 0; channel < CHANNELS; channel++) begin
        segment_owner[channel].delete();
        slot_count[channel].delete();
        slot_high[channel].delete();
      end
    endfunction

    // ---- Reference values -------------------------------------------------
    function line_t live_value(logic [31:0] line);
      if (live.exists(line))
        return live[line];
      return dram_initial(line_slice(line), live_address(line));
    endfunction

    function line_t committed_value(logic [31:0] line);
      if (committed.exists(line))
        return committed[line];
      return dram_initial(line_slice(line), live_address(line));
    endfunction

    function line_t snapshot_value(logic [31:0] line);
      if (snapshot.exists(line))
        return snapshot[line];
      return live_value(line);
    endfunction

    function bit logged(logic [31:0] line);
      return snapshot.exists(line);
    endfunction

    function int free_count();
      int count;
      count = SEGMENTS;
      for (int region = 0; region < REGIONS; region++)
        for (int channel = 0; channel < CHANNELS; channel++)
          if (segment_held[region][channel])
            count--;
      return count;
    endfunction

    function logic [15:0] enable_mask();
      logic [15:0] mask;
      for (int region = 0; region < REGIONS; region++)
        mask[region] = enabled[region];
      return mask;
    endfunction

    function logic [15:0] lost_mask();
      logic [15:0] mask;
      for (int region = 0; region < REGIONS; region++)
        mask[region] = lost[region];
      return mask;
    endfunction

    function string describe_outstanding();
      string text;
      int    shown;
      text  = "";
      shown = 0;
      foreach (pending[tag])
        if (shown < 4) begin
          text = {text, $sformatf(" [tag %0h line %0h write %0b alias %0b accepted %0d live write %0b]", tag,
                                  pending[tag].line, pending[tag].write, pending[tag].alias_window,
                                  pending[tag].accept_cycle, pending[tag].live_write_seen)};
          shown++;
        end
      return text;
    endfunction

    function int outstanding();
      return pending.num();
    endfunction

    // ---- Request accepted at the host port --------------------------------
    function void accept(host_request_t request);
      host_entry_t entry;
      logic [31:0] line;
      int          region;
      int          channel;

      line    = request.line;
      region  = line_region(line);
      channel = line_slice(line);
      if (pending.exists(int'(request.tag)))
        fail($sformatf("bench reused tag %0h while outstanding", request.tag));

      entry.write            = request.write;
      entry.alias_window     = request.alias_window;
      entry.line             = line;
      entry.data             = request.data;
      entry.expect_error     = 1'b0;
      entry.check_data       = 1'b0;
      entry.expect_data      = '0;
      entry.accept_cycle     = cycle;
      entry.live_write_due   = 1'b0;
      entry.live_write_seen  = 1'b0;
      entry.live_write_cycle = 0;
      entry.responded        = 1'b0;
      entry.error_allowed    = 1'b0;

      if (!request.alias_window && !request.write) begin
        entry.check_data  = 1'b1;
        entry.expect_data = live_value(line);
      end else if (!request.alias_window && request.write) begin
        if (enabled[region] && !lost[region] && !logged(line)) begin
          snapshot[line] = live_value(line);
          appends[fold_line(snapshot[line])].push_back('{channel: channel, region: region});
          segment_held[region][channel] = 1'b1;
          first_writes++;
        end
        live[line]           = request.data;
        entry.live_write_due = 1'b1;
        write_order[line].push_back(int'(request.tag));
      end else if (request.alias_window && !request.write) begin
        if (enabled[region] && !lost[region]) begin
          entry.check_data    = 1'b1;
          entry.expect_data   = snapshot_value(line);
          entry.error_allowed = loss_pending[region];
        end else begin
          entry.expect_error = 1'b1;
        end
      end else begin
        entry.expect_error = 1'b1;
      end

      pending[int'(request.tag)] = entry;
      if (requests_on_line.exists(line))
        requests_on_line[line]++;
      else
        requests_on_line[line] = 1;
      if (!request.write) begin
        if (reads_on_line.exists(line))
          reads_on_line[line]++;
        else
          reads_on_line[line] = 1;
      end
      accepted++;
      last_progress = cycle;
    endfunction

    function void release_line(host_entry_t entry);
      requests_on_line[entry.line]--;
      if (requests_on_line[entry.line] == 0)
        requests_on_line.delete(entry.line);
      if (!entry.write) begin
        reads_on_line[entry.line]--;
        if (reads_on_line[entry.line] == 0)
          reads_on_line.delete(entry.line);
      end
    endfunction

    // ---- Host data taken from the DRAM port --------------------------------
    // A live read, and the log read of a snapshot read, carry the host tag in
    // bits [15:0] of the DRAM tag. From then until the host takes the
    // response, the slice or the top holds host data.
    function void dram_response(int channel, logic [31:0] address, logic [23:0] dram_tag);
      int tag;
      tag = int'(dram_tag[15:0]);
      if (!pending.exists(tag))
        return;
      if (pending[tag].write || pending[tag].responded)
        return;
      if (line_slice(pending[tag].line) != channel)
        return;
      if ((address < LOG_BASE && address == live_address(pending[tag].line)) ||
          (address >= LOG_BASE && address < LOG_END && pending[tag].alias_window))
        held_tags[channel][tag] = 1'b1;
    endfunction

    // The ready may follow the credit count two cycles late
    function bit host_data_held(int channel);
      return held_tags[channel].num() > 0 || cycle - held_last[channel] <= 2;
    endfunction

    // ---- Response at the host port ----------------------------------------
    function void respond(logic [15:0] tag, bit write, bit error, line_t data);
      host_entry_t entry;
      if (!pending.exists(int'(tag)))
        fail($sformatf("response with tag %0h that is not outstanding", tag));
      entry = pending[int'(tag)];
      if (entry.responded)
        fail($sformatf("second response with tag %0h", tag));
      if (write != entry.write)
        fail($sformatf("tag %0h line %0h: write flag %0b, expected %0b", tag, entry.line, write, entry.write));
      if (error && entry.error_allowed) begin
        entry.check_data = 1'b0;
      end else if (error != entry.expect_error)
        fail($sformatf("tag %0h line %0h kind %0b%0b: error flag %0b, expected %0b",
                       tag, entry.line, entry.alias_window, entry.write, error, entry.expect_error));
      if (entry.check_data && data !== entry.expect_data)
        fail($sformatf("tag %0h line %0h alias %0b: data %0h..., expected %0h...",
                       tag, entry.line, entry.alias_window, data[63:0], entry.expect_data[63:0]));
      if (held_tags[line_slice(entry.line)].exists(int'(tag))) begin
        held_tags[line_slice(entry.line)].delete(int'(tag));
        held_last[line_slice(entry.line)] = cycle;
      end
      if (entry.live_write_due && !entry.live_write_seen)
        completions.push_back('{tag: int'(tag), response_cycle: cycle});
      if (error)
        errors_returned++;
      if (entry.live_write_due && !entry.live_write_seen)
        pending[int'(tag)].responded = 1'b1;
      else
        pending.delete(int'(tag));
      release_line(entry);
      responses++;
      last_progress = cycle;
    endfunction

    // A write completion may share its edge with the live write's handshake
    // at the DRAM port, so the order is judged one edge later.
    function void check_completions();
      completion_t waiting;
      while (completions.size() > 0) begin
        waiting = completions.pop_front();
        if (!pending.exists(waiting.tag))
          continue;
        if (!pending[waiting.tag].live_write_seen ||
            pending[waiting.tag].live_write_cycle > waiting.response_cycle)
          fail($sformatf("write completion of tag %0h line %0h before its live write",
                         waiting.tag, pending[waiting.tag].line));
        pending.delete(waiting.tag);
      end
    endfunction

    // ---- DRAM port events -------------------------------------------------
    function void dram_request(int channel, bit write, logic [31:0] address, line_t data);
      logic [31:0] line;
      int          tag;
      int          segment;
      if (address < LOG_BASE) begin
        line = line_of_live(channel, address);
        if (write) begin
          if (!write_order.exists(line))
            fail($sformatf("channel %0d: live write to line %0h with no host write pending", channel, line));
          tag = write_order[line][0];
          if (pending[tag].data !== data)
            fail($sformatf("channel %0d: live write to line %0h carries %0h..., expected %0h... (tag %0h)",
                           channel, line, data[63:0], pending[tag].data[63:0], tag));
          void'(write_order[line].pop_front());
          if (write_order[line].size() == 0)
            write_order.delete(line);
          pending[tag].live_write_seen  = 1'b1;
          pending[tag].live_write_cycle = cycle;
          committed[line] = data;
        end else begin
          if (!requests_on_line.exists(line))
            fail($sformatf("channel %0d: read of live line %0h with no host request on it", channel, line));
        end
      end else if (address < LOG_END) begin
        segment = int'(address[23:16]);
        if (write)
          log_append(channel, address, segment, data);
        else if (!slot_life[channel].exists(address))
          fail($sformatf("channel %0d: log read of slot %0h that was never written", channel, address));
        else if (slot_life[channel][address] != segment_life_of(segment))
          fail($sformatf("channel %0d: log read of slot %0h of a segment returned since", channel, address));
      end else if (address < LOG_BASE + 32'h4000_0000) begin
        fail($sformatf("channel %0d: request to unmapped address %0h", channel, address));
      end else begin
        if (address - BUCKET_BASE >= (32'd1 << table_size))
          fail($sformatf("channel %0d: bucket %0h beyond a table of 2^%0d", channel,
                         address - BUCKET_BASE, table_size));
        if (write && init_recording)
          bucket_cleared[channel][int'(address - BUCKET_BASE)] = 1'b1;
        if (write)
          for (int entry = 0; entry < 8; entry++)
            if (data[64*entry+63] && line_bucket({data[64*entry+33 +: 30], 2'(channel)}, table_size)
                                     != int'(address - BUCKET_BASE))
              fail($sformatf("channel %0d: bucket %0h written with entry %0d of line %0h, whose bucket is %0h",
                             channel, address - BUCKET_BASE, entry, data[64*entry+33 +: 30],
                             line_bucket({data[64*entry+33 +: 30], 2'(channel)}, table_size)));
      end
    endfunction

    function int segment_life_of(int segment);
      if (segment_life.exists(segment))
        return segment_life[segment];
      return 0;
    endfunction

    function void log_append(int channel, logic [31:0] address, int segment, line_t data);
      longint unsigned key;
      append_t         record;
      append_t         candidates[$];
      int              found;
      key   = fold_line(data);
      found = -1;
      candidates.delete();
      if (appends.exists(key)) begin
        candidates = appends[key];
        foreach (candidates[index])
          if (found < 0 && candidates[index].channel == channel)
            found = index;
      end
      if (found < 0) begin
        foreach (committed[line])
          if (committed[line] === data)
            fail($sformatf("channel %0d: log append to %0h carries the data written to line %0h",
                           channel, address, line));
        fail($sformatf("channel %0d: log append to %0h of a line that no first write replaced (%0h...)",
                       channel, address, data[63:0]));
      end
      record = appends[key][found];
      appends[key].delete(found);
      if (appends[key].size() == 0)
        appends.delete(key);
      if (segment_owner[channel].exists(segment))
        if (segment_owner[channel][segment] != record.region)
          fail($sformatf("channel %0d: segment %0d appended for region %0d while region %0d holds it",
                       channel, segment, record.region, segment_owner[channel][segment]));
      for (int other = 0; other < CHANNELS; other++)
        if (other != channel && segment_owner[other].exists(segment))
          fail($sformatf("segment %0d used in channels %0d and %0d at once", segment, other, channel));
      if (slot_life[channel].exists(address))
        if (slot_life[channel][address] == segment_life_of(segment))
          fail($sformatf("channel %0d: log slot %0h written twice in one segment lifetime", channel, address));
      segment_owner[channel][segment] = record.region;
      slot_life[channel][address]     = segment_life_of(segment);
      if (!slot_count[channel].exists(segment)) begin
        slot_count[channel][segment] = 0;
        slot_high[channel][segment]  = -1;
      end
      slot_count[channel][segment]++;
      if (int'(address[15:0]) > slot_high[channel][segment])
        slot_high[channel][segment] = int'(address[15:0]);
      log_appends++;
    endfunction

    // Slots of a segment are used in increasing order from 0, so once the
    // appends are done the slots in use are exactly 0 to count - 1
    function void check_slots();
      for (int channel = 0; channel < CHANNELS; channel++) begin
        int counts[int];
        counts = slot_count[channel];
        foreach (counts[segment])
          if (slot_high[channel][segment] + 1 != counts[segment])
            fail($sformatf("channel %0d segment %0d: %0d log appends reach slot %0d", channel, segment,
                           counts[segment], slot_high[channel][segment]));
      end
    endfunction

    // Log appends still owed by first writes of regions that are not lost
    function int appends_owed();
      int count;
      count = 0;
      foreach (appends[key]) begin
        append_t records[$];
        records = appends[key];
        foreach (records[index])
          if (!lost[records[index].region])
            count++;
      end
      return count;
    endfunction

    // ---- Snapshot commands ------------------------------------------------
    function void command_done(int region, int operation);
      logic [31:0] lines[$];
      longint unsigned keys[$];
      foreach (snapshot[line])
        if (line_region(line) == region)
          lines.push_back(line);
      foreach (lines[index])
        snapshot.delete(lines[index]);
      foreach (appends[key])
        keys.push_back(key);
      foreach (keys[index]) begin
        for (int entry = appends[keys[index]].size() - 1; entry >= 0; entry--)
          if (appends[keys[index]][entry].region == region)
            appends[keys[index]].delete(entry);
        if (appends[keys[index]].size() == 0)
          appends.delete(keys[index]);
      end
      for (int channel = 0; channel < CHANNELS; channel++) begin
        int segments[$];
        int owners[int];
        segment_held[region][channel] = 1'b0;
        owners = segment_owner[channel];
        foreach (owners[segment])
          if (owners[segment] == region)
            segments.push_back(segment);
        foreach (segments[index]) begin
          segment_owner[channel].delete(segments[index]);
          slot_count[channel].delete(segments[index]);
          slot_high[channel].delete(segments[index]);
          segment_life[segments[index]] = segment_life_of(segments[index]) + 1;
        end
      end
      if (epoch[region] == 255)
        sticky[STATUS_EPOCH_SCRUB] = 1'b1;
      epoch[region]   = (epoch[region] + 1) % 256;
      enabled[region] = (operation == OP_OPEN);
      lost[region]    = 1'b0;
      sticky[STATUS_CMD_DONE] = 1'b1;
    endfunction

    // ---- Memory test: the drain has emptied the engine ---------------------
    function void discard_snapshots();
      clear_snapshots_all();
      segment_life.delete();
      for (int channel = 0; channel < CHANNELS; channel++)
        slot_life[channel].delete();
    endfunction

    // ---- Core reset ---------------------------------------------------------
    // Writes that did not reach the DRAM port are lost; the live lines keep
    // what the memory took.
    function void drop_outstanding();
      foreach (write_order[line])
        live[line] = committed_value(line);
      write_order.delete();
      pending.delete();
      requests_on_line.delete();
      reads_on_line.delete();
      completions.delete();
      for (int channel = 0; channel < CHANNELS; channel++)
        held_tags[channel].delete();
      clear_snapshots_all();
      segment_life.delete();
      for (int channel = 0; channel < CHANNELS; channel++)
        slot_life[channel].delete();
      sticky        = '0;
      mbist_outcome = 0;
    endfunction

  endclass

  sve_board board;

  // ==========================================================================
  // DRAM channel settings, changed by the tests while running
  // ==========================================================================

  // A read of the bucket table is answered after bucket_latency cycles when
  // that is set, and every other read after latency plus up to jitter
  typedef struct {
    int     latency;
    int     bucket_latency;
    int     jitter;
    int     ready_percent;
    longint stall_start;
    longint stall_end;
    int     burst_period;
    int     burst_length;
    logic [31:0] hold_address;
    longint hold_until;
  } dram_setting_t;

  dram_setting_t dram_setting[CHANNELS];

  // Statistics kept by the channel models
  longint dram_requests[CHANNELS];
  longint dram_reads_waiting[CHANNELS];
  longint dram_last_request[CHANNELS];
  longint dram_refused_since[CHANNELS];
  bit     dram_hold_seen[CHANNELS];

  // Addresses whose next read a test waits for
  bit     dram_watch[CHANNELS][logic [31:0]];

  function automatic string dram_state();
    string text;
    text = "";
    for (int channel = 0; channel < CHANNELS; channel++)
      text = {text, $sformatf(" [channel %0d: %0d reads waiting, last request cycle %0d, refused since %0d, host data %0d]",
                              channel, dram_reads_waiting[channel], dram_last_request[channel],
                              dram_refused_since[channel], board.held_tags[channel].num())};
    return text;
  endfunction

  function automatic void dram_defaults();
    for (int channel = 0; channel < CHANNELS; channel++) begin
      dram_setting[channel].latency        = DRAM_LATENCY;
      dram_setting[channel].bucket_latency = 0;
      dram_setting[channel].jitter         = 0;
      dram_setting[channel].ready_percent  = 100;
      dram_setting[channel].stall_start    = 0;
      dram_setting[channel].stall_end      = 0;
      dram_setting[channel].burst_period   = 0;
      dram_setting[channel].burst_length   = 0;
      dram_setting[channel].hold_address   = '1;
      dram_setting[channel].hold_until     = 0;
    end
  endfunction

endpackage
