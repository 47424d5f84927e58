// ============================================================================
// sve_apb_bridge.sv : APB3 slave on apb_clk, handshake to the registers
// ============================================================================

module sve_apb_bridge (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        core_rst_n,

  // ---- APB3 slave ---------------------------------------------------------
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        irq,

  // ---- Handshake with the register file -----------------------------------
  output logic        request,
  output logic        write,
  output logic [11:0] address,
  output logic [12:0] write_data,
  input  logic        acknowledge,
  input  logic [31:0] read_data,
  input  logic        error,
  input  logic        interrupt
);

  logic        core_reset_n;
  logic        acknowledge_seen;
  logic        interrupt_seen;
  logic        start;
  logic        finish;
  logic        refuse;
  logic        done;
  logic        done_error;
  logic [31:0] done_data;

  // The core reset enters as data, so it must change only at an apb_clk
  // edge. Its asynchronous assertion could otherwise set done in a cycle in
  // which done_error and done_data keep their old values.
  sve_sync u_core_reset_sync (
    .clock    (clock),
    .data_in  (core_rst_n),
    .data_out (core_reset_n)
  );

  sve_sync u_acknowledge_sync (
    .clock    (clock),
    .data_in  (acknowledge),
    .data_out (acknowledge_seen)
  );

  sve_sync u_interrupt_sync (
    .clock    (clock),
    .data_in  (interrupt),
    .data_out (interrupt_seen)
  );

  // ==========================================================================
  // Transfer
  // ==========================================================================

  // A new request waits until the last acknowledge has fallen. While the
  // synchronized core reset is low a transfer ends at once with an error, and
  // a request already raised is withdrawn unless its acknowledge has come back.
  assign start  = apb_psel && apb_penable && !request && !done && !acknowledge_seen;
  assign finish = request && acknowledge_seen;
  assign refuse = !core_reset_n && (start || (request && !acknowledge_seen));

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      request <= 1'b0;
      done    <= 1'b0;
    end else begin
      request <= core_reset_n && (start || (request && !finish));
      done    <= finish || refuse;
    end
  end

  // No register field lies above write data bit 12
  always_ff @(posedge clock) begin
    if (start) begin
      write      <= apb_pwrite;
      address    <= apb_paddr;
      write_data <= apb_pwdata[12:0];
    end
  end

  always_ff @(posedge clock) begin
    if (finish || refuse) begin
      done_error <= !finish || error;
      done_data  <= finish ? read_data : '0;
    end
  end

  // ==========================================================================
  // Outputs, closed by the asynchronously asserted reset
  // ==========================================================================

  assign apb_pready  = reset_n && done;
  assign apb_pslverr = apb_pready && done_error;
  assign apb_prdata  = {32{apb_pready}} & done_data;
  assign irq         = reset_n && interrupt_seen;

endmodule
