# ============================================================================
# scan_order.tcl    Core chains reordered by clock leaf after the tree
# ============================================================================

# The chains are stitched by location before the tree exists, so some hops
# joined flops on distant branches of the tree and missed hold by up to
# 13.4 ps at SS once extracted (run top_signoff_2). Here each core chain
# keeps its flops, but they are ordered by the leaf net that clocks them,
# the leaves in nearest-neighbour order from the bank's scan output, so
# that nearly every hop stays within one leaf and the rest join nearby
# leaves.

source [file join [file dirname [info script]] .. common scan.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::scan_repeater     [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set ::scan_repeat_reach 80.0

# ----------------------------------------------------------------------------
# Chain tracing
# ----------------------------------------------------------------------------

# Loads of a net, seen through plain buffers, as input iterms and bterms.
# Each buffer on the way is returned in the second list.
proc scan_loads {net} {
  set loads {}
  set buffers {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach bterm [$net getBTerms] {
      lappend loads $bterm
    }
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend buffers $inst
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      } else {
        lappend loads $iterm
      }
    }
  }
  return [list $loads $buffers]
}

# The flops of a chain after its start net, and the object on the path to
# the scan output port that hangs on the last flop's output net
proc trace_chain {start port} {
  set flops {}
  set net $start
  while {[llength $flops] < 100000} {
    set next ""
    set port_side ""
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        set next $inst
      } elseif {[string match BUF* $master] && [[$inst findITerm Y] getNet] ne "NULL"} {
        lassign [scan_loads [[$inst findITerm Y] getNet]] loads buffers
        foreach load $loads {
          if {[string match *dbBTerm* $load] && [$load getName] eq $port} {
            set port_side $iterm
          } elseif {[string match *dbITerm* $load] && [[$load getMTerm] getName] eq "SI"} {
            if {$next ne ""} {
              error "two scan inputs follow net [$net getName]"
            }
            set next [$load getInst]
          }
        }
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        set port_side $bterm
      }
    }
    if {$port_side ne ""} {
      return [list $flops $port_side]
    }
    if {$next eq ""} {
      error "scan chain to $port breaks after net [$net getName]"
    }
    lappend flops $next
    set net [[$next findITerm QN] getNet]
    if {$net eq "NULL"} {
      error "scan flop [$next getName] drives nothing"
    }
  }
  error "scan chain to $port does not end"
}

# ----------------------------------------------------------------------------
# Reorder
# ----------------------------------------------------------------------------

set reordered 0
for {set chain 0} {$chain < $::top(core_chains)} {incr chain} {
  set bank [$block findInst u_bank$chain]
  set start [[$bank findITerm "scan_out\[[expr {$::top(bank_chains) - 1}]\]"] getNet]
  if {$start eq "NULL"} {
    error "the last scan output of u_bank$chain is not connected"
  }
  lassign [trace_chain $start "scan_out\[$chain\]"] flops port_side

  # The last flop keeps its place, because the path from it to the scan
  # output port can share repair buffers with its functional loads.
  set last [lindex $flops end]
  set flops [lrange $flops 0 end-1]

  set leaves [dict create]
  foreach flop $flops {
    set clock [[$flop findITerm CLK] getNet]
    if {$clock eq "NULL"} {
      error "scan flop [$flop getName] has no clock"
    }
    dict lappend leaves [$clock getName] $flop
  }

  # Leaves in nearest-neighbour order from the bank's scan output, each
  # leaf's flops from east to west
  set groups {}
  dict for {leaf members} $leaves {
    set x_sum 0
    set y_sum 0
    foreach flop $members {
      lassign [scan_location $flop] x y
      incr x_sum $x
      incr y_sum $y
    }
    set ordered {}
    foreach flop $members {
      lassign [scan_location $flop] x y
      lappend ordered [list [expr {-$x}] $y $flop]
    }
    set ordered [lsort -integer -index 0 [lsort -integer -index 1 $ordered]]
    lappend groups [list [expr {$x_sum / [llength $members]}] [expr {$y_sum / [llength $members]}] \
      [lmap entry $ordered {lindex $entry 2}]]
  }
  lassign [[$bank findITerm "scan_out\[[expr {$::top(bank_chains) - 1}]\]"] getAvgXY] - here_x here_y
  set order {}
  while {[llength $groups]} {
    set best 0
    set best_distance -1
    for {set i 0} {$i < [llength $groups]} {incr i} {
      lassign [lindex $groups $i] x y
      set distance [expr {abs($x - $here_x) + abs($y - $here_y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $i
        set best_distance $distance
      }
    }
    lassign [lindex $groups $best] here_x here_y members
    lappend order {*}$members
    set groups [lreplace $groups $best $best]
  }
  lappend order $last
  if {[llength $order] != [llength $flops] + 1} {
    error "chain $chain lost flops while reordering"
  }

  set previous $start
  foreach flop $order {
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$flop findITerm QN] getNet]
  }

  # The bank's scan output may be far from the first flop of its share, and
  # timing repair leaves the nets that a bank drives alone, so the hop gets
  # repeaters at most repeat_reach um apart along the spine.
  set first [lindex $order 0]
  lassign [[$bank findITerm "scan_out\[[expr {$::top(bank_chains) - 1}]\]"] getAvgXY] - from_x from_y
  lassign [scan_location $first] to_x to_y
  set length [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
  set count [expr {int($length / ($::scan_repeat_reach * $dbu))}]
  set net $start
  set si [$first findITerm SI]
  for {set i 1} {$i <= $count} {incr i} {
    set fraction [expr {double($i) / ($count + 1)}]
    set name "scan_repeater_${chain}_$i"
    set buffer [odb::dbInst_create $block $::scan_repeater $name]
    set next [odb::dbNet_create $block "${name}_net"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $next
    $buffer setLocation [expr {round($from_x + ($to_x - $from_x) * $fraction)}] \
                        [expr {round($from_y + ($to_y - $from_y) * $fraction)}]
    $buffer setPlacementStatus PLACED
    set net $next
  }
  if {$count} {
    $si disconnect
    $si connect $net
  }
  puts [format "Chain %d: %d flops of the top on %d clock leaves, %d repeaters on %.0f um from the bank" \
    $chain [llength $order] [dict size $leaves] $count [expr {$length / double($dbu)}]]
  incr reordered
}

# ----------------------------------------------------------------------------
# Buffers left without loads
# ----------------------------------------------------------------------------

set removed 1
set total_removed 0
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set output [$inst findITerm Y]
    set net [$output getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
      incr total_removed
    }
  }
}
puts "Reordered $reordered core chains by clock leaf and removed $total_removed buffers left without loads"
