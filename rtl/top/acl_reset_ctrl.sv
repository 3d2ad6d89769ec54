// ============================================================================
// acl_reset_ctrl.sv    Core reset synchronizer and control reset delay
// ============================================================================

module acl_reset_ctrl (
  input  logic clk,
  input  logic rst_n,
  output logic core_rst_n,
  output logic command_enable,
  output logic control_rst_n
);

  // The output resets the lookup pipeline at the spine centre, and each half
  // takes a copy of it in its broadcast module.
  acl_sync u_sync_reset (
    .clk (clk),
    .d   (rst_n),
    .q   (core_rst_n)
  );

  // ---------------------------------------------------------------------------
  // Control reset delay
  // ---------------------------------------------------------------------------

  // The register port can still acknowledge a COMMAND write until its own
  // synchronizer shows rst_n low, up to 3 reg_clk cycles after the fall. The
  // command unit, planner, sequencer and tables enter reset this many cycles
  // after the lookup pipeline, so that the status behind every acknowledge
  // is still theirs, and leave it one cycle after it. A longer delay would
  // outgrow the minimum reset length.
  localparam int CONTROL_DELAY = 40;

  logic [CONTROL_DELAY-1:0] control_delay;

  // A cycle out of reset fills every stage, so the delay counts from the
  // last fall of core_rst_n. The line holds no count that a power-up could
  // leave unknown.
  always_ff @(posedge clk) begin
    control_delay[0] <= core_rst_n;
    for (int i = 1; i < CONTROL_DELAY; i++)
      control_delay[i] <= core_rst_n | control_delay[i-1];
  end

  // The first stage stops new commands from the second cycle of the reset.
  // The last drives the wide reset net of the control logic from a register
  // that placement can put among its loads.
  assign command_enable = control_delay[0];
  assign control_rst_n  = control_delay[CONTROL_DELAY-1];

endmodule
