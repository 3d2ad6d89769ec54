.. ============================================================================
.. top_final_4.rst    Top level rebuilt with the broadcast registers placed
.. ============================================================================

================================================================
Run top_final_4: top rebuilt with the broadcast registers placed
================================================================

Cause
-----

With the slew limit at the bank pins (runs top_eco_5 and top_eco_6), flat
setup into the banks still missed by 20 ps. Both copies of the broadcast
registers stood at the spine centre (medians of their flops at x = 776 and
833 um on run top_eco_5), while the specification's floorplan puts each at
the middle of its half. The west key therefore ran about 600 um through ten
buffers to ``u_bank0`` (556 ps), and the tree builder, clustering by place,
hung the west copy on the east hub, so that it shared only the root with
the west banks (19 ps of CRPR against 97 ps of clock OCV).

Fix
---

``flow/acl_top/place_plan.tcl`` places the 134 flops of each copy in ten
rows on the spine middle, centred at x = 400 um (west) and 1180 um (east),
the channels between each half's two bank columns, and holds them firm
through placement; ``cts_plan.tcl`` frees them before the tree.

Run
---

The top was built from synthesis to GDS with the committed flow
(``make acl_top-bumps acl_top-final``, 8 threads, commit ``7b2faa7``) in a
clean clone, on the bank of run bank_eco_3 and its views with the 80 ps
input slew limit. Each half's 134 broadcast flops hang on the hub of their
own half (``clknet_1_0_6_clk_regs`` and ``clknet_1_1_6_clk_regs``, read on
the tree's database). Global routing ended with no overflow at +0.3 ps of
setup and +15.0 ps of hold by the flow's estimate, after 17 minutes of
setup repair (69 minutes in run top_final_3). Detailed routing took 81
minutes to 0 violations, beside other runs.

The timing checks of the sign-off command (``--only timing``, 2 threads)
on the routed database, before any ECO stage::

    FAIL  slack        setup/func/SS -50.6 ps, u_cmd.state[0] to
                       u_update.issue_entry_read[3], 447 of 10665 endpoints;
                       hold -13.0 ps at SS (u_bank1/hit_action[6] to the west
                       half merge), -7.1 ps at TT, -7.9 ps at FF
    FAIL  electrical   12 pins over 320 ps at SS, worst
                       u_broadcast_east/lk_key[111]/D at 372 ps
    FAIL  clocks       port skew 70.7 ps at SS at u_reset.u_sync_reset.q;
                       clock-pin slew 88.6 ps at TT at u_col_bus.read_delay[23],
                       7 pins over 60 ps

``make flat-timing`` on the same database (2 threads a session), at SS in
``func``::

    setup    all               -50.6 ps  u_cmd.state[0]$_SDFFE_PN0P_/QN -> u_update.issue_entry_read[3]$_DFF_P_/D
    setup    into_bank          47.3 ps  u_broadcast_west/lk_key[115]$_DFF_P_/QN -> u_bank1/key_s0[115]$_DFF_P_/D
    setup    from_bank          22.2 ps  u_bank7/up_rdata[4]$_SDFFE_PN0P_/QN -> u_col_bus.entry_word[4]$_DFFE_PP_/D
    hold     from_bank         -25.3 ps  u_bank1/hit_action[6]$_SDFF_PN0_/QN -> u_merge.u_west.half_action[6]$_DFF_P_/D

=================================  ===================  ===================
Flat, SS, ``func``                 top_eco_5            top_final_4
=================================  ===================  ===================
Setup into the banks               -20.0 ps             +47.3 ps
CRPR / clock OCV, west banks       19.3 / 96.7 ps       46.8 / 68.5 ps
Setup from the banks               +39.9 ps             +22.2 ps
Hold from the banks                +2.2 ps             -25.3 ps
=================================  ===================  ===================

What is left
------------

Setup into the banks now passes flat. The other misses are the top's own,
which its ECO stage repairs (setup, hold, slew), and two of the tree that
it does not: ``u_col_bus.read_delay[23]`` stands far from its leaf, behind
three buffers that the tree step's clock net repair put on the long leaf
wire (88.6 ps of clock slew at TT), and the core reset synchronizer's
output register ``u_reset.u_sync_reset.q`` takes its clock 70.7 ps after
the mean of the port registers at SS. The half merge registers also stand
at the spine centre and share only the root with their banks (stage 8:
18.8 ps of CRPR against 92.2 ps of OCV, +39.9 ps of slack). The top's ECO
stage was started on this database; its result was not read before these
records were written.
