# ============================================================================
# port_clocks.tcl    Port and reset register leaves on extracted arrivals
# ============================================================================

# The tree step balances on estimated wires. After routing, the leaves of
# run signoff_run_1 came out up to 45 ps from their estimate, which left
# u_key_pipe.input_key[18] 57.8 ps behind the mean at SS and the core reset
# register on a late leaf. Here, on the extracted arrivals, each port
# register of clk that stands more than port_clock_reach from the mean of
# the top's registers moves onto the leaf within leaf_reach um whose
# registers are nearest the mean. The guard of 10 ps inside the limit of
# 50 ps covers the routing and extraction of the changed nets.

source [file join [file dirname [info script]] .. common clock_tree.tcl]

set port_clock_limit 50.0
set port_clock_guard 10.0
set port_clock_reach [expr {$port_clock_limit - $port_clock_guard}]
set leaf_reach       45.0

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Clock pins of the top's registers on clk, as a dict of instance to pin
set clk_pins [dict create]
foreach pin [all_registers -clock clk -clock_pins] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  dict set clk_pins [$inst getName] $pin
}

# The platform's time unit is the picosecond.
proc arrival_ps {pin} {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} {
    error "no clock arrival at [get_full_name $pin]"
  }
  return $arrival
}

proc mean_arrival {} {
  set sum 0.0
  dict for {name pin} $::clk_pins {
    set sum [expr {$sum + [arrival_ps $pin]}]
  }
  return [expr {$sum / [dict size $::clk_pins]}]
}

# Leaf nets of clk with their mean register arrival, driver location and
# clock domain (the net below the last clock gate), as a dict of net name
# to {arrival x y domain}
proc leaf_arrivals {} {
  set leaves [dict create]
  foreach net [clock_tree_nets [[ord::get_db_block] findNet clk]] {
    set domain [[clock_net_domain $net] getName]
    set driver [clock_net_driver $net]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      continue
    }
    set registers [clock_net_registers $net]
    if {[llength $registers] < 3} {
      continue
    }
    set sum 0.0
    foreach iterm $registers {
      set sum [expr {$sum + [arrival_ps [dict get $::clk_pins [[$iterm getInst] getName]]]}]
    }
    lassign [$driver getLocation] x y
    dict set leaves [$net getName] [list [expr {$sum / [llength $registers]}] $x $y $domain]
  }
  return $leaves
}

# Moves a register's clock pin onto another net; a stray buffer left
# without a load goes with its net
proc move_clock_pin {name net_name} {
  set block [ord::get_db_block]
  set iterm [[$block findInst $name] findITerm CLK]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect [$block findNet $net_name]
  if {[llength [$old getITerms]] == 1} {
    set driver [clock_net_driver $old]
    if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $old
    }
  }
}

# The leaf of a register's own clock domain within reach that best meets a
# score, or ""
proc best_leaf {name leaves score} {
  set inst [[ord::get_db_block] findInst $name]
  set current [[$inst findITerm CLK] getNet]
  set domain [[clock_net_domain $current] getName]
  set limit [expr {$::leaf_reach * $::dbu}]
  set best ""
  set best_score 1e9
  dict for {net entry} $leaves {
    lassign $entry arrival x y leaf_domain
    if {$net eq [$current getName] || $leaf_domain ne $domain
        || [clock_distance [$inst getLocation] [list $x $y]] > $limit} {
      continue
    }
    set value [apply $score $arrival]
    if {$value < $best_score} {
      set best $net
      set best_score $value
    }
  }
  return $best
}

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------

# Registers behind an input port or ahead of an output port. The resets,
# the scan enable and the register port (reg_clk) are left out.
set port_regs {}
foreach port [get_ports -filter "direction == input"] {
  if {[get_full_name $port] in {clk rst_n scan_en}} {
    continue
  }
  foreach cell [get_fanout -from $port -endpoints_only -only_cells] {
    lappend port_regs [[sta::sta_to_db_inst $cell] getName]
  }
}
foreach port [get_ports -filter "direction == output"] {
  foreach cell [get_fanin -to $port -startpoints_only -only_cells] {
    lappend port_regs [[sta::sta_to_db_inst $cell] getName]
  }
}
set names $port_regs
set port_regs {}
foreach name [lsort -unique $names] {
  if {[dict exists $clk_pins $name]} {
    lappend port_regs $name
  }
}

set mean [mean_arrival]
set leaves [leaf_arrivals]
puts [format "Port registers of clk: %d, mean clock arrival of the top's registers %.1f ps" \
  [llength $port_regs] $mean]
set moved 0
foreach name $port_regs {
  set offset [expr {[arrival_ps [dict get $clk_pins $name]] - $mean}]
  if {abs($offset) <= $port_clock_reach} {
    continue
  }
  set leaf [best_leaf $name $leaves [list arrival [list expr "abs(\$arrival - $mean)"]]]
  if {$leaf eq "" || abs([lindex [dict get $leaves $leaf] 0] - $mean) >= abs($offset)} {
    puts [format "Port register %s at %+.1f ps from the mean, no nearer leaf within %.0f um" \
      $name $offset $leaf_reach]
    continue
  }
  move_clock_pin $name $leaf
  incr moved
  puts [format "Port register %s at %+.1f ps from the mean: moved to %s at %+.1f ps" \
    $name $offset $leaf [expr {[lindex [dict get $leaves $leaf] 0] - $mean}]]
}
puts "Moved $moved port registers"

# ----------------------------------------------------------------------------
# Core reset register
# ----------------------------------------------------------------------------

# The output register of the core reset synchronizer launches into the
# control logic across the whole strip, about 800 ps of logic at SS, while
# its one load of its own clock domain that matters for hold is the
# register stage beside it. It takes the earliest leaf within reach; hold
# repair below sees the result.
set reset_regs [lmap pin [get_pins -quiet u_reset.u_sync_reset.q*/CLK] {
  [sta::sta_to_db_pin $pin] getInst
}]
set reset_regs [lmap inst $reset_regs {$inst getName}]
if {[llength $reset_regs] != 1} {
  error "expected one core reset output register, found [llength $reset_regs]"
}
set reset_reg [lindex $reset_regs 0]
set reset_arrival [arrival_ps [dict get $clk_pins $reset_reg]]
set leaf [best_leaf $reset_reg $leaves {arrival {expr {$arrival}}}]
if {$leaf ne "" && [lindex [dict get $leaves $leaf] 0] < $reset_arrival - 5.0} {
  move_clock_pin $reset_reg $leaf
  puts [format "Core reset register %s at %.1f ps: moved to %s at %.1f ps" \
    $reset_reg $reset_arrival $leaf [lindex [dict get $leaves $leaf] 0]]
} else {
  puts [format "Core reset register %s at %.1f ps: no earlier leaf within %.0f um" \
    $reset_reg $reset_arrival $leaf_reach]
}

# The changed nets left the estimator's state stale, so every net is
# estimated again and the extracted parasitics are read over the estimates.
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner [file join $::env(RESULTS_DIR) eco_before$::eco_tag.spef]
}
puts [format "Mean clock arrival after the moves %.1f ps" [mean_arrival]]
