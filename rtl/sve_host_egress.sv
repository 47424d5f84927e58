// ============================================================================
// sve_host_egress.sv : pair queues, response merge and response staging
// ============================================================================

module sve_host_egress
  import sve_pkg::*;
#(
  parameter int PAIR_PLACES = 4
) (
  input  logic                          clock,
  input  logic                          reset_n,
  input  logic                          test_enable,

  // ---- Pair buses ---------------------------------------------------------
  input  logic [1:0]                    pair_valid,
  input  logic [1:0][LINE_BITS+HOST_TAG_BITS+1:0] pair_payload,
  output logic [1:0]                    pair_credit,

  // ---- Host response ------------------------------------------------------
  output logic                          host_rsp_valid,
  input  logic                          host_rsp_ready,
  output logic                          host_rsp_write,
  output logic                          host_rsp_error,
  output logic [HOST_TAG_BITS-1:0]      host_rsp_tag,
  output logic [LINE_BITS-1:0]          host_rsp_data,

  // ---- Memory test --------------------------------------------------------
  input  logic                          bist_en,
  input  logic                          bist_ce,
  input  logic                          bist_we,
  input  logic [7:0]                    bist_addr,
  input  logic                          bist_data,
  input  logic                          bist_compare,
  output logic [1:0]                    bist_fail,

  output logic                          busy
);

  localparam int SIDE_BITS     = HOST_TAG_BITS + 2;
  localparam int PAYLOAD_BITS  = LINE_BITS + SIDE_BITS;
  localparam int STAGING_LINES = 64;
  localparam int ADDRESS_BITS  = 6;
  localparam int HALF_BITS     = LINE_BITS / 2;

  logic [1:0]                     head_valid;
  logic [1:0][PAYLOAD_BITS-1:0]   head_payload;
  logic [1:0]                     pop;
  logic                           select;
  logic                           priority_pair;
  logic [PAYLOAD_BITS-1:0]        chosen;

  logic                           response_valid;
  logic [PAYLOAD_BITS-1:0]        response;
  logic                           response_clock;
  logic                           consume;
  logic                           register_free;
  logic                           load_staged;
  logic                           load_direct;

  logic                           stage_write;
  logic                           stage_read;
  logic [ADDRESS_BITS:0]          staged_count;
  logic [ADDRESS_BITS-1:0]        write_address;
  logic [ADDRESS_BITS-1:0]        read_address;
  logic [ADDRESS_BITS-1:0]        staging_address;
  logic [SIDE_BITS-1:0]           side [STAGING_LINES];
  logic [STAGING_LINES-1:0]       side_clock;
  logic                           prefetch_valid;
  logic [SIDE_BITS-1:0]           prefetch_side;
  logic [LINE_BITS-1:0]           staged_data;

  // ==========================================================================
  // Pair queues
  // ==========================================================================

  for (genvar pair = 0; pair < 2; pair++) begin : g_pair
    sve_flop_fifo #(
      .WIDTH (PAYLOAD_BITS),
      .DEPTH (PAIR_PLACES)
    ) u_queue (
      .clock       (clock),
      .reset_n     (reset_n),
      .test_enable (test_enable),
      .push        (pair_valid[pair]),
      .push_data   (pair_payload[pair]),
      .pop         (pop[pair]),
      .head_valid  (head_valid[pair]),
      .head_data   (head_payload[pair])
    );
  end

  // Round-robin merge of the two heads
  assign select = (head_valid == 2'b11) ? priority_pair : head_valid[1];
  assign chosen = head_payload[select];

  // ==========================================================================
  // Host register and staging control
  // ==========================================================================

  // The staging macros take one access per cycle: a write only while the
  // host holds ready low, a read only in a cycle without a write. Staged
  // responses leave ahead of the queues, so none waits for ever.
  assign consume       = response_valid && host_rsp_ready;
  assign register_free = !response_valid || consume;
  assign load_staged   = register_free && prefetch_valid;
  assign load_direct   = register_free && !prefetch_valid && (head_valid != 2'b00);
  assign stage_write   = !host_rsp_ready && (head_valid != 2'b00) && !load_direct
                         && (staged_count != (ADDRESS_BITS + 1)'(STAGING_LINES));
  assign stage_read    = !stage_write && (staged_count != '0) && (!prefetch_valid || load_staged);
  assign pop[0]        = (load_direct || stage_write) && !select;
  assign pop[1]        = (load_direct || stage_write) && select;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      priority_pair  <= 1'b0;
      pair_credit    <= 2'b00;
      response_valid <= 1'b0;
      staged_count   <= '0;
      write_address  <= '0;
      read_address   <= '0;
      prefetch_valid <= 1'b0;
    end else begin
      if (pop != 2'b00 && head_valid == 2'b11)
        priority_pair <= !select;
      pair_credit    <= pop;
      response_valid <= load_staged || load_direct || (response_valid && !consume);
      staged_count   <= staged_count + (ADDRESS_BITS + 1)'(stage_write) - (ADDRESS_BITS + 1)'(stage_read);
      if (stage_write)
        write_address <= write_address + 1'b1;
      if (stage_read)
        read_address <= read_address + 1'b1;
      prefetch_valid <= stage_read || (prefetch_valid && !load_staged);
    end
  end

  // ==========================================================================
  // Response staging
  // ==========================================================================

  // Data in the two macros, the tag and flags in flops beside them
  assign staging_address = stage_write ? write_address : read_address;

  sve_sram_64x256 u_staging_low (
    .clk          (clock),
    .ce           (stage_write || stage_read),
    .we           (stage_write),
    .addr         (staging_address),
    .wdata        (chosen[HALF_BITS-1:0]),
    .rdata        (staged_data[HALF_BITS-1:0]),
    .bist_en      (bist_en),
    .bist_ce      (bist_ce),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_compare (bist_compare),
    .bist_fail    (bist_fail[0])
  );

  sve_sram_64x256 u_staging_high (
    .clk          (clock),
    .ce           (stage_write || stage_read),
    .we           (stage_write),
    .addr         (staging_address),
    .wdata        (chosen[LINE_BITS-1:HALF_BITS]),
    .rdata        (staged_data[LINE_BITS-1:HALF_BITS]),
    .bist_en      (bist_en),
    .bist_ce      (bist_ce),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_compare (bist_compare),
    .bist_fail    (bist_fail[1])
  );

  for (genvar line = 0; line < STAGING_LINES; line++) begin : g_side
    sve_clock_gate u_side_gate (
      .clock       (clock),
      .enable      (stage_write && write_address == ADDRESS_BITS'(line)),
      .test_enable (test_enable),
      .gated_clock (side_clock[line])
    );

    logic [SIDE_BITS-1:0] data;

    always_ff @(posedge side_clock[line]) begin
      data <= chosen[PAYLOAD_BITS-1:LINE_BITS];
    end

    assign side[line] = data;
  end

  // The macro holds its read data until its next read, so a staged response
  // waits there until the host register takes it.
  always_ff @(posedge clock) begin
    if (stage_read)
      prefetch_side <= side[read_address];
  end

  // ==========================================================================
  // Host response register
  // ==========================================================================

  sve_clock_gate u_response_gate (
    .clock       (clock),
    .enable      (load_staged || load_direct),
    .test_enable (test_enable),
    .gated_clock (response_clock)
  );

  always_ff @(posedge response_clock) begin
    if (load_staged)
      response <= {prefetch_side, staged_data};
    else
      response <= chosen;
  end

  // Closed by the asynchronously asserted reset
  assign host_rsp_valid = reset_n && response_valid;
  assign host_rsp_write = response[PAYLOAD_BITS-1];
  assign host_rsp_error = response[PAYLOAD_BITS-2];
  assign host_rsp_tag   = response[LINE_BITS+HOST_TAG_BITS-1:LINE_BITS];
  assign host_rsp_data  = response[LINE_BITS-1:0];

  assign busy = (head_valid != 2'b00) || response_valid || prefetch_valid || (staged_count != '0);

endmodule
