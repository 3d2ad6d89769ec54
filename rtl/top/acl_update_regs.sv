// ============================================================================
// acl_update_regs.sv    Update and column ports of the eight banks
// ============================================================================

module acl_update_regs
  import acl_pkg::*;
  import acl_top_pkg::*;
(
  input  logic                                 clk,
  input  logic [1:0]                           half_rst_n,
  input  logic [2:0]                           phase,
  input  logic                                 lookup_slot,
  input  logic                                 next_op_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  slot_op_t                             next_op,
  input  slot_op_t                             op,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [ENTRY_WIDTH-1:0]               entry_word,
  input  logic [CHUNKS-1:0]                    column_bits,
  output logic [BANKS-1:0]                     up_row_read,
  output logic [BANKS-1:0]                     up_row_write,
  output logic [BANKS-1:0][SLOT_WIDTH-1:0]     up_col_src,
  output logic [BANKS-1:0]                     up_entry_read,
  output logic [BANKS-1:0]                     up_entry_write,
  output logic [BANKS-1:0][SLOT_WIDTH-1:0]     up_entry_addr,
  output logic [BANKS-1:0][ENTRY_WIDTH-1:0]    up_entry_wdata,
  output logic [BANKS-1:0]                     up_set,
  output logic [BANKS-1:0][SLOT_WIDTH-1:0]     up_set_index,
  output logic [BANKS-1:0]                     up_clear,
  output logic [BANKS-1:0][SLOT_WIDTH-1:0]     up_clear_index,
  output logic [BANKS-1:0]                     col_in_valid,
  output logic [BANKS-1:0][SLOT_WIDTH-1:0]     col_in_index,
  output logic [BANKS-1:0][CHUNKS-1:0]         col_in_bits
);

  // ---------------------------------------------------------------------------
  // Bank decode, at the spine centre
  // ---------------------------------------------------------------------------

  // The operation is decoded for each bank as it enters the operation
  // register, and the decoded strobes are high in the one cycle after the
  // update slot. The bank registers then only copy them over the spine at
  // edge 1 of the frame.
  logic [BANKS-1:0]      issue_row_read;
  logic [BANKS-1:0]      issue_row_write;
  logic [BANKS-1:0]      issue_col_src;
  logic [BANKS-1:0]      issue_entry_read;
  logic [BANKS-1:0]      issue_entry_write;
  logic [BANKS-1:0]      issue_set;
  logic [BANKS-1:0]      issue_clear;
  logic [BANKS-1:0]      forward_column;
  logic [SLOT_WIDTH-1:0] entry_slot;
  logic                  take;

  // lookup_slot is low in the update slot and in a core reset. The core
  // reset is left out to keep its net off these paths. The control logic
  // enters reset 40 cycles after the key pipeline, so an operation can still
  // be offered early in the reset, and the half reset clears the strobes
  // decoded from it.
  assign take = !lookup_slot & next_op_valid;

  for (genvar b = 0; b < BANKS; b++) begin : g_decode
    logic source;
    logic target;

    assign source = next_op.source_bank == BANK_WIDTH'(b);
    assign target = next_op.target_bank == BANK_WIDTH'(b);

    always_ff @(posedge clk) begin
      issue_row_read[b]    <= take & next_op.row_read & (source | target);
      issue_row_write[b]   <= take & next_op.row_write & target;
      issue_col_src[b]     <= take & next_op.row_read & source;
      issue_entry_read[b]  <= take & next_op.entry_read & source;
      issue_entry_write[b] <= take & next_op.entry_write & target;
      issue_set[b]         <= take & next_op.set & target;
      issue_clear[b]       <= take & next_op.clear & source;
    end

    // The column of the operation held in op is forwarded at the end of its
    // frame, one cycle before the next update slot edge.
    always_ff @(posedge clk) begin
      forward_column[b] <= phase == PHASE_FORWARD && op.column && op.target_bank == BANK_WIDTH'(b);
    end
  end

  // A slot carries at most one entry operation, so one address serves both.
  always_ff @(posedge clk) begin
    if (take)
      entry_slot <= next_op.entry_read ? next_op.source_slot : next_op.target_slot;
  end

  // ---------------------------------------------------------------------------
  // Bank registers, near the bank pins
  // ---------------------------------------------------------------------------

  for (genvar b = 0; b < BANKS; b++) begin : g_bank

    // Strobes, high for one cycle
    always_ff @(posedge clk) begin
      if (!half_rst_n[(b / 2) % 2]) begin
        up_row_read[b]    <= 1'b0;
        up_row_write[b]   <= 1'b0;
        up_entry_read[b]  <= 1'b0;
        up_entry_write[b] <= 1'b0;
        up_set[b]         <= 1'b0;
        up_clear[b]       <= 1'b0;
        col_in_valid[b]   <= 1'b0;
      end
      else begin
        up_row_read[b]    <= issue_row_read[b];
        up_row_write[b]   <= issue_row_write[b];
        up_entry_read[b]  <= issue_entry_read[b];
        up_entry_write[b] <= issue_entry_write[b];
        up_set[b]         <= issue_set[b];
        up_clear[b]       <= issue_clear[b];
        col_in_valid[b]   <= forward_column[b];
      end
    end

    // Fields, loaded only for the banks that an operation names
    always_ff @(posedge clk) begin
      if (issue_col_src[b])
        up_col_src[b] <= op.source_slot;
    end

    always_ff @(posedge clk) begin
      if (issue_entry_read[b] | issue_entry_write[b])
        up_entry_addr[b] <= entry_slot;
    end

    always_ff @(posedge clk) begin
      if (issue_entry_write[b])
        up_entry_wdata[b] <= entry_word;
    end

    always_ff @(posedge clk) begin
      if (issue_set[b])
        up_set_index[b] <= op.target_slot;
    end

    always_ff @(posedge clk) begin
      if (issue_clear[b])
        up_clear_index[b] <= op.source_slot;
    end

    always_ff @(posedge clk) begin
      if (forward_column[b]) begin
        col_in_index[b] <= op.target_slot;
        col_in_bits[b]  <= column_bits;
      end
    end
  end

endmodule
