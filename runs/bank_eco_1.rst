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

The ECO stage now removes every signal wire after the repair and routes the
bank again from a new global route, which costs a full detailed route (56
minutes for run bank_final_2 on a loaded machine) but starts from a clean
database. That form was started on the database of run bank_final_2; see
the table of runs for its result.
