.. ============================================================================
.. signoff_run_3.rst    make signoff steps on the repaired command logic
.. ============================================================================

=====================================================
Run signoff_run_3: both levels on the repaired RTL
=====================================================

Run
---

The steps of ``make signoff``, with the Makefile's thread counts, run by
``scripts/ci_steps.sh`` in two chains in the working checkout with an empty
``build/``. The bank's chain started at 21:23 from commit ``e8102d3``, whose
bank sources equal those of every later commit of this run. The top's chain
waited for the bank's flow views and started its flow at 22:23 on commit
``7436f58``, the command unit and register port repairs. The commits after
it and before the top's sign-off change the top bench, the four-state bench,
the Murphi model, the documents, ``scripts/check_targets.tcl`` (a printed
cell count) and the default of the bank's floorplan check, none of which
the flow reads. Short simulations and the Murphi model ran beside the flows
at low priority.

========================  ========  ============  ==================================================
Step                      Threads   Time          Result
========================  ========  ============  ==================================================
acl_bank-final            15        3,514 s       pass
acl_bank-views-flow       1         82 s          pass
acl_bank-eco-views        5         3,390 s       pass
signoff-bank              5         1,145 s       pass, SIGNOFF PASS
acl_top-bumps             1         0 s           pass
acl_top-route-flow-views  10        6,067 s       pass
acl_top-eco               14        6,829 s       pass, two passes
scan-shift                1         123 s         pass, beside the top's sign-off
check-targets             2         not read      pass
signoff-top               12        3,829 s       fail, SIGNOFF FAIL (setup, and the drop row)
ir-top                    12        358 s         pass
ir-sum                    1         0 s           pass
flat-timing               2         not ended     stopped with the session
========================  ========  ============  ==================================================

Bank
----

The bank's sources are those of release 1.0, and its flow, ECO stage and
sign-off gave the figures of runs bank_eco_3 and signoff_run_2 again.
``signoff run --record`` left ``runs/signoff.csv`` unchanged::

    SIGNOFF PASS acl_bank: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record
    figures: setup_slack_ns=0.024811 hold_slack_ns=0.006373 power_mw=68.904
    synth_cells=20285 cell_area_um2=4857.1

Top
---

The top's flow ran on the views of the bank's flow result. The new command
logic changed the netlist by a few gates, and placement came out different
throughout. The flow's metrics at each stage:

======================  ========================================================
Stage                   Figures of the flow
======================  ========================================================
Placement               36,930 instances after placement repair, setup -141.8 ps
Clock tree              setup -538.2 ps, hold -660.1 ps before global route
                        repair
Global route            no overflow (11.8% of the routing resource used), setup
                        +0.62 ps, hold -1.94 ps
Detailed route          12,914 violations after the first iteration, none at the
                        end
======================  ========================================================

The ECO stage needed both its passes. The figures are its own extraction
with the flow's constraints::

    ECO: figure               before      after       (pass 1, 579 nets routed again)
    ECO: setup slow            -68.9      -21.8
    ECO: hold slow             -23.9       -3.5
    ECO: setup fast            227.4      229.2
    ECO: hold fast             -44.4      -13.5
    ECO: slew violators           22          0
    ECO: figure               before      after       (pass 2, 265 nets routed again)
    ECO: setup slow            -21.8       -6.1
    ECO: hold slow              -3.5       13.0
    ECO: setup fast            229.2      231.6
    ECO: hold fast             -13.5        7.4
    ECO: slew violators            0          0

The flow's worst setup path after the second pass is internal, into
``u_update.up_set_index[54]`` (-6.1 ps), not the key input budget of release
1.0.

The top's sign-off passed every check but the setup slack and the drop,
which stands open under its 'tool:' row::

    FAIL  slack  fail setup/func/SS: -0.006137 ns (at least 0),
          u_key_pipe.op[5]$_SDFFE_PN0P_/QN to u_update.up_set_index[54]$_DFFE_PP_/D;
          1 of 10669 endpoints miss
    OPEN  ir     drop/VDD 4.9216 %, drop/VSS 5.0756 % (the command's one-node bank model)
    SIGNOFF FAIL acl_top (not signed off): 28 passed; failed: slack; open: ir
    figures: setup_slack_ns=-0.006137 hold_slack_ns=0.007377 power_mw=566.56
    synth_cells=17526 cell_area_um2=4058.4

A third ECO pass on the second pass's result (one pass, 13 nets routed
again, in a work folder outside ``build/``) read -6.7 ps of setup at SS and
4.3 ps of hold at FF, and the stage stopped as worse than its input. The
miss is listed in ``signoff/pending``.

The project's checks on the same databases::

    SCAN_SHIFT PASS: acl_bank 4 chains, 2054 values compared, acl_top 9
    chains, 9762 values compared
    Placed cells    37753 standard cells, 14090 of them hold buffers, and 17 macros   (acl_bank)
    Placed cells    28276 standard cells, 3537 of them hold buffers, and 8 macros     (acl_top)
    ir_top: PASS, 566.6 mW analysed (VDD 1.06%, VSS 1.02%, against 1.6%)
    ir_sum: PASS (VDD 0.720% + 1.330% = 2.05%, VSS 0.986% + 1.275% = 2.26%, at 1.25 times peak, against 3%)

The routed top picture (``acl_top_routed.png``) and the drop map were
scaled again from this run's final reports by ``make pictures``. The bank's
pictures came out equal pixel for pixel and were kept.

Not run
-------

``make flat-timing`` was still running when the session ended. ``make views``, the release runs and the restatement of the documents'
figures that come from the top's databases (the Caddo-ACL Specification,
sections 3.6, 11.3, 12.4 and 12.4.1, and the Integration Notes' clock, pin
and supply tables, which give runs top_eco_9 and flat_timing_7) were not run
on this layout.
