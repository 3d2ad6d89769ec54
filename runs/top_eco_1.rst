.. ============================================================================
.. top_eco_1.rst    Top level, incremental ECO on the routed database
.. ============================================================================

=========================================
Run top_eco_1: incremental ECO on the top
=========================================

The top's ECO stage (``flow/acl_top/eco.tcl`` in the variant ``eco``, 5 and
6 threads) was run on a copy of the routed top of run top_final_1 to repair
the misses of run top_signoff_2 in place. Its first form repeated the fault
of run bank_eco_1: 265,655 router violations at 10% of the first pass. The
cause was the extraction in the same session. ``extract_parasitics``
rewrites the wires of every routed net in the database (one net went from 23
encoded steps to 3), and the router then reads those wires as violations.
In a window of 200 x 308 um the router's own check found 177 markers on the
flow's routed database, 71,615 after the same edits with an extraction in
the session, and 331 with the wires untouched. The guides that the routed
database keeps for all 30,187 nets made the router's track assignment take
every net as well.

The stage now extracts in an openroad session of its own, before the repair
and after the database is written, clears the guides of the nets that keep
their wires, connects the new cells' supplies, and takes the double-spacing
rule off the kept clock root nets while routing, because the router read
their old wires against it. The repair, with margins of 5 ps for setup,
10 ps for hold and 20% for slew, added 98 slew buffers on 90 nets, resized
82 cells for setup (80 of them to a faster threshold flavour) and added 192
hold buffers. Detailed placement moved only the 374 new or resized cells,
and 721 nets were routed again.

======================================  =========================================
Form                                    Router violations by pass
======================================  =========================================
Extraction in the session               265,655 at 10% of the first, stopped
Extraction apart                        5,272, 963, 862, 663, 659, 656, stopped
Extraction apart, rule off kept nets    4,497, 316, 210, 30, 28, 28, 27, 27, stopped
======================================  =========================================

The last form was stopped after eight passes, about 90 minutes and 27 GB of
memory, with 27 violations left, every one a short on M2 between a kept
net's old wire and one of the new nets::

    violation type: Short
        srcs: net:_07404_ net:net24509
        bbox = (609.4750, 162.3060) - (609.5120, 162.3240) on Layer M2

The router cannot move a wire that it did not lay, so the next round also
removes the wires of the kept nets that the remaining shorts name and routes
them again. The stage had not reached its finishing steps, so there are no
extracted or sign-off figures after the repair, and ``make signoff`` runs no
ECO. The copy was of the layout before the grid change of run top_final_2.
