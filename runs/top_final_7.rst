.. ============================================================================
.. top_final_7.rst    Top routed with the registered update slot
.. ============================================================================

=================================================
Run top_final_7: top routed, registered update slot
=================================================

Run
---

The top's flow with the key pipe of commit ``8a1ad66`` and the placement
plan of commit ``09e2815``, from placement to detailed routing, in the work
folder of run top_cts_4 (same synthesis and floorplan), on the bank views of
the flow result of run signoff_run_1, as ``make signoff`` uses them.
Placement to global route ran on 12 threads, detailed routing on 13, beside
a clean-clone CI run for its last 15 minutes.

============================  ===========  =======================================
Stage                         Time         Result
============================  ===========  =======================================
Global placement              9 min 4 s    read delay flops of the eight banks
                                           placed beside their pins
Clock tree                    4 min 2 s    setup -228.6 ps, hold +15.0 ps after
                                           its repair (placement estimates)
Global route                  10 min 39 s  no overflow, setup -2.5 ps, hold
                                           +15.1 ps
Detailed route                53 min 40 s  0 violations, 742,776 um of wire
============================  ===========  =======================================

The detailed router's violation counts by iteration were 12,432, 2,034,
1,364, 116, 9, 3, 3 and 0. Against run top_final_6 (12,315, 2,350, 1,617,
73, 11, 11, 2, 2, 0 in 1 h 46 min) the tail of a few violations on one
worker took minutes instead of about 40.

The clock tree's remaining miss was the flop that ORs the eight banks'
selects one cycle ahead (``u_col_bus.word_load``), whose path from the east
half reset register ran about 1,300 um on the placement estimate. Repair
at global route, on routed layers, closed it.

Extracted timing
----------------

The ECO stage's own extraction of this database, with the flow's
constraints, read before any repair (from its log, run top_eco_9)::

    tns max -134.01
    u_key_pipe.input_key[3]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1802.70 1828.18  -25.48 (VIOLATED)
    u_key_pipe.delay_valid[6]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)  672.98  668.81   -4.17 (VIOLATED)

The second line is the worst hold path at FF.

============================  ==================  ==================
Figure                        top_final_6         top_final_7
============================  ==================  ==================
Worst setup at SS             -121.7 ps           -25.5 ps
Total negative setup          -43,059 ps          -134 ps
Worst setup path              reset synchronizer  key input port
                              into the free table into input_key
Worst hold at SS              -18.1 ps            -2.7 ps
Worst hold at FF              -25.5 ps            -4.2 ps
Slew violations               20                  22
============================  ==================  ==================

The reset fan-out no longer appears among the setup misses: the worst
paths are the key input ports into the key input register, which the port
budget times from the mean clock arrival of the top's registers. No port
register leads the mean by more than 40 ps, so the ECO's clock step
delays no leaf on this tree.
