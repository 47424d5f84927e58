// ============================================================================
// sve_flop_fifo.sv : first-in first-out queue in flops
// ============================================================================

module sve_flop_fifo #(
  parameter int WIDTH = 1,
  parameter int DEPTH = 2
) (
  input  logic             clock,
  input  logic             reset_n,
  input  logic             test_enable,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data
);

  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [DEPTH-1:0]      write_slot;
  logic [DEPTH-1:0]      read_slot;
  logic [COUNT_BITS-1:0] count;
  logic [WIDTH-1:0]      entry [DEPTH];
  logic [DEPTH-1:0]      entry_clock;

  // One-hot pointers and fill count
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      write_slot <= DEPTH'(1);
      read_slot  <= DEPTH'(1);
      count      <= '0;
    end else begin
      if (push)
        write_slot <= {write_slot[DEPTH-2:0], write_slot[DEPTH-1]};
      if (pop)
        read_slot <= {read_slot[DEPTH-2:0], read_slot[DEPTH-1]};
      count <= count + COUNT_BITS'(push) - COUNT_BITS'(pop);
    end
  end

  // Entries, each clocked only when written
  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_entry
    sve_clock_gate u_entry_gate (
      .clock       (clock),
      .enable      (push && write_slot[slot]),
      .test_enable (test_enable),
      .gated_clock (entry_clock[slot])
    );

    logic [WIDTH-1:0] data;

    always_ff @(posedge entry_clock[slot]) begin
      data <= push_data;
    end

    assign entry[slot] = data;
  end

  // Head of the queue
  always_comb begin
    head_data = '0;
    for (int slot = 0; slot < DEPTH; slot++)
      head_data = head_data | (entry[slot] & {WIDTH{read_slot[slot]}});
  end

  assign head_valid = (count != '0);

  // Protocol checks, not judged at time zero, where a random start state can
  // read as out of reset before the reset edge arrives
  always_ff @(posedge clock) begin
    if (reset_n) begin
      assert (!(pop && !head_valid) || $time == 0);
      assert (!(push && !pop && count == COUNT_BITS'(DEPTH)) || $time == 0);
    end
  end

endmodule
