# ============================================================================
# geometry.tcl    Outline, macro row, pins and strap pitches of the bank
# ============================================================================

# The bank is drawn with its spine edge to the north. Hook scripts and the
# floorplan check read these values, so they are kept in one place.

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The core stays one row clear of the south edge and four sites clear of
# the west and east edges, so the rails and their vias lie inside the die
# and only the M6 straps become supply pins.
set ::bank(width)            380.0
set ::bank(height)           135.0
set ::bank(core_left)        0.216
set ::bank(core_bottom)      0.27
set ::bank(core_right)       379.784
set ::bank(core_top)         134.73

# ----------------------------------------------------------------------------
# Chunk macros
# ----------------------------------------------------------------------------

# Sixteen fakeram_256x128 in one row along the south edge, as eight pairs
# whose pins face a shared channel, with the backs of neighbouring pairs
# abutted. Chunk 2p is the west macro of pair p and chunk 2p+1 the east one.
set ::bank(chunk_master)     fakeram_256x128
set ::bank(chunk_count)      16
set ::bank(macro_width)      16.72
set ::bank(macro_height)     84.0
set ::bank(channel_width)    14.0
set ::bank(pair_pitch)       [expr {2 * $::bank(macro_width) + $::bank(channel_width)}]
set ::bank(row_x)            [expr {($::bank(width) - 8 * $::bank(pair_pitch)) / 2}]

# Both macros of a pair are flipped so that their read-data ends face the
# logic strip. Their M4 pins then sit on M4 tracks when the macro origin is
# 0.024 um above a multiple of the 0.048 um track pitch.
set ::bank(row_y)            0.312
set ::bank(west_orient)      R180
set ::bank(east_orient)      MX

# ----------------------------------------------------------------------------
# Entry macro
# ----------------------------------------------------------------------------

set ::bank(entry_master)     fakeram7_128x64
set ::bank(entry_width)      16.72
set ::bank(entry_height)     21.6
set ::bank(entry_orient)     MX
set ::bank(entry_x)          [expr {($::bank(width) - $::bank(entry_width)) / 2}]
set ::bank(entry_y)          98.856

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

# Rows stop 2 um short of every macro edge, which keeps the pin faces clear
# for access and leaves room for the hold buffers at the macro inputs.
set ::bank(macro_halo)       2.0

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Signal pins on M5 along the north edge, four tracks apart.
set ::bank(pin_layer)        M5
set ::bank(pin_pitch)        0.192
set ::bank(pin_depth)        0.192
set ::bank(track_offset)     0.012
set ::bank(track_pitch)      0.048

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

# M5 and M6 straps as VSS and VDD pairs over the whole bank. An offset is
# the centre of the first strap, from the lower left core corner. The M5
# pitch is an eighth of the pair pitch, so every macro pair and its channel
# see the same straps: three pairs over each macro and two in each channel.
# The M5 offset keeps every pair 0.5 um or more clear of the macro edges and
# of the row ends in the channels, where a strap would lose its vias, and
# 1.6 um clear of the middle of the north edge.
set ::bank(m5_width)         0.12
set ::bank(m5_spacing)       0.072
set ::bank(m5_pitch)         [expr {$::bank(pair_pitch) / 8}]
set ::bank(m5_offset)        4.108

# The pin channels hold the capture flops, their clock buffers and the hold
# buffers of the macro inputs, and drew the bank's worst drop (1.2% on VSS
# in run bank_signoff_1, mostly in the M2 to M5 via stacks). Two more M5
# pairs in each channel, at the pair pitch, halve the current of each stack
# there and the rail length to it.
set ::bank(m5_channel_offsets) {19.384 24.864}
set ::bank(m6_width)         0.288
set ::bank(m6_spacing)       0.096
set ::bank(m6_pitch)         10.8
set ::bank(m6_offset)        5.744

# The outline grew to 135 um at RTL freeze, which left the north edge of the
# logic strip 9.4 um beyond the last pair at the 10.8 um pitch, and the
# bank's worst drop there (0.91% in run bank_signoff_2). One more pair sits
# 3.5 um inside the north core edge.
set ::bank(m6_north_offset)  131.2

# ----------------------------------------------------------------------------
# Routing and scan
# ----------------------------------------------------------------------------

set ::bank(top_layer)        M6
set ::bank(scan_chains)      4
