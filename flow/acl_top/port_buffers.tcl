# ============================================================================
# port_buffers.tcl    Buffers at the scan inputs ahead of global routing
# ============================================================================

# A core chain starts at the bank of its number, so scan_in[1] and
# scan_in[5] run 600 um from the west edge straight into a bank pin. The
# scan inputs are tied off until the chains are stitched after global
# placement, so the port buffering of placement never saw them, and repair
# leaves a net that a port drives alone (650 ps of slew against 320). Each
# scan input that drives anything but a buffer gets a BUFx4 at its pin, and
# the repair after global routing then buffers the rest of the net.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set core [$block getCoreArea]
set added 0
foreach bterm [$block getBTerms] {
  if {![string match {scan_in*} [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    error "scan input [$bterm getName] is not connected"
  }
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    continue
  }
  set name [string map {[ _ ] {}} [$bterm getName]]
  set buffer [odb::dbInst_create $block $buffer_master "${name}_input_buffer"]
  set output [odb::dbNet_create $block "${name}_buffered"]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {max([$box xMin], [$core xMin])}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [$buffer_master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr added
}
puts "Buffered $added scan inputs"

global_connect
detailed_placement
