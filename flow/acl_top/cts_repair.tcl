# ============================================================================
# cts_repair.tcl    Bank clocks on the built tree, then timing repair
# ============================================================================

source [file join [file dirname [info script]] geometry.tcl]
source /opt/signoff/sdc.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

# A bank clock runs from its tap to the bank pin through BUFx12 at most
# bank_reach um apart, the first beside the tap, so that the tree net takes
# no long wire. Such a chain took 0.62 ps/um at SS on the first tree. A
# bank whose flops land more than balance_limit ps from the top's is hung
# again with the delay of its own chain.
set ::bank_buffer     [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set ::root_buffer     [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set ::bank_reach      100.0
set chain_ps_per_um   0.62
set ::balance_limit   15.0

# ----------------------------------------------------------------------------
# Bank insertion delay
# ----------------------------------------------------------------------------

# Mean clock arrival at the bank's registers from its clock pin, as the
# bank's views were written
set ::insertion [dict create]
set file [open $::env(BANK_INSERTION)]
foreach line [split [read $file] \n] {
  if {[regexp {^(slow|typical|fast)\s+\S+\s+\d+\s+registers\s+[\d.]+\s+([\d.]+)} $line -> corner mean]} {
    dict set ::insertion $corner $mean
  }
}
close $file
foreach corner {slow fast} {
  if {![dict exists $::insertion $corner]} {
    error "no $corner insertion delay in $::env(BANK_INSERTION)"
  }
}

# ----------------------------------------------------------------------------
# Clock arrivals
# ----------------------------------------------------------------------------

set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]

# Mean arrival of clk at the top's registers in ps, for each corner
proc top_arrival {} {
  estimate_parasitics -placement
  lassign [::clock_arrival::measure clk] name pins means
  if {![dict exists $means slow] || ![dict exists $means fast]} {
    error "no clk arrival at the top's registers for both corners"
  }
  return [dict map {corner seconds} $means { expr {$seconds * 1e12} }]
}

# Arrival of the rising clk edge at a pin in ps, 0 at the clk port
proc pin_arrival {name corner} {
  if {$name eq "clk"} {
    return 0.0
  }
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    error "no pin $name for its clock arrival"
  }
  sta::worst_slack_cmd max
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $found clk $corner]} {
    error "no upright clk arrival at $name"
  }
  return [expr {[dict get $found clk $corner] * 1e12}]
}

# Nets of the free running tree, from the clk port through buffers up to
# the clock gates and registers, each as {net driver points arrival}
proc tree_taps {} {
  set block [ord::get_db_block]
  set found {}
  set pending [list [list [$block findNet clk] clk]]
  while {[llength $pending]} {
    lassign [lindex $pending 0] net driver
    set pending [lrange $pending 1 end]
    set points {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend points [$inst getLocation]
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
        continue
      }
      if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
        continue
      }
      set output [$inst findITerm Y]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend pending [list [$output getNet] "[$inst getName]/Y"]
      }
    }
    if {[llength $points]} {
      lappend found [list $net $driver $points [pin_arrival $driver slow]]
    }
  }
  return $found
}

# ----------------------------------------------------------------------------
# Bank chains
# ----------------------------------------------------------------------------

if {![info exists ::bank_clock_pins]} {
  error "the bank clock pins were not taken off before the tree (cts_plan.tcl)"
}
set master [[ord::get_db] findMaster $::top(bank_master)]
set bank_height [expr {double([$master getHeight]) / $dbu}]
set bank_width  [expr {double([$master getWidth]) / $dbu}]
lassign [bank_box 4 $bank_width $bank_height] - - - south_edge
lassign [bank_box 0 $bank_width $bank_height] - north_edge
set ::spine_y [expr {round(($south_edge + $north_edge) / 2 * $dbu)}]

# A chain drops from its tap to the middle of the spine, runs along it and
# leaves it at the bank pin. Points and lengths are in database units.
proc path_length {from to} {
  lassign $from x0 y0
  lassign $to x1 y1
  return [expr {abs($y0 - $::spine_y) + abs($x1 - $x0) + abs($y1 - $::spine_y)}]
}

proc path_point {from to length} {
  lassign $from x0 y0
  lassign $to x1 y1
  set legs [list [list $x0 $y0 $x0 $::spine_y] [list $x0 $::spine_y $x1 $::spine_y] \
                 [list $x1 $::spine_y $x1 $y1]]
  foreach leg $legs {
    lassign $leg ax ay bx by
    set span [expr {abs($bx - $ax) + abs($by - $ay)}]
    if {$length <= $span} {
      set fraction [expr {$span > 0 ? double($length) / $span : 0.0}]
      return [list [expr {round($ax + ($bx - $ax) * $fraction)}] [expr {round($ay + ($by - $ay) * $fraction)}]]
    }
    set length [expr {$length - $span}]
  }
  return [list $x1 $y1]
}

proc bank_pin_point {bank} {
  lassign [[[[ord::get_db_block] findInst $bank] findITerm clk] getAvgXY] - x y
  return [list $x $y]
}

# The tap whose arrival plus the chain delay comes closest to the wanted
# arrival at the bank pin, as {net point driver}
proc choose_tap {taps bank wanted ps_per_um} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set pin_point [bank_pin_point $bank]
  set best ""
  foreach tap $taps {
    lassign $tap net driver points arrival
    foreach point $points {
      set estimate [expr {$arrival + $ps_per_um * [path_length $point $pin_point] / double($dbu)}]
      set error [expr {abs($estimate - $wanted)}]
      if {$best eq "" || $error < [lindex $best 3]} {
        set best [list $net $point $driver $error]
      }
    }
  }
  return [lrange $best 0 2]
}

# Buffers from the tap to the bank pin, returned as their names
proc hang_bank {bank tap_net tap_point} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set pin [[$block findInst $bank] findITerm clk]
  set pin_point [bank_pin_point $bank]
  set length [path_length $tap_point $pin_point]
  set count [expr {max(1, int(ceil($length / ($::bank_reach * $dbu))))}]
  set previous $tap_net
  set names {}
  for {set i 0} {$i < $count} {incr i} {
    set name "${bank}_clkbuf_$i"
    set buffer [odb::dbInst_create $block $::bank_buffer $name]
    set net [odb::dbNet_create $block "${bank}_clk_$i"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $net
    lassign [path_point $tap_point $pin_point [expr {$i * $length / $count}]] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend names $name
    set previous $net
  }
  $pin connect $previous
  return $names
}

proc unhang_bank {bank names} {
  set block [ord::get_db_block]
  [[$block findInst $bank] findITerm clk] disconnect
  foreach name $names {
    set inst [$block findInst $name]
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}

# Hangs every bank, reads back each chain's delay per um and hangs a bank
# that missed the balance again with it, up to three times. Returns per
# bank {net point driver names ps_per_um}.
proc hang_banks {taps wanted rates} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set chains [dict create]
  foreach bank $::bank_clock_pins {
    lassign [choose_tap $taps $bank $wanted [dict get $rates $bank]] net point driver
    dict set chains $bank [list $net $point $driver [hang_bank $bank $net $point] [dict get $rates $bank]]
  }
  estimate_parasitics -placement
  for {set pass 0} {$pass < 3} {incr pass} {
    set missed 0
    foreach bank $::bank_clock_pins {
      lassign [dict get $chains $bank] net point driver names rate
      set at_pin [pin_arrival "$bank/clk" slow]
      set length [expr {[path_length $point [bank_pin_point $bank]] / double($dbu)}]
      if {$length > 20.0} {
        set rate [expr {max(0.1, ($at_pin - [pin_arrival $driver slow]) / $length)}]
      }
      if {abs($at_pin - $wanted) > $::balance_limit} {
        unhang_bank $bank $names
        lassign [choose_tap $taps $bank $wanted $rate] net point driver
        set names [hang_bank $bank $net $point]
        incr missed
      }
      dict set chains $bank [list $net $point $driver $names $rate]
    }
    estimate_parasitics -placement
    if {!$missed} {
      break
    }
  }
  return $chains
}

set arrival [top_arrival]
puts [format "Top register arrival of clk before the banks: %.1f ps at SS, %.1f ps at FF" \
  [dict get $arrival slow] [dict get $arrival fast]]
set wanted [expr {[dict get $arrival slow] - [dict get $::insertion slow]}]
puts [format "Bank clock pins wanted at %.1f ps at SS" $wanted]

set rates [dict create]
foreach bank $::bank_clock_pins {
  dict set rates $bank $chain_ps_per_um
}
set chains [hang_banks [tree_taps] $wanted $rates]

# ----------------------------------------------------------------------------
# Delay ahead of the top's tree
# ----------------------------------------------------------------------------

# The far banks lie about 700 um of buffered wire from the root. When a bank
# still lands late on its best tap, the top's tree is moved later by a chain
# of buffers at its root, and every bank is hung again, ahead of or along
# that chain.
set needed 0.0
foreach bank $::bank_clock_pins {
  lassign [dict get $chains $bank] net point driver names rate
  dict set rates $bank $rate
  set needed [expr {max($needed, [pin_arrival "$bank/clk" slow] - $wanted)}]
}

if {$needed > $::balance_limit} {
  foreach bank $::bank_clock_pins {
    unhang_bank $bank [lindex [dict get $chains $bank] 3]
  }
  set root_net [$block findNet clk]
  set loads [$root_net getITerms]
  lassign [[[lindex $loads 0] getInst] getLocation] root_x root_y
  set before [dict get $arrival slow]
  set per_buffer 24.0
  set count 0
  set added 0.0
  set row [expr {round($::top(row_height) * $dbu)}]
  for {set round 0} {$round < 3 && $needed - $added > $::balance_limit / 2} {incr round} {
    set more [expr {max(1, int(round(($needed - $added) / $per_buffer)))}]
    set loads [$root_net getITerms]
    set previous $root_net
    for {set i 0} {$i < $more} {incr i} {
      set buffer [odb::dbInst_create $block $::root_buffer "clk_root_delay_$count"]
      set net [odb::dbNet_create $block "clk_root_delay_net_$count"]
      $net setSigType CLOCK
      [$buffer findITerm A] connect $previous
      [$buffer findITerm Y] connect $net
      $buffer setLocation $root_x [expr {$root_y - ($count % 8) * $row}]
      $buffer setPlacementStatus PLACED
      set previous $net
      incr count
    }
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $previous
    }
    set arrival [top_arrival]
    set added [expr {[dict get $arrival slow] - $before}]
    set per_buffer [expr {max(5.0, $added / $count)}]
    puts [format "Root delay of %d buffers adds %.1f ps at SS, of %.1f ps needed" $count $added $needed]
  }
  set wanted [expr {[dict get $arrival slow] - [dict get $::insertion slow]}]
  puts [format "Bank clock pins wanted at %.1f ps at SS" $wanted]
  set chains [hang_banks [tree_taps] $wanted $rates]
}

global_connect
detailed_placement
estimate_parasitics -placement

puts "Bank clocks, arrival at the pin plus the bank insertion, against the top registers"
set arrival [top_arrival]
foreach bank $::bank_clock_pins {
  lassign [dict get $chains $bank] net point driver names
  set line [format "%-8s on %-28s %d buffers" $bank [$net getName] [llength $names]]
  foreach corner {slow fast} {
    set flops [expr {[pin_arrival "$bank/clk" $corner] + [dict get $::insertion $corner]}]
    append line [format "   %s %.1f ps (%+.1f)" $corner $flops [expr {$flops - [dict get $arrival $corner]}]]
  }
  puts $line
}

# ----------------------------------------------------------------------------
# Constraints on the built tree
# ----------------------------------------------------------------------------

# Port budgets count from the mean clock arrival at the registers, which
# exists only once the tree is built.
set ::clock_tree_built 1
source $::env(TOP_SDC_FILE)
set_wire_rc -clock -layer M5
estimate_parasitics -placement

puts "Clock tree before repair"
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
