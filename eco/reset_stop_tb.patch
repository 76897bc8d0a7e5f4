--- a/tests/reset_stop_tb.sv
+++ b/tests/reset_stop_tb.sv
@@ -60,6 +60,11 @@
   localparam logic [17:0] RATIO = 18'h10000;
   localparam logic [15:0] OLD_GAIN = 16'h4000;
   localparam logic [15:0] NEW_GAIN = 16'h6000;
+  localparam int TOP_KEY = 12;
+  localparam int TOP_TARGET = 7;
+  localparam logic [15:0] TOP_GAIN = 16'h2000;
+  localparam logic [47:0] TOP_VALUE = 48'h7fff_ff00_0000;
+  localparam logic [23:0] TOP_QTY = 24'h400000;
   localparam int SPARE_KEY = 200;
   localparam logic [13:0] SPARE_ADDR = 14'(1024 * (LANES - 1) + 4 * SPARE_KEY + 2);
 
@@ -319,6 +324,8 @@
   int reset_queued = 0;
   int dropped = 0;
   int reads_checked = 0;
+  int status_cleared = 0;
+  int status_kept = 0;
   int records_checked = 0;
   int fills_lost = 0;
 
@@ -673,6 +680,10 @@
   // is open.
   logic [6:0] limit_value = '0;
   logic [6:0] limit_before = '0;
+  bit status_value = 1'b0;
+  bit status_before = 1'b0;
+  bit missed_since_saturation = 1'b0;
+  bit ring_since_saturation = 1'b0;
   real limit_since = 0.0;
   real limit_reset = -1.0;
   logic [31:0] spare_value = '0;
@@ -724,6 +735,10 @@
         values.push_back(spare_value);
         open_writes(SPARE_ADDR, spare_since, head, values);
       end
+      STATUS_ADDR: begin
+        values.push_back({31'd0, status_value});
+        if (limit_reset >= 0.0 && head < limit_reset + 4.0 * RING_PERIOD) values.push_back({31'd0, status_before});
+      end
       default: return;
     endcase
     foreach (values[i]) begin
@@ -734,6 +749,9 @@
         end else if (commands[id].addr == SPARE_ADDR) begin
           spare_value = data;
           spare_since = head;
+        end else if (commands[id].addr == STATUS_ADDR) begin
+          if (!data[0] && missed_since_saturation) status_cleared++;
+          if (data[0] && ring_since_saturation) status_kept++;
         end
         return;
       end
@@ -750,8 +768,8 @@
 
   offer_t offers [$];
   logic [31:0] expected_records [$];
-  logic [47:0] inventory [2];
-  bit inventory_known [2];
+  logic [47:0] inventory [3];
+  bit inventory_known [3];
   int core_low = 0;
   int core_high = 0;
   int last_low = 0;
@@ -772,6 +790,7 @@
       if (pulses[i].ring || pulses[i].rise < stop_begin[stop] || pulses[i].rise >= stop_end[stop]) continue;
       pulse_in_last_stop = 1'b1;
       if (pulse_missed(i)) missed_in_last_stop = 1'b1;
+      if (pulse_missed(i)) missed_since_saturation = 1'b1;
     end
   endfunction
 
@@ -812,9 +831,9 @@
   end
 
   function automatic void register_fill(offer_t offer);
-    int which = offer.key == OLD_KEY ? 0 : 1;
-    int target = which == 0 ? OLD_TARGET : NEW_TARGET;
-    logic [15:0] gain = which == 0 ? OLD_GAIN : NEW_GAIN;
+    int which = offer.key == OLD_KEY ? 0 : offer.key == NEW_KEY ? 1 : 2;
+    int target = which == 0 ? OLD_TARGET : which == 1 ? NEW_TARGET : TOP_TARGET;
+    logic [15:0] gain = which == 0 ? OLD_GAIN : which == 1 ? NEW_GAIN : TOP_GAIN;
     if (!inventory_known[which]) fail($sformatf("bench: fill on key %0d with its inventory unknown", offer.key));
     inventory[which] = accumulate(inventory[which], offer.qty, RATIO);
     expected_records.push_back(record(target, inventory[which], gain, int'(fill_limit)));
@@ -825,7 +844,8 @@
     foreach (expected_records[i]) begin
       fills_lost++;
       if (expected_records[i][31:24] == 8'(OLD_TARGET)) inventory_known[0] = 1'b0;
-      else inventory_known[1] = 1'b0;
+      else if (expected_records[i][31:24] == 8'(NEW_TARGET)) inventory_known[1] = 1'b0;
+      else inventory_known[2] = 1'b0;
     end
     expected_records.delete();
   endfunction
@@ -901,8 +921,11 @@
       limit_since = $realtime;
       limit_reset = $realtime;
       fill_limit = '0;
+      status_before = status_value;
+      status_value = 1'b0;
     end
     if (ring) begin
+      ring_since_saturation = 1'b1;
       ring_rst_n = 1'b0;
       note("ring_rst_n falls");
       pulses.push_back('{1'b1, $realtime, FAR, core_edge, 0});
@@ -1035,20 +1058,24 @@
     setup_commands.delete();
   endtask
 
-  // Rows OLD_KEY and NEW_KEY have one entry, in lane 0 slot 0, and every other slot is empty.
+  // Rows OLD_KEY, NEW_KEY and TOP_KEY have one entry, in lane 0 slot 0, and every other slot is
+  // empty.
   task automatic load_rows();
     for (int lane = 0; lane < LANES; lane++)
       for (int slot = 0; slot < SLOTS; slot++) begin
         put(1'b1, hedge_addr(lane, OLD_KEY, slot), lane == 0 && slot == 0 ? hedge_word(1'b1, OLD_TARGET) : 32'd0);
         put(1'b1, hedge_addr(lane, NEW_KEY, slot), lane == 0 && slot == 0 ? hedge_word(1'b1, NEW_TARGET) : 32'd0);
+        put(1'b1, hedge_addr(lane, TOP_KEY, slot), lane == 0 && slot == 0 ? hedge_word(1'b1, TOP_TARGET) : 32'd0);
       end
     put(1'b1, inventory_addr(0, OLD_TARGET, 2), {16'd0, OLD_GAIN});
     put(1'b1, inventory_addr(0, NEW_TARGET, 2), {16'd0, NEW_GAIN});
+    put(1'b1, inventory_addr(0, TOP_TARGET, 2), {16'd0, TOP_GAIN});
     put(1'b0, INFO_ADDR, 32'd0);
     setup_done();
   endtask
 
-  // Known inventories, LIMIT and spare entry, with the clock running and no reset near.
+  // Known inventories, LIMIT and spare entry, and lane 0's saturation flag set, with the clock
+  // running and no reset near.
   task automatic prepare_round();
     logic [47:0] value;
     for (int which = 0; which < 2; which++) begin
@@ -1058,9 +1085,20 @@
       inventory[which] = value;
       inventory_known[which] = 1'b1;
     end
+    put(1'b1, inventory_addr(0, TOP_TARGET, 0), TOP_VALUE[31:0]);
+    put(1'b1, inventory_addr(0, TOP_TARGET, 1), {16'd0, TOP_VALUE[47:32]});
+    inventory[2] = TOP_VALUE;
+    inventory_known[2] = 1'b1;
     put(1'b1, LIMIT_ADDR, 32'(1 + below(126)));
     put(1'b1, SPARE_ADDR, 32'(random64()));
     setup_done();
+    offers.push_back('{TOP_KEY, TOP_QTY});
+    wait_records();
+    status_value = 1'b1;
+    missed_since_saturation = 1'b0;
+    ring_since_saturation = 1'b0;
+    put(1'b0, STATUS_ADDR, 32'(random64()));
+    setup_done();
   endtask
 
   // Reads the state back once the bound has passed, then uses LIMIT and fills.
@@ -1069,6 +1107,7 @@
     void'(send(1'b0, SPARE_ADDR, 32'(random64())));
     push_idle(below(2));
     void'(send(1'b0, INFO_ADDR, 32'(random64())));
+    void'(send(1'b0, STATUS_ADDR, 32'(random64())));
     settle();
     void'(send(1'b1, LIMIT_ADDR, 32'(random64())));
     settle();
@@ -1306,6 +1345,12 @@
       "both_stop": if (dropped < 8) fail($sformatf("only %0d commands dropped", dropped));
       default: ;
     endcase
+    case (test_name)
+      "core_stop", "both_stop": if (status_cleared < 4)
+        fail($sformatf("only %0d saturation flags seen cleared by a missed core reset", status_cleared));
+      "ring_stop": if (status_kept < 8) fail($sformatf("only %0d saturation flags seen kept through a ring reset", status_kept));
+      default: ;
+    endcase
   endfunction
 
   initial begin : main
@@ -1339,6 +1384,8 @@
     $display("test %s: %0d responses, %0d RESET in own slots (%0d required, %0d after a release in a stop), %0d RESET from the queue, %0d BUSY, %0d dropped, %0d forwarded (%0d stopped), %0d reads, %0d records, %0d fills lost",
              test_name, responses, reset_refusals, reset_refusals_sure, reset_refusals_extended, reset_queued,
              busy_answers, dropped, forwarded, forwarded_stopped, reads_checked, records_checked, fills_lost);
+    $display("saturation flag: %0d reads cleared by a missed core reset, %0d kept through a ring reset", status_cleared,
+             status_kept);
     if (errors == 0) $display("BENCH PASS");
     else $display("BENCH FAIL (%0d errors)", errors);
     $finish;
