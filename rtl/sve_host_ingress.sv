// ============================================================================
// sve_host_ingress.sv : host request register, decode, stamp and steering
// ============================================================================

module sve_host_ingress
  import sve_pkg::*;
(
  input  logic                              clock,
  input  logic                              reset_n,
  input  logic                              test_enable,

  // ---- Host request -------------------------------------------------------
  input  logic                              host_req_valid,
  output logic                              host_req_ready,
  input  logic                              host_req_write,
  input  logic [HOST_TAG_BITS-1:0]          host_req_tag,
  input  logic [HOST_ADDR_BITS-1:0]         host_req_addr,
  input  logic [LINE_BITS-1:0]              host_req_data,

  // ---- Port state and region stamps ---------------------------------------
  input  logic                              port_open,
  input  logic                              port_close,
  input  logic [REGIONS-1:0][EPOCH_BITS-1:0] region_epoch,
  input  logic [REGIONS-1:0]                region_enabled,
  input  logic [REGIONS-1:0]                region_lost,

  // ---- Credits from the slices --------------------------------------------
  input  logic [SLICES-1:0]                 tracker_credit,
  input  logic [SLICES-1:0]                 write_credit,

  // ---- Request to the pair buses ------------------------------------------
  output logic [SLICES-1:0]                 request_valid,
  output logic                              request_write,
  output logic                              request_alias,
  output logic [HOST_TAG_BITS-1:0]          request_tag,
  output logic [SLICE_ADDR_BITS-1:0]        request_addr,
  output logic [EPOCH_BITS-1:0]             request_epoch,
  output logic                              request_region_enabled,
  output logic                              request_region_lost,
  output logic [LINE_BITS-1:0]              request_data,

  output logic                              busy
);

  // Up to 128 tracker entries and 12 write-data lines per slice
  localparam int TRACKER_COUNT_BITS = 8;
  localparam int WRITE_COUNT_BITS   = 4;

  // Two requests may sit in the host register and the decode stage before
  // their credits are taken, because the ready is registered.
  localparam int PIPELINE_RESERVE   = 2;

  logic                                      ready;
  logic                                      accept;
  logic                                      held_clock;
  logic                                      held_valid;
  logic                                      held_write;
  logic [HOST_TAG_BITS-1:0]                  held_tag;
  logic [HOST_ADDR_BITS-1:0]                 held_addr;
  logic [LINE_BITS-1:0]                      held_data;
  logic [1:0]                                held_slice;
  logic [REGION_BITS-1:0]                    held_region;
  logic [SLICES-1:0]                         tracker_credit_seen;
  logic [SLICES-1:0]                         write_credit_seen;
  logic [SLICES-1:0][TRACKER_COUNT_BITS-1:0] tracker_credits;
  logic [SLICES-1:0][WRITE_COUNT_BITS-1:0]   write_credits;
  logic [SLICES-1:0]                         tracker_spend;
  logic [SLICES-1:0]                         write_spend;
  logic [SLICES-1:0]                         credits_ok;

  // ==========================================================================
  // Cycle 1: host request register
  // ==========================================================================

  // Closed by the asynchronously asserted reset
  assign host_req_ready = reset_n && ready;
  assign accept         = host_req_valid && host_req_ready;

  always_ff @(posedge clock) begin
    if (!reset_n)
      held_valid <= 1'b0;
    else
      held_valid <= accept;
  end

  sve_clock_gate u_held_gate (
    .clock       (clock),
    .enable      (accept),
    .test_enable (test_enable),
    .gated_clock (held_clock)
  );

  always_ff @(posedge held_clock) begin
    held_write <= host_req_write;
    held_tag   <= host_req_tag;
    held_addr  <= host_req_addr;
    held_data  <= host_req_data;
  end

  // ==========================================================================
  // Cycle 2: decode, epoch stamp, credit check and steering
  // ==========================================================================

  assign held_slice  = held_addr[1:0];
  assign held_region = held_addr[31:28];

  always_ff @(posedge clock) begin
    if (!reset_n)
      request_valid <= '0;
    else
      request_valid <= tracker_spend;
  end

  always_ff @(posedge clock) begin
    request_write          <= held_write;
    request_alias          <= held_addr[32];
    request_tag            <= held_tag;
    request_addr           <= held_addr[31:2];
    request_epoch          <= region_epoch[held_region];
    request_region_enabled <= region_enabled[held_region];
    request_region_lost    <= region_lost[held_region];
    request_data           <= held_data;
  end

  // ==========================================================================
  // Credits
  // ==========================================================================

  // The top starts with none. Each slice hands out its whole allotment as
  // pulses once its reset ends, so the top need not know TRACKER_ENTRIES.
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_credit
    assign tracker_spend[slice] = held_valid && held_slice == 2'(slice);
    assign write_spend[slice]   = tracker_spend[slice] && held_write;
    assign credits_ok[slice]    = tracker_credits[slice] > TRACKER_COUNT_BITS'(PIPELINE_RESERVE)
                                  && write_credits[slice] > WRITE_COUNT_BITS'(PIPELINE_RESERVE);

    always_ff @(posedge clock) begin
      if (!reset_n) begin
        tracker_credit_seen[slice] <= 1'b0;
        write_credit_seen[slice]   <= 1'b0;
        tracker_credits[slice]     <= '0;
        write_credits[slice]       <= '0;
      end else begin
        tracker_credit_seen[slice] <= tracker_credit[slice];
        write_credit_seen[slice]   <= write_credit[slice];
        tracker_credits[slice]     <= tracker_credits[slice]
                                      + TRACKER_COUNT_BITS'(tracker_credit_seen[slice])
                                      - TRACKER_COUNT_BITS'(tracker_spend[slice]);
        write_credits[slice]       <= write_credits[slice]
                                      + WRITE_COUNT_BITS'(write_credit_seen[slice])
                                      - WRITE_COUNT_BITS'(write_spend[slice]);
      end
    end
  end

  // Registered ready: every slice must cover the pipeline and one more
  always_ff @(posedge clock) begin
    if (!reset_n)
      ready <= 1'b0;
    else
      ready <= port_open && !port_close && (&credits_ok);
  end

  assign busy = held_valid || (request_valid != '0);

endmodule
