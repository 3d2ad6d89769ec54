.. ============================================================================
.. top_final_3.rst    Top level on bank_final_5, hubs and wider grid
.. ============================================================================

===================================================
Run top_final_3: rebuild with hubs and wider grid
===================================================

The top was built again from synthesis with the committed flow
(``make acl_top-grt`` with 10 threads, then ``make acl_top-final`` with 12),
on the RTL with the fixes of review findings R15 and R16 and the bank views
of runs bank_final_4 and bank_final_5. It carries the clock from hubs of run
top_cts_2, the grid with M8 pairs of 1.9 um every 7.2 um and three 2.0 um M9
straps under each bump column, the scan chains reordered by clock leaf, the
slew repair after the timing repair of global routing, and the flow-only
hold margin of 30 ps on the key inputs.

Four starts stopped on the way, each at a cause that the flow now handles:

=====================================================  ================================================
Stop                                                   Change
=====================================================  ================================================
DPL-0036 after the tree's repair, one hold buffer      legalization with the flow's 100 um reach in
over a north bank                                      the tree's closing hook
DPL-0008 at detailed placement, three entry word       box of 24 x 8.1 um on the site grid, then
flops outside their 12 x 5.4 um fence                  dropped (next row)
GPL-0307, global placement diverged with the larger    the 30 entry word flops placed at the spine
fence                                                  centre and held firm through placement
The scan reorder stopped on a chain whose path to      each chain's last flop keeps its place
its output port shares a repair buffer
=====================================================  ================================================

The tree step then hung every bank within 24 ps of its half at SS and 46 ps
at FF, and its repair left -33.6 ps of setup and +14.9 ps of hold on
placement estimates::

    Hub of the east half: clknet_1_1_6_clk_regs at (1033.2, 165.0)
    Hub of the west half: clknet_1_0_6_clk_regs at (429.2, 159.3)
    Top halves at slow: 952.7 ps west, 940.8 ps east
    u_bank7  on clknet_1_1_6_clk_regs        4 buffers   slow 938.4 ps (-2.4)   fast 630.6 ps (+45.5)
    worst slack max -33.64
    worst slack min 14.87

Global routing's repair took 265 slew violations and brought setup to
+0.27 ps (365 endpoints repaired, 93 cells resized, 32 buffers added). Its
hold repair of 194 endpoints reached the flow's margin of 15 ps with 77
buffers, slowly, while the machine also ran a clean-clone CI run, and the
last slew repair of the stage found 4 more violations and added 6 buffers.
The stage's closing figures, on global-route parasitics::

    worst slack max 0.27
    worst slack min -12.68

The endpoint of that hold figure was not read. Detailed routing started
with 12 threads and was stopped in its first pass, so the run has no routed
database, no extraction and no sign-off figures. The entry word flops stood
at x = 750 to 774 um on the spine after placement, as planned.
