// ============================================================================
// acl_key_pipe.sv    Key input, update slot and tag delay
// ============================================================================

module acl_key_pipe
  import acl_pkg::*;
  import acl_top_pkg::*;
(
  input  logic                                clk,
  input  logic                                core_rst_n,
  input  logic                                key_valid,
  output logic                                key_ready,
  input  logic [7:0]                          key_tag,
  input  logic [KEY_WIDTH-1:0]                key_data,
  input  logic                                next_op_valid,
  input  slot_op_t                            next_op,
  output logic [2:0]                          phase,
  output logic                                lookup_slot,
  output logic                                update_slot,
  output slot_op_t                            op,
  output logic                                input_valid,
  output logic [KEY_WIDTH-1:0]                input_key,
  output logic                                lookup_valid,
  output logic [7:0]                          lookup_tag
);

  // ---------------------------------------------------------------------------
  // Frame counter and key_ready
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      phase       <= PHASE_SLOT;
      lookup_slot <= 1'b0;
      update_slot <= 1'b0;
    end
    else begin
      phase       <= phase + 3'd1;
      lookup_slot <= phase != 3'd7;
      update_slot <= phase == 3'd7;
    end
  end

  // lookup_slot still holds its old value in the first cycle of a core reset,
  // so the synchronized reset closes the port in that cycle. update_slot is
  // left as it is in that cycle, which keeps the reset net off the paths of
  // the control logic; the control logic enters its own reset later.
  assign key_ready = lookup_slot & core_rst_n;

  // ---------------------------------------------------------------------------
  // Key input register, edge 0
  // ---------------------------------------------------------------------------

  logic       key_take;
  logic [7:0] input_tag;

  assign key_take = key_ready & key_valid;

  always_ff @(posedge clk) begin
    if (!core_rst_n)
      input_valid <= 1'b0;
    else
      input_valid <= key_take;
  end

  // The key and tag registers load in every lookup cycle, so key_valid
  // drives only the valid flop. In the update slot the key bus carries the
  // row in every chunk.
  always_ff @(posedge clk) begin
    if (lookup_slot) begin
      input_key <= key_data;
      input_tag <= key_tag;
    end
    else begin
      input_key <= {CHUNKS{next_op.row}};
    end
  end

  // Update operation, held for the whole frame
  always_ff @(posedge clk) begin
    if (!core_rst_n)
      op <= '0;
    else if (update_slot)
      op <= next_op_valid ? next_op : '0;
  end

  // ---------------------------------------------------------------------------
  // Tag delay line, edges 1 to 8
  // ---------------------------------------------------------------------------

  logic [8:1]      delay_valid;
  logic [8:1][7:0] delay_tag;

  always_ff @(posedge clk) begin
    if (!core_rst_n)
      delay_valid <= '0;
    else
      delay_valid <= {delay_valid[7:1], input_valid};
  end

  always_ff @(posedge clk) begin
    delay_tag <= {delay_tag[7:1], input_tag};
  end

  assign lookup_valid = delay_valid[8];
  assign lookup_tag   = delay_tag[8];

endmodule
