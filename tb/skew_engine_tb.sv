`timescale 1ns/1ps

module skew_engine_tb;
  import skew_model::*;

  // EDGE STATES
  // An edge is PRE before the first reset has acted, and EITHER where a synchronizer may or may
  // not have passed a reset edge yet.
  localparam int EDGE_PRE = 0;
  localparam int EDGE_NORMAL = 1;
  localparam int EDGE_EITHER = 2;
  localparam int EDGE_RESET = 3;

  localparam int HISTORY = 16384;
  localparam longint FAR = 64'sh3fff_ffff_ffff_ffff;

  // SLOT KINDS
  localparam int SLOT_IDLE = 0;
  localparam int SLOT_FOREIGN = 1;
  localparam int SLOT_HEADER = 2;
  localparam int SLOT_DATA = 3;

  // COMMAND STATES
  localparam int COMMAND_QUEUED = 0;
  localparam int COMMAND_SENT = 1;
  localparam int COMMAND_OPEN = 2;
  localparam int COMMAND_ANSWERED = 3;
  localparam int COMMAND_DROPPED = 4;
  localparam int COMMAND_IGNORED = 5;

  // EFFECTS
  localparam int EFFECT_NONE = 0;
  localparam int EFFECT_DONE = 1;
  localparam int EFFECT_MAYBE = 2;

  // SATURATION FLAG EVENTS
  localparam int FLAGS_READ = 0;
  localparam int FLAGS_CLEAR = 1;
  localparam int FLAGS_RESET = 2;

  // PORTS
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic fill_valid = 1'b0;
  logic [7:0] fill_key = '0;
  logic [23:0] fill_qty = '0;
  wire fill_ready;
  logic md_in_valid = 1'b0;
  logic [287:0] md_in_data = '0;
  wire md_out_valid;
  wire [287:0] md_out_data;
  wire [LANES-1:0] rq_valid;
  wire [32*LANES-1:0] rq_data;
  logic ring_in_valid = 1'b0;
  logic [31:0] ring_in_data = '0;
  wire ring_out_valid;
  wire [31:0] ring_out_data;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  skew_engine dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .fill_valid(fill_valid),
    .fill_key(fill_key),
    .fill_qty(fill_qty),
    .fill_ready(fill_ready),
    .md_in_valid(md_in_valid),
    .md_in_data(md_in_data),
    .md_out_valid(md_out_valid),
    .md_out_data(md_out_data),
    .rq_valid(rq_valid),
    .rq_data(rq_data),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // CLOCKS
  real core_period = 1.06667;
  real ring_period = 8.0;
  realtime core_edge_time = 0.0;
  realtime ring_edge_time = 0.0;
  realtime core_period_sim = 1.066;
  bit core_clock_stopped = 1'b0;

  // A stopped clock stays low, and it restarts with a rising edge at the moment it is released.
  initial begin : core_clock
    real high;
    real low;
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 1.06667;
    high = core_period / 2.0;
    low = core_period - high;
    forever begin
      #(high);
      wait (!core_clock_stopped);
      core_clk = 1'b1;
      #(low) core_clk = 1'b0;
    end
  end

  // The ring clock starts off the core's phase so that the crossings see every alignment.
  initial begin : ring_clock
    #(0.37);
    forever begin
      ring_clk = 1'b1;
      #(ring_period / 2.0);
      ring_clk = 1'b0;
      #(ring_period / 2.0);
    end
  end

  // ERRORS
  int errors = 0;
  int max_errors = 40;
  string test_name = "workload";

  function automatic void fail(string message);
    if (errors < max_errors) $display("%0.3f ns ERROR %s", $realtime, message);
    errors++;
  endfunction

  // RANDOM NUMBERS
  // A generator of its own keeps the stimulus the same in every simulator.
  longint unsigned seed_state = 64'h9e37_79b9_7f4a_7c15;

  function automatic longint unsigned random64();
    seed_state = seed_state ^ (seed_state << 13);
    seed_state = seed_state ^ (seed_state >> 7);
    seed_state = seed_state ^ (seed_state << 17);
    return seed_state;
  endfunction

  function automatic int unsigned below(int unsigned count);
    if (count == 0) return 0;
    return int'(random64() % count);
  endfunction

  function automatic int between(int low, int high);
    return low + int'(below(high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return below(100) < percent;
  endfunction

  // EDGE TRACKING
  longint core_edge = 0;
  longint ring_edge = 0;
  byte core_state [HISTORY];
  byte ring_state [HISTORY];
  byte core_ring_state [HISTORY];
  longint core_at_ring [HISTORY];
  int tracker_low [3];
  int tracker_high [3];
  bit tracker_seen [3];

  function automatic int track(int which, logic reset_n);
    if (reset_n !== 1'b1) begin
      if (tracker_high[which] > 0) tracker_low[which] = 0;
      tracker_high[which] = 0;
      tracker_low[which]++;
      if (tracker_low[which] >= 3) tracker_seen[which] = 1'b1;
      if (!tracker_seen[which]) return EDGE_PRE;
      if (tracker_low[which] == 1) return EDGE_NORMAL;
      if (tracker_low[which] == 2) return EDGE_EITHER;
      return EDGE_RESET;
    end
    tracker_high[which]++;
    if (!tracker_seen[which]) return EDGE_PRE;
    if (tracker_high[which] == 1) return EDGE_RESET;
    if (tracker_high[which] == 2) return EDGE_EITHER;
    return EDGE_NORMAL;
  endfunction

  function automatic int core_state_at(longint tick);
    if (tick < 1) return EDGE_PRE;
    return int'(core_state[tick % HISTORY]);
  endfunction

  function automatic int ring_state_at(longint tick);
    if (tick < 1) return EDGE_PRE;
    return int'(ring_state[tick % HISTORY]);
  endfunction

  function automatic int core_ring_state_at(longint tick);
    if (tick < 1) return EDGE_PRE;
    return int'(core_ring_state[tick % HISTORY]);
  endfunction

  function automatic int combine(int first, int second);
    if (first == EDGE_PRE || second == EDGE_PRE) return EDGE_PRE;
    if (first == second) return first;
    return EDGE_EITHER;
  endfunction

  // Whether the core reset was, or may have been, in force on a ring edge of the range.
  function automatic bit core_reset_sure(longint first, longint last);
    for (longint tick = first; tick <= last; tick++)
      if (core_ring_state_at(tick) == EDGE_RESET) return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit core_reset_maybe(longint first, longint last);
    for (longint tick = first; tick <= last; tick++)
      if (core_ring_state_at(tick) inside {EDGE_RESET, EDGE_EITHER}) return 1'b1;
    return 1'b0;
  endfunction

  // MODEL
  skew_state model = new();

  typedef struct {
    int value;
    longint start;
    longint finish;
    bit reset;
  } limit_change_t;

  typedef struct {
    int applied;
    int floor;
    bit known [BANK];
    logic [47:0] inventory [BANK];
    logic [15:0] gain [BANK];
    logic [SLOTS-1:0] saturated_up [LANES];
    logic [SLOTS-1:0] saturated_down [LANES];
  } branch_t;

  branch_t branches [$];
  branch_t work;
  int written_contracts [$];

  limit_change_t limit_history [$];
  int limit_floor = 0;

  function automatic void add_limit_change(int value, longint start, longint finish, bit reset);
    limit_change_t change;
    int position = limit_history.size();
    change.value = value;
    change.start = start;
    change.finish = finish;
    change.reset = reset;
    while (position > 0 && limit_history[position - 1].start > start) position--;
    limit_history.insert(position, change);
    if (position <= limit_floor && limit_history.size() > 1) limit_floor++;
    foreach (branches[b]) if (position <= branches[b].floor) branches[b].floor++;
  endfunction

  // RING MASTER
  typedef struct {
    int kind;
    logic [31:0] word;
    int command;
    bit lone;
  } slot_t;

  typedef struct {
    bit write;
    logic [13:0] addr;
    logic [31:0] data;
    logic [7:0] tag;
    int state;
    int consumed;
    longint header_slot;
    longint entry;
    int arrival;
    logic [1:0] status;
    logic [31:0] read_data;
    longint answer_slot;
    longint answer_core;
    longint end_slot;
    longint end_core;
    longint open_since;
    longint data_entry;
    real data_lag;
  } command_t;

  slot_t slot_queue [$];
  slot_t slot_hist [HISTORY];
  bit processed_sure [HISTORY];
  bit processed_maybe [HISTORY];
  bit can_sync = 1'b0;
  bit can_unsync = 1'b1;

  command_t commands [int];
  int command_count = 0;
  int resolve_next = 0;
  int active_commands [$];
  int memory_commands [$];
  int tag_owner [256];
  longint tag_dead_until [256];
  int next_tag = 0;
  int ring_window = 3;
  int hedge_writes_open [KEYS];
  int busy_answers = 0;
  int reset_answers = 0;
  int last_in_order = -1;
  int reset_markers [$];
  int parser_phase = 0;
  logic [31:0] parser_header;
  longint parser_slot;
  int responses = 0;
  int forwarded = 0;

  initial begin
    foreach (tag_owner[i]) tag_owner[i] = -1;
    foreach (tag_dead_until[i]) tag_dead_until[i] = 0;
    foreach (slot_hist[i]) slot_hist[i] = '{SLOT_IDLE, 32'd0, -1, 1'b0};
  end

  function automatic bit row_in_use(int key);
    foreach (offers[i]) if (offers[i].key == key) return 1'b1;
    for (int id = process_next; id < fill_count; id++) if (fills[id].key == key) return 1'b1;
    return 1'b0;
  endfunction

  function automatic int new_command(bit write, logic [13:0] addr, logic [31:0] data, bit lone = 1'b0);
    header_t header;
    command_t command;
    place_t place = decode(addr);
    int id = command_count;
    int tag = -1;
    for (int n = 0; n < 256; n++) begin
      int candidate = (next_tag + n) % 256;
      if (tag_owner[candidate] < 0 && tag_dead_until[candidate] <= ring_edge) begin
        tag = candidate;
        break;
      end
    end
    if (tag < 0) begin
      fail("bench: no free ring tag");
      tag = next_tag;
    end
    next_tag = (tag + 1) % 256;
    tag_owner[tag] = id;
    command_count++;
    command.write = write;
    command.addr = addr;
    command.data = data;
    command.tag = 8'(tag);
    command.state = COMMAND_QUEUED;
    command.consumed = 0;
    command.header_slot = FAR;
    command.entry = FAR;
    command.arrival = EDGE_NORMAL;
    command.status = 2'd0;
    command.read_data = 32'd0;
    command.answer_slot = FAR;
    command.answer_core = FAR;
    command.end_slot = FAR;
    command.end_core = FAR;
    command.open_since = 0;
    command.data_entry = FAR;
    command.data_lag = 0.0;
    commands[id] = command;
    active_commands.push_back(id);
    if (is_memory(addr)) memory_commands.push_back(id);
    if (write && place.region == REGION_HEDGE) begin
      hedge_writes_open[place.key]++;
      if (row_in_use(place.key)) fail($sformatf("bench: row %0d written while fills on it wait", place.key));
    end
    header.resp = 1'b0;
    header.write = write;
    header.node = 6'(RING_NODE);
    header.tag = 8'(tag);
    header.status = 2'(below(4));
    header.addr = addr;
    slot_queue.push_back('{SLOT_HEADER, header, id, lone});
    if (!lone) slot_queue.push_back('{SLOT_DATA, data, id, 1'b0});
    return id;
  endfunction

  function automatic void push_foreign(logic [31:0] header, logic [31:0] data);
    slot_queue.push_back('{SLOT_FOREIGN, header, -1, 1'b0});
    slot_queue.push_back('{SLOT_FOREIGN, data, -1, 1'b0});
  endfunction

  function automatic void push_idle(int count);
    repeat (count) slot_queue.push_back('{SLOT_IDLE, 32'd0, -1, 1'b0});
  endfunction

  // A command to another node, or a response travelling from an upstream node.
  function automatic logic [31:0] foreign_header(bit response);
    header_t header;
    header.resp = response;
    header.write = 1'(below(2));
    header.node = 6'(below(64));
    if (!response)
      while (header.node == RING_NODE) header.node = 6'(below(64));
    header.tag = 8'(below(256));
    header.status = 2'(below(4));
    header.addr = 14'(below(16384));
    return header;
  endfunction

  function automatic int outstanding();
    int count = 0;
    foreach (active_commands[i])
      if (commands[active_commands[i]].state inside {COMMAND_QUEUED, COMMAND_SENT, COMMAND_OPEN}) count++;
    return count;
  endfunction

  function automatic longint hold_end(int id);
    case (commands[id].state)
      COMMAND_ANSWERED: return commands[id].answer_core;
      COMMAND_DROPPED: return commands[id].end_core;
      COMMAND_IGNORED: return -1;
      default: return FAR;
    endcase
  endfunction

  // Whether a memory command may hold dispatch at a core edge.
  function automatic bit hold_possible(longint tick);
    foreach (memory_commands[i]) begin
      int id = memory_commands[i];
      if (commands[id].entry <= tick && tick <= hold_end(id)) return 1'b1;
    end
    return 1'b0;
  endfunction

  // RING DRIVER AND MONITOR
  always @(posedge ring_clk) begin
    slot_t slot;
    ring_edge_time = $realtime;
    ring_edge = ring_edge + 1;
    ring_state[ring_edge % HISTORY] = byte'(track(2, ring_rst_n));
    core_ring_state[ring_edge % HISTORY] = byte'(track(1, core_rst_n));
    core_at_ring[ring_edge % HISTORY] = core_edge;
    slot = slot_hist[ring_edge % HISTORY];
    if (slot.kind == SLOT_HEADER) begin
      commands[slot.command].entry = core_edge;
      commands[slot.command].header_slot = ring_edge;
      commands[slot.command].state = COMMAND_SENT;
    end
    if (slot.kind == SLOT_DATA) begin
      commands[slot.command].data_entry = core_edge;
      commands[slot.command].data_lag = $realtime - core_edge_time;
    end
  end

  always @(negedge ring_clk) begin
    ring_classify(ring_edge);
    ring_check_output(ring_edge);
    ring_drive(ring_edge + 1);
    ring_housekeeping();
    resolve_commands();
  end

  function automatic void ring_drive(longint tick);
    slot_t slot = '{SLOT_IDLE, 32'd0, -1, 1'b0};
    if (slot_queue.size() > 0) slot = slot_queue.pop_front();
    slot_hist[tick % HISTORY] = slot;
    if (slot.kind == SLOT_IDLE) begin
      ring_in_valid = 1'b0;
      ring_in_data = 32'(random64());
    end else begin
      ring_in_valid = 1'b1;
      ring_in_data = slot.word;
    end
  endfunction

  // Follows whether the node can tell headers from data words, which it learns from an idle slot.
  function automatic void ring_classify(longint tick);
    slot_t slot = slot_hist[tick % HISTORY];
    int state = ring_state_at(tick);
    bit idle = slot.kind == SLOT_IDLE;
    longint head;
    bit sure;
    bit maybe;
    processed_sure[tick % HISTORY] = state == EDGE_NORMAL && can_sync && !can_unsync;
    processed_maybe[tick % HISTORY] = (state == EDGE_NORMAL || state == EDGE_EITHER) && can_sync;
    case (state)
      EDGE_PRE, EDGE_RESET: begin
        can_sync = 1'b0;
        can_unsync = 1'b1;
      end
      EDGE_EITHER: begin
        can_unsync = 1'b1;
        if (idle) can_sync = 1'b1;
      end
      default: begin
        if (idle) begin
          can_sync = 1'b1;
          can_unsync = 1'b0;
        end
      end
    endcase
    if (slot.kind == SLOT_HEADER && slot.lone) begin
      commands[slot.command].consumed = 0;
      commands[slot.command].state = COMMAND_IGNORED;
      release_tag(slot.command, 1'b1);
    end
    if (slot.kind == SLOT_DATA) begin
      head = tick - 1;
      sure = processed_sure[head % HISTORY] && processed_sure[tick % HISTORY];
      maybe = processed_maybe[head % HISTORY] && processed_maybe[tick % HISTORY];
      commands[slot.command].arrival = combine(core_ring_state_at(head), core_ring_state_at(tick));
      if (sure) commands[slot.command].consumed = 2;
      else if (maybe) commands[slot.command].consumed = 1;
      else commands[slot.command].consumed = 0;
      if (maybe) begin
        commands[slot.command].state = COMMAND_OPEN;
        commands[slot.command].open_since = tick;
      end else begin
        commands[slot.command].state = COMMAND_IGNORED;
        release_tag(slot.command, 1'b1);
      end
    end
  endfunction

  function automatic void release_tag(int id, bit quarantine);
    int tag = int'(commands[id].tag);
    if (tag_owner[tag] == id) tag_owner[tag] = -1;
    if (quarantine) tag_dead_until[tag] = ring_edge + 400;
  endfunction

  // The word on ring_out after edge u belongs to the slot sampled at edge u - 1.
  function automatic void ring_check_output(longint tick);
    longint slot_edge = tick - 1;
    slot_t slot = slot_hist[slot_edge % HISTORY];
    int out_state = ring_state_at(tick);
    logic valid = ring_out_valid;
    logic [31:0] word = ring_out_data;
    bit forward_sure;
    bit forward_maybe;
    bit free;
    if (out_state == EDGE_PRE) begin
      parser_phase = 0;
      return;
    end
    if (valid !== 1'b0 && valid !== 1'b1) begin
      fail("ring_out_valid is unknown");
      return;
    end
    if (out_state == EDGE_RESET) begin
      if (valid) fail("ring_out_valid high while the ring is in reset");
      parser_phase = 0;
      return;
    end
    forward_sure = slot.kind == SLOT_FOREIGN && !slot.lone && processed_sure[slot_edge % HISTORY] &&
                   out_state == EDGE_NORMAL;
    forward_maybe = slot.kind == SLOT_FOREIGN && !slot.lone && processed_maybe[slot_edge % HISTORY];
    free = slot.kind == SLOT_IDLE ||
           (slot.kind inside {SLOT_HEADER, SLOT_DATA} && !slot.lone && commands[slot.command].consumed > 0);
    if (parser_phase == 1) begin
      parser_phase = 0;
      if (valid && free) begin
        handle_response(parser_header, word, parser_slot);
        return;
      end
      if (out_state == EDGE_NORMAL)
        fail($sformatf("response header %h in slot %0d is not followed by its data word", parser_header,
                       parser_slot));
    end
    if (forward_sure) begin
      if (!valid || word !== slot.word)
        fail($sformatf("slot %0d: word %h not forwarded (ring_out %b %h)", slot_edge, slot.word, valid, word));
      else forwarded++;
      return;
    end
    if (forward_maybe && valid && word === slot.word) return;
    if (!valid) return;
    if (!free) begin
      fail($sformatf("slot %0d: ring_out carries %h where only %s may go", slot_edge, word,
                     slot.kind == SLOT_FOREIGN ? "the forwarded word or an idle slot" : "an idle slot"));
      return;
    end
    parser_header = word;
    parser_slot = slot_edge;
    parser_phase = 1;
  endfunction

  function automatic void handle_response(logic [31:0] header_word, logic [31:0] data, longint slot);
    header_t header = header_word;
    logic [1:0] base;
    bit must_reset;
    bit may_reset;
    int id;
    responses++;
    if (header.resp !== 1'b1 || header.node != RING_NODE) begin
      fail($sformatf("slot %0d: response header %h lacks the resp bit or this node", slot, header_word));
      return;
    end
    id = tag_owner[header.tag];
    if (id < 0) begin
      if (tag_dead_until[header.tag] > ring_edge)
        fail($sformatf("slot %0d: response %h for a command that was dropped or never consumed", slot,
                       header_word));
      else fail($sformatf("slot %0d: response %h matches no outstanding command", slot, header_word));
      return;
    end
    if (commands[id].state != COMMAND_OPEN) begin
      fail($sformatf("slot %0d: response %h to command %0d, which is not outstanding", slot, header_word, id));
      return;
    end
    if (header.write != commands[id].write || header.addr != commands[id].addr)
      fail($sformatf("slot %0d: response %h does not copy command %0d (write %0b addr %h)", slot, header_word, id,
                     commands[id].write, commands[id].addr));
    base = command_status(commands[id].write, commands[id].addr);
    must_reset = commands[id].arrival == EDGE_RESET ||
                 core_reset_sure(commands[id].header_slot + 2, slot);
    may_reset = commands[id].arrival != EDGE_NORMAL ||
                core_reset_maybe(commands[id].header_slot, slot + 1);
    case (header.status)
      STATUS_BUSY: ;
      STATUS_RESET: begin
        reset_answers++;
        if (!may_reset)
          fail($sformatf("slot %0d: command %0d (addr %h) answered RESET with no core reset", slot, id,
                         commands[id].addr));
      end
      default: begin
        if (must_reset)
          fail($sformatf("slot %0d: command %0d (addr %h) answered %0d although the core was reset", slot, id,
                         commands[id].addr, header.status));
        else if (header.status != base)
          fail($sformatf("slot %0d: command %0d (write %0b addr %h) answered status %0d, expected %0d", slot, id,
                         commands[id].write, commands[id].addr, header.status, base));
      end
    endcase
    if (header.status != STATUS_OK && data != 32'd0)
      fail($sformatf("slot %0d: response to command %0d has status %0d and data %h", slot, id, header.status,
                     data));
    if (header.status == STATUS_OK && commands[id].write && data != commands[id].data)
      fail($sformatf("slot %0d: write response to command %0d carries %h, written %h", slot, id, data,
                     commands[id].data));
    if (header.status inside {STATUS_OK, STATUS_ADDRESS} ||
        (header.status == STATUS_RESET && commands[id].arrival == EDGE_NORMAL)) begin
      if (id < last_in_order)
        fail($sformatf("slot %0d: command %0d answered after command %0d", slot, id, last_in_order));
      else last_in_order = id;
    end
    commands[id].state = COMMAND_ANSWERED;
    commands[id].status = header.status;
    commands[id].read_data = data;
    commands[id].answer_slot = slot;
    commands[id].answer_core = core_edge;
    commands[id].end_slot = slot;
    release_tag(id, 1'b0);
  endfunction

  function automatic void ring_housekeeping();
    int kept [$];
    int state = ring_state_at(ring_edge);
    // a ring reset drops every outstanding command
    if (state == EDGE_RESET && ring_state_at(ring_edge - 1) != EDGE_RESET) begin
      foreach (active_commands[i]) begin
        int id = active_commands[i];
        if (commands[id].state == COMMAND_OPEN) begin
          commands[id].state = COMMAND_DROPPED;
          commands[id].end_slot = ring_edge;
          commands[id].end_core = core_edge + 40;
          release_tag(id, 1'b1);
        end
      end
    end
    foreach (active_commands[i]) begin
      int id = active_commands[i];
      if (commands[id].state == COMMAND_OPEN) begin
        if (commands[id].consumed == 1 && ring_edge - commands[id].open_since > 400) begin
          commands[id].state = COMMAND_IGNORED;
          commands[id].consumed = 0;
          release_tag(id, 1'b1);
        end else if (ring_edge - commands[id].open_since > 3000) begin
          fail($sformatf("command %0d (addr %h) got no response", id, commands[id].addr));
          commands[id].state = COMMAND_DROPPED;
          commands[id].end_slot = ring_edge;
          commands[id].end_core = core_edge;
          release_tag(id, 1'b1);
        end
      end
      if (commands[id].state inside {COMMAND_QUEUED, COMMAND_SENT, COMMAND_OPEN}) kept.push_back(id);
    end
    active_commands = kept;
    kept.delete();
    foreach (memory_commands[i])
      if (hold_end(memory_commands[i]) > core_edge - 400) kept.push_back(memory_commands[i]);
    memory_commands = kept;
  endfunction

  // COMMAND RESOLUTION
  // Commands take effect in the model in arrival order, once each has been answered or dropped.
  // A core reset clears the limit ahead of the first command that arrives after it falls.
  typedef struct {
    int command;
    bit write;
    logic [13:0] addr;
    logic [31:0] data;
    int effect;
    longint start;
    longint finish;
  } operation_t;

  operation_t pending [$];

  function automatic int accepted_class(int id);
    case (commands[id].state)
      COMMAND_IGNORED: return 0;
      COMMAND_DROPPED: return commands[id].consumed == 2 ? 1 : 2;
      COMMAND_ANSWERED: begin
        if (commands[id].status == STATUS_BUSY) return 0;
        if (commands[id].status == STATUS_RESET) begin
          if (commands[id].arrival == EDGE_RESET) return 0;
          if (commands[id].arrival == EDGE_NORMAL && commands[id].consumed == 2) return 1;
          return 2;
        end
        return commands[id].consumed == 2 ? 1 : 2;
      end
      default: return 0;
    endcase
  endfunction

  function automatic void judge_busy(int id);
    int sure = 0;
    int maybe = 0;
    for (int other = (id > 64 ? id - 64 : 0); other < id; other++) begin
      int kind = accepted_class(other);
      if (kind == 0 || commands[other].header_slot >= commands[id].header_slot) continue;
      if (commands[other].end_slot > commands[id].header_slot) begin
        if (kind == 1) sure++;
        else maybe++;
      end else if (commands[other].end_slot == commands[id].header_slot) maybe++;
    end
    if (commands[id].state != COMMAND_ANSWERED) return;
    if (commands[id].status == STATUS_BUSY) busy_answers++;
    if (commands[id].consumed != 2 || commands[id].arrival != EDGE_NORMAL) return;
    if (commands[id].status == STATUS_BUSY) begin
      if (sure + maybe < 4)
        fail($sformatf("command %0d answered BUSY with %0d outstanding", id, sure + maybe));
    end else if (sure >= 4) begin
      fail($sformatf("command %0d accepted with %0d outstanding", id, sure));
    end
  endfunction

  function automatic void resolve_commands();
    while (resolve_next < command_count) begin
      int id = resolve_next;
      if (reset_markers.size() > 0 && commands[id].header_slot >= reset_markers[0]) begin
        model.core_reset();
        void'(reset_markers.pop_front());
        continue;
      end
      if (!(commands[id].state inside {COMMAND_ANSWERED, COMMAND_DROPPED, COMMAND_IGNORED})) return;
      judge_busy(id);
      apply_command(id);
      resolve_next++;
    end
    while (reset_markers.size() > 0 && ring_edge >= reset_markers[0]) begin
      model.core_reset();
      void'(reset_markers.pop_front());
    end
  endfunction

  bit trace_commands = 1'b0;

  function automatic void apply_command(int id);
    command_t command = commands[id];
    place_t place = decode(command.addr);
    int effect = EFFECT_NONE;
    operation_t operation;
    string message;
    if (trace_commands)
      $display("command %0d: %s %h data %h, state %0d status %0d read %h, entered %0d answered %0d (slots %0d to %0d)",
               id, command.write ? "write" : "read", command.addr, command.data, command.state, command.status,
               command.read_data, command.entry, command.answer_core, command.header_slot, command.answer_slot);
    if (command.state == COMMAND_DROPPED) effect = EFFECT_MAYBE;
    if (command.state == COMMAND_ANSWERED) begin
      if (command.status == STATUS_OK) effect = EFFECT_DONE;
      if (command.status == STATUS_RESET) effect = EFFECT_MAYBE;
    end
    if (command.write && place.region == REGION_HEDGE) hedge_writes_open[place.key]--;
    if (effect == EFFECT_NONE) return;
    case (place.region)
      REGION_HEDGE, REGION_LIMIT, REGION_INFO: begin
        if (command.write) begin
          if (effect == EFFECT_DONE) model.write(command.addr, command.data);
          else model.maybe_write(command.addr, command.data);
          if (place.region == REGION_LIMIT)
            add_limit_change(int'(command.data[6:0]), command.entry,
                             effect == EFFECT_DONE ? command.answer_core : FAR, 1'b0);
        end else if (effect == EFFECT_DONE) begin
          message = model.check_read(command.addr, command.read_data);
          if (message != "") fail($sformatf("command %0d: %s", id, message));
        end
      end
      REGION_STATUS: status_command(id, effect);
      REGION_INV_LO, REGION_INV_HI, REGION_GAIN: begin
        if (!command.write && effect != EFFECT_DONE) return;
        operation.command = id;
        operation.write = command.write;
        operation.addr = command.addr;
        operation.data = command.write ? command.data : command.read_data;
        operation.effect = effect;
        operation.start = command.entry;
        operation.finish = effect == EFFECT_DONE ? command.answer_core : FAR;
        pending.push_back(operation);
      end
      default: ;
    endcase
  endfunction

  function automatic bit commands_settled(longint horizon);
    if (resolve_next >= command_count) return 1'b1;
    return commands[resolve_next].entry > horizon;
  endfunction

  function automatic void apply_operation(operation_t operation);
    string message;
    if (operation.effect == EFFECT_DONE) begin
      if (operation.write) model.write(operation.addr, operation.data);
      else begin
        message = model.check_read(operation.addr, operation.data);
        if (message != "") fail($sformatf("command %0d: %s", operation.command, message));
      end
    end else if (operation.write) begin
      model.maybe_write(operation.addr, operation.data);
    end
  endfunction

  // FILLS
  typedef struct {
    logic [7:0] key;
    logic [23:0] qty;
    int gap;
  } offer_t;

  typedef struct {
    logic [7:0] key;
    logic [23:0] qty;
    longint accepted;
    bit dispatch_known;
    longint dispatch;
    longint horizon;
    int count [LANES];
    int most;
    logic [5:0] target [LANES][SLOTS];
    logic [17:0] ratio [LANES][SLOTS];
    logic [31:0] seen [LANES][SLOTS];
    int seen_count [LANES];
    bit complete;
    bit lost;
  } fill_t;

  offer_t offers [$];
  fill_t fills [int];
  int fill_count = 0;
  int report_next = 0;
  int report_current = -1;
  int process_next = 0;
  longint chain_dispatch = -100;
  bit chain_exact = 1'b1;
  bit offer_driven = 1'b0;
  bit ready_seen = 1'b0;
  int lost_ends [$];
  int lost_fills = 0;
  int records_checked = 0;
  int records_exact = 0;
  int lost_count [LANES];
  logic [5:0] lost_target [LANES][$];
  logic [17:0] lost_ratio [LANES][$];
  logic [23:0] lost_qty [LANES][$];
  logic [32*LANES-1:0] rq_last;
  bit rq_armed = 1'b0;
  bit offers_enabled = 1'b1;

  function automatic void register_fill(offer_t offer, longint tick);
    fill_t fill;
    logic [31:0] word;
    int key = int'(offer.key);
    fill.key = offer.key;
    fill.qty = offer.qty;
    fill.accepted = tick;
    fill.dispatch_known = 1'b0;
    fill.dispatch = FAR;
    fill.horizon = FAR;
    fill.most = 0;
    fill.complete = 1'b0;
    fill.lost = 1'b0;
    if (!model.row_known(key)) fail($sformatf("bench: fill on row %0d, which is not loaded", key));
    if (hedge_writes_open[key] > 0) fail($sformatf("bench: fill on row %0d while it is being written", key));
    for (int lane = 0; lane < LANES; lane++) begin
      fill.count[lane] = 0;
      fill.seen_count[lane] = 0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        word = model.entry_known(lane, key, slot) ? model.entry(lane, key, slot) : 32'd0;
        if (word[31]) begin
          fill.target[lane][fill.count[lane]] = word[30:25];
          fill.ratio[lane][fill.count[lane]] = word[17:0];
          fill.count[lane]++;
        end
      end
      if (fill.count[lane] > fill.most) fill.most = fill.count[lane];
    end
    fills[fill_count] = fill;
    fill_count++;
  endfunction

  // The earliest edge at which a fill may be dispatched after the one before it.
  function automatic longint dispatch_bound(int id, longint previous);
    longint bound = fills[id].accepted + 1;
    if (previous + 4 > bound) bound = previous + 4;
    return bound;
  endfunction

  function automatic void fill_accept(longint tick, int state);
    offer_t offer;
    if (!offer_driven || !ready_seen || offers.size() == 0) return;
    offer = offers.pop_front();
    if (state == EDGE_NORMAL) register_fill(offer, tick);
    else if (state != EDGE_PRE) lost_fills++;
  endfunction

  // Counts the fills accepted and not yet dispatched after an edge. The count is exact unless a
  // memory command may have held dispatch, and is a lower bound otherwise.
  function automatic int waiting_fills(longint tick, output bit exact);
    longint previous = chain_dispatch;
    int waiting = 0;
    int first = report_current >= 0 ? report_current + 1 : report_next;
    exact = chain_exact;
    for (int id = first; id < fill_count; id++) begin
      longint bound = dispatch_bound(id, previous);
      if (bound <= tick) begin
        if (hold_possible(bound)) exact = 1'b0;
      end else begin
        waiting++;
      end
      previous = bound;
    end
    return waiting;
  endfunction

  function automatic void check_ready(longint tick, int state);
    logic ready = fill_ready;
    int waiting;
    bit exact;
    if (state == EDGE_PRE) begin
      ready_seen = ready === 1'b1;
      return;
    end
    if (ready !== 1'b0 && ready !== 1'b1) fail("fill_ready is unknown");
    if (state == EDGE_RESET && ready === 1'b1) fail("fill_ready high while the core is in reset");
    if (state == EDGE_NORMAL) begin
      waiting = waiting_fills(tick, exact);
      if (ready === 1'b1 && waiting >= 16) fail($sformatf("fill_ready high with %0d fills waiting", waiting));
      if (ready === 1'b0 && exact && waiting < 16)
        fail($sformatf("fill_ready low after tick %0d with %0d fills waiting", tick, waiting));
    end
    ready_seen = ready === 1'b1;
  endfunction

  function automatic void drive_fill();
    offer_driven = 1'b0;
    if (offers_enabled && offers.size() > 0) begin
      if (offers[0].gap > 0) offers[0].gap--;
      else offer_driven = 1'b1;
    end
    fill_valid = offer_driven;
    if (offer_driven) begin
      fill_key = offers[0].key;
      fill_qty = offers[0].qty;
    end else begin
      fill_key = 8'(random64());
      fill_qty = 24'(random64());
    end
  endfunction

  // RECORDS
  function automatic void take_records(longint capture, logic [LANES-1:0] valid);
    int id = report_current;
    longint slot = capture - (fills[id].dispatch + 11);
    logic [31:0] word;
    for (int lane = 0; lane < LANES; lane++) begin
      bit expected = slot < fills[id].count[lane];
      word = rq_data[32*lane +: 32];
      if (valid[lane] && !expected)
        fail($sformatf("lane %0d: record %h at tick %0d, but fill %0d (key %0d) has %0d entries there", lane,
                       word, capture, id, fills[id].key, fills[id].count[lane]));
      if (!valid[lane] && expected)
        fail($sformatf("lane %0d: record %0d of fill %0d (key %0d) missing at tick %0d", lane, slot, id,
                       fills[id].key, capture));
      if (valid[lane] && expected) begin
        if (word[31:24] != 8'(64 * lane + fills[id].target[lane][slot]))
          fail($sformatf("lane %0d: record %h of fill %0d names key %0d, expected %0d", lane, word, id,
                         word[31:24], 64 * lane + fills[id].target[lane][slot]));
        fills[id].seen[lane][slot] = word;
        fills[id].seen_count[lane]++;
        records_checked++;
        if (word[15:0] != 16'h7fff && word[15:0] != 16'h8000 && word[23:16] != 8'd127 && word[23:16] != 8'h81)
          records_exact++;
      end
    end
    if (slot >= fills[id].most - 1) begin
      fills[id].complete = 1'b1;
      report_current = -1;
    end
  endfunction

  function automatic void monitor_records(longint tick, int state);
    logic [LANES-1:0] valid = rq_valid;
    longint capture = tick + 1;
    longint bound;
    longint dispatch;
    bit exact;
    if (state == EDGE_PRE) begin
      rq_last = rq_data;
      return;
    end
    if ((^valid) === 1'bx) begin
      fail("rq_valid is unknown");
      valid = '0;
    end
    for (int lane = 0; lane < LANES; lane++)
      if (rq_armed && !valid[lane] && rq_data[32*lane +: 32] !== rq_last[32*lane +: 32])
        fail($sformatf("lane %0d: rq_data changed from %h to %h after edge %0d (state %0d) while rq_valid was low",
                       lane, rq_last[32*lane +: 32], rq_data[32*lane +: 32], tick, state));
    rq_last = rq_data;
    rq_armed = 1'b1;
    if (state == EDGE_RESET) begin
      if (valid != '0) fail($sformatf("record on lanes %b while the core is in reset", valid));
      return;
    end
    if (report_current >= 0) begin
      take_records(capture, valid);
      return;
    end
    while (report_next < fill_count && fills[report_next].most == 0) begin
      bound = dispatch_bound(report_next, chain_dispatch);
      if (bound > tick) break;
      exact = chain_exact && !hold_possible(bound);
      fills[report_next].dispatch = bound;
      fills[report_next].complete = 1'b1;
      chain_dispatch = bound;
      chain_exact = exact;
      report_next++;
    end
    if (report_next >= fill_count) begin
      if (valid != '0) fail($sformatf("record on lanes %b (%h) with no fill in flight", valid, rq_data));
      return;
    end
    bound = dispatch_bound(report_next, chain_dispatch);
    if (valid == '0) begin
      if (chain_exact && bound + 11 <= capture && !hold_possible(bound)) begin
        fail($sformatf("fill %0d (key %0d, accepted at %0d) gave no record at tick %0d", report_next,
                       fills[report_next].key, fills[report_next].accepted, bound + 11));
        fills[report_next].dispatch = bound;
        fills[report_next].lost = 1'b1;
        fills[report_next].horizon = tick;
        chain_dispatch = bound;
        report_next++;
        lost_ends.push_back(report_next);
      end
      return;
    end
    dispatch = capture - 11;
    if (dispatch < bound)
      fail($sformatf("fill %0d (accepted at %0d) dispatched at %0d, before tick %0d", report_next,
                     fills[report_next].accepted, dispatch, bound));
    else if (chain_exact && !hold_possible(bound) && dispatch != bound)
      fail($sformatf("fill %0d (accepted at %0d) dispatched at %0d, expected %0d", report_next,
                     fills[report_next].accepted, dispatch, bound));
    fills[report_next].dispatch = dispatch;
    fills[report_next].dispatch_known = 1'b1;
    chain_dispatch = dispatch;
    chain_exact = 1'b1;
    report_current = report_next;
    report_next++;
    take_records(capture, valid);
  endfunction

  // Called at the first edge of a core reset: every fill not fully reported is lost.
  function automatic void lose_fills(longint tick);
    int first = report_current >= 0 ? report_current : report_next;
    if (first < fill_count) begin
      for (int id = first; id < fill_count; id++) begin
        fills[id].lost = 1'b1;
        fills[id].horizon = tick;
      end
      lost_ends.push_back(fill_count);
    end
    flags_push('{FLAGS_RESET, -1, 32'd0, EFFECT_DONE, tick, tick});
    report_current = -1;
    report_next = fill_count;
    chain_dispatch = -100;
    chain_exact = 1'b1;
  endfunction

  string branch_message;

  // FILL PROCESSING
  // A fill is checked once all its records are in and every command that entered before its
  // dispatch has been resolved. A bank command may have taken place between any two dispatches
  // from its entry to its response, so the bench follows every placement that the records so far
  // allow, each in a branch of its own, until the timing leaves one.

  function automatic branch_t model_branch();
    branch_t branch;
    branch.applied = 0;
    branch.floor = limit_floor;
    for (int lane = 0; lane < LANES; lane++) begin
      branch.saturated_up[lane] = '0;
      branch.saturated_down[lane] = '0;
    end
    for (int i = 0; i < BANK; i++) begin
      branch.known[i] = model.contract_known(i);
      branch.inventory[i] = model.inventory[i][0];
      branch.gain[i] = model.gain[i].size() > 0 ? model.gain[i][0] : 16'd0;
    end
    return branch;
  endfunction

  function automatic bit same_branch(branch_t first, branch_t second);
    if (first.applied != second.applied || first.floor != second.floor) return 1'b0;
    for (int i = 0; i < BANK; i++)
      if (first.known[i] != second.known[i] ||
          (first.known[i] && (first.inventory[i] != second.inventory[i] || first.gain[i] != second.gain[i])))
        return 1'b0;
    return 1'b1;
  endfunction

  // Applies a pending command to the working branch, and returns 0 when a read disagrees with it.
  function automatic bit branch_operation(operation_t operation);
    place_t place = decode(operation.addr);
    int index = bank_index(place.lane, place.contract);
    logic [31:0] view;
    if (!work.known[index]) return 1'b1;
    if (operation.effect != EFFECT_DONE) begin
      if (operation.write) work.known[index] = 1'b0;
      return 1'b1;
    end
    case (place.region)
      REGION_INV_LO: view = work.inventory[index][31:0];
      REGION_INV_HI: view = sign_extend16(work.inventory[index][47:32]);
      default: view = sign_extend16(work.gain[index]);
    endcase
    if (!operation.write) return view == operation.data;
    case (place.region)
      REGION_INV_LO: work.inventory[index][31:0] = operation.data;
      REGION_INV_HI: work.inventory[index][47:32] = operation.data[15:0];
      default: work.gain[index] = operation.data[15:0];
    endcase
    return 1'b1;
  endfunction

  // Runs fill id on the working branch, taking entries up to upto[lane] in each lane, and checks
  // its records. Every record of one fill must use one limit, no older than the branch's floor.
  function automatic bit branch_fill(int id, int upto [LANES], bit verbose);
    logic [47:0] inventory;
    longint skew;
    longint pos;
    logic [31:0] word;
    logic [31:0] expected;
    bit allowed [$];
    bit match = 1'b1;
    bit any;
    int low = work.floor;
    int high = work.floor;
    longint dispatch = fills[id].dispatch_known ? fills[id].dispatch : -1;
    for (int h = 0; h < limit_history.size(); h++) begin
      if (limit_history[h].finish < fills[id].accepted && h > low) low = h;
      if (limit_history[h].start <= dispatch && h > high) high = h;
    end
    if (high < low) high = low;
    for (int h = low; h <= high; h++) allowed.push_back(1'b1);
    for (int lane = 0; lane < LANES; lane++) begin
      work.saturated_up[lane] = '0;
      work.saturated_down[lane] = '0;
    end
    for (int lane = 0; lane < LANES; lane++)
      for (int slot = 0; slot < upto[lane]; slot++) begin
        int index = bank_index(lane, int'(fills[id].target[lane][slot]));
        if (!work.known[index]) begin
          if (verbose) fail($sformatf("bench: fill %0d uses contract %0d of lane %0d before it is known", id,
                                      fills[id].target[lane][slot], lane));
          return 1'b0;
        end
        case (saturation(work.inventory[index], fills[id].qty, fills[id].ratio[lane][slot]))
          1: work.saturated_up[lane][slot] = 1'b1;
          -1: work.saturated_down[lane][slot] = 1'b1;
          default: ;
        endcase
        inventory = accumulate(work.inventory[index], fills[id].qty, fills[id].ratio[lane][slot]);
        work.inventory[index] = inventory;
        if (slot >= fills[id].seen_count[lane]) continue;
        word = fills[id].seen[lane][slot];
        skew = raw_skew(inventory, work.gain[index]);
        pos = position(inventory);
        any = 1'b0;
        for (int h = low; h <= high; h++) begin
          expected = make_record(64 * lane + int'(fills[id].target[lane][slot]),
                                 clamp(skew, limit_history[h].value), pos);
          if (expected != word) allowed[h - low] = 1'b0;
          else any = 1'b1;
        end
        if (!any) begin
          match = 1'b0;
          if (verbose)
            branch_message = $sformatf("%s; lane %0d record %0d: got %h, expected %h (limit %0d) from inventory %h gain %h",
                                       branch_message, lane, slot, word,
                                       make_record(64 * lane + int'(fills[id].target[lane][slot]),
                                                   clamp(skew, limit_history[high].value), pos),
                                       limit_history[high].value, inventory, work.gain[index]);
        end
      end
    any = 1'b0;
    foreach (allowed[h])
      if (allowed[h] && !any) begin
        any = 1'b1;
        if (low + h > work.floor) work.floor = low + h;
      end
    if (!any && match && verbose) branch_message = {branch_message, "; records of one fill use different limits"};
    return match && any;
  endfunction

  // Applies a command that every branch has taken to the model, where no branch follows it.
  function automatic void retire_operation(operation_t operation);
    place_t place = decode(operation.addr);
    int index = bank_index(place.lane, place.contract);
    if (operation.write) written_contracts.push_back(index);
    if (!branches[0].known[index]) apply_operation(operation);
  endfunction

  int limit_changes_seen = 0;

  function automatic void copy_back(branch_t branch);
    if (branch.floor > limit_floor) limit_changes_seen++;
    for (int i = 0; i < BANK; i++)
      if (branch.known[i]) begin
        if (!model.contract_known(i) || model.inventory[i][0] != branch.inventory[i])
          model.set_inventory(i, branch.inventory[i]);
        if (model.gain[i].size() != 1 || model.gain[i][0] != branch.gain[i]) model.gain[i] = '{branch.gain[i]};
      end
    limit_floor = branch.floor;
  endfunction

  // Retires the commands that every branch has taken, and returns to the model alone when a single
  // branch is left with nothing pending.
  function automatic void commit_branches();
    int taken = pending.size();
    foreach (branches[b]) if (branches[b].applied < taken) taken = branches[b].applied;
    for (int i = 0; i < taken; i++) retire_operation(pending.pop_front());
    foreach (branches[b]) branches[b].applied -= taken;
    if (branches.size() == 1 && pending.size() == 0) begin
      copy_back(branches[0]);
      branches.delete();
    end
  endfunction

  // Takes every pending command in every branch. Branches that still differ leave each contract
  // with the values that they hold.
  function automatic void collapse_branches();
    branch_t kept [$];
    logic [47:0] values [$];
    if (branches.size() == 0) begin
      while (pending.size() > 0) begin
        operation_t operation = pending.pop_front();
        place_t place = decode(operation.addr);
        if (operation.write) written_contracts.push_back(bank_index(place.lane, place.contract));
        apply_operation(operation);
      end
      return;
    end
    foreach (branches[b]) begin
      bit ok = 1'b1;
      work = branches[b];
      for (int i = work.applied; i < pending.size(); i++)
        if (!branch_operation(pending[i])) ok = 1'b0;
      work.applied = pending.size();
      if (ok) kept.push_back(work);
    end
    if (kept.size() == 0) begin
      fail("bank reads fit no placement of the commands among the fills");
      kept.push_back(branches[0]);
    end
    branches = kept;
    for (int i = 0; i < pending.size(); i++) retire_operation(pending[i]);
    pending.delete();
    copy_back(branches[0]);
    for (int i = 0; i < BANK; i++) begin
      values.delete();
      foreach (branches[b]) if (branches[b].known[i] && !(branches[b].inventory[i] inside {values}))
        values.push_back(branches[b].inventory[i]);
      if (values.size() > 1) model.set_inventory_candidates(i, values);
    end
    branches.delete();
  endfunction

  function automatic void process_fill(int id);
    branch_t next [$];
    int upto [LANES];
    int forced = 0;
    int reach = 0;
    int first;
    int last;
    bit ok;
    bit lost = fills[id].lost;
    longint dispatch = fills[id].dispatch_known ? fills[id].dispatch : -1;
    logic [SLOTS-1:0] up_all [LANES];
    logic [SLOTS-1:0] down_all [LANES];
    logic [SLOTS-1:0] in_some [LANES];
    logic [SLOTS-1:0] in_every [LANES];
    for (int lane = 0; lane < LANES; lane++) begin
      up_all[lane] = '1;
      down_all[lane] = '1;
      in_some[lane] = '0;
      in_every[lane] = '1;
    end
    while (forced < pending.size() &&
           (pending[forced].finish < fills[id].accepted || pending[forced].finish < dispatch)) forced++;
    while (reach < pending.size() && pending[reach].start <= dispatch) reach++;
    if (reach < forced) reach = forced;
    for (int lane = 0; lane < LANES; lane++) begin
      upto[lane] = fills[id].count[lane];
      if (lost) upto[lane] = lost_count[lane] > 0 ? 0 : fills[id].seen_count[lane];
    end
    if (branches.size() == 0) branches.push_back(model_branch());
    foreach (branches[b]) begin
      first = branches[b].applied > forced ? branches[b].applied : forced;
      last = reach > branches[b].applied ? reach : branches[b].applied;
      for (int k = first; k <= last; k++) begin
        work = branches[b];
        ok = 1'b1;
        for (int i = work.applied; i < k; i++) if (!branch_operation(pending[i])) ok = 1'b0;
        if (!ok) continue;
        work.applied = k;
        if (!branch_fill(id, upto, 1'b0)) continue;
        for (int lane = 0; lane < LANES; lane++) begin
          up_all[lane] &= work.saturated_up[lane];
          down_all[lane] &= work.saturated_down[lane];
          in_some[lane] |= work.saturated_up[lane] | work.saturated_down[lane];
          in_every[lane] &= work.saturated_up[lane] | work.saturated_down[lane];
        end
        ok = 1'b1;
        foreach (next[n]) if (same_branch(next[n], work)) ok = 1'b0;
        if (ok) next.push_back(work);
      end
    end
    if (next.size() == 0) begin
      work = branches[0];
      first = work.applied > forced ? work.applied : forced;
      branch_message = "";
      for (int i = 0; i < pending.size() && i < 6; i++)
        branch_message = $sformatf("%s; pending command %0d %s %h data %h entered %0d answered %0d", branch_message,
                                   pending[i].command, pending[i].write ? "write" : "read", pending[i].addr,
                                   pending[i].data, pending[i].start, pending[i].finish);
      branch_message = $sformatf("%s; %0d branches, commands %0d to %0d may precede", branch_message,
                                 branches.size(), forced, reach);
      for (int i = work.applied; i < first; i++) void'(branch_operation(pending[i]));
      work.applied = first;
      void'(branch_fill(id, upto, 1'b1));
      fail($sformatf("fill %0d (key %0d qty %h, accepted %0d, dispatched %0d)%s", id, fills[id].key,
                     fills[id].qty, fills[id].accepted, fills[id].dispatch, branch_message));
      next.push_back(work);
      for (int lane = 0; lane < LANES; lane++) begin
        up_all[lane] = work.saturated_up[lane];
        down_all[lane] = work.saturated_down[lane];
        in_some[lane] = work.saturated_up[lane] | work.saturated_down[lane];
        in_every[lane] = in_some[lane];
      end
    end
    branches = next;
    commit_branches();
    note_saturations(id, upto, in_some, in_every, up_all, down_all);
    for (int lane = 0; lane < LANES; lane++)
      for (int slot = upto[lane]; slot < fills[id].count[lane]; slot++) begin
        lost_target[lane].push_back(fills[id].target[lane][slot]);
        lost_ratio[lane].push_back(fills[id].ratio[lane][slot]);
        lost_qty[lane].push_back(fills[id].qty);
        lost_count[lane]++;
      end
  endfunction

  // After the last lost fill of a core reset, each target may hold any prefix of its updates.
  function automatic void settle_lost();
    logic [47:0] values [int][$];
    logic [47:0] value;
    written_contracts.delete();
    collapse_branches();
    for (int lane = 0; lane < LANES; lane++) begin
      for (int i = 0; i < lost_count[lane]; i++) begin
        int index = bank_index(lane, int'(lost_target[lane][i]));
        if (!values.exists(index)) values[index] = '{model.inventory[index][0]};
        value = accumulate(values[index][values[index].size() - 1], lost_qty[lane][i], lost_ratio[lane][i]);
        values[index].push_back(value);
      end
      lost_count[lane] = 0;
      lost_target[lane].delete();
      lost_ratio[lane].delete();
      lost_qty[lane].delete();
    end
    foreach (values[index]) begin
      if (model.contract_known(index) && !(index inside {written_contracts}))
        model.set_inventory_candidates(index, values[index]);
      else model.forget_contract(index);
    end
  endfunction

  function automatic void process_fills();
    while (process_next < fill_count) begin
      int id = process_next;
      if (!fills[id].lost) begin
        if (fills[id].most == 0) begin
          if (!fills[id].complete) return;
          process_next++;
          continue;
        end
        if (!fills[id].complete) return;
        if (!commands_settled(fills[id].dispatch)) return;
      end else if (!commands_settled(fills[id].horizon)) begin
        return;
      end
      process_fill(id);
      process_next++;
      if (lost_ends.size() > 0 && process_next >= lost_ends[0]) begin
        settle_lost();
        void'(lost_ends.pop_front());
      end
    end
    if (pending.size() > 0 || branches.size() > 0) collapse_branches();
  endfunction

  // SATURATION STATUS
  // A saturating update sets its lane's flag one edge after its inventory, five edges before the
  // quote engine captures its record. The configuration unit reads or clears the flags at one
  // edge, at least nine edges after the command entered the block and before its response leaves.
  // An update counts as before the command when its record was captured up to 14 edges after the
  // entry, and as after it when its record comes after the response. In between it may fall on
  // either side, and a lost fill's updates that no record shows may fall anywhere up to the
  // reset. Commands and core resets are judged in order once every fill that could fall before
  // them is known.
  localparam int STATUS_EARLIEST = 9;
  typedef struct {
    int lane;
    longint first;
    longint last;
    bit sure;
  } saturation_t;

  typedef struct {
    int kind;
    int command;
    logic [31:0] data;
    int effect;
    longint start;
    longint finish;
  } flags_op_t;

  status_state flags = new();
  saturation_t saturations [$];
  flags_op_t flags_ops [$];
  int status_reads = 0;
  int status_clears = 0;
  int status_known = 0;
  int status_known_ones = 0;
  int status_rising = 0;
  int saturations_seen [LANES][2];
  int saturations_forwarded = 0;

  // The flag edge of slot s of a fill dispatched at D is D + 6 + s.
  function automatic void note_saturations(int id, int upto [LANES], logic [SLOTS-1:0] in_some [LANES],
                                           logic [SLOTS-1:0] in_every [LANES], logic [SLOTS-1:0] up [LANES],
                                           logic [SLOTS-1:0] down [LANES]);
    longint base = fills[id].dispatch_known ? fills[id].dispatch : fills[id].accepted + 1;
    bit forwarded;
    for (int lane = 0; lane < LANES; lane++)
      for (int slot = 0; slot < fills[id].count[lane]; slot++) begin
        if (slot >= upto[lane] || !fills[id].dispatch_known) begin
          saturations.push_back('{lane, base + 6 + slot, fills[id].horizon, 1'b0});
          continue;
        end
        if (!in_some[lane][slot]) continue;
        saturations.push_back('{lane, base + 6 + slot, base + 6 + slot, in_every[lane][slot]});
        if (up[lane][slot]) saturations_seen[lane][0]++;
        if (down[lane][slot]) saturations_seen[lane][1]++;
        forwarded = 1'b0;
        for (int earlier = slot - 3; earlier < slot; earlier++)
          if (earlier >= 0 && fills[id].target[lane][earlier] == fills[id].target[lane][slot]) forwarded = 1'b1;
        if (forwarded && in_every[lane][slot]) saturations_forwarded++;
      end
  endfunction

  function automatic void flags_push(flags_op_t op);
    int position = flags_ops.size();
    while (position > 0 && flags_ops[position - 1].start > op.start) position--;
    flags_ops.insert(position, op);
  endfunction

  function automatic void status_command(int id, int effect);
    if (!commands[id].write && effect != EFFECT_DONE) return;
    flags_push('{commands[id].write ? FLAGS_CLEAR : FLAGS_READ, id,
                 commands[id].write ? commands[id].data : commands[id].read_data, effect, commands[id].entry,
                 hold_end(id)});
  endfunction

  function automatic bit flags_ready(flags_op_t op);
    if (!commands_settled(op.start)) return 1'b0;
    return process_next >= fill_count || fills[process_next].accepted + 7 > op.finish;
  endfunction

  function automatic void flags_apply(flags_op_t op);
    saturation_t kept [$];
    logic [LANES-1:0] rising = '0;
    string message;
    if (op.kind == FLAGS_RESET) begin
      foreach (saturations[i]) if (saturations[i].first > op.start) kept.push_back(saturations[i]);
      saturations = kept;
      flags.core_reset();
      return;
    end
    foreach (saturations[i]) begin
      if (saturations[i].last > op.start + STATUS_EARLIEST) kept.push_back(saturations[i]);
      else if (saturations[i].sure) flags.saturated(saturations[i].lane);
      else flags.maybe_saturated(saturations[i].lane);
    end
    saturations = kept;
    foreach (saturations[i])
      if (saturations[i].first + 5 <= op.finish) rising[saturations[i].lane] = 1'b1;
    if (op.kind == FLAGS_READ) begin
      status_reads++;
      for (int lane = 0; lane < LANES; lane++) begin
        if (rising[lane]) status_rising++;
        else if (!flags.open[lane]) begin
          status_known++;
          if (flags.flag[lane]) status_known_ones++;
        end
      end
      message = flags.check_read(op.data, rising);
      if (message != "") fail($sformatf("command %0d (entered %0d, answered %0d): %s", op.command, op.start,
                                        op.finish, message));
      return;
    end

    // a saturation that may come before or after the clear leaves its lane open
    status_clears++;
    if (op.effect == EFFECT_DONE) flags.clear(op.data);
    else flags.maybe_clear(op.data);
    foreach (saturations[i])
      if (op.data[saturations[i].lane] && saturations[i].first + 5 <= op.finish) saturations[i].sure = 1'b0;
  endfunction

  // Saturations that lie before every command still to come go into the flags at once.
  function automatic void flags_advance();
    saturation_t kept [$];
    longint floor = core_edge;
    while (flags_ops.size() > 0 && flags_ready(flags_ops[0])) flags_apply(flags_ops.pop_front());
    if (flags_ops.size() > 0) return;
    for (int id = resolve_next; id < command_count; id++)
      if (commands[id].addr == STATUS_ADDR && commands[id].entry < floor) floor = commands[id].entry;
    foreach (saturations[i]) begin
      if (saturations[i].last > floor + STATUS_EARLIEST) kept.push_back(saturations[i]);
      else if (saturations[i].sure) flags.saturated(saturations[i].lane);
      else flags.maybe_saturated(saturations[i].lane);
    end
    saturations = kept;
  endfunction

  // MARKET DATA
  int md_mode = 0;
  int md_density = 50;
  bit md_script [$];
  bit md_sent_valid [8];
  logic [287:0] md_sent_data [8];
  logic [287:0] md_last;
  bit md_armed = 1'b0;
  int md_words = 0;

  function automatic logic [287:0] random288();
    return {random64(), random64(), random64(), random64(), 32'(random64())};
  endfunction

  function automatic void market_data(longint tick, int state);
    logic valid = md_out_valid;
    logic [287:0] data = md_out_data;
    int offered_state = core_state_at(tick - 1);
    bit offered = md_sent_valid[(tick - 1) % 8];
    bit next_valid;
    if (state != EDGE_PRE && offered_state != EDGE_PRE) begin
      if (valid !== 1'b0 && valid !== 1'b1) fail("md_out_valid is unknown");
      else if (valid) begin
        if (!offered || offered_state == EDGE_RESET || state == EDGE_RESET)
          fail($sformatf("md_out_valid high after tick %0d with no word due", tick));
        else if (data !== md_sent_data[(tick - 1) % 8])
          fail($sformatf("md_out_data after tick %0d differs from the word offered at %0d", tick, tick - 1));
        else md_words++;
      end else begin
        if (offered && offered_state == EDGE_NORMAL && state == EDGE_NORMAL)
          fail($sformatf("market-data word offered at tick %0d was not passed", tick - 1));
        if (md_armed && data !== md_last)
          fail($sformatf("md_out_data changed after edge %0d (state %0d) while md_out_valid was low", tick, state));
      end
      md_armed = 1'b1;
    end
    md_last = data;
    case (md_mode)
      1: next_valid = chance(md_density);
      2: next_valid = md_script.size() > 0 ? md_script.pop_front() : 1'b0;
      default: next_valid = 1'b0;
    endcase
    md_in_valid = next_valid;
    md_in_data = random288();
    md_sent_valid[(tick + 1) % 8] = next_valid;
    md_sent_data[(tick + 1) % 8] = md_in_data;
  endfunction

  // CORE CYCLE
  always @(posedge core_clk) begin
    core_period_sim = $realtime - core_edge_time;
    core_edge_time = $realtime;
    core_edge = core_edge + 1;
    core_state[core_edge % HISTORY] = byte'(track(0, core_rst_n));
  end

  always @(negedge core_clk) begin
    longint tick;
    int state;
    tick = core_edge;
    state = core_state_at(tick);
    if (state == EDGE_RESET && core_state_at(tick - 1) != EDGE_RESET) lose_fills(tick);
    if (state == EDGE_NORMAL && core_state_at(tick - 1) == EDGE_EITHER) end_limit_reset(tick);
    fill_accept(tick, state);
    check_ready(tick, state);
    monitor_records(tick, state);
    market_data(tick, state);
    process_fills();
    flags_advance();
    drive_fill();
  end

  function automatic void end_limit_reset(longint tick);
    for (int h = limit_history.size() - 1; h >= 0; h--)
      if (limit_history[h].reset && limit_history[h].finish == FAR) limit_history[h].finish = tick - 1;
  endfunction

  // RESETS
  // Resets change between edges of both clocks, so that every edge sees one level.
  task automatic quiet_moment();
    forever begin
      realtime now = $realtime;
      if (now - core_edge_time > 0.05 && (core_clock_stopped || core_edge_time + core_period_sim - now > 0.05) &&
          now - ring_edge_time > 0.05 && ring_edge_time + ring_period - now > 0.05) return;
      #(0.1);
    end
  endtask

  function automatic void note_core_reset();
    add_limit_change(0, core_edge + 1, FAR, 1'b1);
    reset_markers.push_back(ring_edge + 1);
  endfunction

  task automatic pulse_core_reset(real length);
    quiet_moment();
    core_rst_n = 1'b0;
    note_core_reset();
    #(length);
    quiet_moment();
    core_rst_n = 1'b1;
  endtask

  task automatic pulse_ring_reset(real length);
    quiet_moment();
    ring_rst_n = 1'b0;
    #(length);
    quiet_moment();
    ring_rst_n = 1'b1;
  endtask

  // Asserts both resets, the ring reset offset ns after the core reset (negative for before).
  task automatic pulse_both_resets(real length, real offset, real ring_length);
    if (offset >= 0.0) begin
      quiet_moment();
      core_rst_n = 1'b0;
      note_core_reset();
      if (offset > 0.0) #(offset);
      quiet_moment();
      ring_rst_n = 1'b0;
    end else begin
      quiet_moment();
      ring_rst_n = 1'b0;
      #(-offset);
      quiet_moment();
      core_rst_n = 1'b0;
      note_core_reset();
    end
    fork
      begin
        #(length);
        quiet_moment();
        core_rst_n = 1'b1;
      end
      begin
        #(ring_length);
        quiet_moment();
        ring_rst_n = 1'b1;
      end
    join
  endtask

  task automatic wait_reset_done();
    repeat (2) @(negedge ring_clk);
    while (core_state_at(core_edge) != EDGE_NORMAL || ring_state_at(ring_edge) != EDGE_NORMAL ||
           core_ring_state_at(ring_edge) != EDGE_NORMAL)
      @(negedge ring_clk);
  endtask

  // BENCH TASKS
  task automatic wait_core(int cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  task automatic wait_ring(int cycles);
    repeat (cycles) @(negedge ring_clk);
  endtask

  task automatic ring_command(bit write, logic [13:0] addr, logic [31:0] data, output int id);
    while (outstanding() >= ring_window) @(negedge ring_clk);
    id = new_command(write, addr, data);
  endtask

  task automatic ring_write(logic [13:0] addr, logic [31:0] data);
    int id;
    ring_command(1'b1, addr, data, id);
  endtask

  task automatic ring_read(logic [13:0] addr);
    int id;
    ring_command(1'b0, addr, 32'(random64()), id);
  endtask

  task automatic ring_settle();
    int waited = 0;
    while ((slot_queue.size() > 0 || resolve_next < command_count) && waited < 20000) begin
      @(negedge ring_clk);
      waited++;
    end
    if (waited >= 20000) fail("ring commands never settled");
  endtask

  task automatic fills_settle();
    int waited = 0;
    while ((offers.size() > 0 || process_next < fill_count || report_current >= 0) && waited < 200000) begin
      @(negedge core_clk);
      waited++;
    end
    if (waited >= 200000) fail("fills never settled");
    wait_core(16);
  endtask

  task automatic settle();
    fills_settle();
    ring_settle();
    fills_settle();
  endtask

  function automatic void offer(int key, logic [23:0] qty, int gap = 0);
    offers.push_back('{8'(key), qty, gap});
  endfunction

  function automatic logic [31:0] hedge_word(bit valid, int target, logic [17:0] ratio);
    return {valid, 6'(target), 7'(random64()), ratio};
  endfunction

  task automatic load_entry(int lane, int key, int slot, logic [31:0] word);
    ring_write(hedge_addr(lane, key, slot), word);
  endtask

  task automatic load_contract(int lane, int contract, logic [47:0] inventory, logic [15:0] gain);
    ring_write(inventory_addr(lane, contract, 0), inventory[31:0]);
    ring_write(inventory_addr(lane, contract, 1), {16'(random64()), inventory[47:32]});
    ring_write(inventory_addr(lane, contract, 2), {16'(random64()), gain});
  endtask

  task automatic load_inventory(int lane, int contract, logic [47:0] inventory);
    ring_write(inventory_addr(lane, contract, 0), inventory[31:0]);
    ring_write(inventory_addr(lane, contract, 1), {16'(random64()), inventory[47:32]});
  endtask

  task automatic write_limit(int value);
    ring_write(LIMIT_ADDR, {25'(random64()), 7'(value)});
  endtask

  // Reads back every location that a reset left uncertain, so that later fills can use it.
  task automatic read_back_uncertain();
    for (int index = 0; index < BANK; index++) begin
      bit used = (index % CONTRACTS) inside {pool[index / CONTRACTS]};
      if (model.inventory[index].size() > 1 || (used && (model.low_unknown[index] || model.high_unknown[index]))) begin
        ring_read(inventory_addr(index / CONTRACTS, index % CONTRACTS, 0));
        ring_read(inventory_addr(index / CONTRACTS, index % CONTRACTS, 1));
      end
      if (model.gain[index].size() > 1 || (used && model.gain[index].size() == 0))
        ring_read(inventory_addr(index / CONTRACTS, index % CONTRACTS, 2));
    end
    if (model.limit.size() > 1) ring_read(LIMIT_ADDR);
    ring_settle();
  endtask

  // ROWS AND CONTRACTS
  int pool [LANES][$];

  function automatic logic [17:0] random_ratio();
    case (below(8))
      0: return 18'h1ffff;
      1: return 18'h20000;
      2: return 18'(between(-1024, 1024));
      default: return 18'(between(-65536, 65536));
    endcase
  endfunction

  // A row whose entries in each lane come from the lane's pool, with each slot valid at the given
  // percentage.
  task automatic load_random_row(int key, int percent);
    for (int lane = 0; lane < LANES; lane++)
      for (int slot = 0; slot < SLOTS; slot++)
        load_entry(lane, key, slot, hedge_word(chance(percent), pool[lane][below(pool[lane].size())],
                                               random_ratio()));
  endtask

  task automatic load_masked_row(int key, int mask [LANES]);
    for (int lane = 0; lane < LANES; lane++)
      for (int slot = 0; slot < SLOTS; slot++)
        load_entry(lane, key, slot, hedge_word(mask[lane][slot], pool[lane][below(pool[lane].size())],
                                               random_ratio()));
  endtask

  task automatic load_pools(int size, int inventory_bits, int gain_low, int gain_high);
    for (int lane = 0; lane < LANES; lane++) begin
      pool[lane].delete();
      while (pool[lane].size() < size) begin
        int contract = int'(below(CONTRACTS));
        if (!(contract inside {pool[lane]})) pool[lane].push_back(contract);
      end
      foreach (pool[lane][i])
        load_contract(lane, pool[lane][i], 48'(longint'(between(-(1 << 30), 1 << 30)) <<< (inventory_bits - 31)),
                      16'(between(gain_low, gain_high)));
    end
  endtask

  function automatic logic [23:0] random_qty(int bits);
    return 24'(between(-(1 << (bits - 1)), (1 << (bits - 1)) - 1));
  endfunction

  // TEST HELPERS
  task automatic ring_sync();
    @(posedge ring_clk);
    #(0.5);
  endtask

  task automatic core_sync();
    @(posedge core_clk);
    #(0.1);
  endtask

  task automatic wait_accepted(int count);
    while (fill_count < count && offers.size() > 0) @(negedge core_clk);
  endtask

  task automatic wait_core_state(int state);
    while (core_state_at(core_edge) != state) @(negedge core_clk);
  endtask

  // Drops the fills not yet offered, keeping the one on the port.
  function automatic void cut_offers();
    offer_t front;
    if (offer_driven && offers.size() > 0) begin
      front = offers[0];
      offers.delete();
      offers.push_back(front);
    end else begin
      offers.delete();
    end
  endfunction

  function automatic logic [47:0] random_inventory(int bits);
    return 48'(longint'(random64()) >>> (65 - bits));
  endfunction

  function automatic int random_key(int keys [$]);
    return keys[below(keys.size())];
  endfunction

  typedef int key_list_t [$];

  function automatic key_list_t pick_keys(int count, int avoid [$]);
    key_list_t keys;
    while (keys.size() < count) begin
      int key = int'(below(KEYS));
      if (!(key inside {keys}) && !(key inside {avoid})) keys.push_back(key);
    end
    return keys;
  endfunction

  // A contract of a lane that the pools do not use, for commands that fills must not meet.
  function automatic int spare_contract(int lane);
    for (int contract = CONTRACTS - 1; contract >= 0; contract--)
      if (!(contract inside {pool[lane]})) return contract;
    return 0;
  endfunction

  // One command of every kind that a reset may meet, on locations that no fill uses.
  task automatic spare_command(int kind, int spare_key, output int id);
    int lane = int'(below(LANES));
    case (kind % 8)
      0: id = new_command(1'b1, LIMIT_ADDR, 32'(random64()));
      1: id = new_command(1'b1, hedge_addr(lane, spare_key, int'(below(SLOTS))), 32'(random64()));
      2: id = new_command(1'b1, inventory_addr(lane, spare_contract(lane), 2), 32'(random64()));
      3: id = new_command(1'b0, INFO_ADDR, 32'(random64()));
      4: id = new_command(1'b1, inventory_addr(lane, spare_contract(lane), 0), 32'(random64()));
      5: id = new_command(1'b0, hedge_addr(lane, spare_key, int'(below(SLOTS))), 32'(random64()));
      6: id = new_command(1'b0, LIMIT_ADDR, 32'(random64()));
      default: id = new_command(1'b1, 14'h2003 + 14'(below(1000)), 32'(random64()));
    endcase
  endtask

  task automatic load_spares(int spare_key);
    for (int lane = 0; lane < LANES; lane++) begin
      load_contract(lane, spare_contract(lane), random_inventory(40), 16'(random64()));
      for (int slot = 0; slot < SLOTS; slot++) load_entry(lane, spare_key, slot, 32'(random64()));
    end
  endtask

  task automatic wait_sent(int id);
    while (commands[id].state == COMMAND_QUEUED) @(negedge core_clk);
  endtask

  // Small values keep positions exact and skews below the limit, so that every record shows the
  // whole inventory and gain it was made from.
  function automatic logic [17:0] moderate_ratio();
    int magnitude = between(16384, 65536);
    return 18'(chance(50) ? magnitude : -magnitude);
  endfunction

  function automatic logic [23:0] moderate_qty();
    int magnitude = between(16, 64);
    return 24'(chance(50) ? magnitude : -magnitude);
  endfunction

  function automatic logic [15:0] moderate_gain();
    int magnitude = between(500, 1500);
    return 16'(chance(50) ? magnitude : -magnitude);
  endfunction

  task automatic moderate_inventory(int lane, int contract);
    logic [31:0] low = 32'(between(-(1 << 24), 1 << 24));
    ring_write(inventory_addr(lane, contract, 0), low);
    ring_write(inventory_addr(lane, contract, 1), {16'(random64()), {16{low[31]}}});
  endtask

  task automatic moderate_pools(int size);
    int contract;
    for (int lane = 0; lane < LANES; lane++) begin
      pool[lane].delete();
      while (pool[lane].size() < size) begin
        contract = int'(below(CONTRACTS));
        if (!(contract inside {pool[lane]})) pool[lane].push_back(contract);
      end
      foreach (pool[lane][i]) begin
        moderate_inventory(lane, pool[lane][i]);
        ring_write(inventory_addr(lane, pool[lane][i], 2), {16'(random64()), moderate_gain()});
      end
    end
  endtask

  // WORKLOAD
  task automatic test_workload();
    int keys [$];
    int none [$];
    int mask [LANES];
    int first_gap = 0;
    int last_gap = 0;
    int start;
    int from;
    real interval;
    write_limit(100);
    ring_read(INFO_ADDR);
    load_pools(10, 32, -600, 600);
    keys = pick_keys(16, none);
    foreach (keys[i]) begin
      case (i)
        0: mask = '{4'b1111, 4'b0101, 4'b0000, 4'b1000};
        1: mask = '{4'b1000, 4'b1000, 4'b1000, 4'b1000};
        2: mask = '{4'b1100, 4'b1100, 4'b1100, 4'b1100};
        3: mask = '{4'b0000, 4'b0000, 4'b0000, 4'b1111};
        4: mask = '{4'b0000, 4'b0000, 4'b0100, 4'b1000};
        5: mask = '{4'b0100, 4'b0010, 4'b1111, 4'b0001};
        default: for (int lane = 0; lane < LANES; lane++) mask[lane] = int'(below(16));
      endcase
      load_masked_row(keys[i], mask);
    end
    ring_settle();

    // isolated fills
    foreach (keys[i]) begin
      int id = fill_count;
      offer(keys[i], random_qty(12));
      fills_settle();
      if (fills.exists(id) && fills[id].dispatch_known) begin
        if (fills[id].dispatch + 11 - fills[id].accepted > first_gap)
          first_gap = int'(fills[id].dispatch + 11 - fills[id].accepted);
        if (fills[id].dispatch + 10 + fills[id].most - fills[id].accepted > last_gap)
          last_gap = int'(fills[id].dispatch + 10 + fills[id].most - fills[id].accepted);
      end
    end
    $display("FIGURE first_requote_cycles %0d", first_gap);
    $display("FIGURE last_requote_cycles %0d", last_gap);

    // saturated stream with limit changes
    md_mode = 1;
    md_density = 60;
    start = fill_count;
    for (int i = 0; i < 1200; i++) offer(random_key(keys), random_qty(12));
    wait_accepted(start + 300);
    write_limit(20);
    wait_accepted(start + 450);
    ring_read(LIMIT_ADDR);
    wait_accepted(start + 600);
    write_limit(127);
    wait_accepted(start + 800);
    write_limit(0);
    ring_read(LIMIT_ADDR);
    wait_accepted(start + 950);
    write_limit(7);
    wait_accepted(start + 1000);
    write_limit(90);
    ring_read(INFO_ADDR);
    fills_settle();
    md_mode = 0;
    from = start + 32;
    interval = real'(fills[fill_count - 1].accepted - fills[from].accepted) / real'(fill_count - 1 - from);
    $display("FIGURE fill_interval_cycles %0.3f", interval);
    if (interval > 4.0) fail($sformatf("fill interval %0.3f cycles, above 4", interval));
  endtask

  // HAZARDS
  task automatic test_hazard();
    int keys [$];
    int none [$];
    int mask [LANES];
    int directed [$];
    write_limit(127);
    moderate_pools(3);

    // targets one, two and three entries apart inside a row, and at the row's end or start
    directed = pick_keys(9, none);
    for (int lane = 0; lane < LANES; lane++) begin
      int a = pool[lane][0];
      int b = pool[lane][1];
      int c = pool[lane][2];
      int rows [9][SLOTS] = '{'{a, a, a, a}, '{a, b, a, b}, '{a, b, c, a}, '{b, c, b, a},
                             '{a, -1, -1, -1}, '{-1, -1, -1, a}, '{b, a, -1, -1}, '{-1, a, -1, a},
                             '{-1, -1, -1, -1}};
      for (int row = 0; row < 9; row++)
        for (int slot = 0; slot < SLOTS; slot++)
          load_entry(lane, directed[row], slot, hedge_word(rows[row][slot] >= 0, rows[row][slot] >= 0 ?
                                                           rows[row][slot] : b, moderate_ratio()));
    end
    keys = pick_keys(24, directed);
    foreach (keys[i])
      for (int lane = 0; lane < LANES; lane++)
        for (int slot = 0; slot < SLOTS; slot++)
          load_entry(lane, keys[i], slot, hedge_word(chance(55), pool[lane][below(3)], moderate_ratio()));
    ring_settle();

    // every ordered pair of directed rows back to back, then with gaps; the last row is empty
    for (int gap = 0; gap < 6; gap++)
      for (int first = 0; first < 9; first++)
        for (int second = 0; second < 9; second++) begin
          offer(directed[first], moderate_qty(), gap == 0 ? 0 : int'(below(2 * gap)));
          offer(directed[second], moderate_qty());
        end
    fills_settle();

    // random rows over three contracts a lane
    foreach (directed[i]) keys.push_back(directed[i]);
    for (int i = 0; i < 900; i++) offer(random_key(keys), moderate_qty(), chance(75) ? 0 : int'(below(9)));
    fills_settle();

    // the same hazards with large quantities, through saturation at both ends
    for (int lane = 0; lane < LANES; lane++)
      foreach (pool[lane][i]) load_contract(lane, pool[lane][i], random_inventory(48), 16'(random64()));
    ring_settle();
    for (int i = 0; i < 400; i++) offer(random_key(keys), random_qty(24), chance(75) ? 0 : int'(below(9)));
    fills_settle();
  endtask

  // ARITHMETIC
  int probe_key;

  // Sets the probed contract of every lane and sends a fill of quantity zero, whose records show
  // the rounding, the gain product and the clamp.
  task automatic probe(logic [47:0] inventory [LANES], logic [15:0] gain [LANES]);
    for (int lane = 0; lane < LANES; lane++) load_contract(lane, 0, inventory[lane], gain[lane]);
    ring_settle();
    offer(probe_key, 24'd0);
    fills_settle();
  endtask

  task automatic test_arith();
    int none [$];
    int keys [$];
    int limits [$] = '{127, 0, 1, 126, 127};
    logic [47:0] inventory [LANES];
    logic [15:0] gain [LANES];
    logic [47:0] values [$] = '{48'h1_8000, 48'h2_8000, -48'sh8000, -48'sh1_8000, 48'h8000, -48'sh2_8000,
                               48'h3_8000, 48'h1_7fff, 48'h1_8001, -48'sh1_7fff, -48'sh1_8001, 48'h7fff,
                               48'h7f_ffff_7fff, 48'h7f_ffff_8000, 48'h7f_fffe_8000, 48'h80_0000_0000,
                               -48'sh80_0000_0000, -48'sh80_0000_8000, -48'sh80_0000_8001, -48'sh7f_ffff_8000,
                               48'h7fff_ffff_ffff, 48'h8000_0000_0000, 48'h7fff_0000, 48'h8000_0000,
                               -48'sh8000_0000, -48'sh8001_0000, 48'h7ffe_8000, -48'sh7fff_8000};
    logic [15:0] gains [$] = '{16'h4000, 16'hc000, 16'h8000, 16'h7fff, 16'h0001, 16'hffff, 16'h2000, 16'h0000};
    keys = pick_keys(3, none);
    probe_key = keys[0];
    for (int lane = 0; lane < LANES; lane++) begin
      pool[lane] = '{0, 1};
      load_entry(lane, probe_key, 0, hedge_word(1'b1, 0, 18'h10000));
      for (int slot = 1; slot < SLOTS; slot++) load_entry(lane, probe_key, slot, hedge_word(1'b0, 0, 18'h0));
    end

    // roundings, saturations and gains on the probed contract
    foreach (limits[l]) begin
      write_limit(limits[l]);
      for (int i = 0; i < values.size(); i += LANES) begin
        for (int lane = 0; lane < LANES; lane++) begin
          inventory[lane] = values[(i + lane) % values.size()];
          gain[lane] = gains[(i / LANES + lane + l) % gains.size()];
        end
        probe(inventory, gain);
      end
    end

    // odd positions against gains of one half, for ties in the tick rounding
    write_limit(127);
    for (int n = -7; n <= 7; n += 2) begin
      for (int lane = 0; lane < LANES; lane++) begin
        inventory[lane] = 48'(longint'(n + 2 * lane) <<< 16);
        gain[lane] = lane % 2 ? 16'hc000 : 16'h4000;
      end
      probe(inventory, gain);
    end

    // largest products into saturation at both ends
    for (int lane = 0; lane < LANES; lane++) begin
      load_entry(lane, keys[1], 0, hedge_word(1'b1, 1, 18'h1ffff));
      load_entry(lane, keys[1], 1, hedge_word(1'b1, 1, 18'h20000));
      load_entry(lane, keys[1], 2, hedge_word(1'b1, 1, 18'h20000));
      load_entry(lane, keys[1], 3, hedge_word(lane < 2, 1, 18'h1ffff));
      load_contract(lane, 1, lane % 2 ? 48'h8000_0000_1234 : 48'h7fff_ffff_0000, lane < 2 ? 16'h8000 : 16'h7fff);
    end
    ring_settle();
    foreach (limits[l]) begin
      write_limit(limits[l]);
      offer(keys[1], 24'h7fffff);
      offer(keys[1], 24'h800000);
      offer(keys[1], 24'h800000);
      offer(keys[1], 24'h7fffff);
      offer(keys[1], 24'h000001);
      offer(keys[1], 24'hffffff);
      fills_settle();
    end

    // random values over the whole range
    keys.delete();
    keys = pick_keys(12, '{probe_key});
    load_pools(4, 48, -32768, 32767);
    foreach (keys[i]) load_random_row(keys[i], 60);
    ring_settle();
    for (int round = 0; round < 12; round++) begin
      write_limit(int'(below(128)));
      for (int i = 0; i < 40; i++)
        offer(random_key(keys), chance(20) ? (chance(50) ? 24'h800000 : 24'h7fffff) : random_qty(between(1, 24)),
              chance(80) ? 0 : int'(below(6)));
      fills_settle();
      for (int lane = 0; lane < LANES; lane++)
        load_contract(lane, pool[lane][below(pool[lane].size())], random_inventory(between(1, 48)),
                      16'(random64()));
      ring_settle();
    end
  endtask

  // RING TRAFFIC
  task automatic test_ring();
    int keys [$];
    int none [$];
    int id;
    int lane;
    int key;
    int slot;
    logic [13:0] addr;
    logic [13:0] unmapped [$] = '{14'h1003, 14'h10ff, 14'h13ff, 14'h1400, 14'h1abc, 14'h1fff, 14'h2003,
                                  14'h2fff, 14'h3000, 14'h3fff};

    // identification and limit
    ring_read(INFO_ADDR);
    ring_write(INFO_ADDR, 32'(random64()));
    ring_read(INFO_ADDR);
    ring_write(LIMIT_ADDR, 32'hffff_ff85);
    ring_read(LIMIT_ADDR);
    ring_write(LIMIT_ADDR, 32'h0000_007f);
    ring_read(LIMIT_ADDR);

    // hedge entries in every lane, read back at once and later
    for (int i = 0; i < 48; i++) begin
      addr = hedge_addr(i % LANES, int'(below(KEYS)), int'(below(SLOTS)));
      ring_write(addr, 32'(random64()));
      ring_read(addr);
      if (i % 3 == 0) ring_write(addr, 32'(random64()));
      ring_read(addr);
    end

    // inventories and gains with junk in the unused halves
    for (int i = 0; i < 24; i++) begin
      lane = i % LANES;
      key = int'(below(CONTRACTS));
      if (i < 4) ring_read(inventory_addr(lane, key, 0));
      ring_write(inventory_addr(lane, key, 0), 32'(random64()));
      ring_write(inventory_addr(lane, key, 1), 32'(random64()));
      ring_write(inventory_addr(lane, key, 2), 32'(random64()));
      ring_read(inventory_addr(lane, key, 1));
      ring_read(inventory_addr(lane, key, 2));
      ring_read(inventory_addr(lane, key, 0));
    end

    // unmapped addresses change nothing
    foreach (unmapped[i]) begin
      ring_read(unmapped[i]);
      ring_write(unmapped[i], 32'(random64()));
    end
    for (int offset = 0; offset < 3; offset++) ring_read(14'h1000 + 14'(offset));
    ring_read(LIMIT_ADDR);
    ring_settle();

    // responses wait through one-word gaps and foreign frames
    for (int round = 0; round < 6; round++) begin
      ring_sync();
      for (int i = 0; i < 3; i++) id = new_command(1'b0, chance(50) ? LIMIT_ADDR : INFO_ADDR, 32'(random64()));
      for (int i = 0; i < 20; i++) begin
        if (round % 2 == 0 || chance(50)) push_idle(1);
        push_foreign(foreign_header(chance(40)), 32'(random64()));
      end
      if (round >= 4) id = new_command(1'b0, INFO_ADDR, 32'(random64()));
      for (int i = 0; i < 10; i++) begin
        push_idle(1);
        push_foreign(foreign_header(1'b1), 32'(random64()));
      end
      push_idle(2);
      ring_settle();
    end

    // mixed traffic, responses matched by tag
    for (int i = 0; i < 400; i++) begin
      case (below(6))
        0, 1: if (outstanding() < 3) id = new_command(chance(30), chance(50) ? LIMIT_ADDR :
                                                      hedge_addr(int'(below(LANES)), int'(below(KEYS)), 0),
                                                      32'(random64()));
        2: push_foreign(foreign_header(1'b0), 32'(random64()));
        3: push_foreign(foreign_header(1'b1), 32'(random64()));
        default: push_idle(int'(below(3)));
      endcase
      while (slot_queue.size() > 8) @(negedge ring_clk);
    end
    ring_settle();

    // a header followed by an idle slot is discarded
    for (int i = 0; i < 4; i++) begin
      ring_sync();
      slot_queue.push_back('{SLOT_FOREIGN, foreign_header(i % 2), -1, 1'b1});
      push_idle(1);
      id = new_command(1'b0, INFO_ADDR, 32'(random64()), 1'b1);
      push_idle(1 + i);
      id = new_command(1'b0, LIMIT_ADDR, 32'(random64()));
      ring_settle();
    end

    // back-to-back commands until one finds four outstanding
    for (int length = 5; length <= 20; length += 5) begin
      ring_settle();
      ring_sync();
      for (int i = 0; i < length; i++) begin
        case (i % 4)
          0: id = new_command(1'b0, LIMIT_ADDR, 32'(random64()));
          1: id = new_command(1'b1, LIMIT_ADDR, 32'(random64()));
          2: id = new_command(1'b0, hedge_addr(int'(below(LANES)), int'(below(KEYS)), int'(below(SLOTS))),
                              32'(random64()));
          default: id = new_command(1'b0, INFO_ADDR, 32'(random64()));
        endcase
      end
      ring_settle();
    end
    for (int length = 5; length <= 12; length += 7) begin
      ring_sync();
      for (int i = 0; i < 4; i++) id = new_command(1'b0, INFO_ADDR, 32'(random64()));
      for (int i = 0; i < 12; i++) push_foreign(foreign_header(chance(50)), 32'(random64()));
      for (int i = 0; i < length; i++) id = new_command(1'b0, LIMIT_ADDR, 32'(random64()));
      ring_settle();
    end
  endtask

  // ORDERING WITH FILLS IN FLIGHT
  // Bank commands meet fills in flight. Values stay small, so every record shows on which side of
  // a command its fill was dispatched.

  // Bank commands back to back while fills stream, so that commands queue in the crossing.
  task automatic bank_burst(int phase_keys [$], int other_keys [$]);
    int id;
    int lane;
    int contract;
    ring_settle();
    ring_sync();
    for (int i = 0; i < between(6, 12); i++) begin
      lane = int'(below(LANES));
      contract = pool[lane][below(pool[lane].size())];
      case (below(5))
        0: id = new_command(1'b1, inventory_addr(lane, contract, 2), {16'(random64()), moderate_gain()});
        1: id = new_command(1'b0, inventory_addr(lane, contract, int'(below(3))), 32'(random64()));
        2: id = new_command(1'b0, hedge_addr(lane, random_key(phase_keys), int'(below(SLOTS))), 32'(random64()));
        3: id = new_command(1'b1, hedge_addr(lane, random_key(other_keys), int'(below(SLOTS))),
                            hedge_word(chance(60), contract, moderate_ratio()));
        default: id = new_command(1'b1, LIMIT_ADDR, 32'(between(100, 127)));
      endcase
    end
  endtask

  task automatic test_order();
    int group [2][$];
    int none [$];
    int lane;
    int contract;
    int id;
    int phase_keys [$];
    int other_keys [$];
    write_limit(127);
    moderate_pools(6);
    group[0] = pick_keys(6, none);
    group[1] = pick_keys(6, group[0]);
    for (int g = 0; g < 2; g++)
      foreach (group[g][i])
        for (lane = 0; lane < LANES; lane++)
          for (int slot = 0; slot < SLOTS; slot++)
            load_entry(lane, group[g][i], slot, hedge_word(chance(60), pool[lane][below(6)], moderate_ratio()));
    ring_settle();
    for (int phase = 0; phase < 6; phase++) begin
      phase_keys = group[phase % 2];
      other_keys = group[(phase + 1) % 2];
      for (int i = 0; i < 300; i++) offer(random_key(phase_keys), moderate_qty(), chance(90) ? 0 : int'(below(5)));
      while (offers.size() > 30) begin
        lane = int'(below(LANES));
        contract = pool[lane][below(pool[lane].size())];
        case (below(20))
          0, 1, 2, 3: moderate_inventory(lane, contract);
          4, 5: ring_command(1'b1, inventory_addr(lane, contract, 2), {16'(random64()), moderate_gain()}, id);
          6, 7, 8: ring_command(1'b0, inventory_addr(lane, contract, int'(below(3))), 32'(random64()), id);
          9: ring_command(1'b0, hedge_addr(lane, random_key(phase_keys), int'(below(SLOTS))), 32'(random64()), id);
          10, 11: ring_command(1'b1, hedge_addr(lane, random_key(other_keys), int'(below(SLOTS))),
                               hedge_word(chance(60), contract, moderate_ratio()), id);
          12, 13: ring_command(1'b1, LIMIT_ADDR, 32'(between(100, 127)), id);
          14: ring_command(1'b0, LIMIT_ADDR, 32'(random64()), id);
          15: ring_command(1'b0, INFO_ADDR, 32'(random64()), id);
          16: ring_command(chance(50), 14'h1003 + 14'(4 * below(64)), 32'(random64()), id);
          17: bank_burst(phase_keys, other_keys);
          default: wait_core(int'(below(30)));
        endcase
      end
      settle();
    end
  endtask

  // RESETS
  int keys_before [$];
  int keys_after [$];
  int spare_key;

  // Two sets of rows over separate halves of the pools: fills after a core reset use the second
  // set, whose contracts no lost fill can have touched.
  task automatic reset_setup();
    int none [$];
    int half;
    write_limit(50);
    load_pools(8, 32, -1000, 1000);
    keys_before = pick_keys(8, none);
    keys_after = pick_keys(4, keys_before);
    none = keys_before;
    foreach (keys_after[i]) none.push_back(keys_after[i]);
    spare_key = int'(below(KEYS));
    while (spare_key inside {none}) spare_key = int'(below(KEYS));
    for (int set = 0; set < 2; set++)
      foreach (keys_before[i]) begin
        int key = set == 0 ? keys_before[i] : keys_after[i % keys_after.size()];
        if (set == 1 && i >= keys_after.size()) continue;
        for (int lane = 0; lane < LANES; lane++)
          for (int slot = 0; slot < SLOTS; slot++) begin
            half = set * 4 + int'(below(4));
            load_entry(lane, key, slot, hedge_word(chance(65), pool[lane][half], random_ratio()));
          end
      end
    load_spares(spare_key);
    ring_settle();
  endtask

  task automatic after_reset();
    wait_reset_done();
    settle();
    read_back_uncertain();
    write_limit(int'(below(128)));
    ring_settle();
  endtask

  task automatic stream(int count, int keys [$]);
    for (int i = 0; i < count; i++) offer(random_key(keys), random_qty(14), chance(85) ? 0 : int'(below(4)));
  endtask

  // The three resets at their minimum length and longer, in mid-traffic.
  task automatic reset_in_traffic(int kind, int round);
    int id;
    bit core_done;
    bit ring_done;
    real length = round % 2 ? 32.0 : 32.0 + 9.7 * round;
    md_mode = 1;
    md_density = 70;
    stream(200, keys_before);
    wait_accepted(fill_count + 40 + int'(below(60)));
    for (int i = 0; i < 3; i++) spare_command(int'(below(8)), spare_key, id);
    // reads back to back through the assertion and the release, one arriving in every ring slot pair
    for (int i = 0; i < 40; i++)
      id = new_command(1'b0, i % 3 == 0 ? INFO_ADDR : (i % 3 == 1 ? LIMIT_ADDR :
                             hedge_addr(int'(below(LANES)), spare_key, int'(below(SLOTS)))), 32'(random64()));
    wait_core(int'(below(40)));
    case (kind)
      0: fork pulse_core_reset(length); join_none
      1: fork pulse_ring_reset(length); join_none
      default: fork pulse_both_resets(length, round % 3 == 0 ? 0.0 : (round % 3 == 1 ? 10.3 : -10.3),
                                      round % 2 ? 32.0 : 45.0); join_none
    endcase
    if (kind != 1) begin
      // a fill offered through the reset is taken at the first edge with fill_ready high
      wait_core_state(EDGE_RESET);
      offers.delete();
      offer(keys_after[below(keys_after.size())], random_qty(14));
      spare_command(int'(below(8)), spare_key, id);
    end
    // the first command after each reset; after a ring reset the node waits for an idle slot
    core_done = kind == 1;
    ring_done = kind == 0;
    for (int waited = 0; waited < 200 && !(core_done && ring_done); waited++) begin
      ring_sync();
      if (!core_done && core_ring_state_at(ring_edge) == EDGE_EITHER &&
          core_ring_state_at(ring_edge - 1) == EDGE_RESET) begin
        id = new_command(1'b0, LIMIT_ADDR, 32'(random64()));
        id = new_command(1'b0, INFO_ADDR, 32'(random64()));
        core_done = 1'b1;
      end
      if (!ring_done && ring_state_at(ring_edge) == EDGE_EITHER && ring_state_at(ring_edge - 1) == EDGE_RESET) begin
        push_idle(1);
        id = new_command(1'b0, INFO_ADDR, 32'(random64()));
        id = new_command(1'b1, LIMIT_ADDR, 32'(random64()));
        ring_done = 1'b1;
      end
    end
    if (!(core_done && ring_done)) fail("bench: reset release not seen");
    wait_reset_done();
    md_mode = 0;
    after_reset();
  endtask

  // A reset asserted in each core cycle of a command's way to the core and back.
  task automatic reset_sweep(int kind, int last);
    int id;
    for (int delay = 0; delay <= last; delay++) begin
      ring_sync();
      spare_command(delay + kind, spare_key, id);
      wait_sent(id);
      wait_core(delay);
      case (kind)
        0: pulse_core_reset(32.0 + 0.37 * (delay % 5));
        1: pulse_ring_reset(32.0 + 0.37 * (delay % 5));
        default: pulse_both_resets(32.0 + 0.37 * (delay % 3), 0.0, 32.0 + 0.41 * (delay % 4));
      endcase
      wait_reset_done();
      push_idle(1);
      id = new_command(1'b0, INFO_ADDR, 32'(random64()));
      ring_settle();
      if (delay % 8 == 7) read_back_uncertain();
    end
    read_back_uncertain();
  endtask

  // A ring reset released while frames run back to back; the node takes nothing until an idle slot.
  task automatic reset_inside_frames(int round);
    int id;
    ring_sync();
    for (int i = 0; i < 40; i++) begin
      if (i % 5 == 2) id = new_command(1'b0, INFO_ADDR, 32'(random64()));
      else push_foreign(foreign_header(chance(30)), 32'(random64()));
    end
    wait_ring(4 + round);
    pulse_ring_reset(32.0 + 3.3 * round);
    while (slot_queue.size() > 0) @(negedge ring_clk);
    push_idle(1);
    id = new_command(1'b0, LIMIT_ADDR, 32'(random64()));
    ring_settle();
    read_back_uncertain();
  endtask

  // Distinct values pass through every entry of both crossings before each reset, so that an
  // entry left over from before the reset and taken again would show in the reads after it.
  task automatic reset_stale(int kind, int rounds);
    int id;
    for (int round = 0; round < rounds; round++) begin
      for (int i = 0; i < 4 + round % 5; i++) begin
        ring_write(LIMIT_ADDR, 32'(i * 16 + round % 16));
        ring_write(hedge_addr(i % LANES, spare_key, round % SLOTS), 32'(random64()));
      end
      ring_write(LIMIT_ADDR, 32'(100 + round % 27));
      if (round % 2) ring_settle();
      wait_core(int'(below(12)));
      case (kind)
        0: pulse_core_reset(32.0 + 0.43 * (round % 7));
        1: pulse_ring_reset(32.0 + 0.43 * (round % 7));
        default: pulse_both_resets(32.0 + 0.43 * (round % 7), 0.0, 32.0 + 0.29 * (round % 5));
      endcase
      wait_reset_done();
      push_idle(1);
      ring_settle();
      ring_read(LIMIT_ADDR);
      for (int lane = 0; lane < LANES; lane++) ring_read(hedge_addr(lane, spare_key, round % SLOTS));
      ring_settle();
      read_back_uncertain();
      for (int lane = 0; lane < LANES; lane++)
        for (int slot = 0; slot < SLOTS; slot++)
          if (!model.entry_known(lane, spare_key, slot)) ring_read(hedge_addr(lane, spare_key, slot));
      ring_settle();
    end
  endtask

  task automatic test_core_reset();
    reset_setup();
    for (int round = 0; round < 4; round++) reset_in_traffic(0, round);
    reset_sweep(0, 90);
    reset_stale(0, 24);

    // a long reset with fills and commands offered throughout
    stream(100, keys_before);
    wait_accepted(fill_count + 30);
    fork pulse_core_reset(300.0); join_none
    wait_core_state(EDGE_RESET);
    offers.delete();
    stream(30, keys_after);
    for (int i = 0; i < 12; i++) begin
      int id;
      spare_command(i, spare_key, id);
      wait_ring(2);
    end
    after_reset();
  endtask

  task automatic test_ring_reset();
    reset_setup();
    for (int round = 0; round < 4; round++) reset_in_traffic(1, round);
    reset_sweep(1, 90);
    reset_stale(1, 24);
    for (int round = 0; round < 4; round++) reset_inside_frames(round);
  endtask

  task automatic test_both_reset();
    reset_setup();
    for (int round = 0; round < 6; round++) reset_in_traffic(2, round);
    reset_sweep(2, 90);
    reset_stale(2, 24);
  endtask

  // PROTOCOL MODEL CASES
  // The ring cases of the specification's protocol models, each swept so that the node first sees
  // the core reset, or sees it end, at every ring edge around the case.
  int case_resets = 0;
  int case_ok = 0;
  int case_refused = 0;
  int case_marked = 0;
  int case_edge_hits = 0;
  int case_waiting_hits = 0;
  longint case_fall_edge = 0;

  // A core reset of the minimum length, falling delay ns from now.
  task automatic case_reset(real delay);
    if (delay > 0.0) #(delay);
    quiet_moment();
    core_rst_n = 1'b0;
    case_fall_edge = ring_edge;
    note_core_reset();
    case_resets++;
    #(32.0);
    quiet_moment();
    core_rst_n = 1'b1;
  endtask

  // Exactly one response, never BUSY, and a refused command answered in its own slots. A read
  // answered OK must carry the expected word when it is known.
  function automatic void check_case_answer(int id, string label, bit known, logic [31:0] expected);
    command_t command = commands[id];
    if (command.state != COMMAND_ANSWERED || command.consumed != 2) begin
      fail($sformatf("%s: command %0d (tag %0d addr %h) in state %0d, not answered once", label, id, command.tag,
                     command.addr, command.state));
      return;
    end
    case (command.status)
      STATUS_OK: begin
        case_ok++;
        if (!command.write && known && command.read_data != expected)
          fail($sformatf("%s: read %h in slot %0d answered OK with %h, expected %h", label, command.addr,
                         command.answer_slot, command.read_data, expected));
      end
      STATUS_RESET: begin
        if (command.answer_slot == command.header_slot) case_refused++;
        else case_marked++;
        if (command.read_data != 32'd0)
          fail($sformatf("%s: RESET answer to command %0d carries %h", label, id, command.read_data));
      end
      default: fail($sformatf("%s: command %0d (addr %h, header in slot %0d) answered status %0d", label, id,
                              command.addr, command.header_slot, command.status));
    endcase
    if (command.arrival == EDGE_RESET && command.answer_slot != command.header_slot)
      fail($sformatf("%s: command %0d refused in slot %0d but answered in slot %0d", label, id, command.header_slot,
                     command.answer_slot));
  endfunction

  // Case 1: a write whose header reaches the node offset ring edges after the last edge that
  // samples core_rst_n low. RESET means refused, so the write must not have been carried out.
  // The refusal window ends at the second edge after the release, and a synchronizer may move
  // that end by one edge, so offsets 2 and 3 may go either way.
  task automatic release_case(int offset, bit memory);
    int id;
    int check;
    longint start;
    realtime fall;
    int lane = offset % LANES;
    int slot = (offset / LANES) % SLOTS;
    logic [13:0] addr = memory ? hedge_addr(lane, spare_key, slot) : LIMIT_ADDR;
    logic [31:0] data = memory ? 32'(random64()) : 32'(between(1, 127));
    logic [31:0] previous = memory ? model.entry(lane, spare_key, slot) : 32'd0;
    string label = $sformatf("release offset %0d %s", offset, memory ? "hedge write" : "LIMIT write");
    ring_settle();
    if (memory && !model.entry_known(lane, spare_key, slot)) fail($sformatf("bench: %s on an unknown entry", label));
    ring_sync();
    quiet_moment();
    start = ring_edge;
    fall = $realtime;
    core_rst_n = 1'b0;
    note_core_reset();
    case_resets++;
    while (ring_edge <= start + 4 + offset) begin
      if (ring_edge == start + 3 + offset) id = new_command(1'b1, addr, data);
      if (ring_edge == start + 4) begin
        if (fall + 32.0 > $realtime) #(fall + 32.0 - $realtime);
        quiet_moment();
        core_rst_n = 1'b1;
      end
      ring_sync();
    end
    wait_reset_done();
    ring_settle();
    if (commands[id].header_slot != start + 4 + offset)
      fail($sformatf("bench: %s header in slot %0d, planned %0d", label, commands[id].header_slot, start + 4 + offset));
    check_case_answer(id, label, 1'b0, 32'd0);
    if (offset < 2 && commands[id].status != STATUS_RESET)
      fail($sformatf("%s: answered %0d inside the refusal window", label, commands[id].status));
    if (offset > 3 && commands[id].status != STATUS_OK)
      fail($sformatf("%s: answered %0d after the refusal window", label, commands[id].status));

    // read back
    check = new_command(1'b0, addr, 32'(random64()));
    ring_settle();
    if (commands[check].status != STATUS_OK)
      fail($sformatf("%s: read-back answered %0d", label, commands[check].status));
    else if (commands[id].status == STATUS_OK && commands[check].read_data != data)
      fail($sformatf("%s: answered OK but reads back %h, written %h", label, commands[check].read_data, data));
    else if (commands[id].status == STATUS_RESET && commands[check].read_data != previous)
      fail($sformatf("%s: refused but reads back %h, not %h", label, commands[check].read_data, previous));
  endtask

  // Case 2: a read with the core reset falling delay ns after the edge three slots before its
  // header. With blocked set, foreign frames behind it keep its response waiting.
  task automatic read_case(int kind, bit blocked, real delay, output longint life);
    int id;
    int lane = int'(below(LANES));
    int slot = int'(below(SLOTS));
    logic [13:0] addr = kind == 0 ? INFO_ADDR : hedge_addr(lane, spare_key, slot);
    logic [31:0] expected = kind == 0 ? INFO_VALUE : model.entry(lane, spare_key, slot);
    string label = $sformatf("read %h with the reset %0.1f ns in%s", addr, delay, blocked ? ", blocked" : "");
    ring_settle();
    ring_sync();
    fork
      if (delay >= 0.0) case_reset(delay);
      begin
        repeat (2) ring_sync();
        id = new_command(1'b0, addr, 32'(random64()));
        if (blocked) for (int i = 0; i < 6; i++) push_foreign(foreign_header(chance(50)), 32'(random64()));
      end
    join
    if (delay >= 0.0) wait_reset_done();
    ring_settle();
    check_case_answer(id, label, 1'b1, expected);
    life = commands[id].answer_slot + 1 - commands[id].header_slot;
  endtask

  task automatic read_sweep(int kind, bit blocked);
    longint life;
    real step = ring_period / 5.0;
    read_case(kind, blocked, -1.0, life);
    for (real delay = 0.0; delay < (3 + life + 2) * ring_period; delay += step) read_case(kind, blocked, delay, life);
  endtask

  // Cases 3 and 4: commands A and B back to back, then C (after foreign frames that let a
  // response wait, with waiting set), then a command F for another node.
  task automatic train_case(real delay, bit waiting);
    int a;
    int b;
    int c;
    int forwarded_before = forwarded;
    int words = waiting ? 18 : 2;
    int lane = int'(below(LANES));
    int slot = int'(below(SLOTS));
    logic [31:0] entry = model.entry(lane, spare_key, slot);
    string label = $sformatf("%s with the reset %0.1f ns in", waiting ? "refusal behind a waiting response" :
                             "three commands", delay);
    ring_settle();
    ring_sync();
    fork
      case_reset(delay);
      begin
        repeat (3) ring_sync();
        a = new_command(1'b0, INFO_ADDR, 32'(random64()));
        b = new_command(1'b1, LIMIT_ADDR, 32'(between(1, 127)));
        if (waiting) for (int i = 0; i < 8; i++) push_foreign(foreign_header(chance(50)), 32'(random64()));
        c = new_command(1'b0, hedge_addr(lane, spare_key, slot), 32'(random64()));
        push_foreign(foreign_header(1'b0), 32'(random64()));
      end
    join
    wait_reset_done();
    ring_settle();
    wait_ring(3);
    check_case_answer(a, {label, ", A"}, 1'b1, INFO_VALUE);
    check_case_answer(b, {label, ", B"}, 1'b0, 32'd0);
    check_case_answer(c, {label, ", C"}, 1'b1, entry);
    if (forwarded - forwarded_before != words)
      fail($sformatf("%s: %0d foreign words forwarded, expected %0d", label, forwarded - forwarded_before, words));
    if (!waiting && case_fall_edge + 2 == commands[b].header_slot + 1) case_edge_hits++;
    if (waiting && commands[c].status == STATUS_RESET && commands[c].answer_slot == commands[c].header_slot &&
        commands[a].answer_slot > commands[c].header_slot && commands[b].answer_slot > commands[c].header_slot)
      case_waiting_hits++;
  endtask

  task automatic test_model_cases();
    real step = ring_period / 5.0;
    spare_key = int'(below(KEYS));
    load_spares(spare_key);
    ring_settle();

    // case 1: header at each ring edge around the release
    for (int offset = 0; offset <= 6; offset++) begin
      release_case(offset, 1'b0);
      release_case(offset, 1'b1);
    end

    // case 2: the reset over a read's whole life
    read_sweep(0, 1'b0);
    read_sweep(1, 1'b0);
    read_sweep(1, 1'b1);

    // case 3: the node first sees the reset from two slots before A to C's data slot
    for (real delay = 0.0; delay < 8.0 * ring_period; delay += step) train_case(delay, 1'b0);

    // case 4: the node first sees the reset from four slots before C's header to F
    for (real delay = 18.5 * ring_period; delay < 25.0 * ring_period; delay += step) train_case(delay, 1'b1);
    $display("model cases: %0d resets, %0d OK, %0d refused, %0d queued answered RESET, %0d hits of B's data slot, %0d refusals behind a waiting response",
             case_resets, case_ok, case_refused, case_marked, case_edge_hits, case_waiting_hits);
  endtask

  // MARKET DATA
  task automatic test_mdata();
    md_mode = 2;
    for (int gap = 1; gap <= 6; gap++)
      repeat (5) begin
        md_script.push_back(1'b1);
        repeat (gap) md_script.push_back(1'b0);
      end
    for (int length = 2; length <= 40; length = length * 2 - 1) begin
      repeat (length) md_script.push_back(1'b1);
      repeat (1 + below(3)) md_script.push_back(1'b0);
    end
    repeat (300) md_script.push_back(1'b1);
    repeat (400) md_script.push_back(chance(50));
    while (md_script.size() > 0) @(negedge core_clk);
    wait_core(4);

    // a core reset drops the words offered in it
    md_mode = 1;
    md_density = 80;
    wait_core(50);
    pulse_core_reset(32.0);
    wait_reset_done();
    wait_core(100);
    md_density = 30;
    fork pulse_core_reset(40.0); join_none
    wait_core(200);
    md_mode = 0;
    after_reset();
  endtask

  // RANDOM MIX
  // Bank writes with values over the whole range go in while no fill is in flight. During a stream
  // the bank is only read, and written on contracts that no fill uses.
  task automatic test_random();
    int keys [$];
    int none [$];
    int id;
    int lane;
    int contract;
    int kind;
    logic [13:0] addr;
    write_limit(int'(below(128)));
    load_pools(6, between(20, 34), -3000, 3000);
    keys = pick_keys(16, none);
    spare_key = int'(below(KEYS));
    while (spare_key inside {keys}) spare_key = int'(below(KEYS));
    foreach (keys[i]) load_random_row(keys[i], between(20, 90));
    load_spares(spare_key);
    ring_settle();
    md_mode = 1;
    for (int round = 0; round < 16; round++) begin
      md_density = int'(below(100));
      for (int i = 0; i < int'(below(6)); i++) begin
        lane = int'(below(LANES));
        contract = pool[lane][below(pool[lane].size())];
        case (below(4))
          0: load_inventory(lane, contract, random_inventory(chance(20) ? between(33, 48) : between(1, 32)));
          1: ring_write(inventory_addr(lane, contract, 2), chance(20) ? 32'(random64()) : 32'(between(-3000, 3000)));
          2: load_random_row(random_key(keys), between(20, 90));
          default: write_limit(int'(below(128)));
        endcase
      end
      ring_settle();
      for (int i = 0; i < between(20, 150); i++)
        offer(random_key(keys), random_qty(chance(10) ? 24 : between(1, 12)), chance(70) ? 0 : int'(below(10)));
      while (offers.size() > 10) begin
        lane = int'(below(LANES));
        contract = pool[lane][below(pool[lane].size())];
        case (below(12))
          0, 1: ring_command(1'b0, inventory_addr(lane, contract, int'(below(3))), 32'(random64()), id);
          2: ring_command(1'b1, inventory_addr(lane, spare_contract(lane), int'(below(3))), 32'(random64()), id);
          3: ring_command(1'b1, LIMIT_ADDR, 32'(random64()), id);
          4: ring_command(1'b0, hedge_addr(lane, random_key(keys), int'(below(SLOTS))), 32'(random64()), id);
          5: begin
            addr = 14'(random64());
            if (command_status(1'b1, addr) == STATUS_ADDRESS || addr == LIMIT_ADDR)
              ring_command(1'b1, addr, 32'(random64()), id);
            else ring_command(1'b0, addr, 32'(random64()), id);
          end
          default: wait_core(int'(below(60)));
        endcase
      end
      if (round % 4 == 3) begin
        wait_core(int'(below(20)));
        kind = int'(below(3));
        case (kind)
          0: fork pulse_core_reset(32.0 + real'(below(30))); join_none
          1: fork pulse_ring_reset(32.0 + real'(below(30))); join_none
          default: fork pulse_both_resets(32.0 + real'(below(20)), real'(between(-15, 15)), 32.0 + real'(below(20))); join_none
        endcase
        if (kind != 1) begin
          wait_core_state(EDGE_RESET);
          offers.delete();
        end
        wait_reset_done();
        after_reset();
      end
      settle();
    end
    md_mode = 0;
  endtask

  // SATURATION STATUS
  // Four contracts of every lane: one held at the top of the range, one at the bottom, one that
  // only tiny products reach, and one for forwarded and back-to-back updates.
  localparam int TOP_CONTRACT = 60;
  localparam int BOTTOM_CONTRACT = 61;
  localparam int PLAIN_CONTRACT = 62;
  localparam int CHAIN_CONTRACT = 63;
  localparam logic [47:0] TOP_VALUE = 48'h7fff_ff00_0000;
  localparam logic [47:0] BOTTOM_VALUE = 48'h8000_0100_0000;
  localparam logic [17:0] RATIO_ONE = 18'h10000;
  localparam logic [17:0] RATIO_MINUS_ONE = 18'h30000;
  localparam logic [17:0] RATIO_TINY = 18'h00001;
  localparam logic [23:0] QTY_LARGE = 24'h400000;  // 2**38 at a ratio of one, far past both limits
  localparam logic [23:0] QTY_STEP = 24'h010000;   // one step of the chain contract
  localparam longint STEP = 64'sh1_0000_0000;
  localparam longint TOP_LIMIT = 64'sh7fff_ffff_ffff;

  typedef struct {
    int lag;
    int delta;
    bit read;
    bit flag;
  } sweep_point_t;

  sweep_point_t sweep_points [$];
  int sweep_classes = 0;
  int beside_hits = 0;

  // Slot s of the row takes targets[s] with ratios[s], and the slots after them are empty.
  task automatic load_lane_row(int key, int lane, int targets [$], logic [17:0] ratios [$]);
    for (int slot = 0; slot < SLOTS; slot++)
      load_entry(lane, key, slot, slot < targets.size() ? hedge_word(1'b1, targets[slot], ratios[slot]) :
                                                           hedge_word(1'b0, PLAIN_CONTRACT, RATIO_TINY));
  endtask

  task automatic status_read();
    ring_read(STATUS_ADDR);
  endtask

  task automatic status_clear(logic [LANES-1:0] lanes);
    ring_write(STATUS_ADDR, {28'(random64()), 4'(lanes)});
  endtask

  function automatic logic [47:0] near_top(longint steps_half);
    return 48'(longint'(TOP_LIMIT) - steps_half * (STEP / 2));
  endfunction

  function automatic logic [47:0] near_bottom(longint steps_half);
    return 48'(-longint'(TOP_LIMIT) - 1 + steps_half * (STEP / 2));
  endfunction

  // A read and a clear meet the same saturations. The fill saturates lane l at its slot l, and
  // lands at each offset around the command. Offsets count from the core edge before the ring
  // edge that takes the command's data word, and the points are grouped by the quarter of the
  // core period in which that ring edge falls.
  task automatic status_sweep(int key);
    int fill_id;
    int id;
    int check;
    for (int mode = 0; mode < 2; mode++)
      for (int gap = 3; gap < 13; gap++)
        for (int round = 0; round < 3; round++) begin
          status_clear('1);
          settle();
          for (int i = 0; i <= round; i++) ring_sync();
          fill_id = fill_count;
          offer(key, QTY_LARGE, gap);
          id = new_command(mode == 1, STATUS_ADDR, mode == 1 ? {28'(random64()), 4'hf} : 32'(random64()));
          settle();
          check = id;
          if (mode == 1) begin
            check = new_command(1'b0, STATUS_ADDR, 32'(random64()));
            ring_settle();
          end
          if (!fills.exists(fill_id) || !fills[fill_id].dispatch_known || commands[id].status != STATUS_OK ||
              commands[check].status != STATUS_OK) begin
            fail($sformatf("bench: STATUS sweep point of gap %0d lost", gap));
            continue;
          end
          for (int lane = 0; lane < LANES; lane++)
            sweep_points.push_back('{$rtoi(commands[id].data_lag * 4.0 / core_period_sim),
                                     int'(fills[fill_id].dispatch + 6 + lane - commands[id].data_entry), mode == 0,
                                     commands[check].read_data[lane]});
        end
  endtask

  function automatic void judge_sweep();
    int lags [$];
    int seen_last;
    int unseen_first;
    int cleared_last;
    int kept_first;
    foreach (sweep_points[i]) if (!(sweep_points[i].lag inside {lags})) lags.push_back(sweep_points[i].lag);
    foreach (lags[k]) begin
      seen_last = -100;
      unseen_first = 100;
      cleared_last = -100;
      kept_first = 100;
      foreach (sweep_points[i]) begin
        if (sweep_points[i].lag != lags[k]) continue;
        if (sweep_points[i].read) begin
          if (sweep_points[i].flag && sweep_points[i].delta > seen_last) seen_last = sweep_points[i].delta;
          if (!sweep_points[i].flag && sweep_points[i].delta < unseen_first) unseen_first = sweep_points[i].delta;
        end else begin
          if (!sweep_points[i].flag && sweep_points[i].delta > cleared_last) cleared_last = sweep_points[i].delta;
          if (sweep_points[i].flag && sweep_points[i].delta < kept_first) kept_first = sweep_points[i].delta;
        end
      end
      if (seen_last >= unseen_first)
        fail($sformatf("STATUS read in quarter %0d of the core period shows a saturation %0d edges after the data word but not one at %0d",
                       lags[k], seen_last, unseen_first));
      if (cleared_last >= kept_first)
        fail($sformatf("STATUS clear in quarter %0d of the core period keeps a saturation %0d edges after the data word but not one at %0d",
                       lags[k], kept_first, cleared_last));
      if (seen_last >= kept_first || cleared_last >= unseen_first)
        fail($sformatf("STATUS in quarter %0d of the core period: a read shows saturations up to %0d edges after the command's data word and not from %0d, a clear removes them up to %0d and keeps them from %0d",
                       lags[k], seen_last, unseen_first, cleared_last, kept_first));
      else if (seen_last + 1 == unseen_first && cleared_last + 1 == kept_first) sweep_classes++;
    end
  endfunction

  task automatic test_status();
    int none [$];
    int keys [$];
    int single [2];
    int forward [2];
    int only [LANES];
    int sweep_key;
    int quiet_key;
    int chain_key;
    int saturating [$];
    int targets [$];
    logic [17:0] ratios [$];
    int other;
    int id;
    int fill_id;
    write_limit(127);
    keys = pick_keys(11, none);
    single = '{keys[0], keys[1]};
    forward = '{keys[2], keys[3]};
    sweep_key = keys[4];
    quiet_key = keys[5];
    chain_key = keys[6];
    for (int lane = 0; lane < LANES; lane++) only[lane] = keys[7 + lane];
    for (int lane = 0; lane < LANES; lane++) begin
      pool[lane] = '{TOP_CONTRACT, BOTTOM_CONTRACT, PLAIN_CONTRACT, CHAIN_CONTRACT};
      load_contract(lane, TOP_CONTRACT, TOP_VALUE, moderate_gain());
      load_contract(lane, BOTTOM_CONTRACT, BOTTOM_VALUE, moderate_gain());
      load_contract(lane, PLAIN_CONTRACT, 48'd0, moderate_gain());
      load_contract(lane, CHAIN_CONTRACT, 48'd0, moderate_gain());
      load_lane_row(single[0], lane, '{TOP_CONTRACT}, '{RATIO_ONE});
      load_lane_row(single[1], lane, '{BOTTOM_CONTRACT}, '{RATIO_MINUS_ONE});
      load_lane_row(quiet_key, lane, '{PLAIN_CONTRACT, PLAIN_CONTRACT}, '{RATIO_TINY, RATIO_TINY});
      load_lane_row(chain_key, lane, '{CHAIN_CONTRACT, CHAIN_CONTRACT, CHAIN_CONTRACT, CHAIN_CONTRACT},
                    '{RATIO_ONE, RATIO_ONE, RATIO_ONE, RATIO_ONE});

      // the chain contract forwarded from one, two and three entries back
      for (int direction = 0; direction < 2; direction++) begin
        logic [17:0] ratio = direction == 0 ? RATIO_ONE : RATIO_MINUS_ONE;
        case (lane)
          0: load_lane_row(forward[direction], lane, '{CHAIN_CONTRACT, CHAIN_CONTRACT}, '{ratio, ratio});
          1: load_lane_row(forward[direction], lane, '{CHAIN_CONTRACT, PLAIN_CONTRACT, CHAIN_CONTRACT},
                           '{ratio, RATIO_TINY, ratio});
          2: load_lane_row(forward[direction], lane, '{CHAIN_CONTRACT, PLAIN_CONTRACT, PLAIN_CONTRACT, CHAIN_CONTRACT},
                           '{ratio, RATIO_TINY, RATIO_TINY, ratio});
          default: load_lane_row(forward[direction], lane, '{PLAIN_CONTRACT, CHAIN_CONTRACT, CHAIN_CONTRACT},
                                 '{RATIO_TINY, ratio, ratio});
        endcase
      end

      // lane l saturates at slot l, up in even lanes and down in odd ones
      targets.delete();
      ratios.delete();
      for (int slot = 0; slot < lane; slot++) begin
        targets.push_back(PLAIN_CONTRACT);
        ratios.push_back(RATIO_TINY);
      end
      targets.push_back(lane % 2 ? BOTTOM_CONTRACT : TOP_CONTRACT);
      ratios.push_back(lane % 2 ? RATIO_MINUS_ONE : RATIO_ONE);
      load_lane_row(sweep_key, lane, targets, ratios);

      // one lane saturates, the others take a tiny product
      for (int row = 0; row < LANES; row++)
        if (row == lane) load_lane_row(only[row], lane, '{lane % 2 ? BOTTOM_CONTRACT : TOP_CONTRACT},
                                       '{lane % 2 ? RATIO_MINUS_ONE : RATIO_ONE});
        else load_lane_row(only[row], lane, '{PLAIN_CONTRACT}, '{RATIO_TINY});
    end
    ring_settle();
    status_read();
    ring_settle();

    // up and down in every lane, without a forward
    for (int direction = 0; direction < 2; direction++) begin
      offer(single[direction], QTY_LARGE);
      fills_settle();
      status_read();
      status_clear('1);
      status_read();
      ring_settle();
    end

    // through each forward, after the same row has stayed inside the range
    for (int direction = 0; direction < 2; direction++)
      for (int round = 0; round < 2; round++) begin
        for (int lane = 0; lane < LANES; lane++)
          load_inventory(lane, CHAIN_CONTRACT, direction == 0 ? near_top(round ? 3 : 5) : near_bottom(round ? 3 : 5));
        ring_settle();
        offer(forward[direction], QTY_STEP);
        fills_settle();
        status_read();
        status_clear('1);
        ring_settle();
      end

    // back-to-back updates of one contract over two fills, saturating at update 5 + l in lane l
    for (int direction = 0; direction < 2; direction++) begin
      for (int lane = 0; lane < LANES; lane++)
        load_inventory(lane, CHAIN_CONTRACT, direction == 0 ? near_top(9 + 2 * lane) : near_bottom(9 + 2 * lane));
      ring_settle();
      offer(chain_key, direction == 0 ? QTY_STEP : -QTY_STEP);
      offer(chain_key, direction == 0 ? QTY_STEP : -QTY_STEP);
      fills_settle();
      status_read();
      status_clear('1);
      ring_settle();
    end

    // a read or a clear in the cycle of a saturation
    status_sweep(sweep_key);
    judge_sweep();

    // a clear of one lane beside a saturation in the next
    for (int lane = 0; lane < LANES; lane++) begin
      other = (lane + 1) % LANES;
      for (int gap = 0; gap < 6; gap++) begin
        status_clear('1);
        offer(only[lane], QTY_LARGE);
        settle();
        ring_sync();
        fill_id = fill_count;
        offer(only[other], QTY_LARGE, gap);
        id = new_command(1'b1, STATUS_ADDR, {28'(random64()), 4'(1 << lane)});
        settle();
        status_read();
        ring_settle();
        if (fills.exists(fill_id) && fills[fill_id].dispatch_known &&
            fills[fill_id].dispatch + 6 - commands[id].entry inside {[2:6]}) beside_hits++;
      end
    end

    // the core reset clears the flags, also with saturating fills in flight
    foreach (single[i]) saturating.push_back(single[i]);
    foreach (only[i]) saturating.push_back(only[i]);
    offer(single[0], QTY_LARGE);
    fills_settle();
    status_read();
    ring_settle();
    pulse_core_reset(32.0);
    wait_reset_done();
    settle();
    status_read();
    ring_settle();
    for (int round = 0; round < 3; round++) begin
      for (int i = 0; i < 60; i++) offer(random_key(saturating), QTY_LARGE);
      wait_accepted(fill_count + 6 + int'(below(20)));
      fork pulse_core_reset(32.0 + 7.3 * round); join_none
      wait_core_state(EDGE_RESET);
      offers.delete();
      after_reset();
      status_read();
      offer(random_key(saturating), QTY_LARGE);
      fills_settle();
      status_read();
      ring_settle();
    end

    // a ring reset keeps them
    for (int round = 0; round < 3; round++) begin
      status_clear('1);
      offer(only[round % LANES], QTY_LARGE);
      offer(only[(round + 2) % LANES], QTY_LARGE);
      settle();
      status_read();
      ring_settle();
      pulse_ring_reset(32.0 + 5.1 * round);
      wait_reset_done();
      push_idle(1);
      status_read();
      ring_settle();
    end

    // reads and clears while fills stream at the full rate
    for (int round = 0; round < 3; round++) begin
      status_clear('1);
      ring_settle();
      for (int i = 0; i < 250; i++) offer(chance(10) ? random_key(saturating) : quiet_key, QTY_LARGE);
      while (offers.size() > 10) begin
        case (below(6))
          0, 1, 2: ring_command(1'b0, STATUS_ADDR, 32'(random64()), id);
          3: ring_command(1'b1, STATUS_ADDR, {28'(random64()), 4'(below(16))}, id);
          default: wait_core(int'(below(20)));
        endcase
      end
      settle();
      status_read();
      ring_settle();
    end
    $display("status: %0d reads, %0d clears, %0d lane bits judged exactly (%0d ones), %0d left free by a saturation near the read, %0d forwarded saturations, %0d phases of the sweep, %0d clears beside a saturation",
             status_reads, status_clears, status_known, status_known_ones, status_rising, saturations_forwarded,
             sweep_classes, beside_hits);
  endtask

  // CORE CLOCK STOPPED
  // The core clock stops while the ring goes on loading commands, as before the core PLL locks.
  int stop_positions [8];
  int stop_accepted = 0;
  int stop_busy = 0;
  int stop_drained = 0;
  int stop_reset_queued = 0;
  int stop_reset_refused = 0;
  int stop_waiting_reset = 0;
  int stop_ring_dropped = 0;
  longint stop_slot = 0;
  longint restart_slot = 0;

  task automatic stop_core_clock();
    stop_slot = ring_edge;
    core_clock_stopped = 1'b1;
  endtask

  // The first rising edge falls at any point of a ring period.
  task automatic restart_core_clock();
    ring_sync();
    #(0.2 + 7.0 * real'(below(1000)) / 1000.0);
    restart_slot = ring_edge;
    core_clock_stopped = 1'b0;
    wait_core(2);
  endtask

  // Answers that came through the response FIFO since the start, for a run without resets.
  function automatic int fifo_answers();
    int count = 0;
    foreach (commands[id])
      if (commands[id].state == COMMAND_ANSWERED && commands[id].status inside {STATUS_OK, STATUS_ADDRESS}) count++;
    return count;
  endfunction

  function automatic bit answered(int id, string label);
    if (commands[id].state == COMMAND_ANSWERED) return 1'b1;
    fail($sformatf("%s: command %0d (tag %0d addr %h) never answered", label, id, commands[id].tag, commands[id].addr));
    return 1'b0;
  endfunction

  // Refused with BUSY in its own slots while the clock was stopped
  function automatic void expect_busy(int id, string label);
    if (!answered(id, label)) return;
    if (commands[id].status != STATUS_BUSY || commands[id].answer_slot != commands[id].header_slot)
      fail($sformatf("%s: command %0d (tag %0d addr %h, header in slot %0d) answered %0d in slot %0d, expected BUSY in its own slots",
                     label, id, commands[id].tag, commands[id].addr, commands[id].header_slot, commands[id].status,
                     commands[id].answer_slot));
    else stop_busy++;
  endfunction

  // Accepted while the clock was stopped and answered once it ran again
  function automatic void expect_done(int id, string label, longint slot);
    if (!answered(id, label)) return;
    if (commands[id].status != command_status(commands[id].write, commands[id].addr))
      fail($sformatf("%s: command %0d (tag %0d addr %h) answered %0d, expected %0d", label, id, commands[id].tag,
                     commands[id].addr, commands[id].status, command_status(commands[id].write, commands[id].addr)));
    else if (commands[id].answer_slot <= restart_slot)
      fail($sformatf("%s: command %0d answered in slot %0d, before the clock restarted after slot %0d", label, id,
                     commands[id].answer_slot, restart_slot));
    else if (slot >= 0 && commands[id].answer_slot != slot)
      fail($sformatf("%s: command %0d answered in slot %0d, expected the free pair at slot %0d", label, id,
                     commands[id].answer_slot, slot));
    else stop_accepted++;
  endfunction

  function automatic void expect_arrival_order(int ids [$], string label);
    for (int i = 1; i < ids.size(); i++)
      if (commands[ids[i]].state == COMMAND_ANSWERED && commands[ids[i - 1]].state == COMMAND_ANSWERED &&
          commands[ids[i]].answer_slot <= commands[ids[i - 1]].answer_slot)
        fail($sformatf("%s: command %0d answered in slot %0d, not after command %0d in slot %0d", label, ids[i],
                       commands[ids[i]].answer_slot, ids[i - 1], commands[ids[i - 1]].answer_slot));
  endfunction

  // The commands not yet answered, once the clock has stopped and the ring has sent every
  // response that the core had finished.
  function automatic void open_commands(ref int ids [$]);
    ids.delete();
    foreach (active_commands[i])
      if (commands[active_commands[i]].state == COMMAND_OPEN) ids.push_back(active_commands[i]);
  endfunction

  // Four commands wait with the clock stopped, the ones behind them are refused, and the ring
  // stays full while the clock restarts, so all four responses wait in the response FIFO. The
  // position sets the FIFO's pointers at the start, so the rounds meet a full FIFO at each of
  // its eight pointer positions.
  task automatic queue_full_round(int position);
    int train [$];
    int blockers [$];
    int id;
    int lane = int'(below(LANES));
    int contract = spare_contract(lane);
    logic [13:0] entry = hedge_addr(lane, spare_key, int'(below(SLOTS)));
    logic [31:0] word = 32'(random64());
    longint gap;
    string label = $sformatf("queue full at position %0d", position);

    // align the FIFO pointers
    ring_settle();
    while (fifo_answers() % 8 != position) begin
      ring_read(INFO_ADDR);
      ring_settle();
    end

    // more than four commands with the clock stopped
    ring_sync();
    stop_core_clock();
    wait_ring(between(1, 6));
    train.push_back(new_command(1'b1, entry, word));
    train.push_back(new_command(1'b1, LIMIT_ADDR, 32'(random64())));
    train.push_back(new_command(1'b0, entry, 32'(random64())));
    train.push_back(new_command(position % 2, position % 4 < 2 ? INFO_ADDR : inventory_addr(lane, contract, position % 3),
                                32'(random64())));
    for (int i = 0; i < between(1, 4); i++) begin
      spare_command(i + position, spare_key, id);
      train.push_back(id);
    end
    while (slot_queue.size() > 0) @(negedge ring_clk);
    wait_ring(between(4, 40));

    // the ring stays full through the restart, then a gap of four slot pairs
    for (int i = 0; i < 24; i++) begin
      if (i % 3 == 1) push_foreign(foreign_header(chance(50)), 32'(random64()));
      else begin
        spare_command(int'(below(8)), spare_key, id);
        blockers.push_back(id);
      end
    end
    push_idle(12);
    while (slot_queue.size() > 40) @(negedge ring_clk);
    restart_core_clock();
    ring_settle();

    gap = commands[blockers[$]].header_slot + 2;
    foreach (train[i]) begin
      if (i < 4) expect_done(train[i], label, gap + 2 * i);
      else expect_busy(train[i], label);
    end
    foreach (blockers[i]) expect_busy(blockers[i], {label, ", blocker"});
    stop_positions[position]++;

    // refused commands changed nothing
    ring_read(entry);
    ring_read(LIMIT_ADDR);
    ring_read(inventory_addr(lane, contract, 2));
    ring_settle();
  endtask

  // The clock stops at a random point of fills and commands in flight.
  task automatic traffic_stop_round(int round);
    int burst [$];
    int waiting [$];
    int train [$];
    int id;
    int room;
    string label = $sformatf("stop in traffic, round %0d", round);
    md_mode = 1;
    md_density = 60;
    stream(between(60, 120), keys_before);
    wait_accepted(fill_count + between(10, 30));
    for (int i = 0; i <= round % 4; i++) begin
      spare_command(int'(below(8)), spare_key, id);
      burst.push_back(id);
    end
    wait_ring(between(0, 2 * burst.size() + 8));
    #(real'(below(8000)) / 1000.0);
    stop_core_clock();
    wait_ring(16);

    // the commands still open fill part of the queue
    open_commands(waiting);
    foreach (burst[i])
      if (commands[burst[i]].state == COMMAND_ANSWERED && commands[burst[i]].answer_slot > stop_slot) stop_drained++;
    room = 4 - waiting.size();
    if (room < 0) fail($sformatf("%s: %0d commands open", label, waiting.size()));
    for (int i = 0; i < room + between(1, 4); i++) begin
      spare_command(int'(below(8)), spare_key, id);
      train.push_back(id);
    end
    while (slot_queue.size() > 0) @(negedge ring_clk);
    wait_ring(between(2, 30));
    restart_core_clock();
    settle();

    foreach (waiting[i]) expect_done(waiting[i], label, -1);
    foreach (train[i]) begin
      if (i < room) begin
        waiting.push_back(train[i]);
        expect_done(train[i], label, -1);
      end else begin
        expect_busy(train[i], label);
      end
    end
    expect_arrival_order(waiting, label);
    md_mode = 0;
  endtask

  // The core reset falls while the clock is stopped, and rises only after the clock has run
  // again for the reset's minimum length.
  task automatic stopped_reset_round(int round);
    int waiting [$];
    int train [$];
    int refused [$];
    int id;
    int room;
    int limit_read;
    int info_read;
    longint fall_slot;
    bit early = round % 2 == 0;
    string label = $sformatf("core reset with the clock stopped, round %0d", round);
    md_mode = 1;
    md_density = 60;
    stream(between(60, 120), keys_before);
    wait_accepted(fill_count + between(10, 30));
    for (int i = 0; i < round % 3; i++) spare_command(int'(below(8)), spare_key, id);
    wait_ring(int'(below(4)));
    #(real'(below(8000)) / 1000.0);
    stop_core_clock();
    wait_ring(16);
    open_commands(waiting);
    room = 4 - waiting.size();
    for (int i = 0; i < room + between(1, 3); i++) begin
      spare_command(int'(below(8)), spare_key, id);
      train.push_back(id);
      if (i < room) waiting.push_back(id);
    end
    while (slot_queue.size() > 0) @(negedge ring_clk);
    wait_ring(between(1, 10));

    // reset with the clock stopped, then commands once the node has seen it
    quiet_moment();
    core_rst_n = 1'b0;
    note_core_reset();
    fall_slot = ring_edge;
    push_idle(4);
    for (int i = 0; i < (early ? 6 : 16); i++) begin
      spare_command(int'(below(8)), spare_key, id);
      refused.push_back(id);
      if (early) push_idle(int'(below(4)));
    end
    if (early) begin
      push_idle(12);
      while (slot_queue.size() > 0) @(negedge ring_clk);
      wait_ring(between(2, 8));
    end else begin
      while (slot_queue.size() > 4) @(negedge ring_clk);
    end

    // clock back with the reset still low, then the release
    restart_core_clock();
    wait_core_state(EDGE_RESET);
    offers.delete();
    #(32.0 + real'(below(20)));
    quiet_moment();
    core_rst_n = 1'b1;
    wait_reset_done();
    ring_settle();
    limit_read = new_command(1'b0, LIMIT_ADDR, 32'(random64()));
    info_read = new_command(1'b0, INFO_ADDR, 32'(random64()));
    ring_settle();

    foreach (waiting[i]) begin
      if (!answered(waiting[i], label)) continue;
      if (commands[waiting[i]].status != STATUS_RESET || commands[waiting[i]].answer_slot == commands[waiting[i]].header_slot)
        fail($sformatf("%s: queued command %0d (tag %0d addr %h) answered %0d in slot %0d, expected RESET from the queue",
                       label, waiting[i], commands[waiting[i]].tag, commands[waiting[i]].addr,
                       commands[waiting[i]].status, commands[waiting[i]].answer_slot));
      else if (commands[waiting[i]].answer_slot < fall_slot + 2)
        fail($sformatf("%s: queued command %0d answered RESET in slot %0d, before the node saw the reset", label,
                       waiting[i], commands[waiting[i]].answer_slot));
      else if (early && commands[waiting[i]].answer_slot >= restart_slot)
        fail($sformatf("%s: queued command %0d answered in slot %0d, after the clock restarted", label, waiting[i],
                       commands[waiting[i]].answer_slot));
      else stop_reset_queued++;
    end
    expect_arrival_order(waiting, label);
    for (int i = room; i < train.size(); i++) expect_busy(train[i], label);
    foreach (refused[i]) begin
      if (!answered(refused[i], label)) continue;
      if (commands[refused[i]].status != STATUS_RESET || commands[refused[i]].answer_slot != commands[refused[i]].header_slot)
        fail($sformatf("%s: command %0d (tag %0d addr %h) arriving in the reset answered %0d in slot %0d, expected RESET in slot %0d",
                       label, refused[i], commands[refused[i]].tag, commands[refused[i]].addr,
                       commands[refused[i]].status, commands[refused[i]].answer_slot, commands[refused[i]].header_slot));
      else stop_reset_refused++;
    end
    if (answered(limit_read, label) && (commands[limit_read].status != STATUS_OK || commands[limit_read].read_data != 32'd0))
      fail($sformatf("%s: LIMIT read after the reset answered %0d with %h", label, commands[limit_read].status,
                     commands[limit_read].read_data));
    if (answered(info_read, label) && (commands[info_read].status != STATUS_OK || commands[info_read].read_data != INFO_VALUE))
      fail($sformatf("%s: INFO read after the reset answered %0d with %h", label, commands[info_read].status,
                     commands[info_read].read_data));
    md_mode = 0;
    after_reset();
  endtask

  // Lets the stopped clock make exactly count rising edges, then stops it again.
  task automatic run_core_edges(int count);
    core_clock_stopped = 1'b0;
    repeat (count) @(posedge core_clk);
    core_clock_stopped = 1'b1;
  endtask

  // Refused in its own slots, BUSY before the node sees the core reset and RESET from e2 on
  function automatic void expect_refused(int id, longint fall_slot, string label);
    logic [1:0] status;
    if (!answered(id, label)) return;
    status = commands[id].status;
    if (commands[id].answer_slot != commands[id].header_slot ||
        (commands[id].header_slot <= fall_slot + 1 && status != STATUS_BUSY) ||
        (commands[id].header_slot >= fall_slot + 3 && status != STATUS_RESET) || !(status inside {STATUS_BUSY, STATUS_RESET}))
      fail($sformatf("%s: command %0d (header in slot %0d, reset falling after slot %0d) answered %0d in slot %0d",
                     label, id, commands[id].header_slot, fall_slot, status, commands[id].answer_slot));
  endfunction

  function automatic void expect_read(int id, logic [31:0] expected, string label);
    if (!answered(id, label)) return;
    if (commands[id].status != STATUS_OK || commands[id].read_data != expected)
      fail($sformatf("%s: read of %h answered %0d with %h, expected OK with %h", label, commands[id].addr,
                     commands[id].status, commands[id].read_data, expected));
  endfunction

  // The core finishes the first of four commands while the ring is full, so its OK response waits
  // in the node, and the core reset falls before a free slot pair comes. All four are answered
  // RESET from the queue, although the first was carried out.
  task automatic waiting_reset_round(int round);
    int train [$];
    int blockers [$];
    int id;
    int first_lane = int'(below(LANES));
    int second_lane = (first_lane + 1 + int'(below(LANES - 1))) % LANES;
    int first_slot = int'(below(SLOTS));
    int second_slot = int'(below(SLOTS));
    logic [13:0] first = hedge_addr(first_lane, spare_key, first_slot);
    logic [13:0] second = hedge_addr(second_lane, spare_key, second_slot);
    logic [31:0] word = 32'(random64());
    logic [31:0] kept = model.entry(second_lane, spare_key, second_slot);
    int limit_read;
    int first_read;
    int second_read;
    longint fall_slot;
    string label = $sformatf("core reset behind a waiting response, round %0d", round);
    settle();

    // four commands wait with the clock stopped, and the ring stays full behind them
    ring_sync();
    stop_core_clock();
    train.push_back(new_command(1'b1, first, word));
    train.push_back(new_command(1'b1, second, 32'(random64())));
    train.push_back(new_command(1'b0, INFO_ADDR, 32'(random64())));
    train.push_back(new_command(round % 2, round % 2 ? LIMIT_ADDR : first, 32'(random64())));
    for (int i = 0; i < 18; i++) begin
      if (i % 3 == 1) push_foreign(foreign_header(chance(50)), 32'(random64()));
      else begin
        spare_command(int'(below(8)), spare_key, id);
        blockers.push_back(id);
      end
    end
    push_idle(12);
    while (commands[train[3]].state != COMMAND_OPEN) @(negedge ring_clk);

    // The first command's response is pushed at the ninth core edge after the restart. The second
    // command is taken at the tenth and is still being decoded when the clock stops again.
    run_core_edges(10);
    wait_ring(3 + round % 4);
    quiet_moment();
    core_rst_n = 1'b0;
    note_core_reset();
    fall_slot = ring_edge;
    while (slot_queue.size() > 0) @(negedge ring_clk);
    wait_ring(between(2, 8));

    // clock back with the reset still low, then the release
    restart_core_clock();
    wait_core_state(EDGE_RESET);
    #(32.0 + real'(below(20)));
    quiet_moment();
    core_rst_n = 1'b1;
    wait_reset_done();
    ring_settle();
    first_read = new_command(1'b0, first, 32'(random64()));
    second_read = new_command(1'b0, second, 32'(random64()));
    limit_read = new_command(1'b0, LIMIT_ADDR, 32'(random64()));
    ring_settle();

    foreach (train[i]) begin
      if (!answered(train[i], label)) continue;
      if (commands[train[i]].status != STATUS_RESET || commands[train[i]].answer_slot == commands[train[i]].header_slot ||
          commands[train[i]].answer_slot < fall_slot + 2 || commands[train[i]].answer_slot >= restart_slot)
        fail($sformatf("%s: queued command %0d (tag %0d addr %h) answered %0d in slot %0d, expected RESET from the queue between slots %0d and %0d",
                       label, train[i], commands[train[i]].tag, commands[train[i]].addr, commands[train[i]].status,
                       commands[train[i]].answer_slot, fall_slot + 2, restart_slot));
      else stop_waiting_reset++;
    end
    expect_arrival_order(train, label);
    foreach (blockers[i]) expect_refused(blockers[i], fall_slot, {label, ", blocker"});

    // the first command was carried out, the second never reached the memory
    expect_read(first_read, word, label);
    expect_read(second_read, kept, label);
    expect_read(limit_read, 32'd0, label);
    after_reset();
  endtask

  // The ring reset falls with the clock stopped and rises once the clock has run again for the
  // reset's minimum length. Commands outstanding in the core get no response, words arriving in
  // the reset are dropped, and service is normal after it.
  task automatic stopped_ring_reset_round(int round);
    int waiting [$];
    int dropped [$];
    int after [$];
    int id;
    int lane = int'(below(LANES));
    int slot = int'(below(SLOTS));
    logic [13:0] entry = hedge_addr(lane, spare_key, slot);
    logic [31:0] word = 32'(random64());
    int limit = int'(below(128));
    string label = $sformatf("ring reset with the clock stopped, round %0d", round);
    settle();

    // the clock stops with commands in the core
    ring_sync();
    for (int i = 0; i <= round % 4; i++) begin
      spare_command(int'(below(8)), spare_key, id);
      waiting.push_back(id);
    end
    while (commands[waiting[0]].header_slot == FAR) @(negedge ring_clk);
    @(posedge ring_clk);
    #(0.5 + real'(below(15000)) / 1000.0);
    stop_core_clock();
    while (slot_queue.size() > 0) @(negedge ring_clk);
    wait_ring(between(8, 14));
    open_commands(waiting);

    // reset with the clock stopped, with commands and foreign frames arriving in it
    quiet_moment();
    ring_rst_n = 1'b0;
    wait_ring(between(4, 8));
    for (int i = 0; i < 3; i++) begin
      spare_command(int'(below(8)), spare_key, id);
      dropped.push_back(id);
      push_foreign(foreign_header(chance(50)), 32'(random64()));
    end
    while (slot_queue.size() > 0) @(negedge ring_clk);
    wait_ring(between(2, 8));
    restart_core_clock();
    #(32.0 + real'(below(20)));
    quiet_moment();
    ring_rst_n = 1'b1;
    wait_reset_done();

    // normal service after the first idle slot
    push_idle(1 + int'(below(3)));
    after.push_back(new_command(1'b0, INFO_ADDR, 32'(random64())));
    after.push_back(new_command(1'b1, entry, word));
    push_foreign(foreign_header(chance(50)), 32'(random64()));
    after.push_back(new_command(1'b0, entry, 32'(random64())));
    after.push_back(new_command(1'b1, LIMIT_ADDR, 32'(limit)));
    after.push_back(new_command(1'b0, LIMIT_ADDR, 32'(random64())));
    ring_settle();

    foreach (waiting[i])
      if (commands[waiting[i]].state != COMMAND_DROPPED)
        fail($sformatf("%s: command %0d (tag %0d addr %h) outstanding in the core ended in state %0d, expected dropped",
                       label, waiting[i], commands[waiting[i]].tag, commands[waiting[i]].addr, commands[waiting[i]].state));
      else stop_ring_dropped++;
    foreach (dropped[i])
      if (commands[dropped[i]].state != COMMAND_IGNORED)
        fail($sformatf("%s: command %0d arriving in the reset ended in state %0d, expected no response", label,
                       dropped[i], commands[dropped[i]].state));
    foreach (after[i])
      if (answered(after[i], label) && commands[after[i]].status != STATUS_OK)
        fail($sformatf("%s: command %0d (addr %h) after the reset answered %0d", label, after[i],
                       commands[after[i]].addr, commands[after[i]].status));
    expect_read(after[0], INFO_VALUE, label);
    expect_read(after[2], word, label);
    expect_read(after[4], 32'(limit), label);
    expect_arrival_order(after, label);
    settle();
  endtask

  task automatic test_clock_stop();
    reset_setup();
    for (int position = 0; position < 8; position++) queue_full_round(position);
    for (int round = 0; round < 8; round++) traffic_stop_round(round);
    for (int round = 0; round < 4; round++) stopped_reset_round(round);
    for (int round = 0; round < 4; round++) waiting_reset_round(round);
    for (int round = 0; round < 4; round++) stopped_ring_reset_round(round);
    $display("clock stop: %0d commands completed after a restart, %0d sent while stopped, %0d BUSY in own slots, %0d queued and %0d arriving answered RESET",
             stop_accepted, stop_drained, stop_busy, stop_reset_queued, stop_reset_refused);
    $display("clock stop: %0d queued commands answered RESET behind a waiting response, %0d dropped by a ring reset",
             stop_waiting_reset, stop_ring_dropped);
  endtask

  // A run may name several tests, separated by commas, which run one after the other. Sign-off
  // allows twelve runs, so the STATUS test shares a run.
  string tests [$];

  function automatic void split_tests();
    int start = 0;
    for (int i = 0; i <= test_name.len(); i++)
      if (i == test_name.len() || test_name[i] == ",") begin
        tests.push_back(test_name.substr(start, i - 1));
        start = i + 1;
      end
  endfunction

  task automatic run_test();
    foreach (tests[t]) case (tests[t])
      "workload": test_workload();
      "hazard": test_hazard();
      "arith": test_arith();
      "ring": test_ring();
      "order": test_order();
      "core_reset": test_core_reset();
      "ring_reset": test_ring_reset();
      "both_reset": test_both_reset();
      "mdata": test_mdata();
      "random": test_random();
      "model_cases": test_model_cases();
      "clock_stop": test_clock_stop();
      "status": test_status();
      default: fail($sformatf("unknown test %s", tests[t]));
    endcase
  endtask

  // MAIN
  longint watchdog_ns = 300000;

  initial begin : main
    longint unsigned seed;
    if ($value$plusargs("seed=%d", seed)) seed_state = seed_state ^ (seed * 64'h2545_f491_4f6c_dd1d);
    if (seed_state == 0) seed_state = 1;
    void'($value$plusargs("test=%s", test_name));
    split_tests();
    trace_commands = $test$plusargs("trace_commands");
    void'($value$plusargs("max_errors=%d", max_errors));
    for (int i = 0; i < 8; i++) md_sent_valid[i] = 1'b0;
    for (int lane = 0; lane < LANES; lane++) lost_count[lane] = 0;
    add_limit_change(0, 0, FAR, 1'b1);
    #(32.2);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    wait_reset_done();
    run_test();
    settle();
    wait_ring(8);
    finish_test();
  end

  initial begin : watchdog
    #(1.0 * watchdog_ns);
    fail($sformatf("watchdog: test %s still running after %0d ns", test_name, watchdog_ns));
    $display("BENCH FAIL");
    $finish;
  end

  // Each run must have done what it is there for.
  function automatic void expect_activity();
    int fills_needed = 0;
    foreach (tests[t]) if (!(tests[t] inside {"ring", "mdata", "model_cases"})) fills_needed = 1000;
    if (records_checked < fills_needed) fail($sformatf("only %0d records checked", records_checked));
    foreach (tests[t]) case (tests[t])
      "workload": begin
        if (limit_changes_seen < 4) fail($sformatf("only %0d limit changes seen in records", limit_changes_seen));
        if (md_words < 1000) fail($sformatf("only %0d market-data words", md_words));
      end
      "ring": if (forwarded < 100 || responses < 300)
        fail($sformatf("only %0d words forwarded and %0d responses", forwarded, responses));
      "core_reset": if (reset_answers < 20) fail($sformatf("only %0d RESET answers", reset_answers));
      "hazard", "order": if (records_exact * 2 < records_checked)
        fail($sformatf("only %0d of %0d records free of saturation and clamping", records_exact, records_checked));
      "mdata": if (md_words < 500) fail($sformatf("only %0d market-data words", md_words));
      "clock_stop": begin
        foreach (stop_positions[i])
          if (stop_positions[i] == 0) fail($sformatf("the full response FIFO never met pointer position %0d", i));
        if (stop_busy < 40 || stop_reset_queued < 12 || stop_reset_refused < 30)
          fail($sformatf("only %0d BUSY, %0d queued RESET and %0d arriving RESET answers checked", stop_busy,
                         stop_reset_queued, stop_reset_refused));
        if (stop_waiting_reset < 16 || stop_ring_dropped < 4)
          fail($sformatf("only %0d RESET answers behind a waiting response and %0d commands dropped by a ring reset",
                         stop_waiting_reset, stop_ring_dropped));
      end
      "status": begin
        for (int lane = 0; lane < LANES; lane++)
          if (saturations_seen[lane][0] == 0 || saturations_seen[lane][1] == 0)
            fail($sformatf("lane %0d saturated %0d times up and %0d times down", lane, saturations_seen[lane][0],
                           saturations_seen[lane][1]));
        if (saturations_forwarded < 2 * LANES || sweep_classes == 0 || beside_hits < LANES)
          fail($sformatf("only %0d forwarded saturations, %0d phases of the sweep and %0d clears beside a saturation",
                         saturations_forwarded, sweep_classes, beside_hits));
        if (status_known < 400 || status_known_ones < 100 || status_rising < 20 || status_clears < 50)
          fail($sformatf("only %0d STATUS lane bits judged (%0d ones), %0d left free and %0d clears", status_known,
                         status_known_ones, status_rising, status_clears));
      end
      "model_cases": if (case_ok == 0 || case_refused == 0 || case_marked == 0 || case_edge_hits == 0 ||
                         case_waiting_hits == 0)
        fail("a protocol model case was never reached");
      default: ;
    endcase
  endfunction

  function automatic void finish_test();
    expect_activity();
    if (pending.size() > 0) fail($sformatf("%0d bank commands never placed", pending.size()));
    if (flags_ops.size() > 0) fail($sformatf("%0d STATUS commands or core resets never judged", flags_ops.size()));
    $display("test %s: %0d fills, %0d records (%0d exact), %0d responses, %0d BUSY, %0d RESET, %0d words forwarded, %0d market-data words, %0d limit changes",
             test_name, fill_count, records_checked, records_exact, responses, busy_answers, reset_answers, forwarded, md_words,
             limit_changes_seen);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endfunction

endmodule
