.. ============================================================================
.. top_eco_7.rst    Top level, ECO stage on run top_final_5
.. ============================================================================

=============================================
Run top_eco_7: ECO stage on run top_final_5
=============================================

Input
-----

The routed top of run top_final_5 (broadcast registers at the middle of
their halves, far clock sinks on near leaves), which the timing checks of
the sign-off command read at -79.1 ps of setup at SS (1,011 endpoints,
almost all in the fan-out of ``u_reset.u_sync_reset.q``), -11.5 ps of
hold at FF and 9 pins over the 320 ps slew limit; its clock checks pass.

Run
---

``make acl_top-eco`` (12 threads, 10 ps of setup and hold margin, 20% of
slew margin, at most two passes) with the flow files of commit ``37fbaf9``, in a
clone of its own. The first pass repaired on the extracted parasitics of its input:
72 slew violations (73 buffers), setup on 1,109 endpoints to +10.3 ps by
the placement estimate of the changed nets (77 cells resized, 59 of them
to SLVT, one buffer), and hold on 87 endpoints (146 buffers). 479 nets
were routed again. The routing rounds, in sessions of their own:

=====  ==============================================  ======================
Round  Violations after each pass                      End
=====  ==============================================  ======================
1      none read                                       DRT-1231 on
                                                       ``u_group_table.g_level[9].value[4]/D``
2      4,382, 284                                      DRT-1231 on
                                                       ``u_sequencer.commit_bound[3]/SI``
3      4,381, 279                                      DRT-1231 on
                                                       ``u_planner.up_free[6]/SI``
4      4,351, 281, 152, 40, 39, 39                     39 left
5      538, 29, 15, 6, 6, 3 (26 cells shifted)         3 left
6      33, 1, 1, 0 (3 cells shifted)                   clean
=====  ==============================================  ======================

Each stop on a pin without an access point (DRT-1231) was on an untouched
net, at a flop that abuts a cell the repair had changed (an AND2x2 swapped
to SLVT beside the first), and the stage then routes that net again and
starts the round over. The stage counted those stops as rounds, so its
four rounds ran out with 39 violations and it stopped with an error. Rounds
5 and 6 were then run by hand with the stage's own procedures (taken from
``flow/common/eco.tcl``, with the cells that the repair changed found by
comparing the database with its input), followed by the stage's finishing
session (fill, antenna check, placement check) and ORFS ``do-finish
do-gds``. Because of that, the stage's own extraction of its result and
its decision on a second pass did not run. The stage now counts the stops
apart from the rounds, up to eight (commit ``7dacdae``).

Result
------

The timing checks of the sign-off command (``--only timing``, 4 threads)::

    FAIL  slack        setup/func/SS -28.1 ps, u_col_bus.read_delay[23] to
                       u_col_bus.entry_word[16]; 53 of 10665 endpoints miss,
                       433 ps in all
    PASS  electrical   every slew, capacitance and fanout item
    PASS  clocks       clock-pin slew and port skew at every corner
    PASS  parasitics, corners, constrained, sdc, exceptions
    figures: setup_slack_ns=-0.028127 hold_slack_ns=0.009745

The worst setup path runs from ``u_col_bus.read_delay[23]``, which the
placer put at x = 1365 um, to the entry word register at the spine centre,
through eight routed buffers; the placement estimate of the repair put it
at +10 ps, and the routed wires took about 40 ps more. The stage's second
pass, which reads the extracted result, is what repairs such a miss; it
did not run here.

===============================  ======================  ======================
Sign-off timing                  top_final_5 (input)     top_eco_7
===============================  ======================  ======================
Setup, SS                        -79.1 ps (1,011)        -28.1 ps (53)
Hold, worst corner               -11.5 ps (FF)           +9.7 ps (SS), +10.0 ps (FF)
Slew over 320 ps                 9 pins                  none
Clock-pin slew, port skew        pass                    pass
===============================  ======================  ======================

The whole sign-off run on this result (``signoff run ... -j 11
--record``, run top_signoff_6, excerpt in ``top_signoff_6.txt``) passes 27
checks (DRC in 3,603 s, LVS, equivalence, gate-level simulation, mutants,
levels and goals among them), fails the setup item of slack as above, and
leaves the drop open under its tool row (4.92% and 5.08%, the same node
figures as on run top_eco_6). On the same database ``make scan-shift``,
``make check-targets`` (top SLVT 7.56%, channels 10 um) and ``make ir-top``
(1.06% on VDD and 1.02% on VSS at 566.2 mW) pass, and ``make ir-sum`` at
1.25 times peak gives 2.05% and 2.26% against 3%. Flat timing is in
``flat_timing_6.rst``.

Picture
-------

.. image:: acl_top_eco7_routed.png

The flow's final routing view of this run, scaled to 1000 pixels by the
command of ``make pictures`` (``convert ... -resize 1000x``) from the run's
``final_routing.webp.png``: the top's cells and wiring in the spine between
the two rows of four banks.
