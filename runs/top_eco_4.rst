.. ============================================================================
.. top_eco_4.rst    Top level, second ECO run on the new bank views
.. ============================================================================

===================================================
Run top_eco_4: second ECO run on the new bank views
===================================================

The top's ECO stage (``make acl_top-eco``, 8 threads, 10 ps of setup and
hold margin) ran a second time, on the routed result of run top_eco_3, with
the bank views written from run bank_eco_3. Those views move the bank's
port registers to their new clock arrival, and the top's GDS takes the
bank's new GDS.

On its own extraction, with the flow's constraints, the stage found setup
at -1.0 ps on 73 endpoints and hold at -4.0 ps on 32. Slew repair added 10
buffers on 9 nets, setup repair swapped 9 cells to SLVT, and hold repair
added 35 buffers. 88 nets were routed again in two rounds::

    round 1: 1067, 24, 8, 2, 2, 2 violations
    round 2: 2 cells shifted by a site, 6 nets routed again: 166, 0

Each round took about 23 minutes, at a router peak of 10.3 GB. The stage
ran to its end this time, its comparison of the result with its input
included, and the rule ran the finishing steps (fill, report, GDS)::

    ECO: figure               before      after
    ECO: setup slow             -1.0        5.0
    ECO: hold slow               2.1       12.8
    ECO: setup fast            196.3      199.9
    ECO: hold fast              -4.0       10.2
    ECO: slew violators            0          0
    ECO: done

The timing checks of the sign-off command (``--only timing``) then read
the result::

    PASS  clocks       16 of 16 items passed
    PASS  slack        every setup and hold item; the pending rows of setup and hold
                       were then removed
    PASS  electrical   every slew item (worst 296 ps at SS against 320 ps)

=================================  ===================  ===================
Figure                             top_final_3          top_eco_4
=================================  ===================  ===================
Setup, SS                          -49.9 ps (265)       +5.0 ps
Hold, SS / TT / FF                 not read / -0.2 ps   +12.8 / +18.2 /
                                                        +11.9 ps
Pins over the slew limit           6 at SS              0
Clock-pin slew, TT                 passes               53.0 ps
Port register skew, SS             not read             34.1 ps
Router violations                  0                    0
=================================  ===================  ===================

The worst setup path runs from the core reset synchronizer into the control
logic, and the worst hold path at SS from ``col_out[3]`` of ``u_bank1``
into the column bus. The whole sign-off run on this database
(``make signoff-top``, 10 threads, 63 minutes, excerpt in
``top_signoff_4.txt``) gave SIGNOFF OPEN: 29 checks pass, DRC, LVS,
equivalence, gate-level simulation, mutants and the levels check among
them, and the drop stays open under its pending row that starts with
'tool:' (4.92% on VDD and 5.08% on VSS at the one node of each bank).
