.. ============================================================================
.. bank_eco_1.rst    Bank partition, incremental ECO on the routed database
.. ============================================================================

=============================================
Run bank_eco_1: incremental ECO on the bank
=============================================

The ECO stage (``flow/acl_bank/eco.tcl`` in the variant ``eco``, 4 threads)
was run twice on copies of routed bank databases, to repair slew and hold on
the extracted layout and reroute only the nets that the repair touched. Each
round read the database, extracted it with the platform's rules, read the
parasitics at both corners, removed the fillers, started incremental global
routing, repaired, legalized, removed the wires of every net of a new, moved
or resized cell, ended incremental global routing and ran the detailed
router.

======================  =======================  ==========================
Figure                  First round              Second round
======================  =======================  ==========================
Database                bank_final_1             bank_final_2
Guides                  none read                the flow's route.guide
Slew buffers            168 in 155 nets          97 in 97 nets
Hold buffers            196                      99
Nets rerouted           1,468                    1,366
First router pass       585,070 violations at    636,939 violations at
                        30%                      50%
======================  =======================  ==========================

Both were stopped in the first pass of the detailed router. Its track
assignment took every net of the bank (144,589 vertical wires in the second
round), so the router rerouted the whole bank over the old wires of the
nets that kept theirs, and every new wire met an old one.

The ECO stage was then changed to remove every signal wire after the repair
and route the bank again from a new global route, and run on the database
of run bank_final_2 (4 threads, at low priority beside the top's routing).
It added 97 slew buffers and 99 hold buffers, removed the wires of 32,888
nets and routed them again with no violation after seven passes, in about
110 minutes. The new routes undid the repair::

    ECO: before repair
    worst slack max 24.11
    worst slack min -40.61
    ECO: after repair
    worst slack max -32.54
    worst slack min -23.19
    tns max -104.42
    g_chunk[0].u_rows.capture_row[24]$_DFF_P_/D  320.00  645.82 -325.82 (VIOLATED)

The hold figures include the flow's 25 ps of extra uncertainty at the SRAM
clock pins, so hold improved by about 17 ps. Setup fell by 57 ps, and the
long row-bit nets of the capture registers placed away from their macros
(chunks 0, 1, 14 and 15) reached 646 ps of slew, because the repair was
sized on the old routes and the new global route laid those nets out
differently. The result was discarded, and the bank of run bank_final_2
stands. A working ECO needs either the router to keep the untouched wires,
or a second repair on the new routes, and ``make signoff`` leaves the ECO
stage out until then.
