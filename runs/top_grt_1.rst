.. ============================================================================
.. top_grt_1.rst    Top level, global routing on M2 to M7
.. ============================================================================

===================================
Run top_grt_1: top global routing
===================================

The clock-tree database of run top_cts_1 was routed globally on M2 to M7
(``make acl_top-grt FLOW_CORES=6``), with clocks on M4 to M7 and the
platform's layer adjustment of 0.25. The flow then repairs slew, setup and
hold on the global-route parasitics at SS and FF, with the hold margin of
15 ps. It took three attempts, each from the same clock tree.

The first routed with no overflow, but the long wires along the spine
landed on M2 and M4, whose resistance is 46 and 20 ohm/um against 12 on
M6. The setup miss grew from 47 ps on the placement estimate to 150 ps on
641 endpoints, led by the entry word register at the spine centre, whose
inputs come from ``up_rdata`` of the far banks, and by the key inputs of
the far banks. Repair brought it to -86 ps on 20 endpoints, and the run
was stopped during hold repair. Read outside the flow on the same database
before any repair, the miss was 243 ps, and 42 ps with layer assignment by
resistance (``global_route -resistance_aware``), so the top now routes
globally with ``ENABLE_RESISTANCE_AWARE = 1``. M6 then carries 15.3% of its
tracks, against 8.7% before.

The second attempt met setup and hold, but left five nets over the slew
limit of 320 ps at SS. Two were ``scan_in[1]`` and ``scan_in[5]`` at
650 and 593 ps, which run 600 um from the west edge into ``u_bank1`` and
``u_bank5`` with no buffer. The scan inputs are tied off until the chains
are stitched after global placement, so the port buffering of placement
never saw them, and repair leaves a net that a port drives alone. A hook
ahead of global routing (``port_buffers.tcl``) now puts a BUFx4 at each
scan input that drives anything but a buffer, and every repair of slew keeps
a margin of 20% (``SLEW_MARGIN``), with which the slew repair at global route
mended 484 nets instead of 267. The third attempt is the one taken on.

=====================  ==============  ==============  ==============
Figure                 Attempt 1       Attempt 2       Attempt 3
=====================  ==============  ==============  ==============
Setup WNS at SS        -86.5 ps        +0.5 ps         +0.5 ps
Setup TNS at SS        -0.50 ns        0               0
Hold WNS at FF         not reached     +14.7 ps        +14.7 ps
Overflow               0               0               0
Fullest layer          M2, 24.7%       M2, 22.2%       M2, 22.2%
Slew over the limit    not read        5 nets          2 nets
Standard-cell area     not read        4,536 um2       4,615 um2
=====================  ==============  ==============  ==============

The two nets left over the slew limit (452 and 328 ps) were made by the
timing repair at global route, which rebuffers after the slew repair and
is not followed by another: a BUFx3 drives 210 um to one AO221 input, and a
BUFx12f 220 um to the next. Both paths meet setup. Not run here: detailed
routing, extraction and sign-off timing.
