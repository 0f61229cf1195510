diff --git a/rtl/dcmp_lane.sv b/rtl/dcmp_lane.sv
index e7445c6..12edcbb 100644
--- a/rtl/dcmp_lane.sv
+++ b/rtl/dcmp_lane.sv
@@ -247,13 +247,26 @@ module dcmp_lane
     .full       (retry_full)
   );
 
+  // Dispatcher hold. The entry threshold rounds up, so the hold never starts below three quarters, and
+  // op_ready is gated by the hold's next value, so both change at one edge.
+  localparam int DEFER_HOLD_ENTER = (3 * DEFER_DEPTH + 3) / 4;
+  localparam int DEFER_HOLD_LEAVE = DEFER_DEPTH / 2;
+
+  logic defer_hold;
+  logic defer_hold_next;
+
+  assign defer_hold_next = defer_count >= DEFER_COUNT_W'(DEFER_HOLD_ENTER)
+                        || (defer_hold && defer_count > DEFER_COUNT_W'(DEFER_HOLD_LEAVE));
+
   // The input and decode registers always move on, so the FIFO alone keeps room for every op that the
   // credit window lets through.
   always_ff @(posedge clk) begin
     if (!reset_n) begin
       op_ready <= 1'b0;
+      defer_hold <= 1'b0;
     end else begin
-      op_ready <= 32'(fifo_count) + 32'(op_in_valid) + 32'(decode_valid) <= OP_READY_LIMIT;
+      op_ready <= !defer_hold_next && 32'(fifo_count) + 32'(op_in_valid) + 32'(decode_valid) <= OP_READY_LIMIT;
+      defer_hold <= defer_hold_next;
     end
   end
 
@@ -369,11 +382,12 @@ module dcmp_lane
     assign dispatch_request = writer_request[0] && writer_index[0][1:0] == 2'(b);
     assign serve_request = serve_request_valid && serve_request_index[1:0] == 2'(b);
     assign retry_request = writer_request[1] && writer_index[1][1:0] == 2'(b);
-    assign serve_blocked[b] = drain_request || dispatch_request;
+    assign serve_blocked[b] = drain_request || (defer_hold ? retry_request : dispatch_request);
 
     dcmp_lane_bank_port u_port (
       .clk              (clk),
       .rst_n            (reset_n),
+      .defer_hold       (defer_hold),
       .drain_request    (drain_request),
       .drain_word       (drain_in_index[LOCAL_INDEX_W-1:2]),
       .dispatch_request (dispatch_request),
diff --git a/rtl/dcmp_lane_bank_arbiter.sv b/rtl/dcmp_lane_bank_arbiter.sv
index 598d0c6..d199763 100644
--- a/rtl/dcmp_lane_bank_arbiter.sv
+++ b/rtl/dcmp_lane_bank_arbiter.sv
@@ -1,7 +1,9 @@
-// Bank port arbiter: drain read, dispatcher write, remote read, deferred write, in that order
+// Bank port arbiter: drain read, dispatcher write, remote read, deferred write, in that order, and
+// during a dispatcher hold drain read, deferred write, remote read, dispatcher write
 module dcmp_lane_bank_arbiter (
   input  logic clk,
   input  logic rst_n,
+  input  logic defer_hold,
 
   input  logic drain_request,
   input  logic dispatch_request,
@@ -19,9 +21,9 @@ module dcmp_lane_bank_arbiter (
 );
 
   assign drain_grant = drain_request;
-  assign dispatch_grant = dispatch_request && !drain_request;
-  assign serve_grant = serve_request && !drain_request && !dispatch_request;
-  assign retry_grant = retry_request && !drain_request && !dispatch_request && !serve_request;
+  assign dispatch_grant = dispatch_request && !drain_request && (!defer_hold || !(serve_request || retry_request));
+  assign serve_grant = serve_request && !drain_request && (defer_hold ? !retry_request : !dispatch_request);
+  assign retry_grant = retry_request && !drain_request && (defer_hold || !(dispatch_request || serve_request));
 
   assign enable = drain_request || dispatch_request || serve_request || retry_request;
   assign write = (dispatch_grant && dispatch_write) || (retry_grant && retry_write);
diff --git a/rtl/dcmp_lane_bank_port.sv b/rtl/dcmp_lane_bank_port.sv
index da82f5d..74a7433 100644
--- a/rtl/dcmp_lane_bank_port.sv
+++ b/rtl/dcmp_lane_bank_port.sv
@@ -4,6 +4,7 @@ module dcmp_lane_bank_port
 (
   input  logic                   clk,
   input  logic                   rst_n,
+  input  logic                   defer_hold,
 
   // requests for this bank, highest priority first
   input  logic                   drain_request,
@@ -34,6 +35,7 @@ module dcmp_lane_bank_port
   dcmp_lane_bank_arbiter u_arbiter (
     .clk              (clk),
     .rst_n            (rst_n),
+    .defer_hold       (defer_hold),
     .drain_request    (drain_request),
     .dispatch_request (dispatch_request),
     .dispatch_write   (dispatch_write),
