# ============================================================================
# clock_tree.tcl    Clock net walk, far registers and stray sink split
# ============================================================================

# Every net of a clock tree below a root net, through buffers, inverters
# and clock gates
proc clock_tree_nets {root} {
  set nets {}
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|CKINV)} $master]} {
        set output [$inst findITerm Y]
      } elseif {[string match ICG* $master]} {
        set output [$inst findITerm GCLK]
      } else {
        continue
      }
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      }
    }
  }
  return $nets
}

# Gives each register that stands more than reach um from the median of its
# leaf's registers a buffer of its own beside it, driven from the same leaf
# net, and returns how many were split
proc split_stray_sinks {nets reach} {
  set block [ord::get_db_block]
  set limit [expr {$reach * [$block getDbUnitsPerMicron]}]
  set buffer_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
  set split 0
  foreach net $nets {
    set registers {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getIoType] eq "INPUT"} {
        lappend registers $iterm
      }
    }
    if {[llength $registers] < 3} {
      continue
    }
    set xs [lsort -integer [lmap iterm $registers {lindex [[$iterm getInst] getLocation] 0}]]
    set ys [lsort -integer [lmap iterm $registers {lindex [[$iterm getInst] getLocation] 1}]]
    set middle [expr {[llength $registers] / 2}]
    set median_x [lindex $xs $middle]
    set median_y [lindex $ys $middle]
    foreach iterm $registers {
      lassign [[$iterm getInst] getLocation] x y
      if {abs($x - $median_x) + abs($y - $median_y) <= $limit} {
        continue
      }
      set buffer [odb::dbInst_create $block $buffer_master "clkbuf_stray_$split"]
      set stray_net [odb::dbNet_create $block "clknet_stray_$split"]
      $stray_net setSigType CLOCK
      [$buffer findITerm A] connect $net
      $iterm disconnect
      $iterm connect $stray_net
      [$buffer findITerm Y] connect $stray_net
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      incr split
    }
  }
  return $split
}

# ----------------------------------------------------------------------------
# Registers far from their clock driver
# ----------------------------------------------------------------------------

# The tree builder can leave a register in a cluster whose buffer stands far
# off, and its clock-net repair then strings repeaters out to it: in run
# top_final_4 one register stood 143 um from the leaf buffer that fed it,
# through three repair buffers, with 88.6 ps of clock slew at TT against
# 60. The procedures below move such registers onto a leaf of their own
# clock domain that stands near them, or else onto a copy of their leaf
# buffer placed beside them, so that they keep the arrival of a leaf.

# Instance that drives a net, or an empty string for a port's net
proc clock_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Clock pins of the registers on a net
proc clock_net_registers {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
      continue
    }
    if {[regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
      lappend pins $iterm
    }
  }
  return $pins
}

# The net that heads a net's clock domain: going up through buffers, the
# first net driven by anything else (a clock gate, an inverter or a port)
proc clock_net_domain {net} {
  while {1} {
    set driver [clock_net_driver $net]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return $net
    }
    set above [[$driver findITerm A] getNet]
    if {$above eq "NULL"} {
      error "clock buffer [$driver getName] has no input net"
    }
    set net $above
  }
}

proc clock_distance {a b} {
  lassign $a ax ay
  lassign $b bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# Buffers and inverters whose output drives nothing, left behind once their
# registers moved, removed with their nets; returns how many
proc remove_dead_clock_repeaters {nets} {
  set block [ord::get_db_block]
  set names [lmap net $nets {$net getName}]
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach name $names {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        continue
      }
      set driver [clock_net_driver $net]
      if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
        continue
      }
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
        continue
      }
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      incr removed
      set again 1
    }
  }
  return $removed
}

# Moves each register that stands more than reach um from the instance that
# drives its clock onto the nearest leaf of the same clock domain (a net
# driven by a buffer with at least three registers) whose buffer stands
# within reach and at most half as far. Returns {moved removed}, the
# registers moved and the repeaters left without a load and removed.
proc rehang_far_registers {nets reach} {
  set block [ord::get_db_block]
  set limit [expr {$reach * [$block getDbUnitsPerMicron]}]
  set leaves [dict create]
  set domains [dict create]
  foreach net $nets {
    set domain [[clock_net_domain $net] getName]
    dict set domains [$net getName] $domain
    set driver [clock_net_driver $net]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      continue
    }
    if {[llength [clock_net_registers $net]] < 3} {
      continue
    }
    dict lappend leaves $domain [list $net [$driver getLocation]]
  }
  set moved 0
  foreach net $nets {
    set driver [clock_net_driver $net]
    if {$driver eq ""} {
      continue
    }
    set domain [dict get $domains [$net getName]]
    if {![dict exists $leaves $domain]} {
      continue
    }
    foreach iterm [clock_net_registers $net] {
      set point [[$iterm getInst] getLocation]
      set far [clock_distance $point [$driver getLocation]]
      if {$far <= $limit} {
        continue
      }
      set best ""
      set best_distance [expr {min($limit, $far / 2.0)}]
      foreach leaf [dict get $leaves $domain] {
        lassign $leaf leaf_net leaf_point
        if {$leaf_net eq $net} {
          continue
        }
        set distance [clock_distance $point $leaf_point]
        if {$distance < $best_distance} {
          set best $leaf_net
          set best_distance $distance
        }
      }
      if {$best eq ""} {
        continue
      }
      $iterm disconnect
      $iterm connect $best
      incr moved
    }
  }
  return [list $moved [remove_dead_clock_repeaters $nets]]
}

# Gives the registers that still stand more than reach um from the buffer
# of their leaf a copy of that buffer beside them, driven from the buffer's
# own input net, one copy for each group of such registers within half of
# reach of each other. Returns how many copies were made.
proc copy_far_leaf_buffers {nets reach} {
  set block [ord::get_db_block]
  set limit [expr {$reach * [$block getDbUnitsPerMicron]}]
  set copies 0
  foreach net $nets {
    set driver [clock_net_driver $net]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      continue
    }
    set input [[$driver findITerm A] getNet]
    set groups {}
    foreach iterm [clock_net_registers $net] {
      set point [[$iterm getInst] getLocation]
      if {[clock_distance $point [$driver getLocation]] <= $limit} {
        continue
      }
      set placed 0
      for {set i 0} {$i < [llength $groups]} {incr i} {
        lassign [lindex $groups $i] anchor members
        if {[clock_distance $point $anchor] <= $limit / 2} {
          lset groups $i [list $anchor [linsert $members end $iterm]]
          set placed 1
          break
        }
      }
      if {!$placed} {
        lappend groups [list $point [list $iterm]]
      }
    }
    foreach group $groups {
      lassign $group anchor members
      set sum_x 0.0
      set sum_y 0.0
      foreach iterm $members {
        lassign [[$iterm getInst] getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      set count [llength $members]
      set copy [odb::dbInst_create $block [$driver getMaster] "clkbuf_far_$copies"]
      set copy_net [odb::dbNet_create $block "clknet_far_$copies"]
      $copy_net setSigType CLOCK
      [$copy findITerm A] connect $input
      [$copy findITerm Y] connect $copy_net
      foreach iterm $members {
        $iterm disconnect
        $iterm connect $copy_net
      }
      $copy setLocation [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]
      $copy setPlacementStatus PLACED
      incr copies
    }
  }
  return $copies
}
