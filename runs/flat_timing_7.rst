.. ============================================================================
.. flat_timing_7.rst    Flat timing on the top of run top_eco_9
.. ============================================================================

==========================================
Run flat_timing_7: flat timing on top_eco_9
==========================================

Run
---

``make flat-timing`` in the work folder of run top_eco_9, after its
sign-off run top_signoff_7, on the routed netlists of the top and of the
bank of run signoff_run_1, each bank copy with its own parasitics. A first
start beside the sign-off run failed, as it should, because it found no
sign-off timing tables to read (``cannot read
build/signoff/acl_top/timing/shift/FF/sta.tsv``); it ran again after the
sign-off.

Result
------

The script's lines::

    setup    all                10.5 ps  key_data[37] -> u_key_pipe.input_key[37]$_DFF_P_/D
    setup    into_bank         123.5 ps  u_broadcast_east/lk_key[119]$_DFF_P_/QN -> u_bank3/key_s0[119]$_DFF_P_/D
    setup    from_bank          47.6 ps  u_bank7/up_rdata[7]$_SDFFE_PN0P_/QN -> u_col_bus.entry_word[7]$_DFFE_PP_/D
    hold     all                12.1 ps  u_bank5/col_out[15]$_SDFFE_PN0P_/QN -> u_col_bus.half_column[15]$_DFF_P_/D
    flat_timing: PASS, mode func, corner slow
    hold     all                 7.2 ps  u_bank2/column_bits_s0[5]$_DFF_P_/QN -> u_bank2/g_chunk[5].u_rows.hold_row[12]$_DFFE_PP_/D
    hold     from_bank          27.7 ps  u_bank5/hit_action[3]$_SDFF_PN0_/QN -> u_merge.u_west.half_action[3]$_DFF_P_/D
    flat_timing: PASS, mode func, corner fast
    flat_timing: PASS, mode shift, corner slow
    flat_timing: PASS, mode shift, corner fast
    flat-timing: PASS

The following table gives the worst flat paths across the bank edges at
SS against the top's flat figure.

============  ===============  ==============================================
Run           Worst flat path  Worst setup across a bank edge at SS
============  ===============  ==============================================
flat_timing_6 -28.1 ps         +89.8 ps into the banks, hold -2.8 ps from them
flat_timing_7 +10.5 ps         +47.6 ps from ``u_bank7`` into the entry word,
                               +123.5 ps into the banks
============  ===============  ==============================================

The worst flat setup path is the top's own key input, with the slack that
the top's sign-off run gives (+10.5 ps). The CRPR credit at each bank edge
is 45 to 46 ps at SS against 66 to 70 ps of clock OCV, with the last common
clock pin at each half's hub, as the tree step hangs the half registers on
their own half. The bank port budgets of the specification (section
12.4.1) have not been restated from this run.
