# ============================================================================
# constraints_reload.tcl    Crossing exceptions read again after a netlist edit
# ============================================================================

# The crossing exceptions name the D pins of their receiving flops. The scan
# swap replaces those flops, OpenSTA drops the pins from each exception, and
# the exception then covers every path from its clock: a 1 ns bound that
# ignores clock latency and no hold check on all of clk and reg_clk. The
# stale exceptions are removed and the constraints read again.
unset_path_exceptions -setup -from [get_clocks {clk reg_clk}]
unset_path_exceptions -hold  -from [get_clocks {clk reg_clk}]
unset_path_exceptions -setup -from [get_ports {rst_n reg_rst_n}]
unset_path_exceptions -hold  -from [get_ports {rst_n reg_rst_n}]
source $::env(TOP_SDC_FILE)
