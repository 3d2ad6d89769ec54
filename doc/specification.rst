.. ============================================================================
.. specification.rst    Design, floorplan and clocking of the ACL
.. ============================================================================

==========================
Caddo-ACL Specification
==========================

1. Design
=========

Caddo-ACL is the ingress access control list of one switch pipeline. It sits
between the parser, which offers one 128-bit key with an 8-bit tag in each
cycle, and the action stage, which takes for each key the lowest-numbered valid
rule that matches it, with the rule's action. The table holds 1,024 ternary
rules. The switch has four pipelines, and each has one such block.

The block is built from eight copies of the hardened partition ``acl_bank``,
each holding 128 rules in SRAM, and the top ``acl_top``. The top broadcasts the
key to the banks, merges their results by first hit, and contains the register
port and the move engine, which inserts and deletes rules while lookups go on.
One cycle in eight carries no lookup and is used as the update slot, in which
the table changes, so the block sustains seven lookups in eight cycles. Rules
are kept in priority order by slot number, and an insert into a full priority
level moves one rule of each level between it and the nearest free slot. The ports,
registers and the behaviour seen at them are given in the Caddo-ACL Interface.

The kit is ASAP7 and the core clock runs at 1.0 GHz. Implementation runs in
OpenROAD-flow-scripts with the project's Tcl hooks, and sign-off uses the
installed ``signoff`` command.

The following names are fixed, because the sign-off limits and the testbenches
use them.

==================  ==============================================================
Item                Name
==================  ==============================================================
Levels              ``acl_bank``, ``acl_top``
Bank instances      ``u_bank0`` to ``u_bank3`` (north row), ``u_bank4`` to
                    ``u_bank7`` (south row)
Clocks              ``clk`` (core, 1.0 GHz), ``reg_clk`` (register port, 100 MHz)
Modes               ``func``, ``shift``
Resets              ``rst_n`` (core), ``reg_rst_n`` (register port), active low
Top port prefixes   ``key_`` parser, ``res_`` action stage, ``rp_`` register
                    port, ``scan_`` test
Bank port prefixes  ``lk_`` lookup, ``up_`` update, ``col_`` column bus, ``hit_``
                    result, ``scan_`` test
Wrappers            ``acl_sram_256x128``, ``acl_sram_256x64``,
                    ``acl_sram_128x64``, ``acl_clock_gate``, ``acl_sync``
Sizing parameter    ``RULES_PER_BANK``, planned at 128, with 64 to 128 accepted
==================  ==============================================================

At 64 rules a bank the chunk SRAMs become ``fakeram_256x64`` (16.72 x 42.0 um).
Between 65 and 127 they stay ``fakeram_256x128`` with the upper columns unused.
Table capacity, index widths and the top's tables follow the parameter. The
figures below are for 128.

2. Lookup pipeline
==================

A key is taken at the rising edge of ``clk`` at which ``key_valid`` and
``key_ready`` are both high. That edge ends the key's cycle, numbered 0, and
cycle n ends at edge n. The latency is the number of cycles from the key's
cycle to the cycle in which its ``res_valid`` is high. The following table gives
the edge at which each stage captures.

====  ==========================================================  ===========================
Edge  Stage                                                       Level and place
====  ==========================================================  ===========================
0     key input register (key, tag and valid)                     top, spine centre
1     broadcast register, one copy for each half of the spine     top, middle of each half
2     bank input register                                         bank, at its spine-edge pins
3     chunk SRAMs latch their addresses, and the valid bits are   bank macros
      sampled
4     row capture register, 16 x 128 bits, with the valid bits    bank pin channels
      carried beside it
5     match register, the AND of the 16 rows with the carried     bank logic strip
      valid bits
6     entry SRAM latches the first-hit index on a hit, and the    bank logic strip
      hit flag and index are registered beside it
7     bank output register (hit, index and action)                bank, at its spine-edge pins
8     half merge register, the first hit of the four banks of a   top, middle of each half
      half
9     two-way pick and output register (``res_*``)                top, spine centre
====  ==========================================================  ===========================

The output register loads at edge 9, so the result is presented in cycle 10 and
the latency is 10 cycles, which is the specification's limit. The spare stage
that was kept in reserve is used for the merge, because the wire from the far
banks to the spine centre, the eight-way first hit and the select of the result
do not fit one cycle at SS (section 12.4).

The valid bits are sampled at edge 3, at the same edge as the chunk SRAM read,
carried at edge 4 beside the row capture and ANDed at edge 5. A row write and a
valid change made in one update slot are therefore seen together by all later
lookups, and a lookup in flight is not affected by a change made after its
read. The 8-bit tag does not go to the banks. The top carries it, with the
valid flag, in a delay line beside the broadcast path. On a miss the index and
action are driven to 0.

``key_ready`` is low in one cycle of every eight on a fixed schedule that
starts when the core reset ends (Caddo-ACL Interface, section 3.1), whether or
not an update is pending. A 3-bit frame counter sets the schedule, and
``key_ready`` rises in the second cycle after the synchronized reset ends. No
key is taken in the low cycle, and the empty stage travels down the pipeline
as the update slot. At the edge that ends it, the key input register takes the
row number of the slot's operation in every chunk in place of a key, and an
operation register takes the operation itself and holds it for the frame. At
the same edge the operation is decoded for each bank, and each bank's update
registers copy their part of it at edge 1, so the operation reaches the chunk
SRAMs at edge 3 and the entry SRAM at edge 6, counted from its slot as for a
key. Updates therefore never contend with lookups for a macro.

3. Bank partition
=================

3.1 Memories
------------

Each bank holds 128 rules in the memories listed below. Both macros are
single-port, with one read or one write in a cycle and no write mask.

===========  ====================  ============  =====  ======================  ==================================
Memory       Macro                 Size (um)     Count  Wrapper                 Contents
===========  ====================  ============  =====  ======================  ==================================
Chunk SRAM   ``fakeram_256x128``   16.72 x 84.0  16     ``acl_sram_256x128``    one acceptance bit for each rule
                                                                                and chunk value
Entry SRAM   ``fakeram7_128x64``   16.72 x 21.6  1      ``acl_sram_128x64``     entry word of each rule (action,
                                                                                rule tag, priority level)
===========  ====================  ============  =====  ======================  ==================================

The macros of one bank cover 22,833 um2. The entry word uses 30 of the 64 bits
(Caddo-ACL Interface, section 7.1), and the upper bits are written as 0.

3.2 Rule representation
-----------------------

Key bits 8c+7 to 8c form chunk c, and chunk c addresses chunk SRAM c. Bit i of
row v in chunk SRAM c is set when rule i accepts the value v in that chunk,
which is when v equals the rule's value in each bit where the rule's mask is a
1. A ternary rule is therefore stored as 16 columns of 256 bits, one column in
each chunk SRAM, and a chunk whose mask is all 0 has its whole column set. A
key matches rule i when bit i is set in all 16 rows that its chunks address.
For an insert, the top computes each column bit from ``VALUE`` and ``MASK``
while the column is written (section 4.7).

3.3 Lookup path
---------------

At edge 3 each chunk SRAM reads the row addressed by its chunk of the key, and
the valid bits are copied into the sampled valid register. At edge 4 the 2,048
row bits are captured in the row capture register, whose flops sit in the pin
channels next to the read-data pins, and the sampled valid bits move into the
carried valid register. The first AND level, which combines the two macros of
a facing pair, sits beside the capture flops. The remaining levels of the
16-input AND of each rule, together with the carried valid bits, form the
128-bit match vector, which is registered at edge 5 at the centre of the logic
strip.

The first-hit encoder finds the lowest set bit of the match vector and drives
the entry SRAM address directly, with no register between. The entry SRAM
latches the address at edge 6, and the hit flag and the 7-bit index are
registered beside it at the same edge. The entry SRAM is enabled only when the
match vector has a set bit, so a lookup that misses leaves it idle. At edge 7
the bank output register takes ``hit_match``, ``hit_index`` and the action
field of the entry word, with the index and action forced to 0 on a miss. The
rule tag and priority level in the entry word are used only by entry reads.

The chunk SRAMs are enabled only in cycles with a lookup or a row operation.
The row capture, both valid copies and the match register load only in cycles
that carry a lookup, through clock gates (section 8.2).

3.4 Row hold register and column bus
------------------------------------

The row hold register holds one 128-bit word for each chunk SRAM, 2,048 bits in
all, and drives the write data of the SRAMs. A row read loads it with the
addressed row of all 16 SRAMs. A column replace writes bit c of
``col_in_bits`` into bit ``col_in_index`` of word c through the 2,048 bit-replace
multiplexers. A row write writes the 16 words back into the addressed row as
whole words. ``col_out`` shows bit ``up_col_src`` of each word, so that the top
can carry one rule's column of a row to another bank. In a row operation
``lk_key`` carries the row number in each of its 16 chunks. The cycle timing
of these operations and the rules of use that the top keeps are given in the
Caddo-ACL Interface, section 7.2. A column replace presented one cycle after a
row read, earlier than those rules allow, lands at the same edge as the read
data, and the replaced column wins.

3.5 Valid bits
--------------

Each local slot has a valid bit, which ``up_set`` and ``up_clear`` change in an
update slot with the timing of the Caddo-ACL Interface, section 7.2. A lookup
uses two copies of the valid bits, the sampled copy at edge 3 and the carried
copy at edge 4 (section 3.3). The bank's reset clears the valid bits and leaves
the memories as they are (Caddo-ACL Interface, section 7.3). The column of a
free slot therefore has no effect on a result, whatever it holds.

3.6 Size
--------

The main logic of a bank is the row capture register, the row hold register
with its bit-replace multiplexers, the 16-input AND of each rule, the 128-bit
first-hit encoder, the valid bits with their two lookup copies, and the hold
buffers at the 2,281 macro inputs (section 12.5). The estimate is 23,500
cells. It is checked at the first synthesis and again on the routed bank
(section 12.7).

The measured sizes of both levels are given in the following table, against
the estimates of section 12.7. The bank's figures are from run bank_eco_3
(rebuilt to the same netlist in run signoff_run_1) and the top's from run
signoff_run_4. Synthesis counts the standard cells of the netlist without the
macros (the synthesis report of each run). The routed count and area, read
from the final database of each run, leave out the macros, taps, fillers and
decaps.

========  ========  ==========  ===========  ===============  ==============================
Level     Estimate  Synthesis   Routed       Routed area      Planned size
========  ========  ==========  ===========  ===============  ==============================
acl_bank  23,500    20,285      37,753       4,857 um2        20,300 at synthesis, 37,800
                                                              routed
acl_top   14,000    17,526      28,231       4,054 um2        17,700 at synthesis, 28,700
                                                              routed
========  ========  ==========  ===========  ===============  ==============================

The bank's estimate counted the hold buffers at the macro inputs, which
synthesis does not add, and synthesis came in 14% under it. The routed bank
holds 14,090 hold buffers, above the 6,800 to 11,400 of section 12.5, which
counted the macro inputs alone (how many of them sit elsewhere was not
counted), and 2,725 buffers of placement repair, which the estimate left
out. It ends 61% over the estimate. Its outline already follows the routed
area (section 12.1).

Synthesis of the top came in 25% over its estimate. The first synthesis of
the top gave 18,441 cells (run top_place_1), the RTL after the changes of
section 12.8 gave 18,622 (run top_final_1) and the sources of runs
signoff_run_3 and signoff_run_4 give 17,526, so the estimate was low from the
start. The flow then added 3,496 hold buffers, 5,224 buffers of placement
repair and 1,042 buffers on long wires (counted by instance name on the final
database). The planned sizes above replace both estimates. At 4,054 um2 the
top's cells take about 8% of the spine's 53,750 um2, against the 5% of section
12.2.

4. Top level
============

4.1 Key broadcast, bank registers and tag delay line
----------------------------------------------------

The key input register at the spine centre takes the key, tag and valid flag
at edge 0, or the row number of the update operation in an update slot. At
edge 1 a broadcast register at the middle of each half of the spine takes a
copy of the key and valid flag and drives the four banks of that half. The
west half holds ``u_bank0``, ``u_bank1``, ``u_bank4`` and ``u_bank5``, and the
east half the other four, so each half has two columns of a north and a south
bank. The banks register their inputs at their pins at edge 2.

Every other bank input is driven from registers of that bank alone. The update
registers of a bank take the strobes and fields of the operation that name
the bank at edge 1 of the frame. The operation is decoded for each bank at the
spine centre as it enters the operation register (section 2), so the strobes
and the load enables of the fields reach the bank registers as plain copies,
with no logic after the long wire. Its column registers (``col_in_*``) take the
forwarded column six cycles after the row read reaches the banks, as section
4.7 shows, and its reset register drives its ``rst_n`` (section 6.2). A field
register loads only when an operation names its bank, and a strobe is high for
one cycle. The registers of a bank are placed near its pins, and their inputs,
the decoded strobes, the slot fields and the words, run along the half.

The two broadcast copies have equal inputs, and so have the reset registers of
the two halves and of the four banks of a half. Synthesis merges such
registers, and one copy would then drive all eight banks across the spine. The
broadcast register, the valid flag and the reset registers of each half are
therefore held in a module of their own (``acl_half_broadcast``), instantiated
once for each half as ``u_broadcast_west`` and ``u_broadcast_east``, which the
flow keeps as a level of hierarchy. Inside it, keep is set on the four bank
reset registers.

The tag and valid flag stay at the spine centre. They pass through a delay
line of registers at edges 1 to 8 and enter the output register with the
merged result at edge 9. ``res_valid`` comes from this delay line.

4.2 Result merge
----------------

The bank with the lowest number among those with ``hit_match`` set wins, and
the slot is the bank number times 128 plus its ``hit_index``. Half h (0 for
west, 1 for east) holds banks 2h and 2h+1 in the north row and 2h+4 and 2h+5
in the south row, in the order of their numbers, so a four-way first hit in
the half gives its lowest matching bank. At edge 8 a half merge register
(``acl_half_merge``) at the middle of each half takes that first hit, with its
hit flag, its slot and action, and a flag that the hit lies in the south row.

Bank order is not west before east, because the north banks of both halves
come before the south banks. At edge 9 a two-way pick at the centre therefore
takes the west result unless only the east half matched, or the east match
lies in the north row and the west match in the south row, and the output
register takes the result. Only one result crosses the spine from each half.
In a cycle without a result the output register loads 0 into ``res_tag``,
``res_hit``, ``res_index`` and ``res_action``.

4.3 Tables
----------

The top keeps the tables that the planner and command unit use, in flops on
``clk``, as listed in the following table.

=====================  =====================================================  ============  ===============================
Table                  Contents                                               Size          After a core reset
=====================  =====================================================  ============  ===============================
Group boundary table   ``B[1]`` to ``B[63]``, the first slot of each level    63 x 11 bits  the ranges of Caddo-ACL
                       (``B[0]`` and ``B[64]`` are constants), each level                   Interface, section 5.1
                       on its own gated clock
Free-slot table        one bit for each slot, set while the slot holds no     16 x 64 bits  all slots free
                       rule, each 64-slot word on its own gated clock
=====================  =====================================================  ============  ===============================

The free-slot table is the top's copy of the banks' valid bits, which the top
cannot read. It takes one change in a cycle and is read one word at a time by
the free-slot search (section 4.6). No rule count is kept, and a full table is
found by that search.

4.4 Register port and its crossings
-----------------------------------

The register port (``u_reg_port``) runs on ``reg_clk``. It holds the staging
registers ``VALUE0`` to ``SLOT``, each on its own gated clock and without
reset, the opcode register of a ``COMMAND`` write, the copy of the status that
``STATUS`` and ``ENTRY`` read (``mirror``), and ``STATUS.INTERRUPTED``. A plain
access is acknowledged at the edge after ``rp_req`` is seen. A write to
``COMMAND`` passes the opcode and the staged words to the core (``u_cmd``)
through the command crossing, and the core reports back through the status
crossing.

Both crossings are four-phase handshakes on levels, and each level is reset to
0 in its own domain. A toggle pair is not used, because it loses or repeats a
command when only one domain is reset (Caddo-ACL Design Review, R1).

- Command crossing. The register side loads the opcode and raises ``cmd_req``
  only when ``cmd_req`` and the synchronized ``cmd_ack`` are both low, also
  after its own reset. The opcode and the staged words stay unchanged while
  ``cmd_req`` is high. The core takes the request when the synchronized
  ``cmd_req`` is high, ``cmd_ack`` is low, the core is out of reset and no
  command is being checked. It raises ``cmd_ack`` at the same edge and, unless
  the command is rejected with ``BUSY``, loads the command register.
  ``cmd_req`` stays high until ``rp_ack`` rises or the register side sees a
  core reset, and the core lowers ``cmd_ack`` when it sees ``cmd_req`` low.
- Status crossing. The core sends its status continuously, not only when it
  changes. Whenever ``sts_req`` and the synchronized ``sts_ack`` are both low,
  and no command is being checked, it loads ``RESULT``, ``ACTIVE``, ``COUNT``,
  ``INDEX`` and ``ENTRY`` into the snapshot register and raises ``sts_req``.
  The register side copies the snapshot into ``mirror`` when it sees the
  synchronized ``sts_req``, and raises ``sts_ack``. The snapshot is held from
  the rise of ``sts_req`` until the core sees ``sts_ack``. The first snapshot
  after a register port reset is acknowledged but not copied (section 6.3).

After it has seen ``cmd_ack`` high, the register side raises ``rp_ack`` for the
``COMMAND`` write, and lowers ``cmd_req``, with the second snapshot that it
copies. The first of the two may have been loaded before the core took the
command. The second was loaded after the first was copied, and the core loads
no snapshot between taking a command and deciding its outcome, so the second
shows the command (Caddo-ACL Interface, section 4.4). A snapshot that shows
``RESULT`` = ``RESET`` was loaded before the core took the command. It is not
counted and starts the count again, and if ``cmd_ack`` falls while ``cmd_req``
is high, the register side waits for it to rise again.

Through the crossings alone, the register side would learn of a core reset up
to 3 ``reg_clk`` cycles late, and could copy a snapshot that left the command
unit before the reset and acknowledge a command that the reset has already
cleared. Two measures close this window. The register side synchronizes
``rst_n`` itself (``u_reg_port.u_sync_core_reset``) and raises no ``rp_ack``
for a ``COMMAND`` write while that synchronizer shows the core in reset. The
command unit enters reset later than the lookup pipeline, by more than that
synchronizer can take (section 6.3), so every acknowledge comes before the
command unit has lost the status behind it. A write acknowledged after
``rst_n`` has fallen was taken before the reset, which then clears it with the
table. A write not yet acknowledged is held. While the synchronizer shows the
core in reset, the register side's command state machine, ``cmd_req`` and
``seen`` are held clear, as in the register port's own reset. Once it shows
the reset over, the held write is decoded again and launched, so the core
takes it once, after its reset, against the empty table.

The same clear makes the order of the two resets free. The core takes a
request whenever the synchronized ``cmd_req`` is high and its own reset is
over, and the staging words and the opcode register have no reset. At
power-up the core can leave its reset before the register port's reset has
acted, and ``cmd_req`` is then already low, because the register side has
held it low since the third ``reg_clk`` edge after ``rst_n`` fell (section
6.3). The core therefore takes no command that was not written to
``COMMAND``.

The registers on both sides of each crossing sit at the west end of the spine,
next to the register port pins, so that the crossing paths stay within their
bound (section 7). The input of ``u_reg_port.u_sync_core_reset`` is the
exception. It runs from the ``rst_n`` pin at the centre of the north edge to the
west end, about 0.9 mm, under the same bound as the path from that pin to the
core's synchronizer.

4.5 Command unit
----------------

The core takes one command at a time. A request taken while a command runs is
rejected with ``BUSY`` at once: ``COUNT`` advances, ``RESULT`` becomes
``BUSY``, and the command register keeps the running command's words. A request
taken while the core is idle loads the command register and is checked, with
these outcomes in order: ``OPCODE`` for opcode 0, ``FULL`` for an ``INSERT``
when the planner finds no free slot in either direction, and ``EMPTY`` for a
``DELETE`` or ``READ`` of a free slot, or of a slot beyond the table when a
bank holds fewer than 128 rules. An accepted command sets ``RESULT`` to
``RUNNING`` and ``ACTIVE`` to 1, and runs (Caddo-ACL Interface, sections 4.2
to 4.4). A rejected command changes only ``RESULT`` and ``COUNT``.

``RESULT`` holds the outcome of the last command taken. It loads ``BUSY``
ahead of a completion, and a completion loads ``DONE`` only over ``RUNNING``,
so ``BUSY`` stays until the next command is taken, also when the rejection
falls in the cycle in which the running command completes. That completion
shows in ``ACTIVE`` alone, and in ``ENTRY`` for a ``READ``.

``RESULT``, ``ACTIVE``, ``COUNT`` and ``INDEX`` change when the check ends,
after the probe of one slot of the free-slot table for a ``DELETE`` or
``READ``, or after the landing search of an ``INSERT``. While a check runs, no
snapshot is loaded and no request is taken.

- ``DELETE`` loads the clear of its slot into the next update slot, marks the
  slot free in the free-slot table at the same edge and completes. The
  boundaries do not change.
- ``READ`` loads an entry read into the next update slot. At the following
  update slot the word is taken from ``up_rdata``, and one cycle later it is
  copied into ``ENTRY`` and the ``READ`` completes.
- ``INSERT`` runs the planner and the sequencer, and completes at the update
  slot of the landing's valid change. ``INDEX`` is the landing slot.

The probe of a ``DELETE`` or ``READ`` ends 4 cycles after the take, and the
landing search of an ``INSERT`` at most 26 cycles after it (section 4.6). In
``reg_clk`` cycles, the access takes 2 to raise ``cmd_req``, and 1 more if the
previous command's ``cmd_ack`` has not yet been seen low. The request then
takes up to 3 to cross and be decided, and ``cmd_ack`` up to 3 to cross and 1
more to be seen. A status handshake takes up to 9, two are needed, and
``rp_ack`` rises 2 cycles after the second copy. The command acknowledge thus
takes at most about 30 ``reg_clk`` cycles, within the bound of the Caddo-ACL
Interface, section 4.1.

4.6 Move planner
----------------

The planner follows the placement rules of the Caddo-ACL Interface, section
5.2, which fix the landing slot, the direction and each move, so that the
driver can predict them. It reads ``B[p]`` and ``B[p+1]`` and searches the
free-slot table one 64-slot word a cycle. The first search runs upward from
``B[p]`` and finds the lowest free slot at or above it, which is the landing
slot when it lies below ``B[p+1]`` and ``Fd`` otherwise. In the second case a
further search runs downward from ``B[p] - 1`` and finds ``Fu``. The two
searches read at most 17 words together, and the planner decides at most 26
cycles after the core takes the command. When neither search finds a free
slot, the ``INSERT`` is rejected with ``FULL``.

The planner then builds the chain one level at a time from the free end. It
first walks the boundaries, two cycles a level, to the level that holds the
free slot. For each level on the way it reads the boundary and either hands a
move to the sequencer or, when the level has no rule to pass on, changes the
boundary at once. The boundary of a level that passes a rule changes at the
update slot of the move's valid change, and so does the free-slot table, with
the destination marked taken at that edge and the source marked free one cycle
later. The next move is planned while the current one runs and waits until the
sequencer takes it. A level passed without a move can therefore have its
boundary changed while the move before it still runs, and for the rest of that
move the ranges are out of order. Only the planner reads them then, and after
its walk it reads each level of the chain once.

A move never crosses the range of another level, so the order between levels
holds after each move. The order of rules within a level is not kept (Caddo-ACL
Interface, section 5.3).

4.7 Update sequencer
--------------------

The sequencer turns each move, and the landing of a new rule, into operations
in update slots. A move from slot ``S`` to the free slot ``D`` takes the update
slots listed below, numbered from the first slot of the move.

=============  ===========================================================================
Slot           Operations
=============  ===========================================================================
2r             row read of row r in the bank of ``D``, and in the bank of ``S`` when that
               is another bank, followed by a column replace of column ``D`` with
               column ``S`` of the row (r = 0 to 255)
2r + 1         row write of row r in the bank of ``D``
510            the row read of row 255, with an entry read of ``S``
511            the row write of row 255, with an entry write of ``D`` carrying the word
               read in slot 510
512            ``up_set`` of ``D`` and ``up_clear`` of ``S``
=============  ===========================================================================

A move therefore takes 513 slots, or 4,104 cycles. The entry read and write
ride in the slots of the last row, because the entry SRAM is a separate macro.
The column and the entry word are complete in ``D`` before the valid change, in
the order of the Caddo-ACL Interface, section 5.4. The next move starts in the
following slot, and its first row write into the slot that this move freed
comes 16 cycles after the slot became free.

The landing of a new rule uses the same 513 slots, with three differences. The
column bits are computed next to the command registers from ``VALUE`` and
``MASK`` for row r, registered, and enter the column bus at the register of the
west half, instead of coming from a source column. There is no entry read, and
the entry write carries the word of ``RULE``, which the word register takes at
the update slot of the write. Slot 512 carries only ``up_set``. An
``INSERT`` with n moves therefore takes (n + 1) x 513 slots after its search,
close to the typical duration in the Caddo-ACL Interface, section 4.3.

The longest ``INSERT`` of the Caddo-ACL Interface, section 4.3, counted from
the rise of ``rp_req``, is the sum of five parts. The request takes up to 3
``reg_clk`` cycles to raise ``cmd_req`` and 3 cycles to be taken (33 cycles).
The landing search reads at most 17 words, one a cycle, and the walk starts
at most 25 cycles after the take. The walk takes 2 cycles a level, and each
level passed without a move before the first job takes 4 more, up to 63
levels each (378 cycles), as in an ``INSERT`` at level 0 into a table whose
slots 0 to 1,022 hold level-0 rules. The sequencer then waits up to 8 cycles
for the first update slot of its job. Each job takes 513 update slots and the
next one starts in the following slot, so ``ACTIVE`` falls 4,097 + n x 4,104
cycles after that first slot. The sum is 33 + 25 + 378 + 8 + 4,097 + n x
4,104, or (n + 1) x 4,104 + 437 cycles at the nominal rates, and the
interface gives 440 because the request crossing grows by up to 1 cycle over
the clock range of the Caddo-ACL Interface, section 6.

The read-modify-write of one row takes two update slots, as the following table
shows. Cycle t is the cycle in which the row read is presented at the bank
pins, which is cycle 2 of its update slot.

============  =================================================================================
Bank cycle    Event
============  =================================================================================
t             row read presented to the bank of ``D``, and to the bank of ``S`` when it is
              another bank
t + 1         the chunk SRAMs read row r (edge 3 of the slot)
t + 4         ``col_out`` of the bank of ``S`` shows column ``S``, and the column register
              of the half that holds ``S`` takes it at the end of the cycle
t + 5         the column register at the spine centre takes the column
t + 6         the column registers of the bank of ``D`` take the column, at the
              update-slot edge
t + 7         column replace of column ``D`` presented to the bank of ``D``
t + 8         row write presented to the bank of ``D``, in the next update slot
t + 9         the chunk SRAMs write the row hold register into row r
============  =================================================================================

Forwarding takes the same three top registers whichever banks hold ``S`` and
``D``, so a move between banks runs at the same rate as one within a bank, and
the column reaches the destination within the eight cycles between the two
slots. The register in each half keeps the wire from a bank's ``col_out`` to
its first register short. It follows ``col_out`` of the source bank in every
cycle, which holds the column until its next row read, and flags decoded from
the operation when it is loaded select that bank. The column replace falls in
the cycle after the update slot, which can carry a lookup, and one cycle before
the row write, the latest cycle that the rules of use of the Caddo-ACL
Interface, section 7.2, allow. It changes only the row hold register, which no
lookup reads.

The entry word is forwarded from ``up_rdata`` in cycle t + 6 through the word
register at the spine centre at edge t + 6 and the bank's ``up_entry_wdata``
register at edge t + 7 to the entry write presented in cycle t + 8. The word
register loads at the update-slot edge t + 6 on the entry read of the previous
slot. The select of the source bank's ``up_rdata`` is that bank's
``up_entry_read`` strobe delayed by six cycles in flops beside the bank, so
the word crosses the spine once and no select has to reach the bank from the
centre. The register's enable is a flop beside it that takes the OR of the
eight banks' fifth delay stages, each gated by its half's reset as the sixth
stage is, one cycle ahead; it equals the OR of the eight selects at every edge
after the first, and no OR of flops spread along the spine lies in front of
the enable. (Run top_signoff_6, with the enable formed from the selects
themselves, missed setup by 28.1 ps at SS from the select flop beside bank 3
through that OR into the word register.) The word has no register in the
halves, because the word read in one slot is written in the next, which leaves
room for only one top register between the two banks.

5. Memory models
================

The project writes its own behavioural models of ``fakeram_256x128``,
``fakeram_256x64`` and ``fakeram7_128x64``, and names them as the macro models
of both levels, in the sign-off configurations and in the testbench file lists.
The kit's model files are not in any RTL file list, for two reasons.

- The kit's model of ``fakeram_256x128``, like that of ``fakeram_256x64``, ORs
  each write into the addressed row and returns unknown data in each cycle in
  which the macro is disabled. A read-modify-write could then never clear a
  bit, so a rule moved into a slot would keep the acceptance bits of the slot's
  previous rule (Caddo-ACL Design Review, R2). In four-state simulation a 0
  ORed into an unknown word also stays unknown.
- The kit ships ``fakeram7_128x64`` as an empty stub.

In the project's models a write replaces the whole word. A write also reads,
and ``rd_out`` then shows the word as it was before the write. While ``ce_in``
is low, ``rd_out`` holds its value. An unknown enable, write enable or address
makes ``rd_out`` unknown and corrupts each word that the access could have
written, so that a four-state simulation shows it. The RTL samples ``rd_out``
only at the edge after a read, so the design does not rely on the held output.

The macros' Liberty has a typical view only (218 ps from clock to output, and
50 ps of setup and of hold on each input, at 0.7 V and 25 C). The same view is
used at all corners with a derate of 10% on the macro instances. The macro
timing, the stage budgets of section 12.4 and the IR figures rest on it and are
estimates.

6. Clocks and resets
====================

6.1 Clocks
----------

The block has two clocks, listed below. They are asynchronous to each other
in both modes.

===========  ========================  ========  ========
Clock        Entry                     func      shift
===========  ========================  ========  ========
``clk``      north edge, centre        1.0 GHz   100 MHz
``reg_clk``  west edge, at the spine   100 MHz   100 MHz
===========  ========================  ========  ========

Both clocks run in both modes, and both must run while either reset is
asserted. In ``shift`` each scan chain is on one of the two clocks (section
8.1).

6.2 Resets
----------

``rst_n`` resets the core and ``reg_rst_n`` the register port. Each passes
through a two-flop synchronizer wrapper (``acl_sync``) in its own domain,
``u_reset.u_sync_reset`` and ``u_reg_port.u_sync_reset``. ``rst_n`` also has a
synchronizer in the register port (``u_reg_port.u_sync_core_reset``), which
tells the register side that the core is in reset (section 4.4). No stage has
a reset, so both edges are synchronized, and the start and the end of each
reset fall on a clock edge of its domain. No flop has an asynchronous reset,
because no ASAP7 scan flop has one, and all resets in the design are
synchronous.

The lookup pipeline at the spine centre runs on the synchronizer output. The
command unit, planner, sequencer and tables run on ``u_reset.control_rst_n``,
the last of a line of 40 registers after the synchronizer. Every stage is set
while the synchronizer output is high, and otherwise takes the stage before
it, so the control logic leaves reset one cycle after the lookup pipeline and
enters it 40 cycles after the last fall of the synchronizer output. The delay
lets the register side stop acknowledging ``COMMAND`` writes before the
command unit loses its state (section 4.4). The line holds no count, so a
power-up leaves it in a known state once the reset has filled it. The last
register is placed among the control logic, which keeps the long wire from
the synchronizer and the wide reset net in separate cycles. The first
(``u_reset.command_enable``) stops the command unit from taking a request from
the second cycle of the reset, so the core takes no command while it is in
reset.

A register for each half of the spine resets the broadcast and update
registers of that half, and a register for each bank drives the bank's
``rst_n``. A bank's reset thus lags the core's by two register stages, and a
bank leaves reset one cycle before the first key can reach it. Until it enters
reset, the control logic can still offer operations. Each is decoded, and the
half reset clears its strobes before they reach a bank. The sequencer and the
command unit advance only in update slots, and what else the control logic
changes in those cycles is cleared when it enters reset.

The key pipeline marks the update slot with a register (``update_slot``) that
it loads from the frame counter and the synchronizer output one cycle ahead.
The command unit, sequencer and free-slot table lie up to eleven cells behind
the mark, and a mark formed from the synchronizer output in the same cycle put
that output's wire and fan-out at the head of the worst path of the top
(run top_final_6). The registered mark differs only in the first cycle of a
reset that falls on an update slot, where the control logic, still live,
takes that slot. The half reset clears the bank strobes decoded in it, and the
control logic loses its effect when it enters reset. In the first cycle after
the reset the mark is low, and the control logic is still in reset then.

``key_ready`` is its register ANDed with the synchronizer output, both at the
spine centre. In the first cycle of the reset the register still holds its
earlier value, and the AND closes the port in that cycle, so no key is taken
while the lookup pipeline is in reset. The AND adds one gate to the
``key_ready`` output path, which has the output delay of section 9.1.
``res_valid`` is a register that the core reset clears at its first edge, so
the result of a key taken before the reset can still leave in the first cycle
of the reset. From the next cycle on no result leaves.

The register port acknowledges an access only once its synchronized reset has
ended, and ``rp_ack`` falls at the first edge of the reset. The cut rule of the
Caddo-ACL Interface, section 6, needs the first cycle of the reset. A flop
without reset holds the previous cycle's reset state, so that cycle is known,
and an access whose ``rp_req`` is high from it to the end of the reset is
acknowledged without effect and sets ``STATUS.INTERRUPTED``. The effect of each
reset alone is given in the Caddo-ACL Interface, section 6.

The register port also holds back the acknowledge of every ``COMMAND`` write
while its synchronizer of ``rst_n`` shows the core in reset, and keeps its
command state, ``cmd_req`` and ``seen`` clear in that time (section 4.4).
Other accesses go on as usual, so ``STATUS`` can be read during a core reset.

The enable of a gated register that has a reset includes the reset, because a
synchronous reset acts only on a clock edge.

6.3 Reset lengths
-----------------

The minimum low times of both resets are given in the Caddo-ACL Interface,
section 6. The following table gives what the core reset must clear, counted in
``clk`` cycles at the ``rst_n`` pin. Each count includes one cycle for the
synchronizer's sampling of the pin.

================  ======  ===========================================================
Item              Cycles  What must happen while the reset is low
================  ======  ===========================================================
Banks             9       each bank's ``rst_n`` stays low for the bank's minimum
                          (Caddo-ACL Interface, section 7.3) after the two register
                          stages.
Lookup pipeline   1       the valid flag of each stage is cleared. ``key_ready``
                          falls with the synchronizer output, the input register and
                          the tag delay line clear at the first reset edge, and the
                          broadcast stage one edge later.
Control logic     41      the synchronizer output stays low through the 40 stages of
                          the control reset line, and the control logic takes the
                          reset at the next edge, which also clears the tables.
Command crossing  30      the register side lowers ``cmd_req`` once its synchronizer
                          of ``rst_n`` shows the reset, up to 3 ``reg_clk`` cycles
                          (30 cycles) after ``rst_n`` falls, and the core sees it
                          low 3 cycles later. The command logic can take a request
                          3 cycles after ``rst_n`` rises at the earliest, and it
                          finds none from before the reset if the reset lasts
                          30 + 3 - 3 = 30 cycles.
Status crossing   62      the command unit clears ``sts_req`` up to 44 cycles after
                          ``rst_n`` falls. A request that the register side sampled
                          before then can still be copied up to 2 ``reg_clk``
                          cycles (20 cycles) later, and the snapshot register must
                          not change before that copy. The core loads it again 3
                          cycles after ``rst_n`` rises at the earliest, so the
                          reset must last longer than 44 + 20 - 3 = 61 cycles.
================  ======  ===========================================================

The status crossing sets the length at 62 cycles, and the interface's minimum
of 64 covers it with 2 cycles to spare.

The delay of the control reset lies between two bounds. The register side can
acknowledge a ``COMMAND`` write up to the second rising edge of ``reg_clk``
after ``rst_n`` falls, and the command unit takes its reset more than 42 cycles
after the fall, which leaves 12 cycles to spare at 100 MHz. A longer delay
would lengthen the status crossing row, which has 2 cycles to spare against the
minimum of 64. In ``clk`` cycles the lower bound needs 3 ``reg_clk`` periods
below 42, and the upper bound needs 2 ``reg_clk`` periods below 64 - 44 + 3 =
23, so both hold while the ``reg_clk`` period is shorter than 11.5 ``clk``
cycles. This covers the clock range of the Caddo-ACL Interface, section 6, and
``shift``, where both clocks run at the same rate.

The register port reset must clear the register side's command state,
``cmd_req``, ``sts_ack``, ``rp_ack`` and ``mirror``, which takes one
``reg_clk`` edge after the synchronizer, plus one cycle for sampling the pin.
Neither crossing needs more. The core sees a low ``cmd_req`` of one ``reg_clk``
cycle within 3 ``clk`` cycles, and the register side raises a new request only
when the synchronized ``cmd_ack`` is low. Two ``reg_clk`` cycles are therefore
enough, and the interface's minimum doubles that.

A ``sts_req`` pending at the end of the reset can carry a snapshot loaded
before the core took a ``COMMAND`` write that the reset cut short, because the
core can still take it up to 3 ``clk`` cycles after ``cmd_req`` falls. The
first snapshot after the reset is therefore acknowledged without being copied
into ``mirror``. The next one is loaded after the core has seen that
acknowledge, which comes after the reset has ended and so more than one
``reg_clk`` cycle after ``cmd_req`` fell. Its ``COUNT`` thus shows whether the
cut command was taken, and ``STATUS`` and ``ENTRY`` read 0 until it is copied.

The bank's minimum is longer than its six stages from the pins to ``hit_*``, so
a lookup in flight is dropped whether a stage is cleared by the reset or by the
empty stage before it.

7. Clock-domain crossings
=========================

The crossings of the block are listed in the following table, with the scheme
names of the crossing check of ``signoff`` and the instance names of the RTL.
All are at the top level. The core's ``rst_n`` synchronizer sits at the spine
centre below its pin, and the others at the west end of the spine. For a synchronizer
the receiving register is its first stage.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 12 25 25

   * - Source
     - From
     - To
     - Scheme
     - Receiving register
     - Qualifier
   * - ``rst_n``
     - pin
     - clk
     - synchroniser
     - ``u_reset.u_sync_reset.meta``
     - none
   * - ``reg_rst_n``
     - pin
     - reg_clk
     - synchroniser
     - ``u_reg_port.u_sync_reset.meta``
     - none
   * - ``rst_n``
     - pin
     - reg_clk
     - synchroniser
     - ``u_reg_port.u_sync_core_reset.meta``
     - none
   * - ``u_reg_port.cmd_req``
     - reg_clk
     - clk
     - synchroniser
     - ``u_cmd.u_sync_cmd_req.meta``
     - none
   * - ``u_reg_port.sts_ack``
     - reg_clk
     - clk
     - synchroniser
     - ``u_cmd.u_sync_sts_ack.meta``
     - none
   * - ``u_reg_port.cmd_opcode`` and the staging words ``VALUE0`` to ``SLOT``
     - reg_clk
     - clk
     - qualified
     - ``u_cmd.opcode``, ``u_cmd.rule_value``, ``u_cmd.rule_mask``,
       ``u_cmd.rule_word``, ``u_cmd.slot``
     - ``u_cmd.u_sync_cmd_req``, whose output enables the clock gate
       ``u_cmd.u_command_gate`` of the command register
   * - ``u_cmd.cmd_ack``
     - clk
     - reg_clk
     - synchroniser
     - ``u_reg_port.u_sync_cmd_ack.meta``
     - none
   * - ``u_cmd.sts_req``
     - clk
     - reg_clk
     - synchroniser
     - ``u_reg_port.u_sync_sts_req.meta``
     - none
   * - ``u_cmd.snapshot`` (``RESULT``, ``ACTIVE``, ``COUNT``, ``INDEX``,
       ``ENTRY``)
     - clk
     - reg_clk
     - qualified
     - ``u_reg_port.mirror``
     - ``u_reg_port.u_sync_sts_req``, whose output enables the load while
       ``sts_ack`` is low

Each synchronizer is an ``acl_sync`` of two flops without reset, and its first
stage (``meta``) feeds only the second (``q``). The opcode and the staging words
are held unchanged from before ``cmd_req`` rises until it falls, and the
snapshot from the rise of ``sts_req`` until the core sees ``sts_ack``, or
through a core reset until the last copy that the register side can still
make of it (section 6.3). Every crossing path, and the path from each reset pin
to its synchronizer, has ``set_max_delay -ignore_clock_latency`` of 1.0 ns with
``set_false_path -hold``. The bound is one ``clk`` cycle, shorter than the two
cycles that a request takes through its synchronizer, so the words have
settled before they are used.

8. Test
=======

8.1 Scan chains
---------------

Both levels are full scan. The scan ports are declared in the RTL, with the
outputs driven low, so that the bank's LEF and RTL agree, and the chains are
stitched in the layout. The chains are listed below.

==========  ======  ====================================  ==========  ========================================
Level       Chains  Ports                                 Clock       Contents
==========  ======  ====================================  ==========  ========================================
acl_bank    0 to 3  ``scan_in[3:0]``, ``scan_out[3:0]``   clk         the bank's flops, divided by location
acl_top     0 to 7  ``scan_in[7:0]``, ``scan_out[7:0]``   clk         chain j runs through the four chains of
                                                                      ``u_bankj`` and the top's ``clk`` flops
                                                                      nearest that bank
acl_top     8       ``scan_in[8]``, ``scan_out[8]``       reg_clk     the ``reg_clk`` flops at the west end of
                                                                      the spine
==========  ======  ====================================  ==========  ========================================

No chain mixes clocks, and a gated clock counts as its source. Synthesis maps
the flops to ``DFFHQN`` cells, with ``DFFHQx4``, which has no scan equivalent,
on the don't-use list. The project's odb script swaps them for ``SDFH`` cells
after the floorplan and stitches the chains by location after global
placement, because ``scan_replace`` fails on ASAP7. ``SDFH`` has only an
inverting output, so each flop inverts the chain, and the scan shift
simulation expects it. No chain ends on a synchronizer's first stage. The four
chains of a bank are balanced to within one flop, and their lengths follow
from the first synthesis.

At the top, each core chain keeps the flops given to it by location, but once
the clock tree is built they are ordered again by the leaf of the tree that
clocks them, the leaves in nearest-neighbour order from the bank's scan
output, so that a hop joins flops of one leaf or of neighbouring leaves. The
last flop of each chain keeps its place. The hop from a bank's scan output
to the first flop of the top's share takes repeaters every 80 um.

8.2 Clock gates
---------------

Clock gates are instantiated in the RTL through ``acl_clock_gate``, on the
ASAP7 cell ``ICGx4_ASAP7_75t_L``, with the register's enable on ``ENA`` and
``scan_en`` on the test enable ``SE``, so that the gated flops are clocked in
``shift``. The gated registers are listed below. A bank has 36 clock gates and
the top 90 outside the banks.

=================================  =====  =====  ==================================================
Register                           Level  Gates  Enable
=================================  =====  =====  ==================================================
Row capture register, each chunk   bank   16     a lookup at edge 4, off in empty cycles and update
                                                 slots
Row hold register, each chunk      bank   16     row read or column replace
Valid bits                         bank   1      ``up_set``, ``up_clear`` or reset
Sampled valid bits                 bank   1      a lookup at edge 3
Carried valid bits                 bank   1      a lookup at edge 4
Match register                     bank   1      a lookup at edge 5
Staging registers, each word       top    10     a write to that register (``reg_clk``)
Command register                   top    1      a command taken while the core is idle
Free-slot table, each word         top    16     a change of a slot in the 64-slot word, or the
                                                 core reset
Group boundary table, each level   top    63     a new boundary of that level, or the core reset
=================================  =====  =====  ==================================================

9. Constraints
==============

9.1 Modes
---------

Each level has a sign-off SDC for ``func`` and one for ``shift``, which set
the values below.

==============================  ==============================  ==================
Item                            func                            shift
==============================  ==============================  ==================
``clk`` period                  1.0 ns                          10.0 ns
``reg_clk`` period              10.0 ns                         10.0 ns
Uncertainty, setup and hold     30 ps and 8 ps                  30 ps and 8 ps
``key_*`` inputs                450 ps                          5.0 ns
``key_ready`` and ``res_*``     400 ps                          5.0 ns
``rp_*``, on ``reg_clk``        5.0 ns each way                 5.0 ns each way
``scan_in``, ``scan_out``       false path, since ``scan_en``   5.0 ns each way
                                is 0
``scan_en``                     case analysis 0                 case analysis 1
Crossings and reset inputs      1.0 ns maximum, no hold check   same
Driver and load at each port    ``BUFx2_ASAP7_75t_R``, 5 fF     same
==============================  ==============================  ==================

Port delays count from the mean clock arrival at the port registers. Setup is
signed off at SS (0.63 V, 100 C) and hold at SS and FF, with 5% on-chip
variation on cells and nets, early and late, and 10% on the macros (section 5).
The ASAP7 SDCs are written in ps and fF. Each exception carries a comment with
its reason. The bank's SDCs set its clock in the same way, and the budgets of
its ports follow section 12.7.

The SDC that the flow repairs with is the ``func`` SDC without the case
analysis on ``scan_en``. With the test enable held at 1, OpenSTA passes no
clock edge through an ASAP7 clock gate, and the flow would never see the shift
paths of gated flops for hold repair (Caddo-ACL Design Review, R7). The same
cause leaves gated registers untimed in the ``shift`` sign-off run of OpenSTA.
The ``signoff`` command times gated registers itself. The project's flow check
(``scripts/check_flow.tcl``) holds each placed level, under the SDC that the
flow repairs with, to a clock at every register and no unconstrained endpoint
(Caddo-ACL Design Review, R9).

9.2 Limits
----------

The targets below are the specification's limits. The sign-off limits files
hold them, and none is relaxed.

=================================  ===========================================================
Target                             Limit
=================================  ===========================================================
Core clock                         1.0 GHz at SS, 0.63 V, 100 C
Register port clock                100 MHz, asynchronous to the core clock
Scan shift                         100 MHz
Setup uncertainty                  30 ps
Hold uncertainty                   8 ps, held at SS and FF
Key input delay                    450 ps
Result output delay                400 ps
Register port delays               5 ns each way
Key-to-result latency              at most 10 cycles
Sustained lookup rate              7 lookups in 8 cycles
Bank utilization                   53%
Channels between banks             at most 12 um
Signal routing layers              M1 to M6 in the bank and M1 to M7 at the top, with M8 and
                                   M9 for power only
SLVT cells                         at most 32% of the cells at each level, LVT unrestricted
Static IR drop                     3% per rail at 1.25 times peak power, in the routed top
                                   with all eight banks
=================================  ===========================================================

10. Floorplan
=============

10.1 Top level
--------------

The block is a strip of 1,580 x 308 um between the parser to the north
and the action stage to the south. The banks sit in two rows of four along a
central spine about 34 um high, with channels of 10 um between the banks of a
row, within the limit of 12 um. The north row holds ``u_bank0`` to ``u_bank3``
from west to east and is mirrored about the x axis, so that its pins face the
spine. The south row holds ``u_bank4`` to ``u_bank7`` unmirrored. Each bank
column thus has a north and a south bank whose pins face each other across the
spine. The bank is hardened once and placed eight times.

::

                 key pins (M7)       clk, rst_n       key pins (M7)
         +-------------+-------------+-------------+-------------+
         |   u_bank0   |   u_bank1   |   u_bank2   |   u_bank3   |  north row, mirrored
         +-------------+-------------+-------------+-------------+
  rp_*,  |     spine: broadcast, merge, tables, planner, clock     |
  scan   +-------------+-------------+-------------+-------------+
         |   u_bank4   |   u_bank5   |   u_bank6   |   u_bank7   |  south row
         +-------------+-------------+-------------+-------------+
                                result pins (M7)

With the banks centred, the bank columns start at about x = 15, 405, 795 and
1,185 um, the south row spans y = 2 to 137 um, the spine 137 to 171 um and the
north row 171 to 306 um. The top's cells are placed in the spine and the end
margins, with the register port logic and both crossings at the west end.

10.2 Bank
---------

In the bank's frame the spine edge is north, and the bank is 380 x 135 um
(section 12.1). The 16 chunk SRAMs form one row along the south edge as 8 facing
pairs, and pair k holds chunk SRAMs 2k and 2k+1 from west to east. The west
macro of a pair is placed S and the east macro FS, so that the pins of both,
which are all on one side on M4, face the 14 um pin channel between them, and
their read-data ends face north toward the logic strip. The backs of
neighbouring pairs abut.

The logic strip, about 50 um high, runs along the north edge. The entry SRAM
sits at its centre with its read-data end toward the spine edge, and the AND
levels above the first, the encoder and the valid bits sit around it. The row
capture flops and the first AND level are placed in the pin channels next to
the read-data pins, and the row hold register next to the write-data pins.

10.3 Pins
---------

The pins of both levels are placed as listed below. All are two routing tracks
or more apart.

=======  ===================================  =====  ======  =====  ==================================================
Level    Pins                                 Count  Edge    Layer  Place
=======  ===================================  =====  ======  =====  ==================================================
top      ``key_valid``, ``key_ready``,        138    north   M7     two groups over ``u_bank1`` and ``u_bank2``,
         ``key_tag``, ``key_data``                                  about 40 um either side of the centre, between the
                                                                    M7 straps
top      ``clk``, ``rst_n``                   2      north   M7     centre
top      ``res_*``                            36     south   M7     centre, between the M7 straps
top      ``rp_*``, ``reg_clk``,               77     west    M4     at the spine
         ``reg_rst_n``
top      ``scan_en``, ``scan_in``,            19     west    M4     at the spine
         ``scan_out``
bank     all signal pins, ``clk`` included    299    north   M5     each chunk's key bits in front of its macro pair,
                                                                    the other pins about the centre, ``clk`` at the
                                                                    middle of the edge
bank     ``VDD``, ``VSS``                     2      face    M6     the M6 straps over the whole bank
=======  ===================================  =====  ======  =====  ==================================================

The key pins reach the key input register at the spine centre on M7, across
the north row, which uses no M7 for signals.

10.4 Clock distribution
-----------------------

``clk`` enters at the north centre and drops to the spine centre. The clock
tree builder makes one tree for the top's registers and clock gates, with the
clock wires estimated on M5, while the eight bank clock pins are held off it.
The tree splits at the spine centre into a west and an east trunk, each a
chain of repeaters along the spine to a hub near the middle of its half.

Each bank hangs on the hub of its half through a chain of BUFx12 at most
100 um apart, along the spine to its clock pin at the middle of its spine
edge. A bank's flops see ``clk`` at its pin plus the bank's own insertion
delay (about 320 ps at SS, from the bank's views), so the top's registers of
each half hang on the hub behind a pad of buffers that brings them level
with the latest bank, and a bank that then leads its half gets delay buffers
at the head of its chain. The clock gates' tree of the tables hangs on the
root path and gets a pad of its own, set on the mean of its registers. A
bank and its half's broadcast and merge registers thus share the root and
the whole trunk, and only the bank's chain and insertion and the top's pad
and branches differ under OCV.

The builder clusters sinks by place but can leave a leaf buffer, or a
register, far from the cell that drives it, reached through its own
clock-net repair buffers. Such long clock nets extract up to 27 ps a stage
away from their estimate at SS. Every leaf buffer more than 60 um
from its driver therefore moves onto a branch net whose driver stands within
60 um, where one with a fitting arrival exists. Every register more than
45 um from the cell that drives its clock moves onto the nearest leaf of
its own clock domain within 45 um, or, where there is none, onto a copy of
its leaf buffer placed beside it on the same input net. Repair buffers left
without a load are removed. The broadcast and merge registers of each half
stand at the spine centre, where both halves' trees end, and each of them
that the builder hung on the other half's tree moves onto a leaf of its own
half within 80 um, so that it shares the trunk with its half's banks.

Below the pads, each leaf whose registers lead the upper quarter of their
group (a hub or the gates' tree) by more than half a buffer delay gets
BUFx4 delay buffers at its input, so that the arrivals close up from below
towards the latest leaves.

On the routed top, the ECO stage reads the extracted arrivals. A leaf whose
port registers of ``clk`` lead the mean arrival of the top's registers by
more than 40 ps takes BUFx4 delay buffers at its input, one for each 24 ps
of their mean lead, and a port register that trails the mean by more than
40 ps moves onto the leaf of its own clock domain within 45 um whose
registers are nearest the mean, at most four onto one leaf. The 10 ps left
of the port skew limit cover the routing of the changed nets. The output
register of the core reset synchronizer, which launches into over 800 ps
of control logic across the strip, moves onto the earliest leaf within
45 um that does not lead the mean by more than 40 ps, since it also counts
as a port register.

``reg_clk`` enters at the west edge and has a tree of its own for the
``reg_clk`` flops at the west end of the spine.

11. Power grid
==============

11.1 Layers
-----------

The grid uses the layers listed below at each level.

=====  =================  ==========  =============================================================
Level  Layer              Direction   Use
=====  =================  ==========  =============================================================
bank   M1, M2             horizontal  rails along the cell rows
bank   M5                 vertical    straps over the whole bank, macros included, which meet the
                                      macros' M4 supply pins
bank   M6                 horizontal  straps over the whole bank, which are its supply pins
top    M1, M2, M5, M6     as bank     the bank's pattern, for the top's cells
top    M7                 vertical    straps over the whole die, which meet the banks' M6 pins
top    M8                 horizontal  straps over the whole die
top    M9                 vertical    one strap under each bump column
=====  =================  ==========  =============================================================

Strap widths and pitches are set by the rule of section 12.6, and the
Caddo-ACL Grid Note lists them with the drop of each rail. The pin channels
of the bank carry two more M5 pairs than the pitch over the macros gives,
because their capture flops, clock buffers and hold buffers drew the bank's
worst drop through the M2 to M5 via stacks (run bank_signoff_1). No strap is
removed to make room for routing.

11.2 Bumps
----------

Bumps sit on a 50 um pitch over the whole block, in north-south columns that
alternate between ``VDD`` and ``VSS``. Each rail thus has a bump every 50 um
along a column and a column every 100 um. Over 1,580 x 308 um this gives
32 columns of 6 bumps, 96 for each rail. Each bump is a 20 um pad
over its M9 strap, and the IR analysis feeds each rail at points spread over
its pads. The grid note reports the drop against this bump map.

11.3 Peak power
---------------

Peak load is back-to-back random-key lookups while a move chain runs, in which
all macros read or write in each cycle. The entry SRAM is enabled for a lookup
only when the lookup hits, so the workload counts every lookup as a hit.

The sign-off power and drop checks count each SRAM at its own Liberty power,
about 2.82 mW at 1.0 GHz with an access in every cycle (1.345 pJ on each
clock edge, and leakage). That is above the 2.0 mW of a ``fakeram_256x128``
and the 0.8 mW of a ``fakeram7_128x64`` that the grid must carry, so every
drop is judged at or above peak. The following table gives the peak power
at that count, at the typical corner, from the power check of the bank's
workload run in run signoff_run_1 (on the bank of run bank_eco_3) and of the
top's in run signoff_run_4.

===============================  =============  =======  =============
Item                             Count          Each     Total
===============================  =============  =======  =============
``fakeram_256x128``              128            2.82 mW  361.4 mW
``fakeram7_128x64``              8              2.83 mW  22.6 mW
Logic of the banks               8 banks        21.0 mW  167.6 mW
Logic of the top                 1                       15.3 mW
Block at peak                                            about 567 mW
Block at 1.25 times peak                                 about 708 mW
===============================  =============  =======  =============

A bank draws 68.9 mW, 48.0 mW of it in its macros. At 0.70 V the block draws
about 810 mA at peak, or about 8.4 mA for each of the 96 bumps of a rail, and
about 1.2 W/mm2 over the strip. At the specification's macro figures alone the
block would draw about 445 mW. Each bank counts at the top with the power of
its testbench's workload run, which is the bank's peak pattern (Caddo-ACL
Design Review, R8).

12. Derivations
===============

12.1 Bank outline
-----------------

The bank's width is set by its macros. Eight pairs of two 16.72 um macros with
a 14 um channel take 379.5 um, so the width is about 380 um. The height is the
84 um of the chunk SRAMs plus the logic strip, and the logic strip follows
from the utilization of 53%, which counts the macros with the cells. The cell
area is estimated in the following table.

===========================================================================  ===============
Part                                                                         Area
===========================================================================  ===============
5,040 scan flops, the flop count of the RTL                                  about 1,870 um2
2,048 bit-replace multiplexers                                               about 270 um2
Hold buffers at 2,281 macro inputs (section 12.5)                            500 to 830 um2
All cells after routing, with the AND tree, encoder, control and clock tree  about 3,500 um2
===========================================================================  ===============

The flop count is that of the RTL, and the areas are estimates. The total is
checked at the first synthesis (section 12.7).

The macros cover 16 x 1,404.5 + 361.2 = 22,833 um2. At 53% the core needs
(22,833 + 3,500) / 0.53 = 49,690 um2, which at 380 um wide is 131 um high, and
leaves a logic strip of about 47 um. The earlier outline of 380 x 126 um would
have reached about 55% (Caddo-ACL Design Review, R4).

At RTL freeze the outline was set again from the routed cell area, keeping the
width and changing only the height of the logic strip. The routed bank of run
bank_final_1 holds 4,127 um2 of standard cells, taps included, against the
3,500 um2 of the estimate, and reached 54.4% on 380 x 131 um. At 53% the core
needs (22,833 + 4,127) / 0.53 = 50,868 um2. The core is 379.57 um wide, so it
is 134.0 um high, which rounds up to 498 rows of 0.27 um (134.46 um). With one
row below the core and a small margin above it, the bank is 380 x 135 um
(2.8:1), and its logic strip is about 50 um high. The utilization of the
routed bank on this outline is measured by the project's target check and
stated in the README.

The pin channels are 14 um wide. Each holds 256 capture flops, 256 hold flops,
256 bit-replace multiplexers, 128 gates of the first AND level and the hold
buffers of two macros, about 300 um2 of its 1,176 um2, which leaves room for
the wiring of the 2 x 267 macro signal pins.

12.2 Strip and spine
--------------------

Four banks of 380 um and three channels of 10 um take 1,550 um, and end
margins of about 15 um give the strip length of 1,580 um. Two banks of 135 um
and the spine of 34.02 um (126 rows) take 304.02 um. A south margin of 1.89 um
(7 rows) and a north margin of 2.09 um give 308 um. The strip is 1,580 x 308
um, or 5.1:1, and follows the bank outline of section 12.1.

The spine's height is set by the wiring along it, not by its cells. Each bank
takes 218 signals from the top and returns 71. Of the 218, the key and valid
flag (129) come from the broadcast register of its half and the other 89 from
the bank's own registers, which sit near its pins and take the decoded
operation, the slot fields and the words from nets along the half (section
4.1). Next to the centre the spine carries to one half the key and valid flag,
the decoded strobes of its four banks and the slot fields (about 180 wires),
the half's merged result (28), the column and entry word in each direction
(2 x 46), and scan and reset, about 310 long wires. The 34 um spine
holds about 700 M4 and 530 M6 tracks, about 1,000 after the straps, so these
wires use about a third. That leaves room for the clock trunk, the drops to the
2 x 299 bank pins of each column, and the top's cells. At the bank's area per
cell the top's 14,000 cells take about 2,100 um2, under 5% of the spine. The
use of the spine's tracks is checked at the first global route of the top.

12.3 Pins against edges
-----------------------

The track pitch is 48 nm on M4 and M5 and 64 nm on M6 and M7, so a pin with a
free track on each side takes 96 nm on M4 and M5 and 128 nm on M6 and M7.

- North edge. The 138 key pins with ``clk`` and ``rst_n`` make 140 pins. A
  10 um channel holds 156 M7 tracks, and a strap pair takes about 20, so 136
  remain, fewer than 140 even at one track apart (Caddo-ACL Design Review, R5).
  Over ``u_bank1`` and ``u_bank2`` each group of 69 key pins takes 8.8 um, and
  it is placed in the gaps between M7 straps about 40 um either side of the
  centre.
- South edge. The 36 result pins take 4.6 um and fit over the central channel
  beside the straps.
- West edge. The 96 register port, clock, reset and scan pins take 9.2 um of M4
  within the 34 um of the spine's end.
- Bank spine edge. The 299 bank pins take 28.7 um of M5 along the 380 um edge.

12.4 Latency budget
-------------------

The latency is 10 cycles (section 2), which is the limit. Each stage must
also fit one cycle at SS. The following table gives, for the path that ends at
each edge, the fixed part of the cycle, its clock OCV and its longest wire.
The fixed parts are estimates from the kit's SS Liberty and the macros'
typical view: about 70 ps from clock to output and 25 ps of setup for a
flop, 240 ps from clock to output and 55 ps of setup for a macro, with the
10% derate taken on both, and 30 ps of uncertainty.

=====  =============================================  ==========  =========  ============  =============
Edge   Path                                           Fixed part  Clock OCV  Rest          Longest wire
=====  =============================================  ==========  =========  ============  =============
0      key pins to key input register                 505 ps      105 ps     390 ps        175 um
1      key input register to broadcast register       125 ps      37 ps      838 ps        390 um
2      broadcast register to bank input register      125 ps      66 ps      809 ps        385 um
3      bank input register to chunk SRAM address      155 ps      40 ps      805 ps        130 um
4      chunk SRAM to row capture register             295 ps      29 ps      676 ps        40 um
5      row capture register, AND, match register      125 ps      31 ps      844 ps        210 um
6      match register, encoder, entry SRAM address    155 ps      21 ps      824 ps        short
7      entry SRAM to bank output register             295 ps      41 ps      664 ps        30 um
8      bank output register, four-way first hit,      125 ps      65 ps      810 ps        200 um
       half merge register
9      half merge register, two-way pick, output      125 ps      13 ps      862 ps        390 um
       register
out    output register to ``res_*`` pins              500 ps      104 ps     396 ps        135 um
=====  =============================================  ==========  =========  ============  =============

The clock OCV is the 5% derate on the parts of the launch and capture clock
paths that the two do not share, which the timer does not credit back. It
was measured at SS on the worst path of each edge with the banks timed flat
in the top (run signoff_run_4, with the bank of run signoff_run_3), and it
comes out of the rest. A stage at a port takes the clock of the register
that the port delays count from. Edges 2 and 8 carry 65 and 66 ps, since
each bank hangs on the hub of its half and shares the root and the half's
trunk with the broadcast and merge registers of that half (section 10.4;
45 to 48 ps of CRPR credit). Edge 0 and the outputs carry 104 and 105 ps,
because their paths run between the port delays' reference register and the
key input or output registers, which share only the root of the tree (14 ps
of credit). The worst paths of edges 1 and 9 share more of the tree (78 and
100 ps of credit) and carry 37 and 13 ps. Edges 3 to 7 lie inside a bank and
carry 21 to 41 ps. When the far bank
columns took ``clk`` at the port (run flat_timing_3), edges 2 and 8 carried
about 100 ps and the centre edges about 60. The figures on the SRAM edges
rest on the macros' typical view and are estimates.

The fixed part of edge 0 and of the outputs includes the port delay. The
hold buffers at the macro inputs take about 60 to 130 ps of the rest at edges
3 and 6 (section 12.5). With the whole merge in one stage, the path from the
bank output registers to the output register ran from the pins of ``u_bank0``,
``u_bank3``, ``u_bank4`` and ``u_bank7`` to the spine centre, about 590 um,
through the eight-way first hit and the select of the result, and it missed by
about 330 ps at the first placement of the top. The spare stage that was kept
in reserve for this path is therefore used. A register at the middle of each
half takes the four-way merge at edge 8, and the two-way pick follows at edge
9, with one more stage in the tag delay line. No stage is left in reserve. The
column bus has a register in each half for the same reason (section 4.7),
which does not add to the latency.

12.4.1 Bank port budgets
~~~~~~~~~~~~~~~~~~~~~~~~

The bank's constraints give the top 600 ps of each cycle at every bank port,
as the latest input arrival and as the output delay, and no time at the
early end. Both count from the clock at the bank's reference register, the
register nearest its mean clock arrival (section 9.1). The bank's own
sign-off run (run signoff_run_1, on the bank of run bank_eco_3) puts that
clock 356.2 ps after the bank's ``clk`` pin at SS and 227.8 ps at FF. Seen
from the ``clk`` pin at SS, an input may arrive until 956.2 ps after the
clock edge and must not change before 356.2 ps, and an output must reach the
pin within 756.2 ps of the edge that launched it.

The bank's timing views give each data and scan input a slew limit of
80 ps (``max_transition``), which the top's repair and its sign-off hold the
wires into the bank to at every corner. The views' setup and hold figures at
an input are single numbers, taken with a sharp edge at the pin, and the
bank's own run drives its inputs from the BUFx2 of its constraints, so a
slower edge adds delay inside the bank that only flat timing sees. Without
the limit the top brought up to 930 ps of slew to the key pins of the far
banks, through about 230 um of unbuffered wire (run top_eco_4), which cost
about 300 ps of wire and 100 ps inside the bank (run flat_timing_4). The
clock pin is held by the clock slew limit of the top's tree instead.

Section 12.7 sets the top's share from the top's own arrival and required
times at the bank pins. They were taken with the banks timed flat in the top
(run signoff_run_4, with the bank of run signoff_run_3). For each pin group
and bank the check takes the path with the least slack through the group's
pins and splits the time at the bank pin into the lines below, and a group
takes the figure of its worst bank. The net across the bank edge is counted
with the top. The times are taken at the first cell inside the bank on the
way in and at the bank's output driver on the way out. The tables are printed
by ``scripts/port_budget_tables.py`` from the flat timing summaries.

- Capture terms, for an output: the period less the uncertainty and the
  setup time of the top register, or for hold the uncertainty and the hold
  time.
- Clock skew: the clock arrival at the top register (for a top port, the
  register that the port delays count from) less that at the bank's ``clk``
  pin, each taken midway between late and early.
- Data: clock to output and wire from the top register to the bank, or from
  the bank's output driver to the top register.
- Clock OCV: the 5% derate on the parts of the two clock paths that the top
  register and the bank's ``clk`` pin do not share, less the timer's credit
  for the part they do.

An input's latest arrival is the skew plus the data plus the clock OCV. An
output's required time is the capture terms plus the skew, less the data and
the clock OCV. For hold the clock OCV changes sign. The functional groups at
SS are derived for setup in the following table (times in ps; ``rst_n`` is
the bank's core reset input).

.. Printed by scripts/port_budget_tables.py from run signoff_run_4

===================  ==========  ==========  ===========  ============  ===========  ============  ============
Line                 ``lk_`` in  ``up_`` in  ``col_`` in  ``rst_n`` in  ``up_`` out  ``col_`` out  ``hit_`` out
===================  ==========  ==========  ===========  ============  ===========  ============  ============
Worst bank           u_bank4     u_bank0     u_bank3      u_bank6       u_bank7      u_bank0       u_bank3
Capture terms                                                           947.5        949.8         940.1
Clock skew           373.3       360.4       339.1        326.3         320.9        298.9         318.0
Data                 505.6       452.9       298.3        311.1         761.0        644.9         671.0
Clock OCV            51.6        52.9        52.2         53.7          53.8         77.4          51.6
Arrival or required  930.5       866.2       689.6        691.1         453.6        526.5         535.4
Bank budget          956.2       956.2       956.2        956.2         756.2        756.2         756.2
Margin               25.7        90.0        266.6        265.1         -302.6       -229.7        -220.7
===================  ==========  ==========  ===========  ============  ===========  ============  ============

The hold derivation at SS and FF is given in the following table, with the
earliest input arrival and the earliest time at which an output may change
(times in ps).

================  ==========  ==========  ===========  ============  ===========  ============  ============
Line              ``lk_`` in  ``up_`` in  ``col_`` in  ``rst_n`` in  ``up_`` out  ``col_`` out  ``hit_`` out
================  ==========  ==========  ===========  ============  ===========  ============  ============
SS worst bank     u_bank7     u_bank7     u_bank7      u_bank5       u_bank1      u_bank1       u_bank2
SS capture terms                                                     -7.9         16.3          -1.5
SS clock skew     317.6       290.9       291.7        333.0         357.5        358.5         359.7
SS data           88.5        77.6        107.9        242.6         114.3        59.9          29.8
SS clock OCV      53.2        52.8        52.8         53.5          52.9         53.0          53.5
SS earliest time  352.9       315.7       346.8        522.1         288.2        367.9         381.9
SS bank budget    356.2       356.2       356.2        356.2         356.2        356.2         356.2
SS margin         -3.3        -40.5       -9.4         165.9         68.0         -11.7         -25.7
FF worst bank     u_bank7     u_bank7     u_bank5      u_bank0       u_bank1      u_bank2       u_bank2
FF capture terms                                                     9.9          14.1          3.0
FF clock skew     163.9       158.1       167.0        188.0         211.6        207.9         201.3
FF data           45.7        46.1        49.1         134.8         86.8         26.0          20.4
FF clock OCV      34.8        35.3        50.3         34.2          34.6         34.1          33.8
FF earliest time  174.8       168.9       165.7        288.7         169.3        230.1         217.7
FF bank budget    227.8       227.8       227.8        227.8         227.8        227.8         227.8
FF margin         -52.9       -58.9       -62.0        60.9          58.4         -2.3          10.1
================  ==========  ==========  ===========  ============  ===========  ============  ============

The scan group is timed in ``shift``, where the top's scan ports take 5 ns of
the 10 ns period and feed the bank scan inputs directly. The data of the
scan inputs includes that port delay. The derivation is given in the
following table (times in ps).

===============  ============  =============  ===========  ============
Line             SS setup, in  SS setup, out  SS hold, in  SS hold, out
===============  ============  =============  ===========  ============
Worst bank       u_bank3       u_bank6        u_bank0      u_bank4
Capture terms                  9948.1                      15.7
Clock skew       358.2         332.3          338.7        373.1
Data             5890.5        303.5          67.1         1.0
Clock OCV        86.4          85.6           87.2         51.6
Time at the pin  6335.1        9891.4         318.7        439.4
Bank budget      956.2         9756.2         356.2        356.2
Margin           -5378.9       135.2          -37.5        -83.2
===============  ============  =============  ===========  ============

At FF the scan inputs arrive 71.1 ps before the budget and the scan
outputs must hold 21.8 ps past it.

At SS the clock OCV of every functional group but the column outputs is 52
to 54 ps, because each bank hangs on the hub of its half and shares the root
and the half's trunk with the top registers that it talks to (section 12.4;
45 to 48 ps of CRPR credit). The column outputs carry 77 ps, because their
worst path runs from ``u_bank0`` to a column bus register (bit 3 of
``u_col_bus.half_column``) that shares only the root with the bank's clock.
The key inputs arrive 25.7 ps before the budget (75.9 ps after it in run
flat_timing_3, when the far bank columns took ``clk`` at the port), and the
update, column and reset inputs 90 to 267 ps before it. At the outputs the
top needs the data 221 to 303 ps before the budget lets the bank deliver it,
because the read-data, column and result nets run for up to 761 ps to the
registers at the middle of each half. The flat paths from the bank outputs
still pass (14.0 ps at worst, from ``up_rdata[8]`` of ``u_bank7``), since the
bank's output registers launch well before the budget's limit. For hold, the
key, update and column inputs change up to 40.5 ps before the budget's
earliest time at SS and 62.0 ps at FF, so the bank's own hold check assumes a
later change than the top delivers. The reset input changes after it. The
column outputs must hold up to 11.7 ps past the reference clock at SS and
2.3 ps at FF, and the result outputs 25.7 ps at SS. The read-data outputs
meet the budget's 0 ps at both corners, and the result outputs at FF.

The budgets that follow from these figures by the rule of section 12.7 are
listed below, as port delays of the bank's constraints counted from its
reference register. Each maximum is the top's time at SS rounded up to
10 ps, and each minimum covers the larger shortfall of SS and FF, rounded
out to 10 ps. The constraints still hold 600 ps and 0 ps. A change needs new
runs of both levels and of the flat check.

=========  ====  ========  =============  ========================================
Group      Edge  Now (ps)  Proposed (ps)  Figures
=========  ====  ========  =============  ========================================
``lk_``    in    600 / 0   580 / -60      574.3, hold -3.3 at SS and -52.9 at FF
``up_``    in    600 / 0   510 / -60      510.0, hold -40.5 at SS and -58.9 at FF
``col_``   in    600 / 0   340 / -70      333.4, hold -9.4 at SS and -62.0 at FF
``rst_n``  in    600 / 0   340 / 0        334.9, hold +165.9 at SS and +60.9 at FF
``up_``    out   600 / 0   910 / 0        902.6, hold +68.0 at SS and +58.4 at FF
``col_``   out   600 / 0   830 / -20      829.7, hold -11.7 at SS and -2.3 at FF
``hit_``   out   600 / 0   830 / -30      820.7, hold -25.7 at SS and +10.1 at FF
``scan_``  in    600 / 0   5980 / -80     5978.9, hold -37.5 at SS and -71.1 at FF
``scan_``  out   600 / 0   470 / -90      464.8, hold -83.2 at SS and -21.8 at FF
=========  ====  ========  =============  ========================================

With these budgets the bank's own run would give the key inputs 20 ps more
and the update, column and reset inputs 90 to 260 ps more, and would keep
90 to 170 ps after its reference clock for its outputs instead of 400 ps.
The bank's own run has not been timed with these budgets. The flat run passes
every path across the bank edge (``make flat-timing``), because the worst top
path and the latest bank output of a group are not on one path. One budget
for a whole group is pessimistic at the outputs.

12.5 Hold buffers at macro inputs
---------------------------------

Each fakeram input needs 50 ps of hold at all corners, taken here as 55 ps to
cover the macro derate. The fast corner binds. There a flop's clock to output is about 30 ps
and the hold uncertainty is 8 ps, and the macro's clock may arrive about 20 ps
after the driving flop's. Each input then lacks 35 to 55 ps of delay, which
takes three to five ``BUFx2`` cells at 11 to 13 ps each. The delay cells below
x1 drive are on the platform's don't-use list, so ``BUFx2`` is the hold cell.

A bank has 16 x 138 + 73 = 2,281 macro inputs, so hold repair adds about 6,800
to 11,400 buffers, or 500 to 830 um2. The buffers sit in the pin channels next
to the macro pins and at the entry SRAM. At SS they add about 60 to 130 ps to
the address and write-data paths, which the budget of section 12.4 allows for.

12.6 IR budget
--------------

Static drop is linear in current, so the limit of 3% at 1.25 times peak power
is 2.4% at peak. It is shared out as 0.8% inside the bank, from its M6 pins to
its cells and macros, and 1.6% at the top, from the bumps to the bank pins,
because the two drops add. The limits files of the two levels hold these
shares at peak power. At 0.70 V they are 5.6 mV and 11.2 mV. The grid note
reports each rail at 1.25 times peak, where the shares are 1.0% and 2.0%.

The bank gets the smaller share because its current of about 98 mA at peak
enters over M6 pins spread over its whole area, while the top carries about
810 mA from bumps 100 um apart for each rail through M9, M8 and M7 (section
11.3, at the SRAMs' Liberty power).

The strap pitches of each level are chosen by this rule. The bank's M5 and M6
pitch is the widest that keeps the bank's drop within 0.8% at the power of its
workload run, and the top's M7, M8 and M9 pitch is the widest that keeps the
drop from the bumps to the bank pins within 1.6%. Since no strap may be removed
later, the pitch over the pin channels must also leave the M5 and M6 tracks
that the row bits need there. The pitches come from the grid of the first
placement of each level and are confirmed on the routed top with all eight
banks.

12.7 Figures set by the first placement
---------------------------------------

The figures below are not fixed yet. Each comes from the first placement or
synthesis by the rule given.

==========================  ===================================  ===============================================================
Figure                      Source                               Rule
==========================  ===================================  ===============================================================
Strap widths and pitches    grid of the first placement of each  the widest pitch that meets the level's IR share at its
                            level, then the routed top           workload power and still routes (section 12.6)
Bank port budget split      first placement of the top           the top's share of each bank port path is its arrival or
                                                                 required time at the bank pin, and the bank gets the rest of
                                                                 the cycle less the uncertainty. Until then the bank's input
                                                                 and output registers sit at its pins, and its SDC gives the
                                                                 top the larger share.
Cell counts                 first synthesis, then the routed     estimates of 23,500 for a bank and 14,000 for the top, which
                            netlists                             the limits files allow to double. The bank outline follows
                                                                 the routed cell area (section 12.1).
Scan chain lengths          first synthesis                      four chains a bank balanced to within one flop, and chains 0
                                                                 to 7 through the banks
==========================  ===================================  ===============================================================

12.8 RTL freeze
---------------

The RTL is frozen with the outline of section 12.1, after the first full pass
of both levels to GDS. The changes that the runs of that pass called for are
listed below, each with the report that gave its reason. Any later change to
the RTL needs a reason of the same kind (a report, a review finding or a
failing test) and is added to this table.

=================================================  ==========================================================
Change                                             Reason
=================================================  ==========================================================
Four-way merge register in each half, the two-way  run top_place_1, -328 ps on the eight-way merge into the
pick after it, latency 10 cycles                   output register
Column bus register in each half, per-bank update  run top_place_1, -222 ps from a far bank's ``col_out`` and
fields decoded ahead of their registers            -59 ps into the update registers
Per-half broadcast and reset registers kept as     run top_place_1, synthesis merged the copies of both
modules of their own                               halves into one flop that drove all eight banks
Control reset register ``control_rst_n`` after     run top_place_2, -180 ps from the synchronizer at the
the core reset synchronizer                        spine centre into the command unit 300 um west
Copy of the command slot for the free-slot update  run top_place_2, the decode registers of the far banks
and the bank decode                                behind the command register at the west end
Control reset delayed by a 40-stage line, and a    review finding R15, a ``COMMAND`` write acknowledged
``reg_clk`` synchronizer of ``rst_n`` that holds   after the core reset had reached the command unit
off ``COMMAND`` acknowledges
``key_ready`` ANDed with the synchronized core     review finding R16, a key taken in the first cycle of a
reset                                              core reset gave no result
Entry word register's load enable from a flop      run top_signoff_6, -28.1 ps at SS from the select flop
beside it, one cycle ahead (section 4.7)           beside bank 3 through the OR of the eight selects
Update slot mark ``update_slot`` from a register   run top_final_6, -121.7 ps at SS from the reset
loaded one cycle ahead (section 6.2)               synchronizer output through the update slot decode into
                                                   the free-slot table
``RESULT`` loads ``BUSY`` ahead of a completion,   failing test, top ``+test=busy``, a command rejected
and a completion loads ``DONE`` only over          with ``BUSY`` read back as ``DONE`` once the running
``RUNNING`` (section 4.5)                          command completed
Register side's command state also cleared while   failing test, four-state reset bench, with ``rst_n``
its synchronizer of ``rst_n`` shows the core       released before the register port reset had acted, the
reset (section 4.4)                                core took a command that no ``COMMAND`` write had raised
=================================================  ==========================================================

13. Verification
================

13.1 Testbenches
----------------

The specification and a Python reference model of the Caddo-ACL Interface come
before the RTL. The top testbench is written from them, independently of the
RTL, and checks each result against its scoreboard. Its runs are selected with
``+test=``, as listed in the following table. The first row and the bank's
workload run are the runs that the limits and the power analysis read.

=========  =========================  ================================================================
Bench      Run                        Purpose
=========  =========================  ================================================================
top        ``+test=workload``         back-to-back random keys while a move chain runs. It prints
                                      ``FIGURE lookup_rate_permille N`` (results per 1,000 cycles,
                                      over a whole number of 8-cycle frames, at least 875) and
                                      ``FIGURE latency_cycles N`` (the largest latency seen, at most
                                      10), and gives the activity for power.
top        ``+test=basic``            register map, inserts without moves, ``READ``, ``DELETE``,
                                      ``EMPTY`` and ``OPCODE``
top        ``+test=chain``            a downward and an upward chain of two moves
top        ``+test=cross_bank``       moves across a bank boundary, within a half and between the
                                      halves
top        ``+test=overlap``          order within a level, and a moved rule over a slot whose old
                                      column accepted other values
top        ``+test=busy``             commands written while a chain runs, and shortly before an
                                      ``INSERT`` lands, up to its completion cycle
top        ``+test=full``             the table filled to ``FULL``, then a slot freed and refilled
top        ``+test=spread``           chains that fill and refill the slots of four banks, one run
                                      for each half
top        ``+test=core_reset``       core resets in traffic, during a chain and at each step of a
                                      ``COMMAND`` write, ``STATUS`` read back to back through ten
                                      long resets, then a key offered in every cycle around each
                                      core reset edge
top        ``+test=reg_reset``        register port resets in traffic and at each cycle of an access
top        ``+test=resets_min``       both resets at their minimum length, alone and overlapping,
                                      and a core reset started at every ``clk`` cycle of a
                                      ``COMMAND`` write with the ``reg_clk`` phase moved in each
                                      ``reg_clk`` cycle
top        ``+test=murphi``           the cases of the move-ordering model check (section 13.2)
top        ``+test=command_reset``    the ``COMMAND`` sweep of ``resets_min`` alone, outside the
                                      sign-off list
top        ``+test=key_reset``        the key sweep of ``core_reset`` alone, outside the sign-off
                                      list
top        ``+test=status_reset``     the long resets of ``core_reset`` with ``STATUS`` read back
                                      to back, alone, outside the sign-off list
top        ``+test=slot_reset``       core resets whose first cycle falls on each frame phase
                                      around an update slot, idle, with keys, and in the slots of
                                      ``DELETE``, ``READ`` and a two-move ``INSERT``, then the
                                      table checked empty, outside the sign-off list
                                      (``make sim-slot-reset``, also in CI)
bank       ``+test=workload``         the bank's power workload, with back-to-back random keys and a
                                      row read or write in every update slot
=========  =========================  ================================================================

The cases of the Caddo-ACL Design Review name the runs that cover each
finding. A short four-state simulation in Icarus (``scripts/xcheck_reset.sh``)
checks that no control output is unknown after reset, and a scan shift
simulation runs through each chain.

13.2 Move-ordering model check
------------------------------

Two Murphi models check the order in which the move engine changes the table
while lookups run, and the command hand-off between the two clocks. Both hold
each chunk cell and entry word as the identity of the rule it was written for,
and an unwritten one as undefined, so a stale, half-copied or unwritten column
or entry word is caught even where its bits happen to agree.

- ``acl_moves.m`` takes one update slot a step. Its planner follows the
  Caddo-ACL Interface, section 5.2, for ``INSERT``, ``DELETE`` and ``READ``,
  and sends one bundle of bank operations in each update slot. Where the RTL
  has a choice the model takes every one: the entry read and write may ride in
  any slot of the move, and the valid change may share the slot of the last
  row write or of the entry write, or come later. Each bank operation is
  checked against the state of its slot, and lookups, atomic between update
  slots, are checked as invariants: every present rule valid in exactly one
  slot, a valid slot holding a whole column and entry word, the winner of the
  best matching level, ranges ordered and holding their valid slots, and the
  free-slot table equal to the inverted valid bits. The landing slot must equal
  the ``INDEX`` given at acceptance. The same model runs the four-phase
  handshakes of both crossings, with synchronizers that follow after any
  delay, a core that takes any outcome, and a register port reset in any phase
  of a ``COMMAND`` write. It checks that the core takes each request at most
  once and only while the staging registers are held, and that ``STATUS``
  shows the command at its acknowledge.
- ``acl_lookup.m`` takes one ``clk`` edge a step. It runs the 8-cycle frame,
  the operation riding the key pipeline, every bank timing of the Caddo-ACL
  Interface, section 7.2, the column through three top registers, as in the RTL, and the source
  entry word through the word register. A lookup is presented in every cycle
  but the update slot and is checked at its sampling edge and again when it
  reads its entry word.

In both, every command must end within its bound of update slots, and the
planner must always be able to return to idle. Covers show that the runs reach
downward and upward moves, moves between banks, ``BUSY``, a full table, and a
register port reset with the cut request taken and not taken.

Both models are checked at the size below.

================  ========================================================================
Item              Size
================  ========================================================================
Slots             4, in 2 banks of 2
Priority levels   2, with ``B[1]`` = 0 after reset, so that level 1 owns every slot as
                  the top level of a bank does at full size
Rows              2, one chunk of one bit, so keys take 2 values
Rules             4 identities, with 3 columns ({0}, {1} and {0, 1})
================  ========================================================================

``make model`` runs both through ``model/murphi/run.sh``, which generates each
verifier with rumur, compiles it with gcc, runs it on 2 threads with deadlock
detection, and fails on a missing tool or file, a parse error, a failed
property, a crash or a run longer than 300 s (``MURPHI_LIMIT``). The target is
not part of CI, and it takes about one minute in all. Its last run gave the
counts below.

================  =========  ===========  ==========
Model             States     Rules fired  Run time
================  =========  ===========  ==========
``acl_moves``     474,568    1,924,055    35 s
``acl_lookup``    917,891    1,324,295    14 s
================  =========  ===========  ==========

The models leave out the following.

- The core and bank resets, the ``OPCODE`` rejection, ``STATUS.INTERRUPTED``,
  ``rp_rdata``, the contents of ``ENTRY`` and of ``INDEX`` beyond the landing
  slot, and ``READ`` in ``acl_lookup.m``.
- Time in the hand-off. The synchronizers follow after any delay, so the bound
  of 40 ``reg_clk`` cycles on the acknowledge is not checked. The one timing
  assumption is that a register port reset lasts until every synchronized
  level of both handshakes has settled.
- Chains. At two levels an insert makes at most one move, so chains of two or
  more moves are left to the testbench.
- Rows and chunks. Two rows of one chunk stand for 256 rows of 16 chunks,
  which are copied by the same read-modify-write.
- The key pipeline and the merge, which are fixed delays, the tag, ``res_*``
  and ``hit_*``, the time of the searches, scan and clock gating.
- Three points where the RTL differs in form. The models' register side lowers
  ``cmd_req`` when it sees ``cmd_ack``, while the RTL holds it until
  ``rp_ack``, or until it sees a core reset, so that a core reset shows as a
  falling ``cmd_ack`` or clears the request, which is then raised again. The models'
  core takes a command and decides it in one step, while the RTL loads no
  snapshot during the check, which keeps the second snapshot after the take
  showing the outcome. The RTL changes the boundary of a level passed without
  a move while the move before it runs (section 4.6), and the models at that
  move's valid change.

The RTL keeps the rules below, which settle what the interface leaves open.
The models checked each of them. For six, a copy of a model with the rule
broken gave a counterexample, and these copies are not kept in the
repository.

1. A move copies each row in two update slots: a row read in the bank of
   ``D``, and in the bank of ``S`` when that is another bank, with the column
   replace of ``D`` from the forwarded column, and in the next slot the row
   write in the bank of ``D``. The bank of ``D`` takes no other row operation
   between the two, and a bank that reads a row only to forward a column never
   writes it back (section 4.7).
2. ``up_set`` of ``D`` and ``up_clear`` of ``S`` ride in one operation and
   reach their banks in the same cycle, through update registers of equal
   depth for every bank. A valid change is never presented in a lookup cycle.
3. Every row write of the column of ``D``, and the entry write of ``D``, is
   presented no later than the update slot that sets ``D``. The RTL puts the
   entry write in the slot of the last row write and the set in the next slot.
4. The source word reaches the entry write of ``D`` through the word register
   at edge t + 6 and ``up_entry_wdata`` at edge t + 7, for the write presented
   in t + 8 (section 4.7). The word register is enabled by the entry read of
   the previous slot, never by the operation formed at the same edge.
5. The column replace of ``D`` is presented in cycle t + 5, t + 6 or t + 7 of
   its row read, that is through 1 to 3 top registers. The RTL uses t + 7.
6. A freed slot gets its next row write, column replace or entry write only in
   an update slot after the one that cleared it.
7. The free-slot table and the boundaries change when the valid-change
   operation is formed, and the next move or the landing starts in the next
   update slot. ``INDEX`` at acceptance is the lowest free slot of the range,
   else ``B[p+1]`` downward or ``B[p] - 1`` upward.
8. A move takes from 512 to 515 update slots and a landing from 512 to 514,
   depending on where the entry operations and the valid change fall. The RTL
   takes 513 for each, and one for a ``DELETE``.
9. The register side raises ``cmd_req`` only when ``cmd_req`` and the
   synchronized ``cmd_ack`` are both low, also after its own reset. The core
   takes a request only while the synchronized ``cmd_req`` is high and its own
   ``cmd_ack`` low, and copies the staging words at that edge. ``rp_ack`` of a
   ``COMMAND`` write waits for the second snapshot copied after the
   synchronized ``cmd_ack`` was seen. A register port reset keeps the staging
   registers, so a cut command is taken once or not at all.

Each counterexample became a case of the top testbench, as listed below. The
cases run with lookups of the watched rules' keys in every cycle that
``key_ready`` allows, and every result is compared with the scoreboard.

.. list-table::
   :header-rows: 1
   :widths: 36 40 24

   * - Counterexample
     - Testbench case
     - Runs
   * - Source cleared in the slot of the entry write, destination set one
       slot later (rule 2, ``acl_moves.m``)
     - T1, a move within a bank: A moves from slot 0 to 1 for a level 6
       insert, and A's key hits A with its action throughout
     - ``+test=murphi``, ``+test=chain``
   * - Landing slot set with its last row write, entry write one slot later
       (rule 3, ``acl_lookup.m``)
     - T3, a new rule seen whole: its first hit carries its index and
       action
     - ``+test=murphi``
   * - ``up_set`` one register deeper than ``up_clear`` (rule 2,
       ``acl_lookup.m``)
     - T1, and T2, a move from slot 127 to 128 across the bank boundary
     - ``+test=murphi``, ``+test=cross_bank``
   * - Source word taken at the update-slot edge (rule 4, ``acl_lookup.m``)
     - T4, two moves of rules with different actions, and every hit carries
       its own rule's action
     - ``+test=murphi``
   * - Column replace through 4 top registers (rule 5, ``acl_lookup.m``)
     - T5, a rule moved into a slot whose old rule had the complement
       value, whose key must then miss
     - ``+test=murphi``, ``+test=overlap``
   * - ``rp_ack`` after one snapshot (rule 9, ``acl_moves.m``)
     - T7, ``STATUS`` read right after each ``COMMAND`` acknowledge, at
       several phases of ``reg_clk``
     - ``+test=murphi``, ``+test=busy``

Two more cases of ``+test=murphi`` cover rules 6 and 9 beyond the
counterexamples. T6 reuses a deleted slot for another rule, and T8 starts a
register port reset of 4 cycles in each cycle of a ``COMMAND`` write, checking
that a cut command runs at most once and never with staging words written
after the reset. ``+test=reg_reset`` and ``+test=resets_min`` step the same
reset through the handshake at further lengths and phases.

13.3 Mutants
------------

The sign-off mutant check draws its mutants from the RTL of each level and runs
the level's testbench on each. One mutant of the top's control draw (number 99
in the draws of the sign-off command, version 1.6d) changes no port of
``acl_top`` and is left as a survivor. It forces the row read of bank 6 in
every update slot in which any bank reads a row. The extra read changes only
bank 6's chunk macro read data, its ``row_read`` stages, its row hold register
and its ``col_out``, and none of them reaches a port, for the following
reasons.

- Macro read data is captured for a lookup only, and a row operation never
  shares an update slot with a lookup.
- The row hold register is written back only by a row write of bank 6, which
  the update sequencer issues in the update slot right after bank 6's own read
  of the same row in the same job. A core reset returns the sequencer to idle,
  so every job starts with a read.
- ``col_out`` of bank 6 enters the column bus only when bank 6 is the source of
  a move, and bank 6 then reads the row itself before the column register
  samples it.

A simulation that ran the top and the mutated top side by side on the same
inputs through all twelve runs of the top testbench, from all-zero and
all-one start values, found no difference at any port, while the mutant made
between 512 and 44,544 extra row reads of bank 6 in each run.

A second mutant sits in the delay line of the control reset (number 23 of
the whole draw, on the RTL of commit ``57e6c0e``) and inverts stage 34 of
``u_reset.control_delay``. In a core reset the control logic then takes its
reset at the 8th ``clk`` edge after ``rst_n`` falls instead of the 43rd, and
leaves it at the 43rd, once stage 33 has cleared, while the core is still in
reset. This reopens the window of review finding R15, and the bench of that
commit did not tell it from the design, because a write acknowledged at the
first or second ``reg_clk`` edge after the fall reads ``COUNT`` 0 after the
reset either way. The early entry was not found to change any port. The
early exit does, because the command unit sends its ``RESET`` status at its
first live edge, and the Caddo-ACL Interface, section 6, holds that report
back until the fourth ``reg_clk`` edge after ``rst_n`` rises. A bound on the
entry alone would not catch the mutant, since its report leaves at the 43rd
edge, the earliest at which the design can enter reset.

The bench checks the report in every run. A ``STATUS`` read that shows
the first ``RESET`` after a core reset fails when it is acknowledged while
``rst_n`` is low or before the fourth edge, unless ``STATUS`` showed
``RESET`` already before the reset. ``+test=core_reset`` adds ten resets of
164 to 263 cycles, one started at each ``clk`` cycle of a ``reg_clk``
period. Before each, ``STATUS`` shows a rejected command, and during it
``STATUS`` is read back to back until it shows ``RESET``.
``+test=status_reset`` runs these resets alone, outside the sign-off list.

The bench was built with the Verilator flags of the sign-off bench check,
once on the design and once on a copy of the RTL with the mutant. On the
design the twelve runs of the sign-off list pass, and the first report comes
at the fourth edge at the earliest. With the mutant,
``+test=core_reset +seed=7`` fails with this first error, and the runs
``basic``, ``overlap``, ``resets_min`` and ``murphi`` fail as well::

    STATUS shows RESET at reg_clk edge 1 after rst_n rose, before edge 4

``+test=status_reset`` fails on all ten resets with each of the seeds 1 to 6,
13 and 21, with ``RESET`` shown 72.6 to 102.4 ns after ``rst_n`` fell while
it was still low. The sign-off mutant check has not been run on this bench.
