# ============================================================================
# acl_bank.flow.sdc    Constraints that the flow repairs the bank with
# ============================================================================

# Functional timing with scan_en left free. An ASAP7 clock gate whose test
# enable is held at 1 passes no clock edge in OpenSTA, so a case value here
# would hide the shift hops between gated flops from hold repair.
set clock_period 1000.0

source constraints/acl_bank.common.sdc

# scan_en changes only between shift and capture, in step with the 10 ns
# shift clock, and both sign-off modes hold it by case analysis. Its
# distribution to every SE pin gets the ten clk cycles of one shift cycle.
set_multicycle_path -setup 10 -from [get_ports scan_en]
set_multicycle_path -hold  9  -from [get_ports scan_en]

# Routing took about 23 ps of hold from the macro address inputs at FF
# between the flow's estimate and the extracted layout (run bank_final_1).
# The flow repairs the macro inputs against 25 ps more hold uncertainty at
# the SRAM clock pins only, so the many short hops between flops keep the
# flow's own margin and take no extra buffers. A global margin of 30 ps
# added about 9,400 buffers (run bank_grt_2).
set_clock_uncertainty -hold 33.0 [get_pins *u_macro/clk]
