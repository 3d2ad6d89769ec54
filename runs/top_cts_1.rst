.. ============================================================================
.. top_cts_1.rst    Top level, clock tree with the banks hung on taps
.. ============================================================================

=================================
Run top_cts_1: top clock tree
=================================

The clock tree of the top was built on the placement of run top_place_3
(``make acl_top-cts FLOW_CORES=6``) with hooks of its own. Ahead of the
tree, ``cts_plan.tcl`` sets the clock wire estimate to M5 and takes the
clock pins of the eight banks off ``clk``, so that the builder makes a tree
for the top's registers and clock gates alone. After it, ``cts_repair.tcl``
reads the mean arrival at the top's registers and the bank's insertion delay
from ``acl_bank.insertion.txt`` (308.5 ps at SS, 207.4 ps at FF, from the
routed bank), and hangs each bank pin on the tap of the built tree whose
arrival plus the buffered wire to the pin is the top's arrival less the
bank's insertion. The chain of each bank is read back and hung again, up to
three times, until its flops land within 15 ps of the top's or no better
tap exists. The constraints are then read again with ``::clock_tree_built``
set, and timing is repaired at SS and FF with a hold margin of 15 ps. The
``reg_clk`` tree is left to the builder.

The top's registers see ``clk`` at 645 ps at SS on the built tree. The far
banks (``u_bank0``, ``u_bank3``, ``u_bank4`` and ``u_bank7``) are about
700 um of wire from the root, and a chain of eight BUFx12 from the ``clk``
port itself brought their pins to 490 ps, 120 to 137 ps later than the
balance wanted. The hook therefore puts a chain of BUFx4 at the root of the
top's tree when a bank lands late on its best tap. Six buffers added 149 ps
at SS, and the far banks now hang on the port ahead of that chain, the near
banks on the top's own tree.

The first repair after the tree found 5.7 ns of setup miss at the scan
inputs of ``u_bank3``. The crossing exceptions name the D pins of their
receiving flops, and when the scan swap replaces those flops OpenSTA drops
the pins, so that each exception covered every path from its clock: a 1 ns
bound that ignores clock latency, and no hold check anywhere on ``clk`` or
``reg_clk``. Every stage from the floorplan on had run with them. The stale
exceptions are now removed and the constraints read again at the end of the
scan swap and at the start of the clock tree step (``constraints_reload.tcl``).
The written ``4_cts.sdc`` lists the crossing pins again.

The bound on the ``rst_n`` input to its synchronizer passed by only 22 ps on
the built tree, because the input delay took the mean clock arrival as its
reference pin and so counted 864 ps of insertion against a bound that ignores
clock latency. Both reset inputs now have their zero input delay on the clock
alone, in the top's common constraints. The step was run again with that
change (``make acl_top-clean-cts acl_top-grt FLOW_CORES=6``) and gave the
same tree, taps and figures.

=========  =========  ==============  ==============
Bank       Tap        Flops at SS     Flops at FF
=========  =========  ==============  ==============
u_bank0    clk port   -15.8 ps        +29.7 ps
u_bank1    top tree   -3.0 ps         +17.8 ps
u_bank2    top tree   -38.6 ps        +5.5 ps
u_bank3    clk port   -17.2 ps        +28.5 ps
u_bank4    clk port   -15.6 ps        +29.8 ps
u_bank5    top tree   -10.4 ps        +20.8 ps
u_bank6    top tree   +28.7 ps        +30.5 ps
u_bank7    clk port   -17.3 ps        +28.4 ps
=========  =========  ==============  ==============

The bank figures are the arrival at the bank pin plus the bank's insertion,
against the mean arrival at the top's registers. The top's tree gains more
at FF than the bank's insertion does, so the banks lie later there, which
costs hold buffers on the bank inputs.

=====================  ==============  ==================  ==================
Figure                 top_place_3     top_cts_1, before   top_cts_1, after
                                       repair              repair
=====================  ==============  ==================  ==================
Setup WNS at SS        -55.9 ps        -359 ps             -46.6 ps
Setup TNS at SS        -0.59 ns        not read            -51.3 ps
Hold WNS at SS         +1.0 ps         -125 ps             +15.1 ps
Hold WNS at FF         not read        not read            +14.8 ps
Standard-cell area     3,812 um2       not read            4,471 um2
=====================  ==============  ==================  ==================

Repair inserted 188 buffers for setup, resized 1,153 cells and inserted
5,760 hold buffers, most of them on scan hops between registers on distant
branches of the tree. Two
endpoints miss setup, both in the west half register of the column bus
(``u_col_bus.half_column[30]``). The figures were read again outside the
flow on the written database with the flow's constraints and matched the
flow's. Not run here: routing, extraction and the fast-corner setup beyond
the flow's own repair.
