// ============================================================================
// sve_pair_merge.sv : response merge of two slices onto their pair bus
// ============================================================================

// Both slices of a pair may send in the same cycle, so each has its own queue
// here and its own credits for it. The pair bus takes one response per cycle,
// only against a credit for a place in the egress queue at the host end.
module sve_pair_merge #(
  parameter int PAYLOAD_BITS = 1,
  parameter int SLICE_PLACES = 4,
  parameter int PAIR_PLACES  = 4
) (
  input  logic                         clock,
  input  logic                         reset_n,
  input  logic                         test_enable,
  input  logic                         credits_open,
  input  logic [1:0]                   response_valid,
  input  logic [1:0][PAYLOAD_BITS-1:0] response_payload,
  output logic [1:0]                   response_credit,
  input  logic                         pair_credit,
  output logic                         bus_valid,
  output logic [PAYLOAD_BITS-1:0]      bus_payload,
  output logic                         busy
);

  localparam int SLICE_COUNT_BITS = $clog2(SLICE_PLACES + 1);
  localparam int PAIR_COUNT_BITS  = $clog2(PAIR_PLACES + 1);

  logic [1:0]                         head_valid;
  logic [1:0][PAYLOAD_BITS-1:0]       head_payload;
  logic [1:0]                         pop;
  logic                               select;
  logic                               priority_slice;
  logic                               forward;
  logic                               pair_credit_seen;
  logic [PAIR_COUNT_BITS-1:0]         pair_credits;
  logic [1:0][SLICE_COUNT_BITS-1:0]   credits_owed;
  logic [1:0]                         credit_send;
  logic                               bus_clock;

  // Queue of each slice
  for (genvar side = 0; side < 2; side++) begin : g_slice
    sve_flop_fifo #(
      .WIDTH (PAYLOAD_BITS),
      .DEPTH (SLICE_PLACES)
    ) u_queue (
      .clock       (clock),
      .reset_n     (reset_n),
      .test_enable (test_enable),
      .push        (response_valid[side]),
      .push_data   (response_payload[side]),
      .pop         (pop[side]),
      .head_valid  (head_valid[side]),
      .head_data   (head_payload[side])
    );
  end

  // Round-robin choice, forwarded against a pair credit
  assign select  = (head_valid == 2'b11) ? priority_slice : head_valid[1];
  assign forward = (head_valid != 2'b00) && (pair_credits != '0 || pair_credit_seen);
  assign pop[0]  = forward && !select;
  assign pop[1]  = forward && select;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      priority_slice   <= 1'b0;
      pair_credit_seen <= 1'b0;
      pair_credits     <= PAIR_COUNT_BITS'(PAIR_PLACES);
      bus_valid        <= 1'b0;
    end else begin
      if (forward && head_valid == 2'b11)
        priority_slice <= !select;
      pair_credit_seen <= pair_credit;
      pair_credits     <= pair_credits + PAIR_COUNT_BITS'(pair_credit_seen) - PAIR_COUNT_BITS'(forward);
      bus_valid        <= forward;
    end
  end

  // Pair bus register
  sve_clock_gate u_bus_gate (
    .clock       (clock),
    .enable      (forward),
    .test_enable (test_enable),
    .gated_clock (bus_clock)
  );

  always_ff @(posedge bus_clock) begin
    bus_payload <= head_payload[select];
  end

  // Response credits, one for each place freed in a slice's queue. The first
  // ones wait for initialization, so a slice still in reset misses none.
  for (genvar side = 0; side < 2; side++) begin : g_credit
    assign credit_send[side] = credits_open && (credits_owed[side] != '0);

    always_ff @(posedge clock) begin
      if (!reset_n) begin
        credits_owed[side]    <= SLICE_COUNT_BITS'(SLICE_PLACES);
        response_credit[side] <= 1'b0;
      end else begin
        credits_owed[side]    <= credits_owed[side] + SLICE_COUNT_BITS'(pop[side]) - SLICE_COUNT_BITS'(credit_send[side]);
        response_credit[side] <= credit_send[side];
      end
    end
  end

  assign busy = (head_valid != 2'b00) || bus_valid;

endmodule
