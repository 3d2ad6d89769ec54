# ============================================================================
# scan_stitch.tcl    Nine scan chains of the top, through the bank chains
# ============================================================================

source [file join [file dirname [info script]] geometry.tcl]
source [file join [file dirname [info script]] .. common scan.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Follows a clock pin back through clock gates, buffers and inverters to the
# port that drives it, and returns the port name.
proc clock_root {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[[$candidate getMTerm] getIoType] eq "OUTPUT"} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set iterm [$inst findITerm A]
    } else {
      return ""
    }
  }
  return ""
}

# Orders flops in columns of column_width um, down the first column, up the
# next and so on, from west to east or from east to west.
proc serpentine {flops column_width eastward} {
  set column [expr {int($column_width * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set keyed {}
  foreach flop $flops {
    lassign [scan_location $flop] x y
    if {!$eastward} {
      set x [expr {-$x}]
    }
    lappend keyed [list $x $y $flop]
  }
  set keyed [lsort -integer -index 0 $keyed]
  set first [lindex $keyed 0 0]
  set banded {}
  foreach entry $keyed {
    lassign $entry x y flop
    set band [expr {($x - $first) / $column}]
    lappend banded [list $band [expr {$band % 2 == 0 ? -$y : $y}] $flop]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $banded]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

# Connects a scan input to the previous net of its chain. A tie cell that
# held the input is removed once it drives nothing else.
proc scan_link {previous iterm} {
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect $previous
  if {$old eq "NULL" || $old eq $previous || [llength [$old getBTerms]]} {
    return
  }
  set drivers {}
  foreach other [$old getITerms] {
    if {[[$other getMTerm] getIoType] ne "OUTPUT"} {
      return
    }
    lappend drivers [$other getInst]
  }
  foreach inst $drivers {
    if {[string match TIE* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  odb::dbNet_destroy $old
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no scan port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# ----------------------------------------------------------------------------
# Scan flops by clock
# ----------------------------------------------------------------------------

set domains [dict create clk {} reg_clk {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  if {![$inst isPlaced]} {
    error "scan flop [$inst getName] is not placed"
  }
  set root [clock_root [$inst findITerm CLK]]
  if {![dict exists $domains $root]} {
    error "scan flop [$inst getName] is clocked from '$root', neither clk nor reg_clk"
  }
  dict lappend domains $root $inst
}

# ----------------------------------------------------------------------------
# Core chains through the banks
# ----------------------------------------------------------------------------

# The clk flops are cut into four columns of equal size from west to east,
# and each column into a north and a south half. Chain c runs from scan_in[c]
# through the four chains of u_bank<c>, then through its share of the top's
# flops from east to west, and ends at scan_out[c] on the west edge.
set placed {}
foreach flop [dict get $domains clk] {
  lappend placed [concat [scan_location $flop] [list $flop]]
}
set placed [lsort -integer -index 0 $placed]
set total [llength $placed]
set shares [dict create]
for {set column 0} {$column < $::top(bank_columns)} {incr column} {
  set group [lrange $placed [expr {$column * $total / $::top(bank_columns)}] \
                            [expr {($column + 1) * $total / $::top(bank_columns) - 1}]]
  set group [lsort -integer -index 1 $group]
  set half [expr {[llength $group] / 2}]
  set south {}
  set north {}
  foreach entry [lrange $group 0 [expr {$half - 1}]] {
    lappend south [lindex $entry 2]
  }
  foreach entry [lrange $group $half end] {
    lappend north [lindex $entry 2]
  }
  dict set shares $column $north
  dict set shares [expr {$column + $::top(bank_columns)}] $south
}

for {set chain 0} {$chain < $::top(core_chains)} {incr chain} {
  set bank [$block findInst u_bank$chain]
  if {$bank eq "NULL"} {
    error "no bank instance u_bank$chain"
  }
  set previous [port_net "scan_in\[$chain\]"]
  for {set link 0} {$link < $::top(bank_chains)} {incr link} {
    scan_link $previous [$bank findITerm "scan_in\[$link\]"]
    set bank_out [$bank findITerm "scan_out\[$link\]"]
    set previous [$bank_out getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "u_bank${chain}_scan_out_$link"]
      $bank_out connect $previous
    }
  }
  set flops [end_off_synchronizer [serpentine [dict get $shares $chain] 5.0 0]]
  foreach flop $flops {
    scan_link $previous [$flop findITerm SI]
    set previous [[$flop findITerm QN] getNet]
  }
  scan_drive_port [$block findBTerm "scan_out\[$chain\]"] $previous
  puts "Chain $chain: u_bank$chain, then [llength $flops] flops of the top"
}

# ----------------------------------------------------------------------------
# Register port chain
# ----------------------------------------------------------------------------

set chain $::top(core_chains)
set previous [port_net "scan_in\[$chain\]"]
set flops [end_off_synchronizer [serpentine [dict get $domains reg_clk] 5.0 1]]
foreach flop $flops {
  scan_link $previous [$flop findITerm SI]
  set previous [[$flop findITerm QN] getNet]
}
scan_drive_port [$block findBTerm "scan_out\[$chain\]"] $previous
puts "Chain $chain: [llength $flops] flops on reg_clk"

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------

# Held during timing-driven placement, see scan_enable_hold.tcl
unset_dont_touch [get_nets scan_en]

# ----------------------------------------------------------------------------
# Supplies of the cells that placement added
# ----------------------------------------------------------------------------

global_connect
