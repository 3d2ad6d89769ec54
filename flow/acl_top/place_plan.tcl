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
# spine centre, where the read words of both halves meet, for placement
# only (cts_plan.tcl takes the fence off).
set master [[ord::get_db] findMaster $::top(bank_master)]
set bank_height [expr {double([$master getHeight]) / $dbu}]
set spine_bottom [expr {$::top(south_margin) + $bank_height}]
set spine_middle [expr {$spine_bottom + $::top(spine_height) / 2}]
set fence_x      [expr {$::top(width) / 2 - 40.0}]
set fence_width  24.0
set fence_height 8.1

# The box edges sit on the site and row grid, or legalization leaves some
# flops outside it (DPL-0008, with a box of 12 x 5.4 um off the grid).
set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]
lassign [$row getOrigin] grid_x grid_y
proc snap {value origin step} {
  return [expr {$origin + round(double($value - $origin) / $step) * $step}]
}
set x0 [snap [expr {round($fence_x * $dbu)}] $grid_x $site_width]
set x1 [snap [expr {round(($fence_x + $fence_width) * $dbu)}] $grid_x $site_width]
set y0 [snap [expr {round(($spine_middle - $fence_height / 2) * $dbu)}] $grid_y $row_height]
set y1 [snap [expr {round(($spine_middle + $fence_height / 2) * $dbu)}] $grid_y $row_height]

set region [odb::dbRegion_create $block word_register]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region $x0 $y0 $x1 $y1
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
