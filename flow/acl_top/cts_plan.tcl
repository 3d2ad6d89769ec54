# ============================================================================
# cts_plan.tcl    Clock wire estimate and bank clock pins before the tree
# ============================================================================

source [file join [file dirname [info script]] geometry.tcl]

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# A placed database from before the reload in the scan swap carries stale
# crossing exceptions, which the tree step would write on.
source [file join [file dirname [info script]] constraints_reload.tcl]

# ----------------------------------------------------------------------------
# Word register freed
# ----------------------------------------------------------------------------

# place_plan.tcl held the entry word, read delay and broadcast flops firm
# through placement. Repair and legalization may move them from here on.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[regexp {^u_col_bus\.(entry_word|read_delay)\\?\[} [$inst getName]]
      || ([regexp {^u_broadcast_(west|east)/} [$inst getName]]
          && [$inst getPlacementStatus] eq "FIRM")} {
    $inst setPlacementStatus PLACED
  }
}

# ----------------------------------------------------------------------------
# Clock wire estimate
# ----------------------------------------------------------------------------

# The platform estimates clock wires at about 51 ohm/um, while the tree is
# routed on M5 with 19.
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------------
# Bank clock pins off the tree
# ----------------------------------------------------------------------------

# The builder would put the eight banks on a macro tree of their own, which
# knows nothing of the insertion delay inside each bank. Their clock pins
# are taken off clk here and hung on the register tree once it is built
# (cts_repair.tcl), on the hub of their half.
set ::bank_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::top(bank_master)} {
    continue
  }
  set pin [$inst findITerm clk]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    error "bank [$inst getName] has no clock pin on a net"
  }
  if {[[$pin getNet] getName] ne "clk"} {
    error "bank [$inst getName] is clocked by [[$pin getNet] getName], not clk"
  }
  $pin disconnect
  lappend ::bank_clock_pins [$inst getName]
}
set bank_count [expr {2 * $::top(bank_columns)}]
if {[llength $::bank_clock_pins] != $bank_count} {
  error "took [llength $::bank_clock_pins] bank clock pins off clk, expected $bank_count"
}
puts "Took [llength $::bank_clock_pins] bank clock pins off clk until the tree is built"
