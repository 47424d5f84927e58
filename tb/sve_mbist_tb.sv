// ============================================================================
// sve_mbist_tb.sv : memory test with a fault in one macro kind
// ============================================================================

module sve_mbist_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import sve_tb_pkg::*;

  localparam int SCAN_PINS     = sve_pkg::TOP_SCAN_PINS;
  localparam int APB_TIMEOUT   = 100;
  localparam int MBIST_TIMEOUT = 8000;

  // ==========================================================================
  // Design ports
  // ==========================================================================

  logic                  core_clk    = 1'b0;
  logic                  core_rst_n  = 1'b1;
  logic                  apb_clk     = 1'b0;
  logic                  apb_rst_n   = 1'b1;
  logic                  test_clk    = 1'b0;
  logic [SCAN_PINS-1:0]  scan_out;
  logic                  shift_clk_out;

  logic                  host_req_ready;
  logic                  host_rsp_valid;
  logic                  host_rsp_write;
  logic                  host_rsp_error;
  logic [15:0]           host_rsp_tag;
  logic [511:0]          host_rsp_data;

  logic [CHANNELS-1:0]   dram_req_valid;
  logic [CHANNELS-1:0]   dram_req_write;
  logic [31:0]           dram_req_addr [CHANNELS];
  logic [23:0]           dram_req_tag  [CHANNELS];
  logic [511:0]          dram_req_data [CHANNELS];
  logic [CHANNELS-1:0]   dram_rsp_ready;

  logic                  apb_psel    = 1'b0;
  logic                  apb_penable = 1'b0;
  logic                  apb_pwrite  = 1'b0;
  logic [11:0]           apb_paddr   = '0;
  logic [31:0]           apb_pwdata  = '0;
  logic [31:0]           apb_prdata;
  logic                  apb_pready;
  logic                  apb_pslverr;
  logic                  irq;

  sve_top dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .apb_clk         (apb_clk),
    .apb_rst_n       (apb_rst_n),
    .test_clk        (test_clk),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         ('0),
    .scan_out        (scan_out),
    .shift_clk_out   (shift_clk_out),
    .host_req_valid  (1'b0),
    .host_req_ready  (host_req_ready),
    .host_req_write  (1'b0),
    .host_req_tag    ('0),
    .host_req_addr   ('0),
    .host_req_data   ('0),
    .host_rsp_valid  (host_rsp_valid),
    .host_rsp_ready  (1'b1),
    .host_rsp_write  (host_rsp_write),
    .host_rsp_error  (host_rsp_error),
    .host_rsp_tag    (host_rsp_tag),
    .host_rsp_data   (host_rsp_data),
    .dram0_req_valid (dram_req_valid[0]),
    .dram0_req_ready (1'b1),
    .dram0_req_write (dram_req_write[0]),
    .dram0_req_addr  (dram_req_addr[0]),
    .dram0_req_tag   (dram_req_tag[0]),
    .dram0_req_data  (dram_req_data[0]),
    .dram0_rsp_valid (1'b0),
    .dram0_rsp_ready (dram_rsp_ready[0]),
    .dram0_rsp_tag   ('0),
    .dram0_rsp_data  ('0),
    .dram1_req_valid (dram_req_valid[1]),
    .dram1_req_ready (1'b1),
    .dram1_req_write (dram_req_write[1]),
    .dram1_req_addr  (dram_req_addr[1]),
    .dram1_req_tag   (dram_req_tag[1]),
    .dram1_req_data  (dram_req_data[1]),
    .dram1_rsp_valid (1'b0),
    .dram1_rsp_ready (dram_rsp_ready[1]),
    .dram1_rsp_tag   ('0),
    .dram1_rsp_data  ('0),
    .dram2_req_valid (dram_req_valid[2]),
    .dram2_req_ready (1'b1),
    .dram2_req_write (dram_req_write[2]),
    .dram2_req_addr  (dram_req_addr[2]),
    .dram2_req_tag   (dram_req_tag[2]),
    .dram2_req_data  (dram_req_data[2]),
    .dram2_rsp_valid (1'b0),
    .dram2_rsp_ready (dram_rsp_ready[2]),
    .dram2_rsp_tag   ('0),
    .dram2_rsp_data  ('0),
    .dram3_req_valid (dram_req_valid[3]),
    .dram3_req_ready (1'b1),
    .dram3_req_write (dram_req_write[3]),
    .dram3_req_addr  (dram_req_addr[3]),
    .dram3_req_tag   (dram_req_tag[3]),
    .dram3_req_data  (dram_req_data[3]),
    .dram3_rsp_valid (1'b0),
    .dram3_rsp_ready (dram_rsp_ready[3]),
    .dram3_rsp_tag   ('0),
    .dram3_rsp_data  ('0),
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

  // ==========================================================================
  // Clocks and port rules
  // ==========================================================================

  real core_period_ns = 0.952;

  initial begin : core_clock
    void'($value$plusargs("period_ns=%f", core_period_ns));
    forever #(core_period_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin : apb_clock
    #1.3;
    forever #(APB_PERIOD_NS / 2.0) apb_clk = ~apb_clk;
  end

  initial begin : test_clock
    forever #(TEST_PERIOD_NS / 2.0) test_clk = ~test_clk;
  end

  bit checking = 1'b0;

  // No initialization is started, so the host and DRAM ports stay closed
  always @(negedge core_clk) begin
    cycle = cycle + 1;
    if (checking) begin
      if (host_req_ready !== 1'b0 || host_rsp_valid !== 1'b0)
        fail("host port open before initialization");
      if (dram_req_valid !== '0)
        fail($sformatf("DRAM request valid %b before initialization", dram_req_valid));
      if (shift_clk_out !== 1'b0)
        fail("shift_clk_out not low in functional mode");
    end
  end

  // ==========================================================================
  // APB master
  // ==========================================================================

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    int waited;
    @(negedge apb_clk);
    apb_psel    = 1'b1;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = wdata;
    @(negedge apb_clk);
    apb_penable = 1'b1;
    waited = 0;
    forever begin
      @(posedge apb_clk);
      if (apb_pready === 1'b1)
        break;
      waited++;
      if (waited > APB_TIMEOUT)
        fail($sformatf("APB transfer to %03h not answered", address));
    end
    if (apb_pslverr !== 1'b0)
      fail($sformatf("APB transfer to %03h answered with an error", address));
    rdata = apb_prdata;
    @(negedge apb_clk);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    apb_access(1'b0, address, '0, data);
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    apb_access(1'b1, address, data, unused);
  endtask

  // ==========================================================================
  // Expected result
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

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin : watchdog
    #(real'(MBIST_TIMEOUT * 4) * core_period_ns);
    fail("watchdog: memory test not finished");
  end

  initial begin : main
    string       kind;
    logic [22:0] expected;
    logic [31:0] status;
    logic [31:0] result;
    longint      start;

    cycle = 0;
    kind  = "";
    void'($value$plusargs("sve_sram_fault=%s", kind));
    expected = fault_bits(kind);

    // ---- Both resets at their minimum length
    #0.1;
    core_rst_n = 1'b0;
    apb_rst_n  = 1'b0;
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge core_clk);
        #0.2;
        core_rst_n = 1'b1;
      end
      begin
        repeat (APB_RESET_CYCLES) @(posedge apb_clk);
        #1.0;
        apb_rst_n = 1'b1;
      end
    join
    repeat (4) @(posedge core_clk);
    checking = 1'b1;

    // ---- Memory test before the first initialization
    reg_write(REG_CONTROL, 32'(1) << CONTROL_MBIST_START);
    start = cycle;
    do begin
      reg_read(REG_STATUS, status);
      if (cycle - start > MBIST_TIMEOUT)
        fail($sformatf("MBIST still busy after %0d cycles", cycle - start));
    end while (status[STATUS_MBIST_BUSY]);

    // ---- Outcome
    if (status[STATUS_MBIST_PASS] !== (expected == '0) || status[STATUS_MBIST_FAIL] !== (expected != '0))
      fail($sformatf("STATUS %08h after MBIST, expected failures %06h", status, expected));
    if (!status[STATUS_SNAPSHOTS_DISCARDED] || status[STATUS_INIT_DONE] || status[STATUS_INIT_BUSY])
      fail($sformatf("STATUS %08h after MBIST", status));
    reg_read(REG_MBIST_RESULT, result);
    if (result !== 32'(expected))
      fail($sformatf("MBIST_RESULT %08h, expected %08h", result, 32'(expected)));
    reg_read(REG_FREE_COUNT, result);
    if (result !== '0)
      fail($sformatf("FREE_COUNT %08h after MBIST", result));

    $display("fault '%s', MBIST_RESULT %06h, cycles %0d", kind, expected, cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
