# ============================================================================
# eco.tcl    Slew, setup and hold repair on the routed top
# ============================================================================

# Port and reset register clocks are set on the extracted arrivals ahead of
# the repair. The step creates clock nets, so it runs inside the incremental
# global route (run top_eco_8 stopped on three delay nets without guides).
# It runs in the first pass only. Its delay buffers raise the mean arrival
# that it measures against (975.9 to 990.2 ps in run top_eco_8), so a second
# run would delay more leaves after it.
if {![info exists ::env(ECO_PASS)] || $::env(ECO_PASS) == 1} {
  set eco_level_steps_incremental [file join [file dirname [info script]] port_clocks.tcl]
}
source [file join [file dirname [info script]] .. common eco.tcl]
