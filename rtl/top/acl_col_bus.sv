// ============================================================================
// acl_col_bus.sv    Column and entry word transfer between banks
// ============================================================================

module acl_col_bus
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
  input  logic [KEY_WIDTH-1:0]                 rule_value,
  input  logic [KEY_WIDTH-1:0]                 rule_mask,
  input  logic [ENTRY_WIDTH-1:0]               rule_word,
  input  logic [BANKS-1:0][CHUNKS-1:0]         col_out,
  input  logic [BANKS-1:0]                     up_entry_read,
  input  logic [BANKS-1:0][ENTRY_WIDTH-1:0]    up_rdata,
  output logic [CHUNKS-1:0]                    column_bits,
  output logic [ENTRY_WIDTH-1:0]               entry_word
);

  // ---------------------------------------------------------------------------
  // Column bus
  // ---------------------------------------------------------------------------

  // The source bank shows the column four cycles after its row read, which
  // is phase 6 of the frame, and holds it until its next row read. A
  // register in each half follows it in every cycle, the column register at
  // the spine centre takes it one cycle later, and the bank's column
  // registers at the next update slot edge, so the column replace is
  // presented seven cycles after the row read.
  logic [BANKS-1:0]       column_source;
  logic                   column_rule;
  logic [1:0][CHUNKS-1:0] half_column;
  logic [CHUNKS-1:0]      new_column;
  logic [CHUNKS-1:0]      rule_column;

  // Sources, decoded as the operation enters the operation register
  // (lookup_slot is low in the update slot)
  for (genvar b = 0; b < BANKS; b++) begin : g_source
    always_ff @(posedge clk) begin
      if (!lookup_slot)
        column_source[b] <= next_op_valid & next_op.row_read & !next_op.new_rule
                          & next_op.source_bank == BANK_WIDTH'(b);
    end
  end

  always_ff @(posedge clk) begin
    if (!lookup_slot)
      column_rule <= next_op_valid & next_op.row_read & next_op.new_rule;
  end

  // Column bit c of a new rule in row v: chunk c of the rule accepts v
  always_comb begin
    for (int c = 0; c < CHUNKS; c++) begin
      new_column[c] = ((op.row ^ rule_value[CHUNK_WIDTH*c +: CHUNK_WIDTH]) & rule_mask[CHUNK_WIDTH*c +: CHUNK_WIDTH]) == '0;
    end
  end

  always_ff @(posedge clk) begin
    rule_column <= new_column;
  end

  // Half h holds the banks 2h, 2h+1, 2h+4 and 2h+5. The column of a new rule
  // enters through the west half, which lies next to the command registers.
  always_ff @(posedge clk) begin
    half_column[0] <= ({CHUNKS{column_source[0]}} & col_out[0])
                    | ({CHUNKS{column_source[1]}} & col_out[1])
                    | ({CHUNKS{column_source[4]}} & col_out[4])
                    | ({CHUNKS{column_source[5]}} & col_out[5])
                    | ({CHUNKS{column_rule}}      & rule_column);
  end

  always_ff @(posedge clk) begin
    half_column[1] <= ({CHUNKS{column_source[2]}} & col_out[2])
                    | ({CHUNKS{column_source[3]}} & col_out[3])
                    | ({CHUNKS{column_source[6]}} & col_out[6])
                    | ({CHUNKS{column_source[7]}} & col_out[7]);
  end

  // Only one half carries a column, so the halves are ORed
  always_ff @(posedge clk) begin
    if (phase == PHASE_FORWARD && op.column)
      column_bits <= half_column[0] | half_column[1];
  end

  // ---------------------------------------------------------------------------
  // Entry word
  // ---------------------------------------------------------------------------

  // up_rdata is valid six cycles after the entry read, which is the next
  // update slot. Each bank's entry read strobe is delayed by six cycles next
  // to the bank, so that the select is a local flop and the word needs only
  // one pass over the spine.
  logic [BANKS-1:0][5:0]  read_delay;
  logic [BANKS-1:0]       word_select;
  logic [BANKS-1:0]       next_select;
  logic                   word_load;
  logic [ENTRY_WIDTH-1:0] source_word;

  for (genvar b = 0; b < BANKS; b++) begin : g_word
    always_ff @(posedge clk) begin
      if (!half_rst_n[(b / 2) % 2])
        read_delay[b] <= '0;
      else
        read_delay[b] <= {read_delay[b][4:0], up_entry_read[b]};
    end

    assign word_select[b] = read_delay[b][5];
    // What read_delay[b][5] takes at the next edge
    assign next_select[b] = half_rst_n[(b / 2) % 2] & read_delay[b][4];
  end

  // The load enable of the word register is a flop beside it that takes the
  // OR of the selects one cycle ahead, so that no OR of eight flops spread
  // along the spine lies in front of the enable. It equals |word_select
  // at every edge after the first.
  always_ff @(posedge clk) begin
    word_load <= |next_select;
  end

  always_comb begin
    source_word = '0;
    for (int b = 0; b < BANKS; b++) begin
      source_word = source_word | ({ENTRY_WIDTH{word_select[b]}} & up_rdata[b]);
    end
  end

  // A new rule's word is loaded at the update slot of its entry write. Both
  // words reach the banks through this one register, because the word read
  // in one slot is written in the next.
  always_ff @(posedge clk) begin
    if (word_load)
      entry_word <= source_word;
    else if (!lookup_slot && next_op_valid && next_op.entry_write && next_op.new_rule)
      entry_word <= rule_word;
  end

endmodule
