.. ============================================================================
.. interface.rst    Ports, registers and behaviour at the ports
.. ============================================================================

==========================
Caddo-ACL Interface
==========================

1. Overview
===========

``acl_top`` is the ingress ACL of one switch pipeline. It holds 1,024
ternary rules and returns, for each 128-bit key from the parser, the
lowest-numbered valid rule that matches it. Rules are written, deleted and
read through a register port on its own clock. The block is built from eight
copies of the hardened partition ``acl_bank`` (128 rules each) and the top
logic. This document gives everything that can be seen at the ports of both
levels, with the numbers that a testbench needs.

A rule has a 128-bit value ``V``, a 128-bit care mask ``M``, a priority
level ``P`` (0 to 63, 0 is the most important), a 16-bit action and an 8-bit
rule tag. A key ``K`` matches the rule when ``((K ^ V) & M) == 0``. A mask bit
of 1 compares the key bit, and a mask bit of 0 accepts either value.

2. Top-level ports
==================

The ports of ``acl_top`` are listed in the following table. Every input of a
clock domain is sampled at the rising edge of that clock, and every output
changes only after the rising edge of its clock.

==================  =====  ======  =========  =====================================
Port                Dir    Width   Clock      Function
==================  =====  ======  =========  =====================================
``clk``             in     1       --         core clock, 1.0 GHz
``rst_n``           in     1       --         core reset, active low
``reg_clk``         in     1       --         register port clock, 100 MHz
``reg_rst_n``       in     1       --         register port reset, active low
``key_valid``       in     1       clk        a key is offered
``key_ready``       out    1       clk        the block takes a key in this cycle
``key_tag``         in     8       clk        lookup tag, returned with the result
``key_data``        in     128     clk        lookup key
``res_valid``       out    1       clk        a result is presented
``res_tag``         out    8       clk        tag of the lookup
``res_hit``         out    1       clk        a valid rule matched
``res_index``       out    10      clk        slot of the matching rule
``res_action``      out    16      clk        action of the matching rule
``rp_req``          in     1       reg_clk    access request
``rp_write``        in     1       reg_clk    1 for a write, 0 for a read
``rp_addr``         in     8       reg_clk    register address
``rp_wdata``        in     32      reg_clk    write data
``rp_ack``          out    1       reg_clk    access acknowledge
``rp_rdata``        out    32      reg_clk    read data, valid while ``rp_ack`` is high
``scan_en``         in     1       --         scan shift enable
``scan_in``         in     9       --         scan chain inputs
``scan_out``        out    9       --         scan chain outputs
==================  =====  ======  =========  =====================================

Scan chains 0 to 7 are on ``clk`` and chain 8 is on ``reg_clk``. In the RTL
``scan_out`` is driven low and the chains are stitched in the layout. In
functional operation ``scan_en`` is held low.

3. Lookup interface
===================

3.1 Key acceptance
------------------

A key is taken at a rising edge of ``clk`` at which ``key_valid`` and
``key_ready`` are both high. The cycle that this edge ends is the key's cycle,
numbered 0. ``key_valid`` may be high while ``key_ready`` is low, and the key
is then not taken. ``key_ready`` does not depend on ``key_valid``.

``key_ready`` is low while the core is in reset (section 6). It rises within
8 cycles after ``rst_n`` rises, and from then on it is low in exactly one
cycle of every eight, whether or not an update is pending. If ``key_ready`` is
low in cycle ``n``, it is high in cycles ``n+1`` to ``n+7`` and low again in
cycle ``n+8``. The block therefore takes at most seven keys in eight cycles,
which is its sustained rate. The low cycle is the update slot, in which the
table can change (section 5.4).

3.2 Results
-----------

The result of the key taken in cycle 0 is presented in cycle 10, and every
taken key gives exactly one result. The results leave in the order in which
the keys were taken, with no backpressure. ``res_valid`` is high for exactly
one cycle for each taken key.

======================  ==========================================================
Output                  Value in the result's cycle
======================  ==========================================================
``res_valid``           1
``res_tag``             ``key_tag`` of the lookup
``res_hit``             1 if at least one valid rule matches the key
``res_index``           the lowest slot number among the valid matching rules, else 0
``res_action``          the action of the rule in that slot, else 0
======================  ==========================================================

In every cycle in which ``res_valid`` is low, ``res_tag``, ``res_hit``,
``res_index`` and ``res_action`` are 0.

Slot ``s`` is held in bank ``s / 128`` at local slot ``s % 128``. Because
priority levels own contiguous ranges of slots in priority order (section
5.1), the lowest matching slot holds a matching rule of the most important
matching level.

3.3 Lookups while the table changes
-----------------------------------

A lookup sees the table as it stands in one update slot, so it never sees a
rule in two slots or in none. While a command runs (section 5):

- a rule that is being moved is seen at its old slot up to some update slot and
  at its new slot from then on, always with the same action;
- a rule that is being inserted is not seen until one update slot, and from
  then on it is seen;
- a rule that is being deleted is seen up to one update slot and never after;
- a rule that is not being changed is seen at its slot.

A lookup whose result comes after ``STATUS.ACTIVE`` has been read as 0 for a
command sees every change of that command. Among rules of one priority level
that match the same key, the lowest slot wins, and an insert at any level can
change which of them that is (section 5.3).

4. Register port
================

4.1 Handshake
-------------

The register port uses a four-phase handshake on ``reg_clk``. The inputs
``rp_*`` are synchronous to ``reg_clk``.

1. The driver sets ``rp_write``, ``rp_addr`` and ``rp_wdata`` and raises
   ``rp_req``. They may change in the same cycle, and must then stay unchanged
   while ``rp_req`` is high.
2. The block performs the access and raises ``rp_ack``. For a read,
   ``rp_rdata`` holds the value while ``rp_ack`` is high.
3. The driver lowers ``rp_req``.
4. The block lowers ``rp_ack`` at the first rising edge of ``reg_clk`` at
   which it samples ``rp_req`` low. The driver may raise ``rp_req`` for the
   next access in the cycle after it has seen ``rp_ack`` low.

``rp_rdata`` is 0 whenever ``rp_ack`` is low, and after a write. A plain
register access is acknowledged in the cycle after ``rp_req`` is first seen
high while the register port is out of reset. A write to ``COMMAND`` is acknowledged only after the core has taken the
command and ``STATUS`` shows its outcome (section 4.4), which takes at most 40
``reg_clk`` cycles while the core is out of reset.

4.2 Register map
----------------

The registers are listed in the following table. Addresses are word
addresses. A read of an unused address returns 0, and a write to it has no
effect. Bits not listed read 0 and ignore writes.

=======  ============  ======  ==========================================================
Address  Name          Access  Fields
=======  ============  ======  ==========================================================
0x00     ``VALUE0``    RW      [31:0] rule value bits 31 to 0
0x01     ``VALUE1``    RW      [31:0] rule value bits 63 to 32
0x02     ``VALUE2``    RW      [31:0] rule value bits 95 to 64
0x03     ``VALUE3``    RW      [31:0] rule value bits 127 to 96
0x04     ``MASK0``     RW      [31:0] care mask bits 31 to 0
0x05     ``MASK1``     RW      [31:0] care mask bits 63 to 32
0x06     ``MASK2``     RW      [31:0] care mask bits 95 to 64
0x07     ``MASK3``     RW      [31:0] care mask bits 127 to 96
0x08     ``RULE``      RW      [15:0] action, [23:16] rule tag, [29:24] priority level
0x09     ``SLOT``      RW      [9:0] slot for ``DELETE`` and ``READ``
0x0A     ``COMMAND``   WO      [1:0] opcode: 1 ``INSERT``, 2 ``DELETE``, 3 ``READ``; reads 0
0x0B     ``STATUS``    RO/W1C  outcome of commands, see below
0x0C     ``ENTRY``     RO      result of the last ``READ``, see below
=======  ============  ======  ==========================================================

The staging registers ``VALUE0`` to ``SLOT`` have no reset. They read an
undefined value until they are written, and a register port reset leaves them
unchanged. A command uses their contents at the moment the core takes it.

The fields of ``STATUS`` are listed below.

=======  ===============  ==============================================================
Bits     Field            Meaning
=======  ===============  ==============================================================
[2:0]    ``RESULT``       outcome of the last command taken, see the next table
[3]      ``ACTIVE``       an accepted command is still running
[15:8]   ``COUNT``        commands taken by the core since its reset, modulo 256
[25:16]  ``INDEX``        slot of the last accepted ``INSERT``, ``DELETE`` or ``READ``
[30]     ``INTERRUPTED``  an access was cut by a register port reset; write 1 to clear
=======  ===============  ==============================================================

``RESULT`` takes these values.

=====  ============  ==================================================================
Value  Name          Meaning
=====  ============  ==================================================================
0      ``NONE``      no status has arrived since the register port reset
1      ``DONE``      the last command was accepted and has completed
2      ``BUSY``      the last command was rejected because a command was running
3      ``FULL``      the last ``INSERT`` was rejected because no slot is free
4      ``EMPTY``     the last ``DELETE`` or ``READ`` named a slot that holds no rule
5      ``OPCODE``    the last command had opcode 0 and was rejected
6      ``RUNNING``   the last command was accepted and is running
7      ``RESET``     the core has taken no command since its reset
=====  ============  ==================================================================

A rejected command changes nothing but ``RESULT`` and ``COUNT``. In
particular a command rejected with ``BUSY`` leaves the running command, its
``INDEX`` and ``ACTIVE`` unchanged. ``BUSY`` stays in ``RESULT`` until the next
command is taken, so when the running command completes, in the cycle of the
rejection or later, its completion shows in ``ACTIVE`` alone (and in
``ENTRY`` for a ``READ``).

``ENTRY`` holds the rule in the slot named by the last completed ``READ``:
[15:0] action, [23:16] rule tag, [29:24] priority level, [31] 1 for a rule.
A ``READ`` of a slot that holds no rule ends with ``EMPTY`` and leaves
``ENTRY`` unchanged. ``ENTRY`` reads 0 after a core reset until a ``READ``
completes.

4.3 Commands
------------

A write to ``COMMAND`` passes the opcode and the staging registers to the
core. The core takes one command at a time. If a command is running, the new
one is rejected with ``BUSY``. Otherwise it is checked and either rejected or
accepted, and an accepted command runs to completion while lookups go on.

The commands are listed in the following table.

=============  =====================================================  =================================
Command        Effect                                                 Duration
=============  =====================================================  =================================
``INSERT``     writes the rule of ``VALUE``, ``MASK`` and ``RULE``    typically (n + 1) x 4,110 cycles,
               into a slot of its level after n moves (section 5.2)   at most (n + 1) x 4,104 + 440
                                                                      cycles
``DELETE``     removes the rule in slot ``SLOT``                      under 30 cycles
``READ``       copies the rule in slot ``SLOT`` into ``ENTRY``        under 30 cycles
=============  =====================================================  =================================

The maximum of an ``INSERT`` counts from the rise of ``rp_req`` for its
``COMMAND`` write to its completion, and holds for any contents of the table
(Caddo-ACL Specification, section 4.7).

``INSERT`` is rejected with ``FULL`` when all 1,024 slots hold rules.
``DELETE`` and ``READ`` are rejected with ``EMPTY`` when ``SLOT`` names a free
slot. ``INDEX`` is set when a command is accepted: for ``INSERT`` to the slot
in which the new rule will land, otherwise to ``SLOT``. Equal rules may be
inserted several times, and each takes a slot of its own.

4.4 Command acknowledge and status
----------------------------------

A write to ``COMMAND`` is acknowledged on ``rp_ack`` only after ``STATUS``
shows the outcome of that command: ``COUNT`` has advanced by one, and
``RESULT`` and ``ACTIVE`` are those of the command (a ``DELETE`` or ``READ``
may already show ``DONE`` with ``ACTIVE`` 0). After a ``BUSY`` rejection
``ACTIVE`` is that of the running command, which may have completed
meanwhile. A read of ``STATUS`` after that acknowledge therefore never shows
an earlier command's outcome. When an accepted command completes,
``STATUS`` shows ``ACTIVE`` 0 within 40 ``reg_clk`` cycles, with ``RESULT``
``DONE`` unless another command has been taken since it was accepted.

5. Rule placement
=================

5.1 Priority ranges
-------------------

Each priority level ``p`` owns the contiguous range of slots
``B[p]`` to ``B[p+1] - 1``, with ``B[0] = 0`` and ``B[64] = 1024``. After a
core reset the table is empty and ``B[p] = 128 x floor(p / 8)``, so the 128
slots of bank ``j`` belong to level ``8j + 7`` and the other levels own empty
ranges at the start of each bank. A range can be empty, and ranges change only
when an insert needs a slot outside its own level (section 5.2).

With ``RULES_PER_BANK`` = 64 the table holds 512 rules. After a core reset
``B[p] = 64 x floor(p / 8)``, and ``B[64] = 512``. ``INSERT`` is rejected with
``FULL`` when 512 slots hold rules, slots 512 to 1,023 are beyond the table and
give ``EMPTY``, and every port and register field keeps its width.

5.2 Insert
----------

An ``INSERT`` at level ``p`` chooses its slot in this order.

1. If the range of ``p`` holds a free slot, the rule is written into the
   lowest free slot of the range, with no move.
2. Otherwise the planner finds ``Fd``, the lowest free slot at or above
   ``B[p+1]``, and ``Fu``, the highest free slot below ``B[p]``. The downward
   distance is ``Fd - B[p+1] + 1`` and the upward distance is ``B[p] - Fu``.
   The shorter direction is taken, and on equal distances the downward one.
   A direction with no free slot is never taken.
3. Downward, the free slot is passed from ``Fd`` up to level ``p`` one level
   at a time, with ``f = Fd`` and ``k`` running from the level that holds ``Fd``
   down to ``p+1``. If ``B[k] < f``, the rule in slot ``B[k]`` moves to ``f``
   and ``f`` becomes ``B[k]``. In every case ``B[k]`` then grows by one. The new
   rule lands in the final ``f``, which is the last slot of level ``p``.
4. Upward, with ``f = Fu`` and ``k`` running from the level that holds ``Fu``
   up to ``p-1``. If ``B[k+1] - 1 > f``, the rule in slot ``B[k+1] - 1`` moves
   to ``f`` and ``f`` becomes ``B[k+1] - 1``. In every case ``B[k+1]`` then
   shrinks by one. The new rule lands in the final ``f``, which is the first
   slot of level ``p``.

The level that holds a slot ``s`` is the one with ``B[k] <= s < B[k+1]``, and
for a slot that sits at the start of several ranges it is the highest such
``k``, whose range is the only one that is not empty.

Each move carries the whole rule, value, mask, action, rule tag and priority.
A move never crosses the range of another level, so the order between levels
is kept at every step. The moves of one chain are done one after the other,
starting at the free end.

5.3 Order within a level
------------------------

The order of rules within one priority level is not kept. A move takes the
first rule of a level to its far end, or the last rule to its near end, so an
insert at any level can change which of two overlapping rules of one level a
key returns. Rules that overlap and must keep an order must be given different
levels.

5.4 What one move does
----------------------

A move from slot ``S`` to the free slot ``D`` goes through these steps, each
in update slots:

1. The column of ``S`` is copied into ``D`` by read-modify-write of all 256
   rows of the sixteen chunk memories, two update slots a row.
2. The entry word of ``S`` is read and written into ``D``.
3. In one update slot, ``D`` becomes valid and ``S`` becomes free.

An insert writes its column and entry word into its landing slot in the same
way and makes it valid in a single update slot. A delete makes the slot free
in a single update slot. A slot that held a rule is not written again until at
least 8 cycles after it became free, so that every lookup already in flight
finds its entry word intact.

6. Clocks and resets
====================

``clk`` and ``reg_clk`` are asynchronous to each other. The figures of this
document hold for ``clk`` at 1.0 GHz and ``reg_clk`` at 100 MHz, each within
1%, in any phase. Both clocks must run while either reset is asserted. Each
reset is synchronized inside the block, in both directions of its edge, and
has the minimum length given below.

=============  ====================  =======================================================
Reset          Minimum low time      Effect
=============  ====================  =======================================================
``rst_n``      64 ``clk`` cycles     the table becomes empty with the ranges of 5.1,
                                     lookups in flight are dropped, ``key_ready`` and
                                     ``res_valid`` are low, a running command stops,
                                     ``STATUS.RESULT`` becomes ``RESET`` with ``COUNT``,
                                     ``INDEX``, ``ACTIVE`` and ``ENTRY`` 0, reported
                                     without a request
``reg_rst_n``  4 ``reg_clk`` cycles  ``rp_ack`` is low, ``STATUS`` (apart from
                                     ``INTERRUPTED``) and ``ENTRY`` read 0 until the core
                                     reports a state from after the reset ends, staging
                                     registers are kept. ``STATUS`` leaves ``NONE``
                                     within 30 ``reg_clk`` cycles after both resets have
                                     ended. The reset clears ``INTERRUPTED``, and the
                                     acknowledge of a cut access sets it. A ``STATUS`` or
                                     ``ENTRY`` read acknowledged before the port is in
                                     reset returns either the state from before the
                                     reset or 0.
=============  ====================  =======================================================

Each reset input passes through a two-flop synchronizer in its own domain, so
the logic behind it enters and leaves reset up to 3 cycles of its clock after
the input falls and rises. The command logic of the core leaves reset up to 4
cycles after ``rst_n`` rises, and enters it more than 42 and up to 43 cycles
after ``rst_n`` falls, so that a ``COMMAND`` acknowledge never rests on a state
that the reset has cleared. It reports the reset only once it has left it, so
``STATUS`` shows the ``RESULT`` ``RESET`` of a core reset no earlier than the
fourth rising edge of ``reg_clk`` after ``rst_n`` rises, and within 30
``reg_clk`` cycles, unless the register port is reset meanwhile. "In reset"
below means the synchronized state. ``key_ready`` falls in the first cycle in
which the core is in reset. The command logic still takes an update slot that
falls in that cycle, so a command whose last slot it is can complete and be
shown in ``STATUS`` until the reset is reported, and the reset then clears it
with the table. The registered outputs (``res_*``, ``rp_ack``, ``rp_rdata``)
follow the reset one cycle later, so a result can still leave in that cycle,
and an ``rp_ack`` that is high stays high for it. Their effects on the lookup
and register ports are given here.

- While the core is in reset, and until ``key_ready`` first rises after it, no
  key is taken and no result leaves. No result of a key taken before the reset
  appears after it.
- A command is never taken by the core while ``rst_n`` is low. A write to
  ``COMMAND`` during a core reset is held, with ``rp_ack`` low, and is taken
  after the core reset ends, against the empty table. ``STATUS.COUNT`` then
  reads 1.
- From the third rising edge of ``reg_clk`` after ``rst_n`` falls until the
  core reset ends, no write to ``COMMAND`` is acknowledged. One acknowledged
  at the first or second edge was taken before the reset, which clears it
  with the table, so ``STATUS.COUNT`` reads 0 after the reset.
- A core reset during a command that the core has taken but not yet
  acknowledged clears that command with the table. The write to ``COMMAND``
  is then taken again after the reset, so it runs once against the empty
  table.
- While the register port sees the core in reset, from the third rising edge
  of ``reg_clk`` after ``rst_n`` falls until up to 3 edges after it rises, it
  passes no command to the core. A ``COMMAND`` write held in that time is
  passed to the core once the port sees the reset end. The core therefore
  takes only commands written to ``COMMAND``, from any state at power-up and
  whichever reset comes first.
- While the register port is in reset no access is acknowledged. A core
  command that is running goes on and completes, and ``STATUS`` shows it once
  the register port is out of reset.
- If ``rp_req`` is high in the first cycle of a register port reset and stays
  high to its end, that access is acknowledged without any effect, also during
  a core reset: a write changes nothing and a read returns 0.
  ``STATUS.INTERRUPTED`` is then set. An access raised later, during the reset
  or after it, is performed normally once the port is out of reset. A
  ``COMMAND`` write that the reset cut short may or may not have been taken by
  the core, and the first ``STATUS`` with a ``RESULT`` other than ``NONE``
  tells which by its ``COUNT``.
- An access whose ``rp_req`` falls during a register port reset before it is
  acknowledged has no effect, except that a ``COMMAND`` write may or may not
  have been taken, which ``COUNT`` tells as for a cut one.
- The two resets may overlap in any way, and either may be asserted or
  released first.

7. Bank partition ports
=======================

7.1 Ports
---------

``acl_bank`` holds 128 rules in local slots 0 to 127. The top drives every
input from a register and takes every output into a register. Its ports are
listed in the following table. All are on ``clk``.

=====================  =====  =====  ======================================================
Port                   Dir    Width  Function
=====================  =====  =====  ======================================================
``clk``                in     1      core clock
``rst_n``              in     1      synchronous reset from the top, active low
``lk_valid``           in     1      a lookup is presented
``lk_key``             in     128    key; in a row operation, the row in every 8-bit chunk
``up_row_read``        in     1      read one row of every chunk memory
``up_row_write``       in     1      write the row hold register into one row
``up_col_src``         in     7      local slot sent on ``col_out`` after a row read
``up_entry_read``      in     1      read an entry word
``up_entry_write``     in     1      write an entry word
``up_entry_addr``      in     7      local slot of the entry operation
``up_entry_wdata``     in     30     entry word to write
``up_set``             in     1      make a local slot valid
``up_set_index``       in     7      slot made valid
``up_clear``           in     1      make a local slot free
``up_clear_index``     in     7      slot made free
``col_in_valid``       in     1      replace one column of the row hold register
``col_in_index``       in     7      local slot of the replaced column
``col_in_bits``        in     16     new column bits, bit c for chunk c
``col_out``            out    16     column bits of the last row read, bit c for chunk c
``up_rdata``           out    30     entry word of the last entry read
``hit_valid``          out    1      a lookup result is presented
``hit_match``          out    1      a valid local rule matched
``hit_index``          out    7      lowest matching local slot, else 0
``hit_action``         out    16     action of that slot, else 0
``scan_en``            in     1      scan shift enable
``scan_in``            in     4      scan chain inputs
``scan_out``           out    4      scan chain outputs, driven low in the RTL
=====================  =====  =====  ======================================================

The entry word is [15:0] action, [23:16] rule tag, [29:24] priority level.

7.2 Timing
----------

An input presented in cycle ``t`` is sampled at the edge that ends cycle
``t``. The operations take effect as in the following table.

============================  ===========================================================
Operation presented in ``t``  Effect
============================  ===========================================================
lookup                        ``hit_*`` present its result in cycle ``t+6``
row read                      the row of each chunk memory ``c`` at address
                              ``lk_key[8c+7:8c]`` is loaded into the row hold register;
                              ``col_out`` shows column ``up_col_src`` of it from cycle
                              ``t+4`` until the next row read
column replace                the row hold register holds the new bits from cycle
                              ``t+2``
row write                     row ``lk_key[8c+7:8c]`` of each chunk memory ``c`` is
                              written with the row hold register as it stands in cycle
                              ``t+1``
entry read                    ``up_rdata`` shows the word from cycle ``t+6`` until the
                              next entry read
entry write                   the word is written in cycle ``t+4``
valid set or clear            takes effect for lookups presented from cycle ``t+1``
============================  ===========================================================

A lookup presented in cycle ``t`` sees every row write and valid change
presented in cycles before ``t``, and none presented in ``t`` or later. It
reads the entry word of its winning slot in cycle ``t+4``, so an entry write
presented in ``t`` or earlier is seen by it. If ``up_set`` and ``up_clear``
name the same slot in one cycle, the slot becomes valid.

Rules of use, which the top keeps: no row, entry or valid operation is
presented in a cycle with ``lk_valid`` high, while a column replace may be,
because it touches only the row hold register; a row read and a row write are
never presented together;
a column replace is presented at least 2 cycles after the row read that
loaded the row and at least 1 cycle before the row write that uses it; no two
entry operations are presented together.

``hit_match``, ``hit_index`` and ``hit_action`` are 0 in every cycle in
which ``hit_valid`` is low, and ``hit_index`` and ``hit_action`` are 0 on a
miss.

7.3 Reset
---------

``rst_n`` is synchronous and must be low for at least 8 cycles. It clears the
valid bits, drops lookups in flight, and sets ``hit_*``, ``col_out`` and
``up_rdata`` to 0. While it is low, every operation and lookup is ignored. The
memories are not cleared, and the row hold register keeps its contents. A row
read whose update slot is the last cycle before ``rst_n`` falls is dropped, so
the row hold register then still holds the row read before it. An entry
write presented in one of the last three cycles before ``rst_n`` falls is
dropped as well, while a row write presented in the last cycle is done. After
a reset every slot is free and each landing writes its column and entry word
again, so neither case leaves a trace in a result.
