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
# Flop blocks on the spine
# ----------------------------------------------------------------------------

# Places flops in a block of rows from row index first of the sorted rows,
# per_row to a row at every other flop width, centred on centre_x um, each
# past any placed cell that it would overlap (the tap cells), and holds them
# firm through placement.
proc place_flop_block {flops sorted_rows first per_row centre_x} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set row_count [expr {([llength $flops] + $per_row - 1) / $per_row}]

  # Cells already placed on those rows, as {y x_min x_max}
  set low_y  [lindex $sorted_rows $first 0]
  set high_y [lindex $sorted_rows [expr {$first + $row_count - 1}] 0]
  set taken {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
      continue
    }
    set box [$inst getBBox]
    if {[$box yMin] >= $low_y && [$box yMin] <= $high_y} {
      lappend taken [list [$box yMin] [$box xMin] [$box xMax]]
    }
  }

  set site_width [[[lindex $sorted_rows $first 1] getSite] getWidth]
  set flop_width [[[lindex $flops 0] getMaster] getWidth]
  set block_width [expr {$per_row * 2 * $flop_width}]
  set index 0
  set row_index -1
  foreach flop $flops {
    if {$index % $per_row == 0} {
      incr row_index
      lassign [lindex $sorted_rows [expr {$first + $row_index}]] y row
      lassign [$row getOrigin] row_x row_y
      set x [expr {round($centre_x * $dbu) - $block_width / 2}]
      set x [expr {$row_x + (($x - $row_x) / $site_width) * $site_width}]
    }
    set width [[$flop getMaster] getWidth]
    set moved 1
    while {$moved} {
      set moved 0
      foreach box $taken {
        lassign $box box_y box_low box_high
        if {$box_y == $y && $x < $box_high && $x + $width > $box_low} {
          set x [expr {$row_x + (($box_high - $row_x + $site_width - 1) / $site_width) * $site_width}]
          set moved 1
        }
      }
    }
    $flop setOrient [$row getOrient]
    $flop setLocation $x $y
    $flop setPlacementStatus FIRM
    lappend taken [list $y $x [expr {$x + $width}]]
    set x [expr {$x + 2 * $flop_width}]
    incr index
  }
  return $row_count
}

set sorted_rows {}
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  lappend sorted_rows [list $y $row]
}
set sorted_rows [lsort -integer -index 0 $sorted_rows]

# ----------------------------------------------------------------------------
# Broadcast registers at the middle of each half
# ----------------------------------------------------------------------------

# Each half's broadcast registers (u_broadcast_west, u_broadcast_east: the
# key, its valid flag and the bank resets of the half) stand at the middle
# of their half of the spine (Caddo-ACL Specification, sections 2 and
# 4.1), so that the key runs at most about 390 um on each side of them.
# Left to the placer, both copies went to the spine centre beside the key
# input register (medians at x = 776 and 833 um, run top_eco_4), the west
# key then ran about 600 um through ten buffers to u_bank0, and the tree
# builder hung the west copy on the east hub, which shares only the root
# with the west banks: flat setup into the banks missed by 20 ps with the
# slew limit at the bank pins (run top_eco_5). The flops are placed in a
# block of rows on the spine middle, centred on the channel between the
# half's two bank columns, and held firm through placement like the entry
# word. cts_plan.tcl frees them.
set broadcast_per_row 14
set bank_width [expr {double([$master getWidth]) / $dbu}]
foreach {half column} {west 0 east 2} {
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match "u_broadcast_${half}/*" [$inst getName]]
        && [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  if {[llength $flops] < 129} {
    error "found [llength $flops] flops of u_broadcast_$half, expected the 128 key bits, the valid flag and the bank resets"
  }
  lassign [bank_box $column $bank_width $bank_height] west_edge
  lassign [bank_box [expr {$column + 1}] $bank_width $bank_height] - - east_edge
  set middle_x [expr {($west_edge + $east_edge) / 2}]

  # Rows centred on the spine middle
  set row_count [expr {([llength $flops] + $broadcast_per_row - 1) / $broadcast_per_row}]
  set first 0
  foreach entry $sorted_rows {
    if {[lindex $entry 0] >= round(($spine_middle - $row_count * $::top(row_height) / 2) * $dbu)} {
      break
    }
    incr first
  }
  place_flop_block $flops $sorted_rows $first $broadcast_per_row $middle_x
  puts [format "Placed %d flops of u_broadcast_%s at x %.1f um on the spine, %d rows" \
    [llength $flops] $half $middle_x $row_count]
}

# ----------------------------------------------------------------------------
# Entry read delay beside each bank
# ----------------------------------------------------------------------------

# Each bank's entry read strobe is delayed by six flops
# (u_col_bus.read_delay), the last of which selects that bank's read word
# into the entry word. Left to the placer, bank 7's last stage went to the
# spine centre beside the flop that ORs the selects one cycle ahead, so its
# select crossed the east half to the read word's gates beside the bank and
# the word crossed it back (-326 ps after the clock tree, run top_cts_4).
# The six flops are placed on the spine row next to the bank's edge, below
# the middle of its up_rdata pins, and held firm through placement.
set delay_flops [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^u_col_bus\.read_delay\\?\[(\d+)\\?\]} [$inst getName] -> bit]} {
    dict lappend delay_flops [expr {$bit / 6}] $inst
  }
}
for {set bank 0} {$bank < 8} {incr bank} {
  if {![dict exists $delay_flops $bank] || [llength [dict get $delay_flops $bank]] != 6} {
    error "expected six read delay flops of bank $bank in u_col_bus"
  }
  set sum 0.0
  set pins 0
  foreach iterm [[$block findInst u_bank$bank] getITerms] {
    if {[string match "up_rdata*" [[$iterm getMTerm] getName]]} {
      lassign [$iterm getAvgXY] - x y
      set sum [expr {$sum + double($x) / $dbu}]
      incr pins
    }
  }
  if {!$pins} {
    error "no up_rdata pin on u_bank$bank"
  }
  set pin_x [expr {$sum / $pins}]

  # The spine row next to the bank's pin edge
  lassign [bank_box $bank $bank_width $bank_height] - bank_low - bank_high
  if {$bank < $::top(bank_columns)} {
    set edge_y [expr {round(($bank_low - 1.5 * $::top(row_height)) * $dbu)}]
  } else {
    set edge_y [expr {round(($bank_high - 0.5 * $::top(row_height)) * $dbu)}]
  }
  set first 0
  foreach entry $sorted_rows {
    if {[lindex $entry 0] >= $edge_y} {
      break
    }
    incr first
  }
  set named {}
  foreach flop [dict get $delay_flops $bank] {
    lappend named [list [$flop getName] $flop]
  }
  set flops {}
  foreach entry [lsort -dictionary -index 0 $named] {
    lappend flops [lindex $entry 1]
  }
  place_flop_block $flops $sorted_rows $first 6 $pin_x
  puts [format "Placed the read delay of u_bank%d at x %.1f um, y %.2f um" $bank $pin_x [expr {double([lindex $sorted_rows $first 0]) / $dbu}]]
}

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] scan_enable_hold.tcl]
