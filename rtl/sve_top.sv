// ============================================================================
// sve_top.sv : snapshot versioning engine, top level
// ============================================================================

module sve_top
  import sve_pkg::*;
(
  // ---- Clocks, resets and test --------------------------------------------
  input  logic                          core_clk,
  input  logic                          core_rst_n,
  input  logic                          apb_clk,
  input  logic                          apb_rst_n,
  input  logic                          test_clk,
  input  logic                          test_mode,
  input  logic                          scan_en,
  input  logic [TOP_SCAN_PINS-1:0]      scan_in,
  output logic [TOP_SCAN_PINS-1:0]      scan_out,
  output logic                          shift_clk_out,

  // ---- Host request -------------------------------------------------------
  input  logic                          host_req_valid,
  output logic                          host_req_ready,
  input  logic                          host_req_write,
  input  logic [HOST_TAG_BITS-1:0]      host_req_tag,
  input  logic [HOST_ADDR_BITS-1:0]     host_req_addr,
  input  logic [LINE_BITS-1:0]          host_req_data,

  // ---- Host response ------------------------------------------------------
  output logic                          host_rsp_valid,
  input  logic                          host_rsp_ready,
  output logic                          host_rsp_write,
  output logic                          host_rsp_error,
  output logic [HOST_TAG_BITS-1:0]      host_rsp_tag,
  output logic [LINE_BITS-1:0]          host_rsp_data,

  // ---- DRAM channel 0 -----------------------------------------------------
  output logic                          dram0_req_valid,
  input  logic                          dram0_req_ready,
  output logic                          dram0_req_write,
  output logic [DRAM_ADDR_BITS-1:0]     dram0_req_addr,
  output logic [DRAM_TAG_BITS-1:0]      dram0_req_tag,
  output logic [LINE_BITS-1:0]          dram0_req_data,
  input  logic                          dram0_rsp_valid,
  output logic                          dram0_rsp_ready,
  input  logic [DRAM_TAG_BITS-1:0]      dram0_rsp_tag,
  input  logic [LINE_BITS-1:0]          dram0_rsp_data,

  // ---- DRAM channel 1 -----------------------------------------------------
  output logic                          dram1_req_valid,
  input  logic                          dram1_req_ready,
  output logic                          dram1_req_write,
  output logic [DRAM_ADDR_BITS-1:0]     dram1_req_addr,
  output logic [DRAM_TAG_BITS-1:0]      dram1_req_tag,
  output logic [LINE_BITS-1:0]          dram1_req_data,
  input  logic                          dram1_rsp_valid,
  output logic                          dram1_rsp_ready,
  input  logic [DRAM_TAG_BITS-1:0]      dram1_rsp_tag,
  input  logic [LINE_BITS-1:0]          dram1_rsp_data,

  // ---- DRAM channel 2 -----------------------------------------------------
  output logic                          dram2_req_valid,
  input  logic                          dram2_req_ready,
  output logic                          dram2_req_write,
  output logic [DRAM_ADDR_BITS-1:0]     dram2_req_addr,
  output logic [DRAM_TAG_BITS-1:0]      dram2_req_tag,
  output logic [LINE_BITS-1:0]          dram2_req_data,
  input  logic                          dram2_rsp_valid,
  output logic                          dram2_rsp_ready,
  input  logic [DRAM_TAG_BITS-1:0]      dram2_rsp_tag,
  input  logic [LINE_BITS-1:0]          dram2_rsp_data,

  // ---- DRAM channel 3 -----------------------------------------------------
  output logic                          dram3_req_valid,
  input  logic                          dram3_req_ready,
  output logic                          dram3_req_write,
  output logic [DRAM_ADDR_BITS-1:0]     dram3_req_addr,
  output logic [DRAM_TAG_BITS-1:0]      dram3_req_tag,
  output logic [LINE_BITS-1:0]          dram3_req_data,
  input  logic                          dram3_rsp_valid,
  output logic                          dram3_rsp_ready,
  input  logic [DRAM_TAG_BITS-1:0]      dram3_rsp_tag,
  input  logic [LINE_BITS-1:0]          dram3_rsp_data,

  // ---- APB3 slave and interrupt -------------------------------------------
  input  logic                          apb_psel,
  input  logic                          apb_penable,
  input  logic                          apb_pwrite,
  input  logic [11:0]                   apb_paddr,
  input  logic [31:0]                   apb_pwdata,
  output logic [31:0]                   apb_prdata,
  output logic                          apb_pready,
  output logic                          apb_pslverr,
  output logic                          irq
);

  // ==========================================================================
  // Sizes
  // ==========================================================================

  // Response credit loops: 5 cycles from a slice's queue at the pair to the
  // slice and back, 4 from the host end to the pair and back
  localparam int SLICE_PLACES    = 4;
  localparam int PAIR_PLACES     = 4;

  localparam int REQUEST_BITS    = 4 + HOST_TAG_BITS + SLICE_ADDR_BITS + EPOCH_BITS + LINE_BITS;
  localparam int RESPONSE_BITS   = 2 + HOST_TAG_BITS + LINE_BITS;

  // ---- Clocks and resets --------------------------------------------------
  logic [3:0]                                shift_clock;
  logic [3:0]                                shift_phase;
  logic                                      core_clock;
  logic                                      apb_clock;
  logic                                      core_reset_n;
  logic                                      apb_reset_n;

  // ---- Request path -------------------------------------------------------
  logic                                      port_open;
  logic                                      port_close;
  logic                                      ingress_busy;
  logic [SLICES-1:0]                         request_valid;
  logic                                      request_write;
  logic                                      request_alias;
  logic [HOST_TAG_BITS-1:0]                  request_tag;
  logic [SLICE_ADDR_BITS-1:0]                request_addr;
  logic [EPOCH_BITS-1:0]                     request_epoch;
  logic                                      request_region_enabled;
  logic                                      request_region_lost;
  logic [LINE_BITS-1:0]                      request_data;
  logic [1:0][1:0]                           pair_req_valid;
  logic [1:0]                                pair_req_write;
  logic [1:0]                                pair_req_alias;
  logic [1:0][HOST_TAG_BITS-1:0]             pair_req_tag;
  logic [1:0][SLICE_ADDR_BITS-1:0]           pair_req_addr;
  logic [1:0][EPOCH_BITS-1:0]                pair_req_epoch;
  logic [1:0]                                pair_req_enabled;
  logic [1:0]                                pair_req_lost;
  logic [1:0][LINE_BITS-1:0]                 pair_req_data;
  logic [SLICES-1:0]                         tracker_credit;
  logic [SLICES-1:0]                         write_credit;

  // ---- Response path ------------------------------------------------------
  logic [SLICES-1:0]                         slice_rsp_valid;
  logic [SLICES-1:0]                         slice_rsp_write;
  logic [SLICES-1:0]                         slice_rsp_error;
  logic [SLICES-1:0][HOST_TAG_BITS-1:0]      slice_rsp_tag;
  logic [SLICES-1:0][LINE_BITS-1:0]          slice_rsp_data;
  logic [SLICES-1:0]                         slice_rsp_credit;
  logic [1:0]                                merge_busy;
  logic [1:0]                                pair_rsp_valid;
  logic [1:0][RESPONSE_BITS-1:0]             pair_rsp_payload;
  logic [1:0]                                pair_credit;
  logic                                      egress_busy;
  logic                                      request_busy;
  logic                                      response_busy;

  // ---- Context and control ------------------------------------------------
  logic                                      credits_open;
  logic [REGIONS-1:0][EPOCH_BITS-1:0]        region_epoch;
  logic [REGIONS-1:0]                        region_enabled;
  logic [REGIONS-1:0]                        lost_regions;
  logic [SEGMENT_BITS:0]                     free_count;
  logic                                      init_done;
  logic                                      init_busy;
  logic                                      command_busy;
  logic                                      mbist_busy;
  logic                                      free_list_empty_event;
  logic                                      bucket_full_event;
  logic                                      epoch_scrub_event;
  logic                                      command_done_event;
  logic [SLICES-1:0]                         seg_req_valid;
  logic [SLICES-1:0][REGION_BITS-1:0]        seg_req_region;
  logic [SLICES-1:0]                         seg_rsp_valid;
  logic [SEGMENT_BITS-1:0]                   seg_rsp_segment;
  logic                                      seg_rsp_empty;
  logic                                      ctl_open_valid;
  logic                                      ctl_init_start;
  logic                                      ctl_scrub_valid;
  logic [REGION_BITS-1:0]                    ctl_region;
  logic [SLICES-1:0]                         ctl_idle;
  logic [SLICES-1:0]                         ctl_busy;
  logic [SLICES-1:0]                         ctl_bucket_full_valid;
  logic [SLICES-1:0][REGION_BITS-1:0]        ctl_bucket_full_region;

  // ---- Registers ----------------------------------------------------------
  logic                                      apb_request;
  logic                                      apb_write;
  logic [11:0]                               apb_address;
  logic [12:0]                               apb_write_data;
  logic                                      apb_acknowledge;
  logic [31:0]                               apb_read_data;
  logic                                      apb_error;
  logic                                      interrupt;
  logic                                      command_take;
  logic                                      command_open;
  logic [REGION_BITS-1:0]                    command_region;
  logic                                      init_take;
  logic                                      mbist_take;
  logic [TABLE_SIZE_BITS-1:0]                table_size;

  // ---- Memory test --------------------------------------------------------
  logic                                      mbist_run;
  logic                                      mbist_done;
  logic                                      mbist_pass;
  logic                                      mbist_fail;
  logic [SLICES*SLICE_MACROS+TOP_MACROS-1:0] mbist_result;
  logic                                      bist_en;
  logic                                      bist_ce;
  logic                                      bist_we;
  logic [7:0]                                bist_addr;
  logic                                      bist_data;
  logic                                      bist_compare;
  logic [1:0]                                staging_fail;
  logic                                      links_fail;
  logic [SLICES-1:0][SLICE_MACROS-1:0]       slice_fail;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  sve_shift_clock_divider u_shift_clock_divider (
    .test_clk    (test_clk),
    .test_mode   (test_mode),
    .shift_clock (shift_clock)
  );

  // The divider clears only on a test_clk edge, so while test_clk is idle it
  // keeps whatever state it has. Each phase therefore leaves through a mux
  // that test_mode holds low in func. A clock gate would not do, because its
  // latch keeps the old enable while its clock stays high.
  for (genvar phase = 0; phase < 4; phase++) begin : g_shift_phase
    sve_clock_mux u_gate (
      .clock_a   (1'b0),
      .clock_b   (shift_clock[phase]),
      .select    (test_mode),
      .clock_out (shift_phase[phase])
    );
  end

  assign shift_clk_out = shift_phase[0];

  sve_clock_mux u_core_clock_mux (
    .clock_a   (core_clk),
    .clock_b   (shift_clock[0]),
    .select    (test_mode),
    .clock_out (core_clock)
  );

  sve_clock_mux u_apb_clock_mux (
    .clock_a   (apb_clk),
    .clock_b   (shift_clock[0]),
    .select    (test_mode),
    .clock_out (apb_clock)
  );

  sve_reset_sync u_core_reset_sync (
    .clock       (core_clock),
    .reset_n_in  (core_rst_n),
    .test_mode   (test_mode),
    .reset_n_out (core_reset_n)
  );

  sve_reset_sync u_apb_reset_sync (
    .clock       (apb_clock),
    .reset_n_in  (apb_rst_n),
    .test_mode   (test_mode),
    .reset_n_out (apb_reset_n)
  );

  // ==========================================================================
  // Request path
  // ==========================================================================

  assign port_close = command_take || mbist_take;

  sve_host_ingress u_host_ingress (
    .clock                  (core_clock),
    .reset_n                (core_reset_n),
    .test_enable            (scan_en),
    .host_req_valid         (host_req_valid),
    .host_req_ready         (host_req_ready),
    .host_req_write         (host_req_write),
    .host_req_tag           (host_req_tag),
    .host_req_addr          (host_req_addr),
    .host_req_data          (host_req_data),
    .port_open              (port_open),
    .port_close             (port_close),
    .region_epoch           (region_epoch),
    .region_enabled         (region_enabled),
    .region_lost            (lost_regions),
    .tracker_credit         (tracker_credit),
    .write_credit           (write_credit),
    .request_valid          (request_valid),
    .request_write          (request_write),
    .request_alias          (request_alias),
    .request_tag            (request_tag),
    .request_addr           (request_addr),
    .request_epoch          (request_epoch),
    .request_region_enabled (request_region_enabled),
    .request_region_lost    (request_region_lost),
    .request_data           (request_data),
    .busy                   (ingress_busy)
  );

  // Vertical register of the west pair, band register of the east pair
  for (genvar pair = 0; pair < 2; pair++) begin : g_request_stage
    sve_bus_stage #(
      .VALID_BITS (2),
      .DATA_BITS  (REQUEST_BITS)
    ) u_request_stage (
      .clock       (core_clock),
      .reset_n     (core_reset_n),
      .test_enable (scan_en),
      .valid_in    (request_valid[2*pair+:2]),
      .data_in     ({request_write, request_alias, request_tag, request_addr, request_epoch,
                     request_region_enabled, request_region_lost, request_data}),
      .valid_out   (pair_req_valid[pair]),
      .data_out    ({pair_req_write[pair], pair_req_alias[pair], pair_req_tag[pair], pair_req_addr[pair],
                     pair_req_epoch[pair], pair_req_enabled[pair], pair_req_lost[pair], pair_req_data[pair]})
    );
  end

  assign request_busy = ingress_busy || (pair_req_valid != '0);

  // ==========================================================================
  // Response path
  // ==========================================================================

  // Merge where the pair's bus splits, registered onto the bus
  for (genvar pair = 0; pair < 2; pair++) begin : g_response_merge
    sve_pair_merge #(
      .PAYLOAD_BITS (RESPONSE_BITS),
      .SLICE_PLACES (SLICE_PLACES),
      .PAIR_PLACES  (PAIR_PLACES)
    ) u_merge (
      .clock            (core_clock),
      .reset_n          (core_reset_n),
      .test_enable      (scan_en),
      .credits_open     (credits_open),
      .response_valid   (slice_rsp_valid[2*pair+:2]),
      .response_payload ({{slice_rsp_write[2*pair+1], slice_rsp_error[2*pair+1],
                           slice_rsp_tag[2*pair+1], slice_rsp_data[2*pair+1]},
                          {slice_rsp_write[2*pair], slice_rsp_error[2*pair],
                           slice_rsp_tag[2*pair], slice_rsp_data[2*pair]}}),
      .response_credit  (slice_rsp_credit[2*pair+:2]),
      .pair_credit      (pair_credit[pair]),
      .bus_valid        (pair_rsp_valid[pair]),
      .bus_payload      (pair_rsp_payload[pair]),
      .busy             (merge_busy[pair])
    );
  end

  sve_host_egress #(
    .PAIR_PLACES (PAIR_PLACES)
  ) u_host_egress (
    .clock          (core_clock),
    .reset_n        (core_reset_n),
    .test_enable    (scan_en),
    .pair_valid     (pair_rsp_valid),
    .pair_payload   (pair_rsp_payload),
    .pair_credit    (pair_credit),
    .host_rsp_valid (host_rsp_valid),
    .host_rsp_ready (host_rsp_ready),
    .host_rsp_write (host_rsp_write),
    .host_rsp_error (host_rsp_error),
    .host_rsp_tag   (host_rsp_tag),
    .host_rsp_data  (host_rsp_data),
    .bist_en        (bist_en),
    .bist_ce        (bist_ce),
    .bist_we        (bist_we),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data),
    .bist_compare   (bist_compare),
    .bist_fail      (staging_fail),
    .busy           (egress_busy)
  );

  assign response_busy = (merge_busy != '0) || egress_busy;

  // ==========================================================================
  // Context, registers and memory test
  // ==========================================================================

  sve_context u_context (
    .clock                  (core_clock),
    .reset_n                (core_reset_n),
    .command_take           (command_take),
    .command_open           (command_open),
    .command_region         (command_region),
    .init_take              (init_take),
    .mbist_take             (mbist_take),
    .init_done              (init_done),
    .init_busy              (init_busy),
    .command_busy           (command_busy),
    .mbist_busy             (mbist_busy),
    .free_list_empty_event  (free_list_empty_event),
    .bucket_full_event      (bucket_full_event),
    .epoch_scrub_event      (epoch_scrub_event),
    .command_done_event     (command_done_event),
    .region_enabled         (region_enabled),
    .lost_regions           (lost_regions),
    .region_epoch           (region_epoch),
    .free_count             (free_count),
    .port_open              (port_open),
    .credits_open           (credits_open),
    .request_busy           (request_busy),
    .response_busy          (response_busy),
    .seg_req_valid          (seg_req_valid),
    .seg_req_region         (seg_req_region),
    .seg_rsp_valid          (seg_rsp_valid),
    .seg_rsp_segment        (seg_rsp_segment),
    .seg_rsp_empty          (seg_rsp_empty),
    .ctl_open_valid         (ctl_open_valid),
    .ctl_init_start         (ctl_init_start),
    .ctl_scrub_valid        (ctl_scrub_valid),
    .ctl_region             (ctl_region),
    .ctl_idle               (ctl_idle),
    .ctl_busy               (ctl_busy),
    .ctl_bucket_full_valid  (ctl_bucket_full_valid),
    .ctl_bucket_full_region (ctl_bucket_full_region),
    .mbist_run              (mbist_run),
    .mbist_done             (mbist_done),
    .bist_en                (bist_en),
    .bist_ce                (bist_ce),
    .bist_we                (bist_we),
    .bist_addr              (bist_addr),
    .bist_data              (bist_data),
    .bist_compare           (bist_compare),
    .bist_fail              (links_fail)
  );

  sve_apb_bridge u_apb_bridge (
    .clock        (apb_clock),
    .reset_n      (apb_reset_n),
    .core_rst_n   (core_rst_n),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .irq          (irq),
    .request      (apb_request),
    .write        (apb_write),
    .address      (apb_address),
    .write_data   (apb_write_data),
    .acknowledge  (apb_acknowledge),
    .read_data    (apb_read_data),
    .error        (apb_error),
    .interrupt    (interrupt)
  );

  sve_regs u_regs (
    .clock                 (core_clock),
    .reset_n               (core_reset_n),
    .apb_request           (apb_request),
    .apb_write             (apb_write),
    .apb_address           (apb_address),
    .apb_write_data        (apb_write_data),
    .apb_acknowledge       (apb_acknowledge),
    .apb_read_data         (apb_read_data),
    .apb_error             (apb_error),
    .command_take          (command_take),
    .command_open          (command_open),
    .command_region        (command_region),
    .init_take             (init_take),
    .mbist_take            (mbist_take),
    .table_size            (table_size),
    .interrupt             (interrupt),
    .init_done             (init_done),
    .init_busy             (init_busy),
    .command_busy          (command_busy),
    .mbist_busy            (mbist_busy),
    .mbist_pass            (mbist_pass),
    .mbist_fail            (mbist_fail),
    .mbist_done            (mbist_done),
    .free_list_empty_event (free_list_empty_event),
    .bucket_full_event     (bucket_full_event),
    .epoch_scrub_event     (epoch_scrub_event),
    .command_done_event    (command_done_event),
    .region_enabled        (region_enabled),
    .lost_regions          (lost_regions),
    .region_epoch          (region_epoch),
    .free_count            (free_count),
    .mbist_result          (mbist_result)
  );

  sve_mbist u_mbist (
    .clock        (core_clock),
    .reset_n      (core_reset_n),
    .clear        (mbist_take),
    .run          (mbist_run),
    .done         (mbist_done),
    .result       (mbist_result),
    .pass         (mbist_pass),
    .fail         (mbist_fail),
    .bist_en      (bist_en),
    .bist_ce      (bist_ce),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_compare (bist_compare),
    .top_fail     ({links_fail, staging_fail}),
    .slice_fail   (slice_fail)
  );

  // ==========================================================================
  // Slices
  // ==========================================================================

  sve_slice u_slice0 (
    .core_clk               (core_clk),
    .shift_clk              (shift_phase[0]),
    .rst_n                  (core_reset_n),
    .test_mode              (test_mode),
    .scan_en                (scan_en),
    .scan_in                (scan_in[TOP_SCAN_CHAINS+0*SLICE_SCAN_CHAINS+:SLICE_SCAN_CHAINS]),
    .scan_out               (scan_out[TOP_SCAN_CHAINS+0*SLICE_SCAN_CHAINS+:SLICE_SCAN_CHAINS]),
    .req_valid              (pair_req_valid[0][0]),
    .req_write              (pair_req_write[0]),
    .req_alias              (pair_req_alias[0]),
    .req_tag                (pair_req_tag[0]),
    .req_addr               (pair_req_addr[0]),
    .req_epoch              (pair_req_epoch[0]),
    .req_region_enabled     (pair_req_enabled[0]),
    .req_region_lost        (pair_req_lost[0]),
    .req_data               (pair_req_data[0]),
    .req_credit             (tracker_credit[0]),
    .req_wcredit            (write_credit[0]),
    .rsp_valid              (slice_rsp_valid[0]),
    .rsp_write              (slice_rsp_write[0]),
    .rsp_error              (slice_rsp_error[0]),
    .rsp_tag                (slice_rsp_tag[0]),
    .rsp_data               (slice_rsp_data[0]),
    .rsp_credit             (slice_rsp_credit[0]),
    .dram_req_valid         (dram0_req_valid),
    .dram_req_ready         (dram0_req_ready),
    .dram_req_write         (dram0_req_write),
    .dram_req_addr          (dram0_req_addr),
    .dram_req_tag           (dram0_req_tag),
    .dram_req_data          (dram0_req_data),
    .dram_rsp_valid         (dram0_rsp_valid),
    .dram_rsp_ready         (dram0_rsp_ready),
    .dram_rsp_tag           (dram0_rsp_tag),
    .dram_rsp_data          (dram0_rsp_data),
    .seg_req_valid          (seg_req_valid[0]),
    .seg_req_region         (seg_req_region[0]),
    .seg_rsp_valid          (seg_rsp_valid[0]),
    .seg_rsp_segment        (seg_rsp_segment),
    .seg_rsp_empty          (seg_rsp_empty),
    .ctl_open_valid         (ctl_open_valid),
    .ctl_open_region        (ctl_region),
    .ctl_init_start         (ctl_init_start),
    .ctl_table_size         (table_size),
    .ctl_scrub_valid        (ctl_scrub_valid),
    .ctl_scrub_region       (ctl_region),
    .ctl_idle               (ctl_idle[0]),
    .ctl_busy               (ctl_busy[0]),
    .ctl_bucket_full_valid  (ctl_bucket_full_valid[0]),
    .ctl_bucket_full_region (ctl_bucket_full_region[0]),
    .mbist_en               (bist_en),
    .mbist_ce               (bist_ce),
    .mbist_we               (bist_we),
    .mbist_addr             (bist_addr),
    .mbist_data             (bist_data),
    .mbist_compare          (bist_compare),
    .mbist_fail             (slice_fail[0])
  );

  sve_slice u_slice1 (
    .core_clk               (core_clk),
    .shift_clk              (shift_phase[1]),
    .rst_n                  (core_reset_n),
    .test_mode              (test_mode),
    .scan_en                (scan_en),
    .scan_in                (scan_in[TOP_SCAN_CHAINS+1*SLICE_SCAN_CHAINS+:SLICE_SCAN_CHAINS]),
    .scan_out               (scan_out[TOP_SCAN_CHAINS+1*SLICE_SCAN_CHAINS+:SLICE_SCAN_CHAINS]),
    .req_valid              (pair_req_valid[0][1]),
    .req_write              (pair_req_write[0]),
    .req_alias              (pair_req_alias[0]),
    .req_tag                (pair_req_tag[0]),
    .req_addr               (pair_req_addr[0]),
    .req_epoch              (pair_req_epoch[0]),
    .req_region_enabled     (pair_req_enabled[0]),
    .req_region_lost        (pair_req_lost[0]),
    .req_data               (pair_req_data[0]),
    .req_credit             (tracker_credit[1]),
    .req_wcredit            (write_credit[1]),
    .rsp_valid              (slice_rsp_valid[1]),
    .rsp_write              (slice_rsp_write[1]),
    .rsp_error              (slice_rsp_error[1]),
    .rsp_tag                (slice_rsp_tag[1]),
    .rsp_data               (slice_rsp_data[1]),
    .rsp_credit             (slice_rsp_credit[1]),
    .dram_req_valid         (dram1_req_valid),
    .dram_req_ready         (dram1_req_ready),
    .dram_req_write         (dram1_req_write),
    .dram_req_addr          (dram1_req_addr),
    .dram_req_tag           (dram1_req_tag),
    .dram_req_data          (dram1_req_data),
    .dram_rsp_valid         (dram1_rsp_valid),
    .dram_rsp_ready         (dram1_rsp_ready),
    .dram_rsp_tag           (dram1_rsp_tag),
    .dram_rsp_data          (dram1_rsp_data),
    .seg_req_valid          (seg_req_valid[1]),
    .seg_req_region         (seg_req_region[1]),
    .seg_rsp_valid          (seg_rsp_valid[1]),
    .seg_rsp_segment        (seg_rsp_segment),
    .seg_rsp_empty          (seg_rsp_empty),
    .ctl_open_valid         (ctl_open_valid),
    .ctl_open_region        (ctl_region),
    .ctl_init_start         (ctl_init_start),
    .ctl_table_size         (table_size),
    .ctl_scrub_valid        (ctl_scrub_valid),
    .ctl_scrub_region       (ctl_region),
    .ctl_idle               (ctl_idle[1]),
    .ctl_busy               (ctl_busy[1]),
    .ctl_bucket_full_valid  (ctl_bucket_full_valid[1]),
    .ctl_bucket_full_region (ctl_bucket_full_region[1]),
    .mbist_en               (bist_en),
    .mbist_ce               (bist_ce),
    .mbist_we               (bist_we),
    .mbist_addr             (bist_addr),
    .mbist_data             (bist_data),
    .mbist_compare          (bist_compare),
    .mbist_fail             (slice_fail[1])
  );

  sve_slice u_slice2 (
    .core_clk               (core_clk),
    .shift_clk              (shift_phase[2]),
    .rst_n                  (core_reset_n),
    .test_mode              (test_mode),
    .scan_en                (scan_en),
    .scan_in                (scan_in[TOP_SCAN_CHAINS+2*SLICE_SCAN_CHAINS+:SLICE_SCAN_CHAINS]),
    .scan_out               (scan_out[TOP_SCAN_CHAINS+2*SLICE_SCAN_CHAINS+:SLICE_SCAN_CHAINS]),
    .req_valid              (pair_req_valid[1][0]),
    .req_write              (pair_req_write[1]),
    .req_alias              (pair_req_alias[1]),
    .req_tag                (pair_req_tag[1]),
    .req_addr               (pair_req_addr[1]),
    .req_epoch              (pair_req_epoch[1]),
    .req_region_enabled     (pair_req_enabled[1]),
    .req_region_lost        (pair_req_lost[1]),
    .req_data               (pair_req_data[1]),
    .req_credit             (tracker_credit[2]),
    .req_wcredit            (write_credit[2]),
    .rsp_valid              (slice_rsp_valid[2]),
    .rsp_write              (slice_rsp_write[2]),
    .rsp_error              (slice_rsp_error[2]),
    .rsp_tag                (slice_rsp_tag[2]),
    .rsp_data               (slice_rsp_data[2]),
    .rsp_credit             (slice_rsp_credit[2]),
    .dram_req_valid         (dram2_req_valid),
    .dram_req_ready         (dram2_req_ready),
    .dram_req_write         (dram2_req_write),
    .dram_req_addr          (dram2_req_addr),
    .dram_req_tag           (dram2_req_tag),
    .dram_req_data          (dram2_req_data),
    .dram_rsp_valid         (dram2_rsp_valid),
    .dram_rsp_ready         (dram2_rsp_ready),
    .dram_rsp_tag           (dram2_rsp_tag),
    .dram_rsp_data          (dram2_rsp_data),
    .seg_req_valid          (seg_req_valid[2]),
    .seg_req_region         (seg_req_region[2]),
    .seg_rsp_valid          (seg_rsp_valid[2]),
    .seg_rsp_segment        (seg_rsp_segment),
    .seg_rsp_empty          (seg_rsp_empty),
    .ctl_open_valid         (ctl_open_valid),
    .ctl_open_region        (ctl_region),
    .ctl_init_start         (ctl_init_start),
    .ctl_table_size         (table_size),
    .ctl_scrub_valid        (ctl_scrub_valid),
    .ctl_scrub_region       (ctl_region),
    .ctl_idle               (ctl_idle[2]),
    .ctl_busy               (ctl_busy[2]),
    .ctl_bucket_full_valid  (ctl_bucket_full_valid[2]),
    .ctl_bucket_full_region (ctl_bucket_full_region[2]),
    .mbist_en               (bist_en),
    .mbist_ce               (bist_ce),
    .mbist_we               (bist_we),
    .mbist_addr             (bist_addr),
    .mbist_data             (bist_data),
    .mbist_compare          (bist_compare),
    .mbist_fail             (slice_fail[2])
  );

  sve_slice u_slice3 (
    .core_clk               (core_clk),
    .shift_clk              (shift_phase[3]),
    .rst_n                  (core_reset_n),
    .test_mode              (test_mode),
    .scan_en                (scan_en),
    .scan_in                (scan_in[TOP_SCAN_CHAINS+3*SLICE_SCAN_CHAINS+:SLICE_SCAN_CHAINS]),
    .scan_out               (scan_out[TOP_SCAN_CHAINS+3*SLICE_SCAN_CHAINS+:SLICE_SCAN_CHAINS]),
    .req_valid              (pair_req_valid[1][1]),
    .req_write              (pair_req_write[1]),
    .req_alias              (pair_req_alias[1]),
    .req_tag                (pair_req_tag[1]),
    .req_addr               (pair_req_addr[1]),
    .req_epoch              (pair_req_epoch[1]),
    .req_region_enabled     (pair_req_enabled[1]),
    .req_region_lost        (pair_req_lost[1]),
    .req_data               (pair_req_data[1]),
    .req_credit             (tracker_credit[3]),
    .req_wcredit            (write_credit[3]),
    .rsp_valid              (slice_rsp_valid[3]),
    .rsp_write              (slice_rsp_write[3]),
    .rsp_error              (slice_rsp_error[3]),
    .rsp_tag                (slice_rsp_tag[3]),
    .rsp_data               (slice_rsp_data[3]),
    .rsp_credit             (slice_rsp_credit[3]),
    .dram_req_valid         (dram3_req_valid),
    .dram_req_ready         (dram3_req_ready),
    .dram_req_write         (dram3_req_write),
    .dram_req_addr          (dram3_req_addr),
    .dram_req_tag           (dram3_req_tag),
    .dram_req_data          (dram3_req_data),
    .dram_rsp_valid         (dram3_rsp_valid),
    .dram_rsp_ready         (dram3_rsp_ready),
    .dram_rsp_tag           (dram3_rsp_tag),
    .dram_rsp_data          (dram3_rsp_data),
    .seg_req_valid          (seg_req_valid[3]),
    .seg_req_region         (seg_req_region[3]),
    .seg_rsp_valid          (seg_rsp_valid[3]),
    .seg_rsp_segment        (seg_rsp_segment),
    .seg_rsp_empty          (seg_rsp_empty),
    .ctl_open_valid         (ctl_open_valid),
    .ctl_open_region        (ctl_region),
    .ctl_init_start         (ctl_init_start),
    .ctl_table_size         (table_size),
    .ctl_scrub_valid        (ctl_scrub_valid),
    .ctl_scrub_region       (ctl_region),
    .ctl_idle               (ctl_idle[3]),
    .ctl_busy               (ctl_busy[3]),
    .ctl_bucket_full_valid  (ctl_bucket_full_valid[3]),
    .ctl_bucket_full_region (ctl_bucket_full_region[3]),
    .mbist_en               (bist_en),
    .mbist_ce               (bist_ce),
    .mbist_we               (bist_we),
    .mbist_addr             (bist_addr),
    .mbist_data             (bist_data),
    .mbist_compare          (bist_compare),
    .mbist_fail             (slice_fail[3])
  );

  // The top's own chains are stitched after placement
  assign scan_out[TOP_SCAN_CHAINS-1:0] = '0;

endmodule
