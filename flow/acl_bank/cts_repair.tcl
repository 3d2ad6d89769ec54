# ============================================================================
# cts_repair.tcl    SRAM clocks on the built tree, then timing repair
# ============================================================================

source [file join [file dirname [info script]] .. common clock_tree.tcl]

set block [ord::get_db_block]
set clock_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]

# ----------------------------------------------------------------------------
# Ungated clock nets of the built tree
# ----------------------------------------------------------------------------

# Walks from the clk port through the tree's buffers and inverters, and
# stops at clock gates and registers. Every net found carries the free
# running clock.
set free_nets {}
set pending [list [$block findNet clk]]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  lappend free_nets $net
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
      continue
    }
    set output [$inst findITerm Y]
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
      lappend pending [$output getNet]
    }
  }
}

# Candidate taps are the free nets that feed clock gates, each with the
# locations of its driver and gates. They are the level of the tree ahead
# of the gated branches, about 100 ps ahead of the registers at SS.
set taps {}
foreach net $free_nets {
  set points {}
  set gates 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      lappend points [$inst getLocation]
    } elseif {[string match ICG* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend points [$inst getLocation]
      incr gates
    }
  }
  if {$gates} {
    lappend taps [list $net $points]
  }
}
if {![llength $taps]} {
  error "no net of the clk tree feeds a clock gate, so there is no tap for the SRAM clocks"
}

# ----------------------------------------------------------------------------
# Leaf buffers beside their registers
# ----------------------------------------------------------------------------

# The builder places some leaf buffers of the gated trees over a macro, and
# legalization then moves them up to 75 um from the registers they drive.
# The long leaf wire broke the clock-pin slew limit (140 ps at TT on 95
# pins). Each leaf buffer that stands more than leaf_reach um from the
# middle of its registers is moved there, with the builder's dummy loads.
set dbu [$block getDbUnitsPerMicron]
set leaf_reach [expr {10 * $dbu}]
set clock_nets [clock_tree_nets [$block findNet clk]]

# ----------------------------------------------------------------------------
# Stray registers on their own leaf buffer
# ----------------------------------------------------------------------------

# The placer leaves a few registers far from the rest of their gated group,
# and the builder hangs them on a leaf beside the group. A capture register
# of chunk 13 stood 95 um from its leaf buffer and saw 128 ps of clock slew
# at TT (run bank_final_3). Each register more than 25 um from the
# median of its leaf's registers gets a buffer of its own beside it, driven
# from the same leaf net, so the long wire ends at one buffer input.
set split [split_stray_sinks $clock_nets 25.0]
puts "Gave $split stray registers a clock buffer of their own"

set moved 0
foreach net $clock_nets {
  set driver ""
  set loads {}
  set x_sum 0
  set y_sum 0
  set registers 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      set driver $inst
    } elseif {[string match SDFH* $master]} {
      lassign [$inst getLocation] x y
      incr x_sum $x
      incr y_sum $y
      incr registers
    } elseif {[regexp {^(BUF|INV)} $master] && [[$inst findITerm Y] getNet] eq "NULL"} {
      lappend loads $inst
    }
  }
  if {$driver eq "" || !$registers || ![string match BUF* [[$driver getMaster] getName]]} {
    continue
  }
  set x [expr {$x_sum / $registers}]
  set y [expr {$y_sum / $registers}]
  lassign [$driver getLocation] driver_x driver_y
  if {abs($driver_x - $x) + abs($driver_y - $y) <= $leaf_reach} {
    continue
  }
  foreach inst [concat $driver $loads] {
    $inst setLocation $x $y
  }
  incr moved
}
puts "Moved $moved leaf clock buffers beside their registers"

# ----------------------------------------------------------------------------
# SRAM clocks on the nearest tap
# ----------------------------------------------------------------------------

# Each SRAM gets a clock buffer of its own, halfway between its clock pin
# and the nearest tap. The clock pins sit at the far end of the pin
# channels, and one long wire from the tap would break the clock-pin slew
# limit at the clock gates on the tap or at the SRAM.
#
# A leaf of the register tree clocked the SRAMs up to 130 ps after the
# flops that launch their inputs, against 50 ps of hold. A tap at the level
# of the clock gates clocks each SRAM somewhat before the registers around
# it, which helps the hold at its inputs and its read path alike.
if {![info exists ::sram_clock_pins]} {
  error "the SRAM clock pins were not taken off before the tree (cts_plan.tcl)"
}
set index 0
foreach entry $::sram_clock_pins {
  lassign $entry name pin_name
  set pin [[$block findInst $name] findITerm $pin_name]
  lassign [$pin getAvgXY] found pin_x pin_y
  if {!$found} {
    error "no location for the clock pin of $name"
  }
  set best ""
  foreach tap $taps {
    lassign $tap net points
    foreach point $points {
      lassign $point x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best eq "" || $distance < [lindex $best 1]} {
        set best [list $net $distance $x $y]
      }
    }
  }
  lassign $best tap_net distance tap_x tap_y

  set buffer [odb::dbInst_create $block $clock_buffer "sram_clkbuf_$index"]
  set sram_clock [odb::dbNet_create $block "sram_clk_$index"]
  $sram_clock setSigType CLOCK
  [$buffer findITerm A] connect $tap_net
  [$buffer findITerm Y] connect $sram_clock
  $pin connect $sram_clock
  $buffer setLocation [expr {int($pin_x + $tap_x) / 2}] [expr {int($pin_y + $tap_y) / 2}]
  $buffer setPlacementStatus PLACED
  puts [format "SRAM clock %s on %s, %.1f um from its nearest pin" $name [$tap_net getName] \
    [expr {$distance / double($dbu)}]]
  incr index
}
global_connect
detailed_placement

# ----------------------------------------------------------------------------
# Constraints on the built tree
# ----------------------------------------------------------------------------

# Port budgets count from the mean clock arrival at the registers, which
# exists only once the tree is built.
set ::clock_tree_built 1
source $::env(BANK_SDC_FILE)
set_wire_rc -clock -layer M5
estimate_parasitics -placement

puts "Clock tree before repair"
report_clock_skew
report_clock_min_period
report_worst_slack -max
report_worst_slack -min

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Every macro input needs 50 ps of hold, which with the shift hops takes
# more buffers than the resizer's default cap of a fifth of the instances.
repair_timing_helper -max_buffer_percent 40
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
