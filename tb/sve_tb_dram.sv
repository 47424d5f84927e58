// ============================================================================
// sve_tb_dram.sv : DRAM channel model with set read latencies
// ============================================================================

module sve_tb_dram
  import sve_tb_pkg::*;
#(
  parameter int CHANNEL = 0
) (
  input  logic         clock,
  input  logic         reset_n,
  input  logic         test_mode,
  input  logic         req_valid,
  output logic         req_ready,
  input  logic         req_write,
  input  logic [31:0]  req_addr,
  input  logic [23:0]  req_tag,
  input  logic [511:0] req_data,
  output logic         rsp_valid,
  input  logic         rsp_ready,
  output logic [23:0]  rsp_tag,
  output logic [511:0] rsp_data
);

  timeunit 1ns;
  timeprecision 1ps;

  typedef struct {
    longint       due;
    logic [23:0]  tag;
    logic [31:0]  address;
    line_t        data;
    int           generation;
  } read_t;

  line_t      memory[logic [31:0]];
  read_t      reads[$];
  read_t      presented;
  bit         presenting;
  bit         open_tags[int];
  int         tags_generation;
  int         reset_edges;
  int         high_edges;
  bit         reset_acted;
  sve_random  random;
  bit         trace;

  // Values for the next cycle, applied on the falling edge
  logic       req_ready_next;
  logic       rsp_valid_next;
  logic [23:0] rsp_tag_next;
  line_t      rsp_data_next;

  always @(negedge clock) begin
    req_ready <= req_ready_next;
    rsp_valid <= rsp_valid_next;
    rsp_tag   <= rsp_tag_next;
    rsp_data  <= rsp_data_next;
  end

  initial begin
    req_ready_next  = 1'b0;
    rsp_valid_next  = 1'b0;
    rsp_tag_next    = '0;
    rsp_data_next   = '0;
    presenting      = 1'b0;
    tags_generation = 0;
    reset_edges     = 0;
    high_edges      = 0;
    reset_acted     = 1'b0;
    trace           = $test$plusargs("dram_trace");
    req_ready       = 1'b0;
    rsp_valid       = 1'b0;
    rsp_tag         = '0;
    rsp_data        = '0;
  end

  // ==========================================================================
  // Port rules
  // ==========================================================================

  // Once the slice has left reset (two synchronizers, in the top and in the
  // slice) the ready is high until initialization ends, and later it falls
  // only while host data waits for a response credit
  function automatic void check_refusal();
    if (presented.generation != generation || initializing)
      fail($sformatf("channel %0d: response refused after the reset or during initialization", CHANNEL));
    if (operational && !board.host_data_held(CHANNEL))
      fail($sformatf("channel %0d: response to %0h refused while no host data waits", CHANNEL,
                     presented.address));
  endfunction

  // ==========================================================================
  // Channel behaviour
  // ==========================================================================

  always @(posedge clock) begin : channel
    read_t  entry;
    int     candidates[8];
    int     eligible;
    int     choice;
    int     position;
    bit     window;
    bit     ready;
    longint next_cycle;

    if (random == null)
      random = new(run_seed + 64'(CHANNEL) * 64'h1000_0001);
    if (tags_generation != generation) begin
      open_tags.delete();
      tags_generation = generation;
    end
    if (!reset_n) begin
      reset_edges++;
      high_edges = 0;
    end else begin
      reset_edges = 0;
      high_edges++;
    end
    if (reset_edges >= 2)
      reset_acted = 1'b1;

    // ---- Ports closed in reset ----------------------------------------------
    if (reset_edges >= 2) begin
      if (req_valid !== 1'b0)
        fail($sformatf("dram%0d_req_valid high in core reset", CHANNEL));
      if (rsp_ready !== 1'b0)
        fail($sformatf("dram%0d_rsp_ready high in core reset", CHANNEL));
    end

    // ---- Port opened behind both synchronizers ------------------------------
    // The top's synchronizer and then the slice's each release after two
    // edges, so the ready is low at the first four rising edges after the
    // reset rises and high from the fifth. Test mode bypasses both.
    if (reset_acted && reset_n && !test_mode) begin
      if (high_edges <= 4 && rsp_ready !== 1'b0)
        fail($sformatf("dram%0d_rsp_ready high at rising edge %0d after core_rst_n rose, before the slice left reset",
                       CHANNEL, high_edges));
      if (high_edges == 5 && rsp_ready !== 1'b1)
        fail($sformatf("dram%0d_rsp_ready low at rising edge 5 after core_rst_n rose", CHANNEL));
    end

    // ---- Response handshake ---------------------------------------------------
    if (!presenting || rsp_ready === 1'b1)
      dram_refused_since[CHANNEL] = -1;
    else if (dram_refused_since[CHANNEL] < 0)
      dram_refused_since[CHANNEL] = cycle;
    if (presenting && rsp_ready === 1'b1) begin
      if (!reset_n)
        fail($sformatf("dram%0d response taken in core reset", CHANNEL));
      if (presented.generation == generation) begin
        open_tags.delete(int'(presented.tag));
        board.dram_response(CHANNEL, presented.address, presented.tag);
      end
      if (trace)
        $display("cycle %0d: dram%0d response %08h tag %06h data %016h", cycle, CHANNEL, presented.address,
                 presented.tag, presented.data[63:0]);
      presenting = 1'b0;
    end else if (presenting && reset_n && high_edges > 8) begin
      check_refusal();
    end

    // ---- Request handshake ----------------------------------------------------
    if (req_valid === 1'b1 && dram_closed)
      fail($sformatf("dram%0d_req_valid high while the memory test keeps the ports closed", CHANNEL));
    if (req_valid === 1'b1 && req_ready) begin
      if (!reset_n)
        fail($sformatf("dram%0d request taken in core reset", CHANNEL));
      // The slice reads back only bits 23, 22 and 15 to 0 of a returned tag,
      // which loses nothing only while every tag it issues has 21 to 16 at zero
      if (req_tag[21:16] !== 6'd0)
        fail($sformatf("dram%0d %s tag %06h has bits 21 to 16 set", CHANNEL, req_write ? "write" : "read", req_tag));
      dram_requests[CHANNEL]++;
      dram_last_request[CHANNEL] = cycle;
      if (trace)
        $display("cycle %0d: dram%0d %s %08h tag %06h data %016h", cycle, CHANNEL, req_write ? "write" : "read ",
                 req_addr, req_tag, req_data[63:0]);
      if (req_write) begin
        memory[req_addr] = req_data;
        board.dram_request(CHANNEL, 1'b1, req_addr, req_data);
      end else begin
        if (open_tags.exists(int'(req_tag)))
          fail($sformatf("channel %0d: read tag %0h issued while a read with that tag is open", CHANNEL, req_tag));
        open_tags[int'(req_tag)] = 1'b1;
        if (req_addr == dram_setting[CHANNEL].hold_address && cycle < dram_setting[CHANNEL].hold_until)
          dram_hold_seen[CHANNEL] = 1'b1;
        if (dram_watch[CHANNEL].exists(req_addr))
          dram_watch[CHANNEL][req_addr] = 1'b1;
        entry.tag        = req_tag;
        entry.address    = req_addr;
        entry.generation = generation;
        if (memory.exists(req_addr))
          entry.data = memory[req_addr];
        else
          entry.data = dram_initial(CHANNEL, req_addr);
        if (req_addr >= BUCKET_BASE && dram_setting[CHANNEL].bucket_latency > 0) begin
          entry.due = cycle + dram_setting[CHANNEL].bucket_latency;
        end else begin
          entry.due = cycle + dram_setting[CHANNEL].latency;
          if (dram_setting[CHANNEL].jitter > 0)
            entry.due += random.below(dram_setting[CHANNEL].jitter + 1);
        end
        position = reads.size();
        while (position > 0 && reads[position-1].due > entry.due)
          position--;
        reads.insert(position, entry);
        board.dram_request(CHANNEL, 1'b0, req_addr, '0);
      end
    end

    // ---- Next response ---------------------------------------------------------
    window = 1'b1;
    if (dram_setting[CHANNEL].burst_period > 0)
      window = (cycle % dram_setting[CHANNEL].burst_period) < dram_setting[CHANNEL].burst_length;
    // A held address answers only after the hold ends; others pass it
    if (!presenting && window && reads.size() > 0 && reads[0].due <= cycle) begin
      eligible = 0;
      for (int index = 0; index < reads.size() && eligible < 8 && reads[index].due <= cycle; index++)
        if (reads[index].address != dram_setting[CHANNEL].hold_address || cycle >= dram_setting[CHANNEL].hold_until) begin
          candidates[eligible] = index;
          eligible++;
        end
      if (eligible > 0) begin
        choice = candidates[(dram_setting[CHANNEL].jitter > 0) ? random.below(eligible) : 0];
        presented = reads[choice];
        reads.delete(choice);
        presenting = 1'b1;
      end
    end
    dram_reads_waiting[CHANNEL] = reads.size() + (presenting ? 1 : 0);

    rsp_valid_next = presenting;
    if (presenting) begin
      rsp_tag_next  = presented.tag;
      rsp_data_next = presented.data;
    end else begin
      rsp_tag_next  = 24'(random.next());
      rsp_data_next = {8{random.next()}};
    end

    // ---- Ready for the next edge ------------------------------------------------
    next_cycle = cycle + 1;
    ready      = 1'b1;
    if (next_cycle >= dram_setting[CHANNEL].stall_start && next_cycle < dram_setting[CHANNEL].stall_end)
      ready = 1'b0;
    else if (dram_setting[CHANNEL].ready_percent < 100)
      ready = random.chance(dram_setting[CHANNEL].ready_percent);
    req_ready_next = ready;
  end

endmodule
