diff --git a/designs/dcmp_engine.json b/designs/dcmp_engine.json
index 1ee8baa..cfd3c0a 100644
--- a/designs/dcmp_engine.json
+++ b/designs/dcmp_engine.json
@@ -80,14 +80,15 @@
       "+test=workload",
       "+test=blocks",
       "+test=short",
-      "+test=zeroruns",
       "+test=chains",
       "+test=limits",
       "+test=backpressure",
       "+test=registers",
       "+test=reset_core",
       "+test=reset_axil",
-      "+test=reset_both"
+      "+test=reset_both",
+      "+test=hold",
+      "+test=eco"
     ]
   },
   "spec": "doc/specification.rst",
diff --git a/tb/dcmp_engine_tb.sv b/tb/dcmp_engine_tb.sv
index 1355991..3a20f5e 100644
--- a/tb/dcmp_engine_tb.sv
+++ b/tb/dcmp_engine_tb.sv
@@ -52,6 +52,16 @@ module dcmp_engine_tb;
   localparam int HELD_ROWS = 24;
   localparam int FAR_DISTANCE = 1021;
 
+  // Revision B records that take one lane past its hold threshold
+  localparam int HOLD_ENTER = (3 * DEFER_DEPTH + 3) / 4;
+  localparam int HOLD_LEAD_ROWS = 8;
+  localparam int HOLD_ROWS = 10;
+  localparam int HOLD_WRITES = 6;
+  localparam int ECO_STALL_LIMIT = 5000;
+  localparam int ECO_FULL_RECORDS = 2;
+  localparam int ECO_FULL_SHARE = 8;
+  localparam int WORKLOAD_MIN_BYTES_PER_KCYCLE = 1000;
+
   localparam int ORDER_TOGETHER = 0;
   localparam int ORDER_AW_FIRST = 1;
   localparam int ORDER_W_FIRST = 2;
@@ -610,6 +620,38 @@ module dcmp_engine_tb;
     end_record(FORCED_DEFERRALS);
   endfunction
 
+  // Lane `lane` gets `rows` granules whose two ops can both defer. The first copies the granule just
+  // ahead, which a slow lane still holds, and the second copies the first, so only the second must
+  // defer and the record defers `rows` to 2 x `rows` ops. The last `writes` of them are each followed
+  // in the lane by a granule of two partial copies from the first half. Those execute from the FIFO
+  // while the lane holds off the dispatcher, and their read-modify-writes meet the other lanes' reads of
+  // the same banks.
+  function automatic void build_hold(input int lane, input int rows, input int writes);
+    begin_record();
+    put_literal_half();
+    if (lane > 0) begin
+      put_match(8 * lane, FAR_DISTANCE);
+    end
+    for (int row = 0; row < HOLD_LEAD_ROWS; row++) begin
+      for (int b = 0; b < 8; b++) begin
+        put_literal(8'h61 + 8'((row + b) % 26));
+      end
+      put_match(24, FAR_DISTANCE);
+    end
+    for (int row = 0; row < rows; row++) begin
+      put_match(4, 8);
+      put_match(4, 4);
+      put_match(24, FAR_DISTANCE);
+      if (row >= rows - writes) begin
+        put_match(4, FAR_DISTANCE);
+        put_match(4, FAR_DISTANCE + 8);
+        put_match(24, FAR_DISTANCE);
+      end
+    end
+    put_literal_half();
+    end_record();
+  endfunction
+
   // A copy at the half boundary whose length passes its distance. Its segment ends at the seed wrap,
   // so the wrapped bytes read the first half again and the record has no deferral at all.
   function automatic void build_seed_wrap();
@@ -929,6 +971,7 @@ module dcmp_engine_tb;
   // Streaming
   longint progress_mark;
   int stall_cycles;
+  int stall_limit = STALL_LIMIT;
 
   task automatic wait_stream_done(input string what);
     progress_mark = -1;
@@ -941,9 +984,9 @@ module dcmp_engine_tb;
       end else begin
         stall_cycles++;
       end
-      if (stall_cycles >= STALL_LIMIT) begin
+      if (stall_cycles >= stall_limit) begin
         fail($sformatf("%s: no stream progress for %0d cycles, input beat %0d of %0d, output beat %0d of %0d",
-                       what, STALL_LIMIT, u_source.next_beat, u_source.end_beat,
+                       what, stall_limit, u_source.next_beat, u_source.end_beat,
                        u_sink.next_beat, u_sink.end_beat));
         return;
       end
@@ -1060,6 +1103,10 @@ module dcmp_engine_tb;
       $display("workload: %0d packets, %0d bytes in %0d cycles", u_sink.packets_received, u_sink.bytes_received,
                cycles);
       $display("FIGURE bytes_per_kcycle %0d", u_sink.bytes_received * 1000 / cycles);
+      if (u_sink.bytes_received * 1000 / cycles < WORKLOAD_MIN_BYTES_PER_KCYCLE) begin
+        fail($sformatf("workload gives %0d bytes per 1,000 cycles, below %0d", u_sink.bytes_received * 1000 / cycles,
+                       WORKLOAD_MIN_BYTES_PER_KCYCLE));
+      end
     end
   endtask
 
@@ -1801,6 +1848,123 @@ module dcmp_engine_tb;
     check_registers("after resets in every cycle of an access");
   endtask
 
+  // Revision B. A lane past its hold threshold in each lane in turn, then a core reset during a hold.
+  // The hold itself shows at no port, so these records are built to reach it, and a hold that is never
+  // released stalls the next op for that lane.
+  task automatic test_hold();
+    logic [31:0] deferrals_before;
+    logic [31:0] deferrals_after;
+    logic [31:0] data;
+    int highest;
+    int at_depth;
+    int reads;
+    int record;
+
+    power_on_reset();
+    write_ctrl(CTRL_ENABLE | CTRL_IRQ_DONE | CTRL_IRQ_ERROR);
+
+    for (int lane = 0; lane < 4; lane++) begin
+      build_hold(lane, HOLD_ROWS, 0);
+      reg_read(REG_DEFERRALS, deferrals_before);
+      stream_polling_defer_max(record_count - 1, DEFER_DEPTH, highest, at_depth, reads);
+      check_registers($sformatf("after a hold in lane %0d", lane));
+      reg_read(REG_DEFERRALS, deferrals_after);
+      $display("hold: lane %0d, DEFER_MAX up to %0d (%0d of %0d reads at %0d), %0d deferrals", lane, highest,
+               at_depth, reads, DEFER_DEPTH, deferrals_after - deferrals_before);
+      if (highest < HOLD_ENTER) begin
+        fail($sformatf("record for lane %0d took DEFER_MAX only to %0d, below the hold threshold %0d", lane,
+                       highest, HOLD_ENTER));
+      end
+      if (deferrals_after - deferrals_before < 32'(HOLD_ROWS) || deferrals_after - deferrals_before > 32'(2 * HOLD_ROWS)) begin
+        fail($sformatf("DEFERRALS grew by %0d after a hold in lane %0d, expected %0d to %0d", deferrals_after - deferrals_before, lane,
+                       HOLD_ROWS, 2 * HOLD_ROWS));
+      end
+    end
+
+    // Core reset alone while lane 2 holds off the dispatcher
+    build_hold(2, HOLD_ROWS, 0);
+    record = record_count - 1;
+    queue_records(record, record);
+    wait_defer_max(record, DEFER_DEPTH, "lane 2 in a hold before the core reset");
+    core_reset_pulse(CORE_RESET_MIN);
+    reg_read_after_reset(REG_ID, data);
+    if (data !== ID_VALUE) begin
+      fail($sformatf("ID reads 0x%08x in the first cycle after a core reset in a hold", data));
+    end
+    check_reset_values("after a core reset in a hold");
+    write_ctrl(CTRL_ENABLE | CTRL_IRQ_DONE | CTRL_IRQ_ERROR);
+    stream_records(record, record);
+    check_registers("after the held record again");
+    build_seed_wrap();
+    stream_records(record_count - 1, record_count - 1);
+    check_registers("after a clean record following a core reset in a hold");
+  endtask
+
+  // Revision B. The eco case under a short stall limit, then a record in which a held lane's own
+  // read-modify-writes meet the other lanes' reads of its banks. In the first two records of the case
+  // a queue stays full for about half of the record in revision A. A hold stops the dispatcher at 9,
+  // so in revision B only ops already sent can fill it, and at most one STATUS read in ECO_FULL_SHARE
+  // may show a full queue there. This bound is not in the interface, but it separates the revisions
+  // widely on this case.
+  task automatic test_eco();
+    logic [31:0] deferrals_before;
+    logic [31:0] deferrals_after;
+    int highest;
+    int at_depth;
+    int reads;
+    int full_reads;
+    int all_reads;
+
+    power_on_reset();
+    write_ctrl(CTRL_ENABLE | CTRL_IRQ_DONE | CTRL_IRQ_ERROR);
+    load_case("eco");
+    u_source.clear_counts();
+    u_sink.clear_counts();
+    stall_limit = ECO_STALL_LIMIT;
+    full_reads = 0;
+    all_reads = 0;
+    for (int r = 0; r < record_count; r++) begin
+      stream_polling_defer_max(r, DEFER_DEPTH, highest, at_depth, reads);
+      $display("eco: record %0d, DEFER_MAX up to %0d (%0d of %0d reads at %0d)", r, highest, at_depth, reads,
+               DEFER_DEPTH);
+      if (r < ECO_FULL_RECORDS) begin
+        full_reads += at_depth;
+        all_reads += reads;
+      end
+    end
+    if (full_reads * ECO_FULL_SHARE > all_reads) begin
+      fail($sformatf("case eco: %0d of %0d STATUS reads show a full deferred queue, more than one in %0d",
+                     full_reads, all_reads, ECO_FULL_SHARE));
+    end
+    check_registers("after case eco");
+    reg_read(REG_DEFERRALS, deferrals_before);
+    $display("eco: DEFERRALS %0d", deferrals_before);
+    if (deferrals_before == 0) begin
+      fail("DEFERRALS is zero after case eco");
+    end
+
+    build_hold(1, HOLD_ROWS, HOLD_WRITES);
+    stream_polling_defer_max(record_count - 1, DEFER_DEPTH, highest, at_depth, reads);
+    check_registers("after held writes meeting remote reads");
+    reg_read(REG_DEFERRALS, deferrals_after);
+    $display("eco: held writes in lane 1, DEFER_MAX up to %0d, %0d deferrals", highest, deferrals_after - deferrals_before);
+    if (highest < HOLD_ENTER) begin
+      fail($sformatf("record of held writes took DEFER_MAX only to %0d, below the hold threshold %0d", highest,
+                     HOLD_ENTER));
+    end
+    stall_limit = STALL_LIMIT;
+  endtask
+
+  // Revision B folds the zero-run case into the run of case blocks, to stay within twelve runs
+  task automatic test_blocks();
+    test_stream("blocks");
+    load_case("zeroruns");
+    u_source.clear_counts();
+    u_sink.clear_counts();
+    stream_records(0, record_count - 1);
+    check_registers("after case zeroruns");
+  endtask
+
   initial begin : run
     if (!$value$plusargs("test=%s", test_name)) begin
       test_name = "workload";
@@ -1816,7 +1980,7 @@ module dcmp_engine_tb;
 
     case (test_name)
       "workload": test_workload();
-      "blocks": test_stream("blocks");
+      "blocks": test_blocks();
       "short": test_stream("short");
       "zeroruns": test_stream("zeroruns");
       "chains": test_chains();
@@ -1826,6 +1990,8 @@ module dcmp_engine_tb;
       "reset_core": test_reset_core();
       "reset_axil": test_reset_axil();
       "reset_both": test_reset_both();
+      "hold": test_hold();
+      "eco": test_eco();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 
