.. ============================================================================
.. bank_final_2.rst    Bank partition on the frozen outline, to GDS
.. ============================================================================

==================================================
Run bank_final_2: bank on 380 x 135 um, to GDS
==================================================

The bank was built from the floorplan to GDS (``make acl_bank-grt`` and
``make acl_bank-final``, 6 and 8 threads) on the outline of 380 x 135 um
that the routed cell area of run bank_final_1 set at RTL freeze, with the
two extra M5 pairs in each pin channel of run bank_grt_2, a slew margin of
20%, the global hold margin back at 10 ps and 25 ps more hold uncertainty
at the SRAM clock pins in the flow's constraints. Views were written from
the final database (``make acl_bank-views VIEW_SOURCE=6_final``), and
``signoff run signoff/acl_bank.toml --record`` ran in full (run
bank_signoff_2, excerpt in ``bank_signoff_2.txt``).

Clock tree
==========

Hold repair after the tree stopped at the resizer's cap of a fifth of the
instances::

    [INFO RSZ-0032] Inserted 6034 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

The repair had reached +2.8 ps when it stopped. The cap is raised to 40% in
``cts_repair.tcl``, and the tree step then ended with 6,099 hold buffers,
setup +8.0 ps and hold +5.9 ps at the flow's margins. Repair after global
routing added 1,323 hold buffers, most of them for the macro inputs, and
ran without the router fault of run bank_grt_2. Global routing had no
overflow, and detailed routing ended with no violation after 56 minutes.

Sign-off
========

=========================  ==================  ==================
Figure                     bank_signoff_1      bank_signoff_2
=========================  ==================  ==================
Outline                    380 x 131 um        380 x 135 um
Utilization (sign-off)     53.9%               53.2%
Setup at SS                +6.7 ps             -12.1 ps
Hold at FF                 -11.3 ps (28)       -15.6 ps (42)
Pins over the slew limit   103 at SS           12 at SS, 46 at FF
Scan output buffers        3 missing           in place
Clock check                passed              port skew 58.5 ps, clock
                                               pin slew 119 ps at TT
IR drop, VDD and VSS       1.12%, 1.22%        0.91%, 0.92%
Workload power             98.2 mW             98.7 mW
DRC, LVS, equivalence,     pass                pass
gate simulation, mutants
=========================  ==================  ==================

The channel pairs took the drop from the pin channels. Its worst is now at
the north edge of the logic strip (183, 133 um), where the taller outline
left 9.4 um between the last M6 pair and the edge. An M6 offset that puts a
pair within about 3 um of both edges is the next grid change, and needs a
new floorplan.

The hold miss is again at the chunk address inputs. The flow repaired them
with 25 ps of extra uncertainty, but the wires from the clock taps to the
SRAM clock buffers came out about 50 ps slower after routing than the
estimate on M5, while the launching flops sit on short leaves. The setup
miss is on port paths (``rst_n`` and the column inputs into ``col_out``),
whose budgets count from the mean register arrival. The flow evaluates that
mean once, at the clock tree, and sign-off evaluates it on the routed bank.
Both, with the remaining slew pins, are for the ECO stage on the routed
database (``make acl_bank-eco``), which was started on this database. Not
run here: the flat timing of the top with this bank.
