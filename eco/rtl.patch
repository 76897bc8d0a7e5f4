--- a/rtl/config_cdc.sv
+++ b/rtl/config_cdc.sv
@@ -4,6 +4,7 @@
   input  logic        core_clk,
   input  logic        core_rst,
   input  logic        ring_rst_core,
+  output logic        core_missed,
   input  logic        cmd_pop,
   output logic [46:0] cmd_rdata,
   output logic        cmd_empty,
@@ -43,6 +44,12 @@
   logic [2:0] rsp_rgray_q;
   logic [2:0] rsp_rgray_core;
 
+  // RESET ACKNOWLEDGEMENTS
+  logic core_ack_q;     // core domain in reset
+  logic clear_ack_q;    // core side clearing
+  logic wait_unseen_q;  // core side waits for a ring flag not yet seen high
+  logic ring_missed_core;
+
   // RING SIDE CLEAR
   logic rst_any_ring;
   logic clear_ring_q;
@@ -50,8 +57,70 @@
 
   assign rst_any_ring = ring_rst | core_rst_ring;
 
+  // MISSED RESETS
+  // ring_clk never stops, so the ring domain sees every reset. A reset during
+  // which the core domain was never seen in reset (or clearing) was missed
+  // while core_clk was stopped. The ring domain then asks the core domain to
+  // act on it, and holds the request until the core domain is seen to do so.
+  logic core_ack_ring;
+  logic clear_ack_ring;
+  logic wait_unseen_ring;
+  logic core_active_q;
+  logic core_covered_q;
+  logic core_missed_q;
+  logic ring_active_q;
+  logic ring_covered_q;
+  logic ring_missed_q;
+  logic core_ack_prev_q;
+  logic clear_ack_prev_q;
+
+  sync_2ff #(.WIDTH(1)) u_core_ack_sync (
+    .clk (ring_clk),
+    .d   (core_ack_q),
+    .q   (core_ack_ring)
+  );
+
+  sync_2ff #(.WIDTH(1)) u_clear_ack_sync (
+    .clk (ring_clk),
+    .d   (clear_ack_q),
+    .q   (clear_ack_ring)
+  );
+
+  sync_2ff #(.WIDTH(1)) u_wait_sync (
+    .clk (ring_clk),
+    .d   (wait_unseen_q),
+    .q   (wait_unseen_ring)
+  );
+
+  logic core_missed_next;
+  logic ring_missed_next;
+
+  // Only an acknowledgement that rises during the view covers it. One that is
+  // already high may be left over from before a clock stop, since the ring
+  // domain sees the core domain leave reset up to three ring edges late. A
+  // request is raised only when the acknowledgement has been low for two
+  // edges, which also gives these registers known values after power-up.
+  assign core_missed_next = ~core_ack_ring & (core_missed_q | (core_active_q & ~core_rst_ring & ~core_covered_q & ~core_ack_prev_q));
+  assign ring_missed_next = ~clear_ack_ring & (ring_missed_q | (ring_active_q & ~ring_rst & ~ring_covered_q & ~clear_ack_prev_q));
+
   always_ff @(posedge ring_clk) begin
-    clear_ring_q <= rst_any_ring;
+    core_ack_prev_q <= core_ack_ring;
+    core_active_q <= core_rst_ring;
+    core_covered_q <= core_rst_ring & (core_covered_q | (core_ack_ring & ~core_ack_prev_q));
+    core_missed_q <= core_missed_next;
+    clear_ack_prev_q <= clear_ack_ring;
+    ring_active_q <= ring_rst;
+    ring_covered_q <= ring_rst & (ring_covered_q | (clear_ack_ring & ~clear_ack_prev_q));
+    ring_missed_q <= ring_missed_next;
+  end
+
+  // The flag also stays up while a request is open, and while the core side
+  // waits for a flag that it has not yet seen high, which it would otherwise
+  // never see when the flag rose and fell during a clock stop. It rises with
+  // a request and falls one edge after it, so the core side sees it high once
+  // its own reset has ended.
+  always_ff @(posedge ring_clk) begin
+    clear_ring_q <= rst_any_ring | core_missed_next | core_missed_q | ring_missed_next | ring_missed_q | wait_unseen_ring;
   end
 
   // Flags go safe on the unregistered reset. A reset of either domain changes
@@ -68,7 +137,19 @@
   logic ring_clear_seen_q;
   logic clear_wait_q;
 
-  assign rst_any_core = core_rst | ring_rst_core;
+  sync_2ff #(.WIDTH(1)) u_core_missed_sync (
+    .clk (core_clk),
+    .d   (core_missed_q),
+    .q   (core_missed)
+  );
+
+  sync_2ff #(.WIDTH(1)) u_ring_missed_sync (
+    .clk (core_clk),
+    .d   (ring_missed_q),
+    .q   (ring_missed_core)
+  );
+
+  assign rst_any_core = core_rst | ring_rst_core | ring_missed_core;
 
   sync_2ff #(.WIDTH(1)) u_clear_sync (
     .clk (core_clk),
@@ -92,7 +173,16 @@
     end
   end
 
-  assign core_clear = rst_any_core | clear_wait_q;
+  // The ring side's flag also holds the core side, so that after a clock stop
+  // the core side stops before the ring domain's request arrives. With both
+  // clocks running the flag is high only inside the wait above.
+  assign core_clear = rst_any_core | clear_wait_q | ring_clear_core;
+
+  always_ff @(posedge core_clk) begin
+    core_ack_q <= core_rst;
+    clear_ack_q <= rst_any_core;
+    wait_unseen_q <= clear_wait_q & ~rst_any_core & ~ring_clear_seen_q & ~ring_clear_core;
+  end
 
   // COMMAND FIFO WRITE (ring)
   logic        cmd_write;
--- a/rtl/skew_engine.sv
+++ b/rtl/skew_engine.sv
@@ -32,7 +32,9 @@
 );
 
   // RESET SYNCHRONIZERS
-  logic core_rst;       // core reset in the core domain
+  logic core_rst;       // core reset in the core domain, own or caught by the ring domain
+  logic core_rst_sync;  // core reset through the core domain's own synchronizer
+  logic core_missed;    // core reset that only the ring domain saw
   logic ring_rst;       // ring reset in the ring domain
   logic ring_rst_core;  // ring reset seen by the core domain
   logic core_rst_ring;  // core reset seen by the ring domain
@@ -40,9 +42,13 @@
   reset_sync u_core_rst (
     .clk         (core_clk),
     .rst_n_async (core_rst_n),
-    .rst         (core_rst)
+    .rst         (core_rst_sync)
   );
 
+  // A core reset given while core_clk is stopped reaches the core domain
+  // only through the ring domain.
+  assign core_rst = core_rst_sync | core_missed;
+
   reset_sync u_ring_rst (
     .clk         (ring_clk),
     .rst_n_async (ring_rst_n),
@@ -211,6 +217,7 @@
     .core_clk      (core_clk),
     .core_rst      (core_rst),
     .ring_rst_core (ring_rst_core),
+    .core_missed   (core_missed),
     .cmd_pop       (core_cmd_pop),
     .cmd_rdata     (core_cmd_data),
     .cmd_empty     (core_cmd_empty),
