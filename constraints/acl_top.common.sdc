# ============================================================================
# acl_top.common.sdc    Clocks, port budgets and crossings of the top
# ============================================================================

# The mode file sets clock_period (ps), port_mode (func or shift) and any
# case analysis before this file, and constrains the scan chain ends after
# it. Times are in ps and loads in fF.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk     -period $clock_period [get_ports clk]
create_clock -name reg_clk -period 10000.0       [get_ports reg_clk]
set_clock_uncertainty -setup 30.0 [get_clocks {clk reg_clk}]
set_clock_uncertainty -hold   8.0 [get_clocks {clk reg_clk}]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5.0 [all_outputs]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAM macros have a typical view only, so their delays carry 10% each
# way. They sit inside the banks and are loaded only when the banks are
# timed flat with the top.
set sram_cells [get_lib_cells -quiet {*/fakeram_256x128 */fakeram7_128x64}]
if {[llength $sram_cells]} {
  set_timing_derate -early 0.90 -cell_delay $sram_cells
  set_timing_derate -late  1.10 -cell_delay $sram_cells
}

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_launch [at_mean_arrival clk]
set port_launch [at_mean_arrival reg_clk]

set key_inputs     [get_ports {key_valid key_tag[*] key_data[*]}]
set key_outputs    [get_ports key_ready]
set result_outputs [get_ports res_*]
set port_inputs    [get_ports {rp_req rp_write rp_addr[*] rp_wdata[*]}]
set port_outputs   [get_ports {rp_ack rp_rdata[*]}]
set core_scan_in   [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out  [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set port_scan_in   [get_ports {scan_in[8]}]
set port_scan_out  [get_ports {scan_out[8]}]

if {$port_mode eq "func"} {
  set key_in     450.0
  set key_out    400.0
  set result_out 400.0
} else {
  set key_in     5000.0
  set key_out    5000.0
  set result_out 5000.0
}

# Parser on clk
set_input_delay  {*}$core_launch -max $key_in  $key_inputs
set_input_delay  {*}$core_launch -min 0.0      $key_inputs
set_output_delay {*}$core_launch -max $key_out $key_outputs
set_output_delay {*}$core_launch -min 0.0      $key_outputs

# Action stage on clk
set_output_delay {*}$core_launch -max $result_out $result_outputs
set_output_delay {*}$core_launch -min 0.0         $result_outputs

# Register port on reg_clk, 5 ns each way in every mode
set_input_delay  {*}$port_launch -max 5000.0 $port_inputs
set_input_delay  {*}$port_launch -min 0.0    $port_inputs
set_output_delay {*}$port_launch -max 5000.0 $port_outputs
set_output_delay {*}$port_launch -min 0.0    $port_outputs

# Scan chain ends, chains 0 to 7 on clk and chain 8 on reg_clk, at the
# shift budget of 5 ns each way. The mode file says what else holds them.
set_input_delay  {*}$core_launch -max 5000.0 $core_scan_in
set_input_delay  {*}$core_launch -min 0.0    $core_scan_in
set_output_delay {*}$core_launch -max 5000.0 $core_scan_out
set_output_delay {*}$core_launch -min 0.0    $core_scan_out
set_input_delay  {*}$port_launch -max 5000.0 $port_scan_in
set_input_delay  {*}$port_launch -min 0.0    $port_scan_in
set_output_delay {*}$port_launch -max 5000.0 $port_scan_out
set_output_delay {*}$port_launch -min 0.0    $port_scan_out

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------

# Each reset enters a two-flop synchronizer in its own domain, and both of
# its edges are asynchronous. The wire to the first stage is bounded and its
# hold is not checked. The zero input delay only gives the path a clock. It
# has no reference pin, because the bound ignores clock latency, and a
# reference pin would count the whole tree's insertion (860 ps at SS on the
# built top tree) against the 1 ns.
set_input_delay -clock clk     0.0 [get_ports rst_n]
set_input_delay -clock reg_clk 0.0 [get_ports reg_rst_n]
set_max_delay 1000.0 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# ----------------------------------------------------------------------------
# Crossings from reg_clk to clk
# ----------------------------------------------------------------------------

# The command request and the status acknowledge enter two-flop
# synchronizers. The staged words are qualified data: the core loads them
# into its command register only after the synchronized request, while the
# register side holds them, so each path is bounded and its hold not checked.
set core_crossings [get_pins {u_cmd.u_sync_cmd_req.meta*/D u_cmd.u_sync_sts_ack.meta*/D
                              u_cmd.opcode*/D u_cmd.rule_value*/D u_cmd.rule_mask*/D
                              u_cmd.rule_word*/D u_cmd.slot*/D}]
set_max_delay 1000.0 -ignore_clock_latency -from [get_clocks reg_clk] -to $core_crossings
set_false_path -hold -from [get_clocks reg_clk] -to $core_crossings

# ----------------------------------------------------------------------------
# Crossings from clk to reg_clk
# ----------------------------------------------------------------------------

# The command acknowledge and the status request enter two-flop
# synchronizers. The status snapshot is qualified data, held by the core
# from the rise of its request until the acknowledge returns.
set port_crossings [get_pins {u_reg_port.u_sync_cmd_ack.meta*/D u_reg_port.u_sync_sts_req.meta*/D
                              u_reg_port.mirror*/D}]
set_max_delay 1000.0 -ignore_clock_latency -from [get_clocks clk] -to $port_crossings
set_false_path -hold -from [get_clocks clk] -to $port_crossings
