.. ============================================================================
.. top_eco_5.rst    Top level, ECO run with the slew limit at the bank pins
.. ============================================================================

===========================================================
Run top_eco_5: ECO run with the slew limit at the bank pins
===========================================================

Cause
-----

The worst flat setup path of run flat_timing_4 (-89.3 ps into
``u_bank3/key_s0[29]``) spent 302 ps on one wire of the top: from a BUFx6f
at x = 1035 um to the key pins of ``u_bank3`` and ``u_bank7`` at
x = 1259 um, 6.6 kOhm and 61 fF (extracted), with 915 ps of slew at the
bank pin. The first cell inside the bank, a BUFx2 beside the pin, then took
122 ps where it takes about 22 ps with a sharp edge. Neither level saw it:
the bank's timing views gave its inputs single setup and hold figures and
no slew limit, so the top's repair never buffered the wire and its
sign-off checked no slew at the pin. On run top_eco_4, read by sta at SS
with the sign-off parasitics, 608 bank input pins stood over 80 ps, 161 over
320 ps, almost all of them key pins of the four far banks.

Fix
---

``scripts/liberty_limits.tcl`` gives every data and scan input of the
bank's views a ``max_transition`` of 80 ps (the clock pin is left to the
tree's clock slew limit). The views were written again from run
bank_eco_3 (``make acl_bank-views``); the three Liberty files differ from
the old ones only in those lines.

Run
---

The top's ECO stage (``make acl_top-eco``, 6 threads, 10 ps of setup and
hold margin, 20% slew margin) ran on the routed result of run top_eco_4
with the new views. Slew repair found the 608 pins on 359 nets and
inserted 745 buffers. Setup at SS then read -80.9 ps at the bank pins by
the placement estimate of the new nets, and setup repair resized 211 cells
(89 up, 122 to SLVT) and added one buffer; no hold violation was left.
1,202 nets were routed again in two rounds::

    round 1: 9612, 453, 311, 14, 14, 14 violations
    round 2: 13 cells shifted by a site, 42 nets routed again: 540, 10, 0

Round 2 took 25 minutes at a router peak of 9.2 GB. The stage's own
extraction then read::

    ECO: figure               before      after
    ECO: setup slow              5.0       -0.8
    ECO: hold slow              12.8       14.8
    ECO: setup fast            199.9      200.2
    ECO: hold fast              10.2        7.0
    ECO: slew violators          608          0
    Error: eco.tcl, 5 ECO: result worse than its input in setup slow

The stage's guard stopped it, as it should, since setup at SS had passed
before. The finishing steps (fill, report, GDS) were run by hand on the
routed database (ORFS ``do-finish do-gds`` in the run's folder), to read
the result. The timing checks of the sign-off command (``--only timing``,
4 threads) gave::

    FAIL  slack        fail setup/func/SS: -0.000847 ns (at least 0),
                       u_broadcast_west/lk_key[31]$_DFF_P_/QN to u_bank0/lk_key[31];
                       5 of 10665 endpoints miss, by 0.002688 ns in all
    PASS  electrical   every slew item, the 223 limited bank pins among them
    PASS  clocks, corners, sdc, constrained, exceptions
    figures: setup_slack_ns=-0.000847 hold_slack_ns=0.006991

``make flat-timing`` on this result and run bank_eco_3 (2 threads a
session) gave, at SS in ``func``::

    setup    into_bank         -20.0 ps  u_broadcast_west/lk_key[31]$_DFF_P_/QN -> u_bank0/key_s0[31]$_DFF_P_/D
    setup    from_bank          39.9 ps  u_bank3/up_rdata[28]$_SDFFE_PN0P_/QN -> u_col_bus.entry_word[28]$_DFFE_PP_/D
    hold     from_bank           2.2 ps  u_bank1/hit_action[13]$_SDFF_PN0_/QN -> u_merge.u_west.half_action[13]$_DFF_P_/D

=================================  ===================  ===================
Figure                             top_eco_4            top_eco_5
=================================  ===================  ===================
Bank pins over 80 ps, SS           608                  0
Setup, SS (sign-off timing)        +5.0 ps              -0.8 ps (5)
Hold, FF (sign-off timing)         +11.9 ps             +7.0 ps
Flat setup, SS, into the banks     -89.3 ps             -20.0 ps
Flat hold, SS                      +3.0 ps              +2.2 ps
=================================  ===================  ===================

What is left
------------

The flat miss now lies in the data path's length and the clock. The west
key runs from ``u_broadcast_west`` at the spine centre to ``u_bank0``
through ten buffers (556 ps), and its launch clock comes 106 ps after the
capture clock with 97 ps of clock OCV against 19 ps of CRPR credit. Both
copies of the broadcast registers stood at the spine centre (medians at
x = 776 and 833 um), not at the middle of their halves as the
specification's floorplan places them. Run top_eco_6 repairs the -0.8 ps
in a second ECO pass; the placement of the broadcast registers needs the
top built again (run top_final_4).
