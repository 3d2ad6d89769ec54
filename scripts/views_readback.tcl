# ============================================================================
# views_readback.tcl    Hand-off netlist timed in sta with its SPEF
# ============================================================================

foreach name {VIEW_DESIGN VIEW_LIBS VIEW_NETLIST VIEW_SDC VIEW_SPEF VIEW_UNANNOTATED VIEW_REPORT VIEW_SUMMARY} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "views_readback: $name is not set"
  }
}
set failures {}

# ----------------------------------------------------------------------------
# Libraries and netlist
# ----------------------------------------------------------------------------

suppress_msg 1212
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_verilog $::env(VIEW_NETLIST)
if {![link_design $::env(VIEW_DESIGN)]} {
  error "views_readback: $::env(VIEW_NETLIST) does not link as $::env(VIEW_DESIGN)"
}

# ----------------------------------------------------------------------------
# Constraints and parasitics
# ----------------------------------------------------------------------------

# A name in the constraints that the netlist lacks only draws a warning, so
# every warning of the two reads counts as a failure.
sta::redirect_string_begin
read_sdc $::env(VIEW_SDC)
read_spef $::env(VIEW_SPEF)
set messages [sta::redirect_string_end]
puts -nonewline $messages
foreach line [split $messages "\n"] {
  if {[string match -nocase *warning* $line] || [string match -nocase *error* $line]} {
    lappend failures "reading the constraints and parasitics: $line"
  }
}

# A driver whose net has no load, such as an unused SRAM output or a dummy
# clock load, needs no parasitics and is not counted.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated {}
set unloaded 0
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    set port [sta::find_port [sta::top_instance] $name]
    if {$port eq "NULL"} {
      lappend failures "report_parasitic_annotation named '$name', which is no pin or port"
      continue
    }
    set net [get_nets -quiet $name]
  } else {
    set net [$pin net]
  }
  set loads 0
  if {$net ne "NULL" && [llength $net]} {
    foreach other [get_pins -quiet -of_objects $net] {
      if {[$other is_load]} {
        incr loads
      }
    }
    incr loads [llength [get_ports -quiet -of_objects $net -filter "direction==output"]]
  }
  if {$loads} {
    lappend unannotated $name
  } else {
    incr unloaded
  }
}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> reported]} {
  lappend failures "report_parasitic_annotation gave no count of unannotated drivers"
}
set partial 0
regexp {Found (\d+) partially unannotated drivers} $annotation -> partial

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

set report [open $::env(VIEW_REPORT) w]
sta::redirect_string_begin
report_checks -path_delay max -format full_clock_expanded
report_checks -path_delay min -format full_clock_expanded
set paths [sta::redirect_string_end]
puts $report $paths
close $report
if {[regexp -all {Startpoint:} $paths] < 2} {
  lappend failures "report_checks found no setup and hold path"
}
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

set summary {}
lappend summary [format "views_readback: %s, %s with %s and %s" $::env(VIEW_DESIGN) \
  [file tail $::env(VIEW_NETLIST)] [file tail $::env(VIEW_SPEF)] [file tail $::env(VIEW_SDC)]]
lappend summary [format "  worst setup %.1f ps, worst hold %.1f ps, paths in %s" \
  [sta::time_sta_ui $setup] [sta::time_sta_ui $hold] $::env(VIEW_REPORT)]
lappend summary [format "  unannotated drivers %d: %d with a load, %d without; %d partially annotated" \
  $reported [llength $unannotated] $unloaded $partial]
if {[llength $unannotated] > $::env(VIEW_UNANNOTATED)} {
  lappend failures [format "%d nets with a load have no parasitics, against %d allowed: %s" \
    [llength $unannotated] $::env(VIEW_UNANNOTATED) [join [lrange $unannotated 0 9] ", "]]
}
if {$partial > 0} {
  lappend failures "$partial drivers are only partly annotated"
}
foreach failure $failures {
  lappend summary "  FAIL $failure"
}
lappend summary "views_readback: [expr {[llength $failures] ? "FAIL" : "PASS"}]"

set out [open $::env(VIEW_SUMMARY) w]
puts $out [join $summary "\n"]
close $out
puts [join $summary "\n"]
exit [expr {[llength $failures] ? 1 : 0}]
