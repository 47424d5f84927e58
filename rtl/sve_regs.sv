// ============================================================================
// sve_regs.sv : register file on core_clk and its APB handshake
// ============================================================================

module sve_regs
  import sve_pkg::*;
(
  input  logic                               clock,
  input  logic                               reset_n,

  // ---- Handshake with the APB side ----------------------------------------
  input  logic                               apb_request,
  input  logic                               apb_write,
  input  logic [11:0]                        apb_address,
  input  logic [12:0]                        apb_write_data,
  output logic                               apb_acknowledge,
  output logic [31:0]                        apb_read_data,
  output logic                               apb_error,

  // ---- Requests, taken in the cycle the write is served -------------------
  output logic                               command_take,
  output logic                               command_open,
  output logic [REGION_BITS-1:0]             command_region,
  output logic                               init_take,
  output logic                               mbist_take,
  output logic [TABLE_SIZE_BITS-1:0]         table_size,
  output logic                               interrupt,

  // ---- Status -------------------------------------------------------------
  input  logic                               init_done,
  input  logic                               init_busy,
  input  logic                               command_busy,
  input  logic                               mbist_busy,
  input  logic                               mbist_pass,
  input  logic                               mbist_fail,
  input  logic                               mbist_done,
  input  logic                               free_list_empty_event,
  input  logic                               bucket_full_event,
  input  logic                               epoch_scrub_event,
  input  logic                               command_done_event,
  input  logic [REGIONS-1:0]                 region_enabled,
  input  logic [REGIONS-1:0]                 lost_regions,
  input  logic [REGIONS-1:0][EPOCH_BITS-1:0] region_epoch,
  input  logic [SEGMENT_BITS:0]              free_count,
  input  logic [SLICES*SLICE_MACROS+TOP_MACROS-1:0] mbist_result
);

  // ---- Word addresses -----------------------------------------------------
  localparam logic [9:0] ID_WORD           = 10'h000;
  localparam logic [9:0] CONTROL_WORD      = 10'h001;
  localparam logic [9:0] STATUS_WORD       = 10'h002;
  localparam logic [9:0] IRQ_ENABLE_WORD   = 10'h003;
  localparam logic [9:0] TABLE_SIZE_WORD   = 10'h004;
  localparam logic [9:0] COMMAND_WORD      = 10'h005;
  localparam logic [9:0] REGION_WORD       = 10'h006;
  localparam logic [9:0] LOST_WORD         = 10'h007;
  localparam logic [9:0] EPOCH_WORD        = 10'h008;
  localparam logic [9:0] FREE_COUNT_WORD   = 10'h018;
  localparam logic [9:0] MBIST_RESULT_WORD = 10'h019;
  localparam logic [31:0] ID_VALUE         = 32'h5356_4501;

  localparam int EVENTS = 5;

  logic                   request_seen;
  logic                   serving;
  logic                   held_write;
  logic [11:0]            held_address;
  logic [12:0]            held_data;
  logic [9:0]             word;
  logic                   defined;
  logic                   write_now;
  logic [REGION_BITS-1:0] epoch_region;
  logic [31:0]            read_value;
  logic [EVENTS-1:0]      events;
  logic [EVENTS-1:0]      sticky;
  logic [EVENTS-1:0]      irq_enable;
  logic                   table_locked;
  logic [TABLE_SIZE_BITS-1:0] size_written;

  // ==========================================================================
  // Handshake: request, serve for one cycle, acknowledge until it falls
  // ==========================================================================

  sve_sync u_request_sync (
    .clock    (clock),
    .data_in  (apb_request),
    .data_out (request_seen)
  );

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      serving         <= 1'b0;
      apb_acknowledge <= 1'b0;
    end else begin
      serving <= request_seen && !serving && !apb_acknowledge;
      if (serving)
        apb_acknowledge <= 1'b1;
      else if (!request_seen)
        apb_acknowledge <= 1'b0;
    end
  end

  // The APB side holds these while its request is high
  always_ff @(posedge clock) begin
    if (request_seen && !serving && !apb_acknowledge) begin
      held_write   <= apb_write;
      held_address <= apb_address;
      held_data    <= apb_write_data;
    end
  end

  // ==========================================================================
  // Decode
  // ==========================================================================

  assign word      = held_address[11:2];
  assign defined   = held_address[1:0] == 2'b00 && word <= MBIST_RESULT_WORD;
  assign write_now = serving && held_write && defined;
  assign epoch_region = REGION_BITS'(word - EPOCH_WORD);

  // A write with both control bits set starts MBIST only
  assign mbist_take     = write_now && word == CONTROL_WORD && held_data[1]
                          && !command_busy && !init_busy && !mbist_busy;
  assign init_take      = write_now && word == CONTROL_WORD && held_data[0] && !held_data[1]
                          && !init_done && !init_busy && !mbist_busy;
  assign command_take   = write_now && word == COMMAND_WORD && (held_data[9:8] == 2'd1 || held_data[9:8] == 2'd2)
                          && init_done && !command_busy && !mbist_busy;
  assign command_open   = (held_data[9:8] == 2'd1);
  assign command_region = held_data[REGION_BITS-1:0];

  // ==========================================================================
  // Writable registers
  // ==========================================================================

  assign events       = {command_done_event, epoch_scrub_event, bucket_full_event,
                         free_list_empty_event, mbist_done};
  assign size_written = held_data[TABLE_SIZE_BITS-1:0];

  // An event wins over a clear in the same cycle
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      sticky       <= '0;
      irq_enable   <= '0;
      table_size   <= TABLE_SIZE_BITS'(TABLE_SIZE_DEFAULT);
      table_locked <= 1'b0;
      interrupt    <= 1'b0;
    end else begin
      if (write_now && word == STATUS_WORD)
        sticky <= (sticky & ~held_data[12:8]) | events;
      else
        sticky <= sticky | events;
      if (write_now && word == IRQ_ENABLE_WORD)
        irq_enable <= held_data[12:8];
      if (write_now && word == TABLE_SIZE_WORD && !table_locked
          && size_written >= TABLE_SIZE_BITS'(TABLE_SIZE_MIN) && size_written <= TABLE_SIZE_BITS'(TABLE_SIZE_MAX))
        table_size <= size_written;
      if (init_take)
        table_locked <= 1'b1;
      interrupt <= |(sticky & irq_enable);
    end
  end

  // ==========================================================================
  // Read data, held with the acknowledge
  // ==========================================================================

  always_comb begin
    read_value = '0;
    if (word == ID_WORD)
      read_value = ID_VALUE;
    else if (word == STATUS_WORD)
      read_value = {19'b0, sticky, 2'b0, mbist_fail, mbist_pass, mbist_busy, command_busy, init_busy, init_done};
    else if (word == IRQ_ENABLE_WORD)
      read_value = {19'b0, irq_enable, 8'b0};
    else if (word == TABLE_SIZE_WORD)
      read_value = 32'(table_size);
    else if (word == REGION_WORD)
      read_value = 32'(region_enabled);
    else if (word == LOST_WORD)
      read_value = 32'(lost_regions);
    else if (word >= EPOCH_WORD && word < FREE_COUNT_WORD)
      read_value = 32'(region_epoch[epoch_region]);
    else if (word == FREE_COUNT_WORD)
      read_value = 32'(free_count);
    else if (word == MBIST_RESULT_WORD)
      read_value = 32'(mbist_result);
  end

  always_ff @(posedge clock) begin
    if (serving) begin
      apb_read_data <= (held_write || !defined) ? '0 : read_value;
      apb_error     <= !defined;
    end
  end

endmodule
