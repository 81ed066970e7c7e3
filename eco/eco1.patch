diff --git a/design.json b/design.json
index 15fc804..635bfd2 100644
--- a/design.json
+++ b/design.json
@@ -75,6 +75,7 @@
       "+test=resets",
       "+test=ring",
       "+test=meet",
+      "+test=events",
       "+test=random +seed=1"
     ]
   },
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
 
diff --git a/model/README.rst b/model/README.rst
index c8f88e8..ff2c15a 100644
--- a/model/README.rst
+++ b/model/README.rst
@@ -33,8 +33,13 @@ between S0 and their commit. From these it gives, for each cycle:
      - no held launch and a free slot, low in the cycle after an accept
    * - ``dec_ready``
      - high from the third edge after the core reset ends
-   * - registers 0x00 to 0x06
-     - read and written by the bench's ring accesses
+   * - registers 0x00 to 0x07
+     - read and written by the bench's ring accesses; an access to 0x08 or
+       above is answered with status 2 (``ring_status``)
+   * - EVENTS
+     - bit 0 set when the registered alarm is high and the SENSOR sample
+       is low, bit 1 set when the throttle condition rises; a set in the
+       cycle of a clear wins
 
 The PCs after each commit, the barrier releases, the credits and the error
 bits are compared through these outputs and through register reads at the end
@@ -49,7 +54,15 @@ to the core with a handshake through synchronizers, so the bench compares a
 read with every value that the register took in the model while the access
 was in flight, and applies a write to the model once its response has come
 back. The bench keeps the throttle and error registers still while it writes
-them.
+them, and starts no episode while it clears EVENTS that way.
+
+Where the edge of a write matters, as for a clear that meets a new episode,
+the bench starts the frame at a fixed phase of ``clk`` against ``ring_clk``.
+From that phase the crossing always takes the same number of ``clk`` edges,
+which the bench measures once with a SENSOR_CFG write on the sensor's
+configuration pins. It then hands the write to ``write_at_next_edge`` just
+before the ``clock()`` call of that edge, and the model loads it there, with
+ERROR and EVENTS clears taken before the bits that the same edge sets.
 
 Select-to-issue latency
 -----------------------
@@ -81,7 +94,9 @@ Using it
 Create one ``wsched_model`` object, call ``clock(pins, in_reset)`` at every
 rising ``clk`` edge, and read ``issue_out``, ``fetch_out``,
 ``launch_ready_reg`` and ``dec_ready_reg`` for the next cycle.
-``read_register`` and ``write_register`` serve the ring accesses. Setting
+``read_register`` and ``write_register`` serve the ring accesses,
+``write_at_next_edge`` a write timed to its edge, and ``ring_status`` the
+status that an address answers. Setting
 ``trace`` prints every pick, pass, commit, fetch and response, which is the
 quickest way to follow a mismatch.
 
diff --git a/model/wsched_model_pkg.sv b/model/wsched_model_pkg.sv
index b671a80..597ad60 100644
--- a/model/wsched_model_pkg.sv
+++ b/model/wsched_model_pkg.sv
@@ -31,6 +31,11 @@ package wsched_model_pkg;
   localparam bit [31:0] THROTTLE_RESET = 32'h0001_0430;
   localparam bit [31:0] THROTTLE_MASK = 32'h0001_0F3F;
   localparam bit [31:0] SENSOR_CFG_MASK = 32'h0000_0FFF;
+  localparam bit [7:0] LAST_ADDRESS = 8'h07;
+
+  localparam int STATUS_DONE = 0;
+  localparam int STATUS_RESET = 1;
+  localparam int STATUS_UNKNOWN = 2;
 
   // Values on the input pins before one clk edge
   typedef struct packed {
@@ -180,6 +185,13 @@ package wsched_model_pkg;
     bit [31:0] throttle_reg;
     bit [31:0] sensor_cfg_reg;
     bit [31:0] sensor_reg;
+    bit [1:0] events;
+    bit throttle_seen;
+
+    // ring write that the bench has timed to the edge that loads it
+    bit write_due;
+    bit [7:0] write_due_address;
+    bit [31:0] write_due_data;
 
     // trace and coverage
     bit trace;
@@ -214,6 +226,10 @@ package wsched_model_pkg;
     int count_search_behind_resolve;
     int count_flush_outstanding;
     int count_flush_two_outstanding;
+    int count_alarm_episode;
+    int count_throttle_episode;
+    int count_alarm_meets_clear;
+    int count_throttle_meets_clear;
     longint resolve_start_cycle;
     int bank_pick_warp[2];
     int bank_pick_class[2];
@@ -279,6 +295,9 @@ package wsched_model_pkg;
       throttle_reg = THROTTLE_RESET;
       sensor_cfg_reg = 0;
       sensor_reg = 0;
+      events = 0;
+      throttle_seen = 0;
+      write_due = 0;
     endfunction
 
     function void note(string text);
@@ -461,12 +480,21 @@ package wsched_model_pkg;
       int flush_warp = -1;
       bit [31:0] flush_pc = 0;
       bit [3:0] error_next;
+      bit [1:0] events_clear = 0;
+      bit [1:0] events_set;
+      bit throttle_now;
       string text;
 
       issue_next = issue_out;
       issue_next.valid = 0;
       fetch_next = '0;
+
+      // a timed clear takes effect before this cycle's new bits, so they win
       error_next = error_bits;
+      if (write_due && write_due_address == 8'h01)
+        error_next = error_bits & ~write_due_data[3:0];
+      if (write_due && write_due_address == 8'h07)
+        events_clear = write_due_data[1:0];
       for (int p = 0; p < PIPES; p++) begin
         cancel_return[p] = 0;
         pick_take[p] = 0;
@@ -851,6 +879,30 @@ package wsched_model_pkg;
         note(text);
       end
 
+      // episode starts, against the SENSOR sample and the throttle state of the cycle before
+      throttle_now = throttle_active();
+      events_set[0] = in_q.alarm && !sensor_reg[6];
+      events_set[1] = throttle_now && !throttle_seen;
+      if (events_set[0]) begin
+        count_alarm_episode++;
+        note("alarm episode starts");
+      end
+      if (events_set[1]) begin
+        count_throttle_episode++;
+        note("throttle episode starts");
+      end
+      if (events_set[0] && events_clear[0])
+        count_alarm_meets_clear++;
+      if (events_set[1] && events_clear[1])
+        count_throttle_meets_clear++;
+      events = (events & ~events_clear) | events_set;
+      throttle_seen = throttle_now;
+
+      // timed writes of the settings load with the other registers
+      if (write_due && write_due_address != 8'h01 && write_due_address != 8'h07)
+        write_register(write_due_address, write_due_data);
+      write_due = 0;
+
       // output registers
       issue_out = issue_next;
       error_bits = error_next;
@@ -1030,20 +1082,36 @@ package wsched_model_pkg;
         8'h04: data = sensor_reg;
         8'h05: data = live_mask();
         8'h06: data = credit_word();
+        8'h07: data = {30'b0, events};
         default: return 0;
       endcase
       return 1;
     endfunction
 
+    // Status of a ring access with the core out of reset
+    function int ring_status(bit [7:0] address);
+      return (address <= LAST_ADDRESS) ? STATUS_DONE : STATUS_UNKNOWN;
+    endfunction
+
     function void write_register(bit [7:0] address, bit [31:0] data);
       case (address)
         8'h01: error_bits = error_bits & ~data[3:0];
         8'h02: throttle_reg = data & THROTTLE_MASK;
         8'h03: sensor_cfg_reg = data & SENSOR_CFG_MASK;
+        8'h07: events = events & ~data[1:0];
         default: ;
       endcase
     endfunction
 
+    // Load a write at the next clock(), as the core does at its write edge
+    function void write_at_next_edge(bit [7:0] address, bit [31:0] data);
+      if (address > LAST_ADDRESS)
+        return;
+      write_due = 1;
+      write_due_address = address;
+      write_due_data = data;
+    endfunction
+
     function bit idle();
       for (int w = 0; w < WARPS; w++)
         if (live[w])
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
diff --git a/tb/wsched_tb.sv b/tb/wsched_tb.sv
index 219db78..caa8e62 100644
--- a/tb/wsched_tb.sv
+++ b/tb/wsched_tb.sv
@@ -391,6 +391,10 @@ module wsched_tb;
     pins.droop = launched_droop;
     pins.alarm = launched_alarm;
     pins.temp = launched_temp;
+    if (locked_due && model.cycle + 1 == locked_edge) begin
+      model.write_at_next_edge(locked_address, locked_data);
+      locked_due = 0;
+    end
     model.clock(pins, !core_sync);
 
     // note the sensor outputs launched at this edge
@@ -520,6 +524,7 @@ module wsched_tb;
   bit ring_write_bit;
   bit [7:0] ring_address;
   bit [31:0] ring_data;
+  bit [31:0] ring_read_data;
   int ring_expected_status;
 
   initial begin
@@ -536,6 +541,7 @@ module wsched_tb;
             u_ring.access(0, ring_address, 0, status, data);
             ring_watch = 0;
             void'(model.read_register(ring_address, later));
+            ring_read_data = data;
             if (status != 0)
               fail($sformatf("register 0x%02h read with status %0d", ring_address, status));
             else if (!ring_values.exists(data))
@@ -566,7 +572,7 @@ module wsched_tb;
             $display("register 0x%02h reads %h", ring_address, data);
           end
           default: begin
-            u_ring.access(ring_write_bit, ring_address, 32'h1234_5678, status, data);
+            u_ring.access(ring_write_bit, ring_address, ring_data, status, data);
             if (status != ring_expected_status)
               fail($sformatf("access to 0x%02h answered status %0d, expected %0d", ring_address, status,
                              ring_expected_status));
@@ -599,8 +605,19 @@ module wsched_tb;
     ring_operation(RING_WRITE, 1, address, data, 0);
   endtask
 
-  task automatic expect_status(bit write, bit [7:0] address, int expected_status);
-    ring_operation(RING_STATUS, write, address, 0, expected_status);
+  task automatic expect_status(bit write, bit [7:0] address, int expected_status, bit [31:0] data = 32'h1234_5678);
+    ring_operation(RING_STATUS, write, address, data, expected_status);
+  endtask
+
+  // Read EVENTS, against the model and against the value that the case expects
+  task automatic expect_events(bit [1:0] expected, string what);
+    check_register(8'h07);
+    if (model_only)
+      return;
+    if (ring_read_data !== {30'b0, expected})
+      fail($sformatf("EVENTS reads %h %s, expected %h", ring_read_data, what, expected));
+    else
+      $display("EVENTS reads %b %s", expected, what);
   endtask
 
   // Check the idle state at the end of every run
@@ -611,6 +628,7 @@ module wsched_tb;
     check_register(8'h06);
     check_register(8'h05);
     check_register(8'h01);
+    check_register(8'h07);
     if (model.credit_word() != 32'h0088_8888)
       fail($sformatf("credits at idle are %h (issues %p, returns %p)", model.credit_word(), u_collectors.issued_count,
                      u_collectors.returned_count));
@@ -1418,14 +1436,19 @@ module wsched_tb;
     cycles(20);
     set_alarm(0);
     cycles(150);
+    expect_events(2'b01, "after the 20-cycle alarm");
+    write_register(8'h07, 32'h1);
 
     // hold picks to one in four with the droop at and above the reset threshold
     set_droop(52);
     cycles(150);
+    expect_events(2'b10, "with the throttle engaged");
+    write_register(8'h07, 32'h2);
     set_droop(48);
     cycles(60);
     set_droop(47);
     cycles(60);
+    expect_events(2'b00, "after a throttle episode that spanned its clear");
     set_droop(10);
     cycles(20);
     write_register(8'h02, 32'h0001_0214);
@@ -1462,11 +1485,15 @@ module wsched_tb;
     set_alarm(1);
     cycles(20);
     set_alarm(0);
+    cycles(10);
+    expect_events(2'b11, "at the end of the run");
     final_checks();
     require("alarms", alarms_seen);
     require("throttle holds", model.count_throttle_hold);
     require("cancels", model.count_cancel);
     require("passes during an alarm", model.count_pass_during_alarm);
+    require("alarm episodes", model.count_alarm_episode);
+    require("throttle episodes", model.count_throttle_episode);
     if (alarm_to_stop_max == 0)
       fail("no op was stopped by an alarm");
   endtask
@@ -1725,7 +1752,7 @@ module wsched_tb;
     reset_both();
 
     // read every register after reset
-    for (int address = 0; address < 7; address++)
+    for (int address = 0; address <= 7; address++)
       check_register(address);
 
     // read the sensor values
@@ -1781,7 +1808,7 @@ module wsched_tb;
     check_register(8'h01);
 
     // access addresses with no register
-    expect_status(0, 8'h07, 2);
+    expect_status(0, 8'h08, 2);
     expect_status(0, 8'h80, 2);
     expect_status(1, 8'hFF, 2);
     check_register(8'h03);
@@ -1848,7 +1875,7 @@ module wsched_tb;
     for (int address = 0; address < 7; address++)
       if (address != 1 && address != 2 && address != 3)
         write_register(address, 32'hFFFF_FFFF);
-    for (int address = 0; address < 7; address++)
+    for (int address = 0; address <= 7; address++)
       check_register(address);
 
     // With clk stopped, three writes arrive: the first crosses, the second
@@ -1953,6 +1980,299 @@ module wsched_tb;
     require("request in the cycle of a flush", model.count_flush_request);
   endtask
 
+  // ---- EVENTS ----
+
+  // Drive the sensor output behind one EVENTS bit: the alarm for bit 0, and
+  // for bit 1 a droop code over the reset threshold, which engages the throttle
+  function automatic void drive_sensor(int index, bit high);
+    if (index == 0)
+      sensor_bench_pkg::alarm = high;
+    else
+      sensor_bench_pkg::droop_code = high ? 6'd52 : 6'd10;
+  endfunction
+
+  task automatic set_episode(int index, bit high);
+    @(negedge clk);
+    drive_sensor(index, high);
+  endtask
+
+  task automatic episode(int index, int length);
+    set_episode(index, 1);
+    cycles(length);
+    set_episode(index, 0);
+    cycles(6);
+  endtask
+
+  // A write whose core edge must be known starts at one fixed phase of clk.
+  // clk and ring_clk return to the same phase every 735 ns, and a crossing
+  // from that phase always takes the same number of clk edges, which a
+  // SENSOR_CFG write shows on the sensor's cfg pins.
+  realtime clk_rise_time = 0;
+  real locked_phase = -1.0;
+  longint locked_latency = -1;
+  bit locked_due = 0;
+  bit [7:0] locked_address;
+  bit [31:0] locked_data;
+  longint locked_edge;
+
+  always @(posedge clk)
+    clk_rise_time = $realtime;
+
+  // Post a write frame at the locked phase and note the clk edges counted so far
+  task automatic locked_post(bit [7:0] address, bit [31:0] data, output int tag, output longint posted);
+    bit [7:0] bytes[7];
+    real phase;
+    int waited = 0;
+    repeat (24) @(posedge ring_clk);
+    forever begin
+      @(posedge ring_clk);
+      #0.05;
+      phase = $realtime - clk_rise_time;
+      if (locked_phase < 0.0 && phase > 0.3 && phase < 0.8)
+        locked_phase = phase;
+      if (locked_phase >= 0.0 && phase > locked_phase - 0.004 && phase < locked_phase + 0.004)
+        break;
+      waited++;
+      if (waited > 1000) begin
+        fail("clk never came back to the locked phase of ring_clk");
+        break;
+      end
+    end
+    bytes = '{8'h00, 8'h01, address, data[7:0], data[15:8], data[23:16], data[31:24]};
+    tag = u_ring.post(bytes);
+    posted = model.cycle;
+  endtask
+
+  // Hand the write to the model for the edge that loads it
+  function automatic void write_at_edge(bit [7:0] address, bit [31:0] data, longint edge_index);
+    locked_address = address;
+    locked_data = data;
+    locked_edge = edge_index;
+    locked_due = 1;
+  endfunction
+
+  task automatic locked_response(int tag, bit [7:0] address);
+    bit [7:0] reply[7];
+    bit found;
+    u_ring.wait_response(tag, reply, found);
+    if (!found)
+      fail($sformatf("timed write to 0x%02h got no response", address));
+    else if (reply[1][6:4] != model.ring_status(address))
+      fail($sformatf("timed write to 0x%02h answered status %0d", address, reply[1][6:4]));
+  endtask
+
+  // Measure the clk edges from the post of a frame at the locked phase to its write edge
+  task automatic calibrate_crossing(bit [11:0] value);
+    int tag;
+    longint posted;
+    int waited = 0;
+    if (sensor_bench_pkg::cfg_seen === value)
+      fail($sformatf("sensor cfg pins hold %h before the calibration write", value));
+    locked_post(8'h03, {20'b0, value}, tag, posted);
+    while (sensor_bench_pkg::cfg_seen !== value && waited < 200) begin
+      @(negedge clk);
+      waited++;
+    end
+    if (sensor_bench_pkg::cfg_seen !== value)
+      fail("the calibration write never reached the sensor cfg pins");
+    locked_latency = model.cycle - posted;
+    model.write_register(8'h03, {20'b0, value});
+    locked_response(tag, 8'h03);
+    $display("a write frame posted %0.3f ns after a clk rise loads %0d clk edges later", locked_phase,
+             locked_latency);
+  endtask
+
+  // Repeat the calibration write and check that it lands at the predicted edge
+  task automatic check_crossing(bit [11:0] value);
+    int tag;
+    longint posted;
+    longint write_edge;
+    bit [11:0] old_value = sensor_bench_pkg::cfg_seen;
+    locked_post(8'h03, {20'b0, value}, tag, posted);
+    write_edge = posted + locked_latency;
+    write_at_edge(8'h03, {20'b0, value}, write_edge);
+    while (model.cycle < write_edge - 1)
+      @(negedge clk);
+    if (sensor_bench_pkg::cfg_seen !== old_value)
+      fail($sformatf("SENSOR_CFG write landed before edge %0d", write_edge));
+    @(negedge clk);
+    if (sensor_bench_pkg::cfg_seen !== value)
+      fail($sformatf("SENSOR_CFG write did not land at edge %0d", write_edge));
+    locked_response(tag, 8'h03);
+    check_register(8'h03);
+  endtask
+
+  // Clear one bit while its sensor rises, so that the bit is set offset
+  // edges after the write edge. A set at or after the write edge must stay.
+  task automatic clear_meets_episode(int index, int offset);
+    int tag;
+    longint posted;
+    longint write_edge;
+    bit [1:0] mask = 2'b01 << index;
+    episode(index, 4);
+    locked_post(8'h07, {30'b0, mask}, tag, posted);
+    write_edge = posted + locked_latency;
+    write_at_edge(8'h07, {30'b0, mask}, write_edge);
+
+    // raise the sensor three edges ahead: it launches, the core registers it, the bit sets
+    while (model.cycle < write_edge + offset - 3)
+      @(negedge clk);
+    if (model.cycle != write_edge + offset - 3)
+      fail($sformatf("offset %0d: the write edge %0d came too soon after the post", offset, write_edge));
+    drive_sensor(index, 1);
+    locked_response(tag, 8'h07);
+    set_episode(index, 0);
+    cycles(6);
+    expect_events((offset >= 0) ? mask : 2'b00,
+                  $sformatf("after a clear of bit %0d with its set edge %0d from the write edge", index, offset));
+  endtask
+
+  task automatic run_events();
+    bit [31:0] value;
+    reset_both();
+    cycles(10);
+
+    // reset value and the decode's boundary
+    expect_events(2'b00, "after reset");
+    write_register(8'h07, 32'h0);
+    expect_status(0, 8'h08, 2);
+    expect_status(1, 8'h08, 2, 32'h3);
+
+    // set, hold, write 0 and write 1 for each bit
+    for (int index = 0; index < 2; index++) begin
+      bit [1:0] mask = 2'b01 << index;
+      episode(index, 8);
+      expect_events(mask, "after an episode");
+      cycles(50);
+      expect_events(mask, "read again with no new episode");
+      write_register(8'h07, 32'hFFFF_FFFC);
+      expect_events(mask, "after a write of fffffffc");
+      write_register(8'h07, {30'b0, ~mask});
+      expect_events(mask, "after a write of 1 to the other bit");
+      write_register(8'h07, {30'b0, mask});
+      expect_events(2'b00, "after a write of 1");
+      cycles(20);
+      expect_events(2'b00, "read again after the clear");
+    end
+
+    // both bits, cleared one at a time
+    episode(0, 5);
+    episode(1, 5);
+    expect_events(2'b11, "after an alarm and a throttle episode");
+    write_register(8'h07, 32'h1);
+    expect_events(2'b10, "after a write of 1");
+    write_register(8'h07, 32'h2);
+    expect_events(2'b00, "after a write of 2");
+
+    // writes of 3 outside the map leave EVENTS as it is
+    episode(0, 5);
+    episode(1, 5);
+    expect_status(1, 8'hFF, 2, 32'h3);
+    expect_status(1, 8'h87, 2, 32'h3);
+    expect_status(1, 8'h08, 2, 32'h3);
+    expect_status(0, 8'h87, 2);
+    expect_status(0, 8'hFF, 2);
+    expect_events(2'b11, "after writes of 3 to 0x08, 0x87 and 0xff");
+    write_register(8'h07, 32'hFFFF_FFFF);
+    expect_events(2'b00, "after a write of ffffffff");
+
+    // an episode that spans a clear sets its bit once
+    for (int index = 0; index < 2; index++) begin
+      bit [1:0] mask = 2'b01 << index;
+      set_episode(index, 1);
+      cycles(10);
+      expect_events(mask, "with the episode going on");
+      write_register(8'h07, {30'b0, mask});
+      expect_events(2'b00, "after a clear with the episode going on");
+      cycles(40);
+      expect_events(2'b00, "later in the same episode");
+      set_episode(index, 0);
+      cycles(6);
+      expect_events(2'b00, "after the episode that spanned the clear");
+      episode(index, 3);
+      expect_events(mask, "after the next episode");
+      write_register(8'h07, {30'b0, mask});
+    end
+
+    // a rise between a read and its write-back survives the write-back
+    expect_events(2'b00, "before a read and write-back");
+    value = ring_read_data;
+    episode(0, 4);
+    write_register(8'h07, value);
+    expect_events(2'b01, "after writing back the 0 read before the alarm");
+    value = ring_read_data;
+    episode(1, 4);
+    write_register(8'h07, value);
+    expect_events(2'b10, "after writing back the 01 read before the throttle episode");
+    write_register(8'h07, 32'h2);
+
+    // a THROTTLE write can engage the throttle too
+    set_droop(40);
+    cycles(6);
+    expect_events(2'b00, "with the droop code under the threshold");
+    write_register(8'h02, 32'h0001_0420);
+    cycles(6);
+    expect_events(2'b10, "after the threshold fell under the droop code");
+    write_register(8'h02, 32'h0000_0420);
+    write_register(8'h07, 32'h2);
+    expect_events(2'b00, "with the throttle disabled");
+    write_register(8'h02, 32'h0001_0420);
+    expect_events(2'b10, "after enabling the throttle over the threshold");
+    write_register(8'h02, THROTTLE_RESET);
+    set_droop(10);
+    write_register(8'h07, 32'h2);
+
+    // a core reset clears EVENTS, and accesses meanwhile answer status 1
+    episode(0, 4);
+    episode(1, 4);
+    expect_events(2'b11, "before a core reset");
+    @(negedge clk);
+    rst_n = 0;
+    cycles(8);
+    expect_status(0, 8'h07, 1);
+    expect_status(1, 8'h07, 1, 32'h3);
+    @(negedge clk);
+    rst_n = 1;
+    cycles(6);
+    expect_events(2'b00, "after a core reset");
+
+    // an episode held through a core reset counts again after it
+    set_episode(0, 1);
+    set_episode(1, 1);
+    cycles(6);
+    write_register(8'h07, 32'h3);
+    expect_events(2'b00, "after a clear with both episodes going on");
+    @(negedge clk);
+    rst_n = 0;
+    cycles(6);
+    @(negedge clk);
+    rst_n = 1;
+    cycles(6);
+    expect_events(2'b11, "after a core reset with both episodes held");
+    set_episode(0, 0);
+    set_episode(1, 0);
+    cycles(6);
+    write_register(8'h07, 32'h3);
+
+    // a set in the cycle of its clear leaves the bit set
+    if (!model_only) begin
+      calibrate_crossing(12'hA5C);
+      for (int index = 0; index < 2; index++) begin
+        for (int offset = -2; offset <= 2; offset++)
+          clear_meets_episode(index, offset);
+        write_register(8'h07, 32'h3);
+      end
+      check_crossing(12'h5A3);
+    end
+    final_checks();
+    require("alarm episodes", model.count_alarm_episode);
+    require("throttle episodes", model.count_throttle_episode);
+    if (!model_only) begin
+      require("alarm episode at the edge of its clear", model.count_alarm_meets_clear);
+      require("throttle episode at the edge of its clear", model.count_throttle_meets_clear);
+    end
+  endtask
+
   task automatic run_random();
     frontend_latency_min = $urandom_range(3);
     frontend_latency_max = frontend_latency_min + $urandom_range(12);
@@ -2098,6 +2418,15 @@ module wsched_tb;
     end
   end
 
+  initial begin
+    #0.01;
+    if (test_name == "events") begin
+      run_known = 1;
+      run_events();
+      finish_run();
+    end
+  end
+
   initial begin
     #0.01;
     if (test_name == "random") begin
