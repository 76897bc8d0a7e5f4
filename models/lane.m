-- CONSTANTS

const
  ROW_SLOTS: 4;
  LEVELS: 4;                      -- inventory is counted modulo this
  DRAIN_LIMIT: 9;                 -- busy edges after the hold edge, at most
  ROW_CODES: 31;                  -- every compacted row of up to four entries

-- TYPES

type
  Target: 0..1;
  Inventory: 0..LEVELS - 1;
  Gain: 0..1;
  Slot: 0..ROW_SLOTS - 1;
  SlotCount: 0..ROW_SLOTS;
  RowCode: 0..ROW_CODES - 1;
  Access: enum { NO_CHANGE, SET_INVENTORY, SET_GAIN };
  Config: enum { CFG_IDLE, CFG_HOLD, CFG_OWN };

  -- corrupt stands for a read that met a write to its address on the same edge
  Word: record
    corrupt: boolean;
    inventory: Inventory;
    gain: Gain;
  end;

  Stage: record
    valid: boolean;
    target: Target;
    word: Word;
  end;

-- STATE

var
  -- dispatch and configuration unit
  quiet: 0..3;                    -- edges since the last dispatch, saturated
  config: Config;
  held: 0..DRAIN_LIMIT;           -- edges spent holding dispatch

  -- fill stages ahead of the entries
  broadcast: boolean;             -- E1 broadcast register
  row_read: boolean;              -- row store read at E2
  row: array [Slot] of Target;    -- row_q, valid entries first
  row_count: SlotCount;

  -- entry stages
  issued: Stage;                  -- read address and multiplier stage 1, edge n
  read_data: Word;                -- bank read port output, held until the next read
  select_acc: boolean;            -- registered compare, entry n-2
  select_delayed: boolean;        -- registered compare, entry n-3
  rd_q: Stage;                    -- edge n+1
  select_previous: boolean;       -- registered compare, entry n-1
  acc_q: Stage;                   -- edge n+2, written to the bank at n+3
  acc_d1: Stage;                  -- acc_q one edge later

  -- inventory bank
  bank: array [Target] of Word;

-- HELPERS

procedure clear_stage(var s: Stage);
begin
  s.valid := false;
  undefine s.target;
  undefine s.word;
end;

procedure make_corrupt(var w: Word);
begin
  w.corrupt := true;
  undefine w.inventory;
  undefine w.gain;
end;

function row_length(code: RowCode): SlotCount;
begin
  if code = 0 then
    return 0;
  elsif code < 3 then
    return 1;
  elsif code < 7 then
    return 2;
  elsif code < 15 then
    return 3;
  else
    return 4;
  end;
end;

function row_target(code: RowCode; slot: Slot): Target;
var
  bits: 0..15;
begin
  switch row_length(code)
  case 0, 1:
    bits := code - 1;
  case 2:
    bits := code - 3;
  case 3:
    bits := code - 7;
  else
    bits := code - 15;
  end;
  for s: Slot do
    if s < slot then
      bits := bits / 2;
    end;
  end;
  return bits % 2;
end;

function lane_busy(): boolean;
begin
  return broadcast | row_read | row_count > 0 | issued.valid | rd_q.valid | acc_q.valid;
end;

-- CORE EDGE

procedure core_edge(fill: boolean; request: boolean; code: RowCode;
                    access: Access; target: Target; value: Inventory);
var
  dispatch: boolean;
  busy: boolean;
  issuing: boolean;
  next: Target;
  operand: Word;
  new_read_data: Word;
  new_acc: Stage;
  new_rd: Stage;
  new_issued: Stage;
  next_select_acc: boolean;
  next_select_delayed: boolean;
  next_select_previous: boolean;
begin
  dispatch := fill & config = CFG_IDLE & quiet = 3;
  busy := lane_busy();
  issuing := row_count > 0;
  if issuing then
    next := row[0];
  else
    undefine next;
  end;

  -- configuration access through the wrapper ports
  if config = CFG_OWN then
    assert !broadcast & !row_read & row_count = 0 & !issued.valid & !rd_q.valid & !acc_q.valid
      "memory access while a fill is in the lane";
    switch access
    case SET_INVENTORY:
      bank[target].inventory := value;
    case SET_GAIN:
      bank[target].gain := value % 2;
    else
    end;
  end;

  -- bank write of entry n-3, inventory bits only
  if acc_q.valid then
    alias written: acc_q.word; stored: bank[acc_q.target] do
      assert !written.corrupt "update used a corrupt read";
      assert written.gain = stored.gain "gain differs from the bank's gain";
      assert written.inventory = (stored.inventory + 1) % LEVELS "update missed an earlier update";
      stored.inventory := written.inventory;
    end;
  end;

  -- bank read of entry n
  new_read_data := read_data;
  if issuing then
    if acc_q.valid & acc_q.target = next then
      make_corrupt(new_read_data);
    else
      new_read_data := bank[next];
    end;
  end;

  -- accumulate, entry n-2
  clear_stage(new_acc);
  if rd_q.valid then
    if select_previous then
      operand := acc_q.word;
    else
      operand := rd_q.word;
    end;
    new_acc.valid := true;
    new_acc.target := rd_q.target;

    -- Only the inventory is forwarded from entry n-1. The gain is always taken
    -- from rd_q, so rd_q must be sound even when that forward is used.
    if operand.corrupt | rd_q.word.corrupt then
      make_corrupt(new_acc.word);
    else
      new_acc.word.corrupt := false;
      new_acc.word.inventory := (operand.inventory + 1) % LEVELS;
      new_acc.word.gain := rd_q.word.gain;
    end;
  end;
  next_select_previous := issued.valid & rd_q.valid & rd_q.target = issued.target;

  -- read register with forwarding, entry n-1
  clear_stage(new_rd);
  if issued.valid then
    new_rd.valid := true;
    new_rd.target := issued.target;
    if select_acc then
      new_rd.word := acc_q.word;
    elsif select_delayed then
      new_rd.word := acc_d1.word;
    else
      new_rd.word := read_data;
    end;
  end;
  next_select_acc := issuing & rd_q.valid & rd_q.target = next;
  next_select_delayed := issuing & acc_q.valid & acc_q.target = next;

  -- issue, entry n
  clear_stage(new_issued);
  if issuing then
    new_issued.valid := true;
    new_issued.target := next;
  end;

  read_data := new_read_data;
  acc_d1 := acc_q;
  acc_q := new_acc;
  rd_q := new_rd;
  issued := new_issued;
  select_previous := next_select_previous;
  select_acc := next_select_acc;
  select_delayed := next_select_delayed;

  -- row_q loads at E3 and shifts one entry an edge
  if row_read then
    assert row_count <= 1 "row_q reloaded with entries left to issue";
    cover "two fills back to back on one contract"
      issuing & row_length(code) > 0 & next = row_target(code, 0);
    row_count := row_length(code);
    for s: Slot do
      if s < row_count then
        row[s] := row_target(code, s);
      else
        undefine row[s];
      end;
    end;
  elsif issuing then
    for s: Slot do
      if s + 1 < row_count then
        row[s] := row[s + 1];
      end;
    end;
    row_count := row_count - 1;
    undefine row[row_count];
  end;
  row_read := broadcast;
  broadcast := dispatch;

  if dispatch then
    quiet := 0;
  elsif quiet < 3 then
    quiet := quiet + 1;
  end;

  -- configuration unit: hold, drain, own, access
  switch config
  case CFG_IDLE:
    if request then
      config := CFG_HOLD;
    end;
  case CFG_HOLD:
    if !busy & !dispatch then
      config := CFG_OWN;
      held := 0;
    else
      assert held < DRAIN_LIMIT "drain takes longer than the limit";
      held := held + 1;
    end;
  case CFG_OWN:
    config := CFG_IDLE;
  end;
end;

-- RULES

ruleset fill: boolean; request: boolean do
  rule "core edge"
    !row_read & config != CFG_OWN & (config = CFG_IDLE | !request)
  ==>
  begin
    core_edge(fill, request, 0, NO_CHANGE, 0, 0);
  end;
end;

ruleset fill: boolean; request: boolean; code: RowCode do
  rule "core edge, row read"
    row_read & config != CFG_OWN & (config = CFG_IDLE | !request)
  ==>
  begin
    core_edge(fill, request, code, NO_CHANGE, 0, 0);
  end;
end;

ruleset access: Access; target: Target; value: Inventory do
  rule "core edge, memory access"
    config = CFG_OWN
    & (access != NO_CHANGE | (target = 0 & value = 0))
    & (access != SET_GAIN | value < 2)
  ==>
  begin
    core_edge(false, false, 0, access, target, value);
  end;
end;

-- START

startstate
begin
  quiet := 3;
  config := CFG_IDLE;
  held := 0;
  broadcast := false;
  row_read := false;
  undefine row;
  row_count := 0;
  clear_stage(issued);
  make_corrupt(read_data);
  select_acc := false;
  select_delayed := false;
  clear_stage(rd_q);
  select_previous := false;
  clear_stage(acc_q);
  clear_stage(acc_d1);
  for t: Target do
    bank[t].corrupt := false;
    bank[t].inventory := 0;
    bank[t].gain := 0;
  end;
end;

-- PROPERTIES

cover "entry n-1 forwarded into the accumulate"
  rd_q.valid & select_previous;

cover "entry n-2 forwarded into rd_q"
  issued.valid & select_acc;

cover "entry n-3 forwarded into rd_q over a corrupt read"
  issued.valid & select_delayed & read_data.corrupt;

cover "configuration access"
  config = CFG_OWN;

cover "longest drain"
  config = CFG_HOLD & held = DRAIN_LIMIT;
