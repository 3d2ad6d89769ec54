.. ============================================================================
.. bank_final_5.rst    Bank with slew repaired last at global route
.. ============================================================================

===============================================
Run bank_final_5: slew repair after timing
===============================================

Run bank_final_4 left 18 pins over the 320 ps slew limit, on nets that the
timing repair of global routing had touched after the flow's own slew
repair there. The flow now repairs slew once more at the end of global
routing, on the same parasitics, and routes the touched nets again
(``flow/common/grt_repair.tcl``). The bank was built again from its clock
tree with ``make acl_bank-final`` (8 threads, 61 minutes); the tree step
reproduced run bank_final_4 exactly. The last slew repair found one
violation::

    repair_design -verbose -slew_margin 30
    [INFO RSZ-0034] Found 1 slew violations.

The full sign-off run (``make signoff-bank``, 5 threads, 16 minutes, record
in ``bank_signoff_3.txt``) passed 24 checks, DRC, LVS, mutants, coverage,
equivalence and gate-level simulation among them. Its one miss is the
skew of the port registers at SS::

    fail port_skew/func/SS/clk: 0.056487 ns (at most 0.05), col_out[0]$_SDFFE_PN0P_/CLK at 0.4243,
         mean 0.3678; 9 of 434 port registers over
    PASS slew/func/SS: 0 pins over; worst g_chunk[0].u_rows.capture_row[100]$_DFF_P_/D 0.3012 ns
    PASS drop/VDD: 0.52343 % (at most 0.8), 3.66 mV at clkbuf_4_4__f_g_chunk[15].u_rows.capture_clk

The following table compares the sign-off figures of the three runs.

========================  ==================  ==================  ==================
Figure                    bank_signoff_2      bank_final_4        bank_final_5
========================  ==================  ==================  ==================
Setup WNS at SS           -12.1 ps            +20.3 ps            +19.0 ps
Hold WNS at FF            -15.6 ps            +1.4 ps             +1.7 ps
Slew pins over 320 ps     12 at SS, 46 at FF  18 at SS and FF     none
Clock pin slew at TT      119 ps              43 ps               44 ps
Port-register skew, SS    58.5 ps             57.1 ps             56.5 ps
Drop VDD / VSS            0.91% / 0.92%       not run             0.52% / 0.52%
Power (workload, TT)      98.7 mW             66.2 mW             66.2 mW
DRC, LVS                  pass                not run             pass
Standard-cell area        4,335 um2           not run             4,839 um2
Utilization               53.2%               54.6%               54.6%
========================  ==================  ==================  ==================

The drop is read at the SRAMs' own Liberty power, 66.2 mW for the bank,
where bank_signoff_2 added the macro figures (98.7 mW). The nine port
registers over the skew limit are the ``col_out`` registers, which the
split of stray clock sinks gave a buffer of their own (run bank_final_4).

Three attempts to keep the ``col_out`` registers off the split were made
from the same placement, and each stopped at the clock tree's hold repair,
which reached its buffer limit (RSZ-0060, about 12,100 buffers) while the
worst hold slack stayed fixed at the input registers ``key_s0``
(``key_s0[23]/D`` from its port and ``key_s0[4]/SI`` from ``scan_in[0]``):
driving each split buffer from the net ahead of its leaf, leaving every
register on a port on its leaf wire, and leaving only the registers that
drive an output port on it. The cause of that stall was not found, so the
split stays as in this run, and the skew miss stands in the pending list
with its cause.
