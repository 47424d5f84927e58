// ============================================================================
// sve_mbist.sv : March C- controller for every macro of the engine
// ============================================================================

module sve_mbist
  import sve_pkg::*;
(
  input  logic                                 clock,
  input  logic                                 reset_n,

  // ---- Sequencer ----------------------------------------------------------
  input  logic                                 clear,
  input  logic                                 run,
  output logic                                 done,
  output logic [SLICES*SLICE_MACROS+TOP_MACROS-1:0] result,
  output logic                                 pass,
  output logic                                 fail,

  // ---- Test port to every collar ------------------------------------------
  output logic                                 bist_en,
  output logic                                 bist_ce,
  output logic                                 bist_we,
  output logic [7:0]                           bist_addr,
  output logic                                 bist_data,
  output logic                                 bist_compare,
  input  logic [TOP_MACROS-1:0]                top_fail,
  input  logic [SLICES-1:0][SLICE_MACROS-1:0]  slice_fail
);

  // A slice reports a mismatch at its pin by the fourth cycle after the read
  // reaches it, so the result is taken well after the last read.
  localparam int FLUSH_BITS = 4;

  logic                                 running;
  logic                                 flushing;
  logic [FLUSH_BITS-1:0]                flush_count;
  logic [2:0]                           element;
  logic [7:0]                           address;
  logic                                 second;
  logic                                 two_operations;
  logic                                 descending;
  logic                                 next_descending;
  logic                                 operation_write;
  logic                                 operation_data;
  logic                                 last_address;
  logic [SLICES-1:0][SLICE_MACROS-1:0]  slice_fail_seen;

  // ==========================================================================
  // March C- elements
  // ==========================================================================

  // 0 up (w0), 1 up (r0, w1), 2 up (r1, w0), 3 down (r0, w1),
  // 4 down (r1, w0), 5 up (r0)
  assign two_operations  = (element != 3'd0) && (element != 3'd5);
  assign descending      = (element == 3'd3) || (element == 3'd4);
  assign next_descending = (element == 3'd2) || (element == 3'd3);
  assign operation_write = (element == 3'd0) || second;
  assign operation_data  = operation_write ? ((element == 3'd1) || (element == 3'd3))
                                           : ((element == 3'd2) || (element == 3'd4));
  assign last_address    = descending ? (address == 8'd0) : (address == 8'd255);

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      running     <= 1'b0;
      flushing    <= 1'b0;
      flush_count <= '0;
      element     <= '0;
      address     <= '0;
      second      <= 1'b0;
    end else if (running) begin
      if (two_operations && !second) begin
        second <= 1'b1;
      end else begin
        second <= 1'b0;
        if (!last_address)
          address <= descending ? address - 1'b1 : address + 1'b1;
        else if (element == 3'd5)
          running <= 1'b0;
        else begin
          element <= element + 1'b1;
          address <= next_descending ? 8'd255 : 8'd0;
        end
        if (last_address && element == 3'd5) begin
          flushing    <= 1'b1;
          flush_count <= '0;
        end
      end
    end else if (flushing) begin
      flush_count <= flush_count + 1'b1;
      if (flush_count == '1)
        flushing <= 1'b0;
    end else if (run) begin
      running <= 1'b1;
      element <= '0;
      address <= '0;
      second  <= 1'b0;
    end
  end

  assign done = flushing && flush_count == '1;

  // ==========================================================================
  // Test port, registered
  // ==========================================================================

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      bist_en      <= 1'b0;
      bist_ce      <= 1'b0;
      bist_we      <= 1'b0;
      bist_addr    <= '0;
      bist_data    <= 1'b0;
      bist_compare <= 1'b0;
    end else begin
      bist_en      <= running || (flushing && !done);
      bist_ce      <= running;
      bist_we      <= running && operation_write;
      bist_addr    <= address;
      bist_data    <= operation_data;
      bist_compare <= running && !operation_write;
    end
  end

  // ==========================================================================
  // Result
  // ==========================================================================

  always_ff @(posedge clock) begin
    if (!reset_n)
      slice_fail_seen <= '0;
    else
      slice_fail_seen <= slice_fail;
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      result <= '0;
      pass   <= 1'b0;
      fail   <= 1'b0;
    end else if (done) begin
      result <= {top_fail, slice_fail_seen};
      pass   <= ({top_fail, slice_fail_seen} == '0);
      fail   <= ({top_fail, slice_fail_seen} != '0);
    end else if (clear) begin
      pass <= 1'b0;
      fail <= 1'b0;
    end
  end

endmodule
