# ============================================================================
# port_clocks.tcl    Port and reset register leaves on extracted arrivals
# ============================================================================

# The tree step balances on estimated wires. After routing, the leaves of
# run signoff_run_1 came out up to 45 ps from their estimate, which left
# u_key_pipe.input_key[18] 57.8 ps behind the mean at SS and the core reset
# register on a late leaf. Here, on the extracted arrivals, a leaf whose
# port registers lead the mean of the top's registers by more than
# port_clock_reach takes delay buffers at its input, a port register that
# trails it by as much moves onto the leaf within leaf_reach um whose
# registers are nearest the mean, and the core reset register takes the
# earliest leaf within reach. The guard of 10 ps inside the limit of 50 ps
# covers the routing and extraction of the changed nets.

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

# Registers behind an input port or ahead of an output port in mode func.
# The resets, the scan enable, the scan ports (limit of 0.5 ns in mode
# shift) and the register port (reg_clk) are left out.
set port_regs {}
foreach port [get_ports -filter "direction == input"] {
  if {[get_full_name $port] in {clk rst_n scan_en} || [string match scan_in* [get_full_name $port]]} {
    continue
  }
  foreach cell [get_fanout -from $port -endpoints_only -only_cells] {
    lappend port_regs [[sta::sta_to_db_inst $cell] getName]
  }
}
foreach port [get_ports -filter "direction == output"] {
  if {[string match scan_out* [get_full_name $port]]} {
    continue
  }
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

# Every arrival is read ahead of the first change, since a changed net
# loses its extracted parasitics.
set mean [mean_arrival]
set leaves [leaf_arrivals]
set offsets [dict create]
foreach name $port_regs {
  dict set offsets $name [expr {[arrival_ps [dict get $clk_pins $name]] - $mean}]
}
puts [format "Port registers of clk: %d, mean clock arrival of the top's registers %.1f ps" \
  [llength $port_regs] $mean]

# Leading port registers: their leaf is delayed as a whole, by BUFx4 of
# about 24 ps each at SS at the input of its buffer, on the mean offset of
# its leading port registers, so that the other registers of the leaf keep
# their place beside it.
set leading [dict create]
foreach name $port_regs {
  set offset [dict get $offsets $name]
  if {$offset < -$port_clock_reach} {
    set net [[[[ord::get_db_block] findInst $name] findITerm CLK] getNet]
    dict lappend leading [$net getName] $offset
  }
}

set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set delayed 0
set name_index 0
dict for {net_name leads} $leading {
  set lead [expr {-[tcl::mathop::+ {*}$leads] / [llength $leads]}]
  set count [expr {int(round($lead / 24.0))}]
  set driver [clock_net_driver [$block findNet $net_name]]
  if {$count < 1 || $driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
    puts [format "Leaf %s: %d port registers lead the mean by %.1f ps, not delayed" \
      $net_name [llength $leads] $lead]
    continue
  }
  set input [$driver findITerm A]
  set previous [$input getNet]
  lassign [$driver getLocation] x y
  for {set i 0} {$i < $count} {incr i} {
    # A later pass finds the buffers of the pass before under these names.
    while {[$block findInst "clk_port_delay_$name_index"] ne "NULL"
           || [$block findNet "clk_port_delay_${name_index}_net"] ne "NULL"} {
      incr name_index
    }
    set name "clk_port_delay_$name_index"
    set buffer [odb::dbInst_create $block $delay_master $name]
    set net [odb::dbNet_create $block "${name}_net"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set previous $net
    incr delayed
  }
  $input disconnect
  $input connect $previous
  puts [format "Leaf %s: %d port registers lead the mean by %.1f ps, %d delay buffers" \
    $net_name [llength $leads] $lead $count]
}

# Trailing port registers move one by one, at most four onto any leaf. The
# core reset register is left to its own step below.
set added [dict create]
set moved 0
foreach name $port_regs {
  set offset [dict get $offsets $name]
  if {$offset <= $port_clock_reach || [string match {u_reset.u_sync_reset.q*} $name]} {
    continue
  }
  set open_leaves [dict filter $leaves script {net entry} {
    expr {![dict exists $added $net] || [dict get $added $net] < 4}
  }]
  set leaf [best_leaf $name $open_leaves [list arrival [list expr "abs(\$arrival - $mean)"]]]
  if {$leaf eq "" || abs([lindex [dict get $leaves $leaf] 0] - $mean) >= abs($offset)} {
    puts [format "Port register %s at %+.1f ps from the mean, no nearer leaf within %.0f um" \
      $name $offset $leaf_reach]
    continue
  }
  move_clock_pin $name $leaf
  dict incr added $leaf
  incr moved
  puts [format "Port register %s at %+.1f ps from the mean: moved to %s at %+.1f ps" \
    $name $offset $leaf [expr {[lindex [dict get $leaves $leaf] 0] - $mean}]]
}
puts "Delay buffers at leaves of leading port registers: $delayed; trailing port registers moved: $moved"

# ----------------------------------------------------------------------------
# Core reset register
# ----------------------------------------------------------------------------

# The output register of the core reset synchronizer launches into the
# control logic across the whole strip, over 800 ps of logic at SS, while
# its loads that matter for hold are the register stages beside it. It
# takes the earliest leaf within reach, and, since it also counts as a port
# register, no leaf that leads the mean by more than port_clock_reach. Hold
# repair below sees the result.
set reset_regs [lmap pin [get_pins -quiet u_reset.u_sync_reset.q*/CLK] {
  [sta::sta_to_db_pin $pin] getInst
}]
if {[llength $reset_regs] != 1} {
  error "expected one core reset output register, found [llength $reset_regs]"
}
set reset_reg [[lindex $reset_regs 0] getName]
set reset_arrival [expr {$mean + [dict get $offsets $reset_reg]}]
set floor [expr {$mean - $port_clock_reach}]
set leaf [best_leaf $reset_reg $leaves [list arrival [list expr "\$arrival < $floor ? 1e9 : \$arrival"]]]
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
