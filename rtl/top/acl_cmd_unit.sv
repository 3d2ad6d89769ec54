// ============================================================================
// acl_cmd_unit.sv    Core side of the command port and command control
// ============================================================================

module acl_cmd_unit
  import acl_pkg::*;
  import acl_top_pkg::*;
(
  input  logic                          clk,
  input  logic                          core_rst_n,
  input  logic                          scan_en,

  // Command crossing
  input  logic                          command_enable,
  input  logic                          cmd_req,
  input  logic [1:0]                    staged_opcode,
  input  logic [KEY_WIDTH-1:0]          staged_value,
  input  logic [KEY_WIDTH-1:0]          staged_mask,
  input  logic [ENTRY_WIDTH-1:0]        staged_rule,
  input  logic [SLOT_FIELD-1:0]         staged_slot,
  output logic                          cmd_ack,

  // Status crossing
  output logic                          sts_req,
  output status_t                       snapshot,
  input  logic                          sts_ack,

  // Command register
  output logic [KEY_WIDTH-1:0]          rule_value,
  output logic [KEY_WIDTH-1:0]          rule_mask,
  output logic [ENTRY_WIDTH-1:0]        rule_word,

  // Move planner and sequencer
  output logic                          plan_start,
  input  logic                          plan_done,
  input  logic                          plan_full,
  input  logic [INDEX_WIDTH-1:0]        plan_landing,
  input  logic                          planner_search,
  input  logic                          planner_search_start,
  input  logic [1:0]                    planner_search_mode,
  input  logic [INDEX_WIDTH:0]          planner_search_from,
  input  logic                          run_done,
  input  logic                          sequencer_free,
  input  logic                          sequencer_free_mark,
  input  logic [INDEX_WIDTH-1:0]        sequencer_free_index,
  input  logic                          sequencer_op_valid,
  input  slot_op_t                      sequencer_op,

  // Free-slot search
  output logic                          search_start,
  output logic [1:0]                    search_mode,
  output logic [INDEX_WIDTH:0]          search_from,
  input  logic                          search_done,
  input  logic                          search_found,

  // Free-slot table updates
  output logic                          free_update,
  output logic                          free_update_free,
  output logic [INDEX_WIDTH-1:0]        free_update_index,

  // Update slot
  input  logic                          update_slot,
  output logic                          next_op_valid,
  output slot_op_t                      next_op,
  input  logic [ENTRY_WIDTH-1:0]        read_word
);

  // ---------------------------------------------------------------------------
  // Synchronizers
  // ---------------------------------------------------------------------------

  logic cmd_req_sync;
  logic sts_ack_sync;

  acl_sync u_sync_cmd_req (
    .clk (clk),
    .d   (cmd_req),
    .q   (cmd_req_sync)
  );

  acl_sync u_sync_sts_ack (
    .clk (clk),
    .d   (sts_ack),
    .q   (sts_ack_sync)
  );

  // ---------------------------------------------------------------------------
  // Command state
  // ---------------------------------------------------------------------------

  typedef enum logic [3:0] {
    IDLE,
    CHECK,
    PROBE,
    PLAN,
    RUN_DELETE,
    RUN_READ,
    READ_WAIT,
    READ_DONE,
    RUN_INSERT
  } command_state_t;

  command_state_t state;
  logic           checking;
  logic           take;
  logic           accept;
  logic           reject_busy;

  // While a command is checked its outcome is not known, so no request is
  // taken and no status snapshot is sent until the check ends. No request is
  // taken in a core reset either, although this logic enters it later.
  assign checking    = state == CHECK | state == PROBE | state == PLAN;
  assign take        = command_enable & cmd_req_sync & !cmd_ack & !checking;
  assign accept      = take & state == IDLE;
  assign reject_busy = take & state != IDLE;

  always_ff @(posedge clk) begin
    if (!core_rst_n)
      cmd_ack <= 1'b0;
    else if (take)
      cmd_ack <= 1'b1;
    else if (!cmd_req_sync)
      cmd_ack <= 1'b0;
  end

  // ---------------------------------------------------------------------------
  // Command register
  // ---------------------------------------------------------------------------

  logic                   command_clk;
  logic [1:0]             opcode;
  logic [SLOT_FIELD-1:0]  slot;

  acl_clock_gate u_command_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  // Staged words are stable while cmd_req is high, and accept follows from
  // the synchronized request.
  always_ff @(posedge command_clk) begin
    opcode     <= staged_opcode;
    rule_value <= staged_value;
    rule_mask  <= staged_mask;
    rule_word  <= staged_rule;
    slot       <= staged_slot;
  end

  logic                   slot_in_range;
  logic [INDEX_WIDTH-1:0] slot_index;

  // Only banks of 64 rules leave part of the SLOT field without a slot
  assign slot_in_range = {1'b0, slot} < (SLOT_FIELD + 1)'(RULES);
  assign slot_index    = slot[INDEX_WIDTH-1:0];

  // ---------------------------------------------------------------------------
  // Check and run
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      state <= IDLE;
    end
    else begin
      case (state)
        IDLE: begin
          if (accept)
            state <= CHECK;
        end
        CHECK: begin
          if (opcode == OPCODE_INSERT)
            state <= PLAN;
          else if (opcode != OPCODE_NONE && slot_in_range)
            state <= PROBE;
          else
            state <= IDLE;
        end
        PROBE: begin
          if (search_done && search_found)
            state <= IDLE;
          else if (search_done && opcode == OPCODE_DELETE)
            state <= RUN_DELETE;
          else if (search_done && opcode == OPCODE_READ)
            state <= RUN_READ;
        end
        PLAN: begin
          if (plan_done && plan_full)
            state <= IDLE;
          else if (plan_done)
            state <= RUN_INSERT;
        end
        RUN_DELETE: begin
          if (update_slot)
            state <= IDLE;
        end
        RUN_READ: begin
          if (update_slot)
            state <= READ_WAIT;
        end
        READ_WAIT: begin
          if (update_slot)
            state <= READ_DONE;
        end
        READ_DONE: begin
          state <= IDLE;
        end
        RUN_INSERT: begin
          if (run_done)
            state <= IDLE;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign plan_start = state == CHECK & opcode == OPCODE_INSERT;

  // ---------------------------------------------------------------------------
  // Live status
  // ---------------------------------------------------------------------------

  logic rejected;
  logic accepted;
  logic completed;

  assign rejected  = (state == CHECK & opcode == OPCODE_NONE)
                   | (state == CHECK & opcode != OPCODE_INSERT & opcode != OPCODE_NONE & !slot_in_range)
                   | (state == PROBE & search_done & search_found)
                   | (state == PLAN & plan_done & plan_full);
  assign accepted  = (state == PROBE & search_done & !search_found)
                   | (state == PLAN & plan_done & !plan_full);
  assign completed = (state == RUN_DELETE & update_slot)
                   | (state == READ_DONE)
                   | (state == RUN_INSERT & run_done);

  status_t                status;
  logic [2:0]             result;
  logic                   active;
  logic [7:0]             count;
  logic [SLOT_FIELD-1:0]  index;
  logic                   entry_valid;
  logic [ENTRY_WIDTH-1:0] entry;

  always_ff @(posedge clk) begin
    if (!core_rst_n)
      count <= '0;
    else if (reject_busy || rejected || accepted)
      count <= count + 8'd1;
  end

  // RESULT is the outcome of the last command taken. A BUSY rejection stays
  // until the next command is taken, so the running command's completion,
  // in the same cycle or later, loads DONE only over RUNNING.
  always_ff @(posedge clk) begin
    if (!core_rst_n)
      result <= RESULT_RESET;
    else if (reject_busy)
      result <= RESULT_BUSY;
    else if (completed && result != RESULT_BUSY)
      result <= RESULT_DONE;
    else if (rejected && opcode == OPCODE_NONE)
      result <= RESULT_OPCODE;
    else if (rejected && opcode == OPCODE_INSERT)
      result <= RESULT_FULL;
    else if (rejected)
      result <= RESULT_EMPTY;
    else if (accepted)
      result <= RESULT_RUNNING;
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n)
      active <= 1'b0;
    else if (accepted)
      active <= 1'b1;
    else if (completed)
      active <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n)
      index <= '0;
    else if (accepted && opcode == OPCODE_INSERT)
      index <= SLOT_FIELD'(plan_landing);
    else if (accepted)
      index <= slot;
  end

  // ENTRY follows the last completed READ
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      entry_valid <= 1'b0;
      entry       <= '0;
    end
    else if (state == READ_DONE) begin
      entry_valid <= 1'b1;
      entry       <= read_word;
    end
  end

  assign status.result      = result;
  assign status.active      = active;
  assign status.count       = count;
  assign status.index       = index;
  assign status.entry_valid = entry_valid;
  assign status.entry       = entry;

  // ---------------------------------------------------------------------------
  // Status crossing, core side
  // ---------------------------------------------------------------------------

  logic load_snapshot;

  assign load_snapshot = core_rst_n & !sts_req & !sts_ack_sync & !checking;

  always_ff @(posedge clk) begin
    if (!core_rst_n)
      sts_req <= 1'b0;
    else if (load_snapshot)
      sts_req <= 1'b1;
    else if (sts_ack_sync)
      sts_req <= 1'b0;
  end

  // No reset: the register side only reads it while sts_req is high
  always_ff @(posedge clk) begin
    if (load_snapshot)
      snapshot <= status;
  end

  // ---------------------------------------------------------------------------
  // Free-slot search and table updates
  // ---------------------------------------------------------------------------

  assign search_start = planner_search ? planner_search_start : state == CHECK & opcode != OPCODE_INSERT & opcode != OPCODE_NONE & slot_in_range;
  assign search_mode  = planner_search ? planner_search_mode : SEARCH_PROBE;
  assign search_from  = planner_search ? planner_search_from : {1'b0, slot_index};

  // The command register sits at the crossing at the west end of the spine,
  // and the operation of a DELETE or READ is decoded for banks as far as the
  // east end. Both take the slot from a copy, which placement can put
  // between them. The copy follows one cycle behind, and the probe keeps
  // the command from running for four cycles after it is taken.
  logic [INDEX_WIDTH-1:0] command_slot;

  always_ff @(posedge clk) begin
    command_slot <= slot_index;
  end

  assign free_update       = sequencer_free | (state == RUN_DELETE & update_slot);
  assign free_update_free  = sequencer_free ? sequencer_free_mark : 1'b1;
  assign free_update_index = sequencer_free ? sequencer_free_index : command_slot;

  // ---------------------------------------------------------------------------
  // Operations for the update slot
  // ---------------------------------------------------------------------------

  slot_op_t command_op;

  always_comb begin
    command_op             = '0;
    command_op.entry_read  = state == RUN_READ;
    command_op.clear       = state == RUN_DELETE;
    command_op.source_bank = command_slot[INDEX_WIDTH-1:SLOT_WIDTH];
    command_op.source_slot = command_slot[SLOT_WIDTH-1:0];
  end

  assign next_op_valid = sequencer_op_valid | state == RUN_DELETE | state == RUN_READ;
  assign next_op       = sequencer_op_valid ? sequencer_op : command_op;

endmodule
