// ============================================================================
// acl_top.sv    Ingress ACL of 1,024 ternary rules
// ============================================================================

module acl_top
  import acl_pkg::*;
  import acl_top_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         key_valid,
  output logic         key_ready,
  input  logic [7:0]   key_tag,
  input  logic [127:0] key_data,
  output logic         res_valid,
  output logic [7:0]   res_tag,
  output logic         res_hit,
  output logic [9:0]   res_index,
  output logic [15:0]  res_action,
  input  logic         rp_req,
  input  logic         rp_write,
  input  logic [7:0]   rp_addr,
  input  logic [31:0]  rp_wdata,
  output logic         rp_ack,
  output logic [31:0]  rp_rdata,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [8:0]   scan_out
);

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  logic core_rst_n;
  logic command_enable;
  logic control_rst_n;

  acl_reset_ctrl u_reset (
    .clk            (clk),
    .rst_n          (rst_n),
    .core_rst_n     (core_rst_n),
    .command_enable (command_enable),
    .control_rst_n  (control_rst_n)
  );

  // ---------------------------------------------------------------------------
  // Register port, reg_clk
  // ---------------------------------------------------------------------------

  logic                   cmd_req;
  logic                   cmd_ack;
  logic [1:0]             staged_opcode;
  logic [KEY_WIDTH-1:0]   staged_value;
  logic [KEY_WIDTH-1:0]   staged_mask;
  logic [ENTRY_WIDTH-1:0] staged_rule;
  logic [SLOT_FIELD-1:0]  staged_slot;
  logic                   sts_req;
  logic                   sts_ack;
  status_t                snapshot;

  acl_reg_port u_reg_port (
    .reg_clk      (reg_clk),
    .reg_rst_n    (reg_rst_n),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .rp_req       (rp_req),
    .rp_write     (rp_write),
    .rp_addr      (rp_addr),
    .rp_wdata     (rp_wdata),
    .rp_ack       (rp_ack),
    .rp_rdata     (rp_rdata),
    .cmd_req      (cmd_req),
    .cmd_opcode   (staged_opcode),
    .staged_value (staged_value),
    .staged_mask  (staged_mask),
    .staged_rule  (staged_rule),
    .staged_slot  (staged_slot),
    .cmd_ack      (cmd_ack),
    .sts_req      (sts_req),
    .snapshot     (snapshot),
    .sts_ack      (sts_ack)
  );

  // ---------------------------------------------------------------------------
  // Command unit
  // ---------------------------------------------------------------------------

  logic [KEY_WIDTH-1:0]      rule_value;
  logic [KEY_WIDTH-1:0]      rule_mask;
  logic [ENTRY_WIDTH-1:0]    rule_word;
  logic                      plan_start;
  logic                      plan_done;
  logic                      plan_full;
  logic [INDEX_WIDTH-1:0]    plan_landing;
  logic                      planner_search;
  logic                      planner_search_start;
  logic [1:0]                planner_search_mode;
  logic [INDEX_WIDTH:0]      planner_search_from;
  logic                      run_done;
  logic                      sequencer_free;
  logic                      sequencer_free_mark;
  logic [INDEX_WIDTH-1:0]    sequencer_free_index;
  logic                      sequencer_op_valid;
  slot_op_t                  sequencer_op;
  logic                      search_start;
  logic [1:0]                search_mode;
  logic [INDEX_WIDTH:0]      search_from;
  logic                      search_done;
  logic                      search_found;
  logic [INDEX_WIDTH-1:0]    search_slot;
  logic                      free_update;
  logic                      free_update_free;
  logic [INDEX_WIDTH-1:0]    free_update_index;
  logic                      update_slot;
  logic                      next_op_valid;
  slot_op_t                  next_op;
  logic [ENTRY_WIDTH-1:0]    entry_word;

  acl_cmd_unit u_cmd (
    .clk                  (clk),
    .core_rst_n           (control_rst_n),
    .scan_en              (scan_en),
    .command_enable       (command_enable),
    .cmd_req              (cmd_req),
    .staged_opcode        (staged_opcode),
    .staged_value         (staged_value),
    .staged_mask          (staged_mask),
    .staged_rule          (staged_rule),
    .staged_slot          (staged_slot),
    .cmd_ack              (cmd_ack),
    .sts_req              (sts_req),
    .snapshot             (snapshot),
    .sts_ack              (sts_ack),
    .rule_value           (rule_value),
    .rule_mask            (rule_mask),
    .rule_word            (rule_word),
    .plan_start           (plan_start),
    .plan_done            (plan_done),
    .plan_full            (plan_full),
    .plan_landing         (plan_landing),
    .planner_search       (planner_search),
    .planner_search_start (planner_search_start),
    .planner_search_mode  (planner_search_mode),
    .planner_search_from  (planner_search_from),
    .run_done             (run_done),
    .sequencer_free       (sequencer_free),
    .sequencer_free_mark  (sequencer_free_mark),
    .sequencer_free_index (sequencer_free_index),
    .sequencer_op_valid   (sequencer_op_valid),
    .sequencer_op         (sequencer_op),
    .search_start         (search_start),
    .search_mode          (search_mode),
    .search_from          (search_from),
    .search_done          (search_done),
    .search_found         (search_found),
    .free_update          (free_update),
    .free_update_free     (free_update_free),
    .free_update_index    (free_update_index),
    .update_slot          (update_slot),
    .next_op_valid        (next_op_valid),
    .next_op              (next_op),
    .read_word            (entry_word)
  );

  // ---------------------------------------------------------------------------
  // Tables and move planner
  // ---------------------------------------------------------------------------

  logic [FREE_SEL_WIDTH-1:0] free_select;
  logic [FREE_WORD_BITS-1:0] free_word;
  logic                      group_write;
  logic [LEVEL_WIDTH-1:0]    group_write_level;
  logic [INDEX_WIDTH:0]      group_write_bound;
  logic [LEVEL_WIDTH:0]      group_read_level;
  logic [INDEX_WIDTH:0]      group_read_bound;

  acl_free_table u_free_table (
    .clk          (clk),
    .core_rst_n   (control_rst_n),
    .scan_en      (scan_en),
    .update       (free_update),
    .update_free  (free_update_free),
    .update_index (free_update_index),
    .read_select  (free_select),
    .read_word    (free_word)
  );

  acl_free_search u_search (
    .clk         (clk),
    .core_rst_n  (control_rst_n),
    .start       (search_start),
    .mode        (search_mode),
    .from        (search_from),
    .read_select (free_select),
    .read_word   (free_word),
    .done        (search_done),
    .found       (search_found),
    .slot        (search_slot)
  );

  acl_group_table u_group_table (
    .clk         (clk),
    .core_rst_n  (control_rst_n),
    .scan_en     (scan_en),
    .write       (group_write),
    .write_level (group_write_level),
    .write_bound (group_write_bound),
    .read_level  (group_read_level),
    .read_bound  (group_read_bound)
  );

  logic                      job_valid;
  logic                      job_move;
  logic [INDEX_WIDTH-1:0]    job_source;
  logic [INDEX_WIDTH-1:0]    job_target;
  logic [LEVEL_WIDTH-1:0]    job_level;
  logic [INDEX_WIDTH:0]      job_bound;
  logic                      job_taken;
  logic                      commit;
  logic [LEVEL_WIDTH-1:0]    commit_level;
  logic [INDEX_WIDTH:0]      commit_bound;

  acl_move_planner u_planner (
    .clk          (clk),
    .core_rst_n   (control_rst_n),
    .plan_start   (plan_start),
    .level        (rule_word[LEVEL_LSB +: LEVEL_WIDTH]),
    .plan_done    (plan_done),
    .plan_full    (plan_full),
    .plan_landing (plan_landing),
    .search       (planner_search),
    .search_start (planner_search_start),
    .search_mode  (planner_search_mode),
    .search_from  (planner_search_from),
    .search_done  (search_done),
    .search_found (search_found),
    .search_slot  (search_slot),
    .read_level   (group_read_level),
    .read_bound   (group_read_bound),
    .write        (group_write),
    .write_level  (group_write_level),
    .write_bound  (group_write_bound),
    .job_valid    (job_valid),
    .job_move     (job_move),
    .job_source   (job_source),
    .job_target   (job_target),
    .job_level    (job_level),
    .job_bound    (job_bound),
    .job_taken    (job_taken),
    .commit       (commit),
    .commit_level (commit_level),
    .commit_bound (commit_bound)
  );

  acl_sequencer u_sequencer (
    .clk          (clk),
    .core_rst_n   (control_rst_n),
    .job_valid    (job_valid),
    .job_move     (job_move),
    .job_source   (job_source),
    .job_target   (job_target),
    .job_level    (job_level),
    .job_bound    (job_bound),
    .job_taken    (job_taken),
    .commit       (commit),
    .commit_level (commit_level),
    .commit_bound (commit_bound),
    .update_slot  (update_slot),
    .op_valid     (sequencer_op_valid),
    .op           (sequencer_op),
    .free         (sequencer_free),
    .free_mark    (sequencer_free_mark),
    .free_index   (sequencer_free_index),
    .run_done     (run_done)
  );

  // ---------------------------------------------------------------------------
  // Key pipeline
  // ---------------------------------------------------------------------------

  logic [2:0]                phase;
  logic                      lookup_slot;
  slot_op_t                  op;
  logic                      input_valid;
  logic [KEY_WIDTH-1:0]      input_key;
  logic                      lookup_valid;
  logic [7:0]                lookup_tag;

  acl_key_pipe u_key_pipe (
    .clk           (clk),
    .core_rst_n    (core_rst_n),
    .key_valid     (key_valid),
    .key_ready     (key_ready),
    .key_tag       (key_tag),
    .key_data      (key_data),
    .next_op_valid (next_op_valid),
    .next_op       (next_op),
    .phase         (phase),
    .lookup_slot   (lookup_slot),
    .update_slot   (update_slot),
    .op            (op),
    .input_valid   (input_valid),
    .input_key     (input_key),
    .lookup_valid  (lookup_valid),
    .lookup_tag    (lookup_tag)
  );

  // ---------------------------------------------------------------------------
  // Key broadcast and resets of each half
  // ---------------------------------------------------------------------------

  // West holds banks 0, 1, 4 and 5, east banks 2, 3, 6 and 7
  logic [1:0]                half_rst_n;
  logic [BANKS-1:0]          bank_rst_n;
  logic [1:0]                lk_valid;
  logic [1:0][KEY_WIDTH-1:0] lk_key;

  acl_half_broadcast u_broadcast_west (
    .clk         (clk),
    .core_rst_n  (core_rst_n),
    .input_valid (input_valid),
    .input_key   (input_key),
    .half_rst_n  (half_rst_n[0]),
    .bank_rst_n  ({bank_rst_n[5], bank_rst_n[4], bank_rst_n[1], bank_rst_n[0]}),
    .lk_valid    (lk_valid[0]),
    .lk_key      (lk_key[0])
  );

  acl_half_broadcast u_broadcast_east (
    .clk         (clk),
    .core_rst_n  (core_rst_n),
    .input_valid (input_valid),
    .input_key   (input_key),
    .half_rst_n  (half_rst_n[1]),
    .bank_rst_n  ({bank_rst_n[7], bank_rst_n[6], bank_rst_n[3], bank_rst_n[2]}),
    .lk_valid    (lk_valid[1]),
    .lk_key      (lk_key[1])
  );

  // ---------------------------------------------------------------------------
  // Bank update ports and column bus
  // ---------------------------------------------------------------------------

  logic [BANKS-1:0]                  up_row_read;
  logic [BANKS-1:0]                  up_row_write;
  logic [BANKS-1:0][SLOT_WIDTH-1:0]  up_col_src;
  logic [BANKS-1:0]                  up_entry_read;
  logic [BANKS-1:0]                  up_entry_write;
  logic [BANKS-1:0][SLOT_WIDTH-1:0]  up_entry_addr;
  logic [BANKS-1:0][ENTRY_WIDTH-1:0] up_entry_wdata;
  logic [BANKS-1:0]                  up_set;
  logic [BANKS-1:0][SLOT_WIDTH-1:0]  up_set_index;
  logic [BANKS-1:0]                  up_clear;
  logic [BANKS-1:0][SLOT_WIDTH-1:0]  up_clear_index;
  logic [BANKS-1:0]                  col_in_valid;
  logic [BANKS-1:0][SLOT_WIDTH-1:0]  col_in_index;
  logic [BANKS-1:0][CHUNKS-1:0]      col_in_bits;
  logic [BANKS-1:0][CHUNKS-1:0]      col_out;
  logic [BANKS-1:0][ENTRY_WIDTH-1:0] up_rdata;
  logic [CHUNKS-1:0]                 column_bits;

  acl_update_regs u_update (
    .clk            (clk),
    .half_rst_n     (half_rst_n),
    .phase          (phase),
    .lookup_slot    (lookup_slot),
    .next_op_valid  (next_op_valid),
    .next_op        (next_op),
    .op             (op),
    .entry_word     (entry_word),
    .column_bits    (column_bits),
    .up_row_read    (up_row_read),
    .up_row_write   (up_row_write),
    .up_col_src     (up_col_src),
    .up_entry_read  (up_entry_read),
    .up_entry_write (up_entry_write),
    .up_entry_addr  (up_entry_addr),
    .up_entry_wdata (up_entry_wdata),
    .up_set         (up_set),
    .up_set_index   (up_set_index),
    .up_clear       (up_clear),
    .up_clear_index (up_clear_index),
    .col_in_valid   (col_in_valid),
    .col_in_index   (col_in_index),
    .col_in_bits    (col_in_bits)
  );

  acl_col_bus u_col_bus (
    .clk           (clk),
    .half_rst_n    (half_rst_n),
    .phase         (phase),
    .lookup_slot   (lookup_slot),
    .next_op_valid (next_op_valid),
    .next_op       (next_op),
    .op            (op),
    .rule_value    (rule_value),
    .rule_mask     (rule_mask),
    .rule_word     (rule_word),
    .col_out       (col_out),
    .up_entry_read (up_entry_read),
    .up_rdata      (up_rdata),
    .column_bits   (column_bits),
    .entry_word    (entry_word)
  );

  // ---------------------------------------------------------------------------
  // Banks
  // ---------------------------------------------------------------------------

  logic [BANKS-1:0]                   hit_match;
  logic [BANKS-1:0][SLOT_WIDTH-1:0]   hit_index;
  logic [BANKS-1:0][ACTION_WIDTH-1:0] hit_action;

  // The tag delay line carries the lookup valid, and the bank chains are
  // stitched in the layout.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [BANKS-1:0]                   hit_valid;
  logic [BANKS-1:0][BANK_CHAINS-1:0]  bank_scan_out;
  /* verilator lint_on UNUSEDSIGNAL */

  acl_bank u_bank0 (
    .clk            (clk),
    .rst_n          (bank_rst_n[0]),
    .lk_valid       (lk_valid[0]),
    .lk_key         (lk_key[0]),
    .up_row_read    (up_row_read[0]),
    .up_row_write   (up_row_write[0]),
    .up_col_src     (up_col_src[0]),
    .up_entry_read  (up_entry_read[0]),
    .up_entry_write (up_entry_write[0]),
    .up_entry_addr  (up_entry_addr[0]),
    .up_entry_wdata (up_entry_wdata[0]),
    .up_set         (up_set[0]),
    .up_set_index   (up_set_index[0]),
    .up_clear       (up_clear[0]),
    .up_clear_index (up_clear_index[0]),
    .col_in_valid   (col_in_valid[0]),
    .col_in_index   (col_in_index[0]),
    .col_in_bits    (col_in_bits[0]),
    .col_out        (col_out[0]),
    .up_rdata       (up_rdata[0]),
    .hit_valid      (hit_valid[0]),
    .hit_match      (hit_match[0]),
    .hit_index      (hit_index[0]),
    .hit_action     (hit_action[0]),
    .scan_en        (scan_en),
    .scan_in        ('0),
    .scan_out       (bank_scan_out[0])
  );

  acl_bank u_bank1 (
    .clk            (clk),
    .rst_n          (bank_rst_n[1]),
    .lk_valid       (lk_valid[0]),
    .lk_key         (lk_key[0]),
    .up_row_read    (up_row_read[1]),
    .up_row_write   (up_row_write[1]),
    .up_col_src     (up_col_src[1]),
    .up_entry_read  (up_entry_read[1]),
    .up_entry_write (up_entry_write[1]),
    .up_entry_addr  (up_entry_addr[1]),
    .up_entry_wdata (up_entry_wdata[1]),
    .up_set         (up_set[1]),
    .up_set_index   (up_set_index[1]),
    .up_clear       (up_clear[1]),
    .up_clear_index (up_clear_index[1]),
    .col_in_valid   (col_in_valid[1]),
    .col_in_index   (col_in_index[1]),
    .col_in_bits    (col_in_bits[1]),
    .col_out        (col_out[1]),
    .up_rdata       (up_rdata[1]),
    .hit_valid      (hit_valid[1]),
    .hit_match      (hit_match[1]),
    .hit_index      (hit_index[1]),
    .hit_action     (hit_action[1]),
    .scan_en        (scan_en),
    .scan_in        ('0),
    .scan_out       (bank_scan_out[1])
  );

  acl_bank u_bank2 (
    .clk            (clk),
    .rst_n          (bank_rst_n[2]),
    .lk_valid       (lk_valid[1]),
    .lk_key         (lk_key[1]),
    .up_row_read    (up_row_read[2]),
    .up_row_write   (up_row_write[2]),
    .up_col_src     (up_col_src[2]),
    .up_entry_read  (up_entry_read[2]),
    .up_entry_write (up_entry_write[2]),
    .up_entry_addr  (up_entry_addr[2]),
    .up_entry_wdata (up_entry_wdata[2]),
    .up_set         (up_set[2]),
    .up_set_index   (up_set_index[2]),
    .up_clear       (up_clear[2]),
    .up_clear_index (up_clear_index[2]),
    .col_in_valid   (col_in_valid[2]),
    .col_in_index   (col_in_index[2]),
    .col_in_bits    (col_in_bits[2]),
    .col_out        (col_out[2]),
    .up_rdata       (up_rdata[2]),
    .hit_valid      (hit_valid[2]),
    .hit_match      (hit_match[2]),
    .hit_index      (hit_index[2]),
    .hit_action     (hit_action[2]),
    .scan_en        (scan_en),
    .scan_in        ('0),
    .scan_out       (bank_scan_out[2])
  );

  acl_bank u_bank3 (
    .clk            (clk),
    .rst_n          (bank_rst_n[3]),
    .lk_valid       (lk_valid[1]),
    .lk_key         (lk_key[1]),
    .up_row_read    (up_row_read[3]),
    .up_row_write   (up_row_write[3]),
    .up_col_src     (up_col_src[3]),
    .up_entry_read  (up_entry_read[3]),
    .up_entry_write (up_entry_write[3]),
    .up_entry_addr  (up_entry_addr[3]),
    .up_entry_wdata (up_entry_wdata[3]),
    .up_set         (up_set[3]),
    .up_set_index   (up_set_index[3]),
    .up_clear       (up_clear[3]),
    .up_clear_index (up_clear_index[3]),
    .col_in_valid   (col_in_valid[3]),
    .col_in_index   (col_in_index[3]),
    .col_in_bits    (col_in_bits[3]),
    .col_out        (col_out[3]),
    .up_rdata       (up_rdata[3]),
    .hit_valid      (hit_valid[3]),
    .hit_match      (hit_match[3]),
    .hit_index      (hit_index[3]),
    .hit_action     (hit_action[3]),
    .scan_en        (scan_en),
    .scan_in        ('0),
    .scan_out       (bank_scan_out[3])
  );

  acl_bank u_bank4 (
    .clk            (clk),
    .rst_n          (bank_rst_n[4]),
    .lk_valid       (lk_valid[0]),
    .lk_key         (lk_key[0]),
    .up_row_read    (up_row_read[4]),
    .up_row_write   (up_row_write[4]),
    .up_col_src     (up_col_src[4]),
    .up_entry_read  (up_entry_read[4]),
    .up_entry_write (up_entry_write[4]),
    .up_entry_addr  (up_entry_addr[4]),
    .up_entry_wdata (up_entry_wdata[4]),
    .up_set         (up_set[4]),
    .up_set_index   (up_set_index[4]),
    .up_clear       (up_clear[4]),
    .up_clear_index (up_clear_index[4]),
    .col_in_valid   (col_in_valid[4]),
    .col_in_index   (col_in_index[4]),
    .col_in_bits    (col_in_bits[4]),
    .col_out        (col_out[4]),
    .up_rdata       (up_rdata[4]),
    .hit_valid      (hit_valid[4]),
    .hit_match      (hit_match[4]),
    .hit_index      (hit_index[4]),
    .hit_action     (hit_action[4]),
    .scan_en        (scan_en),
    .scan_in        ('0),
    .scan_out       (bank_scan_out[4])
  );

  acl_bank u_bank5 (
    .clk            (clk),
    .rst_n          (bank_rst_n[5]),
    .lk_valid       (lk_valid[0]),
    .lk_key         (lk_key[0]),
    .up_row_read    (up_row_read[5]),
    .up_row_write   (up_row_write[5]),
    .up_col_src     (up_col_src[5]),
    .up_entry_read  (up_entry_read[5]),
    .up_entry_write (up_entry_write[5]),
    .up_entry_addr  (up_entry_addr[5]),
    .up_entry_wdata (up_entry_wdata[5]),
    .up_set         (up_set[5]),
    .up_set_index   (up_set_index[5]),
    .up_clear       (up_clear[5]),
    .up_clear_index (up_clear_index[5]),
    .col_in_valid   (col_in_valid[5]),
    .col_in_index   (col_in_index[5]),
    .col_in_bits    (col_in_bits[5]),
    .col_out        (col_out[5]),
    .up_rdata       (up_rdata[5]),
    .hit_valid      (hit_valid[5]),
    .hit_match      (hit_match[5]),
    .hit_index      (hit_index[5]),
    .hit_action     (hit_action[5]),
    .scan_en        (scan_en),
    .scan_in        ('0),
    .scan_out       (bank_scan_out[5])
  );

  acl_bank u_bank6 (
    .clk            (clk),
    .rst_n          (bank_rst_n[6]),
    .lk_valid       (lk_valid[1]),
    .lk_key         (lk_key[1]),
    .up_row_read    (up_row_read[6]),
    .up_row_write   (up_row_write[6]),
    .up_col_src     (up_col_src[6]),
    .up_entry_read  (up_entry_read[6]),
    .up_entry_write (up_entry_write[6]),
    .up_entry_addr  (up_entry_addr[6]),
    .up_entry_wdata (up_entry_wdata[6]),
    .up_set         (up_set[6]),
    .up_set_index   (up_set_index[6]),
    .up_clear       (up_clear[6]),
    .up_clear_index (up_clear_index[6]),
    .col_in_valid   (col_in_valid[6]),
    .col_in_index   (col_in_index[6]),
    .col_in_bits    (col_in_bits[6]),
    .col_out        (col_out[6]),
    .up_rdata       (up_rdata[6]),
    .hit_valid      (hit_valid[6]),
    .hit_match      (hit_match[6]),
    .hit_index      (hit_index[6]),
    .hit_action     (hit_action[6]),
    .scan_en        (scan_en),
    .scan_in        ('0),
    .scan_out       (bank_scan_out[6])
  );

  acl_bank u_bank7 (
    .clk            (clk),
    .rst_n          (bank_rst_n[7]),
    .lk_valid       (lk_valid[1]),
    .lk_key         (lk_key[1]),
    .up_row_read    (up_row_read[7]),
    .up_row_write   (up_row_write[7]),
    .up_col_src     (up_col_src[7]),
    .up_entry_read  (up_entry_read[7]),
    .up_entry_write (up_entry_write[7]),
    .up_entry_addr  (up_entry_addr[7]),
    .up_entry_wdata (up_entry_wdata[7]),
    .up_set         (up_set[7]),
    .up_set_index   (up_set_index[7]),
    .up_clear       (up_clear[7]),
    .up_clear_index (up_clear_index[7]),
    .col_in_valid   (col_in_valid[7]),
    .col_in_index   (col_in_index[7]),
    .col_in_bits    (col_in_bits[7]),
    .col_out        (col_out[7]),
    .up_rdata       (up_rdata[7]),
    .hit_valid      (hit_valid[7]),
    .hit_match      (hit_match[7]),
    .hit_index      (hit_index[7]),
    .hit_action     (hit_action[7]),
    .scan_en        (scan_en),
    .scan_in        ('0),
    .scan_out       (bank_scan_out[7])
  );

  // ---------------------------------------------------------------------------
  // Merge and output register
  // ---------------------------------------------------------------------------

  acl_merge u_merge (
    .clk          (clk),
    .core_rst_n   (core_rst_n),
    .lookup_valid (lookup_valid),
    .lookup_tag   (lookup_tag),
    .hit_match    (hit_match),
    .hit_index    (hit_index),
    .hit_action   (hit_action),
    .res_valid    (res_valid),
    .res_tag      (res_tag),
    .res_hit      (res_hit),
    .res_index    (res_index),
    .res_action   (res_action)
  );

  // Scan chains are stitched in the layout
  assign scan_out = '0;

endmodule
