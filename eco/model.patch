--- a/model/skew_model.sv
+++ b/model/skew_model.sv
@@ -19,7 +19,9 @@
   localparam logic [13:0] INVENTORY_BASE = 14'h1000;
   localparam logic [13:0] LIMIT_ADDR = 14'h2000;
   localparam logic [13:0] INFO_ADDR = 14'h2001;
-  localparam logic [31:0] INFO_VALUE = 32'(LANES) | (32'(RING_NODE) << 8);
+  localparam logic [13:0] STATUS_ADDR = 14'h2002;
+  localparam int LAYOUT_REVISION = 1;
+  localparam logic [31:0] INFO_VALUE = 32'(LANES) | (32'(RING_NODE) << 8) | (32'(LAYOUT_REVISION) << 16);
 
   typedef struct packed {
     logic resp;
@@ -37,7 +39,8 @@
     REGION_INV_HI,
     REGION_GAIN,
     REGION_LIMIT,
-    REGION_INFO
+    REGION_INFO,
+    REGION_STATUS
   } region_e;
 
   typedef struct {
@@ -94,6 +97,8 @@
       place.region = REGION_LIMIT;
     end else if (addr == INFO_ADDR) begin
       place.region = REGION_INFO;
+    end else if (addr == STATUS_ADDR) begin
+      place.region = REGION_STATUS;
     end
     return place;
   endfunction
@@ -159,6 +164,14 @@
     return 48'(saturate(sum, 48));
   endfunction
 
+  // 1 when the sum saturates up, -1 when it saturates down, else 0
+  function automatic int saturation(logic [47:0] inventory, logic [23:0] qty, logic [17:0] ratio);
+    longint product = longint'($signed(qty)) * longint'($signed(ratio));
+    longint sum = longint'($signed(inventory)) + product;
+    if (sum != saturate(sum, 48)) return sum > 0 ? 1 : -1;
+    return 0;
+  endfunction
+
   function automatic longint position(logic [47:0] inventory);
     return saturate(round_even(longint'($signed(inventory)), 16), 24);
   endfunction
@@ -418,5 +431,72 @@
       return "";
     endfunction
   endclass
+
+  // SATURATION FLAGS
+  // One flag a lane, set by every accumulate that saturates and cleared by a write of one or by
+  // the core reset. A ring reset leaves the flags alone. A flag is open where a saturation or a
+  // clear may or may not have taken effect, until a read settles it.
+  class status_state;
+    bit flag [LANES];
+    bit open [LANES];
+
+    function new();
+      core_reset();
+    endfunction
+
+    function void core_reset();
+      for (int lane = 0; lane < LANES; lane++) begin
+        flag[lane] = 1'b0;
+        open[lane] = 1'b0;
+      end
+    endfunction
+
+    function void saturated(int lane);
+      flag[lane] = 1'b1;
+      open[lane] = 1'b0;
+    endfunction
+
+    function void maybe_saturated(int lane);
+      if (!flag[lane]) open[lane] = 1'b1;
+    endfunction
+
+    function void clear(logic [31:0] data);
+      for (int lane = 0; lane < LANES; lane++)
+        if (data[lane]) begin
+          flag[lane] = 1'b0;
+          open[lane] = 1'b0;
+        end
+    endfunction
+
+    function void maybe_clear(logic [31:0] data);
+      for (int lane = 0; lane < LANES; lane++)
+        if (data[lane] && flag[lane]) begin
+          flag[lane] = 1'b0;
+          open[lane] = 1'b1;
+        end
+    endfunction
+
+    // Checks a read. A lane in rising may have had a saturation before the read that the flags do
+    // not hold yet, so a 1 there is allowed and teaches nothing. Returns an empty string when the
+    // value is possible.
+    function string check_read(logic [31:0] data, logic [LANES-1:0] rising);
+      string message = "";
+      if ((data >> LANES) != 0) return $sformatf("STATUS reads %h, bits above the lanes set", data);
+      for (int lane = 0; lane < LANES; lane++) begin
+        if (open[lane]) begin
+          if (!rising[lane] || !data[lane]) begin
+            flag[lane] = data[lane];
+            open[lane] = 1'b0;
+          end
+        end else if (flag[lane] && !data[lane]) begin
+          message = {message, $sformatf(" lane %0d reads 0 after a saturation;", lane)};
+        end else if (!flag[lane] && data[lane] && !rising[lane]) begin
+          message = {message, $sformatf(" lane %0d reads 1 with no saturation since its clear;", lane)};
+        end
+      end
+      if (message != "") return $sformatf("STATUS reads %h:%s", data, message);
+      return "";
+    endfunction
+  endclass
 
 endpackage
