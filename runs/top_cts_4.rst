.. ============================================================================
.. top_cts_4.rst    Top clock tree on the registered update slot
.. ============================================================================

==================================================
Run top_cts_4: top clock tree, registered update slot
==================================================

Run
---

The top's flow at commit ``88bb8f0`` with the key pipe of commit
``8a1ad66`` (``update_slot`` from a register), from synthesis to global
route, in a work folder of its own, on the bank views of the flow result of
run signoff_run_1, 10 threads beside a mutant check. It was stopped in
global route, once the clock tree step had shown the miss below.

Reset path
----------

After the tree and its repair, on the placement estimate at SS, the worst
path from the reset synchronizer output ends at the ``key_ready`` output
with +175.9 ps, and the worst path from ``update_slot`` ends at register
``_28699_`` after eleven cells with +75.0 ps::

    Startpoint: u_key_pipe.update_slot$_SDFF_PN0_
    Endpoint: _28699_ (rising edge-triggered flip-flop clocked by clk)
       1019.0 1019.0   clock network delay (propagated)
    ...
                75.0   slack (MET)

In run top_final_6 the same logic, behind the synchronizer output with its
fan-out of 77, missed by 121.7 ps after routing.

New miss
--------

The tree step's repair ended at -326.0 ps (-488.0 ps before it), at the
entry word register::

    Startpoint: u_col_bus.read_delay[47]$_SDFF_PN0_
    Endpoint: u_col_bus.entry_word[8]$_DFFE_PP_
       1011.8 1011.8   clock network delay (propagated)
     3    7.3   31.5   58.2 1070.0 ^ u_col_bus.read_delay[47]$_SDFF_PN0_/QN
     ...     (seven BUFx12f)
     1   13.5   65.6   95.3 1598.9 v _27191_/Y (AO22x2_ASAP7_75t_SL)
     ...     (seven BUFx12f)
     1    0.7   26.2  111.7 2153.7 v _27193_/Y (OR5x1_ASAP7_75t_SL)
                            -326.0   slack (VIOLATED)

``read_delay[47]`` is the last of the six flops that delay bank 7's entry
read strobe, whose output selects that bank's read word. The RTL puts the
delay beside the bank, so that the select is a local flop, but placement
had put this flop at x = 648 um, beside the flop that takes the OR of the
selects one cycle ahead, while the select's AND gates stood beside bank 7's
``up_rdata`` pins at x = 1,376 um. The select crossed the east half and the
word crossed it back, about 1,350 um in one cycle. In run top_final_6 the
same register stood at x = 996 um, about 380 um from the AND gates, and the
entry word paths met timing after the tree (+0.7 ps at worst), so the
placement had held by chance.

Fix
---

``place_plan.tcl`` now places each bank's six read delay flops on the
spine row at the bank's pin edge, centred under its ``up_rdata`` pins, and
holds them firm through placement like the entry word and the broadcast
registers; ``cts_plan.tcl`` frees them (commit ``09e2815``). Run
top_final_7 repeats the flow from placement with it.
