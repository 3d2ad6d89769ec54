.. ============================================================================
.. top_final_6.rst    Top level routed on the balanced tree
.. ============================================================================

===============================================
Run top_final_6: top routed on the balanced tree
===============================================

Run
---

The top's flow at commit ``2c6eb0c`` from synthesis to detailed routing, in
a work folder of its own, on the bank views of the flow result of run
signoff_run_1 (as ``make signoff`` does), 14 threads on an otherwise idle
machine. The clock tree step is that of run top_cts_3.

============================  ===========  =======================================
Stage                         Time         Result
============================  ===========  =======================================
Synthesis to placement        about 22 min the same netlist and placement as
                                           signoff_run_1
Clock tree                    3 min 33 s   setup -81.1 ps, hold +14.9 ps after its
                                           repair (placement estimates)
Global route                  7 min 39 s   no overflow, setup +1.2 ps, hold
                                           +15.1 ps
Detailed route                1 h 46 min   0 violations, 728,295 um of wire
============================  ===========  =======================================

The detailed router's violation counts by iteration were 12,315, 2,350,
1,617, 73, 11, 11, 2, 2 and 0. From the fourth iteration on, one worker at a
time ran on a single thread for most of the time, so the last 11
violations took about 40 minutes.

Extracted timing
----------------

The ECO stage's own extraction of this database, with the flow's
constraints, read before any repair (from its log)::

    tns max -43058.59
    _31380_/D (SDFHx1_ASAP7_75t_L)       1810.90 1932.59 -121.69 (VIOLATED)
    u_key_pipe.delay_tag[23]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  619.16  593.68  -25.48 (VIOLATED)

The worst setup path is the reset fan-out of run signoff_run_1, from
``u_reset.u_sync_reset.q`` into a word of the free table, and it is worse
here: -121.7 ps against -84.7 ps. Its launch clock arrives at 1016.4 ps
(1003.6 ps before), its capture clock at 846.6 ps with the early derate
(837.2 ps), and its data path is 916 ps (812 ps), with a fan-out of 77
behind one BUFx12f. The capture register hangs behind a clock gate of the
free table, on the gates' tree, which shares only the root with the
register tree, so the path carries about 100 ps of clock OCV whatever the
balance of the leaves. The tree change does not reach that; it is the
cause that remains, together with the reset synchronizer output feeding
the update slot decode of the key pipe without a register between them
(``update_slot = core_rst_n & !lookup_slot``).

On the same extraction, the result registers of ``u_merge`` led the mean
arrival of the top's registers by 44 to 50 ps, on five leaves at the spine
centre that the tree step had set on the mean with its estimate.
