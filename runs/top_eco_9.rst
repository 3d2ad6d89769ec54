.. ============================================================================
.. top_eco_9.rst    ECO stage on the top of run top_final_7
.. ============================================================================

=============================================
Run top_eco_9: ECO stage on top_final_7
=============================================

Run
---

``make acl_top-eco`` at commit ``a7dfa76`` (the clock step in the first
pass only) on the routed top of run top_final_7, with the bank views of the
ECO result of run signoff_run_1, on 14 threads. Both passes ran as the make
rule runs them, with no step by hand.

Clock step
----------

On the ECO's own extraction, before any repair::

    Port registers of clk: 175, mean clock arrival of the top's registers 969.0 ps
    Delay buffers at leaves of leading port registers: 0; trailing port registers moved: 0
    Core reset register u_reset.u_sync_reset.q$_DFF_P_ at 962.9 ps: moved to clknet_leaf_98_clk_regs at 947.5 ps

No port register led or trailed the mean by more than 40 ps, so the step
changed no leaf of a port register.

Passes
------

=====  ======  =================================================  ============  =============
Pass   Time    Repair                                             Nets routed   Route rounds
=====  ======  =================================================  ============  =============
1      60 min  161 slew nets (163 buffers), 55 setup endpoints    402           4, 0 left
               (68 cells resized, 63 of them to a faster Vt),
               23 hold endpoints (35 buffers)
2      32 min  14 slew nets (14 buffers), 117 setup endpoints     116           2, 0 left
               (220 cells resized, 175 of them to a faster Vt),
               2 hold endpoints (2 buffers)
=====  ======  =================================================  ============  =============

The stage's figures on its own extraction, with the flow's constraints::

    ECO: figure               before      after       (pass 1)
    ECO: setup slow            -25.5      -30.9
    ECO: hold slow              -2.7        9.4
    ECO: setup fast            211.9      208.8
    ECO: hold fast              -4.2        8.8
    ECO: slew violators           22          0

    ECO: figure               before      after       (pass 2)
    ECO: setup slow            -30.9       -4.5
    ECO: hold slow               9.4       12.9
    ECO: setup fast            208.8      217.8
    ECO: hold fast               8.8        9.9
    ECO: slew violators            0          0

Every remaining setup miss is a key input into ``u_key_pipe.input_key``
(-4.5 ps at bit 37). Pass 1 repaired these to +10 ps on its estimate, and
its routing of 402 nets left them at -30.9 ps. Pass 2 resized cells and
routed few nets, so its estimate held better.

Key input budget
----------------

The port budget times a key input from the clock pin of the register
nearest the mean arrival (``at_mean_arrival`` of the sign-off command's
constraint procedures). On this layout that register is
``u_cmd.rule_mask[24]``, behind the command unit's clock gate, on the
gates' tree, which shares only the clock input with the register tree of
the key input register. The path then carries the whole clock OCV of both
trees with no reconvergence credit: on the pass 1 result, at SS, the
reference arrives at 988.6 ps late and the key input register's clock at
854.4 ps early (967.2 ps late), 113 ps apart for one register near the
mean. The same budget also sets the hold window, so the key inputs carry
up to seven hold buffers (``key_data[104]``: 315 ps from the pin to the
register). Which register the sign-off run takes as its reference follows
from its own extraction: run top_signoff_7 took ``_29398_/CLK``, at
938.9 ps at SS, and read +10.5 ps at the same key input
(``key_data[37]``), which flat timing confirms (run flat_timing_7). The
flow's view is therefore up to about 15 ps pessimistic on the key inputs
of this layout, and its figure is not the sign-off figure.
