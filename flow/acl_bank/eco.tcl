# ============================================================================
# eco.tcl    Slew, setup and hold repair on the routed bank
# ============================================================================

# The port register clocks are centred ahead of the repair, and the nets to
# route get the layer settings of the flow's global route.
set eco_level_steps [file join [file dirname [info script]] port_clocks.tcl]
set eco_route_setup $::env(PRE_GLOBAL_ROUTE_TCL)
source [file join [file dirname [info script]] .. common eco.tcl]
