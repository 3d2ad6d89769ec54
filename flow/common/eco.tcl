# ============================================================================
# eco.tcl    ECO stage of a level on its routed database
# ============================================================================

# Sourced by the eco.tcl of each level in the ORFS environment of the eco
# variant, on a copy of the routed database, and writes 5_route.odb again
# for the finishing steps. The make rule runs it up to ECO_PASSES times,
# each pass (ECO_PASS) on the result of the one before, while misses remain.
# The level may name a script of its own to run ahead of the repair
# (eco_level_steps), one to run inside the incremental global route ahead
# of the repair (eco_level_steps_incremental), and one that sets up global
# routing (eco_route_setup).

utl::set_metrics_stage "eco__{}"
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# Fillers come out ahead of the parasitic estimates. Removed later, the
# fillers that an earlier ECO had connected to the supplies left the
# estimates out of date, and repair stopped with EST-0104 (run bank_eco_2).
remove_fillers

set block         [ord::get_db_block]
set setup_margin  $::env(ECO_SETUP_MARGIN)
set hold_margin   $::env(ECO_HOLD_MARGIN)
set slew_margin   $::env(ECO_SLEW_MARGIN)
set eco_pass      [expr {[info exists ::env(ECO_PASS)] ? $::env(ECO_PASS) : 1}]
set eco_passes    [expr {[info exists ::env(ECO_PASSES)] ? $::env(ECO_PASSES) : 1}]
if {$eco_pass < 1 || $eco_pass > $eco_passes} {
  error "ECO: pass $eco_pass of $eco_passes"
}
# Reports and logs of a later pass carry its number.
set ::eco_tag [expr {$eco_pass > 1 ? "_pass$eco_pass" : ""}]
puts "ECO: pass $eco_pass of at most $eco_passes"

# ----------------------------------------------------------------------------
# Net names
# ----------------------------------------------------------------------------

# Databases from before the clock tree hook named its root delay nets
# clk_root_delay_net_N gave each of those nets the name of its buffer, and
# sta then drops their extracted parasitics (STA-1652). They get the hook's
# names here, and the copy is written again for the extraction.
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL" && [regsub {_([0-9]+)$} $name {_net_\1} new_name]} {
    $net rename $new_name
    puts "ECO: net $name renamed $new_name"
    incr renamed
  }
}
if {$renamed > 0} {
  write_db $::env(RESULTS_DIR)/5_route.odb
}

# ----------------------------------------------------------------------------
# Extracted parasitics at both corners
# ----------------------------------------------------------------------------

# Extraction orders the wires of every routed net in the database again, and
# the detailed router then reads them with shorts and minimum-area
# violations all over the die. The routed database on disk is therefore
# extracted in an openroad session of its own, and this one only reads the
# parasitics. Returns setup and hold slack at each corner in ps and the count
# of slew violators.
proc eco_extract {name} {
  set spef [file join $::env(RESULTS_DIR) eco_$name$::eco_tag.spef]
  set commands [list \
    "read_db [file join $::env(RESULTS_DIR) 5_route.odb]" \
    "define_process_corner -ext_model_index 0 X" \
    "extract_parasitics -ext_model_file $::env(RCX_RULES)" \
    "write_spef $spef"]
  exec $::env(OPENROAD_EXE) -no_init -no_splash -exit -threads $::env(NUM_CORES) \
    << [join $commands \n] >@ stdout 2>@ stderr
  file delete $::env(DESIGN_NAME).totCap
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }

  set figures {}
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    foreach {check min_max} {setup max hold min} {
      set slack [expr {[sta::worst_slack_scene $scene $min_max] * 1e12}]
      lappend figures "$check $corner" [format %.1f $slack]
    }
  }
  lappend figures "slew violators" [sta::max_slew_violation_count]

  puts "ECO: $name repair"
  report_tns -max
  report_check_types -max_slew -violators
  report_checks -path_delay max -group_path_count 5 -format end
  report_checks -path_delay min -group_path_count 5 -format end
  return $figures
}

# A net that repair creates or changes had no parasitics of its own
# (EST-0027), and slew repair then split the long key wire ahead of
# u_bank4/lk_key[34] with a BUFx2 that met 38 fF once routed, so setup fell
# from +24 to -34 ps there (run top_eco_2). Placement estimates therefore
# stand under the extracted parasitics and serve the nets that repair
# touches.
estimate_parasitics -placement
set before [eco_extract before]

# ----------------------------------------------------------------------------
# Cells and connections before the repair
# ----------------------------------------------------------------------------

# Net pins by instance and terminal name, so that a buffer inserted, removed
# or swapped shows as a changed net.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# Outline, pins and routing obstructions of a master. A swap to another
# threshold flavour keeps all three and differs only in implant layers, so
# such a cell keeps its place and its wires.
set footprints [dict create]
proc footprint {master} {
  set name [$master getName]
  if {[dict exists $::footprints $name]} {
    return [dict get $::footprints $name]
  }
  set shapes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach box [$master getObstructions] {
    if {[[$box getTechLayer] getType] in {ROUTING CUT}} {
      lappend shapes [list OBS [[$box getTechLayer] getName] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set outline [list [$master getWidth] [$master getHeight] [lsort $shapes]]
  dict set ::footprints $name $outline
  return $outline
}

proc cell_state {inst} {
  return [list [footprint [$inst getMaster]] [$inst getLocation] [$inst getOrient]]
}


set cells [dict create]
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [cell_state $inst]
}
set connections [dict create]
foreach net [$block getNets] {
  dict set connections [$net getName] [net_pins $net]
}

if {[info exists eco_level_steps]} {
  source $eco_level_steps
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

if {[info exists eco_route_setup]} {
  source $eco_route_setup
}
global_route -start_incremental

# Nets that a level's own steps create or change here are known to the
# incremental global route and get guides of their own.
if {[info exists eco_level_steps_incremental]} {
  source $eco_level_steps_incremental
}
repair_design -slew_margin $slew_margin
# Threshold swaps come first, to a wider margin where the level sets one
# (ECO_SWAP_SETUP_MARGIN). A swap keeps the cell's outline, pins and wires
# (footprint below), so what it gains reads the same on the extracted wires
# once routed, while the other moves change wires whose parasitics stand
# on placement estimates until routing. On the top of run signoff_run_3 the
# general repair's estimate read +11.2 ps at SS where its routed result read
# -6.1 ps, and a third pass read +18.2 ps against -6.7 ps once routed.
if {[info exists ::env(ECO_SWAP_SETUP_MARGIN)] && $::env(ECO_SWAP_SETUP_MARGIN) ne ""} {
  repair_timing -setup -sequence vt_swap -setup_margin $::env(ECO_SWAP_SETUP_MARGIN) \
    -skip_buffer_removal -verbose
}
# Removing a buffer left the incremental global route without a segment at
# a pin, and repair stopped with GRT-0703 (run top_eco_3), so buffers stay.
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal -verbose
repair_timing -hold -hold_margin $hold_margin -verbose

# Every cell with its old outline is locked while the new and resized ones
# are legalized, so that no routed cell moves.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells $name]
      && [lindex [dict get $cells $name] 0] eq [footprint [$inst getMaster]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# New cells have no supply connection until global_connect runs, and the
# router then meets their rails as shapes of no net beside the grid.
global_connect

# ----------------------------------------------------------------------------
# Nets to route again
# ----------------------------------------------------------------------------

proc routable {net} {
  return [expr {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}}]
}

set touched [dict create]
foreach net [$block getNets] {
  set name [$net getName]
  if {![routable $net]} {
    continue
  }
  if {![dict exists $connections $name] || [dict get $connections $name] ne [net_pins $net]} {
    dict set touched $name $net
  }
}
set changed [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells $name] && [dict get $cells $name] eq [cell_state $inst]} {
    continue
  }
  dict set changed $name $inst
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [routable $net]} {
      dict set touched [$net getName] $net
    }
  }
}

dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: [dict size $touched] nets to route again"

set res_aware {}
append_env_var res_aware ENABLE_RESISTANCE_AWARE -resistance_aware 0
# The incremental route of run top_eco_3 stopped with GRT-0232 (congestion
# too high). Allowed, it ends with GRT-0115, and the detailed router cleared
# the congested gcells.
global_route -end_incremental {*}$res_aware -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_eco$::eco_tag.rpt

set unguided {}
dict for {name net} $touched {
  if {[llength [net_pins $net]] > 1 && [llength [$net getGuides]] == 0} {
    lappend unguided $name
  }
}
if {[llength $unguided] > 0} {
  error "ECO: [llength $unguided] nets to route have no global route: [lrange $unguided 0 9]"
}

# ----------------------------------------------------------------------------
# Routing sessions
# ----------------------------------------------------------------------------

# The router keeps its own copy of the design after its first run in a
# session, and a second detailed_route reads only part of what changed in
# the database. Wires removed and cells moved between two runs were still in
# its copy, and the same 28 markers came back at the same places (run
# top_eco_2). Each round of routing therefore runs in an openroad session of
# its own on the database written by the round before, with the procedures
# below, and a last session fills and writes the result.
set route_db [file join $::env(RESULTS_DIR) eco_route.odb]
set result   [file join $::env(RESULTS_DIR) eco_round.txt]
write_db $route_db

proc run_session {name commands} {
  set lines [list [list read_db $::route_db] {set block [ord::get_db_block]}]
  foreach variable {route_db result changed_names route_args eco_tag} {
    lappend lines [list set $variable [set ::$variable]]
  }
  foreach procedure {routable reroute clear_kept restore_kept row_keys map_rows shift_cell
                     fix_markers route_round finish_route} {
    lappend lines [list proc $procedure [info args $procedure] [info body $procedure]]
  }
  file delete $::result
  exec $::env(OPENROAD_EXE) -no_init -no_splash -exit -threads $::env(NUM_CORES) \
    << [join [concat $lines $commands] \n] >@ stdout 2>@ stderr
  if {![file exists $::result]} {
    error "ECO: session $name ended without a result"
  }
  set stream [open $::result]
  set outcome [string trim [read $stream]]
  close $stream
  return $outcome
}

# ----------------------------------------------------------------------------
# Kept wires
# ----------------------------------------------------------------------------

# The router lays track segments for every net with guides, also over its
# old wires (as many in run bank_eco_1 as in a full route), so a net that
# keeps its wires loses its guides while the router runs. With their rule
# on, the kept root nets of the clock tree failed its double spacing to VDD
# and VSS at the clock buffer pins, some 400 markers on M1 and M2 that stayed
# from pass to pass, so kept nets also lose their non-default rule. Both
# come back before the database is written.
proc reroute {net} {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

proc clear_kept {} {
  set ::kept_guides [dict create]
  set ::kept_rules  [dict create]
  foreach net [$::block getNets] {
    if {[$net getWire] eq "NULL" || ![routable $net]} {
      continue
    }
    set name [$net getName]
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide isConnectedToTerm] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    if {[llength $guides] > 0} {
      dict set ::kept_guides $name $guides
      $net clearGuides
    }
    if {[$net getNonDefaultRule] ne "NULL"} {
      dict set ::kept_rules $name [$net getNonDefaultRule]
      $net setNonDefaultRule NULL
    }
  }
}

proc restore_kept {} {
  dict for {name guides} $::kept_guides {
    set net [$::block findNet $name]
    foreach guide $guides {
      lassign $guide layer via_layer to_term x0 y0 x1 y1
      set created [odb::dbGuide_create $net $layer $via_layer [odb::Rect x $x0 $y0 $x1 $y1] 0]
      $created setIsConnectedToTerm $to_term
    }
  }
  dict for {name rule} $::kept_rules {
    [$::block findNet $name] setNonDefaultRule $rule
  }
}

# ----------------------------------------------------------------------------
# Cells shifted by a site
# ----------------------------------------------------------------------------

# The shorts that stayed lay on an M2 access of a new BUFx2 pin, and 25 of
# those 27 buffers stood on the sites whose x is a multiple of 36 nm (run
# top_eco_2). A new or resized cell at a marker is therefore moved by an odd
# number of sites into free space in its row, which sets its pins on the
# other track phase, and its nets are routed again.
proc row_keys {box} {
  set keys {}
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $::row_height} {
    lappend keys [expr {$::row_base + ($y - $::row_base) / $::row_height * $::row_height}]
  }
  return $keys
}

proc map_rows {} {
  set rows [$::block getRows]
  set ::row_height [[[lindex $rows 0] getSite] getHeight]
  set ::site_width [[[lindex $rows 0] getSite] getWidth]
  set ::row_base   [tcl::mathfunc::min {*}[lmap row $rows {[$row getBBox] yMin}]]
  set ::occupied [dict create]
  foreach inst [$::block getInsts] {
    set box [$inst getBBox]
    foreach key [row_keys $box] {
      dict lappend ::occupied $key [list [$box xMin] [$box xMax] $inst]
    }
  }
  set ::row_spans [dict create]
  foreach row $rows {
    set box [$row getBBox]
    dict lappend ::row_spans [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

proc shift_cell {inst} {
  set box [$inst getBBox]
  set key [$box yMin]
  lassign [$inst getLocation] x y
  foreach step {1 -1 3 -3 5 -5} {
    set left  [expr {[$box xMin] + $step * $::site_width}]
    set right [expr {[$box xMax] + $step * $::site_width}]
    set inside 0
    foreach span [expr {[dict exists $::row_spans $key] ? [dict get $::row_spans $key] : {}}] {
      if {[lindex $span 0] <= $left && $right <= [lindex $span 1]} {
        set inside 1
      }
    }
    set free $inside
    foreach entry [dict get $::occupied $key] {
      lassign $entry xmin xmax other
      if {$other ne $inst && $xmin < $right && $left < $xmax} {
        set free 0
      }
    }
    if {$free} {
      $inst setLocation [expr {$x + $step * $::site_width}] $y
      dict set ::occupied $key [lmap entry [dict get $::occupied $key] {
        expr {[lindex $entry 2] eq $inst ? [list $left $right $inst] : $entry}
      }]
      return 1
    }
  }
  return 0
}

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------

# Each round ends after six passes, ahead of the router's stubborn passes,
# which took 26 GB on the top for no gain (run top_eco_1). Every net that the
# remaining markers name loses its wires, a new or resized cell with a pin at
# a marker is shifted, and the next round routes them again. A pin of a kept
# net can also lose its access point next to a new cell, and the router then
# stops with DRT-1231. That net loses its wires in the same way.
proc fix_markers {report label} {
  set dbu [$::block getDbUnitsPerMicron]
  set stream [open $report]
  set markers [lrange [split [string map {"violation type:" \x01} [read $stream]] \x01] 1 end]
  close $stream
  map_rows
  set nets  [dict create]
  set cells [dict create]
  foreach marker $markers {
    foreach source [regexp -all -inline {net:\S+} $marker] {
      dict set nets [string range $source 4 end] 1
    }
    if {![regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $marker \
            match x0 y0 x1 y1]} {
      error "ECO: unread marker in $report"
    }
    lassign [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}] x0 y0 x1 y1
    foreach name $::changed_names {
      set inst [$::block findInst $name]
      foreach iterm [$inst getITerms] {
        set box [$iterm getBBox]
        if {[[$iterm getMTerm] getSigType] eq "SIGNAL"
            && [$box xMin] <= $x1 + 20 && $x0 - 20 <= [$box xMax]
            && [$box yMin] <= $y1 + 20 && $y0 - 20 <= [$box yMax]} {
          dict set cells $name $inst
        }
      }
    }
  }
  dict for {name inst} $cells {
    if {[shift_cell $inst]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
          dict set nets [[$iterm getNet] getName] 1
        }
      }
      puts "ECO: $label, $name shifted by a site"
    }
  }
  set count 0
  foreach name [dict keys $nets] {
    set net [$::block findNet $name]
    if {$net ne "NULL" && [routable $net]} {
      reroute $net
      incr count
    }
  }
  puts "ECO: $label, $count nets named by markers to route again"
}

proc route_round {label report previous route_log} {
  if {$previous ne ""} {
    fix_markers $previous $label
  }
  clear_kept

  if {[catch {tee -file $route_log [list detailed_route {*}$::route_args -output_drc $report]}]} {
    set stream [open $route_log]
    set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $stream]]
    close $stream
    if {[llength $pins] == 0} {
      error "ECO: detailed routing stopped, see $route_log"
    }
    foreach {line pin} $pins {
      set iterm [$::block findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "ECO: no net on pin $pin"
      }
      reroute [$iterm getNet]
      puts "ECO: $label, [[$iterm getNet] getName] to route again for $pin"
    }
    set outcome access
  } else {
    set violations [detailed_route_num_drvs]
    puts "ECO: $label left $violations violations"
    set outcome [list violations $violations]

    # Rerouted long nets can break the antenna rules again, so a clean round
    # is checked and repaired as in the flow's routing step.
    if {$violations == 0 && [repair_antennas]} {
      set outcome antenna
    }
  }

  restore_kept
  write_db $::route_db
  set stream [open $::result w]
  puts $stream $outcome
  close $stream
}

proc finish_route {odb} {
  check_antennas -report_file [file join $::env(REPORTS_DIR) eco_antennas$::eco_tag.log]
  if {![design_is_routed -verbose]} {
    error "ECO: nets are left open"
  }
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
  write_db $odb
  set stream [open $::result w]
  puts $stream done
  close $stream
}

set changed_names [dict keys $changed]
# The changed cells, for a look at the rounds afterwards
set stream [open [file join $::env(RESULTS_DIR) eco_changed$::eco_tag.txt] w]
puts $stream [join $changed_names \n]
close $stream
set route_rounds  4
# A round that the router stops on a pin with no access point (DRT-1231)
# routes that pin's net again and starts over. Such stops came on untouched
# nets beside cells that the repair had changed, one pin at a time, three
# times in run top_eco_7, so they count apart from the rounds.
set access_restarts 8
set route_args    {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
lappend route_args -droute_end_iter 5 -verbose 1 -output_maze $::env(RESULTS_DIR)/eco_maze$::eco_tag.log

set previous ""
set outcome  "violations 0"
if {[dict size $touched] == 0} {
  puts "ECO: no net to route"
}
set round    0
set restarts 0
set session  0
while {$round < $route_rounds && [dict size $touched] > 0} {
  incr session
  set report [file join $::env(REPORTS_DIR) eco_route_drc${::eco_tag}_$session.rpt]
  set route_log [file join $::env(LOG_DIR) 5_4_eco${::eco_tag}_route_$session.log]
  set outcome [run_session route_$session [list \
    [list route_round "route session $session" $report $previous $route_log]]]
  if {$outcome eq "violations 0"} {
    break
  }
  if {$outcome eq "access"} {
    incr restarts
    if {$restarts > $access_restarts} {
      error "ECO: detailed routing stopped on pins without access points $restarts times"
    }
  } else {
    incr round
  }
  set previous [expr {[lindex $outcome 0] eq "violations" ? $report : ""}]
}
if {$outcome ne "violations 0"} {
  error "ECO: detailed routing not clean after $round rounds and $restarts restarts ($outcome)"
}

# ----------------------------------------------------------------------------
# Fill and result
# ----------------------------------------------------------------------------

run_session finish [list [list finish_route [file join $::env(RESULTS_DIR) 5_route.odb]]]
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
set after [eco_extract after]

puts "ECO: worst slack (ps) and slew violators"
puts [format "ECO: %-16s %10s %10s" figure before after]
foreach {figure value} $before {
  puts [format "ECO: %-16s %10s %10s" $figure $value [dict get $after $figure]]
}

# The stage runs also when the flow has closed, so it must never leave a
# result worse than the input of its first pass: a new or larger miss stops
# it, before the make rule links the result. A pass that leaves a miss, or
# a figure worse than that input, hands its result to the next pass while
# there is one (run top_eco_5 ended at -0.8 ps of setup after slew repair,
# and a second pass closed it, run top_eco_6).
# Figures of the ECO's result that are worse than its input: a slack that
# was met and now misses or misses by more, or more slew violators
proc eco_worse {before after} {
  set worse {}
  foreach {figure value} $before {
    set measured [dict get $after $figure]
    if {$figure eq "slew violators"} {
      set lost [expr {$measured > $value}]
    } else {
      set lost [expr {$measured < min($value, 0.0)}]
    }
    if {$lost} {
      lappend worse $figure
    }
  }
  return $worse
}

# Figures that still miss: a negative slack or any slew violator
proc eco_misses {figures} {
  set misses {}
  foreach {figure value} $figures {
    if {$figure eq "slew violators" ? $value > 0 : $value < 0.0} {
      lappend misses $figure
    }
  }
  return $misses
}

set input_figures [file join $::env(RESULTS_DIR) eco_input_figures.txt]
if {$eco_pass == 1} {
  set stream [open $input_figures w]
  puts $stream $before
  close $stream
  set input $before
} else {
  if {![file exists $input_figures]} {
    error "ECO: pass $eco_pass finds no figures of the first pass's input in $input_figures"
  }
  set stream [open $input_figures]
  set input [string trim [read $stream]]
  close $stream
  if {[dict size $input] != [dict size $before]} {
    error "ECO: $input_figures holds other figures than this pass measures"
  }
  puts "ECO: input of the first pass"
  foreach {figure value} $input {
    puts [format "ECO: %-16s %10s" $figure $value]
  }
}
set worse [eco_worse $input $after]
set misses [eco_misses $after]
if {([llength $worse] > 0 || [llength $misses] > 0) && $eco_pass < $eco_passes} {
  puts "ECO: another pass for [join [lsort -unique [concat $worse $misses]] {, }]"
} elseif {[llength $worse] > 0} {
  error "ECO: result worse than its input in [join $worse {, }]"
}
puts "ECO: done"
