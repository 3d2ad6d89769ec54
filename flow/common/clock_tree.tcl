# ============================================================================
# clock_tree.tcl    Clock net walk and stray sink split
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
