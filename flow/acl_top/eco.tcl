# ============================================================================
# eco.tcl    Slew, setup and hold repair on the routed top
# ============================================================================

# Port and reset register clocks are set on the extracted arrivals ahead of
# the repair.
set eco_level_steps [file join [file dirname [info script]] port_clocks.tcl]
source [file join [file dirname [info script]] .. common eco.tcl]
