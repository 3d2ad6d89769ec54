# ============================================================================
# place_plan.tcl    Word register fence and scan enable before placement
# ============================================================================

source [file join [file dirname [info script]] geometry.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Entry word register at the spine centre
# ----------------------------------------------------------------------------

# The entry word register takes the read word of any of the eight banks,
# or the staged rule word of the command unit at the west end. Placement
# once pulled half of it 300 um west towards the staged word, and the read
# word of the east banks then crossed 1,100 um in one cycle (-380 ps at the
# clock tree, run top_cts_2). The register is fenced into a small box at the
# spine centre, where the read words of both halves meet.
set master [[ord::get_db] findMaster $::top(bank_master)]
set bank_height [expr {double([$master getHeight]) / $dbu}]
set spine_bottom [expr {$::top(south_margin) + $bank_height}]
set spine_middle [expr {$spine_bottom + $::top(spine_height) / 2}]
set fence_x      [expr {$::top(width) / 2 - 40.0}]
set fence_width  12.0
set fence_height 5.4

set region [odb::dbRegion_create $block word_register]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region \
  [expr {round($fence_x * $dbu)}] [expr {round(($spine_middle - $fence_height / 2) * $dbu)}] \
  [expr {round(($fence_x + $fence_width) * $dbu)}] [expr {round(($spine_middle + $fence_height / 2) * $dbu)}]
set group [odb::dbGroup_create $region word_register]
set fenced 0
foreach inst [$block getInsts] {
  if {[regexp {^u_col_bus\.entry_word\\?\[} [$inst getName]]} {
    $group addInst $inst
    incr fenced
  }
}
if {!$fenced} {
  error "no register of u_col_bus.entry_word to fence"
}
puts "Fenced $fenced entry word flops at x [format %.1f $fence_x] um on the spine"

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] scan_enable_hold.tcl]
