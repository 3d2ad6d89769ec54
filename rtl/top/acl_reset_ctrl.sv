// ============================================================================
// acl_reset_ctrl.sv    Core reset synchronizer and control reset register
// ============================================================================

module acl_reset_ctrl (
  input  logic clk,
  input  logic rst_n,
  output logic core_rst_n,
  output logic control_rst_n
);

  // The output resets the lookup pipeline at the spine centre, and each half
  // takes a copy of it in its broadcast module.
  acl_sync u_sync_reset (
    .clk (clk),
    .d   (rst_n),
    .q   (core_rst_n)
  );

  // The command unit, planner, sequencer and tables run one cycle behind,
  // so the wide reset net of the control logic starts at a register that
  // placement can put among its loads. The minimum reset of 64 cycles
  // leaves room for the extra cycle.
  always_ff @(posedge clk) begin
    control_rst_n <= core_rst_n;
  end

endmodule
