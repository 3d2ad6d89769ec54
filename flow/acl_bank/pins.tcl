# ============================================================================
# pins.tcl    Signal pins of the bank along its spine edge
# ============================================================================

source [file join [file dirname [info script]] geometry.tcl]

# ----------------------------------------------------------------------------
# Free M5 tracks on the north edge
# ----------------------------------------------------------------------------

# A track is free when it clears every M5 strap pair by the pin half-width
# and the M5 spacing, with some margin. The pairs repeat at the M5 pitch,
# and the extra pairs of the pin channels at the macro pair pitch.
set strap_span  [expr {2 * $::bank(m5_width) + $::bank(m5_spacing)}]
set clearance   0.1
set strap_rows  [list [list $::bank(m5_offset) $::bank(m5_pitch)]]
foreach offset $::bank(m5_channel_offsets) {
  lappend strap_rows [list $offset $::bank(pair_pitch)]
}
set ::pin_tracks {}
for {set x [expr {$::bank(track_offset) + 20 * $::bank(track_pitch)}]} \
    {$x < $::bank(width) - 1.0} {set x [expr {$x + $::bank(track_pitch)}]} {
  set free 1
  foreach row $strap_rows {
    lassign $row offset pitch
    set strap_start [expr {$::bank(core_left) + $offset - $::bank(m5_width) / 2}]
    set into_pitch [expr {fmod($x - $strap_start, $pitch)}]
    if {$into_pitch < 0} {
      set into_pitch [expr {$into_pitch + $pitch}]
    }
    if {$into_pitch <= $strap_span + $clearance || $into_pitch >= $pitch - $clearance} {
      set free 0
    }
  }
  if {$free} {
    lappend ::pin_tracks [format %.3f $x]
  }
}
set ::used_tracks [dict create]

proc place_edge_pin {name x} {
  if {[dict exists $::used_tracks $x]} {
    error "pin $name: track at $x um already holds [dict get $::used_tracks $x]"
  }
  dict set ::used_tracks $x $name
  place_pin -pin_name $name -layer $::bank(pin_layer) \
    -location [list $x $::bank(height)] \
    -pin_size [list 0.024 $::bank(pin_depth)] -force_to_die_boundary
}

# Places pins west to east from the first free track at or after start_x, at
# least one pin pitch apart, and returns the x of the last one.
proc place_pin_run {names start_x} {
  set x [expr {$start_x - 0.001}]
  foreach name $names {
    set found ""
    foreach track $::pin_tracks {
      if {$track > $x} {
        set found $track
        break
      }
    }
    if {$found eq ""} {
      error "pin $name: no free track east of $x um"
    }
    place_edge_pin $name $found
    set x [expr {$found + $::bank(pin_pitch) - 0.001}]
  }
  return $x
}

# The same, east to west from the first free track at or before start_x.
proc place_pin_run_west {names start_x} {
  set x [expr {$start_x + 0.001}]
  foreach name $names {
    set found ""
    foreach track [lreverse $::pin_tracks] {
      if {$track < $x} {
        set found $track
        break
      }
    }
    if {$found eq ""} {
      error "pin $name: no free track west of $x um"
    }
    place_edge_pin $name $found
    set x [expr {$found - $::bank(pin_pitch) + 0.001}]
  }
}

proc bus_bits {name first last} {
  set bits {}
  for {set i $first} {$i <= $last} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# ----------------------------------------------------------------------------
# Clock at the middle of the edge
# ----------------------------------------------------------------------------

set middle [expr {$::bank(width) / 2}]
set clock_track ""
foreach track $::pin_tracks {
  if {$clock_track eq "" || abs($track - $middle) < abs($clock_track - $middle)} {
    set clock_track $track
  }
}
if {abs($clock_track - $middle) > 0.05} {
  error "no free M5 track at the middle of the north edge"
}
place_edge_pin clk $clock_track

# ----------------------------------------------------------------------------
# Control, entry and result pins around the clock
# ----------------------------------------------------------------------------

# Inputs that reach every chunk or the entry macro sit west of clk, and the
# result and entry read-out east of it. Chain 1 ends and chain 2 starts here.
set west_of_clock [concat \
  scan_out\[1\] scan_en rst_n lk_valid up_row_read up_row_write \
  [bus_bits up_col_src 0 6] col_in_valid [bus_bits col_in_index 0 6] \
  up_set [bus_bits up_set_index 0 6] up_clear [bus_bits up_clear_index 0 6] \
  up_entry_read up_entry_write [bus_bits up_entry_addr 0 6] \
  [bus_bits up_entry_wdata 0 29]]
set east_of_clock [concat \
  hit_valid hit_match [bus_bits hit_index 0 6] [bus_bits hit_action 0 15] \
  [bus_bits up_rdata 0 29] scan_in\[2\]]
place_pin_run_west [lreverse $west_of_clock] [expr {$clock_track - $::bank(pin_pitch)}]
place_pin_run $east_of_clock [expr {$clock_track + $::bank(pin_pitch)}]

# ----------------------------------------------------------------------------
# Key and column bits over their pin channels
# ----------------------------------------------------------------------------

# Channel p serves chunks 2p and 2p+1, and so their key bytes and column bits.
for {set pair 0} {$pair < $::bank(chunk_count) / 2} {incr pair} {
  set west [expr {2 * $pair}]
  set east [expr {2 * $pair + 1}]
  set names [concat \
    [bus_bits lk_key [expr {8 * $west}] [expr {8 * $west + 7}]] \
    col_in_bits\[$west\] col_out\[$west\] col_out\[$east\] col_in_bits\[$east\] \
    [bus_bits lk_key [expr {8 * $east}] [expr {8 * $east + 7}]]]
  set channel_middle [expr {$::bank(row_x) + $pair * $::bank(pair_pitch)
                            + $::bank(macro_width) + $::bank(channel_width) / 2}]
  set span [expr {([llength $names] - 1) * $::bank(pin_pitch) * 1.1}]
  place_pin_run $names [expr {$channel_middle - $span / 2}]
}

# ----------------------------------------------------------------------------
# Chain ends at the quarters of the edge
# ----------------------------------------------------------------------------

# Chain q runs through the q-th quarter of the bank from west to east.
set quarter [expr {$::bank(width) / $::bank(scan_chains)}]
place_pin_run scan_in\[0\]  2.0
place_pin_run scan_out\[0\] [expr {$quarter - 2.0}]
place_pin_run scan_in\[1\]  [expr {$quarter + 2.0}]
place_pin_run scan_in\[3\]  [expr {3 * $quarter + 2.0}]
place_pin_run_west scan_out\[2\] [expr {3 * $quarter - 2.0}]
place_pin_run_west scan_out\[3\] [expr {$::bank(width) - 2.0}]

# ----------------------------------------------------------------------------
# Every port placed
# ----------------------------------------------------------------------------

foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[lsearch -exact [dict values $::used_tracks] [$bterm getName]] < 0} {
    error "port [$bterm getName] has no pin on the north edge"
  }
}
puts "Placed [dict size $::used_tracks] pins on the north edge"
