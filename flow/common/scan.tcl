# ============================================================================
# scan.tcl    Scan flop swap and chain stitching by location
# ============================================================================

# scan_replace fails on ASAP7, so the flops are swapped and stitched in the
# database. SDFHxN is DFFHQNxN with a scan multiplexer in front, so it has
# the same pins plus SE and SI. No ASAP7 scan flop has an asynchronous reset.

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

# Replaces every DFFHQNxN by SDFHxN of the same flavour, with SE on the net
# of the enable port and SI on the flop's own QN until the chains are
# stitched. Returns the number of flops swapped.
proc scan_swap_flops {enable_port} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_bterm [$block findBTerm $enable_port]
  if {$enable_bterm eq "NULL" || [$enable_bterm getNet] eq "NULL"} {
    error "scan enable port $enable_port is missing or unconnected"
  }
  set enable_net [$enable_bterm getNet]

  set swapped 0
  foreach flop [$block getInsts] {
    set master_name [[$flop getMaster] getName]
    if {![regexp {^DFFHQNx(\d+)_ASAP7_75t_(\w+)$} $master_name -> drive flavour]} {
      continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    if {$scan_master eq "NULL"} {
      error "no scan twin SDFHx${drive}_ASAP7_75t_$flavour for [$flop getName]"
    }

    set name [$flop getName]
    set nets [dict create]
    foreach iterm [$flop getITerms] {
      if {[$iterm getSigType] in {SIGNAL CLOCK}} {
        dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    if {![dict exists $nets QN] || [dict get $nets QN] eq "NULL"} {
      error "flop $name drives nothing"
    }
    $flop rename "${name}__swapped"
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    if {$scan_flop eq "NULL"} {
      error "could not create the scan flop $name"
    }
    odb::dbInst_destroy $flop

    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_flop findITerm $pin] connect $net
      }
    }
    [$scan_flop findITerm SE] connect $enable_net
    [$scan_flop findITerm SI] connect [dict get $nets QN]
    incr swapped
  }
  return $swapped
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

proc scan_location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] \
               [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The instance that drives a flop's clock pin, or the clock port's name.
# Before the tree is built this is the flop's clock gate, if it has one.
proc scan_clock_source {flop} {
  set net [[$flop findITerm CLK] getNet]
  if {$net eq "NULL"} {
    error "scan flop [$flop getName] has no clock"
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      return [[$iterm getInst] getName]
    }
  }
  return [$net getName]
}

# Serpentine order of placed entries {x y flop}, in columns of column um
# (database units) from west_x, down the first column from the north edge.
proc scan_serpentine {entries west_x column} {
  set keyed {}
  foreach entry $entries {
    lassign $entry x y flop
    set band [expr {($x - $west_x) / $column}]
    set height [expr {$band % 2 == 0 ? -$y : $y}]
    lappend keyed [list $band $height $flop]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

# Joins the scan flops into one chain per pair of ports, in the order of the
# lists. The flops are cut into groups of equal size from west to east, and
# each group is walked in columns of column_width um, down the first column
# from the north edge, up the next and so on. Returns the chain lengths.
#
# With by_clock set, the flops of a chain that share a clock gate are kept
# together, one gate group after the other in the order of their first
# flop, and each gate group is walked in the same serpentine. A shift hop
# between two leaves of one gate sees little skew, while one between gates
# sees the full skew of two gated branches and needs hold buffers.
proc scan_stitch_chains {flops in_ports out_ports column_width {by_clock 0}} {
  set block [ord::get_db_block]
  set chains [llength $in_ports]
  if {$chains == 0 || $chains != [llength $out_ports]} {
    error "scan ports: [llength $in_ports] inputs against [llength $out_ports] outputs"
  }
  set dbu [$block getDbUnitsPerMicron]
  set column [expr {int($column_width * $dbu)}]

  set placed {}
  foreach flop $flops {
    if {![$flop isPlaced]} {
      error "scan flop [$flop getName] is not placed"
    }
    lappend placed [concat [scan_location $flop] [list $flop]]
  }
  set placed [lsort -integer -index 0 $placed]

  set lengths {}
  set total [llength $placed]
  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $total / $chains}]
    set last [expr {($chain + 1) * $total / $chains - 1}]
    set group [lrange $placed $first $last]
    if {![llength $group]} {
      error "scan chain $chain has no flops"
    }

    # Serpentine order, by clock gate if asked
    set west [lindex $group 0 0]
    set ordered [scan_serpentine $group $west $column]
    if {$by_clock} {
      set position [dict create]
      set index 0
      foreach flop $ordered {
        dict set position $flop $index
        incr index
      }
      set gated [dict create]
      foreach entry $group {
        dict lappend gated [scan_clock_source [lindex $entry 2]] $entry
      }
      set firsts {}
      dict for {source entries} $gated {
        set walk [scan_serpentine $entries $west $column]
        set first $index
        foreach flop $walk {
          set first [expr {min($first, [dict get $position $flop])}]
        }
        lappend firsts [list $first $walk]
      }
      set ordered {}
      foreach entry [lsort -integer -index 0 $firsts] {
        lappend ordered {*}[lindex $entry 1]
      }
    }

    # Port, flops, port
    set in_bterm [$block findBTerm [lindex $in_ports $chain]]
    set out_bterm [$block findBTerm [lindex $out_ports $chain]]
    if {$in_bterm eq "NULL" || $out_bterm eq "NULL"} {
      error "scan ports [lindex $in_ports $chain] and [lindex $out_ports $chain] must both exist"
    }
    set previous [$in_bterm getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block [lindex $in_ports $chain]]
      $in_bterm connect $previous
    }
    foreach flop $ordered {
      set scan_in [$flop findITerm SI]
      $scan_in disconnect
      $scan_in connect $previous
      set previous [[$flop findITerm QN] getNet]
    }
    scan_drive_port $out_bterm $previous
    lappend lengths [llength $ordered]
  }
  return $lengths
}

# A chain must not end on the first stage of a synchronizer, whose output
# may feed only the second stage, so such a flop is moved away from the end.
proc end_off_synchronizer {flops} {
  for {set i [expr {[llength $flops] - 1}]} {$i >= 0} {incr i -1} {
    if {![regexp {u_sync\w*\.meta} [[lindex $flops $i] getName]]} {
      set last [lindex $flops $i]
      return [concat [lreplace $flops $i $i] [list $last]]
    }
  }
  error "every flop of the chain is a synchronizer's first stage"
}

# Drives an output port from the chain's last QN in place of its tie cell,
# through the port buffer when placement has added one, and removes the tie
# cell once nothing else reads it.
#
# Placement buffers only the ports that logic drives, so a port tied low
# until stitching gets no buffer. One is added here, at the port, because
# a flop must not drive a port straight.
proc scan_drive_port {bterm net} {
  set block [ord::get_db_block]
  set old [$bterm getNet]
  set sink ""
  if {$old ne "NULL"} {
    foreach iterm [$old getITerms] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getIoType] eq "OUTPUT"
          && [string match BUF* [[$inst getMaster] getName]]} {
        set sink [$inst findITerm A]
        set old [$sink getNet]
      }
    }
  }
  if {$sink eq ""} {
    set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
    set name [string map {[ _ ] {}} [$bterm getName]]
    set buffer [odb::dbInst_create $block $master "${name}_buffer"]
    if {$buffer eq "NULL"} {
      error "could not create the port buffer of [$bterm getName]"
    }
    set port_net [odb::dbNet_create $block "${name}_port"]
    if {$old ne "NULL"} {
      $bterm disconnect
    }
    $bterm connect $port_net
    [$buffer findITerm Y] connect $port_net
    set pins [$bterm getBPins]
    if {[llength $pins] && [[lindex $pins 0] getBBox] ne "NULL"} {
      set box [[lindex $pins 0] getBBox]
      set core [$block getCoreArea]
      set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [$master getWidth])}]
      set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [$master getHeight])}]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
    }
    set sink [$buffer findITerm A]
  }
  $sink disconnect
  $sink connect $net
  if {$old eq "NULL" || $old eq $net || [llength [$old getBTerms]]} {
    return
  }
  set drivers {}
  foreach iterm [$old getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "OUTPUT"} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  foreach inst $drivers {
    if {[string match TIE* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  odb::dbNet_destroy $old
}
