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

The endpoint of that hold figure was not read. The entry word flops stood
at x = 750 to 774 um on the spine after placement, as planned.

Detailed routing
----------------

Detailed routing ran with 12 threads and ended clean after seven passes in
1 h 03 min, at a peak of 14.3 GB::

    [INFO DRT-0199]   Number of violations = 12069.
    [INFO DRT-0199]   Number of violations = 1922.
    [INFO DRT-0199]   Number of violations = 1584.
    [INFO DRT-0199]   Number of violations = 107.
    [INFO DRT-0199]   Number of violations = 4.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.

The timing checks of the sign-off command (``--only timing``, with the bank
views of run bank_final_5) then read the routed and extracted top::

    OPEN  electrical   7 of 13 items passed
            fail slew/func/SS: 6 pins over; worst _27345_/B2 0.4111 ns (at most 0.32)
    OPEN  slack        27 of 30 items passed
            fail setup/func/SS: -0.049867 ns (at least 0), u_key_pipe.op[1]$_SDFFE_PN0P_/QN
            to u_update.up_set_index[50]$_DFFE_PP_/D; 265 of 10665 endpoints miss, by 2.89 ns in all
            fail hold/func/FF: -0.000169 ns (at least 0), u_reset.u_sync_reset.q$_DFF_P_/QN
            to u_key_pipe.op[33]$_SDFFE_PN0P_/D; 1 of 10360 endpoints miss
    PASS  clocks       16 of 17 items passed
            fail pending/slew/*/TT: nothing fails under the pending row acl_top:clocks:slew/*/TT: remove the row

Clock slew now passes at every pin, the stray registers of the west half
merge register having their own buffers. Setup fell by 50 ps from global
routing to extraction, against the gain of 20 to 45 ps that other tops saw.
The worst path crosses the die from the key pipe in the west half to the
update logic in the east half, 880 ps of data, of which about 480 ps are
wire and repeaters. Its launch register hangs below 13 pads of the west
hub and its capture register below 11 of the east hub, so the capture
clock arrives 135 ps before the launch clock at SS. The two halves were
padded to equal means, but the registers spread about 70 ps on each side
of the mean inside a half, and paths between the halves see both spreads.
The ECO stage on this database is run top_eco_3.

Figures of the run, from the finish report of the flow (slow corner) and
the timing checks of the sign-off command:

===========================  ==================  ==================
Figure                       Global route        Routed, extracted
===========================  ==================  ==================
Setup, SS                    +0.27 ps            -49.9 ps (265)
Hold, worst corner           -12.7 ps            -0.2 ps (FF, 1)
Pins over the slew limit     0                   6 at SS, 2 at TT
Clock pins over 60 ps at TT  not measured        0
Router violations            (overflow 0)        0
===========================  ==================  ==================

The DRC, LVS, antenna, IR and function checks of the sign-off command were
not run on this database.
