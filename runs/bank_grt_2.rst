.. ============================================================================
.. bank_grt_2.rst    Bank partition, denser channel grid and wider margins
.. ============================================================================

=============================================
Run bank_grt_2: bank with the channel straps
=============================================

The bank was run again from the floorplan (``make acl_bank-grt``, 6
threads) with three changes that the sign-off run bank_signoff_1 called
for:

- two more M5 strap pairs in each pin channel, where the IR analysis of
  bank_signoff_1 put the worst drop (7.8 mV on ``VDD`` and 8.5 mV on
  ``VSS`` at the channel's clock delay buffers, against 5.6 mV). Most of it
  was in the single-cut M2 to M5 via stacks, which carried up to 79 uA
  each, and in the M1 and M2 rails up to 3 um long to them;
- a slew margin of 20% in repair, for the 103 pins over 320 ps after
  extraction;
- a hold margin of 30 ps in place of 10 ps, for the 23 ps that routing took
  from the macro address inputs at FF.

The placement was clean (WNS +42.8 ps at SS), and the channel pairs were in
place at x = 19.5 um and 25.0 um of each pair period.

Failure
=======

Repair after global routing stopped the flow in the router's pin access::

    [INFO RSZ-0046] Found 578 endpoints with hold violations.
    [ERROR DRT-0073] No access point for hold20440/A (BUFx2_ASAP7_75t_L).
    terminate called after throwing an instance of 'std::runtime_error'

The resizer asks the router for the pins of each buffer it adds, before
the buffer is legalized.

The cell count showed a second problem. The hold repair after the clock tree
reported 18 buffers, but the database held 15,825 buffers against 6,380 in
run bank_grt_1, and the utilization at global route was 56%:

=======================  ==============  ==============
Figure                   bank_grt_1      bank_grt_2
=======================  ==============  ==============
Hold margin              10 ps           30 ps
Buffers                  6,380           15,825
Standard-cell area       4,127 um2       4,806 um2
Utilization              54.4%           56%
=======================  ==============  ==============

With scan_en free in the flow's constraints, every shift hop between flops
is a short hold path, and the 30 ps margin gave most of the 7,015 endpoints
below it a buffer. The printed count is wrong because the resizer restarts
it after each rejected insertion.

Fix
===

The global hold margin is back at 10 ps. The flow's constraints give the
SRAM clock pins alone 33 ps of hold uncertainty in place of 8 ps, so only
the macro inputs are repaired with the extra 25 ps. Repair after global
routing stays in the flow, and the ECO stage on the routed database
(``make acl_bank-eco``) repairs what extraction shows. The run was stopped
in detailed routing, and nothing after global routing was read.

The routed cell area of bank_grt_1 (4,127 um2) set the outline at RTL freeze
to 380 x 135 um (Caddo-ACL Specification, section 12.1), and run
bank_final_2 starts from that outline.
