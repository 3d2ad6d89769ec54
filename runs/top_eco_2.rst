.. ============================================================================
.. top_eco_2.rst    Top level, ECO routed in rounds of their own
.. ============================================================================

===========================================
Run top_eco_2: ECO on the top, in rounds
===========================================

The top's ECO stage (``flow/acl_top/eco.tcl``) was run three times on a copy
of the routed top of run top_final_1, with the bank views of that run, 6
threads and the margins of run top_eco_1 (5 ps setup, 10 ps hold, 20% slew).
The last form ran through the ``acl_top-eco`` rule, with ``TOP_ECO_SOURCE``
and ``TOP_ECO_WORK`` naming the copy and a work folder of its own.

The repair was the same in all three. It added 98 slew buffers on 90 nets,
resized 2 cells for slew and 83 for setup (81 of them to the SLVT flavour of
the same cell) and added 192 hold buffers. A cell swapped to another
threshold flavour keeps its outline, pins and routing obstructions, so it
now keeps its place and its wires, and 569 nets were routed again (721 in
run top_eco_1). Detailed placement moved only the 294 new and resized
cells. The stage also renames the seven root delay nets of the clock tree
that still carried the names of their buffers (``clk_root_delay_N``), so
that their extracted parasitics are read.

Each round of routing ends after six passes, and every net that the
remaining markers name loses its wires and is routed again in the next
round. The three forms differ in how the rounds run.

======  ==========================================  ====================================
Form    Rounds                                      Router violations by pass
======  ==========================================  ====================================
A       one session, marker nets routed again       1: 4,349, 293, 213, 30, 28, 28
                                                    2: 717, 50, 47, 29, 28, 28, stopped
B       as A, and new cells at markers shifted      1: as A
                                                    2: 863, 59, 52, 30, 29, 29, stopped
C       as B, each round a session of its own       1: as A
                                                    2: 835, 31, 24, 3, 2, 2
                                                    3: 38, 2, 2, 2, 0
======  ==========================================  ====================================

In forms A and B the same 28 markers came back after the second round, at
the same places to the last digit, also where form B had moved the new
buffer of the marker by one site::

    violation type: Short
        srcs: net:_07404_ net:net24509
        bbox = (609.4750, 162.3060) - (609.5120, 162.3240) on Layer M2

The router keeps its own copy of the design after its first run in a
session, and a second ``detailed_route`` in the same session read the
removed wires and the moved cells only in part. Form C therefore writes the
database after the repair and runs each round in an openroad session of its
own on the database of the round before, and a last session fills and
writes the result.

The 27 shorts of the first round all lay on the M2 access of a pin of a new
BUFx2, 25 of whose 27 cells stood on sites whose x is a multiple of 36 nm,
against about half of the other new buffers. The second round shifted 24 of
them by one site into free space, which puts their pins on the other track
phase (four had no free site within five), and routed 79 nets again. Two
cut spacing markers on V5 were left, each naming one net, and the third
round routed those two nets again and ended with no violation. The check of
the antenna rules found nothing, as the kit has none.

==========================  ==============  ==============  ==============
Figure                      Round 1         Round 2         Round 3
==========================  ==============  ==============  ==============
Nets routed                 569             79              2
Cells shifted               none            24              none
Routing time                29 min          28 min          26 min
Router peak memory          8.8 GB          12.3 GB         8.7 GB
==========================  ==============  ==============  ==============

The repair session held another 4.6 GB while the rounds ran. The first two
passes of each round check the whole die and take about 13 minutes each,
also when few nets are routed.

When this record was written, the routed result of form C had not yet been
through the stage's fill, report and GDS steps, nor through any check of the
sign-off command, so its slack after the repair is not known. The bank's
stage was reworked in the same way and has not been run.
