// ============================================================================
// sve_slice_egress.sv : response queues and register toward the top
// ============================================================================

module sve_slice_egress
  import sve_pkg::*;
  import sve_slice_pkg::*;
(
  input  logic                     clock,
  input  logic                     reset_n,
  input  logic                     scan_en,

  // ---- Read data from DRAM responses --------------------------------------
  input  logic                     data_valid,
  input  logic [HOST_TAG_BITS-1:0] data_tag,
  input  logic [LINE_BITS-1:0]     data_line,

  // ---- Read data forwarded from the line buffer ---------------------------
  input  logic                     forward_valid,
  input  logic [HOST_TAG_BITS-1:0] forward_tag,
  input  logic [LINE_BITS-1:0]     forward_line,
  output logic                     forward_take,

  // ---- Completions and errors ---------------------------------------------
  input  logic                     complete_valid,
  input  logic                     complete_error,
  input  logic                     complete_write,
  input  logic [HOST_TAG_BITS-1:0] complete_tag,
  input  logic                     issued_valid,
  input  logic [HOST_TAG_BITS-1:0] issued_tag,
  input  logic [1:0]               complete_held,
  output logic                     complete_ready,

  // ---- DRAM response acceptance -------------------------------------------
  input  logic                     dropping,
  input  logic                     testing,
  output logic                     data_ready,

  // ---- Response port ------------------------------------------------------
  output logic                     rsp_valid,
  output logic                     rsp_write,
  output logic                     rsp_error,
  output logic [HOST_TAG_BITS-1:0] rsp_tag,
  output logic [LINE_BITS-1:0]     rsp_data,
  input  logic                     rsp_credit,

  output logic                     idle
);

  localparam int DATA_PLACES     = 3;
  localparam int CREDIT_BITS     = 4;

  // Write completions wait here while read data takes the credits first. At
  // the full host rate one slice builds up 23 of them, and a full queue
  // stops the request pipeline, which then runs out of write-data lines.
  localparam int COMPLETE_PLACES = 32;
  localparam int PLACE_BITS      = $clog2(COMPLETE_PLACES);
  localparam int COUNT_BITS      = PLACE_BITS + 1;

  // ==========================================================================
  // Response credits
  // ==========================================================================

  logic                   credit_q;
  logic [CREDIT_BITS-1:0] credits;
  logic                   send;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      credit_q <= 1'b0;
      credits  <= '0;
    end else begin
      credit_q <= rsp_credit;
      credits  <= credits + CREDIT_BITS'(credit_q) - CREDIT_BITS'(send);
    end
  end

  // ==========================================================================
  // Data queue
  // ==========================================================================

  logic [2:0]               data_count;
  logic [1:0]               data_head;
  logic [1:0]               data_tail;
  logic                     data_push;
  logic                     data_pop;
  logic [LINE_BITS-1:0]     push_line;
  logic [HOST_TAG_BITS-1:0] push_tag;
  logic [LINE_BITS-1:0]     head_line;
  logic [HOST_TAG_BITS-1:0] head_tag;
  logic [LINE_BITS-1:0]     place_line [DATA_PLACES];
  logic [HOST_TAG_BITS-1:0] place_tag  [DATA_PLACES];
  logic [DATA_PLACES-1:0]   data_clock;
  logic [2:0]               data_expected;

  // A forward waits while a DRAM response is pushed and while the places
  // promised to responses that may still arrive are not free.
  assign forward_take = forward_valid && !data_valid && ((data_count + 3'(data_ready)) < 3'(DATA_PLACES - 1));
  assign data_push    = data_valid || forward_take;
  assign push_line    = data_valid ? data_line : forward_line;
  assign push_tag     = data_valid ? data_tag : forward_tag;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      data_count <= '0;
      data_head  <= '0;
      data_tail  <= '0;
    end else begin
      if (data_push)
        data_tail <= (data_tail == 2'(DATA_PLACES - 1)) ? '0 : data_tail + 1'b1;
      if (data_pop)
        data_head <= (data_head == 2'(DATA_PLACES - 1)) ? '0 : data_head + 1'b1;
      data_count <= data_count + 3'(data_push) - 3'(data_pop);
    end
  end

  for (genvar place = 0; place < DATA_PLACES; place++) begin : g_data
    sve_clock_gate u_gate (
      .clock       (clock),
      .enable      (data_push && (data_tail == 2'(place))),
      .test_enable (scan_en),
      .gated_clock (data_clock[place])
    );

    logic [LINE_BITS-1:0]     line;
    logic [HOST_TAG_BITS-1:0] tag;

    always_ff @(posedge data_clock[place]) begin
      line <= push_line;
      tag  <= push_tag;
    end

    assign place_line[place] = line;
    assign place_tag[place]  = tag;
  end

  // Selected by comparison, so that the unused head value 3 reads nothing
  always_comb begin
    head_line = '0;
    head_tag  = '0;
    for (int place = 0; place < DATA_PLACES; place++) begin
      if (data_head == 2'(place)) begin
        head_line = place_line[place];
        head_tag  = place_tag[place];
      end
    end
  end

  // The ready output is a register, so a response taken in this cycle
  // lands one cycle after the next; a place is kept for it.
  assign data_expected = data_count + 3'(data_push) - 3'(data_pop) + 3'(data_ready);

  // The register resets high, so responses from before a reset are taken
  // and dropped from the first cycle after it. The slice gates the port
  // with the reset itself.
  always_ff @(posedge clock) begin
    if (!reset_n)
      data_ready <= 1'b1;
    else
      data_ready <= !testing && (dropping || (data_expected < 3'(DATA_PLACES)));
  end

  // ==========================================================================
  // Completion queue
  // ==========================================================================

  logic [COUNT_BITS-1:0]    complete_count;
  logic [PLACE_BITS-1:0]    complete_head;
  logic [PLACE_BITS-1:0]    complete_tail;
  logic [PLACE_BITS-1:0]    issued_place;
  logic                     complete_pop;
  logic [HOST_TAG_BITS-1:0] complete_tags   [COMPLETE_PLACES];
  logic [COMPLETE_PLACES-1:0] complete_errors;
  logic [COMPLETE_PLACES-1:0] complete_writes;

  // Two pushes per cycle: a completion at its grant, then one of a live
  // write whose DRAM handshake is done
  assign issued_place = complete_tail + PLACE_BITS'(complete_valid);

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      complete_count <= '0;
      complete_head  <= '0;
      complete_tail  <= '0;
    end else begin
      complete_tail <= issued_place + PLACE_BITS'(issued_valid);
      if (complete_pop)
        complete_head <= complete_head + 1'b1;
      complete_count <= complete_count + COUNT_BITS'(complete_valid) + COUNT_BITS'(issued_valid)
                        - COUNT_BITS'(complete_pop);
    end
  end

  always_ff @(posedge clock) begin
    if (complete_valid) begin
      complete_tags[complete_tail]   <= complete_tag;
      complete_errors[complete_tail] <= complete_error;
      complete_writes[complete_tail] <= complete_write;
    end
    if (issued_valid) begin
      complete_tags[issued_place]   <= issued_tag;
      complete_errors[issued_place] <= 1'b0;
      complete_writes[issued_place] <= 1'b1;
    end
  end

  // Places are kept for the completions still on their way
  assign complete_ready = ((complete_count + COUNT_BITS'(complete_held)) < COUNT_BITS'(COMPLETE_PLACES));

  // ==========================================================================
  // Response register
  // ==========================================================================

  // Data goes first, so a credit never waits behind a completion while DRAM
  // responses back up.
  assign send         = (credits != '0) && ((data_count != '0) || (complete_count != '0));
  assign data_pop     = send && (data_count != '0);
  assign complete_pop = send && (data_count == '0);

  always_ff @(posedge clock) begin
    if (!reset_n)
      rsp_valid <= 1'b0;
    else
      rsp_valid <= send;
  end

  always_ff @(posedge clock) begin
    if (data_pop) begin
      rsp_write <= 1'b0;
      rsp_error <= 1'b0;
      rsp_tag   <= head_tag;
      rsp_data  <= head_line;
    end else if (complete_pop) begin
      rsp_write <= complete_writes[complete_head];
      rsp_error <= complete_errors[complete_head];
      rsp_tag   <= complete_tags[complete_head];
    end
  end

  assign idle = (data_count == '0) && (complete_count == '0) && !rsp_valid;

endmodule
