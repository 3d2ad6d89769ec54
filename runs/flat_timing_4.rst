.. ============================================================================
.. flat_timing_4.rst    Flat timing on the top with hubs and the ECO bank
.. ============================================================================

=====================================================
Run flat_timing_4: flat timing on the final databases
=====================================================

``make flat-timing`` (2 threads a session) ran on the routed top of run
top_eco_4, with the clock from hubs, and the bank of run bank_eco_3, against
the timing facts of the top's timing checks on the same database
(``FLAT_TOP_SIGNOFF=build/signoff_runs/top4_timing``) and of the bank's
sign-off run bank_eco_3. Three of the four sessions pass. The one at SS in
``func`` fails on setup into the key registers of the banks::

    setup    all               -89.3 ps  u_broadcast_east/lk_key[29]$_DFF_P_/QN -> u_bank3/key_s0[29]$_DFF_P_/D
    hold     all                 3.0 ps  u_bank1/col_out[3]$_SDFFE_PN0P_/QN -> u_col_bus.half_column[3]$_DFF_P_/D
    flat_timing: FAIL 2 negative slacks, mode func, corner slow
    flat_timing: PASS, mode func, corner fast
    flat_timing: PASS, mode shift, corner slow
    flat_timing: PASS, mode shift, corner fast

The hold misses of run flat_timing_3 are gone (-26.5 ps from ``u_bank5``
into the west merge register then, +3.0 ps now), and hold at FF passes with
+7.6 ps. Setup into the banks is worse than before (-39.5 ps then).

Clock terms at the bank edges
-----------------------------

The worst setup path into each bank at SS in ``func`` is listed in the
following table (ps).

=========  ======  ======  =======  =====  =====  ========================
Bank       Slack   Launch  Capture  CRPR   OCV    Last common pin
=========  ======  ======  =======  =====  =====  ========================
u_bank0    -39.1   992.6   858.2    18.6   97.6   ``clkbuf_0_clk_regs``
u_bank1    228.2   995.8   850.9    18.6   97.7   ``clkbuf_0_clk_regs``
u_bank2    303.4   976.7   840.8    46.8   64.9   east hub
u_bank3    -89.3   992.2   874.6    46.8   70.8   east hub
u_bank4    -40.0   992.6   855.2    18.6   97.3   ``clkbuf_0_clk_regs``
u_bank5    203.8   995.8   856.7    18.6   98.0   ``clkbuf_0_clk_regs``
u_bank6    276.3   977.3   827.2    46.8   64.3   east hub
u_bank7    -84.1   992.2   879.0    46.8   71.2   east hub
=========  ======  ======  =======  =====  =====  ========================

The east half's banks share the east hub (``clknet_1_1_6_clk_regs``) with
the east broadcast registers, as the clock from hubs intends. The west
half's banks share only the root buffer with the west broadcast registers
that launch these paths, although the west hub (``clknet_1_0_6_clk_regs``)
is the common pin of their hold paths from ``bank_rst_n``. The key
registers of ``u_broadcast_west`` stand at the spine centre beside the key
pins (``lk_key[70]`` at x = 791.2 um, just east of the centre at 790 um),
and the tree builder clustered them with the east half's registers: their
clock runs through the east hub and its 11 pads (``clk_pad_0`` to
``clk_pad_10``), while ``bank_rst_n[0]`` at x = 190.8 um hangs below the
west hub. Their paths into the west banks therefore carry 97 ps of clock
OCV against 19 ps of credit.

On every failing path the launch register takes its clock 113 to 137 ps
after the bank's key register, so the path loses that skew as well as the
clock OCV. Each level's own run passes these paths (+34.1 ps at the top's bank pin and
+77.9 ps inside ``u_bank3`` for the worst one), so the port budgets do not
cover the clock OCV and the skew that the flat paths see.

Not done
--------

No change was made for these paths, since each needs the top's clock tree
built again. Hanging each half's broadcast registers on the pads of its own
hub by name rather than by place, and giving the banks' key registers a
later clock within the bank's port skew limit, are the two causes left to
act on. The row of the
check stays in the pending list with these figures.
