# ============================================================================
# eco.tcl    Slew, setup and hold repair on the routed top
# ============================================================================

source [file join [file dirname [info script]] .. common eco.tcl]
