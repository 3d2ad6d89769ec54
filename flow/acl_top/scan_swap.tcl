# ============================================================================
# scan_swap.tcl    Scan flops in place of the top's plain flops
# ============================================================================

source [file join [file dirname [info script]] .. common scan.tcl]

set swapped [scan_swap_flops scan_en]
puts "Swapped $swapped flops to scan flops"
if {$swapped == 0} {
  error "no flop was swapped to a scan flop"
}

# ----------------------------------------------------------------------------
# Constraints on the swapped flops
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] constraints_reload.tcl]
