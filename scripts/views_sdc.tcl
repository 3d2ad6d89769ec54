# ============================================================================
# views_sdc.tcl    Sign-off constraints of one mode, written out resolved
# ============================================================================

foreach name {VIEW_DB VIEW_LIBS VIEW_SPEF VIEW_SDC VIEW_MODE VIEW_CORNER VIEW_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "views_sdc: $name is not set"
  }
}
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)

# ----------------------------------------------------------------------------
# Libraries, layout and parasitics
# ----------------------------------------------------------------------------

suppress_message STA 1212
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_DB)
set design [[ord::get_db_block] getName]
read_spef $::env(VIEW_SPEF)

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The order is that of the sign-off timing run, so the port delays of func
# name the same reference register, the one nearest the mean clock arrival
# at this corner. In shift the reference can differ from the sign-off run's,
# because OpenSTA stops the clock at gates whose test enable is held, and
# the mean is then taken over the ungated registers alone.
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
foreach sdc $::env(VIEW_SDC) {
  source $sdc
}
set_propagated_clock [all_clocks]

# write_sdc gives no units. The file is in those of the ASAP7 libraries, ps
# and fF, and says so in its first line.
file mkdir $::env(VIEW_DIR)
set written [file join $::env(VIEW_DIR) $design.$mode.$corner.sdc]
write_sdc -no_timestamp $written.tmp
set source [open $written.tmp]
set body [read $source]
close $source
set out [open $written w]
puts $out "set_units -time ps -capacitance fF"
puts -nonewline $out $body
close $out
file delete $written.tmp
puts "views_sdc: wrote $written"

if {$mode ne "func"} {
  exit
}

# ----------------------------------------------------------------------------
# Clock figures
# ----------------------------------------------------------------------------

# Arrival of each clock in ps at the registers it reaches, the mean of early
# and late, from the clock port. Shift mode is left out, because OpenSTA
# passes no clock edge through a clock gate whose test enable is held at 1.
proc arrival_ps {pin clock} {
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $found $clock]} {
    return ""
  }
  return [expr {[lindex [dict values [dict get $found $clock]] 0] * 1e12}]
}

proc spread {times} {
  if {![llength $times]} {
    error "views_sdc: no arrival to report"
  }
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  return [format "%5d  %7.1f %7.1f %7.1f  %6.1f" [llength $times] $low $mean $high [expr {$high - $low}]]
}

# Port registers take a data input or drive an output. Clocks, resets and
# scan_en are left out, because they reach every register.
set data_inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_name $port] ni {rst_n reg_rst_n scan_en}} {
    lappend data_inputs $port
  }
}
set port_clock_pins {}
foreach end [find_timing_paths -from $data_inputs -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
  set clock_pin [[$end target_clk_path] pin]
  dict set port_clock_pins [get_full_name $clock_pin] 1
}
foreach end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
  dict set port_clock_pins [get_full_name [get_property $end startpoint]] 1
}

# Clock pins of macros and hardened partitions, by master
set macro_pins {}
foreach pin [get_pins -quiet -hierarchical */clk] {
  set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
  if {[$master isBlock]} {
    dict lappend macro_pins [$master getName] $pin
  }
}

set figures [open [file join $::env(VIEW_DIR) $design.clock.$corner.txt] w]
puts $figures [format "%-8s %-26s %5s  %7s %7s %7s  %6s" $corner "clock and sinks (ps)" count min mean max skew]
foreach clock_name [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  set register_pins [lindex [::clock_arrival::measure $clock_name] 1]
  set all_times {}
  set port_times {}
  dict for {pin corners} $register_pins {
    set time [arrival_ps $pin $clock_name]
    lappend all_times $time
    if {[dict exists $port_clock_pins [get_full_name $pin]]} {
      lappend port_times $time
    }
  }
  puts $figures [format "%-8s %-26s %s" $corner "$clock_name registers" [spread $all_times]]
  if {[llength $port_times]} {
    puts $figures [format "%-8s %-26s %s" $corner "$clock_name port registers" [spread $port_times]]
  }

  dict for {master pins} $macro_pins {
    set macro_times {}
    foreach pin $pins {
      set time [arrival_ps $pin $clock_name]
      if {$time ne ""} {
        lappend macro_times $time
      }
    }
    if {[llength $macro_times]} {
      puts $figures [format "%-8s %-26s %s" $corner "$clock_name $master" [spread $macro_times]]
    }
  }
}
close $figures
puts "views_sdc: wrote the clock figures of $corner"
