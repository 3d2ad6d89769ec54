.. ============================================================================
.. top_eco_6.rst    Top level, second ECO pass with the slew limit
.. ============================================================================

==================================================
Run top_eco_6: second ECO pass with the slew limit
==================================================

The top's ECO stage (``make acl_top-eco``, 6 threads, 10 ps of setup and
hold margin, 20% slew margin) ran again, on the routed result of run
top_eco_5, with the same bank views (80 ps input slew limit). Slew repair
added 8 buffers on 8 nets, setup repair found 160 endpoints and resized 31
cells (13 up, 18 to SLVT), and hold repair added 13 buffers on 12
endpoints. 65 nets were routed again in two rounds::

    round 1: 903, 71, 46, 15, 15, 15 violations
    round 2: 3 cells shifted by a site, 19 nets routed again: 145, 7, 6, 0

Each round took about 25 minutes (router peak 9.2 GB), as the router
repeats its passes over the whole die. The stage ran to its end and the
rule ran the finishing steps::

    ECO: figure               before      after
    ECO: setup slow             -0.8       10.2
    ECO: hold slow              14.8       13.6
    ECO: setup fast            200.2      203.3
    ECO: hold fast               7.0        9.3
    ECO: slew violators            0          0
    ECO: done

The whole sign-off command ran on this database (6 threads, 96 minutes,
out of the default folder and without ``--record``). Every check passed
but two: ``ir``, open under its pending row that starts with 'tool:'
(4.92% on VDD and 5.08% on VSS at the one node of each bank), and
``record``, since the top's cell area (4,102.9 um2) had moved more than 2%
from the figure recorded for run top_eco_4 (3,989.2 um2). The moved
figures were then recorded with ``--only size,placement --record``, and
the whole run with ``--record`` (``make signoff-top``, 8 threads, 77
minutes, run top_signoff_5, excerpt ``top_signoff_5.txt``) gave SIGNOFF
OPEN: 29 checks pass, DRC, LVS, equivalence, gate-level simulation,
mutants (30 of 30 and 19 of 20) and the levels check among them, and only
the drop stays open under its 'tool:' row. The timing items::

    PASS  slack        setup +9.6 ps at SS (key_data[16] to the key input register),
                       hold +13.6 ps at SS, +14.8 ps at TT, +9.3 ps at FF
    PASS  clocks       port skew 38.0 ps at SS, clock-pin slew 54.0 ps at TT
    PASS  electrical   slew: worst u_bank5/lk_key[74] at 63.5 ps against the
                       bank pins' 80 ps at SS; no pin over

=================================  ===================  ===================
Figure                             top_eco_4            top_eco_6
=================================  ===================  ===================
Setup, SS                          +5.0 ps              +9.6 ps
Hold, SS / TT / FF                 +12.8 / +18.2 /      +13.6 / +14.8 /
                                   +11.9 ps             +9.3 ps
Bank pins over 80 ps, SS           608 (unchecked)      0
Port register skew, SS             34.1 ps              38.0 ps
Clock-pin slew, TT                 53.0 ps              54.0 ps
Cell area                          3,989.2 um2          4,102.9 um2
Flat setup, SS                     -89.3 ps             -7.6 ps
=================================  ===================  ===================

Flat timing on this database is run flat_timing_5.

The project's own checks on this database and run bank_eco_3 (2 threads):
``make check-targets`` PASS (SLVT 8.63% of the top's standard cells),
``make scan-shift`` PASS (9 chains of the top, 9,755 values compared),
``make ir-top`` PASS (1.06% on VDD and 1.02% on VSS at 566 mW),
``make ir-sum`` PASS (2.05% and 2.27% at 1.25 times peak), and
``make acl_top-handoff`` PASS (the top's hand-off views, with the 80 ps
input slew limit on 191 data inputs, read back and timed: setup +9.6 ps,
hold +13.6 ps).
