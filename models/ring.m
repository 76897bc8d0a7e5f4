-- CONSTANTS

-- The node and the crossing are cut from four entries to two, and the tags
-- to match, because the full size ran past five minutes with core_clk stops.
-- Resets and stops are bounded too (PULSES, STOPS), so that the liveness
-- proof ends within five minutes. The make file also runs two pulses with
-- no stop, and two stops with one pulse. RESET_GAP of 0 drops the rule on
-- the time between pulses.
const
  RELEASE: 18;                    -- clearing logic of release 11, 12 or 18
  TAGS: 4;
  QUEUE_DEPTH: 2;
  FIFO_DEPTH: 2;
  RESET_LENGTH: 4;                -- ring cycles low
  RESET_GAP: 4;                   -- ring cycles high between pulses
  RESET_BOUND: 10;                -- running ring cycles for the core to act on a reset
  PULSES: 1;                      -- reset pulses after the first, both inputs together
  STOPS: 1;                       -- stops of core_clk

-- TYPES

type
  Tag: scalarset(TAGS);
  QueueIndex: 0..QUEUE_DEPTH - 1;
  QueueCount: 0..QUEUE_DEPTH;
  Slot: 0..FIFO_DEPTH - 1;
  Pointer: 0..2 * FIFO_DEPTH - 1;
  OrderIndex: 0..QUEUE_DEPTH;
  OrderCount: 0..QUEUE_DEPTH + 1;
  Length: 0..RESET_LENGTH + 1;
  DueAge: 0..RESET_BOUND;

  Kind: enum { IDLE, HEADER, DATA };
  Frame: enum { CMD_OURS, CMD_OTHER, RSP_UPSTREAM, RSP_OURS };
  Status: enum { OK, BUSY, RESET };
  Input: enum { IN_IDLE, IN_DATA, IN_CUT, IN_CMD_OTHER, IN_RSP_UPSTREAM };
  TagState: enum { FREE, ISSUED, ACCEPTED, REJECTED };

  -- EMPTY: never written, or already read. OLD: written before a reset that
  -- the ring side has seen. DEAD: old, and the core side has cleared since.
  Age: enum { EMPTY, FRESH, OLD, DEAD };

  -- A reset input changes early in a ring cycle, so the core sees it in the
  -- same cycle, or late, so the core sees it in the next one and the ring
  -- synchronizer's first flop may or may not take it.
  Change: enum { KEEP, EARLY, LATE, LATE_MISSED };

  -- core_clk in the coming ring cycle. STARTING: the core's first edges,
  -- still on its synchronizers' values from before the stop, may pop one
  -- command. STARTED: they have.
  Clock: enum { STOPPED, STARTING, STARTED, RUNNING };

  -- kind and frame say what the word really is, and the node decodes a word
  -- only through looks_like_command
  Word: record
    kind: Kind;
    frame: Frame;                 -- undefined when idle
    tag: Tag;                     -- commands to this node and its responses
    status: Status;               -- response headers of this node
    age: Age;                     -- response data of this node
  end;

  Entry: record
    tag: Tag;
    reset: boolean;
    fell: boolean;                -- a reset input fell after the command was taken, or just before
  end;

  FifoEntry: record
    age: Age;
    tag: Tag;                     -- undefined when empty or dead
  end;

-- STATE

var
  -- ring node
  ring_reset: boolean;            -- ring_rst, the ring domain's view of the ring reset
  core_reset: boolean;            -- core_rst_ring
  aligned: boolean;
  in_q: Word;                     -- idle for words dropped ahead of the first idle slot
  in_header: boolean;
  consumed: boolean;              -- in_q is the data word of a consumed command
  out_q: Word;
  sending: boolean;
  send_word: Word;
  send_from_fifo: boolean;        -- send_word pops the response FIFO
  queue: array [QueueIndex] of Entry;
  queue_count: QueueCount;

  -- reset inputs and the ring domain's first synchronizer flops
  core_input: boolean;            -- core_rst_n low
  ring_input: boolean;            -- ring_rst_n low
  core_length: Length;            -- ring cycles since the input last changed
  ring_length: Length;
  core_late: boolean;             -- the last change came late in its cycle
  ring_late: boolean;
  core_first: boolean;
  ring_first: boolean;
  core_change: Change;            -- change in the coming ring cycle
  pulses: 0..PULSES;              -- reset pulses begun since the start
  stops: 0..STOPS;                -- stops of core_clk since the start
  ring_change: Change;

  -- ring side of the crossing
  clear_ring: boolean;            -- clear_ring_q
  cmd_write: Pointer;
  rsp_read: Pointer;
  cmd_read_first: Pointer;        -- core pointers through the ring's synchronizers
  cmd_read_ring: Pointer;
  rsp_write_first: Pointer;
  rsp_write_ring: Pointer;
  cmd_entry: array [Slot] of FifoEntry;
  rsp_entry: array [Slot] of FifoEntry;

  -- missed resets, ring domain
  core_active: boolean;
  core_covered: boolean;
  core_missed: boolean;
  ring_active: boolean;
  ring_covered: boolean;
  ring_missed: boolean;
  core_ack_first: boolean;
  core_ack_ring: boolean;
  core_ack_prev: boolean;
  clear_ack_first: boolean;
  clear_ack_ring: boolean;
  clear_ack_prev: boolean;
  unseen_first: boolean;
  unseen_ring: boolean;
  open_first: boolean;
  open_ring: boolean;             -- core_open_ring

  -- core domain
  clock: Clock;
  core_view: boolean;             -- core_rst_sync
  ring_view: boolean;             -- ring_rst_core
  core_missed_view: boolean;
  ring_missed_view: boolean;
  clear_view: boolean;            -- clear_ring_q through the core's synchronizer
  clear_seen: boolean;
  clear_wait: boolean;
  core_ack: boolean;
  clear_ack: boolean;
  wait_unseen: boolean;
  core_open: boolean;             -- core_open_q
  cmd_read: Pointer;
  rsp_write: Pointer;
  cmd_write_core: Pointer;        -- ring pointers through the core's synchronizers
  rsp_read_core: Pointer;

  -- resets not yet acted on in the core domain
  core_due: boolean;              -- core state from before a core reset
  clear_due: boolean;             -- core side of the crossing not cleared since a reset
  due_age: DueAge;

  -- ring master and upstream traffic
  pending: boolean;
  pending_frame: Frame;
  pending_tag: Tag;
  tag_state: array [Tag] of TagState;
  order: array [OrderIndex] of Tag;
  order_count: OrderCount;
  calm: boolean;                  -- no new reset or cut frame from here on

-- WORDS

procedure make_idle(var w: Word);
begin
  w.kind := IDLE;
  undefine w.frame;
  undefine w.tag;
  undefine w.status;
  undefine w.age;
end;

-- A data word holds any 32 bits, so the model gives it the worst case: a
-- command header addressed to this node.
function looks_like_command(w: Word): boolean;
begin
  return w.kind = DATA | (w.kind = HEADER & w.frame = CMD_OURS);
end;

-- MASTER

procedure deliver(header: Word; data: Word);
begin
  assert header.frame = data.frame "data word belongs to another frame";
  if data.frame = RSP_OURS then
    if header.status = OK then
      assert data.age != EMPTY "OK carries data from a response FIFO entry already read";
      assert data.age = FRESH "OK carries the response of a command from before a reset";
    end;
    assert header.tag = data.tag "response data belongs to another command";
    switch tag_state[header.tag]
    case ACCEPTED:
      assert order_count > 0 "accepted command missing from the arrival order";
      assert order[0] = header.tag "accepted command answered out of arrival order";
      assert header.status != BUSY "accepted command answered BUSY";
      for i: OrderIndex do
        if i + 1 < order_count then
          order[i] := order[i + 1];
        end;
      end;
      order_count := order_count - 1;
      undefine order[order_count];
    case REJECTED:
      assert header.status != OK "dropped command answered OK";
    else
      error "response to a command that is not outstanding";
    end;
    tag_state[header.tag] := FREE;
  end;
end;

-- FIFO ENTRIES

procedure spend(var e: FifoEntry);
begin
  e.age := EMPTY;
  undefine e.tag;
end;

procedure age_entries(older: Age; newer: Age);
begin
  for i: Slot do
    if cmd_entry[i].age = older then
      cmd_entry[i].age := newer;
      if newer = DEAD then
        undefine cmd_entry[i].tag;
      end;
    end;
    if rsp_entry[i].age = older then
      rsp_entry[i].age := newer;
      if newer = DEAD then
        undefine rsp_entry[i].tag;
      end;
    end;
  end;
end;

-- CORE DOMAIN

function core_domain_reset(): boolean;
begin
  return core_view | (RELEASE >= 12 & core_missed_view);
end;

function core_side_reset(): boolean;
begin
  return core_domain_reset() | ring_view | (RELEASE >= 12 & ring_missed_view);
end;

-- The core side's reset and wait, which clear it for a reset.
function core_side_cleared(): boolean;
begin
  return core_side_reset() | clear_wait;
end;

-- From 1.2 on the ring side's flag also holds the core side.
function core_side_clear(): boolean;
begin
  return core_side_cleared() | (RELEASE >= 12 & clear_view);
end;

-- The core's registers settle within a ring cycle once their inputs are
-- steady, so one pass stands for all the core edges of a phase.
procedure settle_core();
begin
  if core_side_reset() then
    clear_seen := false;
    clear_wait := true;
  elsif clear_view then
    clear_seen := true;
  elsif clear_seen then
    clear_wait := false;
  end;
  if core_side_clear() then
    cmd_read := 0;
    rsp_write := 0;
    age_entries(OLD, DEAD);
  end;
  if core_domain_reset() then
    core_due := false;
  end;
  if core_side_reset() then
    clear_due := false;
  end;
  if !core_due & !clear_due then
    due_age := 0;
  end;
  if RELEASE >= 12 then
    core_ack := core_domain_reset();
    clear_ack := core_side_reset();
    wait_unseen := clear_wait & !core_side_reset() & !clear_seen & !clear_view;
  end;
  if RELEASE = 18 then
    core_open := !core_side_reset() & !wait_unseen;
  end;
end;

function can_carry(): boolean;
begin
  return !core_side_clear() & cmd_read != cmd_write_core
       & (rsp_write + 2 * FIFO_DEPTH - rsp_read_core) % (2 * FIFO_DEPTH) != FIFO_DEPTH;
end;

-- The configuration unit pops a command, carries it out and pushes its
-- response, all in one step.
procedure carry_out();
var
  slot: Slot;
begin
  slot := cmd_read % FIFO_DEPTH;
  assert cmd_entry[slot].age != EMPTY "core reads a command entry already read or never written";
  assert cmd_entry[slot].age != DEAD "command from before a reset carried out after the core cleared";
  rsp_entry[rsp_write % FIFO_DEPTH] := cmd_entry[slot];
  rsp_write := (rsp_write + 1) % (2 * FIFO_DEPTH);
  spend(cmd_entry[slot]);
  cmd_read := (cmd_read + 1) % (2 * FIFO_DEPTH);
end;

-- NODE RESET

procedure reset_node();
begin
  make_idle(in_q);
  in_header := false;
  aligned := false;
  consumed := false;
  make_idle(out_q);
  sending := false;
  make_idle(send_word);
  send_from_fifo := false;
  undefine queue;
  queue_count := 0;
  undefine order;
  order_count := 0;
  for u: Tag do
    tag_state[u] := FREE;
  end;
end;

-- RING EDGE

-- In 1.8 the node also waits for the core side's open level.
function core_unavailable(): boolean;
begin
  return core_reset | clear_ring | (RELEASE = 18 & !open_ring);
end;

-- A queued command may be answered RESET only for a reset that came after it
-- was taken. The window also counts a fall up to three ring edges before the
-- take, which the node sees only after it when the first synchronizer flop
-- misses a late change.
function reset_fell_lately(): boolean;
begin
  return (core_input & core_length <= 2) | (ring_input & ring_length <= 2);
end;

procedure node_edge(w: Word; clearing: boolean);
var
  word: Word;
  in_valid: boolean;
  frame_start: boolean;
  lone: boolean;
  take: boolean;
  unavailable: boolean;
  cmd_full: boolean;
  rsp_empty: boolean;
  refuse: boolean;
  refuse_status: Status;
  forward: boolean;
  slot_free: boolean;
  next_free: boolean;
  head_reset: boolean;
  head_ready: boolean;
  start: boolean;
  answered: boolean;
  old_queue_count: QueueCount;
  t: Tag;
  slot: Slot;
begin
  -- slot decode
  in_valid := in_q.kind != IDLE;
  frame_start := in_valid & in_header & w.kind != IDLE;
  lone := in_valid & in_header & w.kind = IDLE;
  take := frame_start & looks_like_command(in_q);
  if take then
    assert in_q.kind = HEADER "data word taken as a header";
  end;
  forward := (frame_start & !take) | (in_valid & !in_header & !consumed);
  slot_free := aligned & (!in_valid | take | consumed);
  next_free := w.kind = IDLE | take;
  cover "lone header discarded" lone;
  cover "lone command to this node discarded" lone & looks_like_command(in_q);

  -- crossing flags
  cmd_full := clearing
            | (cmd_write + 2 * FIFO_DEPTH - cmd_read_ring) % (2 * FIFO_DEPTH) = FIFO_DEPTH;
  rsp_empty := clearing | rsp_read = rsp_write_ring;

  -- refusal
  unavailable := core_unavailable();
  refuse := take & (unavailable | cmd_full | queue_count = QUEUE_DEPTH);
  if unavailable then
    refuse_status := RESET;
  else
    refuse_status := BUSY;
  end;
  cover "command refused RESET by the open level alone while core_clk is stopped"
    refuse & unavailable & !core_reset & !clear_ring & clock = STOPPED;
  cover "command refused RESET by the open level alone in a second stop, core in its catch-up reset"
    refuse & unavailable & !core_reset & !clear_ring & clock = STOPPED
    & (core_missed_view | ring_missed_view);

  -- queue head
  head_reset := queue_count > 0 & (queue[0].reset | unavailable);
  head_ready := queue_count > 0 & (head_reset | !rsp_empty);
  start := !sending & slot_free & next_free & (refuse | head_ready);
  cover "refusal answered ahead of a waiting response" start & refuse & head_ready;
  cover "response held back by a command header at the input"
    !sending & slot_free & head_ready & w.kind = HEADER & w.frame = CMD_OURS;
  cover "response held back by a lone header" !sending & lone & head_ready;

  -- output slot
  make_idle(word);
  answered := false;
  old_queue_count := queue_count;
  if sending then
    assert !forward "response data overwrites a word that must be forwarded";
    word := send_word;
    if send_from_fifo & !rsp_empty then
      spend(rsp_entry[rsp_read % FIFO_DEPTH]);
      rsp_read := (rsp_read + 1) % (2 * FIFO_DEPTH);
    end;
    sending := false;
    send_from_fifo := false;
    make_idle(send_word);
  elsif start & refuse then
    word.kind := HEADER;
    word.frame := RSP_OURS;
    word.tag := in_q.tag;
    word.status := refuse_status;
    send_word.kind := DATA;
    send_word.frame := RSP_OURS;
    send_word.tag := in_q.tag;
    send_word.age := FRESH;
    sending := true;
    answered := true;
  elsif start then
    word.kind := HEADER;
    word.frame := RSP_OURS;
    word.tag := queue[0].tag;
    send_word.kind := DATA;
    send_word.frame := RSP_OURS;
    if head_reset then
      assert queue[0].fell "accepted command answered RESET from the queue with no reset since it was taken";
      word.status := RESET;
      send_word.tag := queue[0].tag;
      send_word.age := FRESH;
    else
      word.status := OK;
      slot := rsp_read % FIFO_DEPTH;
      send_word.age := rsp_entry[slot].age;
      if rsp_entry[slot].age = FRESH | rsp_entry[slot].age = OLD then
        send_word.tag := rsp_entry[slot].tag;
      else
        send_word.tag := queue[0].tag;
      end;
      send_from_fifo := true;
    end;
    sending := true;
    for i: QueueIndex do
      if i + 1 < queue_count then
        queue[i] := queue[i + 1];
      end;
    end;
    queue_count := queue_count - 1;
    undefine queue[queue_count];
  elsif forward then
    word := in_q;
  end;

  -- consumption, decided in the header slot
  if take then
    t := in_q.tag;
    assert tag_state[t] = ISSUED "command consumed twice";
    if refuse then
      assert answered "refused command left without an answer";
      if refuse_status = BUSY then
        assert old_queue_count = QUEUE_DEPTH "BUSY with the queue not full";
      end;
      tag_state[t] := REJECTED;
    else
      -- the command FIFO takes the header and the data word at the port
      slot := cmd_write % FIFO_DEPTH;
      cmd_entry[slot].age := FRESH;
      cmd_entry[slot].tag := t;
      cmd_write := (cmd_write + 1) % (2 * FIFO_DEPTH);
      queue[queue_count].tag := t;
      queue[queue_count].reset := false;
      queue[queue_count].fell := false;
      queue_count := queue_count + 1;
      order[order_count] := t;
      order_count := order_count + 1;
      tag_state[t] := ACCEPTED;
    end;
  end;

  -- marks for RESET answers
  for i: QueueIndex do
    if i < queue_count then
      queue[i].reset := queue[i].reset | unavailable;
      queue[i].fell := queue[i].fell | reset_fell_lately();
    end;
  end;

  -- input register, dropping words ahead of the first idle slot
  cover "ring reset ends inside a frame" !aligned & w.kind = DATA;
  if w.kind = HEADER & w.frame = CMD_OURS then
    assert tag_state[w.tag] = FREE "tag reused while outstanding";
    if aligned then
      tag_state[w.tag] := ISSUED;
    end;
  end;
  consumed := take;
  if aligned then
    in_header := w.kind != IDLE & !(in_valid & in_header);
    in_q := w;
  else
    in_header := false;
    make_idle(in_q);
  end;
  aligned := aligned | w.kind = IDLE;

  -- downstream receiver
  if out_q.kind = HEADER then
    assert word.kind = DATA "header leaves without its data word";
    deliver(out_q, word);
  else
    assert word.kind != DATA "data word leaves without a header";
  end;
  if word.kind = HEADER then
    assert word.frame != CMD_OURS "command to this node forwarded";
  end;
  out_q := word;
end;

procedure ring_edge(w: Word; core_change: Change; ring_change: Change; meta: boolean;
                    core_ack_was: boolean; clear_ack_was: boolean; unseen_was: boolean;
                    open_was: boolean);
var
  rst_any: boolean;
  clearing: boolean;
  next_clear: boolean;
  next_core_missed: boolean;
  next_ring_missed: boolean;
begin
  rst_any := ring_reset | core_reset;
  clearing := rst_any | clear_ring;

  -- node
  if ring_reset then
    reset_node();
  else
    node_edge(w, clearing);
  end;

  -- ring side of the crossing
  if clearing then
    cmd_write := 0;
    rsp_read := 0;
  end;
  if rst_any then
    age_entries(FRESH, OLD);
  end;
  cmd_read_ring := cmd_read_first;
  rsp_write_ring := rsp_write_first;
  cmd_read_first := cmd_read;
  rsp_write_first := rsp_write;

  -- clearing flag and missed resets
  if RELEASE >= 12 then
    -- a view is covered only by a rise of the acknowledgement
    next_core_missed := !core_ack_ring
                      & (core_missed | (core_active & !core_reset & !core_covered & !core_ack_prev));
    next_ring_missed := !clear_ack_ring
                      & (ring_missed | (ring_active & !ring_reset & !ring_covered & !clear_ack_prev));
    cover "missed core reset raised" next_core_missed & !core_missed;
    cover "missed ring reset raised" next_ring_missed & !ring_missed;
    cover "core reset view covered by a rise"
      core_reset & !core_covered & core_ack_ring & !core_ack_prev;
    cover "core reset view ends uncovered under a high acknowledgement"
      core_active & !core_reset & !core_covered & core_ack_ring;
    cover "clearing flag raised again for a waiting core side"
      unseen_ring & !rst_any & !core_missed & !ring_missed & !clear_ring;
    next_clear := rst_any | next_core_missed | core_missed | next_ring_missed | ring_missed
                | unseen_ring;
    core_covered := core_reset & (core_covered | (core_ack_ring & !core_ack_prev));
    ring_covered := ring_reset & (ring_covered | (clear_ack_ring & !clear_ack_prev));
    core_active := core_reset;
    ring_active := ring_reset;
    core_missed := next_core_missed;
    ring_missed := next_ring_missed;
    core_ack_prev := core_ack_ring;
    clear_ack_prev := clear_ack_ring;

    -- synchronizers of the core's status, whose first flops may miss a
    -- change made in this cycle
    core_ack_ring := core_ack_first;
    clear_ack_ring := clear_ack_first;
    unseen_ring := unseen_first;
    if !meta | core_ack = core_ack_was then
      core_ack_first := core_ack;
    end;
    if !meta | clear_ack = clear_ack_was then
      clear_ack_first := clear_ack;
    end;
    if !meta | wait_unseen = unseen_was then
      unseen_first := wait_unseen;
    end;
    if RELEASE = 18 then
      open_ring := open_first;
      if !meta | core_open = open_was then
        open_first := core_open;
      end;
    end;
  else
    next_clear := rst_any;
  end;
  clear_ring := next_clear;

  -- reset synchronizers
  core_reset := core_first;
  ring_reset := ring_first;
  if core_change != LATE_MISSED then
    core_first := core_input;
  end;
  if ring_change != LATE_MISSED then
    ring_first := ring_input;
  end;
end;

-- RESET INPUTS

function change_allowed(change: Change; input: boolean; length: Length; late: boolean): boolean;
var
  least: Length;
begin
  if change = KEEP then
    return true;
  end;
  if calm & !input then
    return false;
  end;
  if input then
    least := RESET_LENGTH;
  else
    least := RESET_GAP;
  end;
  return length > least | (length = least & (!late | change != EARLY));
end;

function next_length(length: Length): Length;
begin
  if length < RESET_LENGTH + 1 then
    return length + 1;
  end;
  return length;
end;

-- SOURCE

procedure source_step(w: Word; cut: boolean);
begin
  if cut & pending_frame = CMD_OURS then
    if tag_state[pending_tag] = ISSUED then
      tag_state[pending_tag] := FREE;
    end;
  end;
  if w.kind = HEADER then
    pending := true;
    pending_frame := w.frame;
    if w.frame = CMD_OURS then
      pending_tag := w.tag;
    else
      undefine pending_tag;
    end;
  elsif pending then
    pending := false;
    undefine pending_frame;
    undefine pending_tag;
  end;
end;

-- ONE RING CYCLE

procedure step(w: Word; meta: boolean);
var
  run: boolean;
  core_ack_was: boolean;
  clear_ack_was: boolean;
  unseen_was: boolean;
  open_was: boolean;
  stopped_with_commands: boolean;
begin
  run := clock != STOPPED;
  core_ack_was := core_ack;
  clear_ack_was := clear_ack;
  unseen_was := wait_unseen;
  open_was := core_open;

  -- core domain, on the ring's registers of the last edge
  if run then
    core_view := core_input;
    ring_view := ring_input;
    clear_view := clear_ring;
    core_missed_view := core_missed;
    ring_missed_view := ring_missed;
    cmd_write_core := cmd_write;
    rsp_read_core := rsp_read;
    settle_core();
  end;

  -- reset inputs
  stopped_with_commands := !run & (queue_count > 0 | cmd_write != cmd_read | rsp_write != rsp_read);
  if core_change != KEEP then
    if core_input then
      cover "core reset released during a stop, command queued in the node" !run & queue_count > 0;
      cover "core reset released during a stop, command in the command FIFO" !run & cmd_write != cmd_read;
      cover "core reset released during a stop, response in the response FIFO" !run & rsp_write != rsp_read;
      cover "core reset falls and rises inside one stop" !run & core_due & stopped_with_commands;
    else
      core_due := core_due | !core_domain_reset();
      clear_due := clear_due | !core_side_cleared();
    end;
    core_input := !core_input;
    core_length := 0;
    core_late := core_change != EARLY;
  end;
  if ring_change != KEEP then
    if ring_input then
      cover "ring reset released during a stop, command in the command FIFO" !run & cmd_write != cmd_read;
      cover "ring reset released during a stop, response in the response FIFO" !run & rsp_write != rsp_read;
      cover "ring reset falls and rises inside one stop" !run & clear_due & stopped_with_commands;
    else
      cover "ring reset falls during a stop, command queued in the node" !run & queue_count > 0;
      clear_due := clear_due | !core_side_cleared();
    end;
    ring_input := !ring_input;
    ring_length := 0;
    ring_late := ring_change != EARLY;
  end;

  -- core domain, changes early in the cycle
  if run & (core_change = EARLY | ring_change = EARLY) then
    if core_change = EARLY then
      core_view := core_input;
    end;
    if ring_change = EARLY then
      ring_view := ring_input;
    end;
    settle_core();
  end;

  ring_edge(w, core_change, ring_change, meta, core_ack_was, clear_ack_was, unseen_was, open_was);

  -- reset lengths
  core_length := next_length(core_length);
  ring_length := next_length(ring_length);
  if core_length = RESET_LENGTH + 1 then
    undefine core_late;
  end;
  if ring_length = RESET_LENGTH + 1 then
    undefine ring_late;
  end;

  -- bound on the core's reaction
  if run & (core_due | clear_due) then
    assert !core_due | due_age + 1 < RESET_BOUND "core domain not reset after a core reset";
    assert !clear_due | due_age + 1 < RESET_BOUND "core side of the crossing not cleared after a reset";
    due_age := due_age + 1;
  end;
  core_change := KEEP;
  ring_change := KEEP;
  if run then
    clock := RUNNING;
  end;
end;

-- RULES

ruleset input: Input; meta: boolean do
  rule "ring edge"
    (pending -> (input = IN_DATA | (input = IN_CUT & !calm)))
    & (!pending -> (input != IN_DATA & input != IN_CUT))
  ==>
  var
    w: Word;
    cut: boolean;
  begin
    make_idle(w);
    cut := input = IN_CUT;
    switch input
    case IN_DATA:
      w.kind := DATA;
      w.frame := pending_frame;
      if pending_frame = CMD_OURS then
        w.tag := pending_tag;
      end;
    case IN_CMD_OTHER:
      w.kind := HEADER;
      w.frame := CMD_OTHER;
    case IN_RSP_UPSTREAM:
      w.kind := HEADER;
      w.frame := RSP_UPSTREAM;
    else
    end;
    source_step(w, cut);
    step(w, meta);
  end;
end;

ruleset t: Tag; meta: boolean do
  rule "ring edge, command to this node"
    !pending & tag_state[t] = FREE & !ring_reset
  ==>
  var
    w: Word;
  begin
    make_idle(w);
    w.kind := HEADER;
    w.frame := CMD_OURS;
    w.tag := t;
    source_step(w, false);
    step(w, meta);
  end;
end;

ruleset change: Change do
  rule "core reset input changes"
    change != KEEP & core_change = KEEP
    & change_allowed(change, core_input, core_length, core_late)
    & (core_input | pulses < PULSES)
  ==>
  begin
    core_change := change;
    if !core_input then
      pulses := pulses + 1;
    end;
  end;

  rule "ring reset input changes"
    change != KEEP & ring_change = KEEP
    & change_allowed(change, ring_input, ring_length, ring_late)
    & (ring_input | pulses < PULSES)
  ==>
  begin
    ring_change := change;
    if !ring_input then
      pulses := pulses + 1;
    end;
  end;
end;

rule "core_clk stops"
  clock = RUNNING & stops < STOPS
==>
begin
  clock := STOPPED;
  stops := stops + 1;
end;

rule "core_clk starts"
  clock = STOPPED
==>
begin
  clock := STARTING;
end;

rule "core carries out the oldest command"
  (clock = RUNNING | clock = STARTING) & can_carry()
==>
begin
  if clock = STARTING then
    cover "command from before a reset carried out as core_clk starts"
      cmd_entry[cmd_read % FIFO_DEPTH].age = OLD;
    clock := STARTED;
  end;
  carry_out();
end;

rule "resets stop"
  !calm
==>
begin
  calm := true;
end;

-- START

-- Power-up: both resets low for long, both clocks running. The covered
-- flags have no reset and a steady acknowledgement leaves them as they came
-- up.
ruleset covered: boolean do
startstate
begin
  reset_node();
  ring_reset := true;
  core_reset := true;
  core_input := true;
  ring_input := true;
  core_length := RESET_LENGTH + 1;
  ring_length := RESET_LENGTH + 1;
  undefine core_late;
  undefine ring_late;
  core_first := true;
  ring_first := true;
  stops := 0;
  pulses := 0;
  core_change := KEEP;
  ring_change := KEEP;

  clear_ring := true;
  cmd_write := 0;
  rsp_read := 0;
  cmd_read_first := 0;
  cmd_read_ring := 0;
  rsp_write_first := 0;
  rsp_write_ring := 0;
  for i: Slot do
    spend(cmd_entry[i]);
    spend(rsp_entry[i]);
  end;

  core_active := RELEASE >= 12;
  core_covered := RELEASE >= 12 & covered;
  core_missed := false;
  ring_active := RELEASE >= 12;
  ring_covered := RELEASE >= 12 & covered;
  ring_missed := false;
  core_ack_first := RELEASE >= 12;
  core_ack_ring := RELEASE >= 12;
  core_ack_prev := RELEASE >= 12;
  clear_ack_first := RELEASE >= 12;
  clear_ack_ring := RELEASE >= 12;
  clear_ack_prev := RELEASE >= 12;
  unseen_first := false;
  unseen_ring := false;
  open_first := false;
  open_ring := false;

  clock := RUNNING;
  core_view := true;
  ring_view := true;
  core_missed_view := false;
  ring_missed_view := false;
  clear_view := true;
  clear_seen := false;
  clear_wait := true;
  core_ack := RELEASE >= 12;
  clear_ack := RELEASE >= 12;
  wait_unseen := false;
  core_open := false;
  cmd_read := 0;
  rsp_write := 0;
  cmd_write_core := 0;
  rsp_read_core := 0;

  core_due := false;
  clear_due := false;
  due_age := 0;

  pending := false;
  undefine pending_frame;
  undefine pending_tag;
  calm := false;
end;
end;

-- PROPERTIES

cover "queue full"
  queue_count = QUEUE_DEPTH;

cover "BUSY answer leaves"
  out_q.kind = HEADER & out_q.frame = RSP_OURS & out_q.status = BUSY;

cover "RESET answer for a queued command leaves"
  out_q.kind = HEADER & out_q.frame = RSP_OURS & out_q.status = RESET & tag_state[out_q.tag] = ACCEPTED;

cover "RESET answer for a new command leaves"
  out_q.kind = HEADER & out_q.frame = RSP_OURS & out_q.status = RESET & tag_state[out_q.tag] = REJECTED;

cover "BUSY answer while the response FIFO holds an answer"
  out_q.kind = HEADER & out_q.frame = RSP_OURS & out_q.status = BUSY & rsp_read != rsp_write_ring;

cover "response header in the slot of a consumed command"
  out_q.kind = HEADER & out_q.frame = RSP_OURS & consumed;

cover "foreign frame forwarded while answers wait"
  out_q.kind = HEADER & out_q.frame != RSP_OURS & queue_count > 0;

cover "every tag but one outstanding"
  exists u: Tag do
    tag_state[u] = FREE & forall v: Tag do v = u | tag_state[v] != FREE end
  end;

-- A refusal is answered at once, so at most QUEUE_DEPTH + 1 commands are
-- outstanding and the master never waits for a tag.
invariant "the master always has a free tag"
  exists u: Tag do tag_state[u] = FREE end;

liveness "every command is answered once resets stop"
  calm & forall u: Tag do tag_state[u] = FREE end;

liveness "the node serves commands again once resets stop"
  calm & !core_input & !ring_input & aligned & !ring_reset & !core_unavailable()
  & clock = RUNNING & !core_side_clear();
