.. ============================================================================
.. top_eco_8.rst    ECO stage on the top of run top_final_6
.. ============================================================================

=============================================
Run top_eco_8: ECO stage on top_final_6
=============================================

Run
---

``make acl_top-eco`` at commit ``3067eb8`` on the routed top of run
top_final_6, with the bank views of the ECO result of run signoff_run_1,
on 14 threads. Two earlier starts on the same database were stopped: the
first had the port step moving the 36 result registers one by one onto a
single leaf, and the second stopped with ``ECO: 3 nets to route have no
global route`` on the clock nets of the new delay buffers, since the step
ran ahead of the incremental global route. Both led to the changes of
commit ``3067eb8``.

Clock step
----------

On the ECO's own extraction, before any repair::

    Port registers of clk: 175, mean clock arrival of the top's registers 975.9 ps
    Leaf clknet_leaf_108_clk_regs: 15 port registers lead the mean by 47.7 ps, 2 delay buffers
    Leaf clknet_leaf_110_clk_regs: 7 port registers lead the mean by 49.0 ps, 2 delay buffers
    Leaf clknet_leaf_109_clk_regs: 6 port registers lead the mean by 49.6 ps, 2 delay buffers
    Leaf clknet_leaf_111_clk_regs: 6 port registers lead the mean by 44.3 ps, 2 delay buffers
    Leaf clknet_leaf_112_clk_regs: 2 port registers lead the mean by 43.7 ps, 2 delay buffers
    Core reset register u_reset.u_sync_reset.q$_DFF_P_ at 1016.4 ps: moved to clknet_leaf_57_clk_regs at 997.4 ps

No key input register trailed the mean by more than 40 ps on this tree.

Pass 1
------

Repair fixed 86 slew violations (87 buffers), setup on 1,037 endpoints
(373 cells resized, 282 of them to SLVT, 3 buffers, 3 clones) and hold on
145 endpoints (450 buffers). 1,261 nets were routed again in three rounds
(87, 1 and 0 violations left), about 75 minutes in all. The stage's own
figures on its extraction, with the flow's constraints::

    ECO: figure               before      after
    ECO: setup slow           -121.7      -29.2
    ECO: hold slow             -18.1       -2.5
    ECO: setup fast            205.2      223.2
    ECO: hold fast             -25.5      -12.5
    ECO: slew violators           20          0
    ECO: another pass for hold fast, hold slow, setup slow

The setup misses are the reset fan-out into the free table words
(``_30948_/D`` -29.2 ps), and the hold misses are at the result registers
(``u_merge.res_tag[3]/D`` -12.5 ps at FF), whose leaves took the delay
buffers, and at ``u_key_pipe.lookup_tag``.

Pass 2
------

Pass 2 stopped in the clock step, at its first delay buffer::

    Port registers of clk: 175, mean clock arrival of the top's registers 990.2 ps
    Error: eco.tcl, 9 invalid command name "NULL"

The buffers of pass 1 already held the names ``clk_port_delay_0`` and on,
so the database returned no new net. The step now skips names in use
(commit ``83971f1``). Sourced on the database of pass 1 in a session
of its own, with its extraction, it then delays one leaf::

    Leaf clknet_leaf_63_clk_regs: 15 port registers lead the mean by 41.1 ps, 2 delay buffers
    Core reset register u_reset.u_sync_reset.q$_DFF_P_ at 1011.7 ps: no earlier leaf within 45 um

The mean of the top's registers had risen from 975.9 to 990.2 ps between
the two extractions, so the step chases a moving mean from pass to pass.

Pass 2 was then run again by hand with the fix (12 threads). Its setup
repair ended at -43.4 ps on its own estimate, at
``u_col_bus.entry_word[16]/D``, against -29.2 ps extracted before it, with
127 cells resized and 99 hold buffers, and its routing left 11 violations
after the first round. It was stopped in its second round, since it was
not converging and the session was ending. The run therefore ends after
pass 1, with no filled or streamed result and no sign-off.

Against run signoff_run_1
-------------------------

The first pass of signoff_run_1 went from -84.7 ps to -17.6 ps of setup
and ended with positive hold (+12.0 ps slow, +6.2 ps fast). This one
starts 37 ps deeper on the same reset path and ends with hold misses that
the earlier tree did not have, so the balanced tree has not paid off at the
top's sign-off figures. The reset path's own causes stay (record of run
top_final_6): about 100 ps of clock OCV between the register tree and the
gates' tree, which share only the root, and the reset synchronizer output
in the update slot decode.
