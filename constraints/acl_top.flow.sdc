# ============================================================================
# acl_top.flow.sdc    Constraints that the flow repairs the top with
# ============================================================================

# Functional timing with scan_en left free. An ASAP7 clock gate whose test
# enable is held at 1 passes no clock edge in OpenSTA, so a case value here
# would hide the shift hops between gated flops from hold repair.
set clock_period 1000.0
set port_mode    func

source constraints/acl_top.common.sdc

# ----------------------------------------------------------------------------
# Scan enable and chain ends
# ----------------------------------------------------------------------------

set_input_delay {*}$core_launch -max 500.0 [get_ports scan_en]
set_input_delay {*}$core_launch -min 0.0   [get_ports scan_en]

# ----------------------------------------------------------------------------
# Key input hold
# ----------------------------------------------------------------------------

# The flow's last hold figure on key_data into the key input register was
# 15 ps and sign-off read -10.3 ps at TT once extracted (runs top_final_1
# and top_signoff_2): the register's clock and the mean arrival that the
# port delay follows move apart by about 25 ps from the estimate. The flow
# repairs these inputs as if the parser's data could arrive 30 ps early.
set_input_delay {*}$core_launch -min -30.0 $key_inputs

# scan_en and the chain ends change only at the 10 ns shift period, or
# between patterns with the clocks stopped, and both sign-off modes time
# them at that period. Their paths get ten cycles of the capturing clock
# here, with hold at the launch edge, so that repair neither speeds them up
# nor leaves the shift hops behind them untimed. The counts are those of the
# capturing clock because scan_en also reaches the flops of reg_clk.
set_multicycle_path 10 -setup -end -from [get_ports {scan_en scan_in[*]}]
set_multicycle_path 9  -hold  -end -from [get_ports {scan_en scan_in[*]}]
set_multicycle_path 10 -setup -end -to   [get_ports {scan_out[*]}]
set_multicycle_path 9  -hold  -end -to   [get_ports {scan_out[*]}]

# ----------------------------------------------------------------------------
# Half merge hold across the bank edge
# ----------------------------------------------------------------------------

# The half merge registers capture the bank outputs (edge 8). The top's own
# timing reads the bank's clock to output from its views, without the clock
# OCV between the bank's tree and the merge register's leaf, and flat timing
# found the hold from the banks 12 to 13 ps worse than the top's own figure:
# -2.8 ps at SS from u_bank5/hit_index[6] into u_merge.u_west.half_index[6]
# after the ECO stage's 10 ps of hold margin (run flat_timing_6, on run
# top_eco_7), -25.3 ps before it (run top_final_4). The flow repairs the
# paths into these registers with 20 ps more hold uncertainty than sign-off.
set_clock_uncertainty -hold 28.0 [get_pins u_merge.u_*.half_*/CLK]
