diff --git a/doc/design_review.rst b/doc/design_review.rst
index 96550e2..28ff6ac 100644
--- a/doc/design_review.rst
+++ b/doc/design_review.rst
@@ -196,3 +196,61 @@ Second review
        its upper straps run to both, and removed from the VDD and VSS
        sources.
      - grid and IR checks of the routed block
+
+Change request 1
+----------------
+
+The plan for the EVENTS register, made as an ECO on the release 1.0 layout,
+was reviewed by working cases through it, the specification and the released
+RTL. A core reset alone, a ring reset alone, an access while the core clock is
+stopped, a set in the cycle of its clear and the read data path into the
+crossing's result register held.
+
+.. list-table::
+   :header-rows: 1
+   :widths: 5 40 8 27 20
+
+   * - id
+     - failing case
+     - severity
+     - fix
+     - covered by
+   * - E1
+     - Bits set while the condition is high cannot tell episodes apart. An
+       alarm high from 10 cycles before a read to 10 cycles after the clear
+       is counted twice, and one that starts while the bit is set is lost at
+       the clear.
+     - medium
+     - Each bit is set when its condition rises, and firmware writes back the
+       value that it read. An episode that starts while the bit is set merges
+       into the one already recorded.
+     - ``+test=events``: episodes that span a clear set their bit once, and a
+       rise after a read of 0 survives the write-back
+   * - E2
+     - Both ways of adding the new flops to scan failed the final floorplan
+       check. A flop off the chains fails it, and two flops at the end of a
+       1,328 chain give 1,330 against 1,327, over the two-flop spread.
+     - medium
+     - Each new scan flop is spliced into a different 1,327 chain where it
+       passes nearest the register block, with hold repaired on the new
+       links.
+     - ``make check-final`` and the shift simulation on the ECO database
+   * - E3
+     - A rerouted net could cross one of the 43 windows that no DRC draw of
+       release 1.0 reaches, and covering one of those takes some 300 draws.
+     - low
+     - The edits tap the alarm, the compare and the address near the register
+       block, so that the change stays local. The ECO stage lists its
+       windows, and the draws cover them or the rest are listed with the
+       reason.
+     - the ECO's window list against the union of the DRC draws, in the
+       release 1.1 run record
+   * - E4
+     - The listed tests did not reach the new decode's boundary. A decode of
+       address bits 7:4 equal to 0 would answer 0x08 with status 0, a clear
+       decoded on the low three bits would fire on a write to 0x87 or 0xFF,
+       and equivalence against the same RTL cannot see either.
+     - low
+     - The testbench reads and writes 0x08 expecting status 2, and writes 3 to
+       0xFF and 0x87 leaving EVENTS unchanged.
+     - ``+test=events``, and a mutant of each decode
diff --git a/doc/interface.rst b/doc/interface.rst
index 6053660..c8758d9 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -607,6 +607,11 @@ Registers
      - read
      - 0x888888
      - four bits a pipe, pipe 0 in [3:0]
+   * - 0x07
+     - EVENTS
+     - read, write 1 to clear
+     - 0
+     - bit 0 alarm episode started; bit 1 throttle episode started
 
 Reads have no side effects. Unused bits read 0. An interval of 0 reads back
 as 0 and acts as 1. The SENSOR register samples the registered sensor outputs
@@ -614,6 +619,27 @@ every cycle, so it shows them one cycle after the throttle does. An error in
 the cycle of a write that clears the same bit leaves the bit set.
 ``test_mode`` holds the sensor's configuration inputs at 0.
 
+A ring access takes some tens of core cycles, so firmware that polls SENSOR
+misses an alarm or a droop episode shorter than the time between its reads.
+EVENTS records the start of each episode until firmware clears it. At each
+``clk`` edge outside reset:
+
+- bit 0 is set when the registered alarm is high and the SENSOR sample of it,
+  one cycle older, is low
+- bit 1 is set when the throttle engages, that is when it is enabled with the
+  registered droop code at or above the threshold, and was not so in the
+  cycle before
+
+A bit is set only at the start of an episode, so an episode that is still
+running when the bit is cleared does not set it again. An event in the cycle
+of a write that clears the same bit leaves the bit set, as in ERROR. The core
+reset clears EVENTS, and a new episode sets its bit at the first edge after
+the reset at which its condition holds. Firmware should read EVENTS and write
+back the value that it read. A bit that was 0 at the read and was set before
+the write then stays set, and an episode that starts while its bit is already
+set merges into the one already recorded. Registers exist at 0x00 to 0x07. An
+access to 0x08 or above is answered with status 2.
+
 Resets
 ------
 
diff --git a/rtl/wsched.sv b/rtl/wsched.sv
index a9aad2a..efd7ed9 100644
--- a/rtl/wsched.sv
+++ b/rtl/wsched.sv
@@ -159,6 +159,7 @@ module wsched #(
   // Throttle and registers
   logic [5:0]  droop_code;
   logic        alarm;
+  logic        droop_high;
   logic [9:0]  temp_code;
   logic        throttle_allowed;
   logic [5:0]  throttle_threshold;
@@ -480,7 +481,8 @@ module wsched #(
     .droop_code         (droop_code),
     .alarm              (alarm),
     .temp_code          (temp_code),
-    .pick_allowed       (throttle_allowed)
+    .pick_allowed       (throttle_allowed),
+    .droop_high         (droop_high)
   );
 
   wsched_regs u_regs (
@@ -496,6 +498,7 @@ module wsched #(
     .error_set          ({response_error, credit_error, resolve_error, release_error}),
     .droop_code         (droop_code),
     .alarm              (alarm),
+    .droop_high         (droop_high),
     .temp_code          (temp_code),
     .live_mask          (live),
     .credit_counts      (credit_counts),
diff --git a/rtl/wsched_regs.sv b/rtl/wsched_regs.sv
index 1f7dacc..9c33275 100644
--- a/rtl/wsched_regs.sv
+++ b/rtl/wsched_regs.sv
@@ -15,6 +15,7 @@ module wsched_regs (
   input  logic [3:0]  error_set,
   input  logic [5:0]  droop_code,
   input  logic        alarm,
+  input  logic        droop_high,
   input  logic [9:0]  temp_code,
   input  logic [31:0] live_mask,
   input  logic [23:0] credit_counts,
@@ -31,6 +32,7 @@ module wsched_regs (
   localparam logic [7:0] ADDRESS_SENSOR = 8'h04;
   localparam logic [7:0] ADDRESS_LIVE = 8'h05;
   localparam logic [7:0] ADDRESS_CREDITS = 8'h06;
+  localparam logic [7:0] ADDRESS_EVENTS = 8'h07;
 
   localparam logic [31:0] BLOCK_ID = 32'h5753_4801;
   localparam logic [5:0] THRESHOLD_RESET = 6'h30;
@@ -46,9 +48,13 @@ module wsched_regs (
   logic [9:0]  temp_seen;
   logic        write_strobe;
   logic [3:0]  error_clear;
+  logic        droop_high_seen;
+  logic [1:0]  events;
+  logic [1:0]  events_set;
+  logic [1:0]  events_clear;
 
   // Decode the access
-  assign reg_known = reg_address <= ADDRESS_CREDITS;
+  assign reg_known = reg_address <= ADDRESS_EVENTS;
   assign write_strobe = reg_valid & reg_write;
   assign error_clear = (write_strobe && reg_address == ADDRESS_ERROR) ? reg_write_data[3:0] : 4'b0;
 
@@ -61,6 +67,20 @@ module wsched_regs (
     end
   end
 
+  // Mark the start of an alarm or throttle episode; a new event wins over a clear in the same cycle
+  assign events_set = {droop_high & ~droop_high_seen, alarm & ~alarm_seen};
+  assign events_clear = (write_strobe && reg_address == ADDRESS_EVENTS) ? reg_write_data[1:0] : 2'b0;
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      droop_high_seen <= 1'b0;
+      events <= 2'b0;
+    end else begin
+      droop_high_seen <= droop_high;
+      events <= (events & ~events_clear) | events_set;
+    end
+  end
+
   // Write the throttle and sensor settings
   always_ff @(posedge clk) begin
     if (reset) begin
@@ -104,6 +124,7 @@ module wsched_regs (
       ADDRESS_SENSOR: reg_read_data = {6'b0, temp_seen, 9'b0, alarm_seen, droop_seen};
       ADDRESS_LIVE: reg_read_data = live_mask;
       ADDRESS_CREDITS: reg_read_data[23:0] = credit_counts;
+      ADDRESS_EVENTS: reg_read_data[1:0] = events;
       default: reg_read_data = 32'b0;
     endcase
   end
diff --git a/rtl/wsched_throttle.sv b/rtl/wsched_throttle.sv
index e24c6bf..3f64ba8 100644
--- a/rtl/wsched_throttle.sv
+++ b/rtl/wsched_throttle.sv
@@ -11,7 +11,8 @@ module wsched_throttle (
   output logic [5:0]  droop_code,
   output logic        alarm,
   output logic [9:0]  temp_code,
-  output logic        pick_allowed
+  output logic        pick_allowed,
+  output logic        droop_high
 );
 
   logic [5:0] sensor_droop;
@@ -19,7 +20,6 @@ module wsched_throttle (
   logic [9:0] sensor_temp;
   logic [3:0] hold_count;
   logic [3:0] hold_start;
-  logic       droop_high;
 
   droop_temp_sensor u_sensor (
     .clk   (clk),
