-- ============================================================================
-- acl_moves.m    Command hand-off and move engine messages
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Size
-- ----------------------------------------------------------------------------

const
  BANKS          : 2;
  SLOTS_PER_BANK : 2;
  SLOTS          : 4;
  LEVELS         : 2;
  ROWS           : 2;
  COUNT_MOD      : 2;

  -- a move takes 2 x ROWS row slots, at most two entry slots and one
  -- valid slot, and the landing write one slot fewer
  BUNDLE_LIMIT   : (LEVELS - 1) * (2 * ROWS + 3) + (2 * ROWS + 2);

type
  Slot     : 0 .. SLOTS - 1;
  Boundary : 0 .. SLOTS;
  Bank     : 0 .. BANKS - 1;
  Level    : 0 .. LEVELS - 1;
  Row      : 0 .. ROWS - 1;
  Step     : 0 .. 2 * ROWS;
  Kind     : 0 .. 2;
  Count    : 0 .. COUNT_MOD - 1;
  RuleId   : scalarset(SLOTS);
  Column   : array [Row] of boolean;

  Opcode   : enum { OP_INSERT, OP_DELETE, OP_READ };
  Result   : enum { RESULT_NONE, RESULT_DONE, RESULT_BUSY, RESULT_FULL,
                    RESULT_EMPTY, RESULT_RUNNING };
  Phase    : enum { ABSENT, INSERTING, LIVE, DELETING };
  Job      : enum { JOB_IDLE, JOB_MOVE, JOB_LAND, JOB_DELETE, JOB_READ };
  Word     : enum { WORD_NONE, WORD_LATCHED, WORD_WRITTEN };
  Access   : enum { ACCESS_IDLE, ACCESS_WAIT, ACCESS_REQUEST, ACCESS_STATUS };
  Part     : enum { PART_HANDOFF, PART_PLANNER };

  Command : record
    opcode : Opcode;
    level  : Level;
    column : Column;
    slot   : Slot;
  end;

  Status : record
    result : Result;
    active : boolean;
    count  : Count;
  end;

  -- operations of one update slot, one field group for each bank port
  Bundle : record
    row_read    : array [Bank] of boolean;
    row_write   : array [Bank] of boolean;
    row         : Row;
    forward     : boolean;
    generate    : boolean;
    column_src  : Slot;
    column_dst  : Slot;
    column_tag  : RuleId;
    entry_read  : boolean;
    read_slot   : Slot;
    entry_write : boolean;
    write_slot  : Slot;
    write_word  : RuleId;
    valid_set   : boolean;
    set_slot    : Slot;
    valid_clear : boolean;
    clear_slot  : Slot;
  end;

var
  part          : Part;

  -- banks: chunk memory cells and entry words hold the rule they were
  -- written for, so a stale or half-copied column is seen as such
  column_mem    : array [Slot] of array [Row] of RuleId;
  entry_mem     : array [Slot] of RuleId;
  valid         : array [Slot] of boolean;
  hold          : array [Slot] of RuleId;
  hold_row      : array [Bank] of Row;

  -- top tables and planner
  bound         : array [Level] of Boundary;
  free          : array [Slot] of boolean;
  job           : Job;
  command       : Command;
  command_rule  : RuleId;
  landing       : Slot;
  move_src      : Slot;
  move_dst      : Slot;
  row_step      : Step;
  word          : Word;
  word_latch    : RuleId;
  chain_level   : Level;
  chain_free    : Slot;
  chain_down    : boolean;
  bundles       : 0 .. BUNDLE_LIMIT;
  entry_reg     : RuleId;

  -- core side of the hand-off
  status        : Status;
  core_busy     : boolean;
  req_sync      : boolean;
  cmd_ack       : boolean;
  sts_req       : boolean;
  sts_ack_sync  : boolean;
  snapshot      : Status;

  -- register port side of the hand-off
  access        : Access;
  cmd_req       : boolean;
  ack_sync      : boolean;
  sts_ack       : boolean;
  sts_req_sync  : boolean;
  status_copy   : Status;
  snapshots     : 0 .. 2;
  reg_reset     : boolean;

  -- reference
  phase         : array [RuleId] of Phase;
  rule_level    : array [RuleId] of Level;
  rule_column   : array [RuleId] of Column;
  held          : boolean;
  taken         : boolean;
  expect_count  : Count;
  expect_result : Result;

-- ----------------------------------------------------------------------------
-- Geometry and ranges
-- ----------------------------------------------------------------------------

function BankOf(s : Slot) : Bank;
begin
  return s / SLOTS_PER_BANK;
end;

function RangeLow(p : Level) : Boundary;
begin
  return bound[p];
end;

function RangeHigh(p : Level) : Boundary;
begin
  if p = LEVELS - 1 then
    return SLOTS;
  end;
  return bound[p + 1];
end;

-- a slot at the start of several ranges belongs to the highest of them
function LevelOf(s : Slot) : Level;
var
  k : Level;
begin
  for p : Level do
    if RangeLow(p) <= s & s < RangeHigh(p) then
      k := p;
    end;
  end;
  return k;
end;

function AnyFree() : boolean;
begin
  return exists s : Slot do free[s] end;
end;

-- ----------------------------------------------------------------------------
-- Reference lookups
-- ----------------------------------------------------------------------------

function SlotIntact(s : Slot) : boolean;
begin
  if isundefined(entry_mem[s]) then
    return false;
  end;
  for row : Row do
    if isundefined(column_mem[s][row]) then
      return false;
    end;
    if column_mem[s][row] != entry_mem[s] then
      return false;
    end;
  end;
  return phase[entry_mem[s]] != ABSENT;
end;

function Copies(r : RuleId) : Boundary;
var
  n : Boundary;
begin
  n := 0;
  for s : Slot do
    if valid[s] & !isundefined(entry_mem[s]) then
      if entry_mem[s] = r then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

-- first-hit encoder and merge: the lowest valid slot whose column accepts
function Winner(key : Row) : Boundary;
begin
  for s : Slot do
    if valid[s] & SlotIntact(s) then
      if rule_column[entry_mem[s]][key] then
        return s;
      end;
    end;
  end;
  return SLOTS;
end;

function KindColumn(kind : Kind) : Column;
var
  c : Column;
begin
  for row : Row do
    c[row] := (kind = 2) | (kind = row);
  end;
  return c;
end;

-- ----------------------------------------------------------------------------
-- Bank ports
-- ----------------------------------------------------------------------------

procedure RowRead(b : Bank; row : Row);
begin
  for s : Slot do
    if BankOf(s) = b then
      if isundefined(column_mem[s][row]) then
        undefine hold[s];
      else
        hold[s] := column_mem[s][row];
      end;
    end;
  end;
  hold_row[b] := row;
end;

procedure ColumnReplace(s : Slot; row : Row; tag : RuleId);
begin
  if isundefined(hold_row[BankOf(s)]) then
    error "column replace with no row in the hold register";
  end;
  if hold_row[BankOf(s)] != row then
    error "column replace into the hold register of another row";
  end;
  if valid[s] then
    error "column replace into a valid slot";
  end;
  hold[s] := tag;
end;

procedure RowWrite(b : Bank; row : Row);
begin
  if isundefined(hold_row[b]) then
    error "row write with no row read";
  end;
  if hold_row[b] != row then
    error "row write of a row that the hold register does not hold";
  end;
  for s : Slot do
    if BankOf(s) = b then
      if valid[s] then
        if isundefined(hold[s]) | isundefined(column_mem[s][row]) then
          error "row write changes a valid column";
        end;
        if hold[s] != column_mem[s][row] then
          error "row write changes a valid column";
        end;
      end;
      if isundefined(hold[s]) then
        undefine column_mem[s][row];
      else
        column_mem[s][row] := hold[s];
      end;
      undefine hold[s];
    end;
  end;
  undefine hold_row[b];
end;

procedure EntryWrite(s : Slot; w : RuleId);
begin
  if valid[s] then
    error "entry write into a valid slot";
  end;
  entry_mem[s] := w;
end;

procedure ValidSet(s : Slot);
begin
  if valid[s] then
    error "valid set of a valid slot";
  end;
  if !SlotIntact(s) then
    error "valid set of a slot whose column or entry word is incomplete";
  end;
  valid[s] := true;
end;

-- lookups in this model are atomic, so the freed column and entry word
-- can be forgotten at once; the cycle model keeps them for lookups in flight
procedure ValidClear(s : Slot);
begin
  if !valid[s] then
    error "valid clear of a free slot";
  end;
  valid[s] := false;
  undefine entry_mem[s];
  for row : Row do
    undefine column_mem[s][row];
  end;
end;

-- Effects are applied in the order of their edges in the bank. The entry
-- write lands at t+4, before the first lookup that sees a set made in the
-- same slot reads its entry word at t+5, so it is applied ahead of the set.
procedure Deliver(b : Bundle; var read_word : RuleId);
begin
  for k : Bank do
    if b.row_read[k] & b.row_write[k] then
      error "row read and row write presented together";
    end;
  end;
  if b.entry_read & b.entry_write then
    if BankOf(b.read_slot) = BankOf(b.write_slot) then
      error "two entry operations presented together";
    end;
  end;

  for k : Bank do
    if b.row_write[k] then
      RowWrite(k, b.row);
    end;
  end;
  if b.entry_write then
    EntryWrite(b.write_slot, b.write_word);
  end;
  if b.valid_set then
    ValidSet(b.set_slot);
  end;
  if b.valid_clear then
    ValidClear(b.clear_slot);
  end;

  for k : Bank do
    if b.row_read[k] then
      RowRead(k, b.row);
    end;
  end;
  if b.forward then
    if isundefined(hold_row[BankOf(b.column_src)]) then
      error "column forward with no row read in the source bank";
    end;
    if hold_row[BankOf(b.column_src)] != b.row then
      error "column forward from another row";
    end;
    if !valid[b.column_src] then
      error "column forward from a free slot";
    end;
    ColumnReplace(b.column_dst, b.row, hold[b.column_src]);

    -- a source bank that only forwards never writes its row back
    if BankOf(b.column_src) != BankOf(b.column_dst) then
      for s : Slot do
        if BankOf(s) = BankOf(b.column_src) then
          undefine hold[s];
        end;
      end;
      undefine hold_row[BankOf(b.column_src)];
    end;
  end;
  if b.generate then
    ColumnReplace(b.column_dst, b.row, b.column_tag);
  end;

  if b.entry_read then
    if !valid[b.read_slot] then
      error "entry read of a free slot";
    end;
    read_word := entry_mem[b.read_slot];
  end;
end;

-- ----------------------------------------------------------------------------
-- Planner
-- ----------------------------------------------------------------------------

procedure ClearPlan();
begin
  undefine move_src;
  undefine move_dst;
  undefine word_latch;
  row_step := 0;
  word := WORD_NONE;
end;

-- walk the chain to the next level that needs a move, or land
procedure PlanNext();
var
  done : boolean;
begin
  ClearPlan();
  done := false;
  while !done do
    if chain_level = command.level then
      job := JOB_LAND;
      move_dst := chain_free;
      done := true;
    elsif chain_down then
      if bound[chain_level] < chain_free then
        job := JOB_MOVE;
        move_src := bound[chain_level];
        move_dst := chain_free;
        done := true;
      else
        bound[chain_level] := bound[chain_level] + 1;
        chain_level := chain_level - 1;
      end;
    else
      if bound[chain_level + 1] - 1 > chain_free then
        job := JOB_MOVE;
        move_src := bound[chain_level + 1] - 1;
        move_dst := chain_free;
        done := true;
      else
        bound[chain_level + 1] := bound[chain_level + 1] - 1;
        chain_level := chain_level + 1;
      end;
    end;
  end;
end;

procedure StartInsert();
var
  p        : Level;
  found    : boolean;
  fd       : Boundary;
  fu       : Boundary;
  has_down : boolean;
  has_up   : boolean;
begin
  p := command.level;
  found := false;
  for s : Slot do
    if !found & free[s] & RangeLow(p) <= s & s < RangeHigh(p) then
      found := true;
      chain_level := p;
      chain_free := s;
      landing := s;
    end;
  end;

  if !found then
    has_down := false;
    has_up := false;
    for s : Slot do
      if free[s] & s >= RangeHigh(p) & !has_down then
        has_down := true;
        fd := s;
      end;
      if free[s] & s < RangeLow(p) then
        has_up := true;
        fu := s;
      end;
    end;
    assert has_down | has_up "insert with no free slot";

    chain_down := has_down;
    if has_down & has_up then
      chain_down := fd - RangeHigh(p) + 1 <= RangeLow(p) - fu;
    end;
    if chain_down then
      chain_free := fd;
      chain_level := LevelOf(fd);
      landing := RangeHigh(p);
    else
      chain_free := fu;
      chain_level := LevelOf(fu);
      landing := RangeLow(p) - 1;
    end;
  end;

  PlanNext();
end;

procedure Complete();
begin
  job := JOB_IDLE;
  ClearPlan();
  undefine command;
  undefine command_rule;
  undefine landing;
  undefine chain_level;
  undefine chain_free;
  undefine chain_down;
  bundles := 0;
end;

-- after a move the vacated source is the next free slot of the chain
procedure MoveDone();
begin
  free[move_dst] := false;
  free[move_src] := true;
  chain_free := move_src;
  if chain_down then
    bound[chain_level] := bound[chain_level] + 1;
    chain_level := chain_level - 1;
  else
    bound[chain_level + 1] := bound[chain_level + 1] - 1;
    chain_level := chain_level + 1;
  end;
  PlanNext();
end;

-- ----------------------------------------------------------------------------
-- Initial states
-- ----------------------------------------------------------------------------

-- The hand-off and the planner meet only where the core takes a command and
-- where it completes. Each is checked against an open model of the other,
-- so the two state spaces add instead of multiplying: the hand-off against
-- a core that takes any outcome and completes after any delay, the planner
-- with a command arriving in any update slot in which it is idle.

procedure ResetAll();
begin
  for s : Slot do
    undefine entry_mem[s];
    valid[s] := false;
    free[s] := true;
    undefine hold[s];
    for row : Row do
      undefine column_mem[s][row];
    end;
  end;
  for k : Bank do
    undefine hold_row[k];
  end;
  for p : Level do
    bound[p] := 0;
  end;

  job := JOB_IDLE;
  undefine command;
  undefine command_rule;
  undefine landing;
  undefine chain_level;
  undefine chain_free;
  undefine chain_down;
  ClearPlan();
  bundles := 0;
  undefine entry_reg;

  undefine status;
  undefine core_busy;
  undefine req_sync;
  undefine cmd_ack;
  undefine sts_req;
  undefine sts_ack_sync;
  undefine snapshot;
  undefine access;
  undefine cmd_req;
  undefine ack_sync;
  undefine sts_ack;
  undefine sts_req_sync;
  undefine status_copy;
  undefine snapshots;
  undefine reg_reset;

  for r : RuleId do
    phase[r] := ABSENT;
    undefine rule_level[r];
    undefine rule_column[r];
  end;
  undefine held;
  undefine taken;
  undefine expect_count;
  undefine expect_result;
end;

startstate "hand-off after both resets"
begin
  ResetAll();
  part := PART_HANDOFF;
  status.result := RESULT_NONE;
  status.active := false;
  status.count := 0;
  core_busy := false;
  req_sync := false;
  cmd_ack := false;
  sts_req := false;
  sts_ack_sync := false;
  access := ACCESS_IDLE;
  cmd_req := false;
  ack_sync := false;
  sts_ack := false;
  sts_req_sync := false;
  snapshots := 0;
  reg_reset := false;
  held := false;
  taken := false;
end;

-- empty table, top level owns every slot
startstate "planner after core reset"
begin
  ResetAll();
  part := PART_PLANNER;
end;

-- ----------------------------------------------------------------------------
-- Register port: command request
-- ----------------------------------------------------------------------------

rule "driver writes COMMAND"
  part = PART_HANDOFF & access = ACCESS_IDLE & !reg_reset
==>
begin
  access := ACCESS_WAIT;
end;

rule "register side raises request"
  part = PART_HANDOFF & access = ACCESS_WAIT & !cmd_req & !ack_sync & !reg_reset
==>
begin
  cmd_req := true;
  held := true;
  taken := false;
  access := ACCESS_REQUEST;
end;

rule "register side sees acknowledge"
  part = PART_HANDOFF & access = ACCESS_REQUEST & ack_sync & !reg_reset
==>
begin
  assert taken "acknowledge of a request that the core has not taken";
  cmd_req := false;
  held := false;
  snapshots := 0;
  access := ACCESS_STATUS;
end;

-- the first snapshot copied after the acknowledge may have been loaded
-- before the core took the command, the second cannot
rule "register side acknowledges COMMAND"
  part = PART_HANDOFF & access = ACCESS_STATUS & snapshots = 2 & !reg_reset
==>
begin
  assert status_copy.count = expect_count "STATUS does not show the command at its acknowledge";
  assert status_copy.result = expect_result
    | (expect_result = RESULT_RUNNING & status_copy.result = RESULT_DONE)
    "STATUS shows another outcome at the acknowledge";
  access := ACCESS_IDLE;
  snapshots := 0;
  undefine status_copy;
  undefine expect_count;
  undefine expect_result;
end;

-- ----------------------------------------------------------------------------
-- Synchronizers
-- ----------------------------------------------------------------------------

rule "cmd_req crosses"
  part = PART_HANDOFF & req_sync != cmd_req
==>
begin
  req_sync := cmd_req;
end;

rule "cmd_ack crosses"
  part = PART_HANDOFF & ack_sync != cmd_ack
==>
begin
  ack_sync := cmd_ack;
end;

rule "sts_req crosses"
  part = PART_HANDOFF & sts_req_sync != sts_req
==>
begin
  sts_req_sync := sts_req;
end;

rule "sts_ack crosses"
  part = PART_HANDOFF & sts_ack_sync != sts_ack
==>
begin
  sts_ack_sync := sts_ack;
end;

-- ----------------------------------------------------------------------------
-- Core: command take
-- ----------------------------------------------------------------------------

procedure Take(result : Result);
begin
  assert held "core takes a command that the register side does not hold";
  assert !taken "core takes one request twice";
  taken := true;
  status.count := (status.count + 1) % COUNT_MOD;
  status.result := result;
  if result = RESULT_RUNNING then
    status.active := true;
    core_busy := true;
  end;
  if access = ACCESS_REQUEST then
    expect_count := status.count;
    expect_result := status.result;
  end;
  cmd_ack := true;
end;

ruleset result : Result do
  rule "core takes command"
    part = PART_HANDOFF & req_sync & !cmd_ack
    & (core_busy -> result = RESULT_BUSY)
    & (!core_busy -> (result = RESULT_RUNNING | result = RESULT_FULL | result = RESULT_EMPTY))
  ==>
  begin
    Take(result);
  end;
end;

rule "core completes command"
  part = PART_HANDOFF & core_busy
==>
begin
  core_busy := false;
  status.active := false;
  if status.result = RESULT_RUNNING then
    status.result := RESULT_DONE;
  end;
end;

rule "core lowers acknowledge"
  part = PART_HANDOFF & cmd_ack & !req_sync
==>
begin
  cmd_ack := false;
end;

-- ----------------------------------------------------------------------------
-- Status return
-- ----------------------------------------------------------------------------

rule "core loads snapshot"
  part = PART_HANDOFF & !sts_req & !sts_ack_sync
==>
begin
  snapshot := status;
  sts_req := true;
end;

rule "core releases snapshot"
  part = PART_HANDOFF & sts_req & sts_ack_sync
==>
begin
  sts_req := false;
  undefine snapshot;
end;

rule "register side copies snapshot"
  part = PART_HANDOFF & sts_req_sync & !sts_ack & !reg_reset
==>
begin
  assert sts_req "STATUS copied from a snapshot that is not held";
  if access = ACCESS_STATUS then
    status_copy := snapshot;
    if snapshots < 2 then
      snapshots := snapshots + 1;
    end;
  end;
  sts_ack := true;
end;

rule "register side releases snapshot"
  part = PART_HANDOFF & sts_ack & !sts_req_sync
==>
begin
  sts_ack := false;
end;

-- ----------------------------------------------------------------------------
-- Register port reset alone
-- ----------------------------------------------------------------------------

-- A cut COMMAND write is acknowledged without effect. Its request may still
-- be taken until the synchronizers settle, which the minimum reset length of
-- 4 reg_clk cycles guarantees, so the staging registers stay held until then.
rule "register port reset"
  part = PART_HANDOFF & !reg_reset & access != ACCESS_IDLE
==>
begin
  reg_reset := true;
  cmd_req := false;
  sts_ack := false;
  access := ACCESS_IDLE;
  snapshots := 0;
  undefine status_copy;
  undefine expect_count;
  undefine expect_result;
end;

rule "register port reset ends"
  part = PART_HANDOFF & reg_reset
  & req_sync = cmd_req & ack_sync = cmd_ack
  & sts_req_sync = sts_req & sts_ack_sync = sts_ack
==>
begin
  reg_reset := false;
  held := false;
end;

-- ----------------------------------------------------------------------------
-- Planner: commands
-- ----------------------------------------------------------------------------

ruleset p : Level; kind : Kind; r : RuleId do
  rule "INSERT accepted"
    part = PART_PLANNER & job = JOB_IDLE & AnyFree() & phase[r] = ABSENT
  ==>
  begin
    command.opcode := OP_INSERT;
    command.level := p;
    command.column := KindColumn(kind);
    command_rule := r;
    phase[r] := INSERTING;
    rule_level[r] := p;
    rule_column[r] := command.column;
    StartInsert();
  end;
end;

ruleset s : Slot; read : boolean do
  rule "DELETE or READ accepted"
    part = PART_PLANNER & job = JOB_IDLE & !free[s]
  ==>
  begin
    command.slot := s;
    if read then
      command.opcode := OP_READ;
      job := JOB_READ;
    else
      command.opcode := OP_DELETE;
      phase[entry_mem[s]] := DELETING;
      job := JOB_DELETE;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Core: one update slot
-- ----------------------------------------------------------------------------

ruleset entry_now : boolean; set_now : boolean do
  rule "update slot"
    part = PART_PLANNER & job != JOB_IDLE
  ==>
  var
    b         : Bundle;
    read_word : RuleId;
    victim    : RuleId;
    row_op    : boolean;
    rows_done : boolean;
  begin
    undefine b;
    for k : Bank do
      b.row_read[k] := false;
      b.row_write[k] := false;
    end;
    b.forward := false;
    b.generate := false;
    b.entry_read := false;
    b.entry_write := false;
    b.valid_set := false;
    b.valid_clear := false;

    bundles := bundles + 1;
    assert bundles <= BUNDLE_LIMIT "command runs past its bound of update slots";

    if job = JOB_DELETE then
      b.valid_clear := true;
      b.clear_slot := command.slot;
      victim := entry_mem[command.slot];

    elsif job = JOB_READ then
      b.entry_read := true;
      b.read_slot := command.slot;

    else
      -- row read-modify-write: read and forward in one slot, write in the next
      row_op := row_step < 2 * ROWS;
      if row_op then
        b.row := row_step / 2;
        if row_step % 2 = 0 then
          b.row_read[BankOf(move_dst)] := true;
          b.column_dst := move_dst;
          if job = JOB_MOVE then
            b.row_read[BankOf(move_src)] := true;
            b.forward := true;
            b.column_src := move_src;
          else
            b.generate := true;
            b.column_tag := command_rule;
          end;
        else
          b.row_write[BankOf(move_dst)] := true;
        end;
        row_step := row_step + 1;
      end;
      rows_done := row_step = 2 * ROWS;

      -- entry word: source read, then destination write in a later slot
      if entry_now | !row_op then
        if job = JOB_MOVE & word = WORD_NONE then
          b.entry_read := true;
          b.read_slot := move_src;
        elsif word = WORD_LATCHED | (job = JOB_LAND & word = WORD_NONE) then
          b.entry_write := true;
          b.write_slot := move_dst;
          if job = JOB_LAND then
            b.write_word := command_rule;
          else
            b.write_word := word_latch;
          end;
          word := WORD_WRITTEN;
        end;
      end;

      -- destination valid and source free in one slot
      if rows_done & word = WORD_WRITTEN
         & (set_now | (!row_op & !b.entry_write)) then
        b.valid_set := true;
        b.set_slot := move_dst;
        if job = JOB_MOVE then
          b.valid_clear := true;
          b.clear_slot := move_src;
        end;
      end;
    end;

    Deliver(b, read_word);

    if job = JOB_DELETE then
      free[command.slot] := true;
      phase[victim] := ABSENT;
      Complete();
    elsif job = JOB_READ then
      entry_reg := read_word;
      Complete();
    else
      if b.entry_read then
        word_latch := read_word;
        word := WORD_LATCHED;
      end;
      if b.valid_set then
        if job = JOB_MOVE then
          MoveDone();
        else
          assert move_dst = landing "new rule lands away from the INDEX given at acceptance";
          free[move_dst] := false;
          phase[command_rule] := LIVE;
          Complete();
        end;
      end;
    end;

    for r : RuleId do
      if phase[r] = ABSENT then
        undefine rule_level[r];
        undefine rule_column[r];
      end;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "valid slot holds a whole column and entry word of a present rule"
  forall s : Slot do
    valid[s] -> SlotIntact(s)
  end;

invariant "every present rule is valid in exactly one slot"
  forall r : RuleId do
    (phase[r] = LIVE -> Copies(r) = 1)
    & (phase[r] = ABSENT -> Copies(r) = 0)
    & Copies(r) <= 1
  end;

invariant "lookup returns a rule of the best matching level"
  forall key : Row do
    forall r : RuleId do
      (Copies(r) = 1 & rule_column[r][key])
      -> (Winner(key) < SLOTS & rule_level[entry_mem[Winner(key)]] <= rule_level[r])
    end
  end;

invariant "valid slots lie in the range of their level"
  forall s : Slot do
    valid[s] -> (RangeLow(rule_level[entry_mem[s]]) <= s
                 & s < RangeHigh(rule_level[entry_mem[s]]))
  end;

invariant "ranges are ordered"
  bound[0] = 0
  & forall p : Level do
      p < LEVELS - 1 -> bound[p] <= bound[p + 1]
    end;

invariant "free-slot table matches the valid bits"
  forall s : Slot do
    free[s] = !valid[s]
  end;

liveness "every command completes and every COMMAND write is acknowledged"
  (part = PART_PLANNER & job = JOB_IDLE)
  | (part = PART_HANDOFF & !core_busy & access = ACCESS_IDLE & !cmd_req & !cmd_ack);

cover "downward move"
  job = JOB_MOVE & chain_down;

cover "upward move"
  job = JOB_MOVE & !chain_down;

cover "move between banks"
  job = JOB_MOVE & BankOf(move_src) != BankOf(move_dst);

cover "BUSY rejection acknowledged"
  part = PART_HANDOFF & access = ACCESS_STATUS & expect_result = RESULT_BUSY & snapshots = 2;

cover "table full"
  part = PART_PLANNER & !AnyFree();

cover "register port reset with the request taken"
  part = PART_HANDOFF & reg_reset & taken & cmd_ack;

cover "register port reset with the request not taken"
  part = PART_HANDOFF & reg_reset & req_sync & !taken;
