# ============================================================================
# port_clocks.tcl    Port register clock arrival centred on the mean
# ============================================================================

# Every port register must take its clock within 50 ps of the mean arrival
# of all registers. After the tree of run bank_final_5, the registers of
# five leaves near the centre of the spine edge led the mean by up to
# 51.6 ps at SS, and col_out[0] and col_out[1], each on a stray buffer of its
# own 40 um from their leaf, trailed it by 56.5 ps. A threshold swap keeps
# the wires, so every clock buffer that does not lead to those leaves goes to
# the SLVT flavour of its cell, which moves the mean earlier, and a port register
# that still trails by more than the guard hangs on its leaf net again
# without its stray buffer. The guard of 10 ps inside the limit covers the
# routing and extraction of the changed clock nets.

source [file join [file dirname [info script]] .. common clock_tree.tcl]

set port_clock_limit 50.0
set port_clock_guard 10.0
set port_clock_reach [expr {$port_clock_limit - $port_clock_guard}]

# Registers with a port budget. The reset and the scan enable reach every
# register and are left out.
proc port_registers {} {
  set cells {}
  foreach port [get_ports -filter "direction == input"] {
    set name [get_full_name $port]
    if {$name in {clk rst_n scan_en}} {
      continue
    }
    foreach cell [get_fanout -from $port -endpoints_only -only_cells] {
      lappend cells [get_full_name $cell]
    }
  }
  foreach port [get_ports -filter "direction == output"] {
    foreach cell [get_fanin -to $port -startpoints_only -only_cells] {
      lappend cells [get_full_name $cell]
    }
  }
  set registers {}
  foreach name [lsort -unique $cells] {
    set pin [get_pins -quiet "$name/CLK"]
    if {$pin ne ""} {
      dict set registers $name $pin
    }
  }
  return $registers
}

# Mean clock arrival in ps over the clock pins of all registers
proc mean_arrival {} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival]} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  return [expr {$sum / $count}]
}

proc clock_driver {pin} {
  set net [[sta::sta_to_db_pin $pin] getNet]
  return [[$net getFirstOutput] getInst]
}

# Port registers further from the mean than the reach, as {name offset}
proc port_clock_outliers {registers} {
  set mean [mean_arrival]
  set outliers {}
  dict for {name pin} $registers {
    set offset [expr {[get_property $pin arrival_max_rise] - $mean}]
    if {abs($offset) > $::port_clock_reach} {
      lappend outliers [list $name $offset]
    }
  }
  return $outliers
}

set port_regs [port_registers]
puts [format "Port registers: %d, mean clock arrival %.1f ps" [dict size $port_regs] [mean_arrival]]

# Buffers of leading port registers kept, with every buffer above them
set block [ord::get_db_block]
set kept {}
foreach outlier [port_clock_outliers $port_regs] {
  lassign $outlier name offset
  if {$offset >= 0} {
    continue
  }
  set inst [clock_driver [dict get $port_regs $name]]
  while {$inst ne "NULL" && [$inst getName] ni $kept} {
    lappend kept [$inst getName]
    set input [[$inst getMaster] findMTerm A]
    if {$input eq "NULL"} {
      break
    }
    set inst [[[$inst findITerm A] getNet] getFirstOutput]
    if {$inst ne "NULL"} {
      set inst [$inst getInst]
    }
  }
}
puts "Clock buffers kept for leading port registers: [llength $kept]"

# Trailing port registers back on their leaf net
foreach outlier [port_clock_outliers $port_regs] {
  lassign $outlier name offset
  if {$offset < 0} {
    continue
  }
  set iterm [sta::sta_to_db_pin [dict get $port_regs $name]]
  set buffer [clock_driver [dict get $port_regs $name]]
  if {[llength [[$iterm getNet] getITerms]] != 2} {
    puts [format "%s trails the mean by %.1f ps, with no stray buffer of its own" $name $offset]
    continue
  }
  set leaf_net [[[$buffer findITerm A] getNet] getName]
  set stray_net [[$iterm getNet] getName]
  disconnect_pin $stray_net "$name/CLK"
  disconnect_pin $stray_net "[$buffer getName]/Y"
  disconnect_pin $leaf_net "[$buffer getName]/A"
  delete_instance [$buffer getName]
  delete_net $stray_net
  connect_pin $leaf_net "$name/CLK"
  puts [format "%s trailed the mean by %.1f ps: moved to %s" $name $offset $leaf_net]
}

# Height of each buffer of the tree above the registers, as a dict of
# buffer name to height
proc buffer_heights {root} {
  set heights [dict create]
  set changed 1
  while {$changed} {
    set changed 0
    foreach net [clock_tree_nets $root] {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        continue
      }
      set height 0
      foreach iterm [$net getITerms] {
        set name [[$iterm getInst] getName]
        if {[$iterm isInputSignal] && [dict exists $heights $name]} {
          set height [expr {max($height, [dict get $heights $name] + 1)}]
        }
      }
      set name [[$driver getInst] getName]
      if {![dict exists $heights $name] || [dict get $heights $name] != $height} {
        dict set heights $name $height
        set changed 1
      }
    }
  }
  return $heights
}

# Cells are changed through the timer, which keeps the parasitics of the
# nets that change in step.
proc swap_flavour {names from to} {
  foreach name $names {
    set inst [[ord::get_db_block] findInst $name]
    set master [string map [list $from $to] [[$inst getMaster] getName]]
    if {[[ord::get_db] findMaster $master] ne "NULL"} {
      replace_cell [get_cells $name] $master
    }
  }
}

# Lowest offset and highest offset of the port registers from the mean
proc port_clock_window {registers} {
  set mean [mean_arrival]
  set low 1e9
  set high -1e9
  dict for {name pin} $registers {
    set offset [expr {[get_property $pin arrival_max_rise] - $mean}]
    set low [expr {min($low, $offset)}]
    set high [expr {max($high, $offset)}]
  }
  return [list $low $high]
}

# Every other buffer goes to its SLVT flavour, one height at a time from the
# registers up, until the leading port registers are within reach. A height
# that brings the leading ones no closer, or pushes the trailing ones past
# the reach, is taken back.
set heights [buffer_heights [$block findNet clk]]
set top_height [tcl::mathfunc::max {*}[dict values $heights]]
lassign [port_clock_window $port_regs] low high
puts [format "Port registers from %+.1f to %+.1f ps of the mean" $low $high]
for {set height 0} {$height <= $top_height && $low < -$port_clock_reach} {incr height} {
  set names {}
  dict for {name level} $heights {
    set master [[[$block findInst $name] getMaster] getName]
    if {$level == $height && $name ni $kept && [string match *_75t_L $master]} {
      lappend names $name
    }
  }
  swap_flavour $names _75t_L _75t_SL
  lassign [port_clock_window $port_regs] next_low next_high
  if {$next_low <= $low || ($next_high > $port_clock_reach && $next_high > $high)} {
    swap_flavour $names _75t_SL _75t_L
    puts [format "Height %d: %d buffers would leave the port registers at %+.1f to %+.1f ps, kept" \
      $height [llength $names] $next_low $next_high]
    break
  }
  lassign [list $next_low $next_high] low high
  puts [format "Height %d: %d buffers to SLVT, port registers from %+.1f to %+.1f ps" \
    $height [llength $names] $low $high]
}

foreach outlier [port_clock_outliers $port_regs] {
  puts [format "Port register %s still %+.1f ps from the mean" {*}$outlier]
}
puts [format "Mean clock arrival after the change %.1f ps" [mean_arrival]]

# The changed cells and nets left the estimator's state stale, and repair
# stopped with EST-0104 (run bank_eco_3). Every net is estimated again and
# the extracted parasitics are read over the estimates once more.
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner [file join $::env(RESULTS_DIR) eco_before.spef]
}
