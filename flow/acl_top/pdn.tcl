# ============================================================================
# pdn.tcl    Power grid of the top, M1 to M9
# ============================================================================

source [file join [file dirname [info script]] geometry.tcl]
source [file join [file dirname [info script]] .. common pdn.tcl]

pdn_supply_nets

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# The M9 straps are the pins of the top, where the bumps land.
define_pdn_grid -name core -voltage_domains CORE -pins M9

# Layers of the bank pattern below M7, for the cells of the spine and
# channels, at the denser pitches of the geometry file
pdn_lower_grid core \
  [dict create width $::top(m5_width) spacing $::top(m5_spacing) \
               pitch $::top(m5_pitch) offset $::top(m5_offset)] \
  [dict create width $::top(m6_width) spacing $::top(m6_spacing) \
               pitch $::top(m6_pitch) offset $::top(m6_offset)]

# M7 and M8 as evenly interleaved VDD and VSS pairs
add_pdn_stripe -grid core -layer M7 -width $::top(m7_width) \
  -spacing [expr {$::top(m7_pitch) / 2 - $::top(m7_width)}] \
  -pitch $::top(m7_pitch) -offset $::top(m7_offset)
add_pdn_stripe -grid core -layer M8 -width $::top(m8_width) \
  -spacing [expr {$::top(m8_pitch) / 2 - $::top(m8_width)}] \
  -pitch $::top(m8_pitch) -offset $::top(m8_offset)

# Straps of M9 under each bump column, VDD on the first column. A strap
# offset is that of its centre.
set columns [expr {round($::top(width) / $::top(bump_pitch))}]
set first_column [expr {($::top(width) - ($columns - 1) * $::top(bump_pitch)) / 2}]
for {set strap 0} {$strap < $::top(m9_straps)} {incr strap} {
  set offset [expr {$first_column + ($strap - ($::top(m9_straps) - 1) / 2) * $::top(m9_step)}]
  add_pdn_stripe -grid core -layer M9 -width $::top(m9_width) -starts_with POWER \
    -spacing [expr {$::top(bump_pitch) - $::top(m9_width)}] \
    -pitch [expr {2 * $::top(bump_pitch)}] -offset $offset
}

# The deck wants 45 nm between V6 and V7 cuts and more room between V8 cuts
# than the default arrays leave, so every upper connection has its own pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Banks
# ----------------------------------------------------------------------------

# The M6 supply pins of each bank meet the M7 straps above them.
define_pdn_grid -name bank -voltage_domains CORE -macro -cells $::top(bank_master) \
  -halo [lrepeat 4 $::top(bank_halo)]
add_pdn_connect -grid bank -layers {M6 M7} -cut_pitch 0.078
