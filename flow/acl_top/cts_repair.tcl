# ============================================================================
# cts_repair.tcl    Bank clocks on the built tree, then timing repair
# ============================================================================

source [file join [file dirname [info script]] geometry.tcl]
source [file join [file dirname [info script]] .. common clock_tree.tcl]
source [file join [file dirname [info script]] cts_balance.tcl]
source /opt/signoff/sdc.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

# A bank clock runs from its hub to the bank pin through BUFx12 at most
# bank_reach um apart, the first beside the hub, so that the hub net takes
# no long wire. The register pads are BUFx4, and they stop once the bank
# and top registers are within half of balance_limit ps at SS.
set ::bank_buffer     [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set ::root_buffer     [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set ::bank_reach      100.0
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

# ----------------------------------------------------------------------------
# Half trunks
# ----------------------------------------------------------------------------

# The builder's tree splits into a west and an east half at its first level,
# and each half runs as a chain of repeaters along the spine to the middle
# of its half, where it branches out. The end of that chain is the hub of
# the half. Each bank hangs on the hub of its half, so it shares the root
# and the whole trunk with the broadcast and merge registers of its half,
# and only the bank's own insertion and its short chain stand against the
# top's branches under OCV. The far banks used to hang on the clk port,
# sharing nothing with those registers (review finding R13).

# Input pins on a net, as {iterm inst master}
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Output net of a repeater that drives one, or NULL
proc repeater_output {iterm} {
  set inst [$iterm getInst]
  if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
    return NULL
  }
  set output [$inst findITerm Y]
  if {$output eq "NULL"} {
    return NULL
  }
  return [$output getNet]
}

# Follows a chain of single repeaters down to the first net that branches
proc chain_end {net} {
  while {1} {
    set loads [net_loads $net]
    if {[llength $loads] != 1} {
      return $net
    }
    set next [repeater_output [lindex $loads 0]]
    if {$next eq "NULL"} {
      return $net
    }
    set net $next
  }
}

proc net_driver_point {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      return [[$iterm getInst] getLocation]
    }
  }
  error "clock net [$net getName] has no driver"
}

# Mean x of the registers and clock gates below a clock net
proc sink_mean_x {net} {
  set sum 0.0
  set count 0
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [net_loads $net] {
      set next [repeater_output $iterm]
      if {$next ne "NULL"} {
        lappend pending $next
        continue
      }
      set sum [expr {$sum + [lindex [[$iterm getInst] getLocation] 0]}]
      incr count
    }
  }
  if {!$count} {
    error "no register below clock net [$net getName]"
  }
  return [expr {$sum / $count}]
}

# The builder also puts the clock gates of the tables on a macro tree of
# their own beside the register tree. The split is the first net, going
# down from clk, whose two arms serve opposite halves. The nets above it
# form the root path, and every other arm on that path (the gates' tree)
# is padded with the halves.
set centre_x [expr {round($::top(width) / 2 * $dbu)}]
set split ""
set parent [dict create]
set pending [list [$block findNet clk]]
while {$split eq "" && [llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set arms {}
  foreach iterm [net_loads $net] {
    set next [repeater_output $iterm]
    if {$next ne "NULL"} {
      lappend arms $next
      dict set parent [$next getName] [list $net $iterm]
    }
  }
  if {[llength $arms] == 2} {
    set sides [lmap arm $arms {expr {[sink_mean_x $arm] < $centre_x ? "west" : "east"}}]
    if {[lsort $sides] eq {east west}} {
      set split $net
      break
    }
  }
  lappend pending {*}$arms
}
if {$split eq ""} {
  error "no net of the clk tree splits into a west and an east half"
}

set ::side_arms {}
set net $split
while {[dict exists $parent [$net getName]]} {
  lassign [dict get $parent [$net getName]] above via
  foreach iterm [net_loads $above] {
    if {$iterm ne $via} {
      lappend ::side_arms [list $above $iterm]
    }
  }
  set net $above
}

set ::hubs [dict create]
foreach iterm [net_loads $split] {
  set hub [chain_end [repeater_output $iterm]]
  set side [expr {[sink_mean_x $hub] < $centre_x ? "west" : "east"}]
  dict set ::hubs $side $hub
  lassign [net_driver_point $hub] x y
  puts [format "Hub of the %s half: %s at (%.1f, %.1f)" $side [$hub getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
puts "Split at [$split getName], with [llength $::side_arms] other arms on the root path"

proc bank_side {bank} {
  set inst [[ord::get_db_block] findInst $bank]
  lassign [$inst getLocation] x y
  set width [[$inst getMaster] getWidth]
  return [expr {$x + $width / 2 < round($::top(width) / 2 * [[ord::get_db_block] getDbUnitsPerMicron]) ? "west" : "east"}]
}

# ----------------------------------------------------------------------------
# Banks on the hubs
# ----------------------------------------------------------------------------

set chains [dict create]
foreach bank $::bank_clock_pins {
  set hub [dict get $::hubs [bank_side $bank]]
  dict set chains $bank [list $hub [hang_bank $bank $hub [net_driver_point $hub]]]
}
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Far leaves onto a near branch
# ----------------------------------------------------------------------------

# The builder clusters the leaves of this long strip onto branch buffers up
# to 210 um away, and its clock-net repair then strings repeaters out to
# them. Those long nets extract up to 27 ps a stage away from their
# estimate, and in run signoff_run_1 the leaves so fed reached their
# registers about 100 ps after leaves beside them (clkbuf_leaf_27_clk_regs
# 136 um from its branch, 1043.6 ps against 943.0 ps for
# clkbuf_leaf_9_clk_regs at SS with the derates), which set both the reset
# fan-out setup miss and the port skew of u_key_pipe.input_key[18]. Each
# leaf more than 60 um from its driver moves onto the branch within 60 um
# whose arrival is nearest to that of the other leaves.
lassign [rehang_far_leaves [$block findNet clk] 60.0 16] moved removed
puts "Moved $moved far leaf buffers onto a near branch, removed $removed repeaters left without a load"

# ----------------------------------------------------------------------------
# Far registers onto a near leaf
# ----------------------------------------------------------------------------

# In run top_final_4 the builder left registers up to 143 um from the buffer
# that fed them: u_col_bus.read_delay[23] hung on a leaf 336 um to its west
# through three of the builder's clock-net repair buffers (88.6 ps of clock
# slew at TT against 60), four u_cmd.slot registers stood 75 um from their
# leaf (72.6 ps), and the reset synchronizer of the register port 119 um
# from its branch buffer (70.6 ps). Each register more than 45 um from its
# driver moves onto the nearest leaf of its own clock domain within 45 um;
# where there is none, its leaf buffer is copied beside it, on the same
# input net, so it keeps a leaf's arrival. On that database 29 registers
# moved, 2 repair buffers were left without a load and removed, and 5
# copies were made.
set tree_nets [concat [clock_tree_nets [$block findNet clk]] [clock_tree_nets [$block findNet reg_clk]]]
lassign [rehang_far_registers $tree_nets 45.0] moved removed
puts "Moved $moved far registers onto a near leaf, removed $removed repeaters left without a load"

# The merge and broadcast registers of both halves sit at the spine centre,
# where the far ends of both halves' trees meet, and in run signoff_run_1
# the builder put those of the west half merge on leaves of the east tree.
# They then shared only the root with the west banks, and flat timing paid
# 90.6 ps of clock OCV from hit_match of u_bank0 into half_index[0] (review
# finding R13). Each such register moves onto the leaf of its own half
# within 80 um whose arrival is nearest the half's mean; one left far from
# that leaf gets a copy of the leaf buffer beside it below.
lassign [hang_on_own_half $::hubs 80.0] moved left
puts "Moved $moved half registers onto a leaf of their own half, $left with none within 80 um"
if {$left > 0} {
  error "$left broadcast or merge registers have no leaf of their own half within 80 um"
}
set tree_nets [concat [clock_tree_nets [$block findNet clk]] [clock_tree_nets [$block findNet reg_clk]]]
puts "Copied [copy_far_leaf_buffers $tree_nets 45.0] leaf buffers beside far registers"

# ----------------------------------------------------------------------------
# Register pads below the hubs
# ----------------------------------------------------------------------------

# A bank's registers lie its insertion delay behind its clock pin, so the
# top's registers are moved later by a chain of buffers at each hub, on the
# register side, until they meet the latest bank. Each hub and the gates'
# tree is padded on its own mean, so they stay balanced against each other,
# and every bank that then leads the top gets delay buffers at the head of
# its chain.
proc bank_flops {bank corner} {
  return [expr {[pin_arrival "$bank/clk" $corner] + [dict get $::insertion $corner]}]
}

# Mean clock arrival in ps of the top's registers of each half, by the x of
# the register, as a dict of side to mean
proc half_means {corner} {
  estimate_parasitics -placement
  lassign [::clock_arrival::measure clk] name pins means
  set centre [expr {round($::top(width) / 2 * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set sums [dict create west 0.0 east 0.0]
  set counts [dict create west 0 east 0]
  dict for {pin corners} $pins {
    if {![dict exists $corners $corner]} {
      continue
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] getName] eq $::top(bank_master)} {
      continue
    }
    set side [expr {[lindex [$inst getLocation] 0] < $centre ? "west" : "east"}]
    dict set sums $side [expr {[dict get $sums $side] + [dict get $corners $corner] * 1e12}]
    dict incr counts $side
  }
  dict for {side count} $counts {
    if {!$count} {
      error "no register of the top in the $side half"
    }
  }
  return [dict map {side sum} $sums { expr {$sum / [dict get $counts $side]} }]
}

# Pad points: each hub with its loads other than the bank chains, and each
# other arm of the root path, as {name net loads}. Each point is padded on
# the mean of the registers below it, so the gates' tree no longer takes the
# count of the west half.
set pad_points {}
dict for {side hub} $::hubs {
  set loads {}
  foreach iterm [net_loads $hub] {
    if {![string match "u_bank*_clkbuf_*" [[$iterm getInst] getName]]} {
      lappend loads $iterm
    }
  }
  lappend pad_points [list $side $hub $loads]
}
set arm_index 0
foreach arm $::side_arms {
  lassign $arm net iterm
  lappend pad_points [list "arm_$arm_index" $net [list $iterm]]
  incr arm_index
}

# Mean slow arrival of the registers below each pad point, as a dict
proc point_means {points} {
  set arrivals [register_arrivals]
  set means [dict create]
  foreach point $points {
    lassign $point name net loads
    set mean [mean_of $arrivals [registers_below $loads]]
    if {$mean eq ""} {
      error "no register with a clk arrival below pad point $name"
    }
    dict set means $name $mean
  }
  return $means
}

set ::pad_names 0
proc insert_pad {net loads count} {
  set block [ord::get_db_block]
  set row [expr {round($::top(row_height) * [$block getDbUnitsPerMicron])}]
  lassign [net_driver_point $net] x y
  set previous $net
  for {set i 0} {$i < $count} {incr i} {
    set name "clk_pad_$::pad_names"
    incr ::pad_names
    set buffer [odb::dbInst_create $block $::root_buffer $name]
    set pad_net [odb::dbNet_create $block "${name}_net"]
    $pad_net setSigType CLOCK
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $pad_net
    $buffer setLocation $x [expr {$y - ($i % 4) * $row}]
    $buffer setPlacementStatus PLACED
    set previous $pad_net
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $previous
  }
  return $previous
}

set target 0.0
foreach bank $::bank_clock_pins {
  set target [expr {max($target, [bank_flops $bank slow])}]
}
set per_buffer 24.0
for {set round 0} {$round < 4} {incr round} {
  set means [point_means $pad_points]
  set line [format "Latest bank registers at %.1f ps at SS, top registers at" $target]
  dict for {name mean} $means {
    append line [format " %.1f ps (%s)" $mean $name]
  }
  puts $line
  set counts [dict map {name mean} $means { expr {int(floor(($target - $mean) / $per_buffer))} }]
  if {[tcl::mathfunc::max {*}[dict values $counts]] < 1} {
    break
  }
  set next_points {}
  foreach point $pad_points {
    lassign $point name net loads
    set count [dict get $counts $name]
    if {$count >= 1} {
      set net [insert_pad $net $loads $count]
    }
    lappend next_points [list $name $net $loads]
  }
  set pad_points $next_points
  set after [point_means $pad_points]
  set added 0.0
  set buffers 0
  dict for {name count} $counts {
    if {$count >= 1} {
      set added [expr {$added + [dict get $after $name] - [dict get $means $name]}]
      incr buffers $count
    }
  }
  set per_buffer [expr {max(5.0, $added / $buffers)}]
}

# ----------------------------------------------------------------------------
# Leaf delay trim
# ----------------------------------------------------------------------------

# Below the pads, leaves that lead the upper quarter of their pad point's
# registers get BUFx4 delay at their input, so that the register tree's
# arrivals close up from below towards its latest leaves.
set groups [lmap point $pad_points {list [lindex $point 0] [lindex $point 2]}]
puts "Inserted [trim_leaves [$block findNet clk] $groups 0.75 $per_buffer $::root_buffer] leaf delay buffers"
puts [format "Top registers after the trim:%s" [join [lmap {name mean} [point_means $pad_points] {format " %.1f ps (%s)" $mean $name}] ""]]

# Delay at the head of each chain for the banks that lead the top
set means [half_means slow]
foreach bank $::bank_clock_pins {
  set side [bank_side $bank]
  set lead [expr {[dict get $means $side] - [bank_flops $bank slow]}]
  set count [expr {int(floor($lead / $per_buffer))}]
  if {$count < 1} {
    continue
  }
  lassign [dict get $chains $bank] hub names
  set head [[$block findInst [lindex $names 0]] findITerm A]
  insert_pad $hub [list $head] $count
  puts [format "%s leads the top's %s half by %.1f ps at SS: %d delay buffers at its hub" $bank $side $lead $count]
}
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Stray registers on their own leaf buffer
# ----------------------------------------------------------------------------

# Two clock pins of the west half merge register saw 85.5 ps of clock slew
# at TT (run top_signoff_2), on a leaf whose other registers stood far from
# them. Each register more than 60 um from the median of its
# leaf's registers gets a buffer of its own beside it, driven from the same
# leaf net, so the long wire ends at one buffer input. The buffer adds about
# 25 ps to its register, and the port registers must stay within 50 ps of
# the mean arrival, so only registers beyond 60 um are split.
set split [split_stray_sinks [clock_tree_nets [$block findNet clk]] 60.0]
puts "Gave $split stray registers a clock buffer of their own"

source [file join [file dirname [info script]] scan_order.tcl]

# Cells placed over a bank, such as hold buffers at the key inputs, need
# the longer legalization reach of DETAIL_PLACEMENT_ARGS (config.mk) to
# land in the spine (DPL-0036 on one hold buffer, run top_final_3). The
# flow does not pass that setting to the tree step.
global_connect
detailed_placement -max_displacement {100 100}
estimate_parasitics -placement

puts "Bank clocks, arrival at the pin plus the bank insertion, against the top registers of its half"
set half [dict create slow [half_means slow] fast [half_means fast]]
foreach corner {slow fast} {
  puts [format "Top halves at %s: %.1f ps west, %.1f ps east" $corner \
    [dict get $half $corner west] [dict get $half $corner east]]
}
foreach bank $::bank_clock_pins {
  lassign [dict get $chains $bank] net names
  set line [format "%-8s on %-28s %d buffers" $bank [$net getName] [llength $names]]
  foreach corner {slow fast} {
    set flops [bank_flops $bank $corner]
    set mean [dict get $half $corner [bank_side $bank]]
    append line [format "   %s %.1f ps (%+.1f)" $corner $flops [expr {$flops - $mean}]]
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
detailed_placement -max_displacement {100 100}
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
