// ============================================================================
// sve_dram_arbiter.sv : DRAM request arbitration and response routing
// ============================================================================

module sve_dram_arbiter
  import sve_pkg::*;
  import sve_slice_pkg::*;
(
  input  logic                        clock,
  input  logic                        reset_n,

  // ---- Steps of the pass in cycle 7 ---------------------------------------
  input  logic [1:0]                  step_count,
  input  issue_t                      steps [3],
  output logic [2:0]                  queue_space,

  // ---- Lines read out of the line buffer ----------------------------------
  input  logic                        line_valid,
  input  logic [2:0]                  line_action,
  input  logic [BUCKET_BITS-1:0]      line_address,
  input  logic [ENTRY_BITS-1:0]       line_owner,
  input  logic [LINE_BITS-1:0]        line_data,
  output logic                        line_take,

  // ---- Miss handler requests ----------------------------------------------
  input  logic                        miss_valid,
  input  logic                        miss_write,
  input  logic [DRAM_ADDR_BITS-1:0]   miss_address,
  input  logic [DRAM_TAG_BITS-1:0]    miss_tag,
  output logic                        miss_take,

  // ---- Write data ---------------------------------------------------------
  output logic [WRITE_LINE_BITS-1:0]  write_read_line,
  input  logic [LINE_BITS-1:0]        write_read_data,

  // ---- Events of an issue -------------------------------------------------
  output logic                        release_valid,
  output logic [ENTRY_BITS-1:0]       release_entry,
  output logic                        write_free,
  output logic [WRITE_LINE_BITS-1:0]  write_free_line,
  output logic                        bucket_written,
  output logic                        bucket_written_scrub,
  output logic [VICTIM_BITS-1:0]      bucket_written_victim,
  output logic                        complete_valid,
  output logic                        complete_error,
  output logic                        complete_write,
  output logic [HOST_TAG_BITS-1:0]    complete_tag,
  output logic                        issued_valid,
  output logic [HOST_TAG_BITS-1:0]    issued_tag,
  output logic [1:0]                  complete_held,
  input  logic                        complete_ready,

  // ---- DRAM port ----------------------------------------------------------
  output logic                        dram_req_valid,
  input  logic                        dram_req_ready,
  output logic                        dram_req_write,
  output logic [DRAM_ADDR_BITS-1:0]   dram_req_addr,
  output logic [DRAM_TAG_BITS-1:0]    dram_req_tag,
  output logic [LINE_BITS-1:0]        dram_req_data,
  input  logic                        dram_rsp_valid,
  input  logic                        dram_rsp_ready,
  input  logic [DRAM_TAG_BITS-1:0]    dram_rsp_tag,
  input  logic [LINE_BITS-1:0]        dram_rsp_data,

  // ---- Response routing ---------------------------------------------------
  input  logic                        dropping,
  output logic                        response_valid,
  output logic [DRAM_TAG_BITS-1:0]    response_tag,
  output logic [LINE_BITS-1:0]        response_data,

  output logic                        idle
);

  localparam int QUEUE_PLACES = 4;
  localparam int READ_BITS    = 11;

  // ==========================================================================
  // Issue queue of the request pipeline
  // ==========================================================================

  issue_t     queue [QUEUE_PLACES];
  logic [1:0] queue_head;
  logic [1:0] queue_tail;
  logic [2:0] queue_count;
  logic       queue_empty;
  issue_t     pipeline_step;
  logic       pipeline_valid;
  logic       pipeline_bypass;
  logic [1:0] push_count;
  logic       pipeline_grant;

  assign queue_empty    = (queue_count == '0);
  assign queue_space    = 3'(QUEUE_PLACES) - queue_count;
  assign pipeline_valid = !queue_empty || (step_count != '0);
  assign pipeline_step  = queue_empty ? steps[0] : queue[queue_head];

  // With the queue empty the first step of the pass goes straight out
  assign pipeline_bypass = queue_empty && pipeline_grant;
  assign push_count      = step_count - 2'(pipeline_bypass);

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      queue_head  <= '0;
      queue_tail  <= '0;
      queue_count <= '0;
    end else begin
      if (pipeline_grant && !queue_empty)
        queue_head <= queue_head + 1'b1;
      queue_tail  <= queue_tail + push_count;
      queue_count <= queue_count + 3'(push_count) - 3'(pipeline_grant && !queue_empty);
    end
  end

  // Steps left after the bypass, in order. A bypass leaves at most two.
  issue_t pushed [3];

  assign pushed[0] = pipeline_bypass ? steps[1] : steps[0];
  assign pushed[1] = pipeline_bypass ? steps[2] : steps[1];
  assign pushed[2] = steps[2];

  always_ff @(posedge clock) begin
    for (int step = 0; step < 3; step++) begin
      if (2'(step) < push_count)
        queue[queue_tail + 2'(step)] <= pushed[step];
    end
  end

  // ==========================================================================
  // Arbitration
  // ==========================================================================

  logic       out_space;
  logic       pipeline_ready;
  logic       line_ready;
  logic       miss_ready;
  logic [2:0] requesting;
  logic [2:0] grant;
  logic [1:0] turn;
  logic       push;

  assign pipeline_ready = pipeline_valid && (!pipeline_step.dram || out_space)
                       && (!pipeline_step.complete || complete_ready);
  assign line_ready     = line_valid && (line_action != ACTION_FORWARD) && out_space;
  assign miss_ready     = miss_valid && out_space;
  assign requesting     = {miss_ready, line_ready, pipeline_ready};

  // Rotating priority: the source after the last one granted comes first
  always_comb begin
    grant = '0;
    case (turn)
      2'd0:    grant = requesting[0] ? 3'b001 : requesting[1] ? 3'b010 : requesting[2] ? 3'b100 : 3'b000;
      2'd1:    grant = requesting[1] ? 3'b010 : requesting[2] ? 3'b100 : requesting[0] ? 3'b001 : 3'b000;
      default: grant = requesting[2] ? 3'b100 : requesting[0] ? 3'b001 : requesting[1] ? 3'b010 : 3'b000;
    endcase
  end

  always_ff @(posedge clock) begin
    if (!reset_n)
      turn <= '0;
    else if (grant[0])
      turn <= 2'd1;
    else if (grant[1])
      turn <= 2'd2;
    else if (grant[2])
      turn <= 2'd0;
  end

  assign pipeline_grant = grant[0];
  assign line_take      = grant[1];
  assign miss_take      = grant[2];
  assign push           = (grant[0] && pipeline_step.dram) || grant[1] || grant[2];

  // ==========================================================================
  // Request to push
  // ==========================================================================

  logic                      new_write;
  logic [DRAM_ADDR_BITS-1:0] new_address;
  logic [DRAM_TAG_BITS-1:0]  new_tag;
  logic [LINE_BITS-1:0]      new_data;

  assign write_read_line = pipeline_step.write_line;

  always_comb begin
    if (grant[1]) begin
      new_write   = 1'b1;
      new_address = (line_action == ACTION_APPEND) ? log_address(line_address) : bucket_address(line_address);
      new_tag     = '0;
      new_data    = line_data;
    end else if (grant[2]) begin
      new_write   = miss_write;
      new_address = miss_address;
      new_tag     = miss_tag;
      new_data    = '0;
    end else begin
      new_write   = pipeline_step.write;
      new_address = pipeline_step.address;
      new_tag     = pipeline_step.tag;
      new_data    = pipeline_step.write_data ? write_read_data : '0;
    end
  end

  // ==========================================================================
  // Events
  // ==========================================================================

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      release_valid  <= 1'b0;
      write_free     <= 1'b0;
      bucket_written <= 1'b0;
    end else begin
      release_valid  <= (grant[0] && pipeline_step.release_entry) || (grant[1] && (line_action == ACTION_APPEND));
      write_free     <= grant[0] && pipeline_step.write_data;
      bucket_written <= grant[1] && (line_action == ACTION_BUCKET);
    end
  end

  always_ff @(posedge clock) begin
    release_entry         <= grant[1] ? line_owner : pipeline_step.entry;
    write_free_line       <= pipeline_step.write_line;
    bucket_written_scrub  <= line_owner[ENTRY_BITS-1];
    bucket_written_victim <= line_owner[VICTIM_BITS-1:0];
  end

  // A live write completes once its DRAM handshake is done, every other
  // completion at its grant
  logic new_complete;

  assign new_complete   = grant[0] && pipeline_step.complete && pipeline_step.dram;
  assign complete_valid = grant[0] && pipeline_step.complete && !pipeline_step.dram;
  assign complete_error = pipeline_step.error;
  assign complete_write = pipeline_step.write;
  assign complete_tag   = pipeline_step.tag[HOST_TAG_BITS-1:0];

  // ==========================================================================
  // Output stage
  // ==========================================================================

  // dram_req_ready is used only as the load enable of the output registers,
  // so a taken request is replaced in the same cycle. The skid register
  // takes a request pushed while the output register is held.
  logic                      skid_valid;
  logic                      skid_complete;
  logic                      out_complete;
  logic                      skid_write;
  logic [DRAM_ADDR_BITS-1:0] skid_address;
  logic [DRAM_TAG_BITS-1:0]  skid_tag;
  logic [LINE_BITS-1:0]      skid_data;
  logic                      out_load;
  logic [1:0]                out_count;

  assign out_count = 2'(dram_req_valid) + 2'(skid_valid);
  assign out_space = (out_count < 2'd2);
  assign out_load  = !dram_req_valid || dram_req_ready;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      dram_req_valid <= 1'b0;
      skid_valid     <= 1'b0;
    end else if (out_load) begin
      dram_req_valid <= skid_valid || push;
      skid_valid     <= skid_valid && push;
    end else if (push) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clock) begin
    if (out_load) begin
      out_complete <= skid_valid ? skid_complete : new_complete;
      if (skid_valid) begin
        dram_req_write <= skid_write;
        dram_req_addr  <= skid_address;
        dram_req_tag   <= skid_tag;
        dram_req_data  <= skid_data;
      end else begin
        dram_req_write <= new_write;
        dram_req_addr  <= new_address;
        dram_req_tag   <= new_tag;
        dram_req_data  <= new_data;
      end
    end
    if (push && (!out_load || skid_valid)) begin
      skid_complete <= new_complete;
      skid_write    <= new_write;
      skid_address  <= new_address;
      skid_tag      <= new_tag;
      skid_data     <= new_data;
    end
  end

  // ---- Completion of an issued live write ---------------------------------
  // The host tag rides in the live write's DRAM tag. The handshake is
  // registered first, so dram_req_ready still only loads registers.
  always_ff @(posedge clock) begin
    if (!reset_n)
      issued_valid <= 1'b0;
    else
      issued_valid <= dram_req_valid && dram_req_ready && out_complete;
  end

  always_ff @(posedge clock) begin
    issued_tag <= dram_req_tag[HOST_TAG_BITS-1:0];
  end

  // Completions on their way, for which the egress keeps places
  assign complete_held = 2'(dram_req_valid && out_complete) + 2'(skid_valid && skid_complete)
                       + 2'(issued_valid);

  // ==========================================================================
  // Response register and routing
  // ==========================================================================

  logic                 response_raw;
  logic                 response_ready_q;
  logic                 response_taken;
  logic [READ_BITS-1:0] reads_pending;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      response_raw     <= 1'b0;
      response_ready_q <= 1'b0;
    end else begin
      response_raw     <= dram_rsp_valid;
      response_ready_q <= dram_rsp_ready;
    end
  end

  always_ff @(posedge clock) begin
    response_tag  <= dram_rsp_tag;
    response_data <= dram_rsp_data;
  end

  assign response_taken = response_raw && response_ready_q;
  assign response_valid = response_taken && !dropping;

  // Reads in flight, for the idle report
  always_ff @(posedge clock) begin
    if (!reset_n)
      reads_pending <= '0;
    else
      reads_pending <= reads_pending + READ_BITS'(push && !new_write) - READ_BITS'(response_valid);
  end

  assign idle = queue_empty && !dram_req_valid && !skid_valid && (reads_pending == '0) && !response_taken
             && !issued_valid;

endmodule
