# ============================================================================
# flat_timing.tcl    Top and eight banks timed flat at one corner
# ============================================================================

# Runs in sta from the project root. Before the top is routed, openroad runs
# this file once with FLAT_EXPORT_DB set, to write the placed top's netlist
# and its parasitics as estimated from placement.

set check_name flat_timing
source [file join [file dirname [info script]] sta_common.tcl]

# ----------------------------------------------------------------------------
# Placed top
# ----------------------------------------------------------------------------

if {[info exists ::env(FLAT_EXPORT_DB)] && $::env(FLAT_EXPORT_DB) ne ""} {
  if {[info commands ord::get_db] eq ""} {
    stop "FLAT_EXPORT_DB needs openroad"
  }
  set export_dir [setting FLAT_EXPORT_DIR]
  foreach lib [setting FLAT_LIBS] {
    read_liberty [readable $lib]
  }
  read_db [readable $::env(FLAT_EXPORT_DB)]
  if {[[ord::get_db_block] getName] ne "acl_top"} {
    stop "$::env(FLAT_EXPORT_DB) holds [[ord::get_db_block] getName], not acl_top"
  }

  # The timer reads an inner SPEF node NAME:N as a pin of the instance NAME
  # where one exists, so nets named like an instance (the tree's delay
  # buffers) are renamed first.
  set block [ord::get_db_block]
  foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
      $net rename [$net getName]_net
    }
  }

  # Clock wires as the flow estimates them, on M5
  source [readable [setting FLAT_RC]]
  set_wire_rc -clock -layer M5
  file mkdir $export_dir
  estimate_parasitics -placement -spef_file $export_dir/acl_top.spef

  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $export_dir/acl_top.v
  puts "flat_timing: wrote $export_dir/acl_top.v and acl_top.spef from $::env(FLAT_EXPORT_DB)"
  exit 0
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

set mode         [setting FLAT_MODE]
set corner       [setting FLAT_CORNER]
set run          [setting FLAT_RUN]
set report_dir   [setting FLAT_REPORT_DIR]
set top_netlist  [readable [setting FLAT_TOP_NETLIST]]
set top_spef     [readable [setting FLAT_TOP_SPEF]]
set bank_netlist [readable [setting FLAT_BANK_NETLIST]]
set bank_spef    [readable [setting FLAT_BANK_SPEF]]
set sdc          [readable constraints/acl_top.$mode.sdc]
set libs         [setting FLAT_LIBS]
set top_db       [readable [setting FLAT_TOP_DB]]
set bank_db      [readable [setting FLAT_BANK_DB]]
set top_signoff  [setting FLAT_TOP_SIGNOFF]
set bank_signoff [setting FLAT_BANK_SIGNOFF]
if {$corner ni {slow fast}} {
  stop "FLAT_CORNER is $corner, expected slow or fast"
}
set level_corner [dict get {slow SS fast FF} $corner]

# Before the top has a clock tree, its clock reaches every sink through one
# unbuffered net, so the clocks are then taken as ideal, as in the flow.
set clocks [setting FLAT_CLOCKS]
if {$clocks ni {propagated ideal}} {
  stop "FLAT_CLOCKS is $clocks, expected propagated or ideal"
}
set bank_count 8
set tag ${mode}_$corner
file mkdir $report_dir

note "Flat timing of acl_top with $bank_count acl_bank netlists, mode $mode, corner $corner"
note "Run: $run, $clocks clocks"
foreach file [list $top_netlist $top_spef $bank_netlist $bank_spef $sdc] {
  note [stamp $file]
}

# ----------------------------------------------------------------------------
# Sign-off runs of the two levels
# ----------------------------------------------------------------------------

# Each level's own sign-off run times one half of a path across a bank edge.
# Its timing facts hold the worst slack of every endpoint with that path's
# startpoint, the reference register of the port delays and, for the bank,
# the port delays themselves. The run must have timed the database whose
# netlist is read here, which its report names by hash.
proc level_facts {directory database} {
  set facts [readable $directory/timing/$::mode/$::level_corner/sta.tsv]
  set handle [open [readable $directory/report.json]]
  set report [read $handle]
  close $handle
  if {[catch {exec sha256sum $database} hash]} {
    stop "cannot hash $database: [first_line $hash]"
  }
  set hash [lindex $hash 0]
  if {![regexp "\"\[^\"\]+\\.odb\": \"$hash\"" $report]} {
    stop "the sign-off run in $directory did not time $database"
  }
  note [stamp $facts]

  set slacks [dict create max {} min {}]
  set reference ""
  set delays [dict create]
  set complete 0
  set handle [open $facts]
  while {[gets $handle line] >= 0} {
    set fields [split $line "\t"]
    switch -- [lindex $fields 0] {
      slack {
        lassign $fields - side role port value endpoint startpoint
        if {[llength $fields] != 7 || $side ni {max min} || ![string is double -strict $value]} {
          stop "$facts: cannot read the line '$line'"
        }
        dict set slacks $side $endpoint [list [expr {$value * 1000.0}] $startpoint]
      }
      reference {
        lassign $fields - clock pin value
        if {[llength $fields] != 4 || ![string is double -strict $value]} {
          stop "$facts: cannot read the line '$line'"
        }
        if {$clock eq "clk"} {
          set reference [list $pin [expr {$value * 1000.0}]]
        }
      }
      sdc {
        set command [lindex $fields 1]
        if {$command ni {set_input_delay set_output_delay} || "clocks:clk" ni $fields} {
          continue
        }
        set value [lindex $fields 2]
        if {![string is double -strict $value] || ![regexp {^ports:(.+)$} [lindex $fields end] -> port]} {
          stop "$facts: cannot read the line '$line'"
        }
        foreach side {max min} {
          if {"-$side" in $fields || ("-max" ni $fields && "-min" ni $fields)} {
            dict set delays $port $side [expr {$value * 1000.0}]
          }
        }
      }
      end {
        set complete 1
      }
    }
  }
  close $handle
  if {!$complete} {
    stop "$facts ends early"
  }
  if {![dict size [dict get $slacks max]] || ![dict size [dict get $slacks min]] || $reference eq ""} {
    stop "$facts lists no slack or no reference register for clk"
  }
  return [dict create slacks $slacks reference $reference delays $delays]
}

note "Sign-off timing of the levels, $mode at $level_corner"
set top_facts  [level_facts $top_signoff $top_db]
set bank_facts [level_facts $bank_signoff $bank_db]
if {![dict size [dict get $bank_facts delays]]} {
  stop "the bank's sign-off run in $bank_signoff gave its ports no delay on clk"
}
lassign [dict get $bank_facts reference] reference_name reference_time
note [format "  bank port delays count from %s, %.1f ps after the bank's clk pin" $reference_name $reference_time]

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

# The bank's Liberty view is not read, so that every bank instance links to
# the bank's routed netlist.
foreach lib $libs {
  if {[string match *acl_bank* [file tail $lib]]} {
    stop "$lib is a view of the bank, which must be timed from its netlist"
  }
  read_liberty [readable $lib]
}
read_verilog $bank_netlist
read_verilog $top_netlist
if {![link_design -no_black_boxes acl_top]} {
  stop "acl_top does not link"
}
for {set bank 0} {$bank < $bank_count} {incr bank} {
  set cell [get_cells -quiet u_bank$bank]
  if {![llength $cell] || [get_property $cell ref_name] ne "acl_bank"
      || ![get_property $cell is_hierarchical]} {
    stop "u_bank$bank is not an instance of the acl_bank netlist"
  }
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# Every warning of the SPEF reader counts, since it drops what it cannot
# place and goes on. Coupling capacitors are kept as such, because a bank
# SPEF read with -path otherwise loses those at its port nodes. Delay
# calculation grounds them in either case.
proc read_parasitics {args} {
  sta::redirect_string_begin
  set status [catch {read_spef -keep_capacitive_coupling {*}$args} message]
  set log [sta::redirect_string_end]
  if {$status} {
    stop "reading [lindex $args end]: [first_line $message]"
  }
  set warnings [regexp -all -inline -line {^(?:Warning|Error).*$} $log]
  if {[llength $warnings]} {
    stop "[llength $warnings] warnings reading [lindex $args end], first: [lindex $warnings 0]"
  }
}

# Only the top's SPEF is read before the constraints. The clock arrival
# that they measure at the top's registers passes through no bank net.
read_parasitics $top_spef

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The constraints count port delays from the mean clock arrival at the
# top's registers, as in the top's own sign-off, where the banks are macros.
# Once the constraints have sourced the arrival helper, its register list
# is cut down to the top's own registers.
rename source flat_source
proc source {args} {
  set result [uplevel 1 [list flat_source {*}$args]]
  if {[file tail [lindex $args end]] eq "sdc.tcl"
      && [info commands ::clock_arrival::all_latencies] eq ""} {
    rename ::clock_arrival::latencies ::clock_arrival::all_latencies
    proc ::clock_arrival::latencies {{skip {}}} {
      set found {}
      dict for {clock pins} [all_latencies $skip] {
        dict for {pin corners} $pins {
          if {![string match u_bank* [sta::get_full_name $pin]]} {
            dict set found $clock $pin $corners
          }
        }
      }
      return $found
    }
  }
  return $result
}

# OpenSTA passes no rising edge through an ASAP7 clock gate whose test
# enable is held at 1, which in shift leaves most registers unclocked. The
# case value on scan_en is skipped, as in the flow's constraints, so every
# shift hop is timed. The extra paths are functional ones at the shift
# period.
set skipped_cases 0
rename set_case_analysis flat_set_case_analysis
proc set_case_analysis {value objects} {
  if {$::mode eq "shift" && [get_full_name [lindex $objects 0]] eq "scan_en"} {
    incr ::skipped_cases
    return
  }
  flat_set_case_analysis $value $objects
}

# Uncertainty, kept to check the clock terms of each path below
rename set_clock_uncertainty flat_set_clock_uncertainty
proc set_clock_uncertainty {args} {
  foreach check {setup hold} {
    set at [lsearch -exact $args -$check]
    if {$at >= 0} {
      set ::uncertainty($check) [lindex $args $at+1]
    }
  }
  uplevel 1 [list flat_set_clock_uncertainty {*}$args]
}

set ::clock_tree_built [expr {$clocks eq "propagated"}]
if {[catch {source $sdc} message]} {
  stop "reading $sdc: [first_line $message]"
}
rename source {}
rename flat_source source
rename set_case_analysis {}
rename flat_set_case_analysis set_case_analysis
rename set_clock_uncertainty {}
rename flat_set_clock_uncertainty set_clock_uncertainty
if {![info exists ::uncertainty(setup)] || ![info exists ::uncertainty(hold)]} {
  stop "$sdc sets no setup and hold uncertainty"
}
if {$mode eq "shift"} {
  if {$skipped_cases != 1} {
    stop "$sdc holds scan_en by case analysis $skipped_cases times, expected once"
  }
  note "Case analysis on scan_en skipped, so that the clock gates pass the clock"
}
if {[info commands ::clock_arrival::all_latencies] eq ""} {
  stop "$sdc did not source the clock arrival helper"
}
if {[llength $::sram_cells] != 2} {
  stop "the SRAM derate of $sdc found [llength $::sram_cells] SRAM cells, expected 2"
}
if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
}
foreach name [lsort [array names ::clock_arrival::chosen]] {
  regexp {^([^,]+),(.*)$} $name -> clock label
  note "Port delays on $clock count from $label"
}

# ----------------------------------------------------------------------------
# Parasitics across the bank edges
# ----------------------------------------------------------------------------

# OpenSTA keeps the output loads from before set_load until the parasitics
# are read again, so the top's SPEF is read once more. Each bank SPEF read
# with -path then adds its port nets to the top nets' networks, joined at
# the bank pins. A later read of the top's SPEF would replace those networks
# by their top part, and a second read of a bank SPEF would add its nets
# twice, so every bank SPEF is read once, after the top's last read.
read_parasitics $top_spef
for {set bank 0} {$bank < $bank_count} {incr bank} {
  read_parasitics -path u_bank$bank $bank_spef
}

# Outputs that drive nothing, such as unused SRAM data bits and the dummy
# loads of the clock tree, have no parasitics and are left out of the count.
# A partially annotated driver is listed with its unreached loads below it,
# indented by one more space. The report escapes a divider inside an
# instance name, so every driver is looked up to get its usual name.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set section ""
set counts [dict create]
set partial [dict create]
set no_parasitics [dict create]
set unannotated {}
set idle 0
foreach line [split [string trim $annotation] "\n"] {
  if {[regexp {^Found (\d+) (partially )?unannotated drivers\.$} $line -> count partly]} {
    set section [expr {$partly eq "" ? "none" : "partial"}]
    dict set counts $section $count
    continue
  }
  if {$section eq "partial" && [regexp {^  \S+$} $line]} {
    continue
  }
  set pin [get_pins -quiet [string trim $line]]
  if {![llength $pin]} {
    set pin [get_ports -quiet [string trim $line]]
  }
  if {$section eq "" || ![regexp {^ \S+$} $line] || ![llength $pin]} {
    stop "cannot read the parasitic annotation line '$line'"
  }
  if {$section eq "partial"} {
    dict set partial [get_full_name $pin] 1
    continue
  }
  dict set no_parasitics [get_full_name $pin] 1
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    lappend unannotated [get_full_name $pin]
  } else {
    incr idle
  }
}
if {![dict exists $counts none] || ![dict exists $counts partial]
    || [llength $unannotated] + $idle != [dict get $counts none]
    || [dict size $partial] != [dict get $counts partial]} {
  stop "cannot read the parasitic annotation report: [first_line $annotation]"
}
note "Drivers without parasitics: [llength $unannotated] with loads, $idle driving nothing"

# Nets at the bank pins, and those of them with pins on both sides. Each
# leaf pin inside a bank is mapped to the bank pin that its net passes.
set edge_nets [dict create]
set edge_pins [dict create]
for {set bank 0} {$bank < $bank_count} {incr bank} {
  foreach pin [get_pins u_bank$bank/*] {
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net]} {
      dict set edge_nets [get_full_name $net] $net
      dict lappend edge_pins [get_full_name $net] $pin
    }
  }
}
set bank_pin_of [dict create]
set crossing 0
set unjoined {}
dict for {name net} $edge_nets {
  set sides [dict create]
  set pins [$net connected_pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[get_property $pin is_hierarchical] && ![get_property $pin is_port]} {
      continue
    }
    if {![regexp {^(u_bank\d+)/} [get_full_name $pin] -> side]} {
      set side top
    }
    dict set sides $side 1
    foreach edge_pin [dict get $edge_pins $name] {
      if {[string match $side/* [get_full_name $edge_pin]]} {
        dict set bank_pin_of $pin $edge_pin
      }
    }
  }
  $pins finish
  if {[dict size $sides] < 2} {
    continue
  }
  incr crossing
  set drivers [sta::net_driver_pins $net]
  if {![llength $drivers]} {
    lappend unjoined $name
  }
  foreach driver $drivers {
    set driver [get_full_name $driver]
    if {[dict exists $no_parasitics $driver] || [dict exists $partial $driver]} {
      lappend unjoined $name
      break
    }
  }
}
note "Nets at the bank pins: [dict size $edge_nets], $crossing across the edge,\
  [expr {$crossing - [llength $unjoined]}] of them with parasitics from driver to every load"
if {$crossing == 0} {
  stop "found no net across a bank edge"
}
if {[llength $unjoined]} {
  stop "[llength $unjoined] nets across a bank edge lack parasitics on one side, first [lindex $unjoined 0]"
}
if {[llength $unannotated]} {
  stop "[llength $unannotated] loaded drivers have no parasitics, first [lindex $unannotated 0]"
}
if {[dict get $counts partial]} {
  stop "[dict get $counts partial] drivers have parasitics on part of their net, first [lindex [dict keys $partial] 0]"
}

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

set bank_inputs {}
set bank_outputs {}
set pins_of [dict create]
for {set bank 0} {$bank < $bank_count} {incr bank} {
  foreach pin [get_pins u_bank$bank/*] {
    if {[get_full_name $pin] eq "u_bank$bank/clk"} {
      continue
    }
    set direction [get_property $pin direction]
    if {$direction eq "input"} {
      lappend bank_inputs $pin
    } elseif {$direction eq "output"} {
      lappend bank_outputs $pin
    } else {
      continue
    }
    dict lappend pins_of [list $bank $direction] $pin
  }
}
if {![llength $bank_inputs] || ![llength $bank_outputs]} {
  stop "found no bank pins"
}
set top_registers {}
foreach register [all_registers] {
  if {![string match u_bank* [get_full_name $register]]} {
    lappend top_registers $register
  }
}
set registers [all_registers]
set top_starts $top_registers
foreach port [all_inputs] {
  if {[get_full_name $port] ni {clk reg_clk}} {
    lappend top_starts $port
  }
}
set top_ends [concat $top_registers [all_outputs]]

# Worst path of a check, optionally through the bank pins, with its report
proc worst {check label args} {
  set side [expr {$check eq "setup" ? "max" : "min"}]
  set paths [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack {*}$args]
  if {![llength $paths]} {
    stop "no $check path for $label"
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]

  # The report frees the paths found above.
  set file $::report_dir/${::tag}_${label}_$check.rpt
  report_checks -path_delay $side -group_path_count 1 -sort_by_slack \
    -format full_clock_expanded -fields {slew capacitance input_pin} -digits 1 {*}$args > $file
  note [format "  %-8s %-14s %8.1f ps  %s -> %s" $check $label $slack $start $end]
  lappend ::slacks $slack
}

set slacks {}
note "Worst slack (ps), with paths in $report_dir/${tag}_*.rpt"
set checks [expr {$corner eq "slow" ? {setup hold} : {hold}}]
foreach check $checks {
  worst $check all
  worst $check into_bank -from $top_registers -through $bank_inputs -to $registers
  worst $check from_bank -from $registers -through $bank_outputs -to $top_registers
}

# ----------------------------------------------------------------------------
# Clock terms of a path
# ----------------------------------------------------------------------------

set period [expr {[[lindex [get_clocks clk] 0] period] * 1e12}]

proc ps {seconds} {
  return [expr {$seconds * 1e12}]
}

proc port_name {bank_pin} {
  return [lindex [split $bank_pin /] end]
}

proc port_delay {port side} {
  if {![dict exists $::bank_facts delays $port $side]} {
    stop "the bank's sign-off run gave $port no $side delay on clk"
  }
  return [dict get $::bank_facts delays $port $side]
}

# Late (max) or early (min) arrival of the rising clk edge at a leaf pin, ps
proc clock_time {pin side} {
  dict for {key time} [::clock_arrival::edges [lindex [$pin vertices] 0] rise $side] {
    if {[lindex $key 0] eq "clk" && [lindex $key 2] eq "rise"} {
      return [ps $time]
    }
  }
  stop "clk has no $side arrival at [get_full_name $pin]"
}

# Clock path pins from the source, to the launching register and to the
# capturing one
proc launch_pins {path_end} {
  set pins [lreverse [[$path_end path] pins]]
  set at [lsearch -exact $pins [get_property $path_end startpoint]]
  return [lrange $pins 0 [expr {$at - 1}]]
}

proc capture_pins {path_end} {
  set path [$path_end target_clk_path]
  if {$path in {NULL ""}} {
    return {}
  }
  return [lreverse [$path pins]]
}

proc common_pin {first second} {
  set common ""
  foreach one $first other $second {
    if {$one ne $other} {
      break
    }
    set common $one
  }
  return $common
}

# The timer credits the spread of late and early arrival at the last common
# pin, but gives no credit where that pin is the clock port.
proc credit {pin} {
  if {$pin eq "" || [$pin is_top_level_port]} {
    return 0.0
  }
  return [expr {[clock_time $pin max] - [clock_time $pin min]}]
}

# Half the late-to-early spread of a clock arrival, which is what the
# derate adds to a late or takes from an early arrival
proc spread {pin} {
  return [expr {([clock_time $pin max] - [clock_time $pin min]) / 2.0}]
}

# Launch and capture latency, the last common pin and its credit, and the
# clock OCV, which is what the derates add on the two paths' own branches.
# A path from or to a port takes the clock of the port delays' register,
# which gets no credit from the timer. The terms must give back the timer's
# required time.
proc clock_terms {path_end side} {
  set launch_pins [launch_pins $path_end]
  set capture_pins [capture_pins $path_end]
  set common [common_pin $launch_pins $capture_pins]
  set credit [credit $common]
  if {![llength $launch_pins]} {
    set launch_pins $::port_clock_pins
  }
  if {![llength $capture_pins]} {
    set capture_pins $::port_clock_pins
  }
  set launch [clock_time [lindex $launch_pins end] $side]
  set capture [ps [$path_end target_clk_delay]]
  set ocv [expr {[spread [lindex $launch_pins end]] + [spread [lindex $capture_pins end]] - $credit}]

  set required [ps [$path_end data_required_time]]
  set margin [ps [$path_end margin]]
  if {$side eq "max"} {
    set expected [expr {$::period + $capture - $::uncertainty(setup) + $credit - $margin}]
  } else {
    set expected [expr {$capture + $::uncertainty(hold) - $credit + $margin}]
  }
  if {abs($expected - $required) > 0.5} {
    stop [format "the clock terms of the path to %s give a required time of %.1f ps, the timer %.1f ps" \
      [get_full_name [get_property $path_end endpoint]] $expected $required]
  }
  set common_name [expr {$common eq "" ? "none" : [get_full_name $common]}]
  return [dict create launch $launch capture $capture common $common_name credit $credit ocv $ocv \
    launch_pins $launch_pins capture_pins $capture_pins]
}

# Point of a path where it crosses a bank edge: the first leaf pin inside
# the bank on the way in, the bank's driver on the way out. The net across
# the edge is counted with the top's half.
proc crossing {path_end} {
  set previous ""
  set previous_side ""
  foreach point [get_property $path_end points] {
    set pin [$point pin]
    if {![regexp {^u_bank(\d+)/} [get_full_name $pin] -> bank]} {
      set bank top
    }
    if {$previous_side ne "" && $bank ne $previous_side} {
      if {$previous_side eq "top"} {
        set at $point
        set direction in
      } else {
        set at $previous
        set direction out
        set bank $previous_side
      }
      if {![dict exists $::bank_pin_of [$at pin]]} {
        stop "no bank pin on the net of [get_full_name [$at pin]]"
      }
      set bank_pin [get_full_name [dict get $::bank_pin_of [$at pin]]]
      return [dict create bank $bank direction $direction arrival [ps [$at arrival]] \
        pin $bank_pin port [port_name $bank_pin]]
    }
    set previous $point
    set previous_side $bank
  }
  stop "the path to [get_full_name [get_property $path_end endpoint]] crosses no bank edge"
}

# Clock path of the register that the top's port delays count from, which
# launches or captures a path at a top port
set port_register ""
foreach name [array names ::clock_arrival::chosen clk,*] {
  set port_register $::clock_arrival::chosen($name)
}
if {$port_register eq ""} {
  stop "the port delays on clk count from no register"
}
set path [sta::vertex_worst_arrival_path [lindex [$port_register vertices] 0] max]
set port_clock_pins [lreverse [$path pins]]

# Clock at each bank's clk pin, taken at the leaf loads of its net inside
# the bank, with the clock path to the latest of them
set bank_clock [dict create]
set reference_pins [dict create]
set reference_paths [dict create]
for {set bank 0} {$bank < $bank_count} {incr bank} {
  set late ""
  set early ""
  set pins [[get_nets -of_objects [get_pins u_bank$bank/clk]] connected_pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {![string match u_bank$bank/* [get_full_name $pin]] || [get_property $pin is_hierarchical]
        || [get_property $pin direction] ne "input"} {
      continue
    }
    set time [clock_time $pin max]
    if {$late eq "" || $time > $late} {
      set late $time
      set latest $pin
    }
    set time [clock_time $pin min]
    if {$early eq "" || $time < $early} {
      set early $time
    }
  }
  $pins finish
  if {$late eq ""} {
    stop "the clk net of u_bank$bank reaches no leaf pin inside the bank"
  }
  set path [sta::vertex_worst_arrival_path [lindex [$latest vertices] 0] max]
  dict set bank_clock $bank [dict create late $late early $early pins [lreverse [$path pins]]]

  set reference [get_pins -quiet u_bank$bank/$reference_name]
  if {[llength $reference] != 1 || [get_full_name $reference] ne "u_bank$bank/$reference_name"} {
    stop "no pin u_bank$bank/$reference_name, the bank's reference register"
  }
  dict set reference_pins $bank $reference
  set path [sta::vertex_worst_arrival_path [lindex [$reference vertices] 0] max]
  dict set reference_paths $bank [lreverse [$path pins]]
}

# ----------------------------------------------------------------------------
# Bank edges
# ----------------------------------------------------------------------------

# Worst path into and out of each bank, with its clock terms
proc edge_row {check bank direction args} {
  set side [expr {$check eq "setup" ? "max" : "min"}]
  set paths [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack {*}$args]
  set label [format "  %-8s %-4s" u_bank$bank $direction]
  if {![llength $paths]} {
    note "$label no timed path"
    return
  }
  set path_end [lindex $paths 0]
  set start [get_full_name [get_property $path_end startpoint]]
  set end [get_full_name [get_property $path_end endpoint]]
  set terms [clock_terms $path_end $side]
  dict with terms {
    note [format "%s %8.1f %8.1f %8.1f %6.1f %6.1f  %-34s %s -> %s" $label [ps [$path_end slack]] \
      $launch $capture $credit $ocv $common $start $end]
  }
}

foreach check $checks {
  note "Bank edges, $check (ps): slack, launch and capture clock latency, CRPR credit at the last common clock pin, clock OCV"
  note [format "  %-8s %-4s %8s %8s %8s %6s %6s  %-34s %s" bank edge slack launch capture CRPR OCV "common pin" path]
  for {set bank 0} {$bank < $bank_count} {incr bank} {
    edge_row $check $bank in -from $top_starts -through [dict get $pins_of [list $bank input]]
    edge_row $check $bank out -through [dict get $pins_of [list $bank output]] -to $top_ends
  }
}

# ----------------------------------------------------------------------------
# Worst paths across the bank edges against the levels' own runs
# ----------------------------------------------------------------------------

# Slack of an endpoint in a level's own run. A star marks an endpoint whose
# worst path in that run starts elsewhere, so that the run's slack for this
# path is at least the figure, and a dash one that the run does not time.
proc level_slack {facts side endpoint startpoint} {
  if {![dict exists $facts slacks $side $endpoint]} {
    return "-"
  }
  lassign [dict get $facts slacks $side $endpoint] slack start
  return [format "%.1f%s" $slack [expr {$start eq $startpoint ? "" : "*"}]]
}

# Halves of a flat path at the bank pin. The bank half is the bank's own
# check of its part, with the port delay of its constraints counted from
# its reference register and the credit for the clock path that the
# reference shares with the bank register, all on the flat clocks. The top
# half is the rest of the flat slack, so it carries the clock skew and OCV
# between the top register and the bank that the budget does not.
proc halves {path_end side cross} {
  dict with cross {}
  set reference [dict get $::reference_pins $bank]
  set reference_pins [dict get $::reference_paths $bank]
  set delay [port_delay $port $side]
  set flat [ps [$path_end slack]]
  if {$direction eq "in"} {
    set capture_pins [capture_pins $path_end]
    set flat_credit [credit [common_pin [launch_pins $path_end] $capture_pins]]
    set shared [credit [common_pin $reference_pins $capture_pins]]
    set inside [expr {[ps [$path_end data_arrival_time]] - $arrival}]
    set required [ps [$path_end data_required_time]]
    if {$side eq "max"} {
      set bank_half [expr {$required - $flat_credit + $shared - [clock_time $reference max] - $delay - $inside}]
    } else {
      set bank_half [expr {[clock_time $reference min] + $delay + $inside - $required - $flat_credit + $shared}]
    }
  } else {
    set shared [credit [common_pin [launch_pins $path_end] $reference_pins]]
    if {$side eq "max"} {
      set bank_half [expr {$::period + [clock_time $reference min] - $delay - $::uncertainty(setup) + $shared - $arrival}]
    } else {
      set bank_half [expr {$arrival - [clock_time $reference max] + $delay - $::uncertainty(hold) + $shared}]
    }
  }
  return [list [expr {$flat - $bank_half}] $bank_half]
}

proc worst_ten {check} {
  set side [expr {$check eq "setup" ? "max" : "min"}]
  set paths [find_timing_paths -path_delay $side -through [concat $::bank_inputs $::bank_outputs] \
    -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    stop "no $check path across a bank edge"
  }
  note "Worst paths across the bank edges, $check (ps): flat slack, the levels' own runs at the bank pin's ends, the halves at the bank pin"
  note [format "  %8s %9s %9s %8s %8s  %s" flat "top run" "bank run" "top" "bank" path]
  foreach path_end [lrange $paths 0 9] {
    set cross [crossing $path_end]
    set start [get_full_name [get_property $path_end startpoint]]
    set end [get_full_name [get_property $path_end endpoint]]
    set bank u_bank[dict get $cross bank]
    set port [dict get $cross port]
    if {[dict get $cross direction] eq "in"} {
      set top_run [level_slack $::top_facts $side $bank/$port $start]
      set bank_run [level_slack $::bank_facts $side [string range $end [string length $bank/] end] $port]
    } else {
      set top_run [level_slack $::top_facts $side $end $bank/$port]
      set bank_run [level_slack $::bank_facts $side $port [string range $start [string length $bank/] end]]
    }
    lassign [halves $path_end $side $cross] top bank_half
    note [format "  %8.1f %9s %9s %8.1f %8.1f  %s -> %s -> %s" [ps [$path_end slack]] $top_run $bank_run \
      $top $bank_half $start [dict get $cross pin] $end]
  }
}

foreach check $checks {
  worst_ten $check
}

# ----------------------------------------------------------------------------
# Port budgets at the bank pins
# ----------------------------------------------------------------------------

# What the top delivers at each pin group of a bank, against the clock at
# the bank's clk pin: the latest (setup) or earliest (hold) arrival at the
# bank inputs, and the latest (setup) or earliest (hold) time at which the
# top takes the bank outputs. Each figure is the nominal clock skew between
# the top register and the bank pin, the data delay, and the clock OCV on
# the branches that the two clock paths do not share, each from the path
# with the least slack through the group's pins of one bank. The bank's
# budget is its port delay from its reference register, which its own
# sign-off run puts at the given time after its clk pin.
proc pin_group {port} {
  foreach prefix {lk_ up_ col_ hit_ scan_} {
    if {[string match $prefix* $port]} {
      return $prefix
    }
  }
  return other
}

proc budget_terms {path_end side cross} {
  dict with cross {}
  set clock [dict get $::bank_clock $bank]
  set pin_nominal [expr {([dict get $clock late] + [dict get $clock early]) / 2.0}]
  set pin_spread [expr {([dict get $clock late] - [dict get $clock early]) / 2.0}]
  if {$direction eq "in"} {
    set register_pins [launch_pins $path_end]
  } else {
    set register_pins [capture_pins $path_end]
  }
  if {![llength $register_pins]} {
    set register_pins $::port_clock_pins
  }
  set register [lindex $register_pins end]
  set nominal [expr {([clock_time $register max] + [clock_time $register min]) / 2.0}]
  set skew [expr {$nominal - $pin_nominal}]
  set ocv [expr {[spread $register] + $pin_spread - [credit [common_pin $register_pins [dict get $clock pins]]]}]
  set delay [port_delay $port $side]
  set reference $::reference_time
  set sign [expr {$side eq "max" ? 1 : -1}]

  if {$direction eq "in"} {
    set data [expr {$arrival - [clock_time $register $side]}]
    set capture 0.0
    set total [expr {$skew + $data + $sign * $ocv}]
    set budget [expr {$reference + $delay}]
    set margin [expr {$sign * ($budget - $total)}]
  } else {
    set data [expr {[ps [$path_end data_arrival_time]] - $arrival}]
    set margin_time [ps [$path_end margin]]
    if {$side eq "max"} {
      set capture [expr {$::period - $::uncertainty(setup) - $margin_time}]
      set total [expr {$capture + $skew - $data - $ocv}]
      set budget [expr {$::period + $reference - $delay}]
    } else {
      set capture [expr {$::uncertainty(hold) + $margin_time}]
      set total [expr {$capture + $skew - $data + $ocv}]
      set budget [expr {$reference - $delay}]
    }
    set margin [expr {$sign * ($total - $budget)}]
  }
  return [dict create capture $capture skew $skew data $data ocv $ocv total $total budget $budget margin $margin]
}

# The functional groups in func, the scan group in shift
set groups [dict create]
for {set bank 0} {$bank < $bank_count} {incr bank} {
  foreach direction {input output} {
    foreach pin [dict get $pins_of [list $bank $direction]] {
      set group [pin_group [port_name [get_full_name $pin]]]
      if {($mode eq "shift") == ($group eq "scan_")} {
        dict lappend groups [list $group $direction $bank] $pin
      }
    }
  }
}

foreach check $checks {
  set side [expr {$check eq "setup" ? "max" : "min"}]
  note "Port budgets, $check (ps, from the clock at the bank's clk pin): capture terms of outputs (period, uncertainty and library check), nominal skew, data, clock OCV, arrival at inputs or required time at outputs, bank budget, margin"
  note [format "  %-6s %-4s %-8s %8s %8s %8s %6s %8s %8s %8s  %s" group edge bank capture skew data OCV time budget margin pin]
  foreach group {lk_ up_ col_ hit_ scan_ other} {
    foreach direction {input output} {
      set worst ""
      for {set bank 0} {$bank < $bank_count} {incr bank} {
        set key [list $group $direction $bank]
        if {![dict exists $groups $key]} {
          continue
        }
        set range [expr {$direction eq "input" ? [list -from $top_starts] : [list -to $top_ends]}]
        set paths [find_timing_paths -path_delay $side -through [dict get $groups $key] {*}$range \
          -group_path_count 1 -sort_by_slack]
        if {![llength $paths]} {
          continue
        }
        set path_end [lindex $paths 0]
        set cross [crossing $path_end]
        set terms [budget_terms $path_end $side $cross]
        if {$worst eq "" || [dict get $terms margin] < [dict get $worst margin]} {
          set worst [dict merge $terms [dict create bank u_bank$bank pin [dict get $cross port]]]
        }
      }
      if {$worst eq ""} {
        continue
      }
      dict with worst {
        note [format "  %-6s %-4s %-8s %8.1f %8.1f %8.1f %6.1f %8.1f %8.1f %8.1f  %s" $group \
          [expr {$direction eq "input" ? "in" : "out"}] $bank $capture $skew $data $ocv $total $budget $margin $pin]
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Clock OCV by pipeline stage
# ----------------------------------------------------------------------------

# The worst setup path of each stage of the lookup pipeline, with the clock
# OCV of its launch and capture clocks. A stage that starts or ends at a
# port takes the clock of the register that the port delays count from.
set stages {
  0   key_*                                    u_key_pipe.input_*
  1   u_key_pipe.input_*                       u_broadcast_*/lk_*
  2   u_broadcast_*/lk_*                       u_bank*/key_s0*
  3   u_bank*/key_s0*                          u_bank*/g_chunk*.g_sram.u_chunk.u_macro
  4   u_bank*/g_chunk*.g_sram.u_chunk.u_macro  u_bank*/g_chunk*.u_rows.capture_row*
  5   u_bank*/g_chunk*.u_rows.capture_row*     u_bank*/u_match.match*
  6   u_bank*/u_match.match*                   u_bank*/u_entry.u_macro
  7   u_bank*/u_entry.u_macro                  u_bank*/hit_*
  8   u_bank*/hit_*                            u_merge.u_*.half_*
  9   u_merge.u_*.half_*                       u_merge.res_*
  out u_merge.res_*                            res_*
}

proc stage_objects {pattern} {
  set found [get_ports -quiet $pattern]
  if {![llength $found]} {
    set found [get_cells -quiet $pattern]
  }
  if {![llength $found]} {
    stop "no port or cell matches $pattern"
  }
  return $found
}

if {$mode eq "func" && $corner eq "slow"} {
  note "Clock OCV by pipeline stage, setup (ps): slack, CRPR credit at the last common clock pin, clock OCV"
  note [format "  %-5s %8s %6s %6s  %-34s %s" stage slack CRPR OCV "common pin" path]
  foreach {stage from to} $stages {
    set paths [find_timing_paths -path_delay max -from [stage_objects $from] -to [stage_objects $to] \
      -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
      stop "no setup path in stage $stage from $from to $to"
    }
    set path_end [lindex $paths 0]
    set launch [launch_pins $path_end]
    set capture [capture_pins $path_end]
    if {![llength $launch]} {
      set launch $port_clock_pins
    }
    if {![llength $capture]} {
      set capture $port_clock_pins
    }
    set common [common_pin $launch $capture]
    set credit [credit $common]
    set ocv [expr {[spread [lindex $launch end]] + [spread [lindex $capture end]] - $credit}]
    note [format "  %-5s %8.1f %6.1f %6.1f  %-34s %s -> %s" $stage [ps [$path_end slack]] $credit $ocv \
      [expr {$common eq "" ? "none" : [get_full_name $common]}] \
      [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
  }
}

# Registers that no active clock edge reaches
set clocked [dict create]
dict for {clock pins} [::clock_arrival::all_latencies] {
  dict for {pin corners} $pins {
    dict set clocked [get_full_name $pin] 1
  }
}
set clock_pins [llength [all_registers -clock_pins]]
set unclocked [expr {$clock_pins - [dict size $clocked]}]
note "Register clock pins without an active clock edge: $unclocked of $clock_pins"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

set failures {}
set negative 0
foreach slack $slacks {
  if {$slack < 0.0} {
    incr negative
  }
}
if {$negative} {
  lappend failures "$negative negative slacks"
}
if {$unclocked} {
  lappend failures "$unclocked registers unclocked"
}
set verdict [expr {[llength $failures] ? "FAIL [join $failures {, }]" : "PASS"}]
note "flat_timing: $verdict, mode $mode, corner $corner"
set out [open $report_dir/$tag.txt w]
puts $out [join $summary "\n"]
close $out
if {[llength $failures]} {
  exit 1
}
