.. ============================================================================
.. signoff_run_4.rst    Top ECO with threshold swaps, and the top's sign-off
.. ============================================================================

=======================================================
Run signoff_run_4: the top's ECO stage and sign-off
=======================================================

Cause
-----

Run signoff_run_3 left the top 6.1 ps short of setup at SS at one endpoint::

    FAIL  slack  fail setup/func/SS: -0.006137 ns (at least 0),
          u_key_pipe.op[5]$_SDFFE_PN0P_/QN to u_update.up_set_index[54]$_DFFE_PP_/D

The path runs from the operation register at the spine centre to a bank
register at the far east end, about 750 um, through an inverter, seven
buffers (six of them LVT) and an ``OA21x2`` (700 ps of data path). The east half's registers sit on a clock
about 75 ps earlier than the key pipeline's, read from the extracted clock
arrivals (889 to 980 ps against a mean of 943 ps at SS), and clock OCV adds
the rest of the 190 ps between launch and capture latency.

The ECO stage's general repair had fixed the path at its own estimate and
lost it once routed. Its second pass read +11.2 ps at SS before routing and
-6.1 ps after, and a third pass +18.2 ps before and -6.7 ps after. That
repair resizes and buffers cells, whose new nets are timed on placement
estimates until the router has run. A threshold swap keeps the cell's
outline, pins and wires, so its effect reads the same before and after
routing. Swapping every LVT cell of the paths within 30 ps to its SLVT twin,
in an openroad session on the ECO result and its extracted parasitics, gave
+52 ps on the failing path and +19.3 ps over the top (then set by
``u_bank7/up_rdata[8]`` to ``u_col_bus.entry_word[8]``).

Fix
---

The ECO stage now runs ``repair_timing -setup -sequence vt_swap`` to a margin
of 30 ps ahead of the general repair (``TOP_ECO_SWAP_SETUP_MARGIN`` in
``flow/acl_top.mk``). The bank's ECO stage sets no such margin and runs as
before.

Run
---

The top's ECO stage from its flow result of run signoff_run_3 (commit
``14cdf4f``, 14 threads, 7,320 s for both passes, fill and GDS), beside a
one-pass trial of the same stage on the old ECO result (2 threads, outside
``build/``). The bank, its views and the top's flow result are those of run
signoff_run_3. Then the last steps of ``make signoff`` (scan-shift,
check-targets, signoff-top, flat-timing, ir-top, ir-sum) with the Makefile's
thread counts.

========================  ========  ========  ================================================
Step                      Threads   Time      Result
========================  ========  ========  ================================================
acl_top-eco               14        7,320 s   pass, two passes
signoff-top               12        3,528 s   fail, only on the stale pending row of the setup
                                              miss
scan-shift                1         156 s     pass
check-targets             2         not read  pass
flat-timing               12        412 s     pass
ir-top                    12        279 s     pass
ir-sum                    1         0 s       pass
signoff-top, again        12        3,344 s   SIGNOFF OPEN, the drop alone
release run of the top    12        2,950 s   SIGNOFF FAIL, the drop alone
========================  ========  ========  ================================================

The ECO stage's own figures, by its extraction and the flow's constraints::

    ECO: figure               before      after       (pass 1, 161 swaps, 121 hold buffers, 565 nets routed again)
    ECO: setup slow            -68.9       -2.8
    ECO: hold slow             -23.9       -3.5
    ECO: setup fast            227.4      230.2
    ECO: hold fast             -44.4      -20.4
    ECO: slew violators           22          0
    ECO: figure               before      after       (pass 2, 16 swaps, 88 hold buffers, 177 nets routed again)
    ECO: setup slow             -2.8       18.3
    ECO: hold slow              -3.5       10.8
    ECO: setup fast            230.2      231.1
    ECO: hold fast             -20.4        5.7
    ECO: slew violators            0          0

In each pass the swap round ended with ``RSZ-0062`` (some endpoints stay
under 30 ps), and the general repair after it found no setup violation at
its 10 ps. The one-pass trial on the old ECO result read -6.1 to +16.7 ps.

Results
-------

============================  =======================  =======================
Figure                        signoff_run_3            signoff_run_4
============================  =======================  =======================
Setup at SS, sign-off         -6.1 ps (one endpoint)   +3.3 ps
Worst setup path              ``u_key_pipe.op[5]`` to  ``key_data[29]`` to
                              ``up_set_index[54]``     ``input_key[29]``
Hold, sign-off                +7.4 ps                  +10.0 ps
Power, sign-off               566.56 mW                566.57 mW
Cell area                     4,058 um2                4,054 um2
Placed cells (check-targets)  28,276, 3,537 hold       28,231, 3,496 hold
                              buffers                  buffers
SLVT share                    6.56%                    6.06%
Flat timing                   fail (-6.1 ps)           pass
============================  =======================  =======================

The first sign-off run failed only because the pending row of the old miss
no longer had anything to hold::

    FAIL  slack  fail pending/setup/func/SS: nothing fails under the pending
          row acl_top:slack:setup/func/SS: remove the row
    OPEN  ir     drop/VDD 4.9216 %, drop/VSS 5.0756 % (the command's one-node bank model)
    figures: ... power_mw=566.57 period_ns=1 setup_slack_ns=0.003324 hold_slack_ns=0.009957

The row was removed and the top's sign-off run again on the same layout
(``make signoff-top``)::

    OPEN  ir     drop/VDD 4.9216 %, drop/VSS 5.0756 % (the command's one-node bank model)
    slack  setup/func/SS 0.003324 ns, key_data[29] to u_key_pipe.input_key[29]$_DFF_P_/D
           hold/func/FF 0.009957 ns, hold/func/TT 0.012199 ns, hold/func/SS 0.018634 ns
    clocks port_skew/func/SS/clk 0.037171 ns (at most 0.05)
    SIGNOFF OPEN acl_top (not signed off): 29 passed; open: ir; not
    applicable: frozen, antenna, faults, record

The drop row, tried again, reads what it read on every earlier top.

The worst setup path is now the key input budget, ``key_data[29]`` through
nine hold buffers that the ECO stage's hold repair put on the port. The
flow times the key inputs from another reference register than sign-off
does and sees a hold miss there that sign-off does not (the README lists
this), so those buffers cost setup that sign-off counts.

The project's checks on this layout::

    flat timing: PASS; func SS setup +3.3 ps (key_data[29]), +107.3 ps into
    the banks, +14.0 ps from them; hold +14.2 ps at SS, +6.5 ps at FF (inside u_bank0)
    Placed cells    28231 standard cells, 3496 of them hold buffers, and 8 macros   (acl_top)
    SCAN_SHIFT PASS: acl_bank 4 chains, 2054 values compared, acl_top 9
    chains, 9762 values compared
    ir_top: PASS, 566.6 mW analysed (VDD 1.06%, VSS 1.02%, against 1.6%)
    ir_sum: PASS (VDD 2.05%, VSS 2.26%, at 1.25 times peak, against 3%)

The top's pictures were scaled again from this run's final reports by
``make pictures``. The bank's came out equal pixel for pixel and were kept.

``make views`` then ran on both levels' final databases (2 threads) and
passed every check, with the read-back giving the top's worst setup and
hold at SS as +3.3 and +18.6 ps.

Not run
-------

The bank was not rebuilt, since nothing it reads changed after run
signoff_run_3.

Release run
-----------

``signoff run signoff/acl_top.toml --release -j 12 --out build/release/acl_top``
ran once the top's sign-off had ended (2,950 s, excerpt in
``top_release_2.txt``). It passed every check that the sign-off run passed,
and the record check, but not the drop, since the release bars accept no
open row::

    FAIL  ir           0 of 2 items passed
          fail drop/VDD: 4.9216 % (at most 1.6), 34.5 mV at u_bank2
          fail drop/VSS: 5.0756 % (at most 1.6), 35.5 mV at u_bank4
    PASS  record       20 of 20 items passed
    SIGNOFF FAIL acl_top (not signed off): 30 passed; failed: ir; not
    applicable: frozen, antenna, faults
