.. ============================================================================
.. grid_note.rst    Power grid of both levels and the drop of each rail
.. ============================================================================

=======================
Caddo-ACL Grid Note
=======================

1. Grid
=======

``VDD`` and ``VSS`` enter the block from bumps on a 50 um pitch over the whole
strip and reach the cells and SRAMs of each bank through the top's M9, M8 and
M7 straps and the bank's M6 supply pins. The layers, widths and pitches of
both levels are listed below. A pitch is that of one rail. Widths and pitches
are in um.

=====  ======  ==========  ======  =============  =====================================================
Level  Layer   Direction   Width   Pitch          Use
=====  ======  ==========  ======  =============  =====================================================
bank   M1, M2  horizontal  0.018   0.54           rails on every row boundary, the two rails alternating
bank   M5      vertical    0.12    5.93           pairs over the whole bank, meeting the macros' M4 pins
bank   M5      vertical    0.12    47.44          two more pairs in each 14 um pin channel
bank   M6      horizontal  0.288   10.8           pairs over the whole bank, the bank's supply pins
bank   M6      horizontal  0.288   one pair       one more pair 3.5 um inside the north core edge
top    M1, M2  horizontal  0.018   0.54           rails, as in the bank
top    M5      vertical    0.12    3.6            pairs in the spine, channels and end margins
top    M6      horizontal  0.288   5.4            pairs in the spine, channels and end margins
top    M7      vertical    0.544   5.4            over the whole die, meeting the banks' M6 pins
top    M8      horizontal  1.9     7.2            over the whole die
top    M9      vertical    2.0     100            three straps under each bump column, 5.0 um apart
=====  ======  ==========  ======  =============  =====================================================

The grid is stacked by these vias, each array with its own cut pitch where
the deck needs more room than the grid generator's default.

==========  ==================  ===================================================
Via         Cut pitch (um)      Where
==========  ==================  ===================================================
M1 to M2    default             every rail crossing
M2 to M5    default             stacks on the M5 straps, in both levels
M4 to M5    default             the macros' M4 supply pins under the bank's M5
M5 to M6    0.064 x 0.322       every M5 and M6 crossing, in both levels
M6 to M7    0.078               the top's own M6, and the banks' M6 pins
M7 to M8    0.078               every crossing of the top
M8 to M9    0.114               under the bump columns
==========  ==================  ===================================================

A bank's supply pins are its M6 straps, 13 pairs along its length. The top
defines no M6 of its own over a bank, and its M7 straps, every 5.4 um, cross
each bank pin and meet it through an M6 to M7 array, so a bank is fed at
every crossing of its pins with the top's M7.

No strap is removed for routing. Signals use M1 to M6 in the bank and M1 to
M7 at the top, and M8 and M9 carry power only.

2. Bumps
========

The bumps are 20 um pads on a 50 um pitch, in north-south columns that
alternate between the rails, ``VDD`` on the first column at x = 15 um. The
1,580 x 308 um strip holds 32 columns of 6 bumps, 96 for each rail. The
drop analysis of the top feeds each rail at five points spread over each of
its pads on the M9 strap under it. The points are generated from the top's
geometry by ``scripts/gen_bumps.py`` (``make acl_top-bumps``) into
``signoff/acl_top.bumps.toml``.

3. Drop of each rail
====================

The limit of 3% at 1.25 times peak power is shared out as 0.8% inside the
bank and 1.6% at the top, at peak power (Caddo-ACL Specification, section
12.6). Each SRAM counts at its own Liberty power, about 2.82 mW, which is
above the specification's 2.0 and 0.8 mW, so the figures are at or above
peak. They rest on the SRAMs' typical view and are estimates.

The bank's drop is the sign-off command's, at the power of the bank's
workload run. The sign-off analysis of the top draws each bank's power from
one node at the bank's centre, tied to the centres of its M6 strap pins, so
its figure describes that model and not the grid. ``make ir-top`` stands in
for it. It spreads each bank's current along the bank's M6 straps as the
bank's own drop analysis draws it through its M5 to M6 vias, and feeds each
rail at the points of the bump map (run top_ir_1). ``make ir-sum`` scales
both figures to 1.25 times that power and adds them.

The following table gives the figures of the final databases, at peak
power and at 1.25 times peak, against the limits of each level. The top's
figures are those of run signoff_run_4. The bank's are those of run
signoff_run_3, which equal those of release 1.0 (run signoff_run_2).

======  =========================  =========================  ==================
Rail    Bank, at 68.9 mW           Top, at 567 mW             Sum at 1.25 x peak
======  =========================  =========================  ==================
VDD     0.58% (4.03 mV)            1.06% (7.45 mV)            2.05% against 3%
VSS     0.79% (5.52 mV)            1.02% (7.14 mV)            2.26% against 3%
======  =========================  =========================  ==================

The bank figures are from its sign-off run on run bank_eco_3, within its
share of 0.8%, with the worst point near a capture clock buffer of chunk
15 on VDD and at a hold buffer of the logic strip on VSS, one that the
flow had placed before the ECO stage. The ECO stage's threshold swaps raised the bank's power from
66.2 mW, and its VSS drop from 0.52%, and the VSS figure now leaves 0.01%
of the bank's share.

The top figures are from ``make ir-top`` in run signoff_run_4, with each
bank's current spread over its straps as the bank's own analysis draws it, at
the power of the top's sign-off in that run (566.6 mW, with 98.4 mA drawn by
each bank). Its worst points lie on the M6 straps of
``u_bank3`` (``VDD``, at 1373.4, 202.3 um) and ``u_bank4`` (``VSS``, at
203.4, 105.1 um), over their memory rows. The grid of the flow has M8 pairs
of 1.9 um every 7.2 um and three 2.0 um M9 straps under each bump column,
5.0 um apart (M9 may be at most 2.0 um wide, rule M9.W.5). On the grid
before it (1.6 um M8 every 10.8 um and one 1.6 um M9 strap a column) the top
read 2.18% and 2.27% at the old count of 98.7 mW a bank (run top_final_1).
``make ir-sum`` scales both levels' figures to 1.25 times their power and
adds them. The sign-off analysis of the top, with a bank at one node, reads
4.92% on VDD and 5.08% on VSS on the same database (run signoff_run_4).
