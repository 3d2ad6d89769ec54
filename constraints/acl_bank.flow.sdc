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

# The flow repairs the macro inputs against 34 ps more hold uncertainty at
# the SRAM clock pins than sign-off. After routing, the launch registers'
# leaf clocks came out later against the SRAM clocks than the estimate (FF
# hold -15.6 ps with 25 ps extra in run bank_signoff_2), while the SRAM clock
# pins themselves extract within 10 ps of it (run bank_final_3). The many
# short flop hops keep the flow's own margin and take no extra buffers here.
set_clock_uncertainty -hold 42.0 [get_pins *u_macro/clk]
