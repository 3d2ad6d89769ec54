# ============================================================================
# cts_balance.tcl    Leaf placement and delay trim of the top's tree
# ============================================================================

# Procedures for cts_repair.tcl, which has sourced clock_tree.tcl and set up
# the clock arrivals on the placed wires.

# ----------------------------------------------------------------------------
# Tree walk
# ----------------------------------------------------------------------------

# Register instances below a list of input pins, through buffers,
# inverters and clock gates
proc registers_below {iterms} {
  set found {}
  set pending $iterms
  while {[llength $pending]} {
    set iterm [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDF|DFF)} $master]} {
      lappend found [$inst getName]
      continue
    }
    if {[regexp {^(BUF|INV)} $master]} {
      set output [$inst findITerm Y]
    } elseif {[string match ICG* $master]} {
      set output [$inst findITerm GCLK]
    } else {
      continue
    }
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    foreach load [[$output getNet] getITerms] {
      if {[[$load getMTerm] getIoType] eq "INPUT"} {
        lappend pending $load
      }
    }
  }
  return $found
}

# Slow-corner clock arrival in ps at every register clock pin of clk, as a
# dict of instance name to arrival
proc register_arrivals {} {
  estimate_parasitics -placement
  lassign [::clock_arrival::measure clk] name pins means
  set arrivals [dict create]
  dict for {pin corners} $pins {
    if {[dict exists $corners slow]} {
      set inst [sta::sta_to_db_inst [$pin instance]]
      dict set arrivals [$inst getName] [expr {[dict get $corners slow] * 1e12}]
    }
  }
  return $arrivals
}

# Mean arrival over the named registers that have one
proc mean_of {arrivals names} {
  set sum 0.0
  set count 0
  foreach name $names {
    if {[dict exists $arrivals $name]} {
      set sum [expr {$sum + [dict get $arrivals $name]}]
      incr count
    }
  }
  if {!$count} {
    return ""
  }
  return [expr {$sum / $count}]
}

# Slow-corner arrival in ps at a pin given by its database pin
proc iterm_arrival {iterm} {
  set pin [sta::find_pin [$iterm getName /]]
  if {$pin eq "NULL" || $pin eq ""} {
    error "no timing pin for [$iterm getName /]"
  }
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $found clk slow]} {
    error "no clk arrival at [$iterm getName /]"
  }
  return [expr {[dict get $found clk slow] * 1e12}]
}

# Leaf buffers of the ungated register tree: buffers of the clk domain that
# drive register clock pins, other than the bank chains and the pads
proc register_leaves {root} {
  set leaves {}
  foreach net [clock_tree_nets $root] {
    if {[[clock_net_domain $net] getName] ne [$root getName]} {
      continue
    }
    set driver [clock_net_driver $net]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      continue
    }
    if {[string match "u_bank*_clkbuf_*" [$driver getName]] || [string match "clk_pad_*" [$driver getName]]} {
      continue
    }
    if {[llength [clock_net_registers $net]]} {
      lappend leaves $driver
    }
  }
  return $leaves
}

# ----------------------------------------------------------------------------
# Far leaves onto a near branch
# ----------------------------------------------------------------------------

# Moves each leaf buffer that stands more than reach um from the buffer that
# drives it onto a branch net whose driver stands within reach, the one whose
# arrival is nearest to the median leaf input arrival, when that brings the
# leaf's input nearer to the median. A branch net drives other leaf buffers
# and takes at most max_loads inputs. Repeaters left without a load are
# removed. Returns {moved removed}.
proc rehang_far_leaves {root reach max_loads} {
  set block [ord::get_db_block]
  set limit [expr {$reach * [$block getDbUnitsPerMicron]}]
  estimate_parasitics -placement
  sta::worst_slack_cmd max

  set leaves [register_leaves $root]
  set near_inputs {}
  set far {}
  foreach leaf $leaves {
    set input [$leaf findITerm A]
    set driver [clock_net_driver [$input getNet]]
    if {$driver eq ""} {
      continue
    }
    set arrival [iterm_arrival $input]
    if {[clock_distance [$leaf getLocation] [$driver getLocation]] > $limit} {
      lappend far [list $leaf $arrival]
    } else {
      lappend near_inputs $arrival
    }
  }
  if {![llength $near_inputs]} {
    error "no leaf buffer of [$root getName] stands near its driver"
  }
  set median [lindex [lsort -real $near_inputs] [expr {[llength $near_inputs] / 2}]]
  puts [format "Leaf buffers: %d, %d far from their driver, median input arrival of the near ones %.1f ps" \
    [llength $leaves] [llength $far] $median]

  set branches {}
  foreach leaf $leaves {
    set net [[$leaf findITerm A] getNet]
    if {$net in $branches} {
      continue
    }
    set driver [clock_net_driver $net]
    if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
      lappend branches $net
    }
  }
  set branch_arrivals [dict create]
  foreach net $branches {
    dict set branch_arrivals [$net getName] [iterm_arrival [[clock_net_driver $net] findITerm Y]]
  }

  set moved 0
  foreach far_leaf $far {
    lassign $far_leaf leaf current
    set input [$leaf findITerm A]
    set best ""
    set best_error [expr {abs($current - $median)}]
    foreach net $branches {
      if {$net eq [$input getNet] || [llength [$net getITerms]] > $max_loads} {
        continue
      }
      set driver [clock_net_driver $net]
      if {$driver eq $leaf || [clock_distance [$leaf getLocation] [$driver getLocation]] > $limit} {
        continue
      }
      set error [expr {abs([dict get $branch_arrivals [$net getName]] - $median)}]
      if {$error < $best_error} {
        set best $net
        set best_error $error
      }
    }
    if {$best eq ""} {
      continue
    }
    $input disconnect
    $input connect $best
    incr moved
  }
  set nets [clock_tree_nets $root]
  return [list $moved [remove_dead_clock_repeaters $nets]]
}

# ----------------------------------------------------------------------------
# Leaf delay trim
# ----------------------------------------------------------------------------

# Delay buffers at the input of a leaf buffer, placed beside it
set ::trim_names 0
proc insert_leaf_delay {leaf count master} {
  set block [ord::get_db_block]
  set row [expr {round($::top(row_height) * [$block getDbUnitsPerMicron])}]
  set input [$leaf findITerm A]
  set previous [$input getNet]
  lassign [$leaf getLocation] x y
  for {set i 0} {$i < $count} {incr i} {
    set name "clk_trim_$::trim_names"
    incr ::trim_names
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block "${name}_net"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $net
    $buffer setLocation $x [expr {$y + (($i % 2) ? -1 : 1) * (1 + $i / 2) * $row}]
    $buffer setPlacementStatus PLACED
    set previous $net
  }
  $input disconnect
  $input connect $previous
}

# Gives each leaf whose registers lead the upper part of their group by more
# than half a buffer the delay buffers that bring it there. Groups are given
# as {name iterms}, the loads of a pad point; the aim of a group is the
# register-weighted quantile of its leaves' mean arrivals. Returns the
# number of buffers inserted.
proc trim_leaves {root groups quantile per_buffer master} {
  set arrivals [register_arrivals]
  set group_of [dict create]
  foreach group $groups {
    lassign $group name iterms
    foreach register [registers_below $iterms] {
      dict set group_of $register $name
    }
  }
  set leaves_of [dict create]
  foreach net [clock_tree_nets $root] {
    set driver [clock_net_driver $net]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      continue
    }
    if {[string match "u_bank*_clkbuf_*" [$driver getName]] || [string match "clk_pad_*" [$driver getName]]} {
      continue
    }
    set names [lmap iterm [clock_net_registers $net] {[$iterm getInst] getName}]
    if {![llength $names] || ![dict exists $group_of [lindex $names 0]]} {
      continue
    }
    set mean [mean_of $arrivals $names]
    if {$mean eq ""} {
      continue
    }
    dict lappend leaves_of [dict get $group_of [lindex $names 0]] [list $driver $mean [llength $names]]
  }

  set inserted 0
  dict for {name leaves} $leaves_of {
    set sorted [lsort -real -index 1 $leaves]
    set total 0
    foreach leaf $sorted {
      incr total [lindex $leaf 2]
    }
    set running 0
    set aim [lindex $sorted end 1]
    foreach leaf $sorted {
      incr running [lindex $leaf 2]
      if {$running >= $quantile * $total} {
        set aim [lindex $leaf 1]
        break
      }
    }
    set count_leaves 0
    foreach leaf $sorted {
      lassign $leaf driver mean
      set count [expr {int(round(($aim - $mean) / $per_buffer))}]
      if {$count < 1} {
        continue
      }
      insert_leaf_delay $driver $count $master
      incr inserted $count
      incr count_leaves
    }
    puts [format "Leaf trim of %s: aim %.1f ps at SS, %d of %d leaves from %.1f ps, %d buffers so far" \
      $name $aim $count_leaves [llength $sorted] [lindex $sorted 0 1] $inserted]
  }
  return $inserted
}

# ----------------------------------------------------------------------------
# Half registers on their own hub
# ----------------------------------------------------------------------------

# Moves every register of a half's broadcast and merge units that hangs on a
# leaf outside its own half's tree onto a leaf buffer net below its hub
# within reach um, the one whose registers' mean arrival is nearest the mean
# of the half's registers. hubs is a dict of side to hub net. Returns
# {moved left}, the registers moved and those with no leaf within reach.
proc hang_on_own_half {hubs reach} {
  set block [ord::get_db_block]
  set limit [expr {$reach * [$block getDbUnitsPerMicron]}]
  set arrivals [register_arrivals]
  set moved 0
  set left 0
  dict for {side hub} $hubs {
    set leaves {}
    set names {}
    set half_registers {}
    foreach net [clock_tree_nets $hub] {
      set driver [clock_net_driver $net]
      if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
        continue
      }
      if {[string match "u_bank*_clkbuf_*" [$driver getName]]} {
        continue
      }
      lappend names [$net getName]
      set registers [lmap iterm [clock_net_registers $net] {[$iterm getInst] getName}]
      set mean [mean_of $arrivals $registers]
      if {$mean ne ""} {
        lappend leaves [list $net [$driver getLocation] $mean]
        lappend half_registers {*}$registers
      }
    }
    set half_mean [mean_of $arrivals $half_registers]
    foreach inst [$block getInsts] {
      if {![regexp "^u_(merge\\.u_|broadcast_)$side\[./\]" [$inst getName]]} {
        continue
      }
      set iterm [$inst findITerm CLK]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        continue
      }
      set net [$iterm getNet]
      if {[$net getName] in $names} {
        continue
      }
      set driver [clock_net_driver $net]
      if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
        continue
      }
      set best ""
      set best_error 1e9
      foreach leaf $leaves {
        lassign $leaf leaf_net point mean
        if {[clock_distance [$inst getLocation] $point] > $limit} {
          continue
        }
        set error [expr {abs($mean - $half_mean)}]
        if {$error < $best_error} {
          set best $leaf_net
          set best_error $error
        }
      }
      if {$best eq ""} {
        incr left
        continue
      }
      $iterm disconnect
      $iterm connect $best
      incr moved
    }
  }
  return [list $moved $left]
}
