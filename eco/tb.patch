--- a/tb/skew_engine_tb.sv
+++ b/tb/skew_engine_tb.sv
@@ -33,6 +33,11 @@
   localparam int EFFECT_DONE = 1;
   localparam int EFFECT_MAYBE = 2;
 
+  // SATURATION FLAG EVENTS
+  localparam int FLAGS_READ = 0;
+  localparam int FLAGS_CLEAR = 1;
+  localparam int FLAGS_RESET = 2;
+
   // PORTS
   logic core_clk = 1'b0;
   logic ring_clk = 1'b0;
@@ -227,6 +232,8 @@
     bit known [BANK];
     logic [47:0] inventory [BANK];
     logic [15:0] gain [BANK];
+    logic [SLOTS-1:0] saturated_up [LANES];
+    logic [SLOTS-1:0] saturated_down [LANES];
   } branch_t;
 
   branch_t branches [$];
@@ -274,6 +281,8 @@
     longint end_slot;
     longint end_core;
     longint open_since;
+    longint data_entry;
+    real data_lag;
   } command_t;
 
   slot_t slot_queue [$];
@@ -351,6 +360,8 @@
     command.end_slot = FAR;
     command.end_core = FAR;
     command.open_since = 0;
+    command.data_entry = FAR;
+    command.data_lag = 0.0;
     commands[id] = command;
     active_commands.push_back(id);
     if (is_memory(addr)) memory_commands.push_back(id);
@@ -431,6 +442,10 @@
       commands[slot.command].header_slot = ring_edge;
       commands[slot.command].state = COMMAND_SENT;
     end
+    if (slot.kind == SLOT_DATA) begin
+      commands[slot.command].data_entry = core_edge;
+      commands[slot.command].data_lag = $realtime - core_edge_time;
+    end
   end
 
   always @(negedge ring_clk) begin
@@ -778,6 +793,7 @@
           if (message != "") fail($sformatf("command %0d: %s", id, message));
         end
       end
+      REGION_STATUS: status_command(id, effect);
       REGION_INV_LO, REGION_INV_HI, REGION_GAIN: begin
         if (!command.write && effect != EFFECT_DONE) return;
         operation.command = id;
@@ -1071,6 +1087,7 @@
       end
       lost_ends.push_back(fill_count);
     end
+    flags_push('{FLAGS_RESET, -1, 32'd0, EFFECT_DONE, tick, tick});
     report_current = -1;
     report_next = fill_count;
     chain_dispatch = -100;
@@ -1089,6 +1106,10 @@
     branch_t branch;
     branch.applied = 0;
     branch.floor = limit_floor;
+    for (int lane = 0; lane < LANES; lane++) begin
+      branch.saturated_up[lane] = '0;
+      branch.saturated_down[lane] = '0;
+    end
     for (int i = 0; i < BANK; i++) begin
       branch.known[i] = model.contract_known(i);
       branch.inventory[i] = model.inventory[i][0];
@@ -1150,6 +1171,10 @@
     end
     if (high < low) high = low;
     for (int h = low; h <= high; h++) allowed.push_back(1'b1);
+    for (int lane = 0; lane < LANES; lane++) begin
+      work.saturated_up[lane] = '0;
+      work.saturated_down[lane] = '0;
+    end
     for (int lane = 0; lane < LANES; lane++)
       for (int slot = 0; slot < upto[lane]; slot++) begin
         int index = bank_index(lane, int'(fills[id].target[lane][slot]));
@@ -1158,6 +1183,11 @@
                                       fills[id].target[lane][slot], lane));
           return 1'b0;
         end
+        case (saturation(work.inventory[index], fills[id].qty, fills[id].ratio[lane][slot]))
+          1: work.saturated_up[lane][slot] = 1'b1;
+          -1: work.saturated_down[lane][slot] = 1'b1;
+          default: ;
+        endcase
         inventory = accumulate(work.inventory[index], fills[id].qty, fills[id].ratio[lane][slot]);
         work.inventory[index] = inventory;
         if (slot >= fills[id].seen_count[lane]) continue;
@@ -1274,6 +1304,16 @@
     bit ok;
     bit lost = fills[id].lost;
     longint dispatch = fills[id].dispatch_known ? fills[id].dispatch : -1;
+    logic [SLOTS-1:0] up_all [LANES];
+    logic [SLOTS-1:0] down_all [LANES];
+    logic [SLOTS-1:0] in_some [LANES];
+    logic [SLOTS-1:0] in_every [LANES];
+    for (int lane = 0; lane < LANES; lane++) begin
+      up_all[lane] = '1;
+      down_all[lane] = '1;
+      in_some[lane] = '0;
+      in_every[lane] = '1;
+    end
     while (forced < pending.size() &&
            (pending[forced].finish < fills[id].accepted || pending[forced].finish < dispatch)) forced++;
     while (reach < pending.size() && pending[reach].start <= dispatch) reach++;
@@ -1293,6 +1333,12 @@
         if (!ok) continue;
         work.applied = k;
         if (!branch_fill(id, upto, 1'b0)) continue;
+        for (int lane = 0; lane < LANES; lane++) begin
+          up_all[lane] &= work.saturated_up[lane];
+          down_all[lane] &= work.saturated_down[lane];
+          in_some[lane] |= work.saturated_up[lane] | work.saturated_down[lane];
+          in_every[lane] &= work.saturated_up[lane] | work.saturated_down[lane];
+        end
         ok = 1'b1;
         foreach (next[n]) if (same_branch(next[n], work)) ok = 1'b0;
         if (ok) next.push_back(work);
@@ -1314,9 +1360,16 @@
       fail($sformatf("fill %0d (key %0d qty %h, accepted %0d, dispatched %0d)%s", id, fills[id].key,
                      fills[id].qty, fills[id].accepted, fills[id].dispatch, branch_message));
       next.push_back(work);
+      for (int lane = 0; lane < LANES; lane++) begin
+        up_all[lane] = work.saturated_up[lane];
+        down_all[lane] = work.saturated_down[lane];
+        in_some[lane] = work.saturated_up[lane] | work.saturated_down[lane];
+        in_every[lane] = in_some[lane];
+      end
     end
     branches = next;
     commit_branches();
+    note_saturations(id, upto, in_some, in_every, up_all, down_all);
     for (int lane = 0; lane < LANES; lane++)
       for (int slot = upto[lane]; slot < fills[id].count[lane]; slot++) begin
         lost_target[lane].push_back(fills[id].target[lane][slot]);
@@ -1375,6 +1428,141 @@
     if (pending.size() > 0 || branches.size() > 0) collapse_branches();
   endfunction
 
+  // SATURATION STATUS
+  // A saturating update sets its lane's flag one edge after its inventory, five edges before the
+  // quote engine captures its record. The configuration unit reads or clears the flags at one
+  // edge, at least nine edges after the command entered the block and before its response leaves.
+  // An update counts as before the command when its record was captured up to 14 edges after the
+  // entry, and as after it when its record comes after the response. In between it may fall on
+  // either side, and a lost fill's updates that no record shows may fall anywhere up to the
+  // reset. Commands and core resets are judged in order once every fill that could fall before
+  // them is known.
+  localparam int STATUS_EARLIEST = 9;
+  typedef struct {
+    int lane;
+    longint first;
+    longint last;
+    bit sure;
+  } saturation_t;
+
+  typedef struct {
+    int kind;
+    int command;
+    logic [31:0] data;
+    int effect;
+    longint start;
+    longint finish;
+  } flags_op_t;
+
+  status_state flags = new();
+  saturation_t saturations [$];
+  flags_op_t flags_ops [$];
+  int status_reads = 0;
+  int status_clears = 0;
+  int status_known = 0;
+  int status_known_ones = 0;
+  int status_rising = 0;
+  int saturations_seen [LANES][2];
+  int saturations_forwarded = 0;
+
+  // The flag edge of slot s of a fill dispatched at D is D + 6 + s.
+  function automatic void note_saturations(int id, int upto [LANES], logic [SLOTS-1:0] in_some [LANES],
+                                           logic [SLOTS-1:0] in_every [LANES], logic [SLOTS-1:0] up [LANES],
+                                           logic [SLOTS-1:0] down [LANES]);
+    longint base = fills[id].dispatch_known ? fills[id].dispatch : fills[id].accepted + 1;
+    bit forwarded;
+    for (int lane = 0; lane < LANES; lane++)
+      for (int slot = 0; slot < fills[id].count[lane]; slot++) begin
+        if (slot >= upto[lane] || !fills[id].dispatch_known) begin
+          saturations.push_back('{lane, base + 6 + slot, fills[id].horizon, 1'b0});
+          continue;
+        end
+        if (!in_some[lane][slot]) continue;
+        saturations.push_back('{lane, base + 6 + slot, base + 6 + slot, in_every[lane][slot]});
+        if (up[lane][slot]) saturations_seen[lane][0]++;
+        if (down[lane][slot]) saturations_seen[lane][1]++;
+        forwarded = 1'b0;
+        for (int earlier = slot - 3; earlier < slot; earlier++)
+          if (earlier >= 0 && fills[id].target[lane][earlier] == fills[id].target[lane][slot]) forwarded = 1'b1;
+        if (forwarded && in_every[lane][slot]) saturations_forwarded++;
+      end
+  endfunction
+
+  function automatic void flags_push(flags_op_t op);
+    int position = flags_ops.size();
+    while (position > 0 && flags_ops[position - 1].start > op.start) position--;
+    flags_ops.insert(position, op);
+  endfunction
+
+  function automatic void status_command(int id, int effect);
+    if (!commands[id].write && effect != EFFECT_DONE) return;
+    flags_push('{commands[id].write ? FLAGS_CLEAR : FLAGS_READ, id,
+                 commands[id].write ? commands[id].data : commands[id].read_data, effect, commands[id].entry,
+                 hold_end(id)});
+  endfunction
+
+  function automatic bit flags_ready(flags_op_t op);
+    if (!commands_settled(op.start)) return 1'b0;
+    return process_next >= fill_count || fills[process_next].accepted + 7 > op.finish;
+  endfunction
+
+  function automatic void flags_apply(flags_op_t op);
+    saturation_t kept [$];
+    logic [LANES-1:0] rising = '0;
+    string message;
+    if (op.kind == FLAGS_RESET) begin
+      foreach (saturations[i]) if (saturations[i].first > op.start) kept.push_back(saturations[i]);
+      saturations = kept;
+      flags.core_reset();
+      return;
+    end
+    foreach (saturations[i]) begin
+      if (saturations[i].last > op.start + STATUS_EARLIEST) kept.push_back(saturations[i]);
+      else if (saturations[i].sure) flags.saturated(saturations[i].lane);
+      else flags.maybe_saturated(saturations[i].lane);
+    end
+    saturations = kept;
+    foreach (saturations[i])
+      if (saturations[i].first + 5 <= op.finish) rising[saturations[i].lane] = 1'b1;
+    if (op.kind == FLAGS_READ) begin
+      status_reads++;
+      for (int lane = 0; lane < LANES; lane++) begin
+        if (rising[lane]) status_rising++;
+        else if (!flags.open[lane]) begin
+          status_known++;
+          if (flags.flag[lane]) status_known_ones++;
+        end
+      end
+      message = flags.check_read(op.data, rising);
+      if (message != "") fail($sformatf("command %0d (entered %0d, answered %0d): %s", op.command, op.start,
+                                        op.finish, message));
+      return;
+    end
+
+    // a saturation that may come before or after the clear leaves its lane open
+    status_clears++;
+    if (op.effect == EFFECT_DONE) flags.clear(op.data);
+    else flags.maybe_clear(op.data);
+    foreach (saturations[i])
+      if (op.data[saturations[i].lane] && saturations[i].first + 5 <= op.finish) saturations[i].sure = 1'b0;
+  endfunction
+
+  // Saturations that lie before every command still to come go into the flags at once.
+  function automatic void flags_advance();
+    saturation_t kept [$];
+    longint floor = core_edge;
+    while (flags_ops.size() > 0 && flags_ready(flags_ops[0])) flags_apply(flags_ops.pop_front());
+    if (flags_ops.size() > 0) return;
+    for (int id = resolve_next; id < command_count; id++)
+      if (commands[id].addr == STATUS_ADDR && commands[id].entry < floor) floor = commands[id].entry;
+    foreach (saturations[i]) begin
+      if (saturations[i].last > floor + STATUS_EARLIEST) kept.push_back(saturations[i]);
+      else if (saturations[i].sure) flags.saturated(saturations[i].lane);
+      else flags.maybe_saturated(saturations[i].lane);
+    end
+    saturations = kept;
+  endfunction
+
   // MARKET DATA
   int md_mode = 0;
   int md_density = 50;
@@ -1443,6 +1631,7 @@
     monitor_records(tick, state);
     market_data(tick, state);
     process_fills();
+    flags_advance();
     drive_fill();
   end
 
@@ -1726,7 +1915,7 @@
       4: id = new_command(1'b1, inventory_addr(lane, spare_contract(lane), 0), 32'(random64()));
       5: id = new_command(1'b0, hedge_addr(lane, spare_key, int'(below(SLOTS))), 32'(random64()));
       6: id = new_command(1'b0, LIMIT_ADDR, 32'(random64()));
-      default: id = new_command(1'b1, 14'h2002 + 14'(below(1000)), 32'(random64()));
+      default: id = new_command(1'b1, 14'h2003 + 14'(below(1000)), 32'(random64()));
     endcase
   endtask
 
@@ -2004,7 +2193,7 @@
     int key;
     int slot;
     logic [13:0] addr;
-    logic [13:0] unmapped [$] = '{14'h1003, 14'h10ff, 14'h13ff, 14'h1400, 14'h1abc, 14'h1fff, 14'h2002,
+    logic [13:0] unmapped [$] = '{14'h1003, 14'h10ff, 14'h13ff, 14'h1400, 14'h1abc, 14'h1fff, 14'h2003,
                                   14'h2fff, 14'h3000, 14'h3fff};
 
     // identification and limit
@@ -2694,6 +2883,318 @@
     md_mode = 0;
   endtask
 
+  // SATURATION STATUS
+  // Four contracts of every lane: one held at the top of the range, one at the bottom, one that
+  // only tiny products reach, and one for forwarded and back-to-back updates.
+  localparam int TOP_CONTRACT = 60;
+  localparam int BOTTOM_CONTRACT = 61;
+  localparam int PLAIN_CONTRACT = 62;
+  localparam int CHAIN_CONTRACT = 63;
+  localparam logic [47:0] TOP_VALUE = 48'h7fff_ff00_0000;
+  localparam logic [47:0] BOTTOM_VALUE = 48'h8000_0100_0000;
+  localparam logic [17:0] RATIO_ONE = 18'h10000;
+  localparam logic [17:0] RATIO_MINUS_ONE = 18'h30000;
+  localparam logic [17:0] RATIO_TINY = 18'h00001;
+  localparam logic [23:0] QTY_LARGE = 24'h400000;  // 2**38 at a ratio of one, far past both limits
+  localparam logic [23:0] QTY_STEP = 24'h010000;   // one step of the chain contract
+  localparam longint STEP = 64'sh1_0000_0000;
+  localparam longint TOP_LIMIT = 64'sh7fff_ffff_ffff;
+
+  typedef struct {
+    int lag;
+    int delta;
+    bit read;
+    bit flag;
+  } sweep_point_t;
+
+  sweep_point_t sweep_points [$];
+  int sweep_classes = 0;
+  int beside_hits = 0;
+
+  // Slot s of the row takes targets[s] with ratios[s], and the slots after them are empty.
+  task automatic load_lane_row(int key, int lane, int targets [$], logic [17:0] ratios [$]);
+    for (int slot = 0; slot < SLOTS; slot++)
+      load_entry(lane, key, slot, slot < targets.size() ? hedge_word(1'b1, targets[slot], ratios[slot]) :
+                                                           hedge_word(1'b0, PLAIN_CONTRACT, RATIO_TINY));
+  endtask
+
+  task automatic status_read();
+    ring_read(STATUS_ADDR);
+  endtask
+
+  task automatic status_clear(logic [LANES-1:0] lanes);
+    ring_write(STATUS_ADDR, {28'(random64()), 4'(lanes)});
+  endtask
+
+  function automatic logic [47:0] near_top(longint steps_half);
+    return 48'(longint'(TOP_LIMIT) - steps_half * (STEP / 2));
+  endfunction
+
+  function automatic logic [47:0] near_bottom(longint steps_half);
+    return 48'(-longint'(TOP_LIMIT) - 1 + steps_half * (STEP / 2));
+  endfunction
+
+  // A read and a clear meet the same saturations. The fill saturates lane l at its slot l, and
+  // lands at each offset around the command. Offsets count from the core edge before the ring
+  // edge that takes the command's data word, and the points are grouped by the quarter of the
+  // core period in which that ring edge falls.
+  task automatic status_sweep(int key);
+    int fill_id;
+    int id;
+    int check;
+    for (int mode = 0; mode < 2; mode++)
+      for (int gap = 3; gap < 13; gap++)
+        for (int round = 0; round < 3; round++) begin
+          status_clear('1);
+          settle();
+          for (int i = 0; i <= round; i++) ring_sync();
+          fill_id = fill_count;
+          offer(key, QTY_LARGE, gap);
+          id = new_command(mode == 1, STATUS_ADDR, mode == 1 ? {28'(random64()), 4'hf} : 32'(random64()));
+          settle();
+          check = id;
+          if (mode == 1) begin
+            check = new_command(1'b0, STATUS_ADDR, 32'(random64()));
+            ring_settle();
+          end
+          if (!fills.exists(fill_id) || !fills[fill_id].dispatch_known || commands[id].status != STATUS_OK ||
+              commands[check].status != STATUS_OK) begin
+            fail($sformatf("bench: STATUS sweep point of gap %0d lost", gap));
+            continue;
+          end
+          for (int lane = 0; lane < LANES; lane++)
+            sweep_points.push_back('{$rtoi(commands[id].data_lag * 4.0 / core_period_sim),
+                                     int'(fills[fill_id].dispatch + 6 + lane - commands[id].data_entry), mode == 0,
+                                     commands[check].read_data[lane]});
+        end
+  endtask
+
+  function automatic void judge_sweep();
+    int lags [$];
+    int seen_last;
+    int unseen_first;
+    int cleared_last;
+    int kept_first;
+    foreach (sweep_points[i]) if (!(sweep_points[i].lag inside {lags})) lags.push_back(sweep_points[i].lag);
+    foreach (lags[k]) begin
+      seen_last = -100;
+      unseen_first = 100;
+      cleared_last = -100;
+      kept_first = 100;
+      foreach (sweep_points[i]) begin
+        if (sweep_points[i].lag != lags[k]) continue;
+        if (sweep_points[i].read) begin
+          if (sweep_points[i].flag && sweep_points[i].delta > seen_last) seen_last = sweep_points[i].delta;
+          if (!sweep_points[i].flag && sweep_points[i].delta < unseen_first) unseen_first = sweep_points[i].delta;
+        end else begin
+          if (!sweep_points[i].flag && sweep_points[i].delta > cleared_last) cleared_last = sweep_points[i].delta;
+          if (sweep_points[i].flag && sweep_points[i].delta < kept_first) kept_first = sweep_points[i].delta;
+        end
+      end
+      if (seen_last >= unseen_first)
+        fail($sformatf("STATUS read in quarter %0d of the core period shows a saturation %0d edges after the data word but not one at %0d",
+                       lags[k], seen_last, unseen_first));
+      if (cleared_last >= kept_first)
+        fail($sformatf("STATUS clear in quarter %0d of the core period keeps a saturation %0d edges after the data word but not one at %0d",
+                       lags[k], kept_first, cleared_last));
+      if (seen_last >= kept_first || cleared_last >= unseen_first)
+        fail($sformatf("STATUS in quarter %0d of the core period: a read shows saturations up to %0d edges after the command's data word and not from %0d, a clear removes them up to %0d and keeps them from %0d",
+                       lags[k], seen_last, unseen_first, cleared_last, kept_first));
+      else if (seen_last + 1 == unseen_first && cleared_last + 1 == kept_first) sweep_classes++;
+    end
+  endfunction
+
+  task automatic test_status();
+    int none [$];
+    int keys [$];
+    int single [2];
+    int forward [2];
+    int only [LANES];
+    int sweep_key;
+    int quiet_key;
+    int chain_key;
+    int saturating [$];
+    int targets [$];
+    logic [17:0] ratios [$];
+    int other;
+    int id;
+    int fill_id;
+    write_limit(127);
+    keys = pick_keys(11, none);
+    single = '{keys[0], keys[1]};
+    forward = '{keys[2], keys[3]};
+    sweep_key = keys[4];
+    quiet_key = keys[5];
+    chain_key = keys[6];
+    for (int lane = 0; lane < LANES; lane++) only[lane] = keys[7 + lane];
+    for (int lane = 0; lane < LANES; lane++) begin
+      pool[lane] = '{TOP_CONTRACT, BOTTOM_CONTRACT, PLAIN_CONTRACT, CHAIN_CONTRACT};
+      load_contract(lane, TOP_CONTRACT, TOP_VALUE, moderate_gain());
+      load_contract(lane, BOTTOM_CONTRACT, BOTTOM_VALUE, moderate_gain());
+      load_contract(lane, PLAIN_CONTRACT, 48'd0, moderate_gain());
+      load_contract(lane, CHAIN_CONTRACT, 48'd0, moderate_gain());
+      load_lane_row(single[0], lane, '{TOP_CONTRACT}, '{RATIO_ONE});
+      load_lane_row(single[1], lane, '{BOTTOM_CONTRACT}, '{RATIO_MINUS_ONE});
+      load_lane_row(quiet_key, lane, '{PLAIN_CONTRACT, PLAIN_CONTRACT}, '{RATIO_TINY, RATIO_TINY});
+      load_lane_row(chain_key, lane, '{CHAIN_CONTRACT, CHAIN_CONTRACT, CHAIN_CONTRACT, CHAIN_CONTRACT},
+                    '{RATIO_ONE, RATIO_ONE, RATIO_ONE, RATIO_ONE});
+
+      // the chain contract forwarded from one, two and three entries back
+      for (int direction = 0; direction < 2; direction++) begin
+        logic [17:0] ratio = direction == 0 ? RATIO_ONE : RATIO_MINUS_ONE;
+        case (lane)
+          0: load_lane_row(forward[direction], lane, '{CHAIN_CONTRACT, CHAIN_CONTRACT}, '{ratio, ratio});
+          1: load_lane_row(forward[direction], lane, '{CHAIN_CONTRACT, PLAIN_CONTRACT, CHAIN_CONTRACT},
+                           '{ratio, RATIO_TINY, ratio});
+          2: load_lane_row(forward[direction], lane, '{CHAIN_CONTRACT, PLAIN_CONTRACT, PLAIN_CONTRACT, CHAIN_CONTRACT},
+                           '{ratio, RATIO_TINY, RATIO_TINY, ratio});
+          default: load_lane_row(forward[direction], lane, '{PLAIN_CONTRACT, CHAIN_CONTRACT, CHAIN_CONTRACT},
+                                 '{RATIO_TINY, ratio, ratio});
+        endcase
+      end
+
+      // lane l saturates at slot l, up in even lanes and down in odd ones
+      targets.delete();
+      ratios.delete();
+      for (int slot = 0; slot < lane; slot++) begin
+        targets.push_back(PLAIN_CONTRACT);
+        ratios.push_back(RATIO_TINY);
+      end
+      targets.push_back(lane % 2 ? BOTTOM_CONTRACT : TOP_CONTRACT);
+      ratios.push_back(lane % 2 ? RATIO_MINUS_ONE : RATIO_ONE);
+      load_lane_row(sweep_key, lane, targets, ratios);
+
+      // one lane saturates, the others take a tiny product
+      for (int row = 0; row < LANES; row++)
+        if (row == lane) load_lane_row(only[row], lane, '{lane % 2 ? BOTTOM_CONTRACT : TOP_CONTRACT},
+                                       '{lane % 2 ? RATIO_MINUS_ONE : RATIO_ONE});
+        else load_lane_row(only[row], lane, '{PLAIN_CONTRACT}, '{RATIO_TINY});
+    end
+    ring_settle();
+    status_read();
+    ring_settle();
+
+    // up and down in every lane, without a forward
+    for (int direction = 0; direction < 2; direction++) begin
+      offer(single[direction], QTY_LARGE);
+      fills_settle();
+      status_read();
+      status_clear('1);
+      status_read();
+      ring_settle();
+    end
+
+    // through each forward, after the same row has stayed inside the range
+    for (int direction = 0; direction < 2; direction++)
+      for (int round = 0; round < 2; round++) begin
+        for (int lane = 0; lane < LANES; lane++)
+          load_inventory(lane, CHAIN_CONTRACT, direction == 0 ? near_top(round ? 3 : 5) : near_bottom(round ? 3 : 5));
+        ring_settle();
+        offer(forward[direction], QTY_STEP);
+        fills_settle();
+        status_read();
+        status_clear('1);
+        ring_settle();
+      end
+
+    // back-to-back updates of one contract over two fills, saturating at update 5 + l in lane l
+    for (int direction = 0; direction < 2; direction++) begin
+      for (int lane = 0; lane < LANES; lane++)
+        load_inventory(lane, CHAIN_CONTRACT, direction == 0 ? near_top(9 + 2 * lane) : near_bottom(9 + 2 * lane));
+      ring_settle();
+      offer(chain_key, direction == 0 ? QTY_STEP : -QTY_STEP);
+      offer(chain_key, direction == 0 ? QTY_STEP : -QTY_STEP);
+      fills_settle();
+      status_read();
+      status_clear('1);
+      ring_settle();
+    end
+
+    // a read or a clear in the cycle of a saturation
+    status_sweep(sweep_key);
+    judge_sweep();
+
+    // a clear of one lane beside a saturation in the next
+    for (int lane = 0; lane < LANES; lane++) begin
+      other = (lane + 1) % LANES;
+      for (int gap = 0; gap < 6; gap++) begin
+        status_clear('1);
+        offer(only[lane], QTY_LARGE);
+        settle();
+        ring_sync();
+        fill_id = fill_count;
+        offer(only[other], QTY_LARGE, gap);
+        id = new_command(1'b1, STATUS_ADDR, {28'(random64()), 4'(1 << lane)});
+        settle();
+        status_read();
+        ring_settle();
+        if (fills.exists(fill_id) && fills[fill_id].dispatch_known &&
+            fills[fill_id].dispatch + 6 - commands[id].entry inside {[2:6]}) beside_hits++;
+      end
+    end
+
+    // the core reset clears the flags, also with saturating fills in flight
+    foreach (single[i]) saturating.push_back(single[i]);
+    foreach (only[i]) saturating.push_back(only[i]);
+    offer(single[0], QTY_LARGE);
+    fills_settle();
+    status_read();
+    ring_settle();
+    pulse_core_reset(32.0);
+    wait_reset_done();
+    settle();
+    status_read();
+    ring_settle();
+    for (int round = 0; round < 3; round++) begin
+      for (int i = 0; i < 60; i++) offer(random_key(saturating), QTY_LARGE);
+      wait_accepted(fill_count + 6 + int'(below(20)));
+      fork pulse_core_reset(32.0 + 7.3 * round); join_none
+      wait_core_state(EDGE_RESET);
+      offers.delete();
+      after_reset();
+      status_read();
+      offer(random_key(saturating), QTY_LARGE);
+      fills_settle();
+      status_read();
+      ring_settle();
+    end
+
+    // a ring reset keeps them
+    for (int round = 0; round < 3; round++) begin
+      status_clear('1);
+      offer(only[round % LANES], QTY_LARGE);
+      offer(only[(round + 2) % LANES], QTY_LARGE);
+      settle();
+      status_read();
+      ring_settle();
+      pulse_ring_reset(32.0 + 5.1 * round);
+      wait_reset_done();
+      push_idle(1);
+      status_read();
+      ring_settle();
+    end
+
+    // reads and clears while fills stream at the full rate
+    for (int round = 0; round < 3; round++) begin
+      status_clear('1);
+      ring_settle();
+      for (int i = 0; i < 250; i++) offer(chance(10) ? random_key(saturating) : quiet_key, QTY_LARGE);
+      while (offers.size() > 10) begin
+        case (below(6))
+          0, 1, 2: ring_command(1'b0, STATUS_ADDR, 32'(random64()), id);
+          3: ring_command(1'b1, STATUS_ADDR, {28'(random64()), 4'(below(16))}, id);
+          default: wait_core(int'(below(20)));
+        endcase
+      end
+      settle();
+      status_read();
+      ring_settle();
+    end
+    $display("status: %0d reads, %0d clears, %0d lane bits judged exactly (%0d ones), %0d left free by a saturation near the read, %0d forwarded saturations, %0d phases of the sweep, %0d clears beside a saturation",
+             status_reads, status_clears, status_known, status_known_ones, status_rising, saturations_forwarded,
+             sweep_classes, beside_hits);
+  endtask
+
   // CORE CLOCK STOPPED
   // The core clock stops while the ring goes on loading commands, as before the core PLL locks.
   int stop_positions [8];
@@ -3187,8 +3688,21 @@
              stop_waiting_reset, stop_ring_dropped);
   endtask
 
+  // A run may name several tests, separated by commas, which run one after the other. Sign-off
+  // allows twelve runs, so the STATUS test shares a run.
+  string tests [$];
+
+  function automatic void split_tests();
+    int start = 0;
+    for (int i = 0; i <= test_name.len(); i++)
+      if (i == test_name.len() || test_name[i] == ",") begin
+        tests.push_back(test_name.substr(start, i - 1));
+        start = i + 1;
+      end
+  endfunction
+
   task automatic run_test();
-    case (test_name)
+    foreach (tests[t]) case (tests[t])
       "workload": test_workload();
       "hazard": test_hazard();
       "arith": test_arith();
@@ -3201,7 +3715,8 @@
       "random": test_random();
       "model_cases": test_model_cases();
       "clock_stop": test_clock_stop();
-      default: fail($sformatf("unknown test %s", test_name));
+      "status": test_status();
+      default: fail($sformatf("unknown test %s", tests[t]));
     endcase
   endtask
 
@@ -3213,6 +3728,7 @@
     if ($value$plusargs("seed=%d", seed)) seed_state = seed_state ^ (seed * 64'h2545_f491_4f6c_dd1d);
     if (seed_state == 0) seed_state = 1;
     void'($value$plusargs("test=%s", test_name));
+    split_tests();
     trace_commands = $test$plusargs("trace_commands");
     void'($value$plusargs("max_errors=%d", max_errors));
     for (int i = 0; i < 8; i++) md_sent_valid[i] = 1'b0;
@@ -3237,9 +3753,10 @@
 
   // Each run must have done what it is there for.
   function automatic void expect_activity();
-    int fills_needed = test_name inside {"ring", "mdata", "model_cases"} ? 0 : 1000;
+    int fills_needed = 0;
+    foreach (tests[t]) if (!(tests[t] inside {"ring", "mdata", "model_cases"})) fills_needed = 1000;
     if (records_checked < fills_needed) fail($sformatf("only %0d records checked", records_checked));
-    case (test_name)
+    foreach (tests[t]) case (tests[t])
       "workload": begin
         if (limit_changes_seen < 4) fail($sformatf("only %0d limit changes seen in records", limit_changes_seen));
         if (md_words < 1000) fail($sformatf("only %0d market-data words", md_words));
@@ -3260,6 +3777,18 @@
           fail($sformatf("only %0d RESET answers behind a waiting response and %0d commands dropped by a ring reset",
                          stop_waiting_reset, stop_ring_dropped));
       end
+      "status": begin
+        for (int lane = 0; lane < LANES; lane++)
+          if (saturations_seen[lane][0] == 0 || saturations_seen[lane][1] == 0)
+            fail($sformatf("lane %0d saturated %0d times up and %0d times down", lane, saturations_seen[lane][0],
+                           saturations_seen[lane][1]));
+        if (saturations_forwarded < 2 * LANES || sweep_classes == 0 || beside_hits < LANES)
+          fail($sformatf("only %0d forwarded saturations, %0d phases of the sweep and %0d clears beside a saturation",
+                         saturations_forwarded, sweep_classes, beside_hits));
+        if (status_known < 400 || status_known_ones < 100 || status_rising < 20 || status_clears < 50)
+          fail($sformatf("only %0d STATUS lane bits judged (%0d ones), %0d left free and %0d clears", status_known,
+                         status_known_ones, status_rising, status_clears));
+      end
       "model_cases": if (case_ok == 0 || case_refused == 0 || case_marked == 0 || case_edge_hits == 0 ||
                          case_waiting_hits == 0)
         fail("a protocol model case was never reached");
@@ -3270,6 +3799,7 @@
   function automatic void finish_test();
     expect_activity();
     if (pending.size() > 0) fail($sformatf("%0d bank commands never placed", pending.size()));
+    if (flags_ops.size() > 0) fail($sformatf("%0d STATUS commands or core resets never judged", flags_ops.size()));
     $display("test %s: %0d fills, %0d records (%0d exact), %0d responses, %0d BUSY, %0d RESET, %0d words forwarded, %0d market-data words, %0d limit changes",
              test_name, fill_count, records_checked, records_exact, responses, busy_answers, reset_answers, forwarded, md_words,
              limit_changes_seen);
