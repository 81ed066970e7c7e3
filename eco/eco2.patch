diff --git a/doc/interface.rst b/doc/interface.rst
index c8758d9..3584a18 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -345,7 +345,7 @@ Each cycle S0 starts at most one pass or op pick, in this order:
 2. a launch pass, for a held launch;
 3. a search pass, for the lowest numbered warp that requested one and has
    nothing in flight;
-4. an op pick, unless the alarm is set or the throttle holds picks.
+4. an op pick, unless the alarm stops picks or the throttle holds them.
 
 A warp is *eligible* for an op pick when it is live, has nothing in flight,
 has no pending branch, no barrier operation and no search pass requested,
@@ -487,12 +487,42 @@ Droop throttle and alarm
 ------------------------
 
 The sensor's droop code and alarm are registered at the edge after the
-sensor's clock edge that launches them. While the registered alarm is high,
-no op is picked, and every op that has not committed is cancelled at the next
-edge. An alarm launched at edge k therefore lets the last op issue at edge
-k+1 and stops issue from edge k+2, two cycles. A cancelled op returns its
-credit, entry and barrier bank, and stays the head of its warp, which is
-checked again. Passes go on during an alarm.
+sensor's clock edge that launches them. While the registered alarm is high
+and THROTTLE bit 17 is clear, no op is picked, and every op that has not
+committed is cancelled at the next edge. An alarm launched at edge k
+therefore lets the last op issue at edge k+1 and stops issue from edge k+2,
+two cycles. A cancelled op returns its credit, entry and barrier bank, and
+stays the head of its warp, which is checked again. Passes go on during an
+alarm.
+
+THROTTLE bit 17, the alarm-stop disable, is meant for bring-up, where a
+falsely tripping alarm would otherwise stop issue. While the bit is set, the
+registered alarm neither holds op picks nor cancels ops. SENSOR bit 6 still
+shows the alarm, EVENTS bit 0 still records each alarm episode, and the
+throttle still holds picks as below. The core reset clears the bit, and a
+ring write to THROTTLE during a core reset is answered with status 1 and
+leaves it 0.
+
+The stop acts in each cycle on the registered alarm and the bit as they are
+in that cycle. A THROTTLE write that loads at edge w therefore acts from
+cycle w on:
+
+- If the bit is set at edge w while the alarm is high, op picks resume in
+  cycle w, and the first op picked then issues at edge w+7. An op that the
+  alarm has already cancelled stays cancelled. It is still the head of its
+  warp, is checked again, and issues once when it is picked again.
+- If the bit is cleared at edge w while the alarm is high, the stop begins
+  as if the registered alarm had risen at edge w. No op is picked in cycle w,
+  every op that has not committed is cancelled at edge w+1, and the last op
+  issues at edge w.
+- If the registered alarm rises at edge r, a write that sets the bit at edge
+  r or earlier leaves no cycle of stop. A write that sets it at edge r+1
+  stops picks in cycle r only, cancels at edge r+1, and picks resume in
+  cycle r+1.
+- If the registered alarm falls at edge f, a write that clears the bit at
+  edge f or later leaves no cycle of stop. A write that clears it at edge f-1
+  stops picks in cycle f-1 only, cancels at edge f, and picks resume in
+  cycle f.
 
 While the throttle is enabled and the registered droop code is at or above
 the threshold, op picks are held to one in N cycles: after an op pick, the
@@ -586,7 +616,7 @@ Registers
      - read, write
      - 0x00010430
      - [5:0] droop threshold; [11:8] interval N, where 0 acts as 1;
-       [16] enable
+       [16] enable; [17] alarm-stop disable
    * - 0x03
      - SENSOR_CFG
      - read, write
@@ -692,7 +722,7 @@ Timing details
 - After reset the fetch arbiter starts its search at warp 0.
 - The throttle allows the next op pick N cycles after the last op pick,
   whatever its state at that pick. A pick that the alarm later cancels still
-  counts; passes and cycles with the alarm set are not op picks.
+  counts; passes and cycles in which the alarm stops picks are not op picks.
 - An exit with k barriers that have waiting lanes ends at edge E+2k.
 - The slot-free condition is judged on the state of cycle n, and the slot is
   free from edge n+1. A launch with no lanes starts no fetch, and its slot
@@ -700,7 +730,8 @@ Timing details
 - The select-to-issue latency is counted from the edge that registers the pick
   to the edge that loads the issue register. The alarm-to-stop latency is
   counted from the edge at which the sensor launches the alarm to the first
-  edge after the last op that issued while the alarm was up.
+  edge after the last op that issued while the alarm was up, with THROTTLE
+  bit 17 clear throughout.
 
 Where requests meet
 -------------------
@@ -735,6 +766,10 @@ Where requests meet
      - the bank re-checks them in ascending order; the warp waits
    * - alarm during passes
      - the passes complete; only ops are cancelled
+   * - THROTTLE write in the cycle in which the registered alarm rises or
+       falls
+     - the new bit acts from the write edge on, together with the alarm of
+       that cycle (see Droop throttle and alarm)
    * - ring access during a core reset
      - status 1 at once; nothing is written
    * - launch pass and resolution in one cycle
diff --git a/model/README.rst b/model/README.rst
index ff2c15a..22daf03 100644
--- a/model/README.rst
+++ b/model/README.rst
@@ -28,7 +28,8 @@ between S0 and their commit. From these it gives, for each cycle:
        hold the last request
    * - ``iss_valid``, ``iss_op``, ``iss_mask``, ``iss_pc``, ``iss_warp``
      - the greedy-then-oldest pick, committed six edges later unless the alarm
-       cancels it; the fields hold the last issue
+       cancels it while ``THROTTLE`` bit 17 is clear; the fields hold the last
+       issue
    * - ``launch_ready``
      - no held launch and a free slot, low in the cycle after an accept
    * - ``dec_ready``
@@ -54,7 +55,9 @@ to the core with a handshake through synchronizers, so the bench compares a
 read with every value that the register took in the model while the access
 was in flight, and applies a write to the model once its response has come
 back. The bench keeps the throttle and error registers still while it writes
-them, and starts no episode while it clears EVENTS that way.
+them, and starts no episode while it clears EVENTS that way. A write of
+``THROTTLE`` bit 17 while the alarm is high is timed to a known edge in the
+same way, and other writes of the bit are made with the alarm low.
 
 Where the edge of a write matters, as for a clear that meets a new episode,
 the bench starts the frame at a fixed phase of ``clk`` against ``ring_clk``.
diff --git a/model/wsched_model_pkg.sv b/model/wsched_model_pkg.sv
index 597ad60..07180d4 100644
--- a/model/wsched_model_pkg.sv
+++ b/model/wsched_model_pkg.sv
@@ -29,7 +29,7 @@ package wsched_model_pkg;
 
   localparam bit [31:0] ID_VALUE = 32'h5753_4801;
   localparam bit [31:0] THROTTLE_RESET = 32'h0001_0430;
-  localparam bit [31:0] THROTTLE_MASK = 32'h0001_0F3F;
+  localparam bit [31:0] THROTTLE_MASK = 32'h0003_0F3F;
   localparam bit [31:0] SENSOR_CFG_MASK = 32'h0000_0FFF;
   localparam bit [7:0] LAST_ADDRESS = 8'h07;
 
@@ -230,6 +230,8 @@ package wsched_model_pkg;
     int count_throttle_episode;
     int count_alarm_meets_clear;
     int count_throttle_meets_clear;
+    int count_alarm_ignored;
+    int count_pick_during_alarm;
     longint resolve_start_cycle;
     int bank_pick_warp[2];
     int bank_pick_class[2];
@@ -404,6 +406,11 @@ package wsched_model_pkg;
       return throttle_reg[16] && (in_q.droop >= throttle_reg[5:0]);
     endfunction
 
+    // The registered alarm holds picks and cancels ops unless THROTTLE bit 17 is set
+    function bit alarm_stop();
+      return in_q.alarm && !throttle_reg[17];
+    endfunction
+
     function int throttle_interval();
       return (throttle_reg[11:8] == 0) ? 1 : int'(throttle_reg[11:8]);
     endfunction
@@ -582,7 +589,7 @@ package wsched_model_pkg;
 
       for (int w = 0; w < WARPS; w++)
         elig[w] = eligible(w);
-      pick_allowed = !pass_started && !in_q.alarm;
+      pick_allowed = !pass_started && !alarm_stop();
       if (pick_allowed && throttle_active() && (cycle - last_pick_cycle) < throttle_interval()) begin
         pick_allowed = 0;
         count_throttle_hold++;
@@ -655,7 +662,9 @@ package wsched_model_pkg;
       // ---- state updates, loaded at the closing edge ----
 
       // commit or cancel
-      cancel = in_q.alarm;
+      cancel = alarm_stop();
+      if (in_q.alarm && !cancel)
+        count_alarm_ignored++;
       for (int w = 0; w < WARPS; w++) begin
         if (!in_flight[w])
           continue;
@@ -840,6 +849,8 @@ package wsched_model_pkg;
         head_checked[w] = 0;
         dependence[w] = 0;
         last_pick_cycle = cycle;
+        if (in_q.alarm)
+          count_pick_during_alarm++;
         $sformat(text, "pick warp %0d pc %0d mask %h class %0d", w, pc, mask, op_class(op));
         note(text);
       end
diff --git a/rtl/wsched.sv b/rtl/wsched.sv
index efd7ed9..a75f877 100644
--- a/rtl/wsched.sv
+++ b/rtl/wsched.sv
@@ -159,6 +159,8 @@ module wsched #(
   // Throttle and registers
   logic [5:0]  droop_code;
   logic        alarm;
+  logic        alarm_stop;
+  logic        alarm_stop_disable_next;
   logic        droop_high;
   logic [9:0]  temp_code;
   logic        throttle_allowed;
@@ -246,7 +248,7 @@ module wsched #(
     .launch_accept    (launch_accept),
     .launch_slot      (launch_slot),
     .search_set       (search_set),
-    .alarm            (alarm),
+    .alarm            (alarm_stop),
     .throttle_allowed (throttle_allowed),
     .credit_return    (credit_return_q),
     .cancel_credits   (cancel_credits),
@@ -279,7 +281,7 @@ module wsched #(
     .head_pipe        (head_pipe),
     .resolve_taken    (br_taken_q),
     .resolve_target   (br_target_q),
-    .alarm            (alarm),
+    .alarm            (alarm_stop),
     .scoreboard_empty (scoreboard_empty),
     .pending          (pending),
     .outstanding      (outstanding),
@@ -477,9 +479,11 @@ module wsched #(
     .throttle_threshold (throttle_threshold),
     .throttle_interval  (throttle_interval),
     .throttle_enable    (throttle_enable),
+    .alarm_stop_disable_next (alarm_stop_disable_next),
     .op_pick            (stage0_op),
     .droop_code         (droop_code),
     .alarm              (alarm),
+    .alarm_stop         (alarm_stop),
     .temp_code          (temp_code),
     .pick_allowed       (throttle_allowed),
     .droop_high         (droop_high)
@@ -505,6 +509,7 @@ module wsched #(
     .throttle_threshold (throttle_threshold),
     .throttle_interval  (throttle_interval),
     .throttle_enable    (throttle_enable),
+    .alarm_stop_disable_next (alarm_stop_disable_next),
     .sensor_cfg         (sensor_cfg)
   );
 
diff --git a/rtl/wsched_regs.sv b/rtl/wsched_regs.sv
index 9c33275..a6d48a8 100644
--- a/rtl/wsched_regs.sv
+++ b/rtl/wsched_regs.sv
@@ -22,6 +22,7 @@ module wsched_regs (
   output logic [5:0]  throttle_threshold,
   output logic [3:0]  throttle_interval,
   output logic        throttle_enable,
+  output logic        alarm_stop_disable_next,
   output logic [11:0] sensor_cfg
 );
 
@@ -42,6 +43,7 @@ module wsched_regs (
   logic [5:0]  threshold;
   logic [3:0]  interval;
   logic        enable;
+  logic        stop_disable;
   logic [11:0] sensor_config;
   logic [5:0]  droop_seen;
   logic        alarm_seen;
@@ -100,6 +102,17 @@ module wsched_regs (
     end
   end
 
+  // Keep the alarm-stop disable
+  // The throttle's stop register takes the next state, so that the stop follows the bit at the
+  // same edge as the bit itself.
+  assign alarm_stop_disable_next = reset ? 1'b0
+                                 : (write_strobe && reg_address == ADDRESS_THROTTLE) ? reg_write_data[17]
+                                 : stop_disable;
+
+  always_ff @(posedge clk) begin
+    stop_disable <= alarm_stop_disable_next;
+  end
+
   // Sample the sensor readings for the ring
   always_ff @(posedge clk) begin
     if (reset) begin
@@ -119,7 +132,7 @@ module wsched_regs (
     case (reg_address)
       ADDRESS_ID: reg_read_data = BLOCK_ID;
       ADDRESS_ERROR: reg_read_data[3:0] = error_bits;
-      ADDRESS_THROTTLE: reg_read_data = {15'b0, enable, 4'b0, interval, 2'b0, threshold};
+      ADDRESS_THROTTLE: reg_read_data = {14'b0, stop_disable, enable, 4'b0, interval, 2'b0, threshold};
       ADDRESS_SENSOR_CFG: reg_read_data[11:0] = sensor_config;
       ADDRESS_SENSOR: reg_read_data = {6'b0, temp_seen, 9'b0, alarm_seen, droop_seen};
       ADDRESS_LIVE: reg_read_data = live_mask;
diff --git a/rtl/wsched_throttle.sv b/rtl/wsched_throttle.sv
index 3f64ba8..1481327 100644
--- a/rtl/wsched_throttle.sv
+++ b/rtl/wsched_throttle.sv
@@ -7,9 +7,11 @@ module wsched_throttle (
   input  logic [5:0]  throttle_threshold,
   input  logic [3:0]  throttle_interval,
   input  logic        throttle_enable,
+  input  logic        alarm_stop_disable_next,
   input  logic        op_pick,
   output logic [5:0]  droop_code,
   output logic        alarm,
+  output logic        alarm_stop,
   output logic [9:0]  temp_code,
   output logic        pick_allowed,
   output logic        droop_high
@@ -42,6 +44,15 @@ module wsched_throttle (
     end
   end
 
+  // Register the alarm's stop of picks and ops unless THROTTLE disables it
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      alarm_stop <= 1'b0;
+    end else begin
+      alarm_stop <= sensor_alarm & ~alarm_stop_disable_next;
+    end
+  end
+
   // Count cycles since the last op pick
   assign hold_start = (throttle_interval == 4'd0) ? 4'd0 : throttle_interval - 4'd1;
 
diff --git a/tb/wsched_tb.sv b/tb/wsched_tb.sv
index caa8e62..9405ce3 100644
--- a/tb/wsched_tb.sv
+++ b/tb/wsched_tb.sv
@@ -291,6 +291,7 @@ module wsched_tb;
   int alarm_to_stop_max = 0;
   longint alarm_edge = -1;
   longint alarm_last_issue = -1;
+  bit alarm_unmeasured = 0;
   int alarms_seen = 0;
   longint issues = 0;
   longint window_start = -1;
@@ -298,6 +299,19 @@ module wsched_tb;
   longint window_lanes = 0;
   longint window_issues = 0;
 
+  // per-edge record for the cycle checks of the alarm-stop disable
+  bit record_on = 0;
+  bit record_issue[longint];
+  bit record_pick[longint];
+  bit record_south[longint];
+  int record_cancel[longint];
+  int record_op_count[string];
+  longint record_op_first[string];
+  longint snapshot_edge = -1;
+  longint reissue_after = -1;
+  string snapshot_ops[$];
+  int cancels_seen = 0;
+
   function automatic void mismatch(string text);
     mismatches++;
     fail($sformatf("cycle %0d: %s", model.cycle, text));
@@ -363,6 +377,15 @@ module wsched_tb;
     if (ledger_on && !model_only && iss_valid === 1'b1)
       ledger_note(iss_warp, iss_mask, iss_pc);
 
+    // note the issue loaded at this edge, and the ops that the next edge may cancel
+    if (record_on) begin
+      record_issue[model.cycle] = issued;
+      if (issued && !model_only)
+        record_op(iss_warp, iss_pc, model.cycle);
+      if (model.cycle + 1 == snapshot_edge)
+        take_snapshot();
+    end
+
     // collect the values a register takes while a ring read crosses
     if (ring_watch) begin
       bit [31:0] value;
@@ -397,10 +420,21 @@ module wsched_tb;
     end
     model.clock(pins, !core_sync);
 
+    // note the pick of the cycle that ended here and the cancels at this edge
+    if (record_on) begin
+      record_pick[model.cycle - 1] = model.last_pick_cycle == model.cycle - 1;
+      record_south[model.cycle - 1] = picked_south();
+      record_cancel[model.cycle] = model.count_cancel - cancels_seen;
+    end
+    cancels_seen = model.count_cancel;
+    if (alarm_edge >= 0 && model.throttle_reg[17])
+      alarm_unmeasured = 1;
+
     // note the sensor outputs launched at this edge
     if (sensor_bench_pkg::alarm && !launched_alarm) begin
       alarm_edge = model.cycle;
       alarm_last_issue = -1;
+      alarm_unmeasured = model.throttle_reg[17];
       alarms_seen++;
     end
     if (!sensor_bench_pkg::alarm && launched_alarm && alarm_edge >= 0)
@@ -438,6 +472,13 @@ module wsched_tb;
 
   function automatic void close_alarm();
     int stop;
+
+    // The figure holds only alarms that ran with the alarm-stop disable clear throughout.
+    if (alarm_unmeasured) begin
+      $display("alarm launched at edge %0d: not measured, THROTTLE bit 17 was set during it", alarm_edge);
+      alarm_edge = -1;
+      return;
+    end
     if (alarm_last_issue >= alarm_edge)
       stop = alarm_last_issue + 1 - alarm_edge;
     else
@@ -2314,6 +2355,473 @@ module wsched_tb;
       fail($sformatf("front end held no more than %0d requests", u_front_end.peak));
   endtask
 
+  // ---- alarm-stop disable ----
+
+  localparam bit [31:0] THROTTLE_NO_STOP = THROTTLE_RESET | 32'h0002_0000;
+
+  function automatic string op_key(int warp, bit [31:0] pc);
+    return $sformatf("%0d.%0d/%0d", warp, model.launch_count[warp], pc);
+  endfunction
+
+  function automatic void record_op(bit [4:0] warp, bit [31:0] pc, longint edge_index);
+    string key = op_key(warp, pc);
+    if (!record_op_count.exists(key)) begin
+      record_op_count[key] = 0;
+      record_op_first[key] = edge_index;
+    end
+    record_op_count[key]++;
+  endfunction
+
+  // Note the ops in flight, which the next edge commits or cancels
+  function automatic void take_snapshot();
+    snapshot_ops.delete();
+    for (int w = 0; w < WARPS; w++)
+      if (model.in_flight[w] && model.flight[w].kind == KIND_OP && issues_south(model.flight[w].op))
+        snapshot_ops.push_back(op_key(w, model.flight[w].pc));
+  endfunction
+
+  function automatic bit picked_south();
+    for (int w = 0; w < WARPS; w++)
+      if (model.in_flight[w] && model.flight[w].kind == KIND_OP && model.flight[w].pick_cycle == model.cycle - 1)
+        return issues_south(model.flight[w].op);
+    return 0;
+  endfunction
+
+  function automatic void record_start();
+    record_issue.delete();
+    record_pick.delete();
+    record_south.delete();
+    record_cancel.delete();
+    record_op_count.delete();
+    record_op_first.delete();
+    snapshot_ops.delete();
+    snapshot_edge = -1;
+    reissue_after = -1;
+    record_on = 1;
+  endfunction
+
+  function automatic bit issued_at(longint edge_index);
+    if (!record_issue.exists(edge_index))
+      fail($sformatf("no record of the issue at edge %0d", edge_index));
+    return record_issue.exists(edge_index) && record_issue[edge_index];
+  endfunction
+
+  function automatic bit picked_in(longint cycle_index);
+    if (!record_pick.exists(cycle_index))
+      fail($sformatf("no record of the pick in cycle %0d", cycle_index));
+    return record_pick.exists(cycle_index) && record_pick[cycle_index];
+  endfunction
+
+  function automatic int cancelled_at(longint edge_index);
+    if (!record_cancel.exists(edge_index))
+      fail($sformatf("no record of the cancels at edge %0d", edge_index));
+    return record_cancel.exists(edge_index) ? record_cancel[edge_index] : 0;
+  endfunction
+
+  // Check a stop that begins in cycle first: no pick from cycle first, every op in flight
+  // cancelled at edge first+1, and no issue from edge first+1 up to edge last
+  function automatic void expect_stop(string name, longint first, longint last);
+    longint last_issue = -1;
+    for (longint c = first; c <= last - 7; c++)
+      if (picked_in(c))
+        fail($sformatf("%s: op picked in cycle %0d, during the stop from cycle %0d", name, c, first));
+    if (cancelled_at(first + 1) == 0)
+      fail($sformatf("%s: no op cancelled at edge %0d", name, first + 1));
+    for (longint e = first + 1; e <= last; e++)
+      if (issued_at(e))
+        fail($sformatf("%s: op issued at edge %0d, during the stop from cycle %0d", name, e, first));
+    for (longint e = first - 8; e <= first; e++)
+      if (issued_at(e))
+        last_issue = e;
+    $display("%s: stop from cycle %0d, %0d ops cancelled at edge %0d, last issue at edge %0d", name, first,
+             cancelled_at(first + 1), first + 1, last_issue);
+  endfunction
+
+  // Check that picks resume in cycle first and the first op issues at edge first+7
+  function automatic void expect_resume(string name, longint first);
+    if (picked_in(first - 1))
+      fail($sformatf("%s: op picked in cycle %0d, before the resume", name, first - 1));
+    if (!picked_in(first))
+      fail($sformatf("%s: no op picked in cycle %0d", name, first));
+    for (longint e = first + 1; e < first + 7; e++)
+      if (issued_at(e))
+        fail($sformatf("%s: op issued at edge %0d, before the first op after the stop", name, e));
+    if (record_south.exists(first) && record_south[first] && !issued_at(first + 7))
+      fail($sformatf("%s: the op picked in cycle %0d did not issue at edge %0d", name, first, first + 7));
+    $display("%s: picks resume in cycle %0d, first issue at edge %0d", name, first, first + 7);
+  endfunction
+
+  // Check that no op is cancelled at edges first+1 to last+1 and that picks go on. Every op
+  // picked from cycle oldest to cycle last-6 that issues south must show on iss_ seven edges later.
+  function automatic void expect_no_stop(string name, longint first, longint last, longint oldest);
+    int picks = 0;
+    int issued = 0;
+    for (longint c = first; c <= last; c++) begin
+      if (cancelled_at(c + 1) != 0)
+        fail($sformatf("%s: %0d ops cancelled at edge %0d", name, cancelled_at(c + 1), c + 1));
+      if (picked_in(c))
+        picks++;
+    end
+    for (longint c = oldest; c <= last - 6; c++) begin
+      if (record_south.exists(c) && record_south[c]) begin
+        if (issued_at(c + 7))
+          issued++;
+        else
+          fail($sformatf("%s: the op picked in cycle %0d did not issue at edge %0d", name, c, c + 7));
+      end
+    end
+    if (picks == 0 || issued == 0)
+      fail($sformatf("%s: %0d picks in cycles %0d to %0d and %0d issues", name, picks, first, last, issued));
+    $display("%s: no cancel at edges %0d to %0d, %0d picks, %0d ops issued on time", name, first + 1, last + 1,
+             picks, issued);
+  endfunction
+
+  // Check that each op cancelled at the snapshot edge issues once, at edge after or later
+  function automatic void expect_reissued(string name, longint after);
+    if (snapshot_ops.size() == 0)
+      fail($sformatf("%s: no op in flight at the cancel edge %0d", name, snapshot_edge));
+    foreach (snapshot_ops[i]) begin
+      string key = snapshot_ops[i];
+      if (!record_op_count.exists(key))
+        fail($sformatf("%s: cancelled op %s never issued", name, key));
+      else if (record_op_count[key] != 1)
+        fail($sformatf("%s: cancelled op %s issued %0d times", name, key, record_op_count[key]));
+      else if (record_op_first[key] < after)
+        fail($sformatf("%s: cancelled op %s issued at edge %0d, before edge %0d", name, key, record_op_first[key],
+                       after));
+    end
+    $display("%s: %0d ops cancelled at edge %0d, each issued once from edge %0d on", name, snapshot_ops.size(),
+             snapshot_edge, after);
+  endfunction
+
+  function automatic string offset_name(int offset);
+    return (offset < 0) ? "before" : (offset == 0) ? "at" : "after";
+  endfunction
+
+  task automatic wait_negedge_at(longint edge_index, string what);
+    do
+      @(negedge clk);
+    while (model.cycle < edge_index);
+    if (model.cycle != edge_index)
+      fail($sformatf("%s: edge %0d had passed when the bench came to it", what, edge_index));
+  endtask
+
+  // Drive the alarm so that the registered alarm rises at edge rise and falls at edge fall
+  task automatic alarm_edges(longint rise, longint fall);
+    wait_negedge_at(rise - 2, "alarm rise");
+    drive_sensor(0, 1);
+    wait_negedge_at(fall - 2, "alarm fall");
+    drive_sensor(0, 0);
+  endtask
+
+  // Post a THROTTLE write at the locked phase and hand it to the model for its edge
+  task automatic timed_throttle(bit [31:0] data, output int tag, output longint write_edge);
+    longint posted;
+    locked_post(8'h02, data, tag, posted);
+    write_edge = posted + locked_latency;
+    write_at_edge(8'h02, data, write_edge);
+    $display("THROTTLE write of %h loads at edge %0d", data, write_edge);
+  endtask
+
+  task automatic expect_throttle(bit [31:0] expected, string what);
+    check_register(8'h02);
+    if (model_only)
+      return;
+    if (ring_read_data !== expected)
+      fail($sformatf("THROTTLE reads %h %s, expected %h", ring_read_data, what, expected));
+    else
+      $display("THROTTLE reads %h %s", expected, what);
+  endtask
+
+  // Keep every warp busy with straight code, with the ledger on for the case
+  task automatic steady_traffic(int length);
+    record_start();
+    ledger_clear();
+    ledger_on = 1;
+    for (int i = 0; i < WARPS; i++) begin
+      bit [47:0] base = program_base(program_total);
+      ledger_tracked[build_straight(base, length, i)] = 1;
+      launch(base);
+    end
+    wait_launches();
+    cycles(60);
+  endtask
+
+  task automatic finish_traffic(string name, int errors_before, string text);
+    int checked;
+    int misses;
+    wait_quiet();
+    if (reissue_after >= 0)
+      expect_reissued(name, reissue_after);
+    record_on = 0;
+    ledger_on = 0;
+    checked = model_only ? 0 : ledger_check(name, WARPS, misses);
+    ledger_clear();
+    case_result(name, errors_before, $sformatf("%s; %0d lane-ops issued once each", text, checked), 1);
+  endtask
+
+  // An alarm with the bit clear stops picks and cancels ops
+  task automatic alarm_stops(string name);
+    int errors_before = error_count;
+    longint rise;
+    longint fall;
+    steady_traffic(40);
+    rise = model.cycle + 4;
+    fall = rise + 25;
+    snapshot_edge = rise + 1;
+    alarm_edges(rise, fall);
+    cycles(12);
+    expect_stop(name, rise, fall + 6);
+    expect_resume(name, fall);
+    reissue_after = fall + 7;
+    finish_traffic(name, errors_before, $sformatf("registered alarm from edge %0d to %0d, bit clear", rise, fall));
+  endtask
+
+  task automatic run_alarm_disable();
+    int errors_before;
+    int tag;
+    longint write_edge;
+    longint rise;
+    longint fall;
+    longint droop_from;
+    longint droop_to;
+    longint last_pick;
+    int throttled_picks;
+    frontend_latency_min = 1;
+    frontend_latency_max = 4;
+    collector_delay_min = 1;
+    collector_delay_max = 10;
+    writeback_delay_min = 2;
+    writeback_delay_max = 16;
+    reset_both();
+    cycles(10);
+    calibrate_crossing(12'hA5C);
+
+    // the alarm with the bit clear, which the figure measures
+    alarm_stops("stop_clear");
+
+    // set the bit while the alarm is high: picks resume in the cycle after the write edge
+    errors_before = error_count;
+    steady_traffic(80);
+    timed_throttle(THROTTLE_NO_STOP, tag, write_edge);
+    rise = write_edge - 20;
+    fall = write_edge + 30;
+    snapshot_edge = rise + 1;
+    alarm_edges(rise, fall);
+    cycles(12);
+    locked_response(tag, 8'h02);
+    expect_stop("set_in_alarm", rise, write_edge + 6);
+    expect_resume("set_in_alarm", write_edge);
+    expect_no_stop("set_in_alarm", write_edge, fall + 6, write_edge);
+    reissue_after = write_edge + 7;
+    expect_throttle(THROTTLE_NO_STOP, "after the write in the alarm");
+    write_register(8'h02, THROTTLE_RESET);
+    finish_traffic("set_in_alarm", errors_before,
+                   $sformatf("alarm from edge %0d to %0d, bit set at edge %0d", rise, fall, write_edge));
+
+    // clear the bit while the alarm is high: the stop begins as if the alarm rose at the write edge
+    errors_before = error_count;
+    steady_traffic(80);
+    write_register(8'h02, THROTTLE_NO_STOP);
+    timed_throttle(THROTTLE_RESET, tag, write_edge);
+    rise = write_edge - 20;
+    fall = write_edge + 30;
+    alarm_edges(rise, fall);
+    cycles(12);
+    locked_response(tag, 8'h02);
+    expect_no_stop("clear_in_alarm", rise, write_edge - 1, rise - 6);
+    expect_stop("clear_in_alarm", write_edge, fall + 6);
+    expect_resume("clear_in_alarm", fall);
+    expect_throttle(THROTTLE_RESET, "after the write in the alarm");
+    finish_traffic("clear_in_alarm", errors_before,
+                   $sformatf("alarm from edge %0d to %0d, bit cleared at edge %0d", rise, fall, write_edge));
+
+    // set the bit one edge before, at, and one edge after the rise of the registered alarm
+    for (int offset = -1; offset <= 1; offset++) begin
+      string name = {"set_", offset_name(offset), "_rise"};
+      errors_before = error_count;
+      steady_traffic(60);
+      timed_throttle(THROTTLE_NO_STOP, tag, write_edge);
+      rise = write_edge - offset;
+      fall = rise + 20;
+      snapshot_edge = rise + 1;
+      alarm_edges(rise, fall);
+      cycles(12);
+      locked_response(tag, 8'h02);
+      if (offset <= 0) begin
+        expect_no_stop(name, rise, fall + 6, rise - 6);
+      end else begin
+        expect_stop(name, rise, rise + 7);
+        expect_resume(name, rise + 1);
+        expect_no_stop(name, rise + 1, fall + 6, rise + 1);
+        reissue_after = rise + 8;
+      end
+      write_register(8'h02, THROTTLE_RESET);
+      finish_traffic(name, errors_before,
+                     $sformatf("alarm from edge %0d to %0d, bit set at edge %0d", rise, fall, write_edge));
+    end
+
+    // clear the bit one edge before, at, and one edge after the fall of the registered alarm
+    for (int offset = -1; offset <= 1; offset++) begin
+      string name = {"clear_", offset_name(offset), "_fall"};
+      errors_before = error_count;
+      steady_traffic(60);
+      write_register(8'h02, THROTTLE_NO_STOP);
+      timed_throttle(THROTTLE_RESET, tag, write_edge);
+      fall = write_edge - offset;
+      rise = fall - 20;
+      snapshot_edge = fall;
+      alarm_edges(rise, fall);
+      cycles(12);
+      locked_response(tag, 8'h02);
+      if (offset < 0) begin
+        expect_no_stop(name, rise, fall - 2, rise - 6);
+        expect_stop(name, fall - 1, fall + 6);
+        expect_resume(name, fall);
+        reissue_after = fall + 7;
+      end else begin
+        expect_no_stop(name, rise, fall + 6, rise - 6);
+      end
+      finish_traffic(name, errors_before,
+                     $sformatf("alarm from edge %0d to %0d, bit cleared at edge %0d", rise, fall, write_edge));
+    end
+
+    // With the bit set, a long alarm stops nothing, while SENSOR, EVENTS and the throttle act as before
+    errors_before = error_count;
+    steady_traffic(120);
+    write_register(8'h07, 32'h3);
+    write_register(8'h02, THROTTLE_NO_STOP);
+    expect_events(2'b00, "before the alarm with the bit set");
+    rise = model.cycle + 4;
+    wait_negedge_at(rise - 2, "alarm rise");
+    drive_sensor(0, 1);
+    cycles(10);
+    check_register(8'h04);
+    if (!model_only && ring_read_data[6] !== 1'b1)
+      fail($sformatf("SENSOR reads %h during the alarm with the bit set", ring_read_data));
+    expect_events(2'b01, "during the alarm with the bit set");
+    droop_from = model.cycle + 3;
+    set_droop(52);
+    cycles(120);
+    droop_to = model.cycle;
+    set_droop(10);
+    cycles(20);
+    fall = model.cycle + 4;
+    wait_negedge_at(fall - 2, "alarm fall");
+    drive_sensor(0, 0);
+    cycles(12);
+    expect_no_stop("alarm_ignored", rise, fall + 6, rise - 6);
+    last_pick = -1000;
+    throttled_picks = 0;
+    for (longint c = droop_from; c <= droop_to; c++) begin
+      if (!picked_in(c))
+        continue;
+      if (c - last_pick < 4)
+        fail($sformatf("alarm_ignored: picks in cycles %0d and %0d with the throttle engaged", last_pick, c));
+      last_pick = c;
+      throttled_picks++;
+    end
+    if (throttled_picks < (droop_to - droop_from) / 4 - 2)
+      fail($sformatf("alarm_ignored: %0d picks in %0d throttled cycles", throttled_picks, droop_to - droop_from));
+    $display("alarm_ignored: %0d picks in cycles %0d to %0d, at least 4 cycles apart", throttled_picks, droop_from,
+             droop_to);
+    expect_events(2'b11, "after the alarm and the throttle episode with the bit set");
+    write_register(8'h07, 32'h3);
+    write_register(8'h02, THROTTLE_RESET);
+    finish_traffic("alarm_ignored", errors_before,
+                   $sformatf("alarm from edge %0d to %0d with the bit set, throttle engaged from cycle %0d to %0d",
+                             rise, fall, droop_from, droop_to));
+
+    final_checks();
+    require("cancels", model.count_cancel);
+    require("cycles with the alarm high and the bit set", model.count_alarm_ignored);
+    require("picks with the alarm high", model.count_pick_during_alarm);
+    require("throttle holds", model.count_throttle_hold);
+  endtask
+
+  task automatic run_alarm_disable_reset();
+    int errors_before;
+    longint rise;
+    longint fall;
+    longint reset_end;
+    reset_both();
+    cycles(10);
+
+    // read back the bit alone, with every field, and without it
+    errors_before = error_count;
+    expect_throttle(THROTTLE_RESET, "after reset");
+    write_register(8'h02, 32'h0002_0000);
+    expect_throttle(32'h0002_0000, "after a write of 00020000");
+    write_register(8'h02, 32'hFFFF_FFFF);
+    expect_throttle(32'h0003_0F3F, "after a write of ffffffff");
+    write_register(8'h02, 32'hFFFD_FFFF);
+    expect_throttle(32'h0001_0F3F, "after a write of fffdffff");
+    write_register(8'h02, THROTTLE_NO_STOP);
+    expect_throttle(THROTTLE_NO_STOP, "after a write of the reset value with bit 17");
+    write_register(8'h02, THROTTLE_RESET);
+    expect_throttle(THROTTLE_RESET, "after a write of the reset value");
+    case_result("read_back", errors_before, "THROTTLE bit 17 reads as written, reset value 00010430", 1);
+
+    // a THROTTLE write during a core reset is refused, and the alarm still stops issue
+    errors_before = error_count;
+    @(negedge clk);
+    rst_n = 0;
+    cycles(8);
+    expect_status(1, 8'h02, 1, THROTTLE_NO_STOP);
+    expect_status(0, 8'h02, 1);
+    @(negedge clk);
+    rst_n = 1;
+    cycles(6);
+    expect_throttle(THROTTLE_RESET, "after a write of 00030430 during a core reset");
+    case_result("write_in_reset", errors_before, "status 1, bit 17 stays 0", 1);
+    alarm_stops("stop_after_refused_write");
+
+    // a core reset in mid-traffic, with the alarm high and the bit set, clears the bit
+    errors_before = error_count;
+    write_register(8'h02, THROTTLE_NO_STOP);
+    write_register(8'h07, 32'h3);
+    steady_traffic(60);
+    ledger_on = 0;
+    rise = model.cycle + 4;
+    wait_negedge_at(rise - 2, "alarm rise");
+    drive_sensor(0, 1);
+    cycles(40);
+    expect_no_stop("reset_with_bit", rise, model.cycle - 8, rise - 6);
+    core_reset_at(0.3, 6, 0);
+    cycles(4);
+    reset_end = model.cycle;
+    expect_throttle(THROTTLE_RESET, "after a core reset with the bit set");
+    for (int i = 0; i < WARPS; i++) begin
+      bit [47:0] base = program_base(program_total);
+      void'(build_straight(base, 30, i));
+      launch(base);
+    end
+    wait_launches();
+    cycles(60);
+    fall = model.cycle + 4;
+    wait_negedge_at(fall - 2, "alarm fall");
+    drive_sensor(0, 0);
+    cycles(12);
+    for (longint c = reset_end; c < fall; c++)
+      if (picked_in(c))
+        fail($sformatf("reset_with_bit: op picked in cycle %0d with the alarm high after the reset", c));
+    for (longint e = reset_end; e <= fall + 6; e++)
+      if (issued_at(e))
+        fail($sformatf("reset_with_bit: op issued at edge %0d with the alarm high after the reset", e));
+    expect_resume("reset_with_bit", fall);
+    wait_quiet();
+    record_on = 0;
+    expect_events(2'b01, "after the alarm held through the core reset");
+    write_register(8'h07, 32'h1);
+    case_result("reset_with_bit", errors_before,
+                $sformatf("core reset during an alarm from edge %0d, no pick from cycle %0d to the fall at edge %0d",
+                          rise, reset_end, fall), 1);
+    alarm_stops("stop_after_reset");
+    final_checks();
+    require("cancels", model.count_cancel);
+    require("cycles with the alarm high and the bit set", model.count_alarm_ignored);
+  endtask
+
   // Start each run from its own process, which keeps the compiled code of one
   // run apart from the others.
   bit run_known = 0;
@@ -2378,6 +2886,8 @@ module wsched_tb;
     if (test_name == "alarm") begin
       run_known = 1;
       run_alarm();
+      run_alarm_disable();
+      run_alarm_disable_reset();
       finish_run();
     end
   end
