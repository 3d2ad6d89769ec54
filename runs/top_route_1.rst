.. ============================================================================
.. top_route_1.rst    Top level, detailed routing
.. ============================================================================

=====================================
Run top_route_1: top detailed routing
=====================================

The top was routed in detail on the third global route of run top_grt_1
(``make acl_top-route FLOW_CORES=6``), which met setup and hold with no
overflow. Runs top_place_3 to top_route_1 used the outline of 1,580 x 300 um
and the views of the bank of run bank_final_1 (380 x 131 um), from before
the outlines were set at RTL freeze. Run top_final_1 repeats them on the
frozen outline. The router works on M2 to M7 along the guides of the global
route, with M6 carrying most of the long wires of the spine, and filler
cells follow.

The first pass left 13,219 violations, most of them end-of-line keep-outs
and shorts on M2 in the spine and shorts on M6, and the following passes
left 1,993, 1,434, 60, 2, 2 and none. Routing took 1 h 35 min on 6 threads,
of which the first two passes took 54 min, and peaked at 11.3 GB.

=====================  ==============  ==============
Figure                 top_grt_1       top_route_1
=====================  ==============  ==============
Setup WNS at SS        +0.5 ps         -25.1 ps
Hold WNS at FF         +14.7 ps        +13.5 ps
Overflow               0               not applicable
DRC count              not run         0
Wire length            not read        667 mm
=====================  ==============  ==============

The final stage (``make acl_top-final FLOW_CORES=6``) extracted the routed
top and read -25.1 ps of setup at SS (TNS -0.66 ns, 52 endpoints), led by
the control reset register into the tables, and -22.9 ps of hold at SS
(91 endpoints), led by the command register into the column of a new rule,
with 33 nets over the slew limit. The fast corner held +13.5 ps. These
misses came with the extracted wires and are the next work, before any
sign-off. The grid dropped 1.65% at the flow's own estimate. Not run here:
the floorplan and flow checks on the routed database, and sign-off.
