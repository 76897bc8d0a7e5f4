-- CONSTANTS

const
  TAGS: 6;
  QUEUE_DEPTH: 4;
  FIFO_DEPTH: 4;

-- TYPES

type
  Tag: scalarset(TAGS);
  QueueIndex: 0..QUEUE_DEPTH - 1;
  QueueCount: 0..QUEUE_DEPTH;
  FifoIndex: 0..FIFO_DEPTH - 1;
  FifoCount: 0..FIFO_DEPTH;
  OrderIndex: 0..QUEUE_DEPTH;
  OrderCount: 0..QUEUE_DEPTH + 1;

  Kind: enum { IDLE, HEADER, DATA };
  Frame: enum { CMD_OURS, CMD_OTHER, RSP_UPSTREAM, RSP_OURS };
  Status: enum { OK, BUSY, RESET };
  Input: enum { IN_IDLE, IN_DATA, IN_CUT, IN_CMD_OTHER, IN_RSP_UPSTREAM };
  TagState: enum { FREE, ISSUED, ACCEPTED, REJECTED };

  -- kind and frame say what the word really is, and the node decodes a word
  -- only through looks_like_command
  Word: record
    kind: Kind;
    frame: Frame;                 -- undefined when idle
    tag: Tag;                     -- commands to this node and its responses
    status: Status;               -- response headers of this node
    junk: boolean;                -- response data of this node
  end;

  Entry: record
    tag: Tag;
    reset: boolean;
  end;

-- STATE

var
  -- ring node
  ring_reset: boolean;            -- node held in ring reset this cycle
  core_reset: boolean;            -- synchronized core reset, as the node sees it
  clearing: boolean;              -- ring side of both crossing FIFOs held clear
  aligned: boolean;
  in_q: Word;                     -- idle for words dropped ahead of the first idle slot
  in_header: boolean;
  consumed: boolean;              -- in_q is the data word of a consumed command
  out_q: Word;
  sending: boolean;
  send_word: Word;
  queue: array [QueueIndex] of Entry;
  queue_count: QueueCount;

  -- core side, one command at a time in order
  cmd_fifo: array [FifoIndex] of Tag;
  cmd_count: FifoCount;
  rsp_fifo: array [FifoIndex] of Tag;
  rsp_count: FifoCount;

  -- ring master and upstream traffic
  pending: boolean;
  pending_frame: Frame;
  pending_tag: Tag;
  tag_state: array [Tag] of TagState;
  order: array [OrderIndex] of Tag;
  order_count: OrderCount;
  calm: boolean;                  -- no reset or cut frame from here on

-- WORDS

procedure make_idle(var w: Word);
begin
  w.kind := IDLE;
  undefine w.frame;
  undefine w.tag;
  undefine w.status;
  undefine w.junk;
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
    assert !data.junk "response data read from a response FIFO that is not yet clear";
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
  undefine queue;
  queue_count := 0;
  undefine cmd_fifo;
  cmd_count := 0;
  undefine rsp_fifo;
  rsp_count := 0;
  undefine order;
  order_count := 0;
  clearing := true;
end;

-- RING EDGE

procedure ring_edge(w: Word; next_core_reset: boolean; next_ring_reset: boolean; junk: boolean);
var
  word: Word;
  in_valid: boolean;
  frame_start: boolean;
  lone: boolean;
  take: boolean;
  unavailable: boolean;
  refuse: boolean;
  refuse_status: Status;
  forward: boolean;
  slot_free: boolean;
  next_free: boolean;
  rsp_ready: boolean;
  head_reset: boolean;
  head_ready: boolean;
  start: boolean;
  answered: boolean;
  old_queue_count: QueueCount;
  t: Tag;
begin
  -- reset: words on the input are dropped, outstanding commands too
  if ring_reset then
    reset_node();
    for u: Tag do
      tag_state[u] := FREE;
    end;
    core_reset := next_core_reset;
    ring_reset := next_ring_reset;
    return;
  end;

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

  -- refusal
  -- The node sees the core reset and the crossing's clear after it as one
  -- signal, and the command FIFO reads full throughout.
  unavailable := core_reset | clearing;
  refuse := take & (unavailable | cmd_count = FIFO_DEPTH | queue_count = QUEUE_DEPTH);
  if unavailable then
    refuse_status := RESET;
  else
    refuse_status := BUSY;
  end;

  -- queue head
  -- The model lets the response FIFO read non-empty with a stale entry in the
  -- first cycle of a core reset, so the node must not trust its flags then.
  rsp_ready := (!unavailable & rsp_count > 0) | junk;
  head_reset := queue_count > 0 & (queue[0].reset | unavailable);
  head_ready := queue_count > 0 & (head_reset | rsp_ready);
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
    sending := false;
    make_idle(send_word);
  elsif start & refuse then
    word.kind := HEADER;
    word.frame := RSP_OURS;
    word.tag := in_q.tag;
    word.status := refuse_status;
    send_word.kind := DATA;
    send_word.frame := RSP_OURS;
    send_word.tag := in_q.tag;
    send_word.junk := false;
    sending := true;
    answered := true;
  elsif start then
    word.kind := HEADER;
    word.frame := RSP_OURS;
    word.tag := queue[0].tag;
    send_word.kind := DATA;
    send_word.frame := RSP_OURS;
    send_word.junk := false;
    if head_reset then
      word.status := RESET;
      send_word.tag := queue[0].tag;
    else
      word.status := OK;
      if junk then
        send_word.junk := true;
        send_word.tag := queue[0].tag;
      else
        send_word.tag := rsp_fifo[0];
      end;
      for i: FifoIndex do
        if i + 1 < rsp_count then
          rsp_fifo[i] := rsp_fifo[i + 1];
        end;
      end;
      if rsp_count > 0 then
        rsp_count := rsp_count - 1;
        undefine rsp_fifo[rsp_count];
      end;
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
        assert old_queue_count = QUEUE_DEPTH "BUSY with fewer than four commands outstanding";
      end;
      tag_state[t] := REJECTED;
    else
      -- the command FIFO takes the header and the data word at the port
      assert cmd_count < FIFO_DEPTH "command FIFO cannot take an accepted command";
      cmd_fifo[cmd_count] := t;
      cmd_count := cmd_count + 1;
      queue[queue_count].tag := t;
      queue[queue_count].reset := false;
      queue_count := queue_count + 1;
      order[order_count] := t;
      order_count := order_count + 1;
      tag_state[t] := ACCEPTED;
    end;
  end;

  -- core reset marks every queued header and clears both FIFOs
  if unavailable then
    for i: QueueIndex do
      if i < queue_count then
        queue[i].reset := true;
      end;
    end;
  end;
  if core_reset then
    undefine cmd_fifo;
    cmd_count := 0;
    undefine rsp_fifo;
    rsp_count := 0;
  end;
  clearing := core_reset;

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

  core_reset := next_core_reset;
  ring_reset := next_ring_reset;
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

function resets_allowed(next_core_reset: boolean; next_ring_reset: boolean; junk: boolean): boolean;
begin
  return (!calm | (!next_core_reset & !next_ring_reset))
       & (!junk | (core_reset & !clearing & !ring_reset));
end;

-- RULES

ruleset input: Input; next_core_reset: boolean; next_ring_reset: boolean; junk: boolean do
  rule "ring edge"
    resets_allowed(next_core_reset, next_ring_reset, junk)
    & (pending -> (input = IN_DATA | (input = IN_CUT & !calm)))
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
    ring_edge(w, next_core_reset, next_ring_reset, junk);
  end;
end;

ruleset t: Tag; next_core_reset: boolean; next_ring_reset: boolean; junk: boolean do
  rule "ring edge, command to this node"
    resets_allowed(next_core_reset, next_ring_reset, junk)
    & !pending & tag_state[t] = FREE & !ring_reset
  ==>
  var
    w: Word;
  begin
    make_idle(w);
    w.kind := HEADER;
    w.frame := CMD_OURS;
    w.tag := t;
    source_step(w, false);
    ring_edge(w, next_core_reset, next_ring_reset, junk);
  end;
end;

rule "core carries out the oldest command"
  !core_reset & !clearing & cmd_count > 0 & rsp_count < FIFO_DEPTH
==>
begin
  rsp_fifo[rsp_count] := cmd_fifo[0];
  rsp_count := rsp_count + 1;
  for i: FifoIndex do
    if i + 1 < cmd_count then
      cmd_fifo[i] := cmd_fifo[i + 1];
    end;
  end;
  cmd_count := cmd_count - 1;
  undefine cmd_fifo[cmd_count];
end;

rule "resets stop"
  !calm
==>
begin
  calm := true;
end;

-- START

startstate
begin
  reset_node();
  ring_reset := true;
  core_reset := true;
  pending := false;
  undefine pending_frame;
  undefine pending_tag;
  for u: Tag do
    tag_state[u] := FREE;
  end;
  calm := false;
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
  out_q.kind = HEADER & out_q.frame = RSP_OURS & out_q.status = BUSY & rsp_count > 0;

cover "response header in the slot of a consumed command"
  out_q.kind = HEADER & out_q.frame = RSP_OURS & consumed;

cover "foreign frame forwarded while answers wait"
  out_q.kind = HEADER & out_q.frame != RSP_OURS & queue_count > 0;

cover "every tag but one outstanding"
  exists u: Tag do
    tag_state[u] = FREE & forall v: Tag do v = u | tag_state[v] != FREE end
  end;

-- A refusal is answered at once, so at most five commands are outstanding and
-- the master never waits for a tag.
invariant "the master always has a free tag"
  exists u: Tag do tag_state[u] = FREE end;

liveness "every command is answered once resets stop"
  calm & forall u: Tag do tag_state[u] = FREE end;
