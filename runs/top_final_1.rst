.. ============================================================================
.. top_final_1.rst    Top level on the frozen outline, to GDS
.. ============================================================================

================================================
Run top_final_1: top on 1,580 x 308 um, to GDS
================================================

The top was built from synthesis to GDS on the outline that follows from
the frozen bank outline of 380 x 135 um (Caddo-ACL Specification, section
12.2), with the views of the bank of run bank_final_2 and the flow of runs
top_place_3 to top_route_1 (6 threads, ORFS called with the settings of
``flow/flow.mk`` in a work folder of its own, then moved to
``build/acl_top``). The bump map was generated again for the new height.

Placement reached -31.4 ps of setup at SS with ideal clocks (TNS -53 ps),
within the 50 ps that the trial netlist set, and the floorplan check passed
on it. The clock tree put the far banks on ``clk`` ahead of a root chain of
seven buffers (170 ps at SS), the near banks on the top's tree, and repair
added 5,515 hold buffers, with setup at -31.8 ps and hold at +14.9 ps.
Global routing had no overflow (M2 the fullest at 23.0%, M7 at 1.2%), and
repair on its parasitics brought setup to -0.9 ps and added 136 hold
buffers. Detailed routing ended with no violation after 1 h 51 min and
668 mm of wire.

=====================  ==============  ==============  ==============  ==============
Figure                 Placed          Clock tree      Global route    Final
=====================  ==============  ==============  ==============  ==============
Setup WNS at SS        -31.4 ps        -31.8 ps        -0.9 ps         -14.1 ps
Setup TNS at SS        -53 ps          -132 ps         -0.9 ps         -294 ps
Hold WNS               not read        +14.9 ps        +15.1 ps        -18.6 ps (SS)
Overflow               not run         not run         0               not applicable
Router violations      not run         not run         not run         0
Standard-cell area     3,875 um2       not read        4,598 um2       4,598 um2
=====================  ==============  ==============  ==============  ==============

Two faults of the flow showed only at the end and were fixed:

- The GDS merge stopped, because the bank's GDS was not among its inputs::

      [ERROR] LEF Cell 'acl_bank' has no matching GDS/OAS cell. Cell will be empty.

  The top's configuration now names the routed bank's GDS
  (``ADDITIONAL_GDS``), and the merge was run again.
- The root delay chain of the clock tree gave each buffer and its output
  net the same name (``clk_root_delay_N``). Verilator refused the netlist
  and sta could not read the extracted parasitics of those nets. The hook
  now names the nets ``clk_root_delay_net_N``, and the seven nets of this
  database were renamed and its final reports written again.

The final figures are the flow's own, with one parasitics file for both
corners. The worst hold path at SS runs from ``key_data[5]`` to the key
input register, and 19 nets are over the slew limit. The sign-off run of
this database is run top_signoff_1.
