// ============================================================================
// sve_slice_ingress.sv : slice input register and credit return
// ============================================================================

module sve_slice_ingress
  import sve_pkg::*;
  import sve_slice_pkg::*;
#(
  parameter int ENTRIES = 112
) (
  input  logic                       clock,
  input  logic                       reset_n,

  // ---- Request port -------------------------------------------------------
  input  logic                       req_valid,
  input  logic                       req_write,
  input  logic                       req_alias,
  input  logic [HOST_TAG_BITS-1:0]   req_tag,
  input  logic [SLICE_ADDR_BITS-1:0] req_addr,
  input  logic [EPOCH_BITS-1:0]      req_epoch,
  input  logic                       req_region_enabled,
  input  logic                       req_region_lost,
  input  logic [LINE_BITS-1:0]       req_data,
  output logic                       req_credit,
  output logic                       req_wcredit,

  // ---- Slice input register (cycle 4) -------------------------------------
  output logic                       arrival_valid,
  output request_t                   arrival,
  output logic [LINE_BITS-1:0]       arrival_data,

  // ---- Credit events ------------------------------------------------------
  input  logic                       entry_freed,
  input  logic [1:0]                 write_lines_freed,
  output logic                       credits_idle
);

  localparam int CREDIT_BITS = 8;

  // ==========================================================================
  // Input register
  // ==========================================================================

  logic                       write_q;
  logic                       alias_q;
  logic [HOST_TAG_BITS-1:0]   tag_q;
  logic [SLICE_ADDR_BITS-1:0] addr_q;
  logic [EPOCH_BITS-1:0]      epoch_q;
  logic                       enabled_q;
  logic                       lost_q;

  always_ff @(posedge clock) begin
    if (!reset_n)
      arrival_valid <= 1'b0;
    else
      arrival_valid <= req_valid;
  end

  always_ff @(posedge clock) begin
    write_q      <= req_write;
    alias_q      <= req_alias;
    tag_q        <= req_tag;
    addr_q       <= req_addr;
    epoch_q      <= req_epoch;
    enabled_q    <= req_region_enabled;
    lost_q       <= req_region_lost;
    arrival_data <= req_data;
  end

  assign arrival.line       = addr_q;
  assign arrival.tag        = tag_q;
  assign arrival.epoch      = epoch_q;
  assign arrival.write      = write_q;
  assign arrival.snapshot   = alias_q;
  assign arrival.enabled    = enabled_q;
  assign arrival.lost       = lost_q;
  assign arrival.write_line = '0;

  // ==========================================================================
  // Credit return
  // ==========================================================================

  // The whole allotment is returned as pulses after reset, so the top needs
  // no knowledge of the tracker size.
  logic [CREDIT_BITS-1:0]     tracker_pending;
  logic [WRITE_LINE_BITS-1:0] write_pending;
  logic                       tracker_pulse;
  logic                       write_pulse;

  assign tracker_pulse = (tracker_pending != '0);
  assign write_pulse   = (write_pending != '0);

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      tracker_pending <= CREDIT_BITS'(ENTRIES);
      write_pending   <= WRITE_LINE_BITS'(WRITE_DATA_LINES);
      req_credit      <= 1'b0;
      req_wcredit     <= 1'b0;
    end else begin
      tracker_pending <= tracker_pending + CREDIT_BITS'(entry_freed) - CREDIT_BITS'(tracker_pulse);
      write_pending   <= write_pending + WRITE_LINE_BITS'(write_lines_freed) - WRITE_LINE_BITS'(write_pulse);
      req_credit      <= tracker_pulse;
      req_wcredit     <= write_pulse;
    end
  end

  assign credits_idle = !tracker_pulse && !write_pulse && !req_credit && !req_wcredit;

endmodule
