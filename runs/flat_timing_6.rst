.. ============================================================================
.. flat_timing_6.rst    Flat timing on the top with its broadcast placed
.. ============================================================================

===============================================================
Run flat_timing_6: flat timing on runs top_eco_7 and bank_eco_3
===============================================================

``make flat-timing`` (2 threads a session) ran on the routed top of run
top_eco_7, whose broadcast registers stand at the middle of their halves,
and the bank of run bank_eco_3, against the timing facts of the top's
sign-off timing run on the same database (``--only timing``, 4 threads) and
of the bank's sign-off run bank_eco_3::

    func slow   setup  all         -28.1 ps  u_col_bus.read_delay[23]$_SDFF_PN0_/QN -> u_col_bus.entry_word[16]$_DFFE_PP_/D
                setup  into_bank    89.8 ps  u_broadcast_west/lk_key[11]$_DFF_P_/QN -> u_bank0/key_s0[11]$_DFF_P_/D
                setup  from_bank    20.8 ps  u_bank6/up_rdata[2]$_SDFFE_PN0P_/QN -> u_col_bus.entry_word[2]$_DFFE_PP_/D
                hold   into_bank   147.2 ps  u_update.col_in_index[17]$_DFFE_PP_/QN -> u_bank2/column_index_s0[3]$_DFF_P_/D
                hold   from_bank    -2.8 ps  u_bank5/hit_index[6]$_SDFF_PN0_/QN -> u_merge.u_west.half_index[6]$_DFF_P_/D
                flat_timing: FAIL 3 negative slacks, mode func, corner slow
    func fast   hold   from_bank     5.2 ps  u_bank6/hit_match$_SDFF_PN0_/QN -> u_merge.u_east.half_index[9]$_DFF_P_/D
                flat_timing: PASS, mode func, corner fast
    shift slow  hold   from_bank    -2.8 ps  (the same path)
                flat_timing: FAIL 2 negative slacks, mode shift, corner slow
    shift fast  flat_timing: PASS, mode shift, corner fast

The setup miss is the top's own (run top_eco_7, -28.1 ps in its sign-off
timing as well), not a path across the bank edge.

Setup into each bank at SS in ``func`` (ps):

=========  ======  ======  =======  =====  =====  ========================
Bank       Slack   Launch  Capture  CRPR   OCV    Last common pin
=========  ======  ======  =======  =====  =====  ========================
u_bank0    89.8    1032.9  845.9    47.3   68.6   west hub
u_bank1    90.0    1033.3  843.5    47.3   69.1   west hub
u_bank2    157.6   976.2   868.9    46.8   67.8   east hub
u_bank3    167.2   977.4   832.1    46.8   64.5   east hub
u_bank4    96.4    1032.9  850.3    47.3   68.7   west hub
u_bank5    97.4    1033.3  848.9    47.3   69.4   west hub
u_bank6    161.5   976.2   872.9    46.8   68.0   east hub
u_bank7    159.1   977.4   824.6    46.8   64.4   east hub
=========  ======  ======  =======  =====  =====  ========================

===================================  ======================  ======================
Flat, SS, ``func``                   flat_timing_5           flat_timing_6
                                     (top_eco_6)             (top_eco_7)
===================================  ======================  ======================
Setup into the banks                 -7.6 ps                 +89.8 ps
CRPR / clock OCV, west banks         19.3 / 97.4 ps          47.3 / 68.6 ps
Setup from the banks                 +39.9 ps                +20.8 ps
Hold from the banks                  +1.0 ps                 -2.8 ps
Worst path overall                   -7.6 ps (into u_bank0)  -28.1 ps (the top's own)
===================================  ======================  ======================

With each half's broadcast registers at the middle of the half and on its
hub, setup into every bank passes with 90 ps or more. The hold miss from
the banks is into a west half merge register whose leaf is one of the late
leaves of the west half (``clkbuf_leaf_117_clk_regs``, under a 106 ps slew
at its input), so the capture clock arrives late (1,022 ps at SS with
the derate), and the top's own timing, which reads the bank's clock to output from its views,
has every hold path at +9.7 ps or more. The flow's constraints now
give the 52 half merge registers 20 ps more hold uncertainty (commit
``704a953``); no run has been made with it yet.

The clock OCV of each pipeline edge from this run is in the specification,
section 12.4. The port budget lines of the run (``func_slow.txt``) put the
key inputs 9.4 ps inside the bank's 956.2 ps input budget for setup and
0.4 ps inside it for hold at SS.
