# ============================================================================
# geometry.tcl    Outline, bank rows, pins and grid of the top
# ============================================================================

# Hook scripts, the floorplan check and the bump generator read these values,
# so they are kept in one place. The bank outline itself comes from its LEF.

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The rows start one row above the south edge, so the lowest rail and its
# vias lie inside the die.
set ::top(width)             1580.0
set ::top(height)            308.0
set ::top(core_bottom)       0.27
set ::top(core_top)          307.53
set ::top(row_height)        0.27

# ----------------------------------------------------------------------------
# Bank rows
# ----------------------------------------------------------------------------

# Two rows of four along the spine. The north row is mirrored about the x
# axis (MX), so every bank has its pins on the spine edge. The west edge of
# the first column sits on the 0.048 um M5 track pitch of the bank pins.
set ::top(bank_master)       acl_bank
set ::top(bank_columns)      4
set ::top(west_margin)       15.024
set ::top(south_margin)      1.89
set ::top(channel_width)     10.0
set ::top(channel_limit)     12.0
set ::top(spine_height)      34.02
set ::top(north_orient)      MX
set ::top(south_orient)      R0
set ::top(track_pitch)       0.048
set ::top(bank_halo)         2.0

# Bank b sits in column b % 4, in the north row for b < 4.
proc bank_box {bank width height} {
  set column [expr {$bank % $::top(bank_columns)}]
  set x [expr {$::top(west_margin) + $column * ($width + $::top(channel_width))}]
  if {$bank < $::top(bank_columns)} {
    set y [expr {$::top(south_margin) + $height + $::top(spine_height)}]
    set orient $::top(north_orient)
  } else {
    set y $::top(south_margin)
    set orient $::top(south_orient)
  }
  return [list $x $y [expr {$x + $width}] [expr {$y + $height}] $orient]
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Key and result pins on M7 at least two tracks apart, spread about 40 um
# either side of the centre between the M7 straps. The register port, its
# clock and reset and the scan pins are on M4 on the west edge at the spine.
set ::top(edge_pin_layer)    M7
set ::top(edge_pin_pitch)    0.384
set ::top(edge_pin_depth)    0.256
set ::top(edge_track_offset) 0.016
set ::top(edge_track_pitch)  0.064
set ::top(side_pin_layer)    M4
set ::top(side_pin_pitch)    0.288
set ::top(side_pin_depth)    0.192
set ::top(side_track_offset) 0.012
set ::top(side_track_pitch)  0.048
set ::top(centre_reach)      40.0

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

# Below M7 the top has the layers of the bank pattern in the spine and
# channels, at twice its density. The repeaters of the long top-level wires
# draw up to 0.3 mA each from one spot, and at the bank's M5 and M6 pitch
# the rails and M2 to M5 via stacks around them lost 22 mV. The M6 offset
# puts a pair in the top and bottom rows of the spine. M7 straps meet the
# M6 supply pins of the banks and feed the spine, M8 spreads the current
# across, and M9 runs under the bump columns, VDD on even columns. M7 has
# a pair every 5.4 um because the dense table flops of the spine drew 14 mV
# through M6 at twice that pitch. An offset is that of the centre of the
# first strap, which is VSS unless stated.
set ::top(m5_width)          0.12
set ::top(m5_spacing)        0.072
set ::top(m5_pitch)          3.6
set ::top(m5_offset)         2.644
set ::top(m6_width)          0.288
set ::top(m6_spacing)        0.096
set ::top(m6_pitch)          5.4
set ::top(m6_offset)         2.13
set ::top(m7_width)          0.544
set ::top(m7_pitch)          5.4
set ::top(m7_offset)         1.35
set ::top(m8_width)          1.9
set ::top(m8_pitch)          7.2
set ::top(m8_offset)         2.7

# Under each bump column M9 runs as three straps at the deck's widest M9
# (2.0 um, rule M9.W.5), the middle one centred on the column. With gaps of
# 2.0 um the grid generator dropped the middle strap without a message, so
# the gaps are 3.0 um.
set ::top(m9_width)          2.0
set ::top(m9_straps)         3
set ::top(m9_step)           5.0
set ::top(bump_pitch)        50.0
set ::top(bump_pad)          20.0

# ----------------------------------------------------------------------------
# Routing and scan
# ----------------------------------------------------------------------------

set ::top(top_layer)         M7
set ::top(core_chains)       8
set ::top(bank_chains)       4
