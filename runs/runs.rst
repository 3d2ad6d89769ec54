.. ============================================================================
.. runs.rst    Table of implementation runs
.. ============================================================================

=================
Caddo-ACL runs
=================

Each run that decided something has a record beside this table. Slack is at SS
for setup and at FF for hold, with the derates and uncertainty of the
constraints; a run before the clock tree has ideal clocks. Area is the
standard-cell area, taps included, without macros. From run bank_final_2 on,
the flow's constraints give the SRAM clock pins 25 ps more hold uncertainty
than sign-off, and the flow's hold figures include it. (p) marks a figure
read at placement, where the run stopped before its stage was read, and (f)
a figure of the ECO stage's own extraction with the flow's constraints. The
hold of top_final_1 is the flow's worst, at SS. The DRC of top_signoff_1
had not finished when the session ended, and top_signoff_2 repeats the
whole run on the same layout. Run signoff_run_1 is make signoff from a
clean clone, stopped after the top's ECO stage; its top figures are the
sign-off command's timing group alone. The row of top_eco_8 gives its
first pass; its second pass stopped in the clock step, and run again it
was stopped as not converging. Run signoff_run_2 is make signoff from a clean clone at commit
86bc0a6, the design of release 1.0, through every step; its databases equal
those of runs bank_eco_3 and top_eco_9. Runs bank_release_1 and
top_release_1 are ``signoff run --release`` on its databases: the bank
passes, the top fails on the drop row alone. Run signoff_run_3 repeats the
steps of make signoff on the repaired command logic in the working checkout.
Run signoff_run_4 repeats the top's ECO stage, with threshold swaps ahead of
its other setup repairs, and the top's sign-off and checks on its result;
run top_release_2 is ``signoff run --release`` on that top.

==============  ========  ==============  ==========  ===========  =========  ========  =========  ===========
Run             Level     Stage reached   WNS (ps)    TNS (ps)     Hold (ps)  Overflow  DRC count  Area (um2)
==============  ========  ==============  ==========  ===========  =========  ========  =========  ===========
bank_place_1    acl_bank  detailed place  +62.1       0            -13.6      0         not run    3,520
top_place_1     acl_top   detailed place  -328        -10,900      +40        0         not run    3,745
bank_cts_1      acl_bank  clock tree      -2.3        not read     -113.6     not run   not run    not reached
bank_cts_2      acl_bank  clock tree      +1.6        0            +9.9       not run   not run    3,945
bank_grt_1      acl_bank  global route    +0.07       0            +9.7       0         not run    4,127
bank_route_1    acl_bank  detailed route  not read    not read     not read   0         0          4,127
bank_final_1    acl_bank  GDS             -13.3       -32.7        -13.6      0         0          4,127
bank_signoff_1  acl_bank  sign-off        +6.7        0            -11.3      0         0          3,927
top_place_2     acl_top   detailed place  -180        -2,900       not read   not read  not run    not read
top_place_3     acl_top   detailed place  -55.9       -593         +1.0       not run   not run    3,812
top_cts_1       acl_top   clock tree      -46.6       -51          +14.8      not run   not run    4,471
top_grt_1       acl_top   global route    +0.5        0            +14.7      0         not run    4,615
top_route_1     acl_top   GDS             -25.1       -664         +13.5      0         0          not read
bank_grt_2      acl_bank  global route    +42.8 (p)   0            not read   0         not run    4,806
bank_final_2    acl_bank  GDS             +24.1       0            -43.8      0         0          4,538
bank_signoff_2  acl_bank  sign-off        -12.1       -111         -15.6      0         0          4,335
top_final_1     acl_top   GDS             -14.1       -294         -18.6      0         0          4,598
top_signoff_1   acl_top   sign-off        -14.1       -294         -9.9       0         not read   4,598
bank_eco_1      acl_bank  ECO, dropped    -32.5       -104         -23.2      0         0          not read
top_signoff_2   acl_top   sign-off        -14.1       -294         -9.9       0         0          4,598
bank_grt_3      acl_bank  global route    +16.1       0            +7.2       0         not run    4,762
top_eco_1       acl_top   ECO, stopped    not read    not read     not read   0         27         not read
top_final_2     acl_top   GDS, dropped    -11.9       -188         -17.4      0         0          4,598
top_signoff_3   acl_top   sign-off        -11.9       -188         -9.3       0         32         4,598
top_place_4     acl_top   detailed place  -31.4       -53          -5.8       not run   not run    3,875
bank_final_3    acl_bank  sign-off        +26.3       0            -2.0       0         0          4,559
bank_final_4    acl_bank  timing checks   +20.3       0            +1.4       0         not run    5,042
top_cts_2       acl_top   clock tree      -21.7 (p)   not read     +15.0 (p)  not run   not run    not read
bank_final_5    acl_bank  sign-off        +19.0       0            +1.7       0         0          4,839
top_final_3     acl_top   timing checks   -49.9       -2,890       -0.2       0         not run    4,364
top_eco_2       acl_top   ECO, routed     not read    not read     not read   0         0          not read
bank_eco_3      acl_bank  sign-off        +24.8       0            +6.4       0         0          4,857
top_eco_3       acl_top   ECO, routed     -1.0 (f)    not read     -4.0 (f)   0         0          not read
top_eco_4       acl_top   sign-off        +5.0        0            +11.9      0         0          4,398
flat_timing_4   both      flat timing     -89.3       not read     +3.0       not run   not run    not read
top_eco_5       acl_top   ECO, stopped    -0.8        -2.7         +7.0       0         0          not read
top_eco_6       acl_top   sign-off        +9.6        0            +9.3       0         0          4,512
flat_timing_5   both      flat timing     -7.6        not read     +1.0       not run   not run    not read
top_final_4     acl_top   timing checks   -50.6       -6,145       -7.9       0         not run    not read
top_final_5     acl_top   timing checks   -79.1       -30,750      -11.5      0         not run    not read
top_eco_7       acl_top   sign-off        -28.1       -433         +10.0      0         0          4,384
flat_timing_6   both      flat timing     -28.1       not read     -2.8       not run   not run    not read
signoff_run_1   acl_bank  sign-off        +24.8       0            +6.4       0         0          4,857
signoff_run_1   acl_top   timing only     -13.4       -182         +8.6       not read  not run    4,375
top_cts_3       acl_top   global route    +1.2        0            +15.1      0         not run    4,352
top_final_6     acl_top   detailed route  -121.7 (f)  -43,059 (f)  -25.5 (f)  0         0          not read
top_eco_8       acl_top   ECO, stopped    -29.2 (f)   -867 (f)     -12.5 (f)  0         0          not read
top_cts_4       acl_top   clock tree      -326.0      -1,167       +15.0      not run   not run    not read
top_final_7     acl_top   detailed route  -25.5 (f)   -134 (f)     -4.2 (f)   0         0          not read
top_eco_9       acl_top   ECO, routed     -4.5 (f)    not read     +9.9 (f)   0         0          not read
top_signoff_7   acl_top   sign-off        +10.5       0            +9.9       0         0          4,099
flat_timing_7   both      flat timing     +10.5       not read     +7.2       not run   not run    not read
signoff_run_2   acl_bank  sign-off        +24.8       0            +6.4       0         0          4,857
signoff_run_2   acl_top   sign-off        +10.5       0            +9.9       0         0          4,099
bank_release_1  acl_bank  release         +24.8       0            +6.4       0         0          4,857
top_release_1   acl_top   release         +10.5       0            +9.9       0         0          4,099
signoff_run_3   acl_bank  sign-off        +24.8       0            +6.4       0         0          4,857
signoff_run_3   acl_top   sign-off        -6.1        -6.1         +7.4       0         0          4,058
signoff_run_4   acl_top   sign-off        +3.3        0            +10.0      0         0          4,054
top_release_2   acl_top   release         +3.3        0            +10.0      0         0          4,054
==============  ========  ==============  ==========  ===========  =========  ========  =========  ===========
