.. ============================================================================
.. integration.rst    Integration notes of the block for the chip
.. ============================================================================

===============================
Caddo-ACL Integration Notes
===============================

1. Block
========

``acl_top`` is the ingress ACL of one switch pipeline, hardened as one block
of 1,580 x 308 um in ASAP7. It takes one 128-bit key with an 8-bit tag per
cycle from the parser at its north edge and returns the first matching rule
of 1,024 to the action stage at its south edge, ten cycles later. Rules are
written through a register port at the west end. The block holds eight
copies of the hardened partition ``acl_bank``, which the chip does not see
separately. The switch places four such blocks, one per pipeline.

The figures in these notes were read from the routed databases of run
signoff_run_4. Its top is the ECO result of that run, and its bank is that of
run signoff_run_3, whose figures equal those of release 1.0 (runs bank_eco_3
and signoff_run_2). The clock figures come from ``make views`` (section 9)
and ``make check-targets``, the pin figures from the Liberty views of
``make views``, the scan chains from ``make scan-shift``, and the supply pins
from the LEF. The bank is signed off, and the top's open items are listed in
the README.

2. Outline and pins
===================

2.1 Outline
-----------

The block is a rectangle of 1,580 x 308 um with its origin at the lower left
corner, and is placed unrotated, with the parser to the north. Its core
spans y = 0.27 to 307.53 um. The banks sit in two rows of four along a
central spine from y = 137 to 171 um (Caddo-ACL Specification, section
10.1).

2.2 Signal pins
---------------

Every signal pin lies on the block's edge, in the groups listed below. Bits
are in ascending order from west to east on the north and south edges and
from south to north on the west edge. Positions are pin centres in um. The
M7 pins are 0.032 x 0.256 um at a pitch of 0.384 um, in runs of up to five
between the M7 power straps, and the M4 pins are 0.192 x 0.024 um at a pitch
of 0.288 um.

================================  =====  ======  =====  ====================
Pins                              Count  Edge    Layer  Position
================================  =====  ======  =====  ====================
``key_valid``                     1      north   M7     x = 747.664
``key_tag[7:0]``                  8      north   M7     x = 748.048 to 751.504
``key_data[59:0]``                60     north   M7     x = 752.656 to 783.888
``clk``                           1      north   M7     x = 789.328
``rst_n``                         1      north   M7     x = 790.224
``key_data[127:60]``              68     north   M7     x = 795.600 to 831.440
``key_ready``                     1      north   M7     x = 831.824
``res_valid``, ``res_hit``        2      south   M7     x = 775.056, 775.440
``res_tag[7:0]``                  8      south   M7     x = 775.824 to 780.048
``res_index[9:0]``                10     south   M7     x = 780.432 to 795.984
``res_action[15:0]``              16     south   M7     x = 796.368 to 804.496
``scan_in[8:0]``                  9      west    M4     y = 140.220 to 142.524
``scan_en``                       1      west    M4     y = 142.812
``rp_rdata[31:0]``                32     west    M4     y = 143.100 to 152.028
``rp_ack``                        1      west    M4     y = 152.316
``reg_clk``                       1      west    M4     y = 152.604
``reg_rst_n``                     1      west    M4     y = 152.892
``rp_req``, ``rp_write``          2      west    M4     y = 153.180, 153.468
``rp_addr[7:0]``                  8      west    M4     y = 153.756 to 155.772
``rp_wdata[31:0]``                32     west    M4     y = 156.060 to 164.988
``scan_out[8:0]``                 9      west    M4     y = 165.276 to 167.580
================================  =====  ======  =====  ====================

The ports and the behaviour at them are specified in the Caddo-ACL
Interface, section 2. The east edge has no pin.

3. Clocks
=========

3.1 Clocks and modes
--------------------

The block has two clocks, which are asynchronous to each other. Both must
run while either reset is low. The block's figures hold for ``clk`` at
1.0 GHz and ``reg_clk`` at 100 MHz, each within 1%, in any phase (Caddo-ACL
Interface, section 6).

===========  ===========  ========  ========  ==================================
Clock        Pin          func      shift     Domain
===========  ===========  ========  ========  ==================================
``clk``      north, M7    1.0 GHz   100 MHz   key and result ports, the banks,
                                              scan chains 0 to 7
``reg_clk``  west, M4     100 MHz   100 MHz   register port, scan chain 8
===========  ===========  ========  ========  ==================================

Timing is signed off at SS (0.63 V, 100 C) for setup and at SS and FF
(0.77 V, 0 C) for hold, with 30 ps of setup and 8 ps of hold uncertainty.

3.2 Insertion delay and skew
----------------------------

The block contains its clock trees. The following table gives the arrival of
each clock at the block's registers, counted from its pin, in functional
mode with the extracted parasitics and with the constraints' driver on the
pin. Each figure is the mean of the early and late arrival, in ps. Port
registers are those that take a data input or drive an output. Skew is the
spread from the earliest to the latest register of the row.

=========  ===========================  =====  =====  =====  ======  =====
Corner     Sinks of the clock           Count  Min    Mean   Max     Skew
=========  ===========================  =====  =====  =====  ======  =====
SS         ``clk``, top registers       4,002  887.7  939.5  989.1   101.4
SS         ``clk``, port registers      137    941.5  947.1  953.7   12.3
SS         ``clk``, bank pins           8      569.2  586.9  615.9   46.7
SS         ``reg_clk``, all registers   404    325.4  334.5  341.7   16.3
SS         ``reg_clk``, port registers  335    325.5  336.2  341.7   16.2
TT         ``clk``, top registers       4,002  667.6  701.1  751.0   83.4
TT         ``clk``, port registers      137    709.2  714.5  719.6   10.4
TT         ``clk``, bank pins           8      429.6  447.4  466.7   37.2
TT         ``reg_clk``, all registers   404    250.7  259.6  265.1   14.4
TT         ``reg_clk``, port registers  335    251.7  261.1  265.1   13.4
FF         ``clk``, top registers       4,002  536.0  563.3  614.2   78.2
FF         ``clk``, port registers      137    573.6  579.2  584.8   11.2
FF         ``clk``, bank pins           8      349.6  368.0  381.5   31.9
FF         ``reg_clk``, all registers   404    209.9  218.0  222.5   12.6
FF         ``reg_clk``, port registers  335    210.9  219.4  222.5   11.6
=========  ===========================  =====  =====  =====  ======  =====

Each bank's registers see ``clk`` at the bank's pin plus the insertion
delay inside the bank, which the bank's views record as 255.6 to 384.8 ps at
SS, 201.3 to 315.0 ps at TT and 171.0 to 275.9 ps at FF. Across the whole
block ``clk`` therefore reaches its registers between 825 and 1,001 ps at
SS, 631 and 782 ps at TT, and 521 and 657 ps at FF (``make check-targets``).
The clock tree was built to bring the bank registers level with the top's,
not to a target insertion delay.

The port budgets of section 4 count from the mean arrival at the registers,
so the chip must clock the parser's and the action stage's registers about
940 ps (SS) after the block's ``clk`` pin, or take the difference out of the
budgets. The Liberty views carry the clock path of each pin as
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs, without the pin's
driver.

4. Port budgets
===============

The block's constraints give the outside world the budgets listed below.
Each input delay is the time that the driving side takes of the cycle, and
each output delay the time that the receiving side takes, both counted from
the mean clock arrival at the block's registers (section 3.2). Every input
is assumed driven by a ``BUFx2_ASAP7_75t_R`` and every output loaded with
5 fF. The Liberty views give every data and scan input a slew limit of
80 ps (``max_transition``); their setup and hold figures at an input are
single numbers taken with a sharp edge, so a slower edge at the pin is
not covered by them. The clock inputs are left to the chip's clock slew
limit.

==========================================  =========  ===============  ===============
Ports                                       Clock      func             shift
==========================================  =========  ===============  ===============
``key_valid``, ``key_tag``, ``key_data``    clk        450 ps input     5.0 ns input
``key_ready``                               clk        400 ps output    5.0 ns output
``res_*``                                   clk        400 ps output    5.0 ns output
``rp_req``, ``rp_write``, ``rp_addr``,      reg_clk    5.0 ns input     5.0 ns input
``rp_wdata``
``rp_ack``, ``rp_rdata``                    reg_clk    5.0 ns output    5.0 ns output
``scan_in[7:0]``, ``scan_out[7:0]``         clk        false path       5.0 ns each way
``scan_in[8]``, ``scan_out[8]``             reg_clk    false path       5.0 ns each way
``scan_en``                                 none       held at 0        held at 1
``rst_n``, ``reg_rst_n``                    none       asynchronous     asynchronous
==========================================  =========  ===============  ===============

Hold is checked with zero input and output delay. The two reset pins need no
timing relation to either clock (section 5). The following table gives what
the Liberty views ask of the pins, in ps, from the rising edge at the
block's clock pin, with the outputs loaded with 5 fF. A negative setup means
that the input may arrive after that edge.

==========================  ========  ===============  ===============
Pins                        Clock     SS               FF
==========================  ========  ===============  ===============
``key_*`` inputs, setup     clk       -543 at most     -359 at most
``key_*`` inputs, hold      clk       671 at most      424 at most
``key_ready``               clk       1,333 to 1,345   809 to 823
``res_*``                   clk       1,029 to 1,196   623 to 729
``rp_*`` inputs, setup      reg_clk   619 at most      405 at most
``rp_*`` inputs, hold       reg_clk   48 at most       25 at most
``rp_ack``, ``rp_rdata``    reg_clk   696 to 854       449 to 575
==========================  ========  ===============  ===============

Each figure spans the group's pins and both edges, with the clock-to-output
figures read from the views' tables at 5 fF.

The large hold and clock-to-output figures on ``clk`` follow from its
insertion delay of section 3.2, which the chip's clock tree must match.

5. Resets
=========

``rst_n`` resets the core and ``reg_rst_n`` the register port. Both are
active low and asynchronous to both clocks. Each enters a two-flop
synchronizer in its own domain, which takes both edges, so the chip may
assert and release either reset at any time, with both clocks running. The
path from each reset pin to
its first synchronizer stage is bounded at 1.0 ns inside the block. The
minimum low times are those of the Caddo-ACL Interface, section 6, listed
below.

=============  ====================  =============================================
Reset          Minimum low time      Set by
=============  ====================  =============================================
``rst_n``      64 ``clk`` cycles     the status crossing to the register port,
                                     with 2 cycles of margin (Caddo-ACL
                                     Specification, section 6.3)
``reg_rst_n``  4 ``reg_clk`` cycles  the register side's command state, doubled
=============  ====================  =============================================

The two resets may overlap in any way, and either may come first. While
``rst_n`` is low no key is taken and no result leaves, and the table is
emptied. While the register port is in reset no register access is
acknowledged, and a running command completes.

6. Register port
================

The register port is a four-phase request and acknowledge handshake on
``reg_clk`` with an 8-bit word address and 32-bit write and read data. An
access is held on ``rp_req`` until ``rp_ack`` rises, and the next one starts
after ``rp_ack`` has fallen. Thirteen registers at addresses 0x00 to 0x0C
stage a rule, start ``INSERT``, ``DELETE`` and ``READ`` commands, and report
their outcome. A plain access is acknowledged in the cycle after the request
is seen, and a write to ``COMMAND`` once its outcome shows in ``STATUS``,
within 40 ``reg_clk`` cycles while the core is out of reset. Handshake,
register map, commands and reset behaviour are specified in the Caddo-ACL
Interface, sections 4 and 6.

7. Test
=======

Both levels are full scan with muxed scan flops, stitched in the layout. The
chains of the top are listed below. Chain j runs through the four chains of
``u_bankj`` and then through the top's ``clk`` flops nearest that bank. Each
scan flop inverts its data, so a chain with an odd number of flops delivers
its input inverted at its output.

=========  ===============================  =========  =====  ========
Chain      Ports                            Clock      Flops  Output
=========  ===============================  =========  =====  ========
0          ``scan_in[0]``, ``scan_out[0]``  clk        5,542  true
1          ``scan_in[1]``, ``scan_out[1]``  clk        5,543  inverted
2          ``scan_in[2]``, ``scan_out[2]``  clk        5,542  true
3          ``scan_in[3]``, ``scan_out[3]``  clk        5,543  inverted
4 to 7     ``scan_in[j]``, ``scan_out[j]``  clk        5,542  true
8          ``scan_in[8]``, ``scan_out[8]``  reg_clk    404    true
=========  ===============================  =========  =====  ========

The chains were traced and shifted in a gate-level simulation of the
hand-off netlists (``scripts/scan_shift.sh``), which passed on every chain.
In shift mode ``scan_en`` is held at 1 and both clocks run at 100 MHz, with
5 ns for each scan input and output on its chain's clock. ``scan_en`` drives
the scan enable of every flop and the test enable of every clock gate
(``ICGx4_ASAP7_75t_L``, 90 in the top and 36 in each bank), so every gated
flop is clocked while it shifts. Its distribution is a buffer tree, and the
Liberty views ask it to be stable about 5.2 ns (SS) before the ``clk`` edge,
so it must change at least one shift cycle ahead of the first shift or
capture edge.

8. Power
========

8.1 Supply pins and bumps
-------------------------

``VDD`` and ``VSS`` (0.70 V nominal) enter only through bumps on the block's
M9 straps. Each rail has 16 groups of three M9 straps of 2.0 um, 5.0 um
apart, across the full height, one group every 100 um, with the ``VDD``
groups centred at x = 15, 115 ... 1,515 um and the ``VSS`` groups at
x = 65, 165 ... 1,565 um. The LEF gives these straps
as the supply pins, with the ends of the lower straps and rails where they
meet the outline. The bump map assumed by the drop analysis has 20 um pads
on a 50 um pitch, in 32 columns of 6 that alternate between the rails, 96
bumps for each rail. The columns sit over the M9 straps, and the rows at
y = 29, 79, 129, 179, 229 and 279 um. The bump map is generated into the
top's sign-off configuration by ``make acl_top-bumps``.

Strap layers, pitches and the drop of each rail against this bump map are
given in the Caddo-ACL Grid Note, sections 1 to 3. At 1.25 times peak power
the bank's and the top's drops add up to 2.05% on ``VDD`` and 2.26% on
``VSS``, against the specification's 3% (``make ir-sum`` in run
signoff_run_4, with the bank's sign-off of run signoff_run_3). The sign-off
command's own analysis of the top, which draws each bank from one node, reads
more and is not signed off (README, Status).

8.2 Routing layers
------------------

The block routes its signals on M2 to M7 (M2 to M6 inside the banks), and M8
and M9 carry its power grid only. Its LEF obstructs M1 to M9 over the whole
outline, so no signal of the chip crosses the block. Signals connect at the
edge pins of section 2.2, and the supplies at the M9 straps.

9. Hand-off views
=================

``make views`` writes the views of both levels into ``build/handoff/acl_top``
and ``build/handoff/acl_bank`` from each level's final database, and
``make acl_top-handoff`` or ``make acl_bank-handoff`` writes one level. Each
session runs with at most 2 threads, and both levels take about 8 minutes.
The views are not kept in the repository. The files of each level are listed
below.

===============================  ==============================================================
File                             Content
===============================  ==============================================================
``LEVEL.gds``                    the final layout. The top's holds the eight banks, merged by
                                 the flow from the bank's GDS.
``LEVEL.lef``                    the abstract: outline, signal and supply pins, and
                                 obstructions on every layer that the level uses
``LEVEL_slow.lib``,              timing views at SS, TT and FF, one session each, without the
``LEVEL_typical.lib``,           constraints' port drivers
``LEVEL_fast.lib``
``LEVEL.v``                      the netlist without taps, fillers and decaps
``LEVEL.physical.v``             the netlist of every cell, with the supply pins
``LEVEL.spef``                   the extracted parasitics. ASAP7 has one set of extraction
                                 rules, and sign-off reads the same extraction at every corner.
``LEVEL.MODE.CORNER.sdc``        the constraints of ``func`` and ``shift``, resolved at each
                                 corner as in the sign-off run, in ps and fF
``LEVEL.clock.CORNER.txt``       the clock arrival figures of section 3.2
``LEVEL.ports.txt``              the database's outline and ports, which the checks read
``source.txt``                   the input databases and their checksums
===============================  ==============================================================

The timing views are written with the constraints that the flow repairs
with, in which ``scan_en`` is not held, so the scan ports keep their arcs.
The constraints of each mode sit apart in the SDC files. Their port delays
name a register clock pin near the mean clock arrival at that corner, as the
sign-off run chooses it. In ``func`` the written files hold the same
constraints as those of the sign-off runs at every corner. In ``shift`` they
differ from them in the reference register alone, because the clock gates
whose test enable is held stop the clock in OpenSTA, and the mean is taken
over the ungated registers. The reference then moved by about 28 ps at SS,
against budgets of 5 ns (run top_signoff_2). Both statements were checked
by comparing the written files with the constraints that the sign-off runs
wrote (``effective.sdc``, with the units made alike), at each mode and corner,
on the top's sign-off of run signoff_run_4 and the bank's of run
signoff_run_3.

Each hand-off fails if one of its checks fails. The LEF must match the
database's outline, pin names, directions, uses and pin layers, with both
supply pins and obstructions present. Each Liberty view must name the
netlist's ports and no other, with their directions. The GDS must have the
level as its only top cell, span the outline and hold no empty cell but the
SRAMs, and the top's bank cell must be placed eight times and equal the
bank's GDS. The modes must be those of the sign-off configuration. The
netlist is read back into sta with its SPEF and the ``func`` constraints at
SS, timed once, and may leave no net with a load unannotated.
``make views`` also requires the bank's views to equal those that the top
was built with. On the databases of run signoff_run_4 every check passed,
and the read-back gave the worst setup and hold at SS of the sign-off runs
(top +3.3 and +18.6 ps, bank +24.8 and +38.1 ps).

10. Estimates
=============

The kit's SRAM macros (``fakeram_256x128`` and ``fakeram7_128x64``) have a
typical timing view only, which is used at every corner with a derate of
10%. Every timing figure on a path through an SRAM is therefore an estimate,
and so are the power and drop figures, whose SRAM power is the
specification's figure added to that view. The ports of both levels are
registered, so the port arcs of the Liberty views do not pass through an
SRAM, but the block's internal closure does. The kit has no layout for the
SRAMs, so their cells are empty in the GDS and must be replaced by the
chip's SRAM layout. DRC and LVS of the block do not cover them.
