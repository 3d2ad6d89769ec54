# ============================================================================
# views_layout.tcl    Netlists, abstract and port list of a level
# ============================================================================

foreach name {VIEW_DB VIEW_DIR VIEW_WRITE_LEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "views_layout: $name is not set"
  }
}

read_db $::env(VIEW_DB)
set block [ord::get_db_block]
set design [$block getName]
set micron [$block getDbUnitsPerMicron]
file mkdir $::env(VIEW_DIR)

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

# Taps, fillers and decaps have no function, so the logical netlist leaves
# them out. The physical one keeps every cell and its supply pins.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* [$master getType]]} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only [file join $::env(VIEW_DIR) $design.v]
write_verilog -include_pwr_gnd [file join $::env(VIEW_DIR) $design.physical.v]

set removed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $physical_only} {
    incr removed
  }
}
puts [format "views_layout: %d instances, %d of them taps, fillers and decaps" \
  [llength [$block getInsts]] $removed]

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

if {$::env(VIEW_WRITE_LEF)} {
  write_abstract_lef -bloat_occupied_layers [file join $::env(VIEW_DIR) $design.lef]
}

# ----------------------------------------------------------------------------
# Ports of the database
# ----------------------------------------------------------------------------

# The view checks hold the LEF and Liberty to this list.
set die [$block getDieArea]
set ports [open [file join $::env(VIEW_DIR) $design.ports.txt] w]
puts $ports [format "design %s size %.3f %.3f" $design \
  [expr {double([$die dx]) / $micron}] [expr {double([$die dy]) / $micron}]]
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
  set layers {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  puts $ports [format "port %s %s %s %s" [$bterm getName] [$bterm getIoType] [$bterm getSigType] \
    [join [lsort -unique $layers] ,]]
}
close $ports
puts "views_layout: wrote $design.v, $design.physical.v and $design.ports.txt in $::env(VIEW_DIR)"
