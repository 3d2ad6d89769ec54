# ============================================================================
# check_targets.tcl    Layout and clock targets of one level
# ============================================================================

# Runs in openroad from the project root. TARGETS_STEP=layout measures the
# utilization, channels and SLVT share of one level, TARGETS_STEP=clock its
# clock tree at one mode and corner.

set check_name check_targets
source [file join [file dirname [info script]] sta_common.tcl]

set failures 0
proc fail {reason} {
  note "check_targets: FAIL $reason"
  incr ::failures
}

set step       [setting TARGETS_STEP]
set level      [setting TARGETS_LEVEL]
set database   [readable [setting TARGETS_DB]]
set run        [setting TARGETS_RUN]
set report_dir [setting TARGETS_REPORT_DIR]
if {$level ni {acl_bank acl_top}} {
  stop "TARGETS_LEVEL is $level, expected acl_bank or acl_top"
}
file mkdir $report_dir

# ============================================================================
# Layout
# ============================================================================

if {$step eq "layout"} {
  set utilization_target 53.0
  set utilization_band   2.0
  set slvt_limit         32.0

  if {[catch {read_db $database} message]} {
    stop "reading $database: [first_line $message]"
  }
  set block [ord::get_db_block]
  if {$block eq "NULL" || [$block getName] ne $level} {
    stop "$database does not hold $level"
  }
  set dbu [$block getDbUnitsPerMicron]
  note "Layout targets of $level"
  note "Run: $run"
  note [stamp $database]

  # Cells by kind, in um2
  set count [dict create logic 0 slvt 0 hold 0 tap 0 physical 0 macro 0]
  set area  [dict create logic 0.0 tap 0.0 macro 0.0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set type [$master getType]
    if {$type eq "BLOCK"} {
      dict incr count macro
      dict set area macro [expr {[dict get $area macro] + $cell_area}]
    } elseif {$type eq "CORE_SPACER"} {
      dict incr count physical
    } elseif {$type eq "CORE_WELLTAP"} {
      dict incr count tap
      dict set area tap [expr {[dict get $area tap] + $cell_area}]
    } elseif {[string match CORE* $type]} {
      if {![regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavour]} {
        stop "cannot tell the threshold voltage of [$master getName]"
      }
      dict incr count logic
      dict set area logic [expr {[dict get $area logic] + $cell_area}]
      if {$flavour eq "SL"} {
        dict incr count slvt
      }
      if {[regexp {^hold[0-9]+$} [$inst getName]]} {
        dict incr count hold
      }
    } else {
      stop "[$inst getName] is a $type cell, which this check does not count"
    }
  }
  if {[dict get $count logic] == 0} {
    stop "$database holds no standard cells"
  }

  # SLVT share of the standard cells, without taps, fillers and decaps
  set logic [dict get $count logic]
  note [format "Placed cells    %d standard cells, %d of them hold buffers, and %d macros" \
    $logic [dict get $count hold] [dict get $count macro]]
  set slvt [dict get $count slvt]
  set share [expr {100.0 * $slvt / $logic}]
  set share_with_taps [expr {100.0 * $slvt / ($logic + [dict get $count tap])}]
  note [format "SLVT cells      %6.2f%% (%d of %d standard cells, without %d taps and %d fillers and decaps; %.2f%% with the taps), limit %.0f%%" \
    $share $slvt $logic [dict get $count tap] [dict get $count physical] $share_with_taps $slvt_limit]
  if {$share > $slvt_limit} {
    fail [format "SLVT share %.2f%% is above %.0f%%" $share $slvt_limit]
  }

  # Bank utilization, macros counted with the cells
  if {$level eq "acl_bank"} {
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    set used [expr {[dict get $area logic] + [dict get $area macro]}]
    set utilization [expr {100.0 * $used / $core_area}]
    set with_taps [expr {100.0 * ($used + [dict get $area tap]) / $core_area}]
    note [format "Utilization     %6.2f%% (%.1f um2 of cells and %.1f um2 of %d macros in a core of %.1f um2; %.2f%% with the taps), target %.0f%% +/- %.0f points" \
      $utilization [dict get $area logic] [dict get $area macro] [dict get $count macro] $core_area \
      $with_taps $utilization_target $utilization_band]
    if {abs($utilization - $utilization_target) > $utilization_band} {
      fail [format "utilization %.2f%% is outside %.0f%% +/- %.0f points" $utilization $utilization_target $utilization_band]
    }
  }

  # Channels between neighbouring banks of a row
  if {$level eq "acl_top"} {
    source [readable [setting TARGETS_GEOMETRY]]
    set columns $::top(bank_columns)
    foreach row {north south} first [list 0 $columns] {
      set boxes {}
      for {set bank $first} {$bank < $first + $columns} {incr bank} {
        set inst [$block findInst u_bank$bank]
        if {$inst eq "NULL" || [[$inst getMaster] getName] ne $::top(bank_master)} {
          stop "no $::top(bank_master) instance u_bank$bank"
        }
        if {[$inst getPlacementStatus] ni {PLACED LOCKED FIRM}} {
          stop "u_bank$bank is [$inst getPlacementStatus]"
        }
        set box [$inst getBBox]
        lappend boxes [list u_bank$bank [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]]
      }
      set boxes [lsort -real -index 1 $boxes]
      set widths {}
      for {set column 1} {$column < $columns} {incr column} {
        lassign [lindex $boxes [expr {$column - 1}]] west_name west_start west_end
        lassign [lindex $boxes $column] east_name east_start east_end
        set channel [expr {$east_start - $west_end}]
        lappend widths [format "%s-%s %.3f" $west_name $east_name $channel]
        if {$channel <= 0.0 || $channel > $::top(channel_limit)} {
          fail [format "channel between %s and %s is %.3f um, limit %.1f" $west_name $east_name $channel $::top(channel_limit)]
        }
      }
      note [format "Channels, %-5s %s um, limit %.1f um" $row [join $widths ", "] $::top(channel_limit)]
    }
  }

  set verdict [expr {$failures ? "FAIL $failures targets missed" : "PASS"}]
  note "check_targets: $verdict, layout of $level"
  set out [open $report_dir/layout_$level.txt w]
  puts $out [join $summary "\n"]
  close $out
  exit [expr {$failures ? 1 : 0}]
}

if {$step ne "clock"} {
  stop "TARGETS_STEP is $step, expected layout or clock"
}

# ============================================================================
# Clock tree
# ============================================================================

set mode   [setting TARGETS_MODE]
set corner [setting TARGETS_CORNER]
set sdc    [readable constraints/$level.$mode.sdc]
set tag    ${level}_${mode}_$corner

foreach lib [setting TARGETS_LIBS] {
  read_liberty [readable $lib]
}
if {[catch {read_db $database} message]} {
  stop "reading $database: [first_line $message]"
}
if {[[ord::get_db_block] getName] ne $level} {
  stop "$database does not hold $level"
}
note "Clock targets of $level, mode $mode, corner $corner"
note "Run: $run"
note [stamp $database]

# ----------------------------------------------------------------------------
# Parasitics and constraints
# ----------------------------------------------------------------------------

set spef ""
if {[info exists ::env(TARGETS_SPEF)] && $::env(TARGETS_SPEF) ne ""} {
  set spef [readable $::env(TARGETS_SPEF)]
  note [stamp $spef]
}

# Without a SPEF the placed level gets the flow's estimates, with clock
# wires on M5.
proc read_parasitics {} {
  if {$::spef ne ""} {
    read_spef $::spef
  } else {
    source [readable [setting TARGETS_RC]]
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  }
}
read_parasitics

# Any clock-path slew limit of the constraints is kept for the check below.
set clock_path_limits {}
rename set_max_transition targets_set_max_transition
proc set_max_transition {args} {
  if {"-clock_path" in $args} {
    lappend ::clock_path_limits [lindex [lsearch -inline -all -not -glob $args -*] 0]
  }
  uplevel 1 [list targets_set_max_transition {*}$args]
}

set ::clock_tree_built 1
if {[catch {source $sdc} message]} {
  stop "reading $sdc: [first_line $message]"
}
rename set_max_transition {}
rename targets_set_max_transition set_max_transition
set_propagated_clock [all_clocks]

# OpenSTA keeps the output loads from before set_load until the parasitics
# are read again.
read_parasitics

# ----------------------------------------------------------------------------
# Clock network
# ----------------------------------------------------------------------------

# Every pin from the clock ports to the register and macro clock pins,
# through buffers, inverters, clock gates and muxes, traced by connection so
# that gates held by case analysis are followed too.
proc clock_pins {roots} {
  set found [dict create]
  set pending {}
  foreach root $roots {
    set bterm [[ord::get_db_block] findBTerm [get_full_name $root]]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      stop "the clock source [get_full_name $root] is not a connected port"
    }
    lappend pending [get_nets [[$bterm getNet] getName]]
  }
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || $net eq ""} {
      continue
    }
    foreach pin [get_pins -quiet -of_objects $net] {
      set name [get_full_name $pin]
      if {[dict exists $found $name]} {
        continue
      }
      if {[get_property $pin direction] ne "input"} {
        dict set found $name [list $pin tree]
        continue
      }
      set cell [get_cells -of_objects $pin]
      set master [[sta::sta_to_db_inst $cell] getMaster]
      if {[$master isBlock]} {
        dict set found $name [list $pin macro]
      } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
        dict set found $name [list $pin register]
      } else {
        dict set found $name [list $pin tree]
        foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
          dict set found [get_full_name $output] [list $output tree]
          lappend pending [get_nets -quiet -of_objects $output]
        }
      }
    }
  }
  return $found
}

set roots {}
foreach clock [all_clocks] {
  lappend roots {*}[get_property $clock sources]
}
set network [clock_pins $roots]

# ----------------------------------------------------------------------------
# Clock slew
# ----------------------------------------------------------------------------

set worst [dict create]
set kinds [dict create]
set all_slews {}
dict for {name entry} $network {
  lassign $entry pin kind
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew]} {
    stop "no slew at $name"
  }
  dict incr kinds $kind
  if {![dict exists $worst $kind] || $slew > [lindex [dict get $worst $kind] 0]} {
    dict set worst $kind [list $slew $name]
  }
  lappend all_slews [list $slew $name]
}
if {![dict exists $kinds register]} {
  stop "the clock network reaches no register"
}
set all_slews [lsort -real -decreasing -index 0 $all_slews]
lassign [lindex $all_slews 0] worst_slew worst_pin
set liberty_limit [sta::max_slew_check_limit]

note [format "Clock pins      %d: %d of tree cells, %d of registers, %d of macros" [llength $all_slews] \
  [expr {[dict exists $kinds tree] ? [dict get $kinds tree] : 0}] [dict get $kinds register] \
  [expr {[dict exists $kinds macro] ? [dict get $kinds macro] : 0}]]
foreach kind {tree register macro} {
  if {[dict exists $worst $kind]} {
    lassign [dict get $worst $kind] slew name
    note [format "  worst slew at %-8s %6.1f ps at %s" $kind $slew $name]
  }
}
if {[llength $clock_path_limits]} {
  set limit [tcl::mathfunc::min {*}$clock_path_limits]
  set over 0
  foreach entry $all_slews {
    if {[lindex $entry 0] > $limit} {
      incr over
    }
  }
  note [format "Clock slew      worst %.1f ps, limit %.1f ps from set_max_transition -clock_path in %s" $worst_slew $limit $sdc]
  if {$over} {
    fail [format "%d clock pins above the constraints' clock-path slew limit of %.1f ps, worst %.1f ps at %s" \
      $over $limit $worst_slew $worst_pin]
  }
} else {
  note [format "Clock slew      worst %.1f ps at %s, against the ASAP7 Liberty limit of %.1f ps" \
    $worst_slew $worst_pin $liberty_limit]
  note "  The constraints set no clock-path slew limit and the specification gives none, so the figure is reported only."
}

set out [open $report_dir/clock_slew_$tag.txt w]
foreach entry $all_slews {
  puts $out [format "%8.1f  %s" {*}$entry]
}
close $out

# ----------------------------------------------------------------------------
# Insertion delay and skew across the hierarchy
# ----------------------------------------------------------------------------

# A bank register sees the clock at its bank pin plus the bank's own
# insertion delay, which the bank's views record for each corner. The
# figures come from func alone, because in shift OpenSTA passes no edge
# through the clock gates that the test enable holds open.
if {$level eq "acl_top" && $mode eq "func"} {
  set insertion_file [readable [setting TARGETS_INSERTION]]
  note [stamp $insertion_file]
  set internal ""
  set handle [open $insertion_file]
  foreach line [split [read $handle] "\n"] {
    if {[string trim $line] eq "" || [string index $line 0] eq "#"} {
      continue
    }
    if {![regexp {^(\S+)\s+(\S+)\s+(\d+) registers\s+([0-9.]+) ([0-9.]+) ([0-9.]+)\s+\d+ SRAMs\s+.*slew [0-9.]+ at \S+$} \
          $line -> line_corner source registers low mean high]} {
      stop "$insertion_file: cannot read the line '$line'"
    }
    if {$line_corner eq $corner} {
      set internal [list $low $mean $high]
      set internal_source $source
      set internal_registers $registers
    }
  }
  close $handle
  if {$internal eq ""} {
    stop "$insertion_file has no line for the $corner corner"
  }

  # Arrivals in ps, each the mean of early and late
  lassign [::clock_arrival::measure clk] clock_name register_pins means
  if {![dict size $register_pins]} {
    stop "clk reaches no top register"
  }
  set top_times {}
  dict for {pin corners} $register_pins {
    lappend top_times [expr {[lindex [dict values $corners] 0] * 1e12}]
  }
  set top_low [tcl::mathfunc::min {*}$top_times]
  set top_high [tcl::mathfunc::max {*}$top_times]
  set top_mean [expr {[tcl::mathop::+ {*}$top_times] / [llength $top_times]}]

  note [format "Clock clk arrival (ps)                     min     mean      max"]
  note [format "  %-36s %8.1f %8.1f %8.1f" "top registers ([llength $top_times])" $top_low $top_mean $top_high]
  note [format "  %-36s %8.1f %8.1f %8.1f" "bank internal ($internal_source, $internal_registers registers)" {*}$internal]
  set lows [list $top_low]
  set highs [list $top_high]
  set bank_means {}
  for {set bank 0} {$bank < 8} {incr bank} {
    set pin [get_pins -quiet u_bank$bank/clk]
    if {![llength $pin]} {
      stop "no pin u_bank$bank/clk"
    }
    set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $arrival clk]} {
      stop "clk does not reach u_bank$bank/clk"
    }
    set at_pin [expr {[lindex [dict values [dict get $arrival clk]] 0] * 1e12}]
    lassign $internal low mean high
    set bank_low [expr {$at_pin + $low}]
    set bank_high [expr {$at_pin + $high}]
    lappend lows $bank_low
    lappend highs $bank_high
    lappend bank_means [expr {$at_pin + $mean}]
    note [format "  %-36s %8.1f %8.1f %8.1f   pin %.1f" "u_bank$bank registers" $bank_low [expr {$at_pin + $mean}] $bank_high $at_pin]
  }
  set earliest [tcl::mathfunc::min {*}$lows]
  set latest [tcl::mathfunc::max {*}$highs]
  set bank_mean [expr {[tcl::mathop::+ {*}$bank_means] / [llength $bank_means]}]
  note [format "Insertion delay %.1f ps to the latest register" $latest]
  note [format "Skew            %.1f ps from the earliest to the latest register, bank registers %+.1f ps from the top registers on average" \
    [expr {$latest - $earliest}] [expr {$bank_mean - $top_mean}]]
  note "  The specification sets no limit on either, so both are reported only."
}

set verdict [expr {$failures ? "FAIL $failures targets missed" : "PASS"}]
note "check_targets: $verdict, clock of $level, mode $mode, corner $corner"
set out [open $report_dir/clock_$tag.txt w]
puts $out [join $summary "\n"]
close $out
exit [expr {$failures ? 1 : 0}]
