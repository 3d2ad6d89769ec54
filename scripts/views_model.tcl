# ============================================================================
# views_model.tcl    Liberty timing view of the top at one corner
# ============================================================================

# write_views.tcl writes the bank's view, with the clock figures that the
# top's flow reads, and is tied to acl_bank. The top's view is written here
# in the same way, one corner a session, because with several corners loaded
# write_timing_model gives every view the slow clock-to-output.

foreach name {VIEW_DB VIEW_SDC VIEW_CORNER VIEW_LIBS VIEW_SPEF VIEW_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "views_model: $name is not set"
  }
}
set corner $::env(VIEW_CORNER)

# ----------------------------------------------------------------------------
# Libraries and layout
# ----------------------------------------------------------------------------

suppress_message STA 1212
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_DB)
set design [[ord::get_db_block] getName]

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# write_timing_model adds the clock port's driving cell into every arc, so
# the constraints are read with their set_driving_cell lines skipped, and
# the chip adds its own drivers.
rename set_driving_cell view_set_driving_cell
proc set_driving_cell {args} {
  incr ::skipped_drivers
}
set ::skipped_drivers 0

set ::clock_tree_built 1
source $::env(VIEW_SDC)
if {$::skipped_drivers == 0} {
  error "views_model: $::env(VIEW_SDC) set no driving cell, so the constraints are not the expected ones"
}
rename set_driving_cell {}
rename view_set_driving_cell set_driving_cell

read_spef $::env(VIEW_SPEF)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# ----------------------------------------------------------------------------
# View
# ----------------------------------------------------------------------------

file mkdir $::env(VIEW_DIR)
report_worst_slack -max
report_worst_slack -min
set liberty [file join $::env(VIEW_DIR) ${design}_$corner.lib]
write_timing_model -library_name ${design}_$corner -cell_name $design $liberty

# Data inputs get the slew limit of the port budgets.
source [file join [file dirname [info script]] liberty_limits.tcl]
set limited [limit_input_slew $liberty]
puts "views_model: wrote $liberty, $limited input pins limited to $::view_input_slew ps of slew"
