.. ============================================================================
.. signoff_run_1.rst    make signoff from a clean checkout
.. ============================================================================

==================================================
Run signoff_run_1: make signoff from a clean clone
==================================================

Run
---

``make signoff`` at commit ``74e82d8``, in a fresh clone with an empty
``build/``, on this machine (15 cores, 48 GiB). The run started at 03:32.
It was stopped at 08:32, once the top's ECO stage had passed and its
sign-off had just started, since the whole run would not have ended within
the session; the top's timing was then read with the sign-off command's
timing group alone (below). Other jobs shared the machine for part of the run: a mutant
check of the top on 6 threads (04:26 to 05:47, niced) and a clean-clone CI
run (05:48 to 06:20, niced), so the step times of the top's flow are longer
than on an idle machine.

The steps, as ``scripts/ci_steps.sh`` printed them, with their thread
counts from the Makefile:

========================  ========  ============  =============================================
Step                      Threads   Time          Result
========================  ========  ============  =============================================
acl_bank-final            15        3,313 s       pass
acl_bank-views-flow       1         90 s          pass
acl_top-bumps             1         0 s           pass
acl_top-route-flow-views  10        8,275 s       pass, in the background from here
acl_bank-eco-views        5         3,640 s       pass
signoff-bank              5         1,235 s       pass, SIGNOFF PASS
acl_top-eco               14        6,259 s       pass, two passes
scan-shift                1         168 s         pass, beside the top's sign-off
check-targets             2         about 330 s   pass, beside the top's sign-off
signoff-top               12        not ended     stopped with the run
flat-timing, ir-top,      2         not run       flat timing then run by hand, below
ir-sum
========================  ========  ============  =============================================

Bank
----

The bank's flow (15 threads) and its ECO stage (5 threads) gave the same
figures as runs bank_final_5 and bank_eco_3, stage by stage: the same
insertion delay in its views, 298 nets routed again by the ECO in two
rounds, and the same sign-off figures. The ECO's own figures on its
extraction, with the flow's constraints::

    ECO: figure               before      after
    ECO: setup slow              5.6        8.1
    ECO: hold slow              25.5       38.1
    ECO: setup fast            137.4      136.6
    ECO: hold fast             -31.4       -8.0
    ECO: slew violators            0          0

The bank's sign-off (5 threads, 1,235 s)::

    SIGNOFF PASS acl_bank: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record
    figures: setup_slack_ns=0.024811 hold_slack_ns=0.006373 power_mw=68.904
    synth_cells=20285 cell_area_um2=4857.1 ir_drop_pct=0.789

The views of the bank's flow result, on which the top's flow ran, and those
of its ECO result, which the top's ECO stage and sign-off read, differ in
the mean register clock arrival by 11.8 ps at SS and 3.1 ps at FF (the
``acl_bank.insertion.txt`` of each); their LEFs are the same.

Top
---

The top's flow ran on the views of the bank's flow result. Its global
route took 18 minutes (repair on 22 endpoints, 52 hold buffers; +0.7 ps of
setup by the flow's estimate), and its detailed routing 92 minutes on 10
threads, with no violation left.

The ECO stage ran two passes (14 threads). The first repaired 88 slew
violations (91 buffers), setup on 855 endpoints (93 cells resized, 70 of
them to SLVT) and hold on 102 endpoints (137 buffers), and routed 570 nets
again in three rounds (27, 1 and 0 violations left). The second repaired
setup on 149 endpoints (15 cells resized, 2 buffers) and hold (45 buffers),
and routed 124 nets again in two rounds (6 and 0 left). No round stopped on
a pin without an access point. The stage's own figures on its extraction,
with the flow's constraints::

    ECO: figure               before      after       (pass 1)
    ECO: setup slow            -84.7      -17.6
    ECO: hold slow              -6.8       12.0
    ECO: setup fast            184.0      182.9
    ECO: hold fast             -30.5        6.2
    ECO: slew violators            8          0
    ECO: figure               before      after       (pass 2)
    ECO: setup slow            -17.6      -13.4
    ECO: hold slow              12.0       12.2
    ECO: setup fast            182.9      182.7
    ECO: hold fast               6.2        8.3
    ECO: slew violators            0          0

The timing group of the sign-off command on the result
(``signoff run signoff/acl_top.toml --only timing -j 12``, 3 minutes)::

    PASS  parasitics, electrical, corners, constrained, exceptions, sdc
    FAIL  slack        setup/func/SS: -0.01341 ns, u_reset.u_sync_reset.q
                       to _31186_/D; 26 of 10667 endpoints miss, by
                       0.1818 ns in all
    FAIL  clocks       port_skew/func/SS/clk: 0.057788 ns (at most 0.05),
                       u_key_pipe.input_key[18]/CLK at 0.9756, mean 0.9178;
                       4 of 175 port registers over (TT 53.4 ps, 2 over;
                       FF 50.4 ps, 1 over)
    figures: setup_slack_ns=-0.01341 hold_slack_ns=0.008591

The entry word path that set the worst setup of run top_signoff_6
(-28.1 ps from ``u_col_bus.read_delay[23]``) no longer appears among the
failing endpoints. The setup miss is the reset synchronizer's output
register into its fan-out, the same cause as in run top_final_5: that
register hangs on a leaf at the far end of a long level-4 net of the tree.
The port skew miss is new: ``u_key_pipe.input_key[18]`` takes its clock
57.8 ps after the mean of the port registers at SS. Neither has been
traced further.

Flat timing was then run by hand on the two levels' results
(``make flat-timing FLAT_TOP_SIGNOFF=build/signoff_partial/acl_top_timing
CHECKS_THREADS=3``, 6 minutes, the timing group's run standing in for the
top's own sign-off run): it fails at SS in ``func`` on two negative
slacks and passes the other three sessions::

    setup    all               -13.4 ps  u_reset.u_sync_reset.q -> _31186_/D
    setup    into_bank          94.4 ps  u_broadcast_west/lk_key[16] -> u_bank4/key_s0[16]
    setup    from_bank          -1.6 ps  u_bank0/hit_match -> u_merge.u_west.half_index[0]
    hold     all                12.2 ps  u_cmd.slot[1] -> u_cmd.command_slot[1]
    hold     into_bank         100.3 ps  u_update.col_in_index[17] -> u_bank2/column_index_s0[3]
    hold     from_bank          16.7 ps  u_bank5/hit_match -> u_merge.u_west.half_hit

Hold from the banks into the half merge registers now passes with
+16.7 ps at SS (-2.8 ps on run top_eco_7), with the 20 ps of extra hold
uncertainty that the flow gives those registers. Setup from ``hit_match``
of ``u_bank0`` into the west half merge register misses by 1.6 ps flat,
where the top's own timing gives the top's half +3.8 ps; the edge carries
90.6 ps of clock OCV with 19.0 ps of CRPR, since the path's common clock
pin is the root buffer of the register tree.

The whole sign-off of the top and the drop checks did not run on this
result. ``make scan-shift`` passed (acl_bank 4 chains, 2,054
values compared; acl_top 9 chains, 9,763 values compared), and so did
``make check-targets`` (bank utilization 54.26%, channels 10 um, SLVT
6.95% of the bank's and 4.01% of the top's standard cells, and the clock
reports at every mode and corner). Its clock report gives 207.1 ps of slew
at the input of ``clkbuf_far_1`` at TT, one of the leaf copies that the
tree step puts beside far registers; no limit judges it there, and it was
not traced.

The routed top is in ``acl_top_signoff_run_1_routed.png``, scaled from the
flow's final routing view as ``make pictures`` does.
