.. ============================================================================
.. top_eco_3.rst    Top level, ECO repair on the routed top
.. ============================================================================

==============================================
Run top_eco_3: ECO repair on the routed top
==============================================

The top's ECO stage (``make acl_top-eco``, 8 threads, 10 ps of setup and
hold margin, 20% slew margin) ran on a copy of the routed database of run
top_final_3, with the bank views of run bank_final_5 that the top was built
on. The routed top missed setup by 49.9 ps at SS on 265 endpoints, hold by
0.2 ps at FF, and the slew limit on 6 pins (run top_final_3).

1. Stops
--------

The first start stopped in setup repair, when a buffer that repair removed
left the incremental global route without a segment at a pin::

    [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

Setup repair now keeps every buffer (``-skip_buffer_removal``). The second
start stopped when the incremental global route ended::

    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The stage now allows the incremental route to end congested. It then ended
with GRT-0115 (global routing finished with congestion), which writes no
congestion report, so where the congested gcells lay was not read. The
detailed router cleared them.

2. Repair and routing
---------------------

Slew repair added 64 buffers on 58 nets. Setup repair took 370 endpoints
from -28.1 ps (on the stage's parasitics, with placement estimates on the
nets that slew repair had changed) to +10.1 ps, resizing 39 cells (26 of
them to SLVT). Hold repair added 87 buffers, most at the key inputs of
``u_key_pipe``, from -36.7 ps. 496 nets were routed again in three rounds::

    round 1: 3337, 156 violations, then DRT-1231 (no access point at
             u_key_pipe.input_key[8]/SI); that pin's net routed again
    round 2: 3344, 161, 96, 16, 15, 15
    round 3: 6 cells shifted by a site, 22 nets routed again: 179, 10, 5, 4, 4, 0

The rounds took 11, 25 and 21 minutes, at a router peak of 17.4 GB.

3. Result
---------

The stage's own figures, worst slack in ps on its extraction with the
flow's constraints::

    ECO: figure               before      after
    ECO: setup slow            -49.9       -1.0
    ECO: hold slow             -17.7       14.6
    ECO: setup fast            189.5      196.3
    ECO: hold fast             -36.7       -4.0
    ECO: slew violators            6          0

The flow's constraints give the key inputs 30 ps more hold margin than
sign-off, which the fast hold figure includes. As in run bank_eco_3, the
stage stopped at its end with an error from its script, which had been
edited on disk while it ran (``invalid command name "eco_worse"``), after
the result was written. Its finishing steps were not run, and the result
went into a second run of the stage (run top_eco_4) with the bank views of
run bank_eco_3, since setup still missed by 1.0 ps.
