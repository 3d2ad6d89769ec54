.. ============================================================================
.. top_cts_3.rst    Top level, leaf balance of the register tree
.. ============================================================================

=====================================================
Run top_cts_3: leaf balance of the top's register tree
=====================================================

Cause
-----

The top of run signoff_run_1 missed setup by 13.4 ps at SS from the core
reset register ``u_reset.u_sync_reset.q`` and the port-register skew by
7.8 ps at ``u_key_pipe.input_key[18]``. Both were read here on its
extracted sign-off database (the SS parasitics of the timing group's run),
and both come from the spread of the register tree's leaves. With the
constraints' derates, the top's leaves reach their registers between
922.9 and 1043.6 ps at SS. The late ones hang on long wires from their
branch buffer, strung out by the builder's clock-net repair::

    clkbuf_leaf_27_clk_regs   ( 459.6,156.3) out= 1035.5 fanout=16
    wire21334                 ( 595.4,160.1) out=  916.1 fanout=10
    clkbuf_4_4__f_clk_regs    ( 607.4,160.4) out=  892.1 fanout=2
    ...
    clkbuf_leaf_9_clk_regs    ( 261.1,151.5) out=  941.8 fanout=20
    clkbuf_4_0__f_clk_regs    ( 306.4,157.4) out=  894.5 fanout=7

The reset register hung on ``clkbuf_leaf_58_clk_regs`` (1003.6 ps), fed
through ``wire21335`` 132 um from its branch, while the worst capture
register of its fan-out, a word of the free table behind its clock gate,
took the clock at 837.2 ps with the early derate. The data path is 812 ps.
The key register ``input_key[18]`` hung on ``clkbuf_leaf_62_clk_regs`` of
the same long net.

The tree step balanced on estimated wires, and those long nets are where
the estimate fails. Timed once with the placement estimate of the flow and
once with the extracted parasitics, on the same database and without
derates, the stage delay of a clock net agrees within about 1 ps on
average below 50 um, while nets of 100 to 200 um differ by -26.6 to
+19.6 ps (``wire21335`` to its 7 loads: 53.0 ps estimated, 72.7 ps
extracted). Over the top's 4,081 registers of ``clk``, the arrivals have a
standard deviation of 23.7 ps estimated and 28.7 ps extracted, and the two
differ register by register by 14.1 ps (standard deviation). The register
tree and the clock gates' tree come out within 7 ps of each other on
average, so the gates' pad was not the cause.

The same reading showed that the west half merge registers, which stand
at the spine centre, hung on leaves of the east tree (``clkbuf_leaf_109``
to ``116``), so they shared only the root with the west banks. That is the
90.6 ps of clock OCV on the flat setup miss from ``u_bank0/hit_match``.

Fix
---

The tree step (``flow/acl_top/cts_repair.tcl``, procedures in
``cts_balance.tcl``) now:

- moves each leaf buffer more than 60 um from its driver onto a branch net
  whose driver stands within 60 um, with the arrival nearest that of the
  other leaves, and removes the repair buffers left without a load (8 of
  78 such leaves found a branch on this placement);
- moves each broadcast and merge register that hangs outside its own
  half's tree onto the leaf of its own half within 80 um whose registers
  are nearest the half's mean (19 registers);
- pads each hub and the gates' tree on the mean of its own registers;
- gives each leaf that leads the upper quarter of its group by more than
  half a buffer delay BUFx4 delay buffers at its input (265 buffers).

On the routed database, the ECO stage (``flow/acl_top/port_clocks.tcl``)
reads the extracted arrivals and moves each port register of ``clk`` more
than 40 ps from the mean onto the leaf of its own clock domain within
45 um that is nearest the mean, and the core reset register onto the
earliest such leaf. Sourced on the extracted database of signoff_run_1 in
a session of its own, with the sign-off constraints and the nets not
routed again, it moved four port registers (``input_key[14]``, ``[18]``
and ``[27]`` from +55.4 to +60.6 ps, ``lookup_slot`` from +60.7 ps) to
leaves within 5 ps of the mean, and the reset register from 1003.6 ps to
``clkbuf_leaf_59_clk_regs`` at 972.9 ps, which took the worst of the 26
reset paths from -13.4 ps to +22.6 ps.

Result
------

The placed database and the flow's RTL are those of signoff_run_1 (the
same synthesis and placement, rerun in the work folder). The table
gives the clock arrival at the 4,081 top registers of ``clk`` at SS
without derates, with the placement estimate after the tree step and
with the global route's parasitics after global routing.

==============================  =============  =============
Arrival at the top registers    signoff_run_1  top_cts_3
==============================  =============  =============
Tree step, standard deviation   23.7 ps        15.1 ps
Tree step, 5% to 95%            885 to 956 ps  927 to 957 ps
Global route, std. deviation    25.6 ps        17.4 ps
Global route, 5% to 95%         871 to 953 ps  911 to 955 ps
Setup after global route        +0.7 ps        +1.2 ps
Hold after global route         +15.2 ps       +15.1 ps
==============================  =============  =============

Not done here: the leaf buffers far from their driver that found no branch
within 60 um (70 of 78) keep their long nets, and the latest leaves still
reach their registers about 45 ps after the mean in the global route's
estimate. The extracted figures of this tree are in the record of the run
that routed it.
