diff --git a/rtl/dcmp_lane.sv b/rtl/dcmp_lane.sv
index e7445c6..3cb4840 100644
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
@@ -488,6 +502,10 @@ module dcmp_lane
   );
 
   // checks
+  // The flow's synthesis defines SYNTHESIS, so neither the checks nor the revision B checker reach the
+  // netlist. Other Yosys reads keep the checker but drop it once its assertions are ignored, as it
+  // drives nothing.
+`ifndef SYNTHESIS
   always_ff @(posedge clk) begin
     if (reset_n) begin
       assert (!(writer_merging == 2'b11 && writer_index[0] == writer_index[1]))
@@ -501,4 +519,31 @@ module dcmp_lane
     end
   end
 
+  dcmp_lane_eco_checker u_eco_checker (
+    .clk               (clk),
+    .reset_n           (reset_n),
+    .defer_count       (defer_count),
+    .defer_hold        (defer_hold),
+    .op_ready          (op_ready),
+    .fifo_count        (fifo_count),
+    .op_in_valid       (op_in_valid),
+    .decode_valid      (decode_valid),
+    .dispatch_request  (writer_request[0]),
+    .dispatch_bank     (writer_index[0][1:0]),
+    .dispatch_granted  (writer_grant[0]),
+    .remote_request    (serve_request_valid),
+    .remote_bank       (serve_request_index[1:0]),
+    .remote_granted    (serve_granted),
+    .retry_request     (writer_request[1]),
+    .retry_bank        (writer_index[1][1:0]),
+    .retry_granted     (writer_grant[1]),
+    .drain_request     (drain_in_valid),
+    .drain_bank        (drain_in_index[1:0]),
+    .serve_valid       (serve_valid),
+    .serve_tag         (serve_tag),
+    .serve_rvalid      (serve_rvalid),
+    .serve_rtag        (serve_rtag)
+  );
+`endif
+
 endmodule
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
diff --git a/rtl/dcmp_lane_eco_checker.sv b/rtl/dcmp_lane_eco_checker.sv
new file mode 100644
index 0000000..b091be1
--- /dev/null
+++ b/rtl/dcmp_lane_eco_checker.sv
@@ -0,0 +1,149 @@
+// Revision B rules of one lane, checked at the signals that the lane already has
+module dcmp_lane_eco_checker
+  import dcmp_pkg::*;
+(
+  input  logic                                 clk,
+  input  logic                                 reset_n,
+
+  // hold and credit
+  input  logic [DEFER_COUNT_W-1:0]             defer_count,
+  input  logic                                 defer_hold,
+  input  logic                                 op_ready,
+  input  logic [$clog2(OP_FIFO_DEPTH + 1)-1:0] fifo_count,
+  input  logic                                 op_in_valid,
+  input  logic                                 decode_valid,
+
+  // requests at the bank ports, each with its bank and whether one of the ports granted it
+  input  logic                                 dispatch_request,
+  input  logic [1:0]                           dispatch_bank,
+  input  logic                                 dispatch_granted,
+  input  logic                                 remote_request,
+  input  logic [1:0]                           remote_bank,
+  input  logic                                 remote_granted,
+  input  logic                                 retry_request,
+  input  logic [1:0]                           retry_bank,
+  input  logic                                 retry_granted,
+  input  logic                                 drain_request,
+  input  logic [1:0]                           drain_bank,
+
+  // serve port
+  input  logic                                 serve_valid,
+  input  logic [READ_TAG_W-1:0]                serve_tag,
+  input  logic                                 serve_rvalid,
+  input  logic [READ_TAG_W-1:0]                serve_rtag
+);
+
+  localparam int HOLD_ENTER = (3 * DEFER_DEPTH + 3) / 4;
+  localparam int HOLD_LEAVE = DEFER_DEPTH / 2;
+  localparam int TAGS = 1 << READ_TAG_W;
+  localparam int SERVE_BASE = 3 + 2;
+  localparam int SERVE_STEP = 3;
+
+  // Hold and revision A's ready, rebuilt
+  logic                     hold;
+  logic                     ready_a;
+  logic [DEFER_COUNT_W-1:0] count_before;
+  logic                     count_known;
+
+  always_ff @(posedge clk) begin
+    if (!reset_n) begin
+      hold <= 1'b0;
+      ready_a <= 1'b0;
+      count_known <= 1'b0;
+    end else begin
+      hold <= int'(defer_count) >= HOLD_ENTER || (hold && int'(defer_count) > HOLD_LEAVE);
+      ready_a <= int'(fifo_count) + int'(op_in_valid) + int'(decode_valid) <= OP_READY_LIMIT;
+      count_known <= 1'b1;
+    end
+    count_before <= defer_count;
+  end
+
+  // Serve requests by tag: arrival cycle, requests outstanding ahead, and whether the hold has lasted
+  longint cycle;
+  longint serve_start [TAGS];
+  int     serve_ahead [TAGS];
+  logic   serve_open [TAGS];
+  logic   serve_held [TAGS];
+  int     serve_waiting;
+
+  always_ff @(posedge clk) begin
+    if (!reset_n) begin
+      cycle <= 0;
+      for (int t = 0; t < TAGS; t++) begin
+        serve_open[t] <= 1'b0;
+        serve_held[t] <= 1'b0;
+      end
+    end else begin
+      cycle <= cycle + 1;
+      for (int t = 0; t < TAGS; t++) begin
+        serve_held[t] <= serve_held[t] && hold;
+      end
+      if (serve_rvalid) begin
+        serve_open[serve_rtag] <= 1'b0;
+      end
+      if (serve_valid) begin
+        serve_open[serve_tag] <= 1'b1;
+        serve_held[serve_tag] <= hold;
+        serve_start[serve_tag] <= cycle;
+        serve_ahead[serve_tag] <= serve_waiting - int'(serve_rvalid);
+      end
+    end
+  end
+
+  always_comb begin
+    serve_waiting = 0;
+    for (int t = 0; t < TAGS; t++) begin
+      serve_waiting += int'(serve_open[t]);
+    end
+  end
+
+  // The bank order of the specification's section "Bank ports in revision B", in both of its orders:
+  // the grant that each request should have, from the requests at its bank and the hold
+  function automatic logic at_bank(input logic request, input logic [1:0] bank, input logic [1:0] port);
+    return request && bank == port;
+  endfunction
+
+  logic dispatch_expected;
+  logic remote_expected;
+  logic retry_expected;
+
+  always_comb begin
+    dispatch_expected = dispatch_request && !at_bank(drain_request, drain_bank, dispatch_bank) &&
+      (!hold || !(at_bank(remote_request, remote_bank, dispatch_bank) || at_bank(retry_request, retry_bank, dispatch_bank)));
+    remote_expected = remote_request && !at_bank(drain_request, drain_bank, remote_bank) &&
+      (hold ? !at_bank(retry_request, retry_bank, remote_bank) : !at_bank(dispatch_request, dispatch_bank, remote_bank));
+    retry_expected = retry_request && !at_bank(drain_request, drain_bank, retry_bank) &&
+      (hold || !(at_bank(dispatch_request, dispatch_bank, retry_bank) || at_bank(remote_request, remote_bank, retry_bank)));
+  end
+
+  // checks
+  always_ff @(posedge clk) begin
+    if (reset_n) begin
+      assert (defer_hold == hold)
+        else $error("lane hold is %b, %b from defer_count", defer_hold, hold);
+      assert (op_ready == (ready_a && !hold))
+        else $error("lane op_ready is %b with hold %b and revision A's ready %b", op_ready, hold, ready_a);
+      assert (!count_known || defer_count == count_before || defer_count == count_before + 1'b1 ||
+              defer_count + 1'b1 == count_before)
+        else $error("lane defer_count moved from %0d to %0d in one cycle", count_before, defer_count);
+      assert (dispatch_granted == dispatch_expected)
+        else $error("lane dispatcher write at bank %0d granted %b, the bank order gives %b (hold %b)",
+                    dispatch_bank, dispatch_granted, dispatch_expected, hold);
+      assert (remote_granted == remote_expected)
+        else $error("lane remote read at bank %0d granted %b, the bank order gives %b (hold %b)",
+                    remote_bank, remote_granted, remote_expected, hold);
+      assert (retry_granted == retry_expected)
+        else $error("lane retried-op writer at bank %0d granted %b, the bank order gives %b (hold %b)",
+                    retry_bank, retry_granted, retry_expected, hold);
+      assert (!(serve_valid && serve_open[serve_tag] && !(serve_rvalid && serve_rtag == serve_tag)))
+        else $error("lane serve request for tag %0d while one is outstanding", serve_tag);
+      assert (!serve_rvalid || serve_open[serve_rtag])
+        else $error("lane serve answer for tag %0d that was not requested", serve_rtag);
+      assert (!(serve_rvalid && serve_open[serve_rtag] && serve_held[serve_rtag] && hold) ||
+              cycle - serve_start[serve_rtag] <= longint'(SERVE_BASE + SERVE_STEP * serve_ahead[serve_rtag]))
+        else $error("lane serve answer for tag %0d after %0d cycles in a hold, %0d ahead", serve_rtag,
+                    cycle - serve_start[serve_rtag], serve_ahead[serve_rtag]);
+    end
+  end
+
+endmodule
