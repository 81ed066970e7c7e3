diff -ruN a/rtl/files.f b/rtl/files.f
--- a/rtl/files.f
+++ b/rtl/files.f
@@ -1,6 +1,7 @@
 rtl/reset_sync.sv
 rtl/sync_2ff.sv
 rtl/clock_gate.sv
+rtl/macro_clock_gate.sv
 rtl/sram_rf64x64.sv
 rtl/sram_sp256x64.sv
 rtl/wsched_ring_cdc.sv
diff -ruN a/rtl/macro_clock_gate.sv b/rtl/macro_clock_gate.sv
--- a/rtl/macro_clock_gate.sv
+++ b/rtl/macro_clock_gate.sv
@@ -0,0 +1,30 @@
+// Macro clock gate
+
+module macro_clock_gate #(
+  parameter bit STRONG = 1'b0
+) (
+  input  logic clk,
+  input  logic enable,
+  input  logic test_enable,
+  output logic gated_clk
+);
+
+  // The gate stands where the macro's clock buffer stood, so it drives the pin hard. The
+  // strong cell clocks its macro about 20 ps earlier, for a read on the slowest path.
+  if (STRONG) begin : g_strong
+    ICGx8DC_ASAP7_75t_SL u_cell (
+      .CLK  (clk),
+      .ENA  (enable),
+      .SE   (test_enable),
+      .GCLK (gated_clk)
+    );
+  end else begin : g_cell
+    ICGx4_ASAP7_75t_SL u_cell (
+      .CLK  (clk),
+      .ENA  (enable),
+      .SE   (test_enable),
+      .GCLK (gated_clk)
+    );
+  end
+
+endmodule
diff -ruN a/rtl/sram_rf64x64.sv b/rtl/sram_rf64x64.sv
--- a/rtl/sram_rf64x64.sv
+++ b/rtl/sram_rf64x64.sv
@@ -1,7 +1,14 @@
 // Two-port 64x64 register file
 
-module sram_rf64x64 (
+module sram_rf64x64 #(
+  parameter bit GATE_READ   = 1'b0,
+  parameter bit GATE_WRITE  = 1'b0,
+  parameter bit STRONG_READ = 1'b0
+) (
   input  logic        clk,
+  /* verilator lint_off UNUSEDSIGNAL */
+  input  logic        scan_en,
+  /* verilator lint_on UNUSEDSIGNAL */
   input  logic        read_enable,
   input  logic [5:0]  read_address,
   output logic [63:0] read_data,
@@ -10,13 +17,41 @@
   input  logic [63:0] write_data
 );
 
+  logic read_clk;
+  logic write_clk;
+
+  // Clock a gated port only for an access
+  if (GATE_READ) begin : g_read_gate
+    macro_clock_gate #(
+      .STRONG (STRONG_READ)
+    ) u_read_gate (
+      .clk         (clk),
+      .enable      (read_enable),
+      .test_enable (scan_en),
+      .gated_clk   (read_clk)
+    );
+  end else begin : g_read_clock
+    assign read_clk = clk;
+  end
+
+  if (GATE_WRITE) begin : g_write_gate
+    macro_clock_gate u_write_gate (
+      .clk         (clk),
+      .enable      (write_enable),
+      .test_enable (scan_en),
+      .gated_clk   (write_clk)
+    );
+  end else begin : g_write_clock
+    assign write_clk = clk;
+  end
+
   // Write whole words, so every mask bit is set
   fakeregfile_64x64 u_macro (
-    .rclk      (clk),
+    .rclk      (read_clk),
     .ren_in    (read_enable),
     .raddr_in  (read_address),
     .rdata_out (read_data),
-    .wclk      (clk),
+    .wclk      (write_clk),
     .wen_in    (write_enable),
     .waddr_in  (write_address),
     .wdata_in  (write_data),
diff -ruN a/rtl/sram_rf64x64_masked.sv b/rtl/sram_rf64x64_masked.sv
--- a/rtl/sram_rf64x64_masked.sv
+++ b/rtl/sram_rf64x64_masked.sv
@@ -2,6 +2,7 @@
 
 module sram_rf64x64_masked (
   input  logic        clk,
+  input  logic        scan_en,
   input  logic        read_enable,
   input  logic [5:0]  read_address,
   output logic [63:0] read_data,
@@ -11,12 +12,30 @@
   input  logic [63:0] write_mask
 );
 
+  logic read_clk;
+  logic write_clk;
+
+  // Clock each port only for an access
+  macro_clock_gate u_read_gate (
+    .clk         (clk),
+    .enable      (read_enable),
+    .test_enable (scan_en),
+    .gated_clk   (read_clk)
+  );
+
+  macro_clock_gate u_write_gate (
+    .clk         (clk),
+    .enable      (write_enable),
+    .test_enable (scan_en),
+    .gated_clk   (write_clk)
+  );
+
   fakeregfile_64x64 u_macro (
-    .rclk      (clk),
+    .rclk      (read_clk),
     .ren_in    (read_enable),
     .raddr_in  (read_address),
     .rdata_out (read_data),
-    .wclk      (clk),
+    .wclk      (write_clk),
     .wen_in    (write_enable),
     .waddr_in  (write_address),
     .wdata_in  (write_data),
diff -ruN a/rtl/sram_sp256x64.sv b/rtl/sram_sp256x64.sv
--- a/rtl/sram_sp256x64.sv
+++ b/rtl/sram_sp256x64.sv
@@ -2,6 +2,7 @@
 
 module sram_sp256x64 (
   input  logic        clk,
+  input  logic        scan_en,
   input  logic        enable,
   input  logic        write_enable,
   input  logic [7:0]  address,
@@ -9,8 +10,18 @@
   output logic [63:0] read_data
 );
 
+  logic ram_clk;
+
+  // Clock the macro only for an access
+  macro_clock_gate u_gate (
+    .clk         (clk),
+    .enable      (enable),
+    .test_enable (scan_en),
+    .gated_clk   (ram_clk)
+  );
+
   fakeram_256x64 u_macro (
-    .clk     (clk),
+    .clk     (ram_clk),
     .ce_in   (enable),
     .we_in   (write_enable),
     .addr_in (address),
diff -ruN a/rtl/wsched.sv b/rtl/wsched.sv
--- a/rtl/wsched.sv
+++ b/rtl/wsched.sv
@@ -132,6 +132,7 @@
   logic        stage2_resolve;
   logic        stage3_search;
   logic        stage4_search;
+  logic [4:0]  stage4_warp;
   logic        stage5_valid;
   logic        stage5_launch;
   logic        stage5_advance;
@@ -140,6 +141,7 @@
   logic        stage5_slot;
   logic        stage6_pc_write;
   logic [4:0]  stage6_warp;
+  logic        stage6_all_live;
   logic        commit_op;
   logic        commit_slot;
   logic [2:0]  commit_class;
@@ -268,6 +270,7 @@
   wsched_issue u_issue (
     .clk              (clk),
     .reset            (reset),
+    .scan_en          (scan_en),
     .launch_valid     (launch_valid),
     .launch_base      (launch_base),
     .launch_mask      (launch_mask),
@@ -315,6 +318,7 @@
     .stage2_resolve   (stage2_resolve),
     .stage3_search    (stage3_search),
     .stage4_search    (stage4_search),
+    .stage4_warp      (stage4_warp),
     .stage5_valid     (stage5_valid),
     .stage5_launch    (stage5_launch),
     .stage5_advance   (stage5_advance),
@@ -323,6 +327,7 @@
     .stage5_slot      (stage5_slot),
     .stage6_pc_write  (stage6_pc_write),
     .stage6_warp      (stage6_warp),
+    .stage6_all_live  (stage6_all_live),
     .commit_op        (commit_op),
     .commit_slot      (commit_slot),
     .commit_class     (commit_class),
@@ -340,6 +345,7 @@
   wsched_intake u_intake (
     .clk              (clk),
     .reset            (reset),
+    .scan_en          (scan_en),
     .dec_valid        (dec_valid_q),
     .dec_warp         (dec_warp_q),
     .dec_op           (dec_op_q),
@@ -420,11 +426,13 @@
     .branch_next_pc  (branch_next_pc),
     .stage3_search   (stage3_search),
     .stage4_search   (stage4_search),
+    .stage4_warp     (stage4_warp),
     .stage5_valid    (stage5_valid),
     .stage5_launch   (stage5_launch),
     .stage5_advance  (stage5_advance),
     .stage6_pc_write (stage6_pc_write),
     .stage6_warp     (stage6_warp),
+    .stage6_all_live (stage6_all_live),
     .lane_mask       (lane_mask),
     .lowest_pc       (lowest_pc),
     .next_pc         (next_pc)
@@ -433,6 +441,7 @@
   wsched_branch u_branch (
     .clk             (clk),
     .reset           (reset),
+    .scan_en         (scan_en),
     .resolve_valid   (br_valid_q),
     .resolve_warp    (br_warp_q),
     .live            (live),
@@ -454,6 +463,7 @@
   wsched_barrier u_barrier (
     .clk          (clk),
     .reset        (reset),
+    .scan_en      (scan_en),
     .pick_vector  (pick_vector),
     .pick_index   (stage0_warp[3:0]),
     .head_class   (head_class),
diff -ruN a/rtl/wsched_barrier.sv b/rtl/wsched_barrier.sv
--- a/rtl/wsched_barrier.sv
+++ b/rtl/wsched_barrier.sv
@@ -3,6 +3,7 @@
 module wsched_barrier (
   input  logic              clk,
   input  logic              reset,
+  input  logic              scan_en,
   input  logic [31:0]       pick_vector,
   input  logic [3:0]        pick_index,
   input  logic [31:0][2:0]  head_class,
@@ -59,6 +60,7 @@
 
     sram_sp256x64 u_bar_ram (
       .clk          (clk),
+      .scan_en      (scan_en),
       .enable       (ram_enable),
       .write_enable (ram_write),
       .address      (ram_address),
diff -ruN a/rtl/wsched_branch.sv b/rtl/wsched_branch.sv
--- a/rtl/wsched_branch.sv
+++ b/rtl/wsched_branch.sv
@@ -3,6 +3,7 @@
 module wsched_branch (
   input  logic        clk,
   input  logic        reset,
+  input  logic        scan_en,
   input  logic        resolve_valid,
   input  logic [4:0]  resolve_warp,
   input  logic [31:0] live,
@@ -42,8 +43,13 @@
   end
 
   // Store the branch PC plus one and its lanes
-  sram_rf64x64 u_ctxb_ram (
+  sram_rf64x64 #(
+    .GATE_READ   (1'b1),
+    .GATE_WRITE  (1'b1),
+    .STRONG_READ (1'b1)
+  ) u_ctxb_ram (
     .clk           (clk),
+    .scan_en       (scan_en),
     .read_enable   (stage1_resolve),
     .read_address  ({1'b0, stage1_warp}),
     .read_data     (context_data),
diff -ruN a/rtl/wsched_intake.sv b/rtl/wsched_intake.sv
--- a/rtl/wsched_intake.sv
+++ b/rtl/wsched_intake.sv
@@ -3,6 +3,7 @@
 module wsched_intake (
   input  logic              clk,
   input  logic              reset,
+  input  logic              scan_en,
   input  logic              dec_valid,
   input  logic [4:0]        dec_warp,
   input  logic [127:0]      dec_op,
@@ -150,8 +151,11 @@
   end
 
   // Read the code base while the request is registered
-  sram_rf64x64 u_ctxa_ram (
+  sram_rf64x64 #(
+    .GATE_WRITE (1'b1)
+  ) u_ctxa_ram (
     .clk           (clk),
+    .scan_en       (scan_en),
     .read_enable   (grant),
     .read_address  ({1'b0, winner}),
     .read_data     (context_data),
@@ -215,6 +219,7 @@
 
   sram_rf64x64 u_ib_ram_lo (
     .clk           (clk),
+    .scan_en       (scan_en),
     .read_enable   (read_enable),
     .read_address  ({read_warp, read_slot}),
     .read_data     (op_data[63:0]),
@@ -225,6 +230,7 @@
 
   sram_rf64x64 u_ib_ram_hi (
     .clk           (clk),
+    .scan_en       (scan_en),
     .read_enable   (read_enable),
     .read_address  ({read_warp, read_slot}),
     .read_data     (op_data[127:64]),
@@ -233,13 +239,24 @@
     .write_data    (dec_op[127:64])
   );
 
-  always_ff @(posedge clk) begin
-    for (int w = 0; w < 32; w++) begin
-      for (int s = 0; s < 2; s++) begin
-        if (response_fill && (dec_warp == 5'(w)) && (dec_response_slot == 1'(s))) begin
-          operands[w][s] <= dec_operands;
-        end
+  // Clock each buffer slot's fields only when its response arrives
+  for (genvar w = 0; w < 32; w++) begin : g_operand_warp
+    for (genvar s = 0; s < 2; s++) begin : g_slot
+      logic        slot_clk;
+      logic [14:0] slot_operands;
+
+      clock_gate u_slot_gate (
+        .clk         (clk),
+        .enable      (response_fill && (dec_warp == 5'(w)) && (dec_response_slot == 1'(s))),
+        .test_enable (scan_en),
+        .gated_clk   (slot_clk)
+      );
+
+      always_ff @(posedge slot_clk) begin
+        slot_operands <= dec_operands;
       end
+
+      assign operands[w][s] = slot_operands;
     end
   end
 
@@ -340,13 +357,23 @@
     end
   end
 
-  // Hold the fields of a checked head
-  always_ff @(posedge clk) begin
-    for (int w = 0; w < 32; w++) begin
-      if (check[w]) begin
-        head_info[w] <= operands[w][head_pointer[w]];
-      end
+  // Hold the fields of a checked head, clocked only for its check
+  for (genvar w = 0; w < 32; w++) begin : g_head_warp
+    logic        head_clk;
+    logic [14:0] head_word;
+
+    clock_gate u_head_gate (
+      .clk         (clk),
+      .enable      (check[w]),
+      .test_enable (scan_en),
+      .gated_clk   (head_clk)
+    );
+
+    always_ff @(posedge head_clk) begin
+      head_word <= operands[w][head_pointer[w]];
     end
+
+    assign head_info[w] = head_word;
   end
 
   always_comb begin
diff -ruN a/rtl/wsched_issue.sv b/rtl/wsched_issue.sv
--- a/rtl/wsched_issue.sv
+++ b/rtl/wsched_issue.sv
@@ -3,6 +3,7 @@
 module wsched_issue (
   input  logic              clk,
   input  logic              reset,
+  input  logic              scan_en,
   input  logic              launch_valid,
   input  logic [47:0]       launch_base,
   input  logic [31:0]       launch_mask,
@@ -50,6 +51,7 @@
   output logic              stage2_resolve,
   output logic              stage3_search,
   output logic              stage4_search,
+  output logic [4:0]        stage4_warp,
   output logic              stage5_valid,
   output logic              stage5_launch,
   output logic              stage5_advance,
@@ -58,6 +60,7 @@
   output logic              stage5_slot,
   output logic              stage6_pc_write,
   output logic [4:0]        stage6_warp,
+  output logic              stage6_all_live,
   output logic              commit_op,
   output logic              commit_slot,
   output logic [2:0]        commit_class,
@@ -176,6 +179,7 @@
   assign stage2_resolve  = (pass_kind[2] == PASS_RESOLVE);
   assign stage3_search   = search_stage[3] && !cancel_stage[3];
   assign stage4_search   = search_stage[4] && !cancel_stage[4];
+  assign stage4_warp     = warp[4];
   assign stage5_valid    = (op_valid[5] && !alarm) || (pass_kind[5] != PASS_NONE);
   assign stage5_launch   = (pass_kind[5] == PASS_LAUNCH);
   assign stage5_advance  = op_valid[5] && ((op_class[5] == CLASS_PLAIN) || (op_class[5] == CLASS_SETUP) ||
@@ -200,7 +204,8 @@
   assign flush_launch    = (pass_kind[6] == PASS_LAUNCH);
   assign flush_pc        = flush_launch ? 32'd0 : lowest_pc;
   assign fetch_start     = flush_launch && (active[warp[6]] != 32'd0);
-  assign fetch_stop      = commit_exit && ((active[warp[6]] & ~lane_mask) == 32'd0);
+  assign stage6_all_live = ((active[warp[6]] & ~lane_mask) == 32'd0);
+  assign fetch_stop      = commit_exit && stage6_all_live;
 
   always_comb begin
     for (int w = 0; w < 32; w++) begin
@@ -306,19 +311,29 @@
     end
   end
 
-  // Set and clear active lanes
-  always_ff @(posedge clk) begin
-    if (reset) begin
-      active <= '0;
-    end else begin
-      for (int w = 0; w < 32; w++) begin
-        if (launch_vector[w]) begin
-          active[w] <= hold_mask;
-        end else if (commit_exit && (warp[6] == 5'(w))) begin
-          active[w] <= active[w] & ~lane_mask;
-        end
+  // Set and clear active lanes, clocked only for a launch or an exit of the warp
+  for (genvar w = 0; w < 32; w++) begin : g_active_warp
+    logic        active_clk;
+    logic [31:0] active_lanes;
+
+    clock_gate u_active_gate (
+      .clk         (clk),
+      .enable      (launch_vector[w] || (commit_exit && (warp[6] == 5'(w))) || reset),
+      .test_enable (scan_en),
+      .gated_clk   (active_clk)
+    );
+
+    always_ff @(posedge active_clk) begin
+      if (reset) begin
+        active_lanes <= '0;
+      end else if (launch_vector[w]) begin
+        active_lanes <= hold_mask;
+      end else begin
+        active_lanes <= active_lanes & ~lane_mask;
       end
     end
+
+    assign active[w] = active_lanes;
   end
 
   always_comb begin
diff -ruN a/rtl/wsched_lanes.sv b/rtl/wsched_lanes.sv
--- a/rtl/wsched_lanes.sv
+++ b/rtl/wsched_lanes.sv
@@ -16,11 +16,13 @@
   input  logic [31:0] branch_next_pc,
   input  logic        stage3_search,
   input  logic        stage4_search,
+  input  logic [4:0]  stage4_warp,
   input  logic        stage5_valid,
   input  logic        stage5_launch,
   input  logic        stage5_advance,
   input  logic        stage6_pc_write,
   input  logic [4:0]  stage6_warp,
+  input  logic        stage6_all_live,
   output logic [31:0] lane_mask,
   output logic [31:0] lowest_pc,
   output logic [31:0] next_pc
@@ -89,14 +91,44 @@
   logic [31:0][31:0] write_pc;
   logic [31:0][31:0] write_mask;
 
+  // Uniform warps and their PCs
+  logic [31:0]       uniform;
+  logic [31:0][31:0] warp_pc;
+  logic              stage1_uniform;
+  logic              stage2_uniform;
+  logic              stage3_uniform;
+  logic              stage4_uniform;
+  logic              stage5_uniform;
+  logic [31:0]       stage3_runnable;
+  logic [31:0]       stage4_runnable;
+  logic              stage4_take_warp;
+  logic [31:0]       stage5_taken_lanes;
+  logic              stage5_coherent;
+  logic              stage5_all_taken;
+  logic              write_launch;
+  logic              write_uniform;
+  logic              write_banks;
+  logic              write_coherent;
+  logic              write_all_taken;
+  logic              pc_read;
+  logic              pc_write;
+  logic              warp_set;
+  logic              warp_change;
+  logic [31:0]       warp_pc_next;
+
+  // Read the banks only for a warp whose lanes may differ
+  assign stage1_uniform = uniform[stage1_warp];
+  assign pc_read        = stage1_read && !stage1_uniform;
+
   // Read two lanes from each PC macro
   for (genvar i = 0; i < 16; i++) begin : g_pc_bank
     sram_rf64x64_masked u_pc_ram (
       .clk           (clk),
-      .read_enable   (stage1_read),
+      .scan_en       (scan_en),
+      .read_enable   (pc_read),
       .read_address  ({1'b0, stage1_warp}),
       .read_data     ({read_pc[2*i+1], read_pc[2*i]}),
-      .write_enable  (stage6_pc_write),
+      .write_enable  (pc_write),
       .write_address ({1'b0, stage6_warp}),
       .write_data    ({write_pc[2*i+1], write_pc[2*i]}),
       .write_mask    ({write_mask[2*i+1], write_mask[2*i]})
@@ -105,6 +137,7 @@
 
   always_ff @(posedge clk) begin
     stage2_runnable <= stage1_runnable;
+    stage2_uniform  <= stage1_uniform;
     if (stage1_resolve) begin
       stage2_taken  <= stage1_taken;
       stage2_target <= stage1_target;
@@ -176,6 +209,8 @@
     stage3_taken       <= stage2_taken;
     stage3_target      <= stage2_target;
     stage3_branch_next <= branch_next_pc;
+    stage3_uniform     <= stage2_uniform;
+    stage3_runnable    <= stage2_runnable;
   end
 
   for (genvar c = 0; c < 8; c++) begin : g_level2
@@ -216,6 +251,8 @@
     stage4_taken       <= stage3_taken;
     stage4_target      <= stage3_target;
     stage4_branch_next <= stage3_branch_next;
+    stage4_uniform     <= stage3_uniform;
+    stage4_runnable    <= stage3_runnable;
   end
 
   for (genvar c = 0; c < 2; c++) begin : g_level4
@@ -244,10 +281,14 @@
     .lanes      (level5_lanes)
   );
 
+  // Take a uniform warp's PC and runnable lanes in place of the search, except in a resolution
+  assign stage4_take_warp = stage4_uniform && !stage4_resolve;
+
   // Split the lanes at the lowest PC
   always_ff @(posedge stage5_clk) begin
-    stage5_lowest      <= level5_pc;
-    stage5_lanes       <= level5_lanes;
+    stage5_lowest      <= stage4_take_warp ? warp_pc[stage4_warp] : level5_pc;
+    stage5_lanes       <= stage4_take_warp ? stage4_runnable : level5_lanes;
+    stage5_uniform     <= stage4_uniform;
     stage5_resolve     <= stage4_resolve;
     stage5_branch_mask <= stage4_branch_mask;
     stage5_taken       <= stage4_taken;
@@ -257,12 +298,17 @@
 
   assign stage5_next_pc = stage5_lowest + 32'd1;
 
+  // Judge whether a resolution keeps a uniform warp's lanes together
+  assign stage5_taken_lanes = stage5_taken & stage5_branch_mask;
+  assign stage5_all_taken   = (stage5_taken_lanes == stage5_branch_mask);
+  assign stage5_coherent    = stage5_all_taken || (stage5_taken_lanes == 32'd0);
+
   // Pick the lanes that the commit writes
   always_comb begin
     if (stage5_launch) begin
       stage5_write_mask = '1;
     end else if (stage5_resolve) begin
-      stage5_write_mask = stage5_branch_mask;
+      stage5_write_mask = stage5_uniform ? '1 : stage5_branch_mask;
     end else if (stage5_advance) begin
       stage5_write_mask = stage5_lanes;
     end else begin
@@ -279,8 +325,16 @@
     lane_mask         <= stage5_lanes;
     lowest_pc         <= stage5_lowest;
     next_pc           <= stage5_next_pc;
+    write_launch      <= stage5_launch;
+    write_uniform     <= stage5_uniform && !stage5_launch;
+    write_banks       <= !stage5_launch && (!stage5_uniform || (stage5_resolve && !stage5_coherent));
+    write_coherent    <= stage5_coherent;
+    write_all_taken   <= stage5_all_taken;
   end
 
+  // Write the banks only for a warp that was or becomes divergent
+  assign pc_write = stage6_pc_write && write_banks;
+
   // Drive the write data under the lane mask
   always_comb begin
     for (int l = 0; l < 32; l++) begin
@@ -289,4 +343,41 @@
     end
   end
 
+  // Keep a warp uniform, or make it so, at commit
+  // A launch, a uniform warp's op or coherent resolution, and an op that takes every live lane set
+  // the bit; a divergent resolution of a uniform warp clears it.
+  assign warp_set = write_launch ||
+                    (write_uniform && (!write_resolve || write_coherent)) ||
+                    (!write_uniform && !write_resolve && stage6_all_live);
+  assign warp_change  = stage6_pc_write && (warp_set || (write_uniform && write_resolve));
+  assign warp_pc_next = (write_resolve && write_all_taken) ? write_target : write_branch_next;
+
+  // Clock each warp's bit and PC only when its commit changes them
+  for (genvar w = 0; w < 32; w++) begin : g_warp
+    logic        warp_clk;
+    logic        uniform_bit;
+    logic [31:0] pc_word;
+
+    clock_gate u_warp_gate (
+      .clk         (clk),
+      .enable      ((warp_change && (stage6_warp == 5'(w))) || reset),
+      .test_enable (scan_en),
+      .gated_clk   (warp_clk)
+    );
+
+    // Reset the PC too, so that a chain ending on it shifts out no unknown
+    always_ff @(posedge warp_clk) begin
+      if (reset) begin
+        uniform_bit <= 1'b0;
+        pc_word     <= 32'd0;
+      end else begin
+        uniform_bit <= warp_set;
+        pc_word     <= warp_pc_next;
+      end
+    end
+
+    assign uniform[w] = uniform_bit;
+    assign warp_pc[w] = pc_word;
+  end
+
 endmodule
