# ============================================================================
# write_views.tcl    Abstract and timing view of the bank at one corner
# ============================================================================

# Each corner runs in an openroad session of its own. With several corners
# loaded, write_timing_model gives every view the slow clock-to-output.

foreach name {VIEW_DB VIEW_SDC VIEW_CORNER VIEW_LIBS VIEW_LEFS VIEW_DIR VIEW_RC VIEW_SOURCE_NAME} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "write_views: $name is not set"
  }
}
set corner $::env(VIEW_CORNER)
set design acl_bank

# ----------------------------------------------------------------------------
# Libraries and layout
# ----------------------------------------------------------------------------

foreach lef $::env(VIEW_LEFS) {
  read_lef $lef
}
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_DB)
if {[[ord::get_db_block] getName] ne $design} {
  error "write_views: $::env(VIEW_DB) holds [[ord::get_db_block] getName], not $design"
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# write_timing_model adds the clock port's driving cell into every arc, about
# 25 ps, which would make hold at the top look better than it is. The
# constraints are read with their set_driving_cell lines skipped, so the
# model holds the bank's own delays and the top adds its real drivers.
rename set_driving_cell view_set_driving_cell
proc set_driving_cell {args} {
  incr ::skipped_drivers
}
set ::skipped_drivers 0

source $::env(VIEW_RC)
set stage [string range [file rootname [file tail $::env(VIEW_DB)]] 0 0]
set ::clock_tree_built [expr {$stage >= 4}]
if {$stage >= 4} {
  set_propagated_clock [all_clocks]
}
source $::env(VIEW_SDC)
if {$::skipped_drivers == 0} {
  error "write_views: $::env(VIEW_SDC) set no driving cell, so the constraints are not the expected ones"
}
rename set_driving_cell {}
rename view_set_driving_cell set_driving_cell

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

if {[info exists ::env(VIEW_SPEF)] && $::env(VIEW_SPEF) ne ""} {
  if {![file exists $::env(VIEW_SPEF)]} {
    error "write_views: no parasitics in $::env(VIEW_SPEF)"
  }
  read_spef $::env(VIEW_SPEF)
} else {
  # Clock wires as the flow estimates them, on M5
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
if {$stage >= 4} {
  set_propagated_clock [all_clocks]
}

# write_timing_model counts the clock source latency into the model.
set_clock_latency -source 0 [all_clocks]

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

file mkdir $::env(VIEW_DIR)
report_worst_slack -max
report_worst_slack -min
set liberty [file join $::env(VIEW_DIR) ${design}_$corner.lib]
write_timing_model -library_name ${design}_$corner -cell_name $design $liberty

# The model's setup and hold checks at the input pins are single figures,
# taken with a sharp edge at the pin, and the model gives the pins no slew
# limit, so the top could drive a bank input through any length of wire
# unchecked. Run top_eco_4 delivered up to 930 ps at the far banks' key
# pins, which took another 100 ps inside the bank and 300 ps of wire ahead
# of it, and only flat timing saw it (run flat_timing_4). The inputs get the
# slew limit of the bank's port budget (scripts/liberty_limits.tcl), so that
# the top's repair and its sign-off hold the wires to it.
source [file join [file dirname [info script]] liberty_limits.tcl]
set limited [limit_input_slew $liberty]
puts "write_views: wrote $liberty, $limited input pins limited to $::view_input_slew ps of slew"

# ----------------------------------------------------------------------------
# Clock figures
# ----------------------------------------------------------------------------

# Insertion delay from the clk pin to the registers and SRAMs, the spread of
# the register arrivals, and the worst slew at any clock pin, all in ps.
set ::clock_tree_built [expr {$stage >= 4}]
lassign [::clock_arrival::measure clk] clock_name register_pins means
set register_times {}
dict for {pin corners} $register_pins {
  lappend register_times [expr {[lindex [dict values $corners] 0] * 1e12}]
}
set sram_times {}
foreach pin [get_pins -hierarchical *u_macro/clk] {
  set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {[dict exists $arrival clk]} {
    lappend sram_times [expr {[lindex [dict values [dict get $arrival clk]] 0] * 1e12}]
  }
}
set worst_slew 0.0
set worst_slew_pin ""
foreach pin [get_pins -hierarchical * -filter "is_clock==1"] {
  set slew [get_property $pin slew_max]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_slew_pin [get_full_name $pin]
  }
}
proc view_stats {times} {
  if {![llength $times]} {
    return "none"
  }
  set sum [tcl::mathop::+ {*}$times]
  return [format "%.1f %.1f %.1f" [tcl::mathfunc::min {*}$times] \
    [expr {$sum / [llength $times]}] [tcl::mathfunc::max {*}$times]]
}
set figures [open [file join $::env(VIEW_DIR) ${design}_$corner.clock] w]
puts $figures [format "%-8s %-8s %6d registers  %-20s  %3d SRAMs  %-20s  slew %.1f at %s" \
  $corner $::env(VIEW_SOURCE_NAME) [llength $register_times] [view_stats $register_times] \
  [llength $sram_times] [view_stats $sram_times] $worst_slew $worst_slew_pin]
close $figures

if {[info exists ::env(VIEW_WRITE_LEF)] && $::env(VIEW_WRITE_LEF)} {
  write_abstract_lef -bloat_occupied_layers [file join $::env(VIEW_DIR) $design.lef]
  puts "write_views: wrote [file join $::env(VIEW_DIR) $design.lef]"
}
