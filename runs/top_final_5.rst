.. ============================================================================
.. top_final_5.rst    Top level: far clock sinks onto near leaves
.. ============================================================================

================================================================
Run top_final_5: top with far clock sinks moved onto near leaves
================================================================

Cause
-----

Run top_final_4 failed two items of the sign-off command's clock check
that no repair of data paths touches:

- Clock-pin slew 88.6 ps at TT (limit 60) at ``u_col_bus.read_delay[23]``,
  and 72.6, 70.6, 65.8 and 64.0 ps at four ``u_cmd.slot`` registers and the
  register port's reset synchronizer. Read on its tree's database, the
  first hung on a leaf buffer 336 um to its west, reached through three
  BUFx12f that the tree builder's clock-net repair strung along the leaf
  wire (143 um from the last of them); the ``u_cmd.slot`` registers stood
  75 um from their leaf buffer, and the synchronizer 119 um from the branch
  buffer that fed it.
- Port-register skew 70.7 ps at SS (limit 50) at
  ``u_reset.u_sync_reset.q``, which stood 67 um from the middle of its leaf
  and had a stray buffer of its own (about 25 ps more).

Fix
---

``flow/acl_top/cts_repair.tcl`` (commit ``8831110``, procedures in
``flow/common/clock_tree.tcl``): after the bank chains and pads, every
register more than 45 um from the cell that drives its clock moves onto
the nearest leaf of its own clock domain (a buffer-driven net with at least
three registers, below the same clock gate or port) whose buffer stands
within 45 um and at most half as far; the repair buffers that are then left
without a load are removed. A register with no such leaf gets a copy of
its leaf buffer beside it, on the same input net. The median-based stray
split follows as before.

Run
---

The placed database of run top_final_4 (same commit content up to
placement) was taken through the tree, global routing, detailed routing
and the final report with the committed flow (``make acl_top-clean-cts
acl_top-final``, 8 threads), on the bank of run bank_eco_3 and its views.

===============================  ======================  ======================
Figure                           top_final_4             top_final_5
===============================  ======================  ======================
Registers moved, tree step       none                    70 (2 repair buffers
                                                         removed, 18 copies)
Stray buffers (median split)     not read                10
Setup after the tree step's      -134.7 ps               -114.8 ps
repair, flow estimate
Global routing                   17 min, no overflow,    35 min, no overflow,
                                 +0.3 ps setup           +1.8 ps setup,
                                                         +9.7 ps hold
Detailed routing                 81 min, 0 violations    72 min, 0 violations
===============================  ======================  ======================

The timing checks of the sign-off command (``--only timing``, 4 threads)
on the routed database, before the ECO stage::

    PASS  clocks       clock-pin slew 42.9 ps at TT (worst
                       u_col_bus.column_source[5]), 0 of 4404 over;
                       port skew 47.1 ps at SS, 36.9 ps at TT, 31.6 ps at FF,
                       worst u_reset.u_sync_reset.q
    FAIL  slack        setup/func/SS -79.1 ps, u_reset.u_sync_reset.q to
                       _31302_/D, 1011 of 10665 endpoints;
                       hold -7.8 ps at SS, -11.0 ps at TT, -11.5 ps at FF,
                       u_cmd.rule_mask[17] to u_col_bus.rule_column[2]
    FAIL  electrical   9 pins over 320 ps at SS, worst
                       u_broadcast_east/lk_key[31]/D at 366 ps
    PASS  parasitics, corners, constrained, sdc, exceptions

===============================  ======================  ======================
Sign-off timing, before ECO      top_final_4             top_final_5
===============================  ======================  ======================
Clock-pin slew, TT               88.6 ps (7 pins over)   42.9 ps (none over)
Port skew, SS                    70.7 ps                 47.1 ps
Setup, SS                        -50.6 ps (447)          -79.1 ps (1011)
Hold, worst corner               -13.0 ps (SS)           -11.5 ps (FF)
Slew over 320 ps                 12 pins                 9 pins
===============================  ======================  ======================

What is left
------------

Both clock items pass. The reset synchronizer's output register moved onto
a leaf 12 um away (``clkbuf_leaf_26_clk_regs``), which is itself one of
the late leaves of the west half: its parent net runs 108 um to eleven
loads with 113 ps of slew at its far end, so the register takes its clock
47.1 ps after the mean at SS, inside the 50 ps limit with little to spare,
and every path from it starts late. Most of the 1,011 setup misses are in
its fan-out, which the ECO stage repairs on the routed database. Choosing
the leaf by its clock arrival as well as its distance would fix this at
its cause; it was not tried in this run.
