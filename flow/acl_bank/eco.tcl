# ============================================================================
# eco.tcl    Slew and hold repair on the routed bank
# ============================================================================

# Runs in the ORFS environment of the eco variant, on a copy of the routed
# database, and writes 5_route.odb again for the finishing steps.

utl::set_metrics_stage "eco__{}"
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set hold_margin $::env(ECO_HOLD_MARGIN)
set slew_margin $::env(ECO_SLEW_MARGIN)

# ----------------------------------------------------------------------------
# Extracted parasitics at both corners
# ----------------------------------------------------------------------------

# Extracts the layout, reads the parasitics at both corners and reports.
proc eco_extract {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef [file join $::env(RESULTS_DIR) eco_$name.spef]
  write_spef $spef
  file delete $::env(DESIGN_NAME).totCap
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  puts "ECO: $name repair"
  report_worst_slack -max
  report_worst_slack -min
  report_tns -max
  report_check_types -max_slew -violators
}

define_process_corner -ext_model_index 0 X
eco_extract before

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

remove_fillers
repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin 0 -verbose
repair_timing -hold -hold_margin $hold_margin -verbose
detailed_placement
check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Routing again
# ----------------------------------------------------------------------------

# A detailed route over the old wires, with only the touched nets cleared,
# reached about 600,000 violations in its first pass, with and without the
# flow's guides read back (run bank_eco_1). Every signal wire is removed
# instead, and the bank is routed again from a new global route with the
# flow's layer settings.
set cleared 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr cleared
  }
}
puts "ECO: wires of $cleared nets removed"

source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt -congestion_iterations 30 -verbose

# ----------------------------------------------------------------------------
# Detailed routing and fill
# ----------------------------------------------------------------------------

set_thread_count $::env(NUM_CORES)
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -output_maze $::env(RESULTS_DIR)/eco_maze.log \
  -verbose 1
set violations [detailed_route_num_drvs]
if {$violations > 0} {
  error "ECO: detailed routing left $violations violations"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

eco_extract after

write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
puts "ECO: done"
