# ============================================================================
# place_plan.tcl    Word register and scan enable before placement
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
# clock tree, run top_cts_2). Its flops are placed here in rows at the
# spine centre, where the read words of both halves meet, and held firm
# through placement, which then draws their logic to them. A fence did the
# same in one run and made global placement diverge in the next
# (GPL-0307), so the flops are placed directly. cts_plan.tcl frees them.
set master [[ord::get_db] findMaster $::top(bank_master)]
set bank_height [expr {double([$master getHeight]) / $dbu}]
set spine_middle [expr {$::top(south_margin) + $bank_height + $::top(spine_height) / 2}]
set word_x [expr {$::top(width) / 2 - 40.0}]
set per_row 10

set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^u_col_bus\.entry_word\\?\[} [$inst getName]]} {
    lappend flops $inst
  }
}
if {![llength $flops]} {
  error "no register of u_col_bus.entry_word to place"
}

# Rows of the core that hold the spine middle and the next ones up
set rows {}
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  if {$y >= round(($spine_middle - 1.0) * $dbu)} {
    lappend rows [list $y $row]
  }
}
set rows [lsort -integer -index 0 $rows]
set site_width [[[lindex $rows 0 1] getSite] getWidth]

set index 0
foreach flop $flops {
  lassign [lindex $rows [expr {$index / $per_row}]] y row
  lassign [$row getOrigin] row_x row_y
  set column [expr {$index % $per_row}]
  set x [expr {round($word_x * $dbu) + $column * 2 * [[$flop getMaster] getWidth]}]
  set x [expr {$row_x + (($x - $row_x) / $site_width) * $site_width}]
  $flop setOrient [$row getOrient]
  $flop setLocation $x $y
  $flop setPlacementStatus FIRM
  incr index
}
puts [format "Placed %d entry word flops at x %.1f um on the spine" [llength $flops] $word_x]

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] scan_enable_hold.tcl]
