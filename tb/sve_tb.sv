// ============================================================================
// sve_tb.sv : self-checking top-level testbench of sve_top
// ============================================================================

module sve_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import sve_tb_pkg::*;

  localparam int     SCAN_PINS   = sve_pkg::TOP_SCAN_PINS;
  localparam longint NEVER       = 64'h7FFF_FFFF_FFFF_FFFF;
  localparam int     APB_TIMEOUT = 100;

  // ==========================================================================
  // Design ports
  // ==========================================================================

  logic                  core_clk      = 1'b0;
  logic                  core_rst_n    = 1'b1;
  logic                  apb_clk       = 1'b0;
  logic                  apb_rst_n     = 1'b1;
  logic                  test_clk      = 1'b0;
  logic                  test_mode     = 1'b0;
  logic                  scan_en       = 1'b0;
  logic [SCAN_PINS-1:0]  scan_in       = '0;
  logic [SCAN_PINS-1:0]  scan_out;
  logic                  shift_clk_out;

  logic                  host_req_valid = 1'b0;
  logic                  host_req_ready;
  logic                  host_req_write = 1'b0;
  logic [15:0]           host_req_tag   = '0;
  logic [32:0]           host_req_addr  = '0;
  logic [511:0]          host_req_data  = '0;

  logic                  host_rsp_valid;
  logic                  host_rsp_ready = 1'b0;
  logic                  host_rsp_write;
  logic                  host_rsp_error;
  logic [15:0]           host_rsp_tag;
  logic [511:0]          host_rsp_data;

  logic                  dram_req_valid [CHANNELS];
  logic                  dram_req_ready [CHANNELS];
  logic                  dram_req_write [CHANNELS];
  logic [31:0]           dram_req_addr  [CHANNELS];
  logic [23:0]           dram_req_tag   [CHANNELS];
  logic [511:0]          dram_req_data  [CHANNELS];
  logic                  dram_rsp_valid [CHANNELS];
  logic                  dram_rsp_ready [CHANNELS];
  logic [23:0]           dram_rsp_tag   [CHANNELS];
  logic [511:0]          dram_rsp_data  [CHANNELS];

  logic                  apb_psel       = 1'b0;
  logic                  apb_penable    = 1'b0;
  logic                  apb_pwrite     = 1'b0;
  logic [11:0]           apb_paddr      = '0;
  logic [31:0]           apb_pwdata     = '0;
  logic [31:0]           apb_prdata;
  logic                  apb_pready;
  logic                  apb_pslverr;
  logic                  irq;

  // Values for the next cycle, applied on the falling edge
  logic                  host_req_valid_next = 1'b0;
  logic                  host_req_write_next = 1'b0;
  logic [15:0]           host_req_tag_next   = '0;
  logic [32:0]           host_req_addr_next  = '0;
  logic [511:0]          host_req_data_next  = '0;
  logic                  host_rsp_ready_next = 1'b0;
  logic                  apb_psel_next       = 1'b0;
  logic                  apb_penable_next    = 1'b0;
  logic                  apb_pwrite_next     = 1'b0;
  logic [11:0]           apb_paddr_next      = '0;
  logic [31:0]           apb_pwdata_next     = '0;

  // Design inputs change on the falling edge, half a cycle away from the
  // edge at which the design samples them, so that registers behind the
  // clock cells of a netlist sample them as registers on the port clock do
  always @(negedge core_clk) begin
    host_req_valid <= host_req_valid_next;
    host_req_write <= host_req_write_next;
    host_req_tag   <= host_req_tag_next;
    host_req_addr  <= host_req_addr_next;
    host_req_data  <= host_req_data_next;
    host_rsp_ready <= host_rsp_ready_next;
  end

  always @(negedge apb_clk) begin
    apb_psel    <= apb_psel_next;
    apb_penable <= apb_penable_next;
    apb_pwrite  <= apb_pwrite_next;
    apb_paddr   <= apb_paddr_next;
    apb_pwdata  <= apb_pwdata_next;
  end

  // ==========================================================================
  // Design and memory channels
  // ==========================================================================

  sve_top dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .apb_clk         (apb_clk),
    .apb_rst_n       (apb_rst_n),
    .test_clk        (test_clk),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .shift_clk_out   (shift_clk_out),
    .host_req_valid  (host_req_valid),
    .host_req_ready  (host_req_ready),
    .host_req_write  (host_req_write),
    .host_req_tag    (host_req_tag),
    .host_req_addr   (host_req_addr),
    .host_req_data   (host_req_data),
    .host_rsp_valid  (host_rsp_valid),
    .host_rsp_ready  (host_rsp_ready),
    .host_rsp_write  (host_rsp_write),
    .host_rsp_error  (host_rsp_error),
    .host_rsp_tag    (host_rsp_tag),
    .host_rsp_data   (host_rsp_data),
    .dram0_req_valid (dram_req_valid[0]),
    .dram0_req_ready (dram_req_ready[0]),
    .dram0_req_write (dram_req_write[0]),
    .dram0_req_addr  (dram_req_addr[0]),
    .dram0_req_tag   (dram_req_tag[0]),
    .dram0_req_data  (dram_req_data[0]),
    .dram0_rsp_valid (dram_rsp_valid[0]),
    .dram0_rsp_ready (dram_rsp_ready[0]),
    .dram0_rsp_tag   (dram_rsp_tag[0]),
    .dram0_rsp_data  (dram_rsp_data[0]),
    .dram1_req_valid (dram_req_valid[1]),
    .dram1_req_ready (dram_req_ready[1]),
    .dram1_req_write (dram_req_write[1]),
    .dram1_req_addr  (dram_req_addr[1]),
    .dram1_req_tag   (dram_req_tag[1]),
    .dram1_req_data  (dram_req_data[1]),
    .dram1_rsp_valid (dram_rsp_valid[1]),
    .dram1_rsp_ready (dram_rsp_ready[1]),
    .dram1_rsp_tag   (dram_rsp_tag[1]),
    .dram1_rsp_data  (dram_rsp_data[1]),
    .dram2_req_valid (dram_req_valid[2]),
    .dram2_req_ready (dram_req_ready[2]),
    .dram2_req_write (dram_req_write[2]),
    .dram2_req_addr  (dram_req_addr[2]),
    .dram2_req_tag   (dram_req_tag[2]),
    .dram2_req_data  (dram_req_data[2]),
    .dram2_rsp_valid (dram_rsp_valid[2]),
    .dram2_rsp_ready (dram_rsp_ready[2]),
    .dram2_rsp_tag   (dram_rsp_tag[2]),
    .dram2_rsp_data  (dram_rsp_data[2]),
    .dram3_req_valid (dram_req_valid[3]),
    .dram3_req_ready (dram_req_ready[3]),
    .dram3_req_write (dram_req_write[3]),
    .dram3_req_addr  (dram_req_addr[3]),
    .dram3_req_tag   (dram_req_tag[3]),
    .dram3_req_data  (dram_req_data[3]),
    .dram3_rsp_valid (dram_rsp_valid[3]),
    .dram3_rsp_ready (dram_rsp_ready[3]),
    .dram3_rsp_tag   (dram_rsp_tag[3]),
    .dram3_rsp_data  (dram_rsp_data[3]),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .irq             (irq)
  );

  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_dram
    sve_tb_dram #(
      .CHANNEL (channel)
    ) u_dram (
      .clock     (core_clk),
      .reset_n   (core_rst_n),
      .test_mode (test_mode),
      .req_valid (dram_req_valid[channel]),
      .req_ready (dram_req_ready[channel]),
      .req_write (dram_req_write[channel]),
      .req_addr  (dram_req_addr[channel]),
      .req_tag   (dram_req_tag[channel]),
      .req_data  (dram_req_data[channel]),
      .rsp_valid (dram_rsp_valid[channel]),
      .rsp_ready (dram_rsp_ready[channel]),
      .rsp_tag   (dram_rsp_tag[channel]),
      .rsp_data  (dram_rsp_data[channel])
    );
  end

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real core_period_ns = 0.952;
  bit  test_clock_on  = 1'b0;

  initial begin : core_clock
    void'($value$plusargs("period_ns=%f", core_period_ns));
    forever #(core_period_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin : apb_clock
    #1.3;
    forever #(APB_PERIOD_NS / 2.0) apb_clk = ~apb_clk;
  end

  // Stopping always completes the period, so the clock rests low
  initial begin : test_clock
    forever begin
      wait (test_clock_on);
      #(TEST_PERIOD_NS / 2.0) test_clk = 1'b1;
      #(TEST_PERIOD_NS / 2.0) test_clk = 1'b0;
    end
  end

  always @(negedge core_clk)
    cycle = cycle + 1;

  // ---- Shift clock edges ----------------------------------------------------
  // Rising edges of test_clk are counted from the rise of test_mode, and
  // shift_clk k rises at edge k + 1 and every fourth edge after it
  int      test_edges                = 0;
  realtime shift_rise    [CHANNELS] = '{default: 0.0};
  bit      shift_watch               = 1'b0;
  int      shift_changes [CHANNELS] = '{default: 0};

  always @(posedge test_clk) begin
    if (!test_mode)
      test_edges = 0;
    else
      test_edges++;
    for (int channel = 0; channel < CHANNELS; channel++)
      if (test_edges > channel && (test_edges - 1 - channel) % 4 == 0)
        shift_rise[channel] = $realtime;
  end

  // In test mode every register of slice k runs on shift_clk k, so its DRAM
  // request outputs change only at that clock's rising edges
  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_shift_watch
    always @(dram_req_valid[channel] or dram_req_addr[channel] or dram_req_tag[channel]) begin
      if (shift_watch) begin
        if ($realtime - shift_rise[channel] > 0.001)
          fail($sformatf("dram%0d request outputs changed in test mode %0.3f ns after the last rise of shift_clk%0d",
                         channel, $realtime - shift_rise[channel], channel));
        shift_changes[channel]++;
      end
    end
  end

  // ---- shift_clk_out in functional mode -------------------------------------
  // Judged 1 ps after each change of either port, once every change of that
  // time step has settled
  bit      shift_out_watch = 1'b0;
  realtime test_clk_moved  = -1.0;

  always @(posedge test_clk or negedge test_clk)
    test_clk_moved = $realtime;

  always begin : shift_out_low
    wait (shift_out_watch);
    #0.001;
    if (shift_out_watch && test_mode === 1'b0 && shift_clk_out !== 1'b0)
      fail($sformatf("shift_clk_out is %b while test_mode is 0, %s", shift_clk_out,
                     test_clk_moved < 0.0 ? "test_clk never toggled" :
                     $sformatf("last test_clk edge at %0.3f ns", test_clk_moved)));
    @(shift_clk_out or test_mode or shift_out_watch);
  end

  // ==========================================================================
  // Bench state
  // ==========================================================================

  sve_random      random;
  string          test_name;

  // ---- Host driver ----------------------------------------------------------
  host_request_t  request_queue[$];
  host_request_t  presented;
  bit             presenting;
  int             next_tag;
  int             gap_percent;
  int             rsp_ready_percent;
  longint         rsp_hold_start;
  longint         rsp_hold_end;
  int             blocked_region;
  longint         host_closed_until;
  longint         progress_limit;
  longint         ready_high_edges;

  // ---- Reset tracking -------------------------------------------------------
  int             core_low_edges;
  longint         core_reset_last_cycle;
  int             apb_low_edges;
  bit             core_reset_acted;
  bit             apb_reset_acted;

  // ---- APB -------------------------------------------------------------------
  int             apb_tickets;
  int             apb_serving;
  logic [31:0]    irq_enable;
  longint         apb_transfers;

  // ---- Lines -----------------------------------------------------------------
  bit             touched[logic [31:0]];
  logic [31:0]    pool[$];

  // ---- Latency probe ---------------------------------------------------------
  bit             probe_waiting;
  int             probe_channel;
  longint         probe_accept;
  int             probe_latency;

  // ---- Memory test -------------------------------------------------------------
  logic [22:0]    fault_mask;
  int             checkpoints;

  // ==========================================================================
  // Host port
  // ==========================================================================

  function automatic bit request_blocked(host_request_t request);
    if (blocked_region < 0)
      return 1'b0;
    return line_region(request.line) == blocked_region && (request.write || request.alias_window);
  endfunction

  function automatic int allocate_tag();
    for (int attempt = 0; attempt < 65536; attempt++) begin
      next_tag = (next_tag + 1) & 16'hFFFF;
      if (!board.pending.exists(next_tag))
        return next_tag;
    end
    fail("no free host tag");
    return 0;
  endfunction

  always @(posedge core_clk) begin : host_side
    int  pick;
    bit  ready_next;

    // ---- Reset tracking ------------------------------------------------------
    if (!core_rst_n)
      core_low_edges++;
    else
      core_low_edges = 0;
    if (core_low_edges >= 2)
      core_reset_acted = 1'b1;
    if (!core_rst_n)
      core_reset_last_cycle = cycle;
    if (core_reset_acted && core_rst_n && host_req_ready === 1'b1)
      ready_high_edges++;

    board.check_completions();

    // ---- Port rules ------------------------------------------------------------
    if (core_reset_acted && !core_rst_n) begin
      if (host_req_ready !== 1'b0)
        fail("host_req_ready high in core reset");
      if (host_rsp_valid !== 1'b0)
        fail("host_rsp_valid high in core reset");
    end
    if (core_reset_acted && core_rst_n) begin
      if ($isunknown(host_req_ready) || $isunknown(host_rsp_valid))
        fail("host port handshake unknown after reset");
      if (host_req_ready === 1'b1 && cycle < host_closed_until)
        fail("host_req_ready high before initialization has finished");
    end

    // ---- Request handshake ---------------------------------------------------
    if (core_reset_acted && host_req_valid && host_req_ready === 1'b1) begin
      if (!presenting)
        fail("bench presented no request");
      board.accept(presented);
      if (presented.probe) begin
        probe_waiting = 1'b1;
        probe_channel = line_slice(presented.line);
        probe_accept  = cycle;
        probe_latency = -1;
      end
      presenting = 1'b0;
    end

    // ---- Response handshake ------------------------------------------------
    if (core_reset_acted && host_rsp_valid === 1'b1 && host_rsp_ready) begin
      if (!core_rst_n)
        fail("host response taken in core reset");
      board.respond(host_rsp_tag, host_rsp_write, host_rsp_error, host_rsp_data);
    end

    // ---- Latency probe -----------------------------------------------------
    if (probe_waiting && dram_req_valid[probe_channel] === 1'b1 && cycle > probe_accept) begin
      probe_latency = int'(cycle - probe_accept);
      probe_waiting = 1'b0;
    end

    // ---- Progress ------------------------------------------------------------
    if (board.outstanding() > 0 && cycle - board.last_progress > progress_limit)
      fail($sformatf("no host response for %0d cycles with %0d requests outstanding:%s;%s",
                     progress_limit, board.outstanding(), board.describe_outstanding(), dram_state()));

    // ---- Next request --------------------------------------------------------
    if (!presenting && !(gap_percent > 0 && random.chance(gap_percent))) begin
      pick = -1;
      for (int index = 0; index < request_queue.size() && index < 16; index++) begin
        if (request_queue[index].not_before > cycle)
          break;
        if (!request_blocked(request_queue[index])) begin
          pick = index;
          break;
        end
      end
      if (pick >= 0) begin
        presented     = request_queue[pick];
        presented.tag = 16'(allocate_tag());
        request_queue.delete(pick);
        presenting    = 1'b1;
      end
    end
    host_req_valid_next = presenting;
    if (presenting) begin
      host_req_write_next = presented.write;
      host_req_tag_next   = presented.tag;
      host_req_addr_next  = {presented.alias_window, presented.line};
      host_req_data_next  = presented.data;
    end

    // ---- Response ready --------------------------------------------------------
    ready_next = 1'b1;
    if (cycle + 1 >= rsp_hold_start && cycle + 1 < rsp_hold_end)
      ready_next = 1'b0;
    else if (rsp_ready_percent < 100)
      ready_next = random.chance(rsp_ready_percent);
    host_rsp_ready_next = ready_next;
  end

  // ==========================================================================
  // APB port
  // ==========================================================================

  // The master runs on the clock edge, so the bus changes with non-blocking
  // assignments and never races the design's sampling. Tasks hand it one
  // transfer at a time, in the order in which they asked. They poll on the
  // clock edge rather than wait on an expression, because the simulator
  // copies a task into every call and would evaluate each copy's expression
  // in every time step.
  bit           apb_go;
  bit           apb_done;
  bit           apb_write_next;
  logic [11:0]  apb_address_next;
  logic [31:0]  apb_wdata_next;
  logic [31:0]  apb_rdata_last;
  bit           apb_error_last;
  bit           apb_aborted_last;
  int           apb_state;
  int           apb_wait;
  longint       apb_start_cycle;
  longint       apb_start_ready_edges;
  realtime      apb_edge_last;
  realtime      apb_edge_before;
  realtime      core_fall_time;

  always @(negedge core_rst_n)
    core_fall_time = $realtime;

  always @(posedge apb_clk) begin : apb_side
    bit core_steady;

    if (!apb_rst_n)
      apb_low_edges++;
    else
      apb_low_edges = 0;
    if (apb_low_edges >= 2)
      apb_reset_acted = 1'b1;

    // ---- Port rules ------------------------------------------------------------
    if (apb_reset_acted && !apb_rst_n) begin
      if (apb_pready !== 1'b0)
        fail("apb_pready high in APB reset");
      if (apb_pslverr !== 1'b0)
        fail("apb_pslverr high in APB reset");
      if (irq !== 1'b0)
        fail("irq high in APB reset");
    end
    if (apb_reset_acted && apb_rst_n && ($isunknown(irq) || $isunknown(apb_pready)))
      fail("APB outputs unknown after reset");

    // ---- Core reset on the APB side ------------------------------------------
    // A transfer to a defined register that ends with an error at the first
    // apb_clk edge after core_rst_n fell was refused on the reset itself, not
    // on a copy synchronized to apb_clk. Near an edge, that path can end a
    // read without an error and with the previous read's data.
    if (apb_pready === 1'b1 && apb_pslverr === 1'b1 && apb_address_next < 12'h068 && apb_address_next[1:0] == 2'b00 &&
        core_fall_time > apb_edge_before && core_fall_time < apb_edge_last)
      fail($sformatf("APB %s of %03h refused at the first apb_clk edge after core_rst_n fell (%0.3f ns before it)",
                     apb_write_next ? "write" : "read", apb_address_next, apb_edge_last - core_fall_time));
    apb_edge_before = apb_edge_last;
    apb_edge_last   = $realtime;

    // ---- Master ------------------------------------------------------------------
    case (apb_state)
      0: begin
        if (apb_go && !apb_done) begin
          apb_psel_next               = 1'b1;
          apb_penable_next            = 1'b0;
          apb_pwrite_next             = apb_write_next;
          apb_paddr_next              = apb_address_next;
          apb_pwdata_next             = apb_wdata_next;
          apb_start_cycle        = cycle;
          apb_start_ready_edges  = ready_high_edges;
          apb_state              = 1;
        end
      end
      1: begin
        if (!apb_rst_n) begin
          apb_abandon();
        end else begin
          apb_penable_next  = 1'b1;
          apb_wait     = 0;
          apb_state    = 2;
        end
      end
      default: begin
        if (!apb_rst_n) begin
          apb_abandon();
        end else if (apb_pready === 1'b1) begin
          core_steady = core_rst_n && core_reset_last_cycle + 40 < apb_start_cycle;
          if (core_steady && apb_wait + 1 > 8)
            fail($sformatf("APB access phase to %03h lasted %0d cycles", apb_address_next, apb_wait + 1));
          apb_rdata_last   = apb_prdata;
          apb_error_last   = apb_pslverr;
          apb_aborted_last = 1'b0;
          apb_psel_next         = 1'b0;
          apb_penable_next      = 1'b0;
          apb_state        = 0;
          apb_done         = 1'b1;
        end else begin
          apb_wait++;
          if (apb_wait > APB_TIMEOUT)
            fail($sformatf("APB transfer to %03h not answered in %0d cycles", apb_address_next, APB_TIMEOUT));
        end
      end
    endcase
  end

  function automatic void apb_abandon();
    apb_rdata_last   = '0;
    apb_error_last   = 1'b0;
    apb_aborted_last = 1'b1;
    apb_psel_next         = 1'b0;
    apb_penable_next      = 1'b0;
    apb_state        = 0;
    apb_done         = 1'b1;
  endfunction

  // One APB3 transfer. An APB reset abandons it, and the caller is told.
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit error, output bit aborted);
    int ticket;
    ticket = apb_tickets;
    apb_tickets++;
    while (apb_serving != ticket)
      @(posedge apb_clk);
    apb_write_next   = write;
    apb_address_next = address;
    apb_wdata_next   = wdata;
    apb_done         = 1'b0;
    apb_go           = 1'b1;
    do
      @(posedge apb_clk);
    while (!apb_done);
    apb_go  = 1'b0;
    rdata   = apb_rdata_last;
    error   = apb_error_last;
    aborted = apb_aborted_last;
    apb_transfers++;
    apb_serving++;
  endtask

  // Register accesses. A transfer abandoned by an APB reset is repeated: a
  // read has no effect, and every register write the bench repeats (W1C,
  // W1S, IRQ_ENABLE, TABLE_SIZE) gives the same result when done twice.
  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    bit aborted;
    do begin
      apb_transfer(1'b0, address, '0, data, error, aborted);
      if (error)
        fail($sformatf("APB read of %03h answered with an error", address));
    end while (aborted);
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit          error;
    bit          aborted;
    do begin
      apb_transfer(1'b1, address, data, unused, error, aborted);
      if (error)
        fail($sformatf("APB write of %03h answered with an error", address));
    end while (aborted);
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] mask,
                            input logic [31:0] expected, input string name);
    logic [31:0] value;
    reg_read(address, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("%s reads %08h, expected %08h (mask %08h)", name, value, expected, mask));
  endtask

  task automatic set_irq_enable(input logic [31:0] value);
    reg_write(REG_IRQ_ENABLE, value);
    irq_enable = value & STATUS_STICKY;
  endtask

  task automatic clear_sticky(input logic [31:0] bits);
    reg_write(REG_STATUS, bits);
    board.sticky = board.sticky & ~bits;
  endtask

  // irq follows STATUS and IRQ_ENABLE within 4 apb_clk cycles
  task automatic check_irq(input string where);
    bit expected;
    expected = |(board.sticky & irq_enable & STATUS_STICKY);
    repeat (5) @(posedge apb_clk);
    if (irq !== expected)
      fail($sformatf("%s: irq is %b, expected %b (status %08h, enable %08h)",
                     where, irq, expected, board.sticky, irq_enable));
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  function automatic void on_core_reset();
    generation++;
    board.drop_outstanding();
    host_closed_until = NEVER;
    operational       = 1'b0;
    initializing      = 1'b0;
    init_recording    = 1'b0;
    dram_closed       = 1'b0;
    blocked_region    = -1;
    irq_enable        = '0;
    probe_waiting     = 1'b0;
  endfunction

  // Asserted off the clock edge, held for 'edges' rising edges, released
  // 'offset' ns after the last of them
  task automatic core_reset(input int edges, input real offset);
    #0.05;
    core_rst_n = 1'b0;
    on_core_reset();
    repeat (edges) @(posedge core_clk);
    #(offset);
    core_rst_n    = 1'b1;
  endtask

  task automatic apb_reset(input int edges, input real offset);
    #0.07;
    apb_rst_n    = 1'b0;
    repeat (edges) @(posedge apb_clk);
    #(offset);
    apb_rst_n    = 1'b1;
  endtask

  // Both resets asserted together, each released after its own minimum
  task automatic both_resets(input real core_offset, input real apb_offset);
    fork
      core_reset(CORE_RESET_CYCLES, core_offset);
      apb_reset(APB_RESET_CYCLES, apb_offset);
    join
  endtask

  // ==========================================================================
  // Initialization and commands
  // ==========================================================================

  task automatic start_init(input int size);
    logic [31:0] status;
    longint      start;
    bit          busy_seen;

    reg_write(REG_TABLE_SIZE, 32'(size));
    reg_expect(REG_TABLE_SIZE, 32'hFFFF_FFFF, 32'(size), "TABLE_SIZE");
    table_size = size;
    for (int channel = 0; channel < CHANNELS; channel++)
      board.bucket_cleared[channel].delete();
    init_recording    = 1'b1;
    host_closed_until = cycle + LONGEST_DRAM_RESPONSE;
    dram_closed       = 1'b0;
    start             = cycle;
    reg_write(REG_CONTROL, 32'(1) << CONTROL_INIT_START);
    wait_cycles(32);
    initializing = 1'b1;

    busy_seen = 1'b0;
    forever begin
      reg_read(REG_STATUS, status);
      if (status[STATUS_INIT_DONE])
        break;
      if (status[STATUS_INIT_BUSY])
        busy_seen = 1'b1;
      if (cycle - start > 40 * (1 << size) + 8 * LONGEST_DRAM_RESPONSE)
        fail($sformatf("initialization not done after %0d cycles", cycle - start));
    end
    if (!busy_seen)
      fail("STATUS.INIT_BUSY never seen during initialization");
    if (status[STATUS_INIT_BUSY])
      fail("STATUS.INIT_BUSY and INIT_DONE both set");
    if (cycle - start < LONGEST_DRAM_RESPONSE)
      fail($sformatf("initialization took %0d cycles, less than the longest DRAM response", cycle - start));
    initializing   = 1'b0;
    init_recording = 1'b0;
    operational    = 1'b1;
    for (int channel = 0; channel < CHANNELS; channel++)
      for (int bucket = 0; bucket < (1 << size); bucket++)
        if (!board.bucket_cleared[channel].exists(bucket))
          fail($sformatf("channel %0d: bucket %0h not cleared by initialization", channel, bucket));
    reg_expect(REG_FREE_COUNT, 32'hFFFF_FFFF, 32'(SEGMENTS), "FREE_COUNT after initialization");
    reg_expect(REG_REGION_ENABLE, 32'hFFFF_FFFF, 32'h0, "REGION_ENABLE after initialization");
    reg_expect(REG_LOST_REGIONS, 32'hFFFF_FFFF, 32'h0, "LOST_REGIONS after initialization");
  endtask

  // Register values that a core reset restores
  task automatic check_reset_registers();
    reg_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
    reg_expect(REG_TABLE_SIZE, 32'hFFFF_FFFF, 32'(TABLE_SIZE_RESET), "TABLE_SIZE after reset");
    reg_expect(REG_STATUS, 32'hFFFF_FFFF, 32'h0, "STATUS after reset");
    reg_expect(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h0, "IRQ_ENABLE after reset");
    reg_expect(REG_REGION_ENABLE, 32'hFFFF_FFFF, 32'h0, "REGION_ENABLE after reset");
    reg_expect(REG_LOST_REGIONS, 32'hFFFF_FFFF, 32'h0, "LOST_REGIONS after reset");
    reg_expect(REG_FREE_COUNT, 32'hFFFF_FFFF, 32'h0, "FREE_COUNT after reset");
    reg_expect(REG_MBIST_RESULT, 32'hFFFF_FFFF, 32'h0, "MBIST_RESULT after reset");
    for (int region = 0; region < REGIONS; region += 5)
      reg_expect(REG_EPOCH + 12'(4 * region), 32'hFFFF_FFFF, 32'h0, $sformatf("EPOCH[%0d] after reset", region));
  endtask

  // Power-up: both resets at their minimum length, then initialization
  task automatic power_up(input int size, input bit early_requests);
    power_up_resets();
    check_reset_registers();
    if (early_requests)
      push_early_requests();
    start_init(size);
  endtask

  task automatic power_up_resets();
    #0.1;
    core_rst_n = 1'b0;
    apb_rst_n  = 1'b0;
    on_core_reset();
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge core_clk);
        #0.2;
        core_rst_n    = 1'b1;
      end
      begin
        repeat (APB_RESET_CYCLES) @(posedge apb_clk);
        #1.0;
        apb_rst_n    = 1'b1;
      end
    join
  endtask

  // Requests waiting at the port, so that one is taken in the first cycle
  // after initialization ends
  task automatic push_early_requests();
    push(1'b0, 1'b0, fresh_line(random.below(16), random.below(4)), 0);
    push(1'b1, 1'b0, fresh_line(random.below(16), random.below(4)), 0);
    push(1'b0, 1'b1, fresh_line(random.below(16), random.below(4)), 0);
    push(1'b1, 1'b1, fresh_line(random.below(16), random.below(4)), 0);
  endtask

  // Writes and snapshot reads of the region are held back from before the
  // COMMAND write until the command is seen done. Requests taken before its
  // transfer ends use the old epoch, and none is taken until the command ends.
  task automatic hold_region(input int region);
    blocked_region = region;
    while (presenting && line_region(presented.line) == region && (presented.write || presented.alias_window))
      @(posedge core_clk);
  endtask

  task automatic snapshot_command(input int region, input int operation, input bit clear_done,
                                  input longint limit = 60000);
    logic [31:0] status;
    logic [31:0] epoch;
    longint      start;
    longint      ready_edges;
    bit          expect_done;
    bit          error;
    bit          aborted;
    bit          taken;
    int          start_generation;
    expect_done      = !board.sticky[STATUS_CMD_DONE];
    start_generation = generation;
    hold_region(region);
    start = cycle;
    taken = 1'b0;
    while (!taken) begin
      apb_transfer(1'b1, REG_COMMAND, (32'(operation) << 8) | 32'(region), status, error, aborted);
      if (generation != start_generation)
        return;
      if (error)
        fail($sformatf("COMMAND write for region %0d refused", region));
      if (!aborted) begin
        taken = 1'b1;
      end else begin
        // An APB reset cut the write: the epoch tells whether it was taken
        do
          reg_read(REG_STATUS, status);
        while (status[STATUS_CMD_BUSY]);
        reg_read(REG_EPOCH + 12'(4 * region), epoch);
        taken = (epoch[7:0] == 8'(board.epoch[region] + 1));
        if (!taken && epoch[7:0] != 8'(board.epoch[region]))
          fail($sformatf("EPOCH[%0d] reads %0d after an abandoned COMMAND write", region, epoch[7:0]));
        expect_done = 1'b0;
      end
    end
    ready_edges = ready_high_edges;
    forever begin
      apb_transfer(1'b0, REG_STATUS, '0, status, error, aborted);
      if (generation != start_generation)
        return;
      if (error)
        fail("STATUS read refused while a command runs");
      if (aborted)
        continue;
      if (!status[STATUS_CMD_BUSY])
        break;
      if (apb_start_ready_edges != ready_edges && expect_done)
        fail($sformatf("host_req_ready high while the command on region %0d runs", region));
      if (cycle - start > limit)
        fail($sformatf("command %0d on region %0d still busy after %0d cycles (STATUS %08h, %0d requests outstanding)",
                       operation, region, cycle - start, status, board.outstanding()));
    end
    if (expect_done && !status[STATUS_CMD_DONE])
      fail($sformatf("command %0d on region %0d: CMD_BUSY clear without CMD_DONE", operation, region));
    board.command_done(region, operation);
    blocked_region = -1;
    if (clear_done)
      clear_sticky(32'(1) << STATUS_CMD_DONE);
  endtask

  task automatic open_region(input int region);
    snapshot_command(region, OP_OPEN, 1'b1);
  endtask

  task automatic close_region(input int region);
    snapshot_command(region, OP_CLOSE, 1'b1);
  endtask

  // ==========================================================================
  // Waiting
  // ==========================================================================

  // Long waits sleep rather than wake on every edge, which keeps the
  // simulator's scheduling cost down, and end on a rising edge
  task automatic wait_cycles(input int count);
    if (count > 3) begin
      @(posedge core_clk);
      #(real'(count - 2) * core_period_ns + core_period_ns / 2.0);
      @(posedge core_clk);
    end else begin
      repeat (count) @(posedge core_clk);
    end
  endtask

  // Every queued request presented and taken
  task automatic wait_drained_queue();
    while (request_queue.size() > 0 || presenting)
      @(posedge core_clk);
  endtask

  task automatic wait_drained(input longint limit);
    longint start;
    start = cycle;
    while (request_queue.size() > 0 || presenting || board.outstanding() > 0) begin
      wait_cycles(8);
      if (cycle - start > limit)
        fail($sformatf("traffic not drained after %0d cycles: %0d queued, %0d outstanding",
                       limit, request_queue.size(), board.outstanding()));
    end
  endtask

  // Drained at the host, and no DRAM activity long enough for every log
  // append and write-back to have issued
  task automatic wait_quiet();
    int quiet;
    bit active;
    wait_drained(100000);
    quiet = 0;
    while (quiet < 64) begin
      wait_cycles(16);
      active = 1'b0;
      for (int channel = 0; channel < CHANNELS; channel++)
        if (dram_reads_waiting[channel] > 0 || dram_last_request[channel] + 16 >= cycle)
          active = 1'b1;
      quiet = active ? 0 : quiet + 16;
    end
  endtask

  // Quiet engine: the registers must match the reference model
  task automatic checkpoint(input string where);
    logic [31:0] status;
    logic [31:0] expected;
    wait_quiet();
    if (board.appends_owed() != 0)
      fail($sformatf("%s: %0d first writes never appended their old line", where, board.appends_owed()));
    board.check_slots();
    reg_expect(REG_REGION_ENABLE, 32'hFFFF_FFFF, 32'(board.enable_mask()), $sformatf("%s: REGION_ENABLE", where));
    reg_expect(REG_LOST_REGIONS, 32'hFFFF_FFFF, 32'(board.lost_mask()), $sformatf("%s: LOST_REGIONS", where));
    // Epochs that moved, and one more in turn, so that every checkpoint reads
    // few registers and every epoch register is read in a run
    for (int region = 0; region < REGIONS; region++)
      if (board.epoch[region] != 0 || region == checkpoints % REGIONS)
        reg_expect(REG_EPOCH + 12'(4 * region), 32'hFFFF_FFFF, 32'(board.epoch[region]),
                   $sformatf("%s: EPOCH[%0d]", where, region));
    checkpoints++;
    reg_expect(REG_FREE_COUNT, 32'hFFFF_FFFF, 32'(board.free_count()), $sformatf("%s: FREE_COUNT", where));
    reg_read(REG_STATUS, status);
    expected = board.sticky & STATUS_STICKY;
    expected[STATUS_INIT_DONE]  = 1'b1;
    expected[STATUS_MBIST_PASS] = (board.mbist_outcome == 1);
    expected[STATUS_MBIST_FAIL] = (board.mbist_outcome == 2);
    if (status !== expected)
      fail($sformatf("%s: STATUS %08h, expected %08h", where, status, expected));
    check_irq(where);
  endtask

  // ==========================================================================
  // Request generation
  // ==========================================================================

  function automatic logic [31:0] fresh_line(input int region, input int slice);
    logic [31:0] line;
    for (int attempt = 0; attempt < 1000; attempt++) begin
      line = make_line(region, slice, random.below(INDEX_SETS), random.below(1 << 18));
      if (!touched.exists(line)) begin
        touched[line] = 1'b1;
        return line;
      end
    end
    fail("no fresh line left");
    return '0;
  endfunction

  function automatic void push(input bit write, input bit alias_window, input logic [31:0] line,
                               input longint not_before);
    host_request_t request;
    request.write        = write;
    request.alias_window = alias_window;
    request.tag          = '0;
    request.line         = line;
    request.data         = write ? random.line() : '0;
    request.not_before   = not_before;
    request.probe        = 1'b0;
    touched[line]        = 1'b1;
    request_queue.push_back(request);
  endfunction

  function automatic void push_probe(input bit write, input bit alias_window, input logic [31:0] line);
    push(write, alias_window, line, 0);
    request_queue[request_queue.size() - 1].probe = 1'b1;
  endfunction

  // Requests at absolute cycles; the queue is kept in time order
  function automatic void push_at(input bit write, input bit alias_window, input logic [31:0] line,
                                  input longint at);
    host_request_t request;
    int            position;
    request.write        = write;
    request.alias_window = alias_window;
    request.tag          = '0;
    request.line         = line;
    request.data         = write ? random.line() : '0;
    request.not_before   = at;
    request.probe        = 1'b0;
    touched[line]        = 1'b1;
    position = request_queue.size();
    while (position > 0 && request_queue[position-1].not_before > at)
      position--;
    request_queue.insert(position, request);
  endfunction

  // Random mix: percentages of live reads, writes and snapshot reads; the
  // rest are writes into the alias window. 'reuse' is the share of requests
  // that go to lines already in the pool.
  function automatic void push_mix(input int count, input int live_reads, input int writes,
                                   input int snapshot_reads, input int reuse, input int region_low,
                                   input int region_high, input int slice_mask, input int pool_limit);
    int          pick;
    int          region;
    int          slice;
    logic [31:0] line;
    bit          found;
    for (int index = 0; index < count; index++) begin
      pick   = random.below(100);
      region = region_low + random.below(region_high - region_low + 1);
      do
        slice = random.below(4);
      while (!slice_mask[slice]);
      found = 1'b0;
      if (pool.size() > 0 && random.chance(reuse)) begin
        for (int attempt = 0; attempt < 4 && !found; attempt++) begin
          line = pool[random.below(pool.size())];
          found = slice_mask[line_slice(line)] && line_region(line) >= region_low &&
                  line_region(line) <= region_high;
        end
      end
      if (!found) begin
        line = fresh_line(region, slice);
        if (pool.size() < pool_limit)
          pool.push_back(line);
      end
      if (pick < live_reads)
        push(1'b0, 1'b0, line, 0);
      else if (pick < live_reads + writes)
        push(1'b1, 1'b0, line, 0);
      else if (pick < live_reads + writes + snapshot_reads)
        push(1'b0, 1'b1, line, 0);
      else
        push(1'b1, 1'b1, line, 0);
    end
  endfunction

  // Rate of accepted requests over a window of cycles; the queue must hold
  // enough requests to offer one in every cycle
  task automatic measure_rate(input int warm_up, input int window, output real rate);
    longint start_count;
    wait_cycles(warm_up);
    if (request_queue.size() < window)
      fail("too few requests queued to measure a rate");
    start_count = board.accepted;
    wait_cycles(window);
    rate = real'(board.accepted - start_count) / real'(window);
  endtask

  function automatic void reset_host_settings();
    gap_percent       = 0;
    rsp_ready_percent = 100;
    rsp_hold_start    = 0;
    rsp_hold_end      = 0;
    progress_limit    = 4000;
  endfunction

  // ==========================================================================
  // Tests
  // ==========================================================================

  `include "sve_tb_tests.svh"

  // ==========================================================================
  // Run control
  // ==========================================================================

  longint max_cycles;

  initial begin : watchdog
    max_cycles = 400000;
    void'($value$plusargs("max_cycles=%d", max_cycles));
    #(real'(max_cycles) * core_period_ns);
    fail($sformatf("watchdog: run not finished after %0d cycles (%0d queued, presenting %0b, %0d outstanding, held region %0d, host_req_ready %b, APB state %0d)",
                   max_cycles, request_queue.size(), presenting, board.outstanding(), blocked_region,
                   host_req_ready, apb_state));
  end

  initial begin : main
    longint seed;

    // ---- Defaults, all set here so that no bench variable starts unknown ---
    cycle             = 0;
    generation        = 0;
    table_size        = TABLE_SIZE_RESET;
    init_recording    = 1'b0;
    initializing      = 1'b0;
    operational       = 1'b0;
    dram_closed       = 1'b0;
    presenting        = 1'b0;
    next_tag          = 0;
    blocked_region    = -1;
    host_closed_until = NEVER;
    ready_high_edges  = 0;
    apb_go            = 1'b0;
    apb_done          = 1'b0;
    apb_state         = 0;
    apb_wait          = 0;
    apb_start_cycle   = 0;
    apb_start_ready_edges = 0;
    apb_edge_last     = 0.0;
    apb_edge_before   = 0.0;
    core_fall_time    = -1.0;
    apb_write_next    = 1'b0;
    apb_address_next  = '0;
    apb_wdata_next    = '0;
    apb_rdata_last    = '0;
    apb_error_last    = 1'b0;
    apb_aborted_last  = 1'b0;
    core_reset_last_cycle = 0;
    core_low_edges    = 0;
    apb_low_edges     = 0;
    core_reset_acted  = 1'b0;
    apb_reset_acted   = 1'b0;
    apb_tickets       = 0;
    apb_serving       = 0;
    apb_transfers     = 0;
    irq_enable        = '0;
    probe_waiting     = 1'b0;
    probe_channel     = 0;
    probe_accept      = 0;
    probe_latency     = -1;
    fault_mask        = '0;
    checkpoints       = 0;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      dram_requests[channel]      = 0;
      dram_reads_waiting[channel] = 0;
      dram_last_request[channel]  = 0;
      dram_refused_since[channel] = -1;
      dram_hold_seen[channel]     = 1'b0;
    end
    dram_defaults();

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    run_seed = longint'(seed);
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    random = new(run_seed ^ 64'h0123_4567_89AB_CDEF);
    board  = new();
    reset_host_settings();

    case (test_name)
      "workload":     test_workload();
      "slice_rate":   test_slice_rate();
      "latency":      test_latency();
      "snapshot":     test_snapshot();
      "index":        test_index();
      "limits":       test_limits();
      "open_traffic": test_open_traffic();
      "reset_core":   test_reset_core();
      "reset_apb":    test_reset_apb();
      "reset_both":   test_reset_both();
      "mbist":        test_mbist();
      "stress":       test_stress();
      default:        fail($sformatf("unknown test '%s'", test_name));
    endcase

    wait_quiet();
    if (board.outstanding() != 0)
      fail($sformatf("%0d requests never answered", board.outstanding()));
    $display("requests %0d, responses %0d, errors %0d, first writes %0d, log appends %0d, APB transfers %0d, cycles %0d",
             board.accepted, board.responses, board.errors_returned, board.first_writes,
             board.log_appends, apb_transfers, cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
