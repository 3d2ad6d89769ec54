# ============================================================================
# pdn.tcl    Power grid of the bank
# ============================================================================

source [file join [file dirname [info script]] geometry.tcl]
source [file join [file dirname [info script]] .. common pdn.tcl]

pdn_supply_nets

# The M6 straps are the bank's supply pins, which the top meets from M7.
define_pdn_grid -name core -voltage_domains CORE -pins M6
pdn_lower_grid core \
  [dict create width $::bank(m5_width) spacing $::bank(m5_spacing) \
               pitch $::bank(m5_pitch) offset $::bank(m5_offset)] \
  [dict create width $::bank(m6_width) spacing $::bank(m6_spacing) \
               pitch $::bank(m6_pitch) offset $::bank(m6_offset)]

# Extra pairs in the pin channels
foreach offset $::bank(m5_channel_offsets) {
  add_pdn_stripe -grid core -layer M5 -width $::bank(m5_width) -spacing $::bank(m5_spacing) \
    -pitch $::bank(pair_pitch) -offset $offset
}

# North edge pair
add_pdn_stripe -grid core -layer M6 -width $::bank(m6_width) -spacing $::bank(m6_spacing) \
  -pitch 200 -offset $::bank(m6_north_offset)

pdn_sram_grid [list $::bank(chunk_master) $::bank(entry_master)] $::bank(macro_halo)
