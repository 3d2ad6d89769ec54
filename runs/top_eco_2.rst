.. ============================================================================
.. top_eco_2.rst    Top level, ECO routed in rounds of their own
.. ============================================================================

===========================================
Run top_eco_2: ECO on the top, in rounds
===========================================

The top's ECO stage (``flow/acl_top/eco.tcl``) was run four times on a copy
of the routed top of run top_final_1, with the bank views of that run, 6
threads and the margins of run top_eco_1 (5 ps setup, 10 ps hold, 20% slew).
The last two forms ran through the ``acl_top-eco`` rule, with
``TOP_ECO_SOURCE`` and ``TOP_ECO_WORK`` naming the copy and a work folder of
its own. A wrapper outside the repository held each routing round until
30 GB were free and no other detailed route ran.

Every form renames the seven root delay nets of the clock tree that still
carried the names of their buffers (``clk_root_delay_N``), so that their
extracted parasitics are read, and keeps the place and wires of a cell
swapped to another threshold flavour, which keeps its outline, pins and
routing obstructions. Each round of routing ends after six passes, and every
net that the remaining markers name loses its wires and is routed again in
the next round.

======  ============================================  ====================================
Form    Rounds                                        Router violations by pass
======  ============================================  ====================================
A       one session, marker nets routed again         1: 4,349, 293, 213, 30, 28, 28
                                                      2: 717, 50, 47, 29, 28, 28, stopped
B       as A, and new cells at markers shifted        1: as A
                                                      2: 863, 59, 52, 30, 29, 29, stopped
C       as B, each round a session of its own         1: as A
                                                      2: 835, 31, 24, 3, 2, 2
                                                      3: 38, 2, 2, 2, 0
D       as C, repair on placement estimates for the   1: 4,209, 276, 176, 22, 20, 20
        nets it touches                               2: 448, 19, 7, 1, 0
======  ============================================  ====================================

1. Routing
----------

In forms A and B the same 28 markers came back after the second round, at
the same places to the last digit, also where form B had moved the new
buffer of the marker by one site::

    violation type: Short
        srcs: net:_07404_ net:net24509
        bbox = (609.4750, 162.3060) - (609.5120, 162.3240) on Layer M2

The router keeps its own copy of the design after its first run in a
session, and a second ``detailed_route`` in the same session took the
removed wires and the moved cells only in part. From form C on, the stage
writes the database after the repair and runs each round in an openroad
session of its own on the database of the round before, and a last session
fills and writes the result.

The 27 shorts of the first round all lay on the M2 access of a pin of a new
BUFx2, and 25 of those 27 buffers stood on sites whose x is a multiple of
36 nm, against 47% of the other BUFx2 cells on nets routed again. The second
round moves such a cell by an odd number of sites into free space, which
puts its pins on the other track phase. In form C it shifted 24 cells and
routed 79 nets again, and two cut spacing markers on V5 that named one net
each took a third round of two nets. In form D the first round left 20
markers of the same kind, and the second shifted 17 cells, routed 56 nets
again and ended clean.

=============================  ================  ================  ================
Figure                         C, round 1        D, round 1        D, round 2
=============================  ================  ================  ================
Nets routed                    569               528               56
Cells shifted                  none              none              17
Routing time                   29 min            27 min            26 min
Router peak memory             8.8 GB            8.6 GB            10.2 GB
=============================  ================  ================  ================

The rounds of form C took 29, 28 and 26 minutes at 8.8, 12.3 and 8.7 GB.
The repair session held another 4.6 GB while the rounds ran. The first two
passes of each round check the whole die and take about 12 minutes each,
also when few nets are routed. Form D took 1 h 43 min from start to GDS,
about 34 minutes of it waiting for the bank's rounds, and no process of the
run went above 10.5 GB.

2. Repair
---------

Form C repaired with the extracted parasitics alone. A net that repair
created or changed then had none (EST-0027), and repair took such a net for
its pin loads. Slew repair split the long key wire ahead of
``u_bank4/lk_key[34]`` with a BUFx2, which met 38 fF once routed::

    wire24398/Y (BUFx2_ASAP7_75t_L)    38.1 fF   187.3 ps   76.7 ps
    place13181/A (BUFx12f_ASAP7_75t_SL)          230.9 ps   50.8 ps

Setup at that input fell from +23.8 to -34.3 ps, and three more bank key
inputs failed. Form D estimates every net from the placement first and then
reads the extracted parasitics over the estimates, so the figures before
repair stay those of the extraction and a net that repair touches is
estimated.

==============================  ================  ================
Repair                          Form C            Form D
==============================  ================  ================
Slew buffers                    98 on 90 nets     101 on 90 nets
Cells resized                   85 (81 to SLVT)   9 (5 to SLVT)
Buffers removed                 none              1
Hold buffers                    192               163
Cells moved by placement        294               268
Nets routed again               569               528
==============================  ================  ================

In form D most slew buffers are BUFx10 to BUFx12f, where form C inserted
BUFx2.

3. Result
---------

The stage's own figures below are worst slack in ps at the flow's two
corners, with the flow's constraints and the extraction of the stage's own
session, before the repair and after the last round.

=========================  ============  ============  ============
Figure                     Before        Form C        Form D
=========================  ============  ============  ============
Setup, slow                -14.1         -34.3         +4.8
Hold, slow                 -18.6         +1.2          +6.3
Setup, fast                +285.8        +280.2        +290.4
Hold, fast                 -13.7         +4.8          +4.8
Pins over the slew limit   19            0             0
Router violations          0             0             0
=========================  ============  ============  ============

The sign-off checks slack, electrical, clocks and routing ran on the final
database and GDS of form C, with a copy of the top's configuration that
names those files and the bank views of run top_final_1, as the views in
``build/acl_bank`` had been written again since::

    FAIL  slack        29 of 30 items passed
            fail setup/func/SS: -0.034277 ns (at least 0), u_broadcast_west/lk_key[34]$_DFF_P_/QN
            to u_bank4/lk_key[34]; 4 of 10584 endpoints miss, by 0.08656 ns in all
    PASS  electrical   13 of 13 items passed
    FAIL  clocks       14 of 16 items passed
            fail slew/func/TT: 89.401 ps (at most 60), u_merge.u_west.half_action[3]$_DFF_P_/CLK; 3 of 4363 pins over
    PASS  routing      6 of 6 items passed

Against run top_signoff_2 on the same layout before the ECO, hold and slew
passed and routing stayed clean. The clock slew of the west half merge
register, which the ECO does not repair, rose from 85.5 ps on 2 pins to
89.4 ps on 3.

4. Not run
----------

The drc, lvs, antenna and ir checks of sign-off were not run on either
result, and the bench, gate-level and equivalence checks were not run on
the repaired netlist. The antenna check of the stage found nothing, as the
kit has no antenna rules. The ECO ran on the layout of run top_final_1,
before the grid change of run top_final_2 and the new clock tree of run
top_cts_2.
