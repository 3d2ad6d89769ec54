# ============================================================================
# liberty_limits.tcl    Input slew limit on a Liberty timing model
# ============================================================================

# write_timing_model gives a block's input pins single setup and hold
# figures, taken with a sharp edge at the pin, and no slew limit, so the
# level above can drive them through any length of wire unchecked.
# limit_input_slew adds max_transition to every data input of the model that
# write_timing_model wrote for the loaded design, in ps (the model's time
# unit). Supply pins are left out, and so is the clock pin, whose slew the
# clock tree of the level above is built for and sign-off's clock checks
# judge; repair does not act on clock nets. Returns the number of pins
# limited, and stops if that differs from the design's data inputs.
# Sourced by write_views.tcl (the bank's view for the top) and
# views_model.tcl (the hand-off views).

set ::view_input_slew 80.0

proc limit_input_slew {liberty} {
  set clocks {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clocks [get_full_name $source]
    }
  }
  set supplies {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      lappend supplies [$bterm getName]
    }
  }
  set skipped [concat $supplies $clocks]

  set file [open $liberty]
  set text [read $file]
  close $file
  set limited 0
  set lines {}
  set pin ""
  foreach line [split $text \n] {
    lappend lines $line
    if {[regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> pin]} {
      if {$pin in $skipped} {
        set pin ""
      }
      continue
    }
    if {$pin ne "" && [regexp {^(\s*)direction : input;} $line -> indent]} {
      lappend lines "${indent}max_transition : $::view_input_slew;"
      incr limited
      set pin ""
    } elseif {$pin ne "" && [regexp {direction :} $line]} {
      set pin ""
    }
  }

  set inputs 0
  foreach port [get_ports -filter "direction==input"] {
    if {[get_full_name $port] ni $skipped} {
      incr inputs
    }
  }
  if {$limited != $inputs} {
    error "limit_input_slew: gave $limited input pins of $liberty a slew limit, the design has $inputs data inputs"
  }
  set file [open $liberty w]
  puts -nonewline $file [join $lines \n]
  close $file
  return $limited
}
