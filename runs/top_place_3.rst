.. ============================================================================
.. top_place_3.rst    Top level, placement with the control reset register
.. ============================================================================

===============================================
Run top_place_3: top placement, control reset
===============================================

The top was placed again (``make acl_top-clean acl_top-place
FLOW_CORES=6``) after two changes to the RTL that the worst paths of run
top_place_2 called for. The command unit, planner, sequencer and tables now
take their reset from a register after the core reset synchronizer
(``u_reset.control_rst_n``), one cycle behind the lookup pipeline, which the
reset's minimum of 64 cycles allows. The slot of a ``DELETE`` or ``READ``
reaches the bank decode from a copy of the command register, which follows
it one cycle later, well before the probe of the slot ends. The lookup
pipeline, ``key_ready`` and the bank resets keep their timing. The top
testbench passed all 16 runs (``signoff run signoff/acl_top.toml --only
lock,design,bench``) and the four-state reset check passed. Timing was read
at SS on the placed database with the flow's constraints, ideal clocks and
no timing repair, as in run top_place_2.

The paths from the synchronizer into the command unit are gone. Placement
put the control reset register at x = 547 um, among the tables, planner and
sequencer, which still sit about 270 um west of the spine centre. The worst
paths left are the column select of the west half register of the column
bus (-56 ps), whose enable fans out to 16 bits over about 200 um, the
command count (-42 ps), which sits with the crossing registers at the west
end, 340 um from the control reset register, and the decode registers of
banks 3 and 7 (-35 ps).

=====================  ==============  ==============
Figure                 top_place_2     top_place_3
=====================  ==============  ==============
Setup WNS at SS        -180 ps         -55.9 ps
Setup TNS at SS        -2.90 ns        -0.59 ns
Failing endpoints      28              23
Hold (ideal clocks)    not read        +1.0 ps
Standard-cell area     not read        3,812 um2
=====================  ==============  ==============

The miss is at the 50 ps that placement was to reach, and every path left
is a long wire that repair buffers and sizes. No placement region was added
for the control logic, and the next step is the clock tree with timing
repair. Not run here: timing repair, clock tree, routing and the fast
corner.
