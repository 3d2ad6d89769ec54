.. ============================================================================
.. bank_final_4.rst    Bank with the committed margins and stray clock split
.. ============================================================================

=====================================================
Run bank_final_4: margins in the flow, stray sinks
=====================================================

The settings of run bank_final_3 went into the committed flow (slew margin
30%, setup margin 15 ps, the north M6 pair), with two changes made for what
that run left: the hold margin rose from 10 to 20 ps for the scan hops
between neighbouring chunks, with the extra hold uncertainty at the SRAM
clock pins cut from 50 to 42 ps so that the macro inputs keep about the
same repair target, and the tree's closing hook gives each register that
stands more than 25 um from the median of its leaf a clock buffer of its
own. The bank was built from synthesis with ``make acl_bank-final`` (8
threads, 73 minutes, 22.5 GB at detailed routing).

The placement of bank_final_3 had left one capture register of chunk 13
95 um from its leaf buffer, on a leaf whose other registers stood together;
the leaf wire gave 128 ps of clock slew at TT. The split took 87 registers
here. The estimate and extraction of the hop that missed by 2.0 ps were
compared on the routed database of bank_final_3 first: the SRAM clock pins
extract within 10 ps of the estimate, and the miss came from two clock
stages on long wires whose routed delay was 17 and 16 ps above the
estimate, on opposite halves of the tree.

Sign-off's timing, electrical and clock checks were run on the result
(``--only lock,slack,electrical,clocks``, 4 threads)::

    PASS  setup/func/SS: 0.020281 ns (at least 0), rst_n to col_out[13]$_SDFFE_PN0P_/D
    PASS  hold/func/FF: 0.001418 ns (at least 0), key_s0[2]$_DFF_P_/QN to col_out[0]$_SDFFE_PN0P_/SI
    PASS  slew/func/TT: 43.051 ps (at most 60), key_s0[103]$_DFF_P_/CLK; 0 of 5042 pins over
    fail  port_skew/func/SS/clk: 0.057079 ns (at most 0.05), col_out[0]$_SDFFE_PN0P_/CLK at 0.4251,
          mean 0.368; 9 of 434 port registers over
    fail  slew/func/SS: 18 pins over; worst _23590_/B 0.3308 ns (at most 0.32)

The following table compares the run with bank_final_3.

========================  =======================  =======================
Figure                    bank_final_3             bank_final_4
========================  =======================  =======================
Setup WNS at SS           +26.3 ps                 +20.3 ps
Hold WNS at FF            -2.0 ps (5 scan hops)    +1.4 ps
Clock pin slew at TT      128 ps (6 pins)          43 ps
Port-register skew, SS    46.5 ps                  57.1 ps (9 registers)
Slew pins over 320 ps     none                     18 at SS and FF, worst 334 ps
Utilization (flow)        54.1%                    54.6%
========================  =======================  =======================

The split cleared the clock slew and the margins cleared hold, but two new
misses came with them. The port registers ``col_out`` stood about 52 um
from their leaf and were split too, and the 25 ps of their new buffer
moved them 57 ps from the mean arrival. The slew misses are on nets that
the timing repair of global routing touched after its own slew repair.

Two attempts to keep the port registers off the split failed at the clock
tree: driving the split buffers from the net ahead of the leaf, and leaving
every register on a port on its leaf wire, both stopped hold repair at its
buffer limit (RSZ-0060, 12,100 buffers) on ``scan_in[0]`` into
``key_s0[4]/SI``. That cause was not found, and the split went back to this
run's form. The slew repair after the timing repair of global routing was
added to the flow (run bank_final_5).
