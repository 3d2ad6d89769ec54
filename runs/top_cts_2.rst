.. ============================================================================
.. top_cts_2.rst    Top level, clock hubs and word register fence
.. ============================================================================

=================================================
Run top_cts_2: clock from hubs, word fence
=================================================

Flat timing found that the far banks took ``clk`` from a chain at the port,
ahead of the root delay of the top's tree, so they shared only the port with
the broadcast and merge registers of their half and carried 101 to 108 ps
of clock OCV at SS (run flat_timing_3, review finding R13). This run took
the top from synthesis to the clock tree in a work folder of its own (4
threads, the bank views of run bank_final_2), several times over the tree
step, to build the clock from the data flow instead.

The builder's tree splits at the spine centre into two trunks of
repeaters, which end near the middle of each half. The closing hook now
finds that split, takes the end of each trunk as the hub of its half, hangs
the half's four banks on the hub through chains of at most 100 um, and puts
a pad of buffers between the hub and the top's registers of the half, so
the top's registers meet the latest bank. A bank that leads the top after
the pad gets delay buffers at the head of its chain. The clock gates' tree
of the tables hangs beside the register tree at the root, and takes the pad
of the west half::

    Hub of the east half: clknet_1_1_6_clk_regs at (1063.4, 161.5)
    Hub of the west half: clknet_1_0_6_clk_regs at (452.4, 151.5)
    Latest bank registers at 943.4 ps at SS, top halves at 930.0 ps (west) and 955.0 ps (east)
    u_bank2 leads the top's east half by 153.7 ps at SS: 6 delay buffers at its hub
    u_bank7  on clknet_1_1_6_clk_regs  4 buffers  slow 932.0 ps (-26.9)  fast 630.6 ps (+33.8)

The first form padded both halves on the mean of all banks, which left the
banks from -90 to +71 ps of their half at SS. Padding each half on its own
mean to the latest bank, with delay at the head of the early banks' chains,
brought every bank within 27 ps of its half at SS and 50 ps at FF.

The new synthesis (the RTL of the R15 and R16 fixes) placed half of the
entry word register 300 um west, towards the command unit's staged word,
and the read word of the east banks then crossed 1,100 um in one cycle:
-380 ps after the tree's repair, with the old clock scheme and the new one
alike. The register is now fenced into a 12 x 5.4 um box at the spine
centre, where the read words of both halves meet. The scan chains are
reordered by clock leaf after the tree, and the hop from each bank's scan
output to the first flop of its share, up to 470 um, takes repeaters
every 80 um, since timing repair left that net alone at -91 ps.

The following table gives the worst setup slack at SS after the tree's
repair, with placement estimates.

==============================================  ==============
Form                                            Setup WNS
==============================================  ==============
top_final_1 (old scheme, no fence)              -31.8 ps
New placement, old clock scheme                 -393 ps
Hubs, pads on the mean of the banks             -380 ps
Hubs, pads per half, word register fenced       -93.6 ps
The same, scan chains with repeaters            -21.7 ps
==============================================  ==============

The remaining paths are the entry word register from the far banks
(-18.9 ps), which global routing's repair is left to take. The insertion
of the top's registers is about 930 ps at SS, 120 ps more than before,
because the bank pins now hang from the end of the trunk and the pads sit
below them. The build to GDS on these settings is run top_final_3.
