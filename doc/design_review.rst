.. ============================================================================
.. design_review.rst    Review findings of the plan and their fixes
.. ============================================================================

==========================
Caddo-ACL Design Review
==========================

The architecture plan was reviewed against the requirements before design
work began, by working concrete cases through it and recomputing its budgets.
R1 to R8 are the faults that the review showed, each with its failing case,
and the plan was fixed before the Caddo-ACL Specification was written. R9 to
R12 are further cases of the same kind. A later change to the architecture is
reviewed in the same way. R13 to R16 come from the review of the changes
made after the first full pass to GDS (latency 10 with the half merge
stage, the control reset register, the outlines at RTL freeze, the wider top
grid and the SRAM power for IR). For each of them the test or run was
written first and run on the design as it stood. R17 was found by reading
the worst paths of flat timing run flat_timing_4.

The findings are listed in the following table. The fix column gives the
change now in the Caddo-ACL Specification or the Caddo-ACL Interface, or the
reason why there is none. The top testbench runs are those of
``tb/acl_top_tb.sv``.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 32 18

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - The command crossed by a toggle pair. After an insert both toggles are
       1. A core reset alone cleared the core's toggle, so the core saw a new
       request and inserted the rule again into a table that the driver took
       to be empty. A register port reset alone cleared the request toggle,
       and the core ran whatever the staging registers held. Loading the
       core's copy during its reset would have acknowledged a command that the
       core could not take.
     - high
     - Four-phase handshakes on levels in both directions, each level reset to
       0 in its own domain. The register side raises its request only when its
       request and the synchronized acknowledge are both low, and holds it
       until ``rp_ack``. The core copies the staged words when it takes the
       request, never during its reset, and acknowledges at once. Completion,
       rejection and a command cut short by a reset are status bits. A core
       reset shows to the register side as a falling acknowledge or a
       ``RESET`` status, and the command is then taken again. The core reset
       outlasts a request lowered in flight (Caddo-ACL Specification, sections
       4.4 and 6.3).
     - top ``+test=core_reset``, ``+test=reg_reset``, ``+test=resets_min`` and
       ``+test=murphi`` (case T8)
   * - R2
     - The kit's model of ``fakeram_256x128`` ORs each write into the row. A
       rule E at slot 4 accepts chunk 0 = 0x11 and moves to slot 5, and rule C
       (chunk 0 = 0x22) moves into slot 4. The write of row 0x11 should clear
       bit 4, but the model keeps E's 1, so a key with chunk 0 = 0x11 returns
       slot 4 with the action of C. In four-state simulation 0 OR X stays X,
       and ``res_hit`` was unknown after reset.
     - high
     - The project's models of ``fakeram_256x128``, ``fakeram_256x64`` and
       ``fakeram7_128x64``, with whole-word write, read before write and the
       output held while disabled, named as the macro model at both levels.
       The kit's model files are kept out of the RTL file lists (Caddo-ACL
       Specification, section 5).
     - ``scripts/xcheck_reset.sh`` (four-state run after reset), top
       ``+test=overlap`` (moves over a slot whose previous rule accepted values
       that the new rule rejects, then looks up the old key) and
       ``+test=murphi`` (case T5)
   * - R3
     - The latency was counted from the edge that captures the key. With that
       edge called 0 the key's cycle is -1, nine stages follow, and
       ``res_valid`` is high in cycle 9. A testbench that counts from the key's
       cycle reads 10 cycles, which meets the limit with no stage in reserve.
     - medium
     - The latency is defined from the key's cycle to the result's cycle. The
       first-hit register was removed, since the encoder can drive the entry
       SRAM address directly, which gives 9 cycles with one stage in reserve
       (Caddo-ACL Specification, section 2). The first top placement
       (run top_place_1) then missed setup by 328 ps on the eight-way merge,
       and the reserve stage became a four-way merge register in each half,
       so the latency is now 10 cycles, at the limit.
     - top ``+test=workload``, whose ``FIGURE latency_cycles`` is held to at
       most 10 by the sign-off goal
   * - R4
     - The bank outline was too small. 4,700 scan flops take about 1,740 um2,
       the 2,048 bit-replace multiplexers 270 um2, and the hold buffers at the
       2,281 macro inputs, three to five an input, 500 to 830 um2. This already
       exceeds the 2,600 um2 of cells that the outline allowed, and 380 x 126
       um came to about 55%.
     - medium
     - Sized from about 3,500 um2 of routed cells, with a bank core of about
       380 x 131 um. At RTL freeze the routed cell area of run bank_final_1
       (4,127 um2) set the outline to 380 x 135 um and the strip to 1,580 x
       308 um (Caddo-ACL Specification, sections 12.1 and 12.2).
     - ``scripts/check_floorplan.tcl`` on the placed bank (53.1%, run
       bank_place_1), the routed bank on the old outline (54.4%, run
       bank_final_1) and on the frozen outline (53.2% at sign-off, run
       bank_signoff_2), ``scripts/check_targets.tcl``, and the size check of
       ``signoff``
   * - R5
     - The 140 north-edge pins over one 10 um channel. The channel holds 156
       M7 tracks, a strap pair takes about 20, and the 136 left cannot take 140
       pins, let alone with spacing for access.
     - medium
     - The key pins are on M7 over ``u_bank1`` and ``u_bank2``, about 40 um
       either side of the centre, two tracks or more apart between the straps
       (Caddo-ACL Specification, sections 10.3 and 12.3).
     - ``scripts/check_top_floorplan.tcl`` on the placed top (key pins over
       ``u_bank1`` and ``u_bank2``, pin edges and layers), and the routing
       check of ``signoff`` on the routed top
   * - R6
     - ``reg_clk`` keeps its 10 ns period in ``shift``, and a shift-mode port
       budget of 4.0 ns would have relaxed the register port's 5 ns each way.
     - medium
     - Every port is held to 5.0 ns each way in ``shift``, in the locked
       limits.
     - the sdc check of ``signoff`` in both modes, in its early run
       (``signoff run`` with ``--early``) on each placed level
   * - R7
     - With ``scan_en`` held at 1 in the flow's SDC, OpenSTA passes no edge
       through the ASAP7 clock gates. The flow then never repairs hold on the
       scan hops between gated flops, such as capture and hold flops that share
       a pin channel, and the miss first shows at sign-off, in ``shift`` at FF.
     - medium
     - The SDC that the flow repairs with leaves ``scan_en`` free. Case
       analysis stands only in the sign-off SDCs of each mode (Caddo-ACL
       Specification, section 9.1).
     - ``scripts/check_flow.tcl`` on each placed level, under the SDC that the
       flow repairs with, and shift-mode hold at SS and FF in the slack check
       of ``signoff`` on the routed bank (run bank_signoff_2: SS passes, FF
       misses by 15.6 ps on the same macro address inputs as in ``func``) and
       top (runs top_signoff_1 and top_signoff_2: SS misses by 13.4 ps on
       scan hops, FF by 9.9 ps on the key input, as in ``func``)
   * - R8
     - Each bank counts at the top with the power of its own testbench run. If
       that run idles or makes no read-modify-write, the IR figures of both
       levels fall below peak.
     - medium
     - The bank testbench's workload run is the peak pattern, back-to-back
       random keys with a row read or write in every update slot, and it is
       named as the bank's power workload.
     - bank ``+test=workload`` (``tb/acl_bank_tb.sv``), named as the bank's
       power workload, and the power and ir checks of ``signoff`` on that
       workload
   * - R9
     - Shift-mode sign-off holds ``scan_en`` at 1, and OpenSTA then leaves the
       scan paths of clock-gated flops untimed, so a hold miss on them would
       pass unseen.
     - medium
     - The ``signoff`` command times gated registers itself, as its help
       states. The project's flow check holds each placed level, under the SDC
       that the flow repairs with, to a clock at every register and no
       unconstrained endpoint (Caddo-ACL Specification, section 9.1).
     - ``scripts/check_flow.tcl`` on each placed level, and shift-mode hold at
       SS and FF in the slack check of ``signoff`` after routing (runs
       bank_signoff_2 and top_signoff_2, figures under R7)
   * - R10
     - A ``COMMAND`` write arrives while a move chain runs. Taking it would
       overwrite the running command's words, and holding it would keep
       ``rp_ack`` low for the length of the chain.
     - low
     - The write is acknowledged and rejected with ``BUSY``, and the command
       register is unchanged. ``STATUS`` already shows the rejection when
       ``rp_ack`` rises (Caddo-ACL Interface, sections 4.3 and 4.4).
     - top ``+test=busy`` and ``+test=murphi`` (case T7)
   * - R11
     - A register port reset alone while ``rp_req`` is held high. After the
       reset the register side sees an access that it may already have passed
       to the core, and could pass the command a second time.
     - medium
     - The access whose ``rp_req`` is high from the first cycle of the reset to
       its end is acknowledged without effect, and ``STATUS.INTERRUPTED`` is
       set. ``STATUS.COUNT`` tells whether the core took the command (Caddo-ACL
       Interface, section 6).
     - top ``+test=reg_reset``, ``+test=resets_min`` and ``+test=murphi``
       (case T8)
   * - R12
     - Two overlapping rules of one priority level. An insert at another level
       moves the first rule of the level to its far end, and a key that both
       rules match then returns the other rule.
     - low
     - None in the hardware, because keeping the order within a level would
       need a move for each rule of the level instead of one. The order within
       a level is not kept, and rules that overlap and must keep an order are
       given different levels (Caddo-ACL Interface, section 5.3).
     - top ``+test=overlap``
   * - R13
     - A far bank (``u_bank0``, ``u_bank3``, ``u_bank4``, ``u_bank7``) took
       ``clk`` from a chain of buffers at the port, ahead of the root delay of
       the top's tree, so its key register and its half's broadcast register
       shared only the port. With about 800 ps of insertion on each side at
       SS, 5% OCV cost 70 to 85 ps that no stage budget held, and latency 10
       left no stage to take it.
     - high
     - The tree's trunk to each half ends in a hub at the middle of the
       half. The half's four banks hang on the hub through short chains, and
       the top's registers of the half, the broadcast and merge registers
       among them, hang on it behind a pad of buffers that balances them
       against the bank registers (Caddo-ACL Specification, section 10.4). A
       clock OCV line stands in each stage of the latency budget and in the
       bank's port budgets (sections 12.4 and 12.4.1).
     - ``make flat-timing`` at SS and FF in both modes, which records the
       common clock path, the CRPR credit and the clock OCV of the worst
       path across each bank edge. On the layouts of runs bank_final_2 and
       top_final_1 (run flat_timing_3) the far banks shared only the ``clk``
       port, took no CRPR credit and carried 101 to 108 ps of clock OCV at
       SS, and the check failed with -39.5 ps of setup into the key register
       of ``u_bank7`` and -26.5 ps of hold from ``u_bank5``. On the final
       layouts with the hubs (runs bank_eco_3 and top_eco_4, run
       flat_timing_4) the east half's banks share their hub with the
       broadcast registers (46.8 ps of CRPR against 71 ps of clock OCV) and
       hold passes at SS and FF, but setup still fails by up to 89.3 ps into
       the banks' key registers. The west broadcast key registers, placed
       at the spine centre, hang on the east hub and share only the root
       with their banks, and the launch clock comes 113 to 137 ps
       after the capture clock on every failing path. Most of the miss
       was a slew that neither level checked (R17): with the slew limit at
       the bank pins, setup into the banks missed by 20.0 ps at SS (run
       top_eco_5). Both copies of the broadcast registers stood at the
       spine centre, not at the middle of their halves as the floorplan of
       the Caddo-ACL Specification (sections 2 and 4.1) has them. Placed there
       (run top_final_4), each half's broadcast flops hang on their own
       hub (46.8 ps of CRPR against 68.5 ps of clock OCV at the west
       banks) and setup into the banks passes flat with +47.3 ps; that
       database still has misses of the top's own, before its ECO stage.
       After the ECO stage on the next rebuild (runs top_final_5 and
       top_eco_7, run flat_timing_6), setup into every bank passes flat
       with +89.8 ps or more, and the edges into the banks carry 64 to
       69 ps of clock OCV; hold from the banks misses by 2.8 ps at SS into
       a west half merge register on a late leaf. In run signoff_run_4 flat
       timing passes at SS and FF in both modes, with +3.3 ps of setup at the
       top's key input, +107.3 ps into the banks (45 to 48 ps of CRPR against
       66 to 69 ps of clock OCV), +14.0 ps from them and +6.5 ps of hold at
       FF. The top's sign-off run on that database leaves only the drop row
       starting with 'tool:' open, and the flat timing row has left the
       pending list.
   * - R14
     - The sign-off configuration added the specification's 2.0 and 0.8 mW to
       each SRAM's own Liberty power, which is already about 2.8 mW at
       1.0 GHz (1.345 pJ on each clock edge, and leakage). A bank counted
       98.7 mW against about 51 mW, and every drop and margin of the grid was
       sized at about 1.9 times the specified peak.
     - medium
     - No macro figure is added in the limits, and each SRAM counts at its
       Liberty power, which is above the specified 2.0 and 0.8 mW, so the
       drop is still judged at or above peak. The peak power and the current
       per rail and per bump are restated at that power (Caddo-ACL
       Specification, sections 11.3 and 12.6, and the Caddo-ACL Grid Note).
     - the power and drop checks of both levels, ``make ir-top`` and
       ``make ir-sum`` on the rebuilt levels. On runs bank_eco_3 and
       top_eco_4 the bank reads 0.58% and 0.79% at 68.9 mW, the top 1.06%
       and 1.02% at 565 mW, and the sum at 1.25 times peak 2.05% and 2.26%
       against 3%. In run signoff_run_4 the top reads the same at 567 mW,
       and so does the sum.
   * - R15
     - A core reset that reaches the core while a ``COMMAND`` write waits for
       its second status copy. The control logic enters reset one cycle after
       the lookup pipeline, loads its second snapshot at its last live edge,
       and clears ``cmd_ack`` one edge later. The register side copies that
       snapshot and raises ``rp_ack`` up to three ``reg_clk`` cycles into the
       core reset, and ``cmd_req`` then falls, so the core never takes the
       command again. The port has accepted a write while the logic behind it
       was in reset, and the command is lost with the table.
     - medium
     - The register side synchronizes ``rst_n`` itself and raises no
       ``rp_ack`` for a ``COMMAND`` write while that synchronizer shows the
       core in reset. The command unit enters reset 40 cycles after the
       lookup pipeline, so every acknowledge comes before it loses the status
       behind it. A write not yet acknowledged is dropped from ``cmd_req``
       while that synchronizer shows the core reset, or sees ``cmd_ack``
       fall, and is taken again after the reset (Caddo-ACL Specification, sections 4.4
       and 6.2, Caddo-ACL Interface, section 6).
     - top ``+test=resets_min`` and ``+test=core_reset``, and
       ``+test=command_reset`` alone. ``rst_n`` falls for the minimum length
       at each ``clk`` cycle from the rise of ``rp_req`` to past the fall of
       ``rp_ack``, with a shifted ``reg_clk`` phase in each ``reg_clk``
       cycle, and writes are also raised in the last four ``reg_clk`` cycles
       of a reset. No ``COMMAND`` write may be acknowledged from the third
       ``reg_clk`` edge after ``rst_n`` falls until the core reset ends, and
       one acknowledged earlier must not run again after it. On the RTL of
       commit ``d9bd2f8``, ``+test=command_reset +seed=13`` run with no error
       limit finds 4 of 201 reset starts acknowledged at the third edge, 20.4
       to 23.4 ns after ``rst_n`` fell, and none of the 4 runs after the
       reset. On the RTL of commit ``57e6c0e``, which has the fix, every
       acknowledge after the fall comes at the first or second edge, at most
       19.4 ns after it, and the run passes. Every run also fails a
       ``STATUS`` read that shows a core reset before the fourth ``reg_clk``
       edge after ``rst_n`` rises, which a control logic that leaves its
       reset early would show (Caddo-ACL Specification, section 13.3).
   * - R16
     - A key offered in the first cycle of a core reset. ``key_ready`` is a
       register that the synchronized reset clears one edge after it falls, so
       in that cycle ``key_ready`` is still high, and a key offered then is
       taken at the edge at which the input register is reset. No result
       follows.
     - medium
     - ``key_ready`` at the port is its register ANDed with the synchronizer
       output at the spine centre, so it is low from the first cycle of the
       reset (Caddo-ACL Specification, section 6.2).
     - every top run with a core reset, and ``+test=key_reset`` alone: 16
       resets of the minimum length, two starting in each cycle of the 8-cycle
       frame, with ``key_valid`` high in every cycle. ``key_ready`` must be low
       from the cycle after the second ``clk`` edge that samples ``rst_n`` low
       to the second edge that samples it high, and every key taken after
       that gives one result. On the RTL of commit ``d9bd2f8``,
       ``+test=key_reset +seed=14`` takes a key in the first cycle of 14 of
       the 16 resets (in the other two that cycle is an update slot), and
       ``basic``, ``chain``, ``overlap``, ``core_reset``, ``resets_min`` and
       ``murphi`` fail on the same rule. On the RTL of commit ``57e6c0e``
       every run passes.
   * - R17
     - A wire into a bank input that the top leaves unbuffered. The bank's
       timing views give its inputs single setup and hold figures, taken
       with a sharp edge at the pin, and no slew limit, so neither the
       top's repair nor its sign-off checks the slew at a bank pin. On run
       top_eco_4, 608 bank input pins saw over 80 ps at SS, and the key
       pins of the far banks up to 930 ps, at the end of about 230 um of
       wire from one buffer to two banks. Flat timing counts about 300 ps
       of that wire and 100 ps more in the bank's first cell, which the
       levels' own runs do not see.
     - high
     - Each data and scan input of the bank's views carries a slew limit
       of 80 ps (``max_transition``), so that the top's repair buffers
       those wires and its sign-off checks them (Caddo-ACL Specification,
       section 12.4.1). The hand-off views of both levels carry the same
       limit.
     - the top's sign-off slew check at every bank pin, and
       ``make flat-timing``. With the limit in the views, run top_eco_4
       shows 608 slew violations at the bank pins, and the ECO stage
       repaired them to none (runs top_eco_5 and top_eco_6).
