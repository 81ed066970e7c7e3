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
 
