.. ============================================================================
.. flat_timing_3.rst    Clock terms and port budgets across the bank edges
.. ============================================================================

============================================================
Run flat_timing_3: clock terms and budgets at the bank edges
============================================================

The flat timing check now reports, for the paths across the bank edges,
where the launch and capture clocks part, what that costs in clock OCV, how
each path's slack divides between the two levels, and what the top delivers
at each bank pin group against the bank's port budgets. It was run as
``make flat-timing`` on copies of the routed databases of runs top_final_1
and bank_final_2 and of the timing facts of their own sign-off runs
(top_signoff_2 and bank_signoff_2), taken before those build folders were
rebuilt::

    make flat-timing CHECKS_TOP_DIR=<copy>/acl_top/results CHECKS_BANK_DIR=<copy>/acl_bank/results \
      CHECKS_BANK_VIEWS=<copy>/acl_bank/views FLAT_TOP_SIGNOFF=<copy>/signoff/acl_top \
      FLAT_BANK_SIGNOFF=<copy>/signoff/acl_bank CHECKS_THREADS=4

The four sessions took 15 minutes together, 7.5 of them for ``func`` at SS.
The check fails as before, on the same worst slacks as run flat_timing_2::

    setup    all               -39.5 ps  u_broadcast_east/lk_key[75]$_DFF_P_/QN -> u_bank7/key_s0[75]$_DFF_P_/D
    hold     all               -26.5 ps  u_bank5/hit_index[6]$_SDFF_PN0_/QN -> u_merge.u_west.half_index[6]$_DFF_P_/D
    hold     all               -15.0 ps  u_bank4/key_s0[111]$_DFF_P_/QN -> u_bank4/g_chunk[13].g_sram.u_chunk.u_macro/addr_in[7]
    flat_timing: FAIL 4 negative slacks, mode func, corner slow

Clock terms at the bank edges
-----------------------------

Each path's launch and capture clock latency, the last pin that the two
clock paths share, the timer's credit there and the clock OCV are taken from
the path, and the script stops unless they give back the timer's required
time within 0.5 ps. The worst setup path into and out of each bank at SS in
``func`` is listed in the following table (ps).

=========  =====  ======  ======  =======  =====  =====  ======================
Bank       Edge   Slack   Launch  Capture  CRPR   OCV    Last common pin
=========  =====  ======  ======  =======  =====  =====  ======================
u_bank0    in     -5.4    865.1   693.3    0.0    101.6  ``clk`` port
u_bank0    out    77.0    868.1   779.5    0.0    107.9  ``clk`` port
u_bank1    in     345.7   866.2   748.8    46.7   60.3   clkbuf_0_clk_regs/Y
u_bank1    out    329.4   831.6   778.8    46.7   61.1   clkbuf_0_clk_regs/Y
u_bank2    in     311.8   861.2   701.1    43.0   60.6   clkbuf_regs_0_clk/Y
u_bank2    out    316.7   802.3   778.3    43.0   62.8   clkbuf_regs_0_clk/Y
u_bank3    in     -35.4   860.0   696.8    0.0    101.3  ``clk`` port
u_bank3    out    55.8    867.0   778.4    0.0    107.0  ``clk`` port
u_bank4    in     -15.5   865.1   682.3    0.0    101.1  ``clk`` port
u_bank4    out    89.6    856.0   779.5    0.0    107.4  ``clk`` port
u_bank5    in     277.7   883.4   707.3    39.7   64.0   wire17384/Y
u_bank5    out    117.0   793.6   782.8    39.7   65.7   wire17384/Y
u_bank6    in     298.7   864.0   706.6    39.7   64.2   wire17384/Y
u_bank6    out    327.8   804.9   778.3    39.7   65.9   wire17384/Y
u_bank7    in     -39.5   860.0   691.9    0.0    101.2  ``clk`` port
u_bank7    out    80.7    804.8   768.8    0.0    103.2  ``clk`` port
=========  =====  ======  ======  =======  =====  =====  ======================

The far banks (``u_bank0``, ``u_bank3``, ``u_bank4``, ``u_bank7``) take
``clk`` ahead of the delay chain at the root of the top's tree, so their
clock and the top registers' clock part at the ``clk`` port. The timer gives
no credit there, and the derate falls on about 860 ps of top tree and 690 ps
to the bank register, 101 to 108 ps of clock OCV. The near banks share the
top's tree down to its first buffers, with 40 to 47 ps of credit and 60 to
66 ps of OCV. Hold shows the same split: at SS the far banks carry 96 to
108 ps of OCV and the near ones 45 to 66 ps, and at FF 59 to 67 ps against
37 to 48 ps. In ``shift`` the worst input of each bank is its scan input,
launched from the top's scan port with 3,624 ps or more of slack.

Worst paths against the levels' own runs
----------------------------------------

The sign-off facts of each level hold one worst path per endpoint with its
startpoint, so a level's figure is matched at the endpoint on its side of
the bank pin and marked where that endpoint's worst path starts elsewhere.
They do not split a flat path at the bank pin, so the check computes the two
halves in the flat session itself. The bank half is the bank's own check of
its part with the port delay of its constraints, counted from its reference
register on the flat clocks. The top half is the rest of the flat slack and
carries the clock skew and OCV between the top register and the bank. The
five worst of each list at SS in ``func`` are given in the following table
(ps). None of the level figures is marked.

=======  =====  =========  =========  ========  =========  ====================================
Check    Flat   Top run    Bank run   Top half  Bank half  Path through
=======  =====  =========  =========  ========  =========  ====================================
setup    -39.5  2.1        84.8       -97.6     58.1       ``u_bank7/lk_key[75]``
setup    -35.4  6.6        84.8       -93.6     58.1       ``u_bank3/lk_key[75]``
setup    -15.5  22.5       81.6       -85.4     69.9       ``u_bank4/lk_key[72]``
setup    -15.0  49.5       95.3       -63.3     48.4       ``u_bank4/lk_key[60]``
setup    -13.9  103.6      74.7       11.0      -24.9      ``u_bank4/lk_key[64]``
hold     -26.5  -9.6       54.1       -21.6     -4.9       ``u_bank5/hit_index[6]``
hold     -22.4  -5.5       54.6       -18.3     -4.0       ``u_bank5/hit_index[5]``
hold     -21.2  -5.0       54.2       -16.7     -4.5       ``u_bank5/hit_index[1]``
hold     -20.9  -4.7       57.0       -18.9     -2.0       ``u_bank5/hit_action[2]``
hold     -15.6  1.0        53.3       -10.4     -5.3       ``u_bank5/hit_index[3]``
=======  =====  =========  =========  ========  =========  ====================================

Both levels pass the key paths on their own, and the flat path misses
because the top half takes the clock OCV of the far bank. The bank half of
``u_bank4/lk_key[64]`` is 99.6 ps below the bank's own run. There the
inverter in ``u_broadcast_west`` drives the key net of four banks, and the
first bank cell sees a slew of 900 ps after 301 ps of wire::

     86.9   63.3   37.7 1060.8 v u_broadcast_west/_199_/Y (INVx8_ASAP7_75t_L)
           899.7  301.1 1361.9 v u_bank4/hold14541/A (BUFx2_ASAP7_75t_L)
     0.7   40.9  119.6 1481.4 v u_bank4/hold14541/Y (BUFx2_ASAP7_75t_L)

The top's own run sees the bank pin without the bank's wire and reports no
slew over the limit there. At FF the worst hold across the edges is -9.6 ps
from ``hit_action[3]`` of ``u_bank5``, with halves of 6.8 and -16.4 ps
against 1.8 and 21.2 ps in the levels' own runs.

Port budgets and clock OCV by stage
-----------------------------------

The derivation of the top's arrival and required times at each bank pin
group, and the budgets that follow from it, are in the Caddo-ACL
Specification, section 12.4.1. The clock OCV of each pipeline stage is in
its section 12.4. In short, every functional group carries 86 to 92 ps of
clock OCV at SS, the key inputs arrive 75.9 ps after the bank's budget, and
the top needs the bank's outputs 190 to 275 ps before the budget lets the
bank deliver them.

Failures on bad inputs
----------------------

The new inputs were each seen to stop the check before the netlists are
read::

    flat_timing: FAIL cannot read <missing>/timing/func/SS/sta.tsv
    flat_timing: FAIL the sign-off run in build/signoff/bank_next did not time <copy>/acl_bank/results/6_final.odb
    flat_timing: FAIL <truncated>/timing/func/SS/sta.tsv ends early
    flat_timing: FAIL <garbled>/timing/func/SS/sta.tsv: cannot read the line 'slack	max	setup	0	nan?-0.012109	...'

The first is a missing report, the second the sign-off run of another bank
layout (run bank_final_3), the third a report without its last line and the
fourth a slack that is not a number.

Not run
-------

The check was not run on the rebuilt levels, and not in its placed-top form,
which now stops because no sign-off run has timed a placed top. The typical
corner is not timed flat. Edge nets are not checked for slew, so the 900 ps
edge above is found only through its delay.
