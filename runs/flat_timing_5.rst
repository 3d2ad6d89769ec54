.. ============================================================================
.. flat_timing_5.rst    Flat timing with the slew limit at the bank pins
.. ============================================================================

===============================================================
Run flat_timing_5: flat timing on runs top_eco_6 and bank_eco_3
===============================================================

``make flat-timing`` (2 threads a session) ran on the routed top of run
top_eco_6, whose bank pins carry the 80 ps slew limit of the bank's views,
and the bank of run bank_eco_3, against the timing facts of the top's
sign-off run on the same database (``FLAT_TOP_SIGNOFF`` set to that run)
and of the bank's sign-off run bank_eco_3. Three of the four sessions pass.
The one at SS in ``func`` fails on setup into the key registers of
``u_bank0``::

    setup    all                -7.6 ps  u_broadcast_west/lk_key[79]$_DFF_P_/QN -> u_bank0/key_s0[79]$_DFF_P_/D
    setup    from_bank          39.9 ps  u_bank3/up_rdata[28]$_SDFFE_PN0P_/QN -> u_col_bus.entry_word[28]$_DFFE_PP_/D
    hold     all                 1.0 ps  u_bank1/hit_action[13]$_SDFF_PN0_/QN -> u_merge.u_west.half_action[13]$_DFF_P_/D
    flat_timing: FAIL 2 negative slacks, mode func, corner slow
    flat_timing: PASS, mode func, corner fast      (hold +7.6 ps)
    flat_timing: PASS, mode shift, corner slow     (hold +1.0 ps)
    flat_timing: PASS, mode shift, corner fast

Setup into each bank at SS in ``func`` (ps):

=========  ======  ======  =======  =====  =====  ========================
Bank       Slack   Launch  Capture  CRPR   OCV    Last common pin
=========  ======  ======  =======  =====  =====  ========================
u_bank0    -7.6    987.7   873.1    19.3   97.4   ``clkbuf_0_clk_regs``
u_bank1    263.3   994.4   861.6    19.3   98.6   ``clkbuf_0_clk_regs``
u_bank2    326.8   972.7   866.1    46.9   66.9   east hub
u_bank3    3.8     972.2   844.7    46.9   64.7   east hub
u_bank4    7.3     987.2   860.5    19.3   93.7   ``clkbuf_0_clk_regs``
u_bank5    264.8   994.4   867.5    19.3   98.9   ``clkbuf_0_clk_regs``
u_bank6    302.5   972.2   828.6    46.9   64.0   east hub
u_bank7    40.3    972.2   849.7    46.9   65.1   east hub
=========  ======  ======  =======  =====  =====  ========================

Against run flat_timing_4 (on top_eco_4) setup into the banks went from
-89.3 to -7.6 ps, since the wires into the bank pins are now buffered to
the 80 ps limit (R17). What is left is the clock and the length of the west
key: the west broadcast registers stand at the spine centre, hang on the
east hub and share only the root with the west banks (19.3 ps of CRPR
against 97.4 ps of clock OCV), and the key runs from there to the far west
banks. The half merge registers share only the root with their banks as
well (stage 8, +55.0 ps). Run top_final_4 places the broadcast registers
at the middle of their halves and passes setup into the banks with
+47.3 ps, before its own ECO stage.
