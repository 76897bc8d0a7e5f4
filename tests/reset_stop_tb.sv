`timescale 1ns/1ps

module reset_stop_tb;
  import skew_model::*;

  // WHAT IS LEFT FREE
  // - Around each reset edge the synchronizers may take an edge more or less, so a command whose
  //   slots fall within three ring edges of a reset edge may get either outcome.
  // - RESET is allowed from a reset's fall until 120 ns after the later of its release and the
  //   restart of core_clk, since the crossing may still be clearing. It is required while the ring
  //   side surely sees a core reset, from 24 ns after its fall, and after any reset released while
  //   core_clk is stopped, from 24 ns after the release until the restart, whether or not the
  //   clock ran during the reset.
  // - If core_clk stops again within 10 ns of that restart, RESET is also required from 24 ns into
  //   the second stop until it ends, and allowed until 120 ns after the restart that ends it.
  // - A command that the core may have started before a reset, and that is answered RESET or
  //   dropped, may or may not have been carried out. One accepted during a stop in which a reset
  //   was pulsed wholly must not have been.
  // - Between a core reset released during a stop and 120 ns after the restart, or after the
  //   restart that ends a second stop begun within that time, fill_ready is free. Records of the
  //   old fills may go on until fill_ready first falls in that time, which marks the core domain's
  //   reset; a missed reset must show one.
  // - fill_ready may be low with the core out of reset only while 16 fills may wait. The bench
  //   counts the fills taken and not yet seen as records, so those in flight count as waiting.
  // - A fill taken at the edge at which the fill FIFO first sees the core reset must be stored at
  //   that edge, and is then lost with the other waiting fills. Only the RTL run checks this.
  // - Records are checked for value and order, not for their cycle; the running behaviour is the
  //   main bench's.
  // - A core reset that the core domain sees for fewer than three edges still lowers fill_ready and
  //   ends the records from the third edge after its fall, and fill_ready is high again from the
  //   third edge after its rise.
  // - If core_clk restarts less than 8 ns before a core reset rises, the core domain may be reset
  //   a second time. That reset follows the first, so fill_ready is high at the third edge after
  //   the rise, and is free after it until 120 ns after the restart. No record of a fill that
  //   waited at the stop may be presented from the third edge after the restart.
  // - Market data is not offered; md_out_valid must stay low.

  localparam int HISTORY = 4096;
  localparam real FAR = 1.0e15;
  localparam real RING_PERIOD = 8.0;
  localparam real BOUND = 120.0;
  localparam real RESET_LENGTH = 32.0;

  // The block cannot catch up within 10 ns of a restart, because the core domain must first hear of
  // the reset and the ring side must then see the core side open through two flops of its own.
  localparam real RESTOP_GAP = 10.0;

  // SLOT KINDS
  localparam int IDLE = 0;
  localparam int FOREIGN = 1;
  localparam int HEADER = 2;
  localparam int DATA = 3;

  // EDGE STATES
  localparam int NORMAL = 1;
  localparam int EITHER = 2;
  localparam int RESET = 3;
  localparam int OLD = 4;

  // COMMAND STATES
  localparam int QUEUED = 0;
  localparam int IGNORED = 1;
  localparam int REFUSED = 2;
  localparam int OPEN = 3;
  localparam int ANSWERED = 4;
  localparam int DROPPED = 5;

  // ROUND SHAPES
  localparam int INSIDE = 0;
  localparam int RUN_FALL = 1;
  localparam int HELD = 2;
  localparam int MULTI = 3;

  // FILL ROWS
  localparam int OLD_KEY = 10;
  localparam int NEW_KEY = 11;
  localparam int OLD_TARGET = 5;
  localparam int NEW_TARGET = 6;
  localparam logic [17:0] RATIO = 18'h10000;
  localparam logic [15:0] OLD_GAIN = 16'h4000;
  localparam logic [15:0] NEW_GAIN = 16'h6000;
  localparam int TOP_KEY = 12;
  localparam int TOP_TARGET = 7;
  localparam logic [15:0] TOP_GAIN = 16'h2000;
  localparam logic [47:0] TOP_VALUE = 48'h7fff_ff00_0000;
  localparam logic [23:0] TOP_QTY = 24'h400000;
  localparam int SPARE_KEY = 200;
  localparam logic [13:0] SPARE_ADDR = 14'(1024 * (LANES - 1) + 4 * SPARE_KEY + 2);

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
  real ring_offset = 0.37;
  bit core_stopped = 1'b0;
  real core_edge_time = -100.0;
  real ring_edge_time = -100.0;

  // A stopped clock stays low and restarts with a rising edge when released.
  initial begin : core_clock
    string name;

    // The fill-edge test runs at the faster grade, with the core edges on whole ns.
    if ($value$plusargs("test=%s", name) && name == "fill_edge") core_period = 1.0;
    void'($value$plusargs("period_ns=%f", core_period));
    forever begin
      wait (!core_stopped);
      core_clk = 1'b1;
      #(core_period / 2.0) core_clk = 1'b0;
      #(core_period - core_period / 2.0);
    end
  end

  initial begin : ring_clock
    void'($value$plusargs("ring_offset_ns=%f", ring_offset));
    #(ring_offset);
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD / 2.0) ring_clk = 1'b0;
      #(RING_PERIOD / 2.0);
    end
  end

  // ERRORS
  int errors = 0;
  int max_errors = 60;
  string test_name = "core_stop";
  string label = "start";

  bit trace = 1'b0;

  function automatic void note(string message);
    if (trace) $display("%0.3f ns [%s] %s", $realtime, label, message);
  endfunction

  function automatic void fail(string message);
    if (errors < max_errors) $display("%0.3f ns ERROR [%s] %s", $realtime, label, message);
    errors++;
  endfunction

  // RANDOM NUMBERS
  longint unsigned seed_state = 64'h2545_f491_4f6c_dd1d;

  function automatic longint unsigned random64();
    seed_state ^= seed_state << 13;
    seed_state ^= seed_state >> 7;
    seed_state ^= seed_state << 17;
    return seed_state;
  endfunction

  function automatic int unsigned below(int unsigned count);
    return int'(random64() % longint'(count));
  endfunction

  // RESETS AND STOPS
  typedef struct {
    bit ring;
    real fall;
    real rise;
    longint core_fall;
    longint core_rise;
  } pulse_t;

  pulse_t pulses [$];
  real stop_begin [$];
  real stop_end [$];
  longint core_edge = 0;
  longint ring_edge = 0;
  int since_restart = 1000;
  bit monitor_on = 1'b0;

  function automatic int stop_at(real moment);
    for (int i = stop_begin.size() - 1; i >= 0; i--)
      if (stop_begin[i] <= moment && moment < stop_end[i]) return i;
    return -1;
  endfunction

  // Time at which the clock runs again after a pulse's release, or the release itself.
  function automatic real pulse_restart(int i);
    int stop = stop_at(pulses[i].rise);
    if (pulses[i].rise >= FAR) return FAR;
    if (stop < 0) return pulses[i].rise;
    return stop_end[stop];
  endfunction

  // No core edge between the fall and the release.
  function automatic bit pulse_missed(int i);
    return pulses[i].rise < FAR && pulses[i].core_rise == pulses[i].core_fall;
  endfunction

  // The last of the stops after a pulse's release, each begun within gap of the restart before it.
  function automatic int last_stop(int i, real gap);
    int stop = stop_at(pulses[i].rise);
    if (pulses[i].rise >= FAR || stop < 0) return -1;
    while (stop + 1 < stop_begin.size() && stop_begin[stop + 1] < stop_end[stop] + gap) stop++;
    return stop;
  endfunction

  // A stop that begins before the block has caught up puts off the catch-up until it ends.
  function automatic real clear_end(int i);
    int stop = last_stop(i, BOUND);
    if (pulses[i].rise >= FAR) return FAR;
    if (stop < 0) return pulses[i].rise + BOUND;
    return stop_end[stop] + BOUND;
  endfunction

  // The ring side's view of one kind of reset at a ring edge.
  function automatic int view_state(bit ring, real moment);
    int state = NORMAL;
    foreach (pulses[i]) begin
      if (pulses[i].ring != ring) continue;
      if (moment >= pulses[i].fall + 24.0 && moment < pulses[i].rise) return RESET;
      if (moment >= pulses[i].fall && moment < pulses[i].rise + 24.0) state = EITHER;
    end
    return state;
  endfunction

  // After a release in a stop the crossing stays closed until the restart, whether or not the core
  // domain saw the reset before the stop.
  function automatic bit stopped_refusal(int i, real head);
    if (stop_at(pulses[i].rise) < 0) return 1'b0;
    return head >= pulses[i].rise + 24.0 && head + RING_PERIOD < pulse_restart(i);
  endfunction

  function automatic bit restop_refusal(int i, real head);
    int last = last_stop(i, RESTOP_GAP);
    if (last < 0) return 1'b0;
    for (int stop = stop_at(pulses[i].rise) + 1; stop <= last; stop++)
      if (head >= stop_begin[stop] + 24.0 && head + RING_PERIOD < stop_end[stop]) return 1'b1;
    return 1'b0;
  endfunction

  // A command whose header is sampled at head must be refused with RESET.
  function automatic bit refuse_sure(real head);
    real tail = head + RING_PERIOD;
    foreach (pulses[i]) begin
      if (!pulses[i].ring && head >= pulses[i].fall + 24.0 && tail < pulse_restart(i)) return 1'b1;
      if (stopped_refusal(i, head) || restop_refusal(i, head)) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic bit extended_refusal(real head);
    foreach (pulses[i]) if (pulse_missed(i) && stopped_refusal(i, head)) return 1'b1;
    return 1'b0;
  endfunction

  // Refusals after a stop that began inside the reset, which the core domain may have seen.
  function automatic bit held_refusal(real head);
    foreach (pulses[i]) if (!pulse_missed(i) && stopped_refusal(i, head)) return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit restopped(real head);
    foreach (pulses[i]) if (restop_refusal(i, head)) return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit refuse_maybe(real head);
    foreach (pulses[i])
      if (head + 2.0 * RING_PERIOD > pulses[i].fall && head < clear_end(i)) return 1'b1;
    return 1'b0;
  endfunction

  // Any reset that may have reached the crossing between two moments.
  function automatic bit reset_maybe_between(real first, real last);
    foreach (pulses[i])
      if (pulses[i].fall < last + RING_PERIOD && clear_end(i) > first - RING_PERIOD) return 1'b1;
    return 1'b0;
  endfunction

  // A command accepted in a stop inside which a reset was pulsed wholly.
  function automatic bit kept_out(real head);
    int stop = stop_at(head);
    if (stop < 0) return 1'b0;
    foreach (pulses[i])
      if (pulse_missed(i) && pulses[i].fall > head && stop_at(pulses[i].fall) == stop) return 1'b1;
    return 1'b0;
  endfunction

  // A core reset released less than 8 ns after the last restart, up to 120 ns after that restart.
  function automatic bit late_rise_window();
    real restart;
    if (stop_end.size() == 0) return 1'b0;
    restart = stop_end[stop_end.size() - 1];
    if ($realtime >= restart + BOUND) return 1'b0;
    foreach (pulses[i])
      if (!pulses[i].ring && pulses[i].rise >= restart && pulses[i].rise < restart + 8.0) return 1'b1;
    return 1'b0;
  endfunction

  // RING MASTER
  typedef struct {
    int kind;
    logic [31:0] word;
    int command;
  } slot_t;

  typedef struct {
    bit write;
    logic [13:0] addr;
    logic [31:0] data;
    logic [7:0] tag;
    int state;
    longint header_slot;
    real head_time;
    bit taken_sure;
    bit own;
    logic [1:0] own_status;
    logic [31:0] own_data;
    bit maybe_dropped;
    bit maybe_ignored;
    logic [1:0] status;
    longint answer_slot;
  } command_t;

  slot_t slot_queue [$];
  slot_t slots [HISTORY];
  real edge_time [HISTORY];
  bit processed_sure [HISTORY];
  bit processed_maybe [HISTORY];
  bit can_sync = 1'b0;
  bit can_unsync = 1'b1;

  command_t commands [int];
  int command_count = 0;
  int open_list [$];
  int location_writes [$];
  int tag_owner [256];
  int next_tag = 0;
  int last_later = -1;
  int parse_phase = 0;
  logic [31:0] parse_header = '0;
  longint parse_slot = 0;

  // coverage of the run
  int responses = 0;
  int forwarded = 0;
  int forwarded_stopped = 0;
  int busy_answers = 0;
  int reset_refusals = 0;
  int reset_refusals_sure = 0;
  int reset_refusals_extended = 0;
  int reset_refusals_held = 0;
  int reset_refusals_restop = 0;
  int reset_queued = 0;
  int dropped = 0;
  int reads_checked = 0;
  int status_cleared = 0;
  int status_kept = 0;
  int records_checked = 0;
  int fills_lost = 0;

  initial foreach (tag_owner[i]) tag_owner[i] = -1;

  function automatic int send(bit write, logic [13:0] addr, logic [31:0] data);
    command_t command;
    header_t header;
    int id = command_count;
    int tag = -1;
    for (int n = 0; n < 256; n++) begin
      int candidate = (next_tag + n) % 256;
      if (tag_owner[candidate] < 0) begin
        tag = candidate;
        break;
      end
    end
    if (tag < 0) begin
      fail("bench: every ring tag is in use");
      tag = next_tag;
    end
    next_tag = (tag + 1) % 256;
    tag_owner[tag] = id;
    command_count++;
    command.write = write;
    command.addr = addr;
    command.data = data;
    command.tag = 8'(tag);
    command.state = QUEUED;
    command.header_slot = -1;
    command.head_time = FAR;
    command.taken_sure = 1'b0;
    command.own = 1'b0;
    command.own_status = '0;
    command.own_data = '0;
    command.maybe_dropped = 1'b0;
    command.maybe_ignored = 1'b0;
    command.status = '0;
    command.answer_slot = -1;
    commands[id] = command;
    if (write && (addr == LIMIT_ADDR || addr == SPARE_ADDR)) location_writes.push_back(id);
    header.resp = 1'b0;
    header.write = write;
    header.node = 6'(RING_NODE);
    header.tag = 8'(tag);
    header.status = 2'(below(4));
    header.addr = addr;
    slot_queue.push_back('{HEADER, header, id});
    slot_queue.push_back('{DATA, data, id});
    return id;
  endfunction

  // Frames for other nodes, and responses from upstream, which may name this node.
  function automatic void push_foreign(int count);
    header_t header;
    repeat (count) begin
      header.resp = 1'(below(2));
      header.write = 1'(below(2));
      header.node = 6'(below(64));
      if (!header.resp) while (header.node == RING_NODE) header.node = 6'(below(64));
      header.tag = 8'(below(256));
      header.status = 2'(below(4));
      header.addr = 14'(below(16384));
      slot_queue.push_back('{FOREIGN, header, -1});
      slot_queue.push_back('{FOREIGN, 32'(random64()), -1});
    end
  endfunction

  function automatic void push_idle(int count);
    repeat (count) slot_queue.push_back('{IDLE, 32'd0, -1});
  endfunction

  function automatic void release_tag(int id);
    if (tag_owner[commands[id].tag] == id) tag_owner[commands[id].tag] = -1;
  endfunction

  function automatic void remove_open(int id);
    foreach (open_list[i])
      if (open_list[i] == id) begin
        open_list.delete(i);
        return;
      end
  endfunction

  function automatic bit taken_maybe(int id);
    longint head = commands[id].header_slot;
    return head >= 0 && processed_maybe[head % HISTORY] && processed_maybe[(head + 1) % HISTORY];
  endfunction

  // RING DRIVER AND MONITOR
  always @(posedge ring_clk) begin
    slot_t slot;
    int state;
    longint k;
    ring_edge = ring_edge + 1;
    ring_edge_time = $realtime;
    k = ring_edge;
    edge_time[k % HISTORY] = $realtime;
    slot = slots[k % HISTORY];
    state = view_state(1'b1, $realtime);
    processed_sure[k % HISTORY] = state == NORMAL && can_sync && !can_unsync;
    processed_maybe[k % HISTORY] = state != RESET && can_sync;
    case (state)
      RESET: begin
        can_sync = 1'b0;
        can_unsync = 1'b1;
      end
      EITHER: begin
        can_unsync = 1'b1;
        if (slot.kind == IDLE) can_sync = 1'b1;
      end
      default: if (slot.kind == IDLE) begin
        can_sync = 1'b1;
        can_unsync = 1'b0;
      end
    endcase
    if (slot.kind == HEADER) begin
      commands[slot.command].header_slot = k;
      commands[slot.command].head_time = $realtime;
    end

    // a ring reset drops every outstanding command
    if (state == RESET) begin
      foreach (open_list[i]) begin
        commands[open_list[i]].state = DROPPED;
        release_tag(open_list[i]);
        dropped++;
      end
      open_list.delete();
    end else if (state == EITHER) begin
      foreach (open_list[i]) commands[open_list[i]].maybe_dropped = 1'b1;
    end
  end

  always @(negedge ring_clk) begin
    if (monitor_on) begin
      check_output(ring_edge - 1);
      decide_arrival(ring_edge - 1);
    end
    drive_slot(ring_edge + 1);
  end

  function automatic void drive_slot(longint k);
    slot_t slot = '{IDLE, 32'd0, -1};
    if (slot_queue.size() > 0) slot = slot_queue.pop_front();
    slots[k % HISTORY] = slot;
    ring_in_valid = slot.kind != IDLE;
    ring_in_data = slot.kind == IDLE ? 32'(random64()) : slot.word;
  endfunction

  // The word on ring_out after edge s + 1 belongs to the slot sampled at edge s.
  function automatic void check_output(longint s);
    slot_t slot = slots[s % HISTORY];
    slot_t next = slots[(s + 1) % HISTORY];
    int state_in = view_state(1'b1, edge_time[s % HISTORY]);
    int state_out = view_state(1'b1, edge_time[(s + 1) % HISTORY]);
    logic valid = ring_out_valid;
    logic [31:0] word = ring_out_data;
    bit free = slot.kind == IDLE || (slot.kind inside {HEADER, DATA} && taken_maybe(slot.command));
    bit next_free = next.kind == IDLE || (next.kind == DATA && taken_maybe(next.command));
    if (valid !== 1'b0 && valid !== 1'b1) begin
      fail($sformatf("slot %0d: ring_out_valid is %b", s, valid));
      parse_phase = 0;
      return;
    end
    if (state_in == RESET || state_out == RESET) begin
      if (valid) fail($sformatf("slot %0d: ring_out_valid high while the ring side is in reset", s));
      parse_phase = 0;
      return;
    end
    if (parse_phase == 1) begin
      parse_phase = 0;
      if (valid && free) begin
        handle_response(parse_header, word, parse_slot);
        return;
      end
      if (state_in == NORMAL)
        fail($sformatf("slot %0d: response header %h is not followed by its data word", parse_slot, parse_header));
    end
    if (slot.kind == FOREIGN && processed_sure[s % HISTORY] && state_out == NORMAL) begin
      if (valid !== 1'b1 || word !== slot.word) begin
        fail($sformatf("slot %0d: word %h not forwarded (ring_out %b %h)", s, slot.word, valid, word));
      end else begin
        forwarded++;
        if (core_stopped) forwarded_stopped++;
      end
      return;
    end
    if (slot.kind == FOREIGN && processed_maybe[s % HISTORY] && valid && word === slot.word) return;
    if (!valid) return;
    if (!free) begin
      fail($sformatf("slot %0d: ring_out carries %h where only %s may go", s, word,
                     slot.kind == FOREIGN ? "the forwarded word or nothing" : "nothing"));
      return;
    end
    if (!next_free && state_in == NORMAL)
      fail($sformatf("slot %0d: response header %h started ahead of a slot that is not free", s, word));
    parse_phase = 1;
    parse_header = word;
    parse_slot = s;
  endfunction

  function automatic string status_name(logic [1:0] status);
    case (status)
      STATUS_OK: return "OK";
      STATUS_BUSY: return "BUSY";
      STATUS_RESET: return "RESET";
      default: return "ADDRESS";
    endcase
  endfunction

  function automatic string describe(int id);
    return $sformatf("command %0d (%s %h tag %0d, header in slot %0d at %0.1f ns)", id,
                     commands[id].write ? "write" : "read", commands[id].addr, commands[id].tag,
                     commands[id].header_slot, commands[id].head_time);
  endfunction

  function automatic void handle_response(logic [31:0] header_word, logic [31:0] data, longint slot);
    header_t header = header_word;
    int id;
    responses++;
    if (header.resp !== 1'b1 || header.node != RING_NODE) begin
      fail($sformatf("slot %0d: response %h lacks the resp bit or this node", slot, header_word));
      return;
    end
    id = tag_owner[header.tag];
    if (id < 0) begin
      fail($sformatf("slot %0d: response %h (%s, data %h) matches no command in flight", slot, header_word,
                     status_name(header.status), data));
      return;
    end
    if (header.write != commands[id].write || header.addr != commands[id].addr)
      fail($sformatf("slot %0d: response %h does not copy %s", slot, header_word, describe(id)));
    if (header.status != STATUS_OK && data != 32'd0)
      fail($sformatf("slot %0d: %s answered %s with data %h", slot, describe(id), status_name(header.status), data));
    if (slot == commands[id].header_slot) begin
      commands[id].own = 1'b1;
      commands[id].own_status = header.status;
      commands[id].own_data = data;
      return;
    end
    if (commands[id].state != OPEN) begin
      fail($sformatf("slot %0d: response %h (%s) to %s, which is not outstanding (state %0d)", slot, header_word,
                     status_name(header.status), describe(id), commands[id].state));
      return;
    end
    answer_later(id, header.status, data, slot);
  endfunction

  // Decides, once its data word has passed, whether a command was refused, accepted or not taken.
  function automatic void decide_arrival(longint s);
    slot_t slot = slots[s % HISTORY];
    int id;
    int count = 0;
    bit uncertain = 1'b0;
    real head;
    if (slot.kind != DATA) return;
    id = slot.command;
    head = commands[id].head_time;
    foreach (open_list[i]) begin
      count++;
      if (commands[open_list[i]].maybe_dropped || commands[open_list[i]].maybe_ignored) uncertain = 1'b1;
    end
    commands[id].taken_sure = processed_sure[(s - 1) % HISTORY] && processed_sure[s % HISTORY];
    if (!taken_maybe(id)) begin
      if (commands[id].own) fail($sformatf("%s answered although the node could not take it", describe(id)));
      commands[id].state = IGNORED;
      release_tag(id);
      return;
    end
    if (commands[id].own) begin
      commands[id].state = REFUSED;
      commands[id].status = commands[id].own_status;
      commands[id].answer_slot = s - 1;
      release_tag(id);
      case (commands[id].own_status)
        STATUS_RESET: begin
          reset_refusals++;
          if (refuse_sure(head)) reset_refusals_sure++;
          if (extended_refusal(head)) reset_refusals_extended++;
          if (held_refusal(head)) reset_refusals_held++;
          if (restopped(head)) reset_refusals_restop++;
          if (!refuse_maybe(head)) fail($sformatf("%s answered RESET in its own slots with no reset near", describe(id)));
        end
        STATUS_BUSY: begin
          busy_answers++;
          if (refuse_sure(head))
            fail($sformatf("%s answered BUSY in its own slots, expected RESET", describe(id)));
          else if (count < 4 && !uncertain)
            fail($sformatf("%s answered BUSY with %0d commands outstanding", describe(id), count));
        end
        default: fail($sformatf("%s answered %s in its own slots", describe(id), status_name(commands[id].own_status)));
      endcase
      return;
    end

    // accepted, unless the node may not have taken it
    if (commands[id].taken_sure) begin
      if (refuse_sure(head))
        fail($sformatf("%s not refused in its own slots, expected RESET (%0d outstanding)", describe(id), count));
      else if (count >= 4 && !uncertain && !refuse_maybe(head))
        fail($sformatf("%s accepted with %0d commands outstanding, expected BUSY", describe(id), count));
    end
    commands[id].state = OPEN;
    commands[id].maybe_ignored = !commands[id].taken_sure;
    open_list.push_back(id);
  endfunction

  // A response to an accepted command, after its own slots.
  function automatic void answer_later(int id, logic [1:0] status, logic [31:0] data, longint slot);
    real head = commands[id].head_time;
    real now = edge_time[(slot + 1) % HISTORY];
    bit must_reset = 1'b0;
    int stop = stop_at(head);
    for (longint k = commands[id].header_slot + 2; k < slot; k++)
      if (view_state(1'b0, edge_time[k % HISTORY]) == RESET) must_reset = 1'b1;
    if (id < last_later)
      fail($sformatf("slot %0d: %s answered after command %0d, against arrival order", slot, describe(id), last_later));
    else last_later = id;
    commands[id].state = ANSWERED;
    commands[id].status = status;
    commands[id].answer_slot = slot;
    remove_open(id);
    release_tag(id);
    case (status)
      STATUS_BUSY: fail($sformatf("slot %0d: %s answered BUSY after its own slots", slot, describe(id)));
      STATUS_RESET: begin
        reset_queued++;
        if (!reset_maybe_between(head, now))
          fail($sformatf("slot %0d: %s answered RESET with no reset while it was outstanding", slot, describe(id)));
      end
      default: begin
        if (must_reset)
          fail($sformatf("slot %0d: %s answered %s although the core reset was seen while it was outstanding", slot,
                         describe(id), status_name(status)));
        else if (status != command_status(commands[id].write, commands[id].addr))
          fail($sformatf("slot %0d: %s answered %s, expected %s", slot, describe(id), status_name(status),
                         status_name(command_status(commands[id].write, commands[id].addr))));
        else if (stop >= 0 && now < stop_end[stop])
          fail($sformatf("slot %0d: %s accepted with core_clk stopped and answered %s before the restart", slot,
                         describe(id), status_name(status)));
        else if (commands[id].write) begin
          if (data != commands[id].data)
            fail($sformatf("slot %0d: %s answered OK with data %h, written %h", slot, describe(id), data,
                           commands[id].data));
          else written(id);
        end else check_read(id, data);
      end
    endcase
  endfunction

  // REGISTER VIEW
  // LIMIT and one spare hedge entry, each a certain value and the writes after it whose outcome
  // is open.
  logic [6:0] limit_value = '0;
  logic [6:0] limit_before = '0;
  bit status_value = 1'b0;
  bit status_before = 1'b0;
  bit missed_since_saturation = 1'b0;
  bit ring_since_saturation = 1'b0;
  real limit_since = 0.0;
  real limit_reset = -1.0;
  logic [31:0] spare_value = '0;
  real spare_since = 0.0;
  logic [6:0] fill_limit = '0;

  function automatic bit core_fall_after(real moment);
    foreach (pulses[i]) if (!pulses[i].ring && pulses[i].fall > moment) return 1'b1;
    return 1'b0;
  endfunction

  function automatic void written(int id);
    if (commands[id].addr == LIMIT_ADDR) begin
      limit_value = commands[id].data[6:0];
      limit_since = commands[id].head_time;
      fill_limit = limit_value;
    end else if (commands[id].addr == SPARE_ADDR) begin
      spare_value = commands[id].data;
      spare_since = commands[id].head_time;
    end
  endfunction

  // Writes to addr, between the certain value and the read, that may have been carried out.
  function automatic void open_writes(logic [13:0] addr, real since, real read_head, ref logic [31:0] values [$]);
    foreach (location_writes[i]) begin
      int id = location_writes[i];
      if (commands[id].addr != addr || commands[id].head_time <= since || commands[id].head_time >= read_head) continue;
      if (commands[id].state inside {IGNORED, REFUSED, QUEUED}) continue;
      if (commands[id].state == ANSWERED && commands[id].status != STATUS_RESET) continue;
      if (kept_out(commands[id].head_time)) continue;
      if (addr == LIMIT_ADDR && core_fall_after(commands[id].head_time)) continue;
      values.push_back(addr == LIMIT_ADDR ? {25'd0, commands[id].data[6:0]} : commands[id].data);
    end
  endfunction

  function automatic void check_read(int id, logic [31:0] data);
    logic [31:0] values [$];
    string list = "";
    real head = commands[id].head_time;
    reads_checked++;
    case (commands[id].addr)
      INFO_ADDR: values.push_back(INFO_VALUE);
      LIMIT_ADDR: begin
        values.push_back({25'd0, limit_value});
        if (limit_reset >= 0.0 && head < limit_reset + 4.0 * RING_PERIOD) values.push_back({25'd0, limit_before});
        open_writes(LIMIT_ADDR, limit_since, head, values);
      end
      SPARE_ADDR: begin
        values.push_back(spare_value);
        open_writes(SPARE_ADDR, spare_since, head, values);
      end
      STATUS_ADDR: begin
        values.push_back({31'd0, status_value});
        if (limit_reset >= 0.0 && head < limit_reset + 4.0 * RING_PERIOD) values.push_back({31'd0, status_before});
      end
      default: return;
    endcase
    foreach (values[i]) begin
      if (values[i] == data) begin
        if (commands[id].addr == LIMIT_ADDR && head > limit_reset + 4.0 * RING_PERIOD) begin
          limit_value = data[6:0];
          limit_since = head;
        end else if (commands[id].addr == SPARE_ADDR) begin
          spare_value = data;
          spare_since = head;
        end else if (commands[id].addr == STATUS_ADDR) begin
          if (!data[0] && missed_since_saturation) status_cleared++;
          if (data[0] && ring_since_saturation) status_kept++;
        end
        return;
      end
      list = {list, $sformatf(" %h", values[i])};
    end
    fail($sformatf("%s read %h, expected one of%s", describe(id), data, list));
  endfunction

  // CORE SIDE
  typedef struct {
    int key;
    logic [23:0] qty;
  } offer_t;

  offer_t offers [$];
  logic [31:0] expected_records [$];
  logic [47:0] inventory [3];
  bit inventory_known [3];
  int core_low = 0;
  int core_high = 0;
  int last_low = 0;
  int core_state = NORMAL;
  int fills_held = 0;  // taken and without a record yet, so at least the fills that wait
  bit core_released = 1'b0;
  int previous_state = NORMAL;
  bit took = 1'b0;
  bit pulse_in_last_stop = 1'b0;
  bit missed_in_last_stop = 1'b0;
  bit late_reset_seen = 1'b0;
  bit late_quiet = 1'b0;         // no fill offered since the stop of a late-rise round
  bit late_second_reset = 1'b0;  // fill_ready seen low after the third edge of the rise

  // Marks what the last stop held, at the restart.
  function automatic void note_stop();
    int stop = stop_begin.size() - 1;

    // a stop before the core domain caught up carries on the resets of the one before
    if (stop == 0 || !pulse_in_last_stop || stop_begin[stop] >= stop_end[stop - 1] + BOUND) begin
      pulse_in_last_stop = 1'b0;
      missed_in_last_stop = 1'b0;
      late_reset_seen = 1'b0;
    end
    foreach (pulses[i]) begin
      if (pulses[i].ring || pulses[i].rise < stop_begin[stop] || pulses[i].rise >= stop_end[stop]) continue;
      pulse_in_last_stop = 1'b1;
      if (pulse_missed(i)) missed_in_last_stop = 1'b1;
      if (pulse_missed(i)) missed_since_saturation = 1'b1;
    end
  endfunction

  always @(posedge core_clk) begin
    int state;
    core_edge = core_edge + 1;
    core_edge_time = $realtime;
    since_restart++;
    took = fill_valid === 1'b1 && fill_ready === 1'b1;
    if (core_rst_n !== 1'b1) begin
      core_high = 0;
      core_low++;
      last_low = core_low;
      state = core_low == 1 ? NORMAL : core_low == 2 ? EITHER : RESET;
    end else begin
      core_low = 0;
      core_high++;
      // the third edge after the fall is in reset, also when the core saw the reset low fewer times
      if (core_high == 1) state = last_low >= 2 ? RESET : EITHER;
      else if (core_high == 2) state = last_low == 1 ? RESET : EITHER;
      else state = NORMAL;
    end

    // a core reset released less than 8 ns after the restart, which the core domain may repeat
    if (state == NORMAL && core_high > 3 && late_rise_window()) state = OLD;

    // a core reset released during the stop, which the core domain may act on late
    if (stop_end.size() > 0 && pulse_in_last_stop && state != RESET) begin
      if ($realtime < stop_end[stop_end.size() - 1] + BOUND) state = OLD;
      else if (missed_in_last_stop && !late_reset_seen) begin
        fail($sformatf("no core reset, by fill_ready, within %0.0f ns of the restart after a missed core reset", BOUND));
        late_reset_seen = 1'b1;
      end
    end
    previous_state = core_state;
    core_state = state;
    core_released = core_rst_n === 1'b1;
    if (state == RESET) fills_held = 0;
    else if (took) fills_held++;
  end

  always @(negedge core_clk) begin
    if (monitor_on) core_checks();
    drive_fill();
  end

  function automatic void register_fill(offer_t offer);
    int which = offer.key == OLD_KEY ? 0 : offer.key == NEW_KEY ? 1 : 2;
    int target = which == 0 ? OLD_TARGET : which == 1 ? NEW_TARGET : TOP_TARGET;
    logic [15:0] gain = which == 0 ? OLD_GAIN : which == 1 ? NEW_GAIN : TOP_GAIN;
    if (!inventory_known[which]) fail($sformatf("bench: fill on key %0d with its inventory unknown", offer.key));
    inventory[which] = accumulate(inventory[which], offer.qty, RATIO);
    expected_records.push_back(record(target, inventory[which], gain, int'(fill_limit)));
  endfunction

  // A lost fill may have updated its target or not.
  function automatic void lose_fills();
    foreach (expected_records[i]) begin
      fills_lost++;
      if (expected_records[i][31:24] == 8'(OLD_TARGET)) inventory_known[0] = 1'b0;
      else if (expected_records[i][31:24] == 8'(NEW_TARGET)) inventory_known[1] = 1'b0;
      else inventory_known[2] = 1'b0;
    end
    expected_records.delete();
  endfunction

  function automatic void core_checks();
    logic ready = fill_ready;
    logic [LANES-1:0] valid = rq_valid;
    string where = since_restart < 100 ? $sformatf(" (edge %0d after the restart)", since_restart) : "";
    if (ready !== 1'b0 && ready !== 1'b1) fail($sformatf("fill_ready is %b%s", ready, where));
    else if (core_state == RESET && ready) fail($sformatf("fill_ready high while the core is in reset%s", where));
    else if (core_state == NORMAL && !ready && fills_held < 16)
      fail($sformatf("fill_ready low with the core out of reset and %0d fills at most waiting%s", fills_held, where));
    if (md_out_valid !== 1'b0) fail($sformatf("md_out_valid is %b with no market data offered", md_out_valid));
    if (late_quiet && core_state == OLD && ready === 1'b0) late_second_reset = 1'b1;
    if (late_quiet && since_restart >= 3 && valid !== '0)
      fail($sformatf("record on lanes %b (%h) at edge %0d after the restart, with no fill offered since the stop",
                     valid, rq_data, since_restart));
    if (core_state == RESET && previous_state != RESET) lose_fills();
    if (core_state == OLD && ready === 1'b0) begin
      lose_fills();
      fills_held = 0;
      late_reset_seen = 1'b1;
    end

    // fill_ready is high only with the core out of reset, so a fill taken after the release is kept
    if (took) begin
      if (core_state == NORMAL || (core_state == EITHER && core_released)) register_fill(offers[0]);
      else fills_lost++;
      void'(offers.pop_front());
    end
    if ((^valid) === 1'bx) begin
      fail($sformatf("rq_valid is %b%s", valid, where));
      return;
    end
    if (valid == '0) return;
    if (core_state == RESET) begin
      fail($sformatf("record on lanes %b (%h) while the core is in reset%s", valid, rq_data, where));
      return;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      logic [31:0] word = rq_data[32*lane +: 32];
      if (!valid[lane]) continue;
      if (lane == 0 && fills_held > 0) fills_held--;
      if (lane != 0) fail($sformatf("record %h on lane %0d, whose rows are empty%s", word, lane, where));
      else if (expected_records.size() == 0)
        fail($sformatf("record %h with no fill in flight%s%s", word, where,
                       word[31:24] == 8'(OLD_TARGET) && fills_lost > 0 ? ", from a lost fill" : ""));
      else begin
        if (word !== expected_records[0])
          fail($sformatf("record %h, expected %h%s", word, expected_records[0], where));
        void'(expected_records.pop_front());
        records_checked++;
      end
    end
  endfunction

  function automatic void drive_fill();
    fill_valid = offers.size() > 0;
    fill_key = offers.size() > 0 ? 8'(offers[0].key) : 8'(random64());
    fill_qty = offers.size() > 0 ? offers[0].qty : 24'(random64());
  endfunction

  // FILL FIFO PROBE
  // A fill taken at the ports must be stored at that edge, also at the edge at which the FIFO first
  // sees the core reset, which the ports do not show. The netlist has no FIFO by these names, so its
  // run compiles without RTL_PROBES and leaves the probe out.
`ifdef RTL_PROBES
  int fills_at_clear = 0;
  int fills_at_clear_full = 0;
  bit probe_took = 1'b0;
  logic [4:0] stored_count;
  logic [3:0] stored_write;

  always @(posedge core_clk) begin
    probe_took = fill_valid === 1'b1 && fill_ready === 1'b1;
    stored_count = dut.u_fill_fifo.count + 5'd1 - 5'(dut.u_fill_fifo.pop);
    stored_write = dut.u_fill_fifo.write_ptr + 4'd1;
    if (probe_took && dut.u_fill_fifo.rst === 1'b1) begin
      fills_at_clear++;
      if (dut.u_fill_fifo.count == 5'd15) fills_at_clear_full++;
    end
  end

  // Fills that still wait at the edge after a reset of one cycle, which is the edge that clears
  // the FIFO, and with all sixteen entries taken.
  int waiting_at_short_clear = 0;
  int full_at_short_clear = 0;
  logic probe_rst_before = 1'b0;

  always @(posedge core_clk) begin
    if (probe_rst_before === 1'b1 && dut.u_fill_fifo.rst === 1'b0 && dut.u_fill_fifo.count != 5'd0) begin
      waiting_at_short_clear++;
      if (dut.u_fill_fifo.count == 5'd16) full_at_short_clear++;
    end
    probe_rst_before = dut.u_fill_fifo.rst;
  end

  always @(negedge core_clk)
    if (probe_took && (dut.u_fill_fifo.count !== stored_count || dut.u_fill_fifo.write_ptr !== stored_write))
      fail($sformatf("fill taken at the ports but not stored: FIFO count %0d and write pointer %0d, expected %0d and %0d",
                     dut.u_fill_fifo.count, dut.u_fill_fifo.write_ptr, stored_count, stored_write));
`endif

  // BENCH TASKS
  // Resets and the clock change between edges of both clocks, so that every edge sees one level.
  task automatic quiet_moment();
    forever begin
      real now = $realtime;
      if (now - core_edge_time > 0.05 && (core_stopped || core_edge_time + core_period - now > 0.05) &&
          now - ring_edge_time > 0.05 && ring_edge_time + RING_PERIOD - now > 0.05) return;
      #(0.03);
    end
  endtask

  task automatic resets_fall(bit core, bit ring);
    quiet_moment();
    if (core) begin
      core_rst_n = 1'b0;
      note("core_rst_n falls");
      pulses.push_back('{1'b0, $realtime, FAR, core_edge, 0});
      limit_before = limit_value;
      limit_value = '0;
      limit_since = $realtime;
      limit_reset = $realtime;
      fill_limit = '0;
      status_before = status_value;
      status_value = 1'b0;
    end
    if (ring) begin
      ring_since_saturation = 1'b1;
      ring_rst_n = 1'b0;
      note("ring_rst_n falls");
      pulses.push_back('{1'b1, $realtime, FAR, core_edge, 0});
    end
  endtask

  task automatic resets_rise(bit core, bit ring);
    quiet_moment();
    if (core) core_rst_n = 1'b1;
    if (ring) ring_rst_n = 1'b1;
    if (core) note("core_rst_n rises");
    if (ring) note("ring_rst_n rises");
    for (int i = pulses.size() - 1; i >= 0; i--) begin
      if (pulses[i].rise < FAR || !((core && !pulses[i].ring) || (ring && pulses[i].ring))) continue;
      pulses[i].rise = $realtime;
      pulses[i].core_rise = core_edge;
    end
  endtask

  // A pulse of at least the minimum length, with the given time added.
  task automatic pulse(bit core, bit ring, real extra);
    resets_fall(core, ring);
    #(RESET_LENGTH + extra);
    resets_rise(core, ring);
  endtask

  bit stops_enabled = 1'b1;

  task automatic stop_clock();
    if (!stops_enabled) return;
    stop_begin.push_back($realtime);
    stop_end.push_back(FAR);
    core_stopped = 1'b1;
    note("core_clk stops");
  endtask

  task automatic restart_clock();
    if (!stops_enabled) return;
    quiet_moment();
    stop_end[stop_end.size() - 1] = $realtime;
    note_stop();
    since_restart = 0;
    core_stopped = 1'b0;
    note("core_clk restarts");
  endtask

  task automatic ring_wait(int count);
    repeat (count) @(negedge ring_clk);
  endtask

  task automatic core_wait(int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic drain();
    while (slot_queue.size() > 0) @(negedge ring_clk);
    ring_wait(3);
  endtask

  // Waits until every accepted command has been answered, with the clock running.
  task automatic settle();
    int waited = 0;
    bit busy;
    drain();
    forever begin
      busy = 1'b0;
      foreach (open_list[i])
        if (!commands[open_list[i]].maybe_dropped && !commands[open_list[i]].maybe_ignored) busy = 1'b1;
      if (!busy) break;
      if (waited++ > 300) begin
        foreach (open_list[i])
          if (!commands[open_list[i]].maybe_dropped && !commands[open_list[i]].maybe_ignored)
            fail($sformatf("%s got no response", describe(open_list[i])));
        open_list.delete();
        break;
      end
      @(negedge ring_clk);
    end
    ring_wait(4);

    // what is left may have been dropped or never taken, and is given up
    foreach (open_list[i]) begin
      commands[open_list[i]].state = DROPPED;
      release_tag(open_list[i]);
    end
    open_list.delete();
  endtask

  task automatic wait_records();
    int waited = 0;
    while (offers.size() > 0 || expected_records.size() > 0) begin
      if (waited++ > 2000) begin
        fail($sformatf("%0d fills offered and %0d records still missing", offers.size(), expected_records.size()));
        offers.delete();
        expected_records.delete();
        break;
      end
      @(negedge core_clk);
    end
  endtask

  task automatic wait_until(real moment);
    if (moment > $realtime) #(moment - $realtime);
  endtask

  function automatic void offer_burst(int key, int count);
    repeat (count) offers.push_back('{key, 24'(int'(below(6001)) - 3000)});
  endfunction

  function automatic logic [31:0] hedge_word(bit valid, int target);
    return {valid, 6'(target), 7'd0, RATIO};
  endfunction

  // SET-UP
  // Set-up commands go one at a time behind at most two outstanding, so that a slow core never
  // turns them away with BUSY, and each must be answered OK.
  int setup_commands [$];

  task automatic put(bit write, logic [13:0] addr, logic [31:0] data);
    while (slot_queue.size() > 0 || open_list.size() >= 3) @(negedge ring_clk);
    setup_commands.push_back(send(write, addr, data));
  endtask

  task automatic setup_done();
    settle();
    foreach (setup_commands[i])
      if (commands[setup_commands[i]].state != ANSWERED || commands[setup_commands[i]].status != STATUS_OK)
        fail($sformatf("set-up %s ended in state %0d with status %s", describe(setup_commands[i]),
                       commands[setup_commands[i]].state, status_name(commands[setup_commands[i]].status)));
    setup_commands.delete();
  endtask

  // Rows OLD_KEY, NEW_KEY and TOP_KEY have one entry, in lane 0 slot 0, and every other slot is
  // empty.
  task automatic load_rows();
    for (int lane = 0; lane < LANES; lane++)
      for (int slot = 0; slot < SLOTS; slot++) begin
        put(1'b1, hedge_addr(lane, OLD_KEY, slot), lane == 0 && slot == 0 ? hedge_word(1'b1, OLD_TARGET) : 32'd0);
        put(1'b1, hedge_addr(lane, NEW_KEY, slot), lane == 0 && slot == 0 ? hedge_word(1'b1, NEW_TARGET) : 32'd0);
        put(1'b1, hedge_addr(lane, TOP_KEY, slot), lane == 0 && slot == 0 ? hedge_word(1'b1, TOP_TARGET) : 32'd0);
      end
    put(1'b1, inventory_addr(0, OLD_TARGET, 2), {16'd0, OLD_GAIN});
    put(1'b1, inventory_addr(0, NEW_TARGET, 2), {16'd0, NEW_GAIN});
    put(1'b1, inventory_addr(0, TOP_TARGET, 2), {16'd0, TOP_GAIN});
    put(1'b0, INFO_ADDR, 32'd0);
    setup_done();
  endtask

  // Known inventories, LIMIT and spare entry, and lane 0's saturation flag set, with the clock
  // running and no reset near.
  task automatic prepare_round();
    logic [47:0] value;
    for (int which = 0; which < 2; which++) begin
      value = 48'(longint'(int'(below(2000)) - 1000) <<< 16);
      put(1'b1, inventory_addr(0, which == 0 ? OLD_TARGET : NEW_TARGET, 0), value[31:0]);
      put(1'b1, inventory_addr(0, which == 0 ? OLD_TARGET : NEW_TARGET, 1), {16'd0, value[47:32]});
      inventory[which] = value;
      inventory_known[which] = 1'b1;
    end
    put(1'b1, inventory_addr(0, TOP_TARGET, 0), TOP_VALUE[31:0]);
    put(1'b1, inventory_addr(0, TOP_TARGET, 1), {16'd0, TOP_VALUE[47:32]});
    inventory[2] = TOP_VALUE;
    inventory_known[2] = 1'b1;
    put(1'b1, LIMIT_ADDR, 32'(1 + below(126)));
    put(1'b1, SPARE_ADDR, 32'(random64()));
    setup_done();
    offers.push_back('{TOP_KEY, TOP_QTY});
    wait_records();
    status_value = 1'b1;
    missed_since_saturation = 1'b0;
    ring_since_saturation = 1'b0;
    put(1'b0, STATUS_ADDR, 32'(random64()));
    setup_done();
  endtask

  // Reads the state back once the bound has passed, then uses LIMIT and fills.
  task automatic check_after(bit fills);
    void'(send(1'b0, LIMIT_ADDR, 32'(random64())));
    void'(send(1'b0, SPARE_ADDR, 32'(random64())));
    push_idle(below(2));
    void'(send(1'b0, INFO_ADDR, 32'(random64())));
    void'(send(1'b0, STATUS_ADDR, 32'(random64())));
    settle();
    void'(send(1'b1, LIMIT_ADDR, 32'(random64())));
    settle();
    if (fills) begin
      offer_burst(NEW_KEY, 4);
      wait_records();
    end
  endtask

  // Commands through the restart and the bound, a few slots apart.
  function automatic void probe_train(int count);
    repeat (count) begin
      void'(send(1'b0, below(2) ? INFO_ADDR : LIMIT_ADDR, 32'(random64())));
      push_idle(1 + below(2));
    end
  endfunction

  // ROUNDS
  // One stop with resets in it. The old fills wait in the FIFO or are in flight when the clock
  // stops; with the queue variant, four commands are accepted in the stop and a fifth is refused,
  // and with the waiting variant, three responses wait behind foreign frames when the reset falls.
  task automatic stop_round(bit core, bit ring, int shape, int variant);
    real offset = core && ring ? real'(below(25)) - 12.0 : 0.0;
    prepare_round();

    if (variant == 1) begin
      void'(send(1'b0, LIMIT_ADDR, 32'(random64())));
      void'(send(1'b0, SPARE_ADDR, 32'(random64())));
      void'(send(1'b0, INFO_ADDR, 32'(random64())));
      push_foreign(18);
      ring_wait(12);
    end
    offer_burst(OLD_KEY, 6 + below(5));
    while (offers.size() > 0) @(negedge core_clk);
    core_wait(below(10));

    if (shape == RUN_FALL) begin
      both_fall(core, ring, offset);
      core_wait(5 + below(8));
    end
    stop_clock();

    // With the clock running the LIMIT write would reach the waiting fills, so it becomes a read.
    if (variant == 0 && shape != RUN_FALL) begin
      void'(send(stops_enabled, LIMIT_ADDR, 32'(random64())));
      void'(send(1'b1, SPARE_ADDR, 32'(random64())));
      void'(send(1'b0, LIMIT_ADDR, 32'(random64())));
      push_idle(below(3));
      void'(send(1'b0, INFO_ADDR, 32'(random64())));
      push_idle(below(2));
      void'(send(1'b0, SPARE_ADDR, 32'(random64())));
      push_foreign(1);
      push_idle(1);
      drain();
    end
    ring_wait(1 + below(3));

    // the resets, with commands and frames arriving in them
    if (shape != RUN_FALL) both_fall(core, ring, offset);
    push_idle(1);
    void'(send(1'b0, INFO_ADDR, 32'(random64())));
    push_foreign(1);
    void'(send(1'b1, SPARE_ADDR, 32'(random64())));
    case (shape)
      HELD: ;
      MULTI: begin
        both_rise_after(core, ring, offset, real'(below(9)));
        for (int n = 0; n < 1 + variant; n++) begin
          #(RESET_LENGTH + real'(below(9)));
          void'(send(1'b0, INFO_ADDR, 32'(random64())));
          pulse(core, ring, real'(below(9)));
        end
      end
      default: both_rise_after(core, ring, offset, real'(below(3) + (stops_enabled ? 0 : 1)) * 24.0);
    endcase

    // served in the stop after the release, without the core
    if (shape != HELD) begin
      push_idle(2);
      push_foreign(2);
      void'(send(1'b0, INFO_ADDR, 32'(random64())));
      push_foreign(1);
      void'(send(1'b1, LIMIT_ADDR, 32'(random64())));
      push_idle(1);
      void'(send(1'b0, SPARE_ADDR, 32'(random64())));
      push_idle(1);
      void'(send(1'b0, INFO_ADDR, 32'(random64())));
      push_idle(1);
      void'(send(1'b0, LIMIT_ADDR, 32'(random64())));
    end
    drain();
    ring_wait(1 + below(6));
    restart_clock();

    probe_train(10);
    if (shape == HELD) begin
      #(RESET_LENGTH + real'(below(20)));
      resets_rise(core, ring);
    end
    drain();
    wait_until(last_release() + BOUND + RING_PERIOD);
    check_after(1'b1);
  endtask

  task automatic both_fall(bit core, bit ring, real offset);
    if (!(core && ring)) resets_fall(core, ring);
    else if (offset >= 0.0) begin
      resets_fall(1'b1, 1'b0);
      #(offset);
      resets_fall(1'b0, 1'b1);
    end else begin
      resets_fall(1'b0, 1'b1);
      #(-offset);
      resets_fall(1'b1, 1'b0);
    end
  endtask

  // Releases each reset at least the minimum length after its own fall.
  task automatic both_rise_after(bit core, bit ring, real offset, real extra);
    if (!(core && ring)) begin
      #(RESET_LENGTH + extra);
      resets_rise(core, ring);
    end else if (offset >= 0.0) begin
      #(RESET_LENGTH + extra);
      resets_rise(1'b1, 1'b0);
      #(offset);
      resets_rise(1'b0, 1'b1);
    end else begin
      #(RESET_LENGTH + extra);
      resets_rise(1'b0, 1'b1);
      #(-offset);
      resets_rise(1'b1, 1'b0);
    end
  endtask

  function automatic real last_release();
    real latest = stop_end.size() > 0 ? stop_end[stop_end.size() - 1] : 0.0;
    foreach (pulses[i]) if (pulses[i].rise > latest) latest = pulses[i].rise;
    return latest;
  endfunction

  string shape_names [4] = '{"inside", "running fall", "held", "several"};
  int only_shape = -1;

  int repeats = 3;

  task automatic run_rounds(bit core, bit ring, string name);
    for (int round = 0; round < repeats; round++)
      for (int shape = INSIDE; shape <= MULTI; shape++) begin
        if (only_shape >= 0 && shape != only_shape) continue;
        for (int variant = 0; variant < 2; variant++) begin
          label = $sformatf("%s, %s, %s, round %0d", name, shape_names[shape], variant ? "waiting" : "queue", round);
          stop_round(core, ring, shape, variant);
        end
      end
  endtask

  // The same rounds with both clocks running throughout, as release 1.1 allows.
  task automatic run_running();
    stops_enabled = 1'b0;
    for (int kind = 0; kind < 3; kind++) begin
      only_shape = INSIDE;
      run_rounds(kind != 1, kind != 0, kind == 0 ? "running core" : kind == 1 ? "running ring" : "running both");
    end
  endtask

  // SECOND STOP
  // A reset wholly inside a stop, a restart and a second stop a few ns later, before the block can
  // have caught up. The commands well into the second stop must be refused. With the queue variant
  // three commands wait for the core when the reset falls, and with an early restart the clock
  // runs again 10 to 24 ns after the release.
  task automatic restop_round(bit core, bit ring, real gap, bit queue, bit early);
    real offset = core && ring ? real'(below(17)) - 8.0 : 0.0;
    prepare_round();
    offer_burst(OLD_KEY, 6 + below(5));
    while (offers.size() > 0) @(negedge core_clk);
    core_wait(below(10));
    stop_clock();

    if (queue) begin
      void'(send(1'b0, LIMIT_ADDR, 32'(random64())));
      void'(send(1'b0, INFO_ADDR, 32'(random64())));
      push_idle(1);
      void'(send(1'b0, SPARE_ADDR, 32'(random64())));
      drain();
    end
    ring_wait(1 + below(3));

    // the reset, released in the first stop
    both_fall(core, ring, offset);
    push_idle(1);
    void'(send(1'b0, INFO_ADDR, 32'(random64())));
    both_rise_after(core, ring, offset, real'(below(17)));
    if (early) #(10.0 + real'(below(15)));
    else begin
      push_idle(3);
      void'(send(1'b0, INFO_ADDR, 32'(random64())));
      push_foreign(1);
      void'(send(1'b0, LIMIT_ADDR, 32'(random64())));
      drain();
      ring_wait(below(3));
    end
    restart_clock();

    // the second stop
    #(gap);
    stop_clock();
    ring_wait(4 + below(9));
    push_idle(1);
    void'(send(1'b1, LIMIT_ADDR, 32'(random64())));
    push_idle(2);
    void'(send(1'b0, LIMIT_ADDR, 32'(random64())));
    push_foreign(1);
    void'(send(1'b1, SPARE_ADDR, 32'(random64())));
    push_idle(1);
    void'(send(1'b0, INFO_ADDR, 32'(random64())));
    drain();
    ring_wait(1 + below(6));
    restart_clock();

    probe_train(10);
    drain();
    wait_until(last_release() + BOUND + RING_PERIOD);
    check_after(1'b1);
  endtask

  // The run between the stops takes every whole ns from 1 to 9, with a random tenth added.
  task automatic run_restop();
    string kinds [3] = '{"core", "ring", "both"};
    for (int round = 0; round < 2 * repeats; round++)
      for (int kind = 0; kind < 3; kind++) begin
        real gap = 1.0 + real'((2 * round + 3 * kind) % 9) + real'(below(10)) / 10.0;
        bit queue = round % 2;
        bit early = (round / 2) % 2;
        label = $sformatf("restop %s reset, %0.1f ns run%s%s, round %0d", kinds[kind], gap, queue ? ", queue" : "",
                          early ? ", early restart" : "", round);
        restop_round(kind != 1, kind != 0, gap, queue, early);
      end
  endtask

  // FILL AT THE CLEARING EDGE
  // Both clocks run, and a fill is offered in every cycle into a FIFO that is filling or full. The
  // core reset falls a set fraction of a cycle after a core edge, so that fill_ready is often high
  // at the edge at which the FIFO first sees the reset. A command is refused in the reset, and new
  // fills are offered through the release.
  task automatic fill_edge_round(real fraction, bit full);
    real fall;
    prepare_round();
    offer_burst(OLD_KEY, 64);
    core_wait((full ? 28 : 4) + below(8));
    @(posedge core_clk);
    #(fraction * core_period);
    resets_fall(1'b1, 1'b0);
    fall = pulses[pulses.size() - 1].fall;

    // the old row's inventory is unknown once its fills are lost, so the new row is offered
    core_wait(4);
    offers.delete();
    offer_burst(NEW_KEY, 24);
    wait_until(fall + 24.0);
    void'(send(1'b0, INFO_ADDR, 32'(random64())));
    wait_until(fall + RESET_LENGTH + 32.0 + real'(below(8)));
    resets_rise(1'b1, 1'b0);
    wait_records();
    drain();
    wait_until(last_release() + BOUND + RING_PERIOD);
    check_after(1'b1);
  endtask

  task automatic run_fill_edge();
    stops_enabled = 1'b0;
    for (int round = 0; round < 12 * repeats; round++) begin
      real fraction = 0.1 + 0.1 * real'(round % 9);
      bit full = round % 2;
      label = $sformatf("fill edge, fall %0.1f cycle after an edge, FIFO %s, round %0d", fraction,
                        full ? "full" : "filling", round);
      fill_edge_round(fraction, full);
    end
  endtask

  // LATE RISE
  // Fills wait in the FIFO when core_clk stops, the core reset falls in the stop, and it rises a
  // set fraction of a cycle after the first edge of the restart, so that the core domain sees it
  // for one cycle. No fill is offered after the stop. With the held variant, a hedge read holds
  // dispatch with the FIFO full when the clock stops, so that all sixteen entries wait. The
  // restart takes a set phase of the ring clock, so that some rounds are followed by a second
  // core reset and some are not.
  int late_rounds_second = 0;
  int late_rounds_single = 0;
  int late_rounds_held = 0;

  task automatic late_rise_round(real fraction, bit held, real period, real phase);
    int low_run = 0;
    int waited = 0;
    prepare_round();
    if (held) begin
      // fill the FIFO, then hold dispatch behind a hedge read
      offer_burst(OLD_KEY, 60);
      core_wait(24);
      void'(send(1'b0, SPARE_ADDR, 32'(random64())));
      while (low_run < 5) begin
        if (offers.size() == 0 || waited > 400) begin
          fail("bench: dispatch not seen held with the FIFO full");
          break;
        end
        waited++;
        @(negedge core_clk);
        low_run = fill_ready === 1'b0 ? low_run + 1 : 0;
      end
      // fill_ready is low, so the withdrawn offer cannot be taken at the next edge
      offers.delete();
      core_wait(1);
      if (low_run >= 5) late_rounds_held++;
    end else begin
      offer_burst(OLD_KEY, 24 + below(8));
      while (offers.size() > 0) @(negedge core_clk);
      core_wait(below(3));
    end
    stop_clock();
    core_period = period;

    // the reset falls in the stop; a command is refused in it, and the ring is then idle
    ring_wait(1 + below(3));
    resets_fall(1'b1, 1'b0);
    wait_until(pulses[pulses.size() - 1].fall + 24.0);
    void'(send(1'b0, INFO_ADDR, 32'(random64())));
    drain();
    wait_until(pulses[pulses.size() - 1].fall + RESET_LENGTH + real'(below(8)));
    @(posedge ring_clk);
    #(phase);
    restart_clock();
    late_quiet = 1'b1;
    late_second_reset = 1'b0;
    #(fraction * core_period);
    resets_rise(1'b1, 1'b0);

    // nothing new is offered until the block is idle again
    wait_until(last_release() + BOUND + RING_PERIOD);
    core_wait(32);
    late_quiet = 1'b0;
    if (late_second_reset) late_rounds_second++;
    else late_rounds_single++;
    drain();
    check_after(1'b1);
  endtask

  // Every tenth of a cycle from 0.1 to 0.9, both variants and both grades, in all combinations.
  task automatic run_late_rise();
    stops_enabled = 1'b1;
    for (int round = 0; round < 12 * repeats; round++) begin
      real fraction = 0.1 + 0.1 * real'(round % 9);
      bit held = round % 2;
      real period = (round / 2) % 2 ? 1.0 : 1.06667;
      real phase = 0.3 + 6.0 * real'((7 * round) % 36) / 35.0;
      label = $sformatf("late rise %0.1f cycle after the restart, %s, %0.0f MHz, ring phase %0.2f ns, round %0d",
                        fraction, held ? "held" : "dispatching", 1000.0 / period, phase, round);
      late_rise_round(fraction, held, period, phase);
    end
  endtask

  // SWEEP
  // A write and a read enter back to back, and the stop or the reset lands at a point along
  // their way to the core and back. Every reset is of the minimum length.
  task automatic sweep_point(bit core, bit ring, int point, bit reset_first);
    int first;
    real moment;
    real gap = reset_first ? 0.3 + real'(point % 6) * 1.1 : 0.4 + real'(point % 3) * 5.0;
    prepare_round();
    @(negedge ring_clk);
    first = send(1'b1, SPARE_ADDR, 32'(random64()));
    void'(send(1'b0, LIMIT_ADDR, 32'(random64())));
    while (commands[first].header_slot < 0) @(negedge ring_clk);
    moment = commands[first].head_time + RING_PERIOD - 6.0 + 2.0 * real'(point);
    wait_until(moment);
    if (reset_first) begin
      resets_fall(core, ring);
      #(gap);
      stop_clock();
      wait_until(pulses[pulses.size() - 1].fall + RESET_LENGTH);
      resets_rise(core, ring);
    end else begin
      stop_clock();
      #(gap);
      pulse(core, ring, 0.0);
    end
    push_idle(1);
    void'(send(1'b0, INFO_ADDR, 32'(random64())));
    push_idle(2);
    void'(send(1'b0, LIMIT_ADDR, 32'(random64())));
    push_foreign(1);
    void'(send(1'b0, INFO_ADDR, 32'(random64())));
    drain();
    #(2.0 + real'(below(14)));
    restart_clock();
    probe_train(8);
    drain();
    wait_until(last_release() + BOUND + RING_PERIOD);
    check_after(1'b0);
  endtask

  task automatic run_sweep();
    string kinds [3] = '{"core", "ring", "both"};
    for (int kind = 0; kind < 3; kind++)
      for (int order = 0; order < 2; order++)
        for (int point = 0; point < 24; point++) begin
          label = $sformatf("sweep %s reset, %s first, point %0d", kinds[kind], order ? "reset" : "stop", point);
          sweep_point(kind != 1, kind != 0, point, order == 1);
        end
  endtask

  // RUN
  function automatic void expect_activity();
    bit stopping = test_name != "running" && test_name != "fill_edge" && test_name != "late_rise";
    if (test_name != "sweep" && records_checked < 40) fail($sformatf("only %0d records checked", records_checked));
    if (reads_checked < 20) fail($sformatf("only %0d reads checked", reads_checked));
    if (reset_refusals_sure < (test_name == "running" ? 1 : 8)) fail($sformatf("only %0d sure RESET refusals", reset_refusals_sure));
    if (stopping && only_shape != HELD && reset_refusals_extended < 4)
      fail($sformatf("only %0d RESET refusals after a release in a stop", reset_refusals_extended));
    if (stopping && test_name != "restop" && (only_shape < 0 || only_shape == RUN_FALL) && reset_refusals_held < 8)
      fail($sformatf("only %0d RESET refusals after a release in a stop that began inside the reset",
                     reset_refusals_held));
    if (test_name == "restop" && reset_refusals_restop < 8)
      fail($sformatf("only %0d RESET refusals in a second stop", reset_refusals_restop));
    case (test_name)
      "core_stop": begin
        if (busy_answers < 3) fail($sformatf("only %0d BUSY answers", busy_answers));
        if (reset_queued < 8) fail($sformatf("only %0d outstanding commands answered RESET", reset_queued));
        if (fills_lost < 8) fail($sformatf("only %0d fills lost", fills_lost));
      end
      "ring_stop": begin
        if (busy_answers < 3) fail($sformatf("only %0d BUSY answers", busy_answers));
        if (dropped < 8) fail($sformatf("only %0d commands dropped", dropped));
        if (forwarded_stopped < 8) fail($sformatf("only %0d words forwarded with the clock stopped", forwarded_stopped));
      end
      "both_stop": if (dropped < 8) fail($sformatf("only %0d commands dropped", dropped));
      "fill_edge": begin
        if (fills_lost < 8) fail($sformatf("only %0d fills lost", fills_lost));
`ifdef RTL_PROBES
        if (fills_at_clear < 8) fail($sformatf("only %0d fills taken at the edge at which the FIFO sees the reset",
                                               fills_at_clear));
        if (fills_at_clear_full < 2)
          fail($sformatf("only %0d fills taken into the last free entry at that edge", fills_at_clear_full));
`endif
      end
      "late_rise": begin
        if (late_rounds_second < 2) fail($sformatf("only %0d late-rise rounds with a second core reset", late_rounds_second));
        if (late_rounds_single < 2) fail($sformatf("only %0d late-rise rounds without a second core reset", late_rounds_single));
        if (late_rounds_held < 6 * repeats) fail($sformatf("only %0d late-rise rounds held with the FIFO full", late_rounds_held));
`ifdef RTL_PROBES
        if (waiting_at_short_clear < 8)
          fail($sformatf("only %0d one-cycle resets with fills waiting in the FIFO", waiting_at_short_clear));
        if (full_at_short_clear < 4)
          fail($sformatf("only %0d one-cycle resets with the FIFO full", full_at_short_clear));
`endif
      end
      default: ;
    endcase
    case (test_name)
      "core_stop", "both_stop": if (status_cleared < 4)
        fail($sformatf("only %0d saturation flags seen cleared by a missed core reset", status_cleared));
      "ring_stop": if (status_kept < 8) fail($sformatf("only %0d saturation flags seen kept through a ring reset", status_kept));
      default: ;
    endcase
  endfunction

  initial begin : main
    longint unsigned seed;
    if ($value$plusargs("seed=%d", seed)) seed_state ^= seed * 64'h9e37_79b9_7f4a_7c15;
    if (seed_state == 0) seed_state = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("max_errors=%d", max_errors));
    void'($value$plusargs("shape=%d", only_shape));
    void'($value$plusargs("rounds=%d", repeats));
    trace = $test$plusargs("trace");
    pulses.push_back('{1'b0, -100.0, FAR, 0, 0});
    pulses.push_back('{1'b1, -100.0, FAR, 0, 0});
    #(40.2);
    resets_rise(1'b1, 1'b1);
    wait_until(BOUND + 60.0);
    monitor_on = 1'b1;
    label = "set-up";
    load_rows();
    case (test_name)
      "core_stop": run_rounds(1'b1, 1'b0, "core");
      "ring_stop": run_rounds(1'b0, 1'b1, "ring");
      "both_stop": run_rounds(1'b1, 1'b1, "both");
      "sweep": run_sweep();
      "running": run_running();
      "restop": run_restop();
      "fill_edge": run_fill_edge();
      "late_rise": run_late_rise();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    label = "end";
    settle();
    expect_activity();
    $display("test %s: %0d responses, %0d RESET in own slots (%0d required, %0d after a release in a stop, %0d of them with the stop inside the reset, %0d in a second stop), %0d RESET from the queue, %0d BUSY, %0d dropped, %0d forwarded (%0d stopped), %0d reads, %0d records, %0d fills lost",
             test_name, responses, reset_refusals, reset_refusals_sure, reset_refusals_extended + reset_refusals_held,
             reset_refusals_held, reset_refusals_restop, reset_queued, busy_answers, dropped, forwarded, forwarded_stopped, reads_checked,
             records_checked, fills_lost);
    if (test_name == "late_rise")
      $display("late rise: %0d rounds with a second core reset, %0d without, %0d held with the FIFO full", late_rounds_second,
               late_rounds_single, late_rounds_held);
    $display("saturation flag: %0d reads cleared by a missed core reset, %0d kept through a ring reset", status_cleared,
             status_kept);
`ifdef RTL_PROBES
    $display("fill FIFO probe: %0d fills taken at the edge at which the FIFO sees the reset, %0d into its last free entry; %0d one-cycle resets with fills waiting, %0d with the FIFO full",
             fills_at_clear, fills_at_clear_full, waiting_at_short_clear, full_at_short_clear);
`else
    $display("fill FIFO probe not compiled (RTL_PROBES undefined), so fills taken at the FIFO's clearing edge are not checked");
`endif
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin : watchdog
    #(2000000.0);
    fail($sformatf("watchdog: test %s still running", test_name));
    $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
