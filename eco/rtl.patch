--- a/rtl/config_unit.sv
+++ b/rtl/config_unit.sv
@@ -27,12 +27,16 @@
   output logic [1:0]           cfg_select,
   output logic [31:0]          cfg_wdata,
   input  logic [32*LANES-1:0]  cfg_rdata,
-  output logic [6:0]           limit
+  output logic [6:0]           limit,
+  // saturation status
+  input  logic [LANES-1:0]     saturated,
+  output logic [LANES-1:0]     status_clear
 );
 
   localparam logic [1:0] STATUS_OK = 2'd0;
   localparam logic [1:0] STATUS_ADDRESS = 2'd3;
   localparam logic [3:0] LANE_COUNT = 4'(LANES);
+  localparam logic [3:0] LAYOUT_REVISION = 4'd1;
 
   typedef enum logic [2:0] {
     IDLE,
@@ -75,12 +79,14 @@
   logic             is_bank;
   logic             is_limit;
   logic             is_info;
+  logic             is_status;
   logic             is_memory;
 
   assign is_hedge = (cmd_addr[13:12] == 2'b00) & ({2'b00, cmd_addr[11:10]} < LANE_COUNT);
   assign is_bank = (cmd_addr[13:10] == 4'b0100) & ({2'b00, cmd_addr[9:8]} < LANE_COUNT) & (cmd_addr[1:0] != 2'd3);
   assign is_limit = (cmd_addr == 14'h2000);
   assign is_info = (cmd_addr == 14'h2001);
+  assign is_status = (cmd_addr == 14'h2002);
   assign is_memory = is_hedge | is_bank;
   assign lane = is_hedge ? cmd_addr[11:10] : cmd_addr[9:8];
 
@@ -148,7 +154,7 @@
             hold_q <= 1'b1;
             state_q <= DRAIN;
           end else begin
-            status_q <= (is_limit | (is_info & ~cmd_write)) ? STATUS_OK : STATUS_ADDRESS;
+            status_q <= (is_limit | is_status | (is_info & ~cmd_write)) ? STATUS_OK : STATUS_ADDRESS;
             state_q <= RESPOND;
           end
         end
@@ -210,8 +216,10 @@
       if (is_limit && !cmd_write) begin
         value_d = {25'd0, limit};
       end else if (is_info && !cmd_write) begin
-        value_d = {18'd0, RING_NODE, 4'd0, LANE_COUNT};
-      end else if (!is_limit) begin
+        value_d = {12'd0, LAYOUT_REVISION, 2'd0, RING_NODE, 4'd0, LANE_COUNT};
+      end else if (is_status && !cmd_write) begin
+        value_d = 32'(saturated);
+      end else if (!is_limit && !is_status) begin
         value_d = 32'd0;
       end
     end else if (finish) begin
@@ -262,4 +270,8 @@
 
   assign limit = limit_q;
 
+  // SATURATION STATUS
+  // Write one to clear. A command abandoned by a ring reset clears nothing.
+  assign status_clear = ((state_q == DECODE) & is_status & cmd_write & ~clear) ? cmd_value[LANES-1:0] : '0;
+
 endmodule
--- a/rtl/lane.sv
+++ b/rtl/lane.sv
@@ -21,6 +21,9 @@
   input  logic [31:0]  cfg_wdata,
   output logic [31:0]  cfg_rdata,
 
+  input  logic         sat_clear,
+  output logic         saturated,
+
   output logic         busy,
   output logic         rec_valid,
   output logic [31:0]  rec_data
@@ -346,6 +349,28 @@
     acc_q     <= {rd_q[63:48], accumulate_sat};
   end
 
+  // SATURATION STATUS
+  // Nothing goes in front of the raw registers, because the test ends the accumulate loop. The
+  // flag follows one edge later, and a saturation in the cycle of a clear wins.
+  logic sat_high_q;  // the add of this edge saturated up
+  logic sat_low_q;   // the add of this edge saturated down
+  logic sat_flag_q;
+
+  always_ff @(posedge core_clk) begin
+    sat_high_q <= accumulate_sum[48:47] == 2'b01;
+    sat_low_q  <= accumulate_sum[48:47] == 2'b10;
+  end
+
+  always_ff @(posedge core_clk) begin
+    if (rst) begin
+      sat_flag_q <= 1'b0;
+    end else begin
+      sat_flag_q <= ((sat_high_q || sat_low_q) && s3_valid) || (sat_flag_q && !sat_clear);
+    end
+  end
+
+  assign saturated = sat_flag_q;
+
   // STAGE 4: ROUND INVENTORY
   // Half to even: add one half, and on an exact tie clear the low bit.
   logic               s4_clk;
--- a/rtl/skew_engine.sv
+++ b/rtl/skew_engine.sv
@@ -123,6 +123,8 @@
   logic [31:0]           cfg_wdata;
   logic [32*LANES-1:0]   cfg_rdata;
   logic [LANES-1:0]      lanes_busy;
+  logic [LANES-1:0]      saturated;
+  logic [LANES-1:0]      status_clear;
   logic [LANES-1:0]      rec_valid;
   logic [32*LANES-1:0]   rec_data;
 
@@ -146,6 +148,8 @@
       .cfg_select     (cfg_select),
       .cfg_wdata      (cfg_wdata),
       .cfg_rdata      (cfg_rdata[32*l +: 32]),
+      .sat_clear      (status_clear[l]),
+      .saturated      (saturated[l]),
       .busy           (lanes_busy[l]),
       .rec_valid      (rec_valid[l]),
       .rec_data       (rec_data[32*l +: 32])
@@ -264,7 +268,9 @@
     .cfg_select     (cfg_select),
     .cfg_wdata      (cfg_wdata),
     .cfg_rdata      (cfg_rdata),
-    .limit          (limit)
+    .limit          (limit),
+    .saturated      (saturated),
+    .status_clear   (status_clear)
   );
 
   // Scan chains are stitched after placement
