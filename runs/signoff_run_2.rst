.. ============================================================================
.. signoff_run_2.rst    make signoff from a clean checkout, release 1.0
.. ============================================================================

===================================================
Run signoff_run_2: make signoff from a clean clone
===================================================

Run
---

``make signoff`` at commit ``86bc0a6``, in a fresh clone with an empty
``build/``, on this machine (15 cores, 48 GiB). The run started at 20:32 and
ended at 01:12 (4 hours 39 minutes). Other jobs shared the machine at low priority:
short simulations and database reads beside the bank's flow (20:35 to
21:10), and a clean-clone CI run of a later commit beside the top's ECO
stage (22:41 to 23:28).

The steps, as ``scripts/ci_steps.sh`` printed them, with their thread
counts from the Makefile:

========================  ========  ============  ==================================================
Step                      Threads   Time          Result
========================  ========  ============  ==================================================
acl_bank-final            15        2,365 s       pass
acl_bank-views-flow       1         70 s          pass
acl_top-bumps             1         0 s           pass
acl_top-route-flow-views  10        5,093 s       pass, in the background from here
acl_bank-eco-views        5         2,917 s       pass
signoff-bank              5         939 s         pass, SIGNOFF PASS
acl_top-eco               14        6,105 s       pass, two passes
scan-shift                1         145 s         pass, beside the top's sign-off
check-targets             2         292 s         pass, beside the top's sign-off
signoff-top               12        2,811 s       pass, SIGNOFF OPEN (the drop row starting with
                                                  'tool:' alone)
ir-top                    12        225 s         pass
ir-sum                    1         0 s           pass
flat-timing               2         333 s         pass, beside the drop checks
========================  ========  ============  ==================================================

``scripts/ci_steps.sh`` prints 3,144 s for the scan shift and the target
checks, the time until the run waited for them. The times above are from
the end of the top's ECO stage to the last line of each log.

Bank
----

The bank's flow (15 threads) and its ECO stage (5 threads) gave the same
figures as runs bank_final_5, bank_eco_3 and signoff_run_1, and its sign-off
run wrote to ``runs/signoff.csv`` the same figures as are committed::

    SIGNOFF PASS acl_bank: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record
    figures: setup_slack_ns=0.024811 hold_slack_ns=0.006373 power_mw=68.904
    synth_cells=20285 cell_area_um2=4857.1 ir_drop_pct=0.789

The release run of the bank
(``signoff run signoff/acl_bank.toml --release -j 5 --out build/release/acl_bank``,
13 minutes 42 seconds, started once the bank's sign-off had ended, beside the
top's detailed routing) passed the same checks and the record check, which
compares the run's figures with ``runs/signoff.csv``::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS acl_bank: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults

Top
---

The top's flow ran on the views of the bank's flow result, in 5,093 s on 10
threads. Its figures equal those of run top_final_7 at every stage that
the flow's metrics record: cell counts and slack at placement and after the
clock tree (-604.1 ps, repaired at global route), global route (+0.57 ps of
setup and +15.0 ps of hold by the flow's estimate, no overflow) and detailed
route (12,432 violations after the first iteration, none at the end). The ECO stage then repeated run top_eco_9, pass for pass::

    ECO: figure               before      after       (pass 1, 402 nets routed again)
    ECO: setup slow            -25.5      -30.9
    ECO: hold slow              -2.7        9.4
    ECO: setup fast            211.9      208.8
    ECO: hold fast              -4.2        8.8
    ECO: slew violators           22          0
    ECO: figure               before      after       (pass 2, 116 nets routed again)
    ECO: setup slow            -30.9       -4.5
    ECO: hold slow               9.4       12.9
    ECO: setup fast            208.8      217.8
    ECO: hold fast               8.8        9.9
    ECO: slew violators            0          0

The setup figures are the flow's, on its key input budget, whose reference
register sits on the clock gates' tree (run top_eco_9).

The top's sign-off (12 threads, 2,811 s; excerpt in ``top_signoff_8.txt``)
passed every check but the drop, which stands open under its pending row,
and wrote to ``runs/signoff.csv`` the same figures as run top_signoff_7::

    OPEN  ir  fail drop/VDD: 4.9221 % (at most 1.6), 34.5 mV at u_bank2
              fail drop/VSS: 5.0751 % (at most 1.6), 35.5 mV at u_bank4
    SIGNOFF OPEN acl_top (not signed off): 29 passed; open: ir; not
    applicable: frozen, antenna, faults, record
    figures: setup_slack_ns=0.010455 hold_slack_ns=0.009878
    power_mw=566.47 synth_cells=17683 cell_area_um2=4098.7

Its other figures are those of run top_signoff_7: setup +10.5 ps at SS (at
``key_data[37]``), hold +9.9 ps at FF, +14.1 ps at TT and +19.3 ps at SS,
port-register skew 29.8, 19.2 and 13.4 ps at SS, TT and FF, the worst slew at
a bank input 60.8 ps at SS (``u_bank4/lk_key[127]``), the clock-pin slew
36.9 ps at TT, and the levels check passed on the bank's run. Unlike run
top_signoff_7, which ran in a work folder, this run compared the locked
limits (the lock check passed).

The project's checks on the same databases::

    SCAN_SHIFT PASS: acl_bank 4 chains, 2054 values compared, acl_top 9
    chains, 9762 values compared
    check-targets: PASS (bank utilization 54.3%, channels 10 um, SLVT 6.95%
    of the bank's and 6.56% of the top's standard cells)
    ir_top: PASS, 566.5 mW analysed (VDD 1.064%, VSS 1.020%, against 1.6%)
    ir_sum: PASS (VDD 2.050%, VSS 2.261%, against 3.0%)
    flat-timing: PASS (setup +10.5 ps, +123.5 ps into the banks, +47.6 ps
    from them; hold +12.1 ps at SS, +7.2 ps at FF)

The flat timing summaries equal those of run flat_timing_7 line for line
below their headers, and ``make ir-top`` read the same layout checksum
(``3a9164048fa8``) as on run top_eco_9. The layout pictures that
``make pictures`` scales from the run's final reports equal the committed
ones pixel for pixel, so they were not replaced.

``make views`` then ran in the same clone on the run's databases (2
threads, about 8 minutes) and passed every check of both levels, with the
read-back giving the sign-off runs' worst setup and hold at SS (top +10.5
and +19.3 ps, bank +24.8 and +38.1 ps). Its LEF, Liberty and netlist files
equal byte for byte those written earlier from runs top_eco_9 and
bank_eco_3, from which the integration notes take their figures.

Release runs
------------

The release run of the top
(``signoff run signoff/acl_top.toml --release -j 12 --out build/release/acl_top``,
46 minutes 48 seconds, started once the top's sign-off had ended, beside
the drop checks, the flat timing and ``make views``; excerpt in
``top_release_1.txt``) passed every check that the sign-off run passed, and
the record check, but not the drop, since the release bars accept no open
row::

    FAIL  ir           0 of 2 items passed
          fail drop/VDD: 4.9221 % (at most 1.6), 34.5 mV at u_bank2
          fail drop/VSS: 5.0751 % (at most 1.6), 35.5 mV at u_bank4
    PASS  record       20 of 20 items passed
    SIGNOFF FAIL acl_top (not signed off): 30 passed; failed: ir; not
    applicable: frozen, antenna, faults

The bank's release run passed (section Bank). Release 1.0 therefore holds a
signed-off bank and a top that is signed off in every check but the drop,
whose sign-off analysis draws each bank from one node and is open as a fault
of the command (``signoff/pending``); ``make ir-top`` stands in for it.
