// Lane-PC check against the model

`timescale 1ns / 1ps

// Every live lane (active and not exited) of a live warp must hold the model's PC: in the
// PC banks where the warp is not uniform, in the warp PC where it is. Build with
// +define+LP_UNIFORM for RTL that has u_lanes.uniform and u_lanes.warp_pc; without it only
// the bank form is checked, as release 1.3's RTL has no warp PCs.
module lp_lane_pc_check;

  import wsched_model_pkg::*;
  import wsched_tb_pkg::*;

  localparam int LIMIT = 20;

  logic [63:0] bank_word [16][32];
  bit off = 0;
  bit bit_rules = 1;
  int reported = 0;
  longint checked_commits = 0;
  longint checked_lanes = 0;

  // Commit of the next edge, as the model will take it
  bit due [32];
  bit due_in_flight [32];
  flight_t due_flight [32];
  bit [31:0] due_live [32];
  bit [31:0] due_branch_mask [32];
  bit [31:0] due_taken [32];
  logic due_uniform [32];
  logic [31:0] due_warp_pc [32];
  bit due_valid = 0;
  bit reset_seen = 1;

  // Transitions of the uniform bit, by cause
  longint count_launch_set = 0;
  longint count_launch_rise = 0;
  longint count_kept_taken = 0;
  longint count_kept_not_taken = 0;
  longint count_divergent_clear = 0;
  longint count_split_set = 0;
  longint count_divergent_resolution = 0;
  longint count_partial_split = 0;
  longint count_uniform_op = 0;
  longint count_uniform_arrive = 0;
  longint count_uniform_exit = 0;
  longint count_uniform_search = 0;
  longint count_uniform_cancel = 0;
  longint count_set_other = 0;
  longint count_clear_other = 0;

  // Switch the whole check off, or only the rules on the bit's transitions
  initial begin
    off = $test$plusargs("lp_no_lane_check");
    bit_rules = !$test$plusargs("lp_no_bit_rules");
  end

  function automatic void problem(string text);
    reported++;
    if (reported <= LIMIT)
      fail($sformatf("lane-pc: %s", text));
    else
      error_count++;
  endfunction

  // Rules on when the bit and the warp PC change
  function automatic void rule_problem(string text);
    if (bit_rules)
      problem({"bit rule: ", text});
  endfunction

  // Copy the bank words mid-cycle, after the last edge's writes
  for (genvar i = 0; i < 16; i++) begin : g_bank
    always @(negedge lp_bench.bench.clk)
      for (int w = 0; w < 32; w++)
        bank_word[i][w] = lp_bench.bench.dut.u_lanes.g_pc_bank[i].u_pc_ram.u_macro.memory[w];
  end

`ifdef LP_UNIFORM
  function automatic logic uniform_bit(int w);
    return lp_bench.bench.dut.u_lanes.uniform[w];
  endfunction

  function automatic logic [31:0] warp_pc(int w);
    return lp_bench.bench.dut.u_lanes.warp_pc[w];
  endfunction
`else
  function automatic logic uniform_bit(int w);
    return 1'b0;
  endfunction

  function automatic logic [31:0] warp_pc(int w);
    return 32'd0;
  endfunction
`endif

  function automatic logic [31:0] bank_pc(int w, int lane);
    logic [63:0] word = bank_word[lane / 2][w];
    return (lane % 2) ? word[63:32] : word[31:0];
  endfunction

  // Compare every live lane of one warp
  function automatic void check_warp(int w);
    bit [31:0] live = model.active[w];
    logic uniform = uniform_bit(w);
    if (uniform === 1'bx || uniform === 1'bz) begin
      problem($sformatf("warp %0d is live and its uniform bit is %b", w, uniform));
      return;
    end
    if (uniform) begin
      logic [31:0] pc = warp_pc(w);
      if ((model.waiting[w] & live) != 0)
        problem($sformatf("warp %0d is uniform with lanes %h waiting at a barrier", w, model.waiting[w] & live));
      for (int lane = 0; lane < 32; lane++) begin
        if (!live[lane])
          continue;
        checked_lanes++;
        if (pc !== model.lane_pc[w][lane]) begin
          problem($sformatf("warp %0d is uniform with warp PC %0d, lane %0d has %0d in the model", w, pc, lane,
                            model.lane_pc[w][lane]));
          return;
        end
      end
    end else begin
      for (int lane = 0; lane < 32; lane++) begin
        if (!live[lane])
          continue;
        checked_lanes++;
        if (bank_pc(w, lane) !== model.lane_pc[w][lane]) begin
          problem($sformatf("warp %0d is not uniform, lane %0d reads %h from its PC bank, %0d in the model", w, lane,
                            bank_pc(w, lane), model.lane_pc[w][lane]));
          return;
        end
      end
    end
  endfunction

  // Judge the bit and the warp PC of a warp that committed at the last edge
  function automatic void judge_commit(int w);
    flight_t f = due_flight[w];
    logic old_bit = due_uniform[w];
    logic new_bit = uniform_bit(w);
    checked_commits++;
`ifdef LP_UNIFORM
    case (f.kind)
      KIND_LAUNCH: begin
        if (new_bit !== 1'b1 || warp_pc(w) !== 32'd0)
          rule_problem($sformatf("launch pass of warp %0d left the uniform bit %b and warp PC %h, expected 1 and 0", w,
                                 new_bit, warp_pc(w)));
        else
          count_launch_set++;
        if (old_bit !== 1'b1)
          count_launch_rise++;
      end
      KIND_RESOLVE: begin
        bit [31:0] taken = due_taken[w] & due_branch_mask[w];
        bit all_set = taken == due_branch_mask[w];
        bit all_clear = taken == 0;
        if (old_bit === 1'b1) begin
          if ((all_set || all_clear) && new_bit !== 1'b1)
            rule_problem($sformatf("coherent resolution of uniform warp %0d (mask %h taken %h) cleared the bit", w,
                                   due_branch_mask[w], due_taken[w]));
          else if (!(all_set || all_clear) && new_bit !== 1'b0)
            rule_problem($sformatf("divergent resolution of uniform warp %0d (mask %h taken %h) left the bit %b", w,
                                   due_branch_mask[w], due_taken[w], new_bit));
          else if (all_set)
            count_kept_taken++;
          else if (all_clear)
            count_kept_not_taken++;
          else
            count_divergent_clear++;
        end else begin
          count_divergent_resolution++;
          if (new_bit === 1'b1)
            count_set_other++;
        end
      end
      KIND_SEARCH: begin
        if (old_bit === 1'b1 && new_bit !== 1'b1)
          rule_problem($sformatf("search pass of uniform warp %0d left the bit %b", w, new_bit));
        if (old_bit === 1'b1)
          count_uniform_search++;
        else if (new_bit === 1'b1)
          count_set_other++;
      end
      default: begin
        int cls = op_class(f.op);
        bit full = f.mask == due_live[w];
        if (old_bit === 1'b1) begin
          count_uniform_op++;
          if (cls == CLASS_ARRIVE)
            count_uniform_arrive++;
          if (cls == CLASS_EXIT)
            count_uniform_exit++;
          if (cls != CLASS_EXIT && new_bit !== 1'b1)
            rule_problem($sformatf("op of class %0d at pc %0d cleared the bit of uniform warp %0d", cls, f.pc, w));
        end else if (cls == CLASS_PLAIN || cls == CLASS_SETUP || cls == CLASS_ARRIVE) begin
          if (full && new_bit !== 1'b1)
            rule_problem($sformatf("split of warp %0d at pc %0d holds every live lane (%h) and left the bit %b", w, f.pc,
                                   f.mask, new_bit));
          else if (full)
            count_split_set++;
          else
            count_partial_split++;
        end else if (new_bit === 1'b1) begin
          count_set_other++;
        end
      end
    endcase
    if (old_bit === 1'b1 && new_bit === 1'b0 && f.kind != KIND_RESOLVE && !(f.kind == KIND_OP && op_class(f.op) == CLASS_EXIT))
      count_clear_other++;
`endif
  endfunction

  // Check mid-cycle, once the model has taken the last edge and the bank copies are made
  always @(negedge lp_bench.bench.clk) begin
    #0.01;
    if (!off && model != null && lp_bench.bench.checking && !lp_bench.bench.model_only) begin
      bit in_reset;
      in_reset = !lp_bench.bench.core_sync;

      // no warp is uniform once the core reset has ended, as only a launch or a split sets the bit
      if (in_reset) begin
        reset_seen = 1;
      end else if (reset_seen) begin
        reset_seen = 0;
        for (int w = 0; w < 32; w++)
          if (uniform_bit(w) !== 1'b0)
            rule_problem($sformatf("warp %0d has the uniform bit %b after the core reset", w, uniform_bit(w)));
      end

      // judge the warps that committed at the last edge, and hold the others still
      if (due_valid && !in_reset) begin
        for (int w = 0; w < 32; w++) begin
          if (due[w]) begin
            judge_commit(w);
          end else if (uniform_bit(w) !== due_uniform[w] || warp_pc(w) !== due_warp_pc[w]) begin
            rule_problem($sformatf("warp %0d changed its uniform bit %b to %b or warp PC %h to %h without a commit", w,
                                   due_uniform[w], uniform_bit(w), due_warp_pc[w], warp_pc(w)));
          end
          if (due_in_flight[w] && !due[w] && !model.in_flight[w] && due_flight[w].kind == KIND_OP &&
              due_uniform[w] === 1'b1)
            count_uniform_cancel++;
        end
      end

      // compare every live lane with the model
      if (!in_reset)
        for (int w = 0; w < 32; w++)
          if (model.live[w] && model.active[w] != 0)
            check_warp(w);

      // note what the next edge commits, with the state old_bit it
      for (int w = 0; w < 32; w++) begin
        due[w] = model.in_flight[w] && model.flight[w].pick_cycle + 6 == model.cycle &&
                 !(model.flight[w].kind == KIND_OP && model.alarm_stop());
        due_in_flight[w] = model.in_flight[w];
        due_flight[w] = model.flight[w];
        due_live[w] = model.active[w];
        due_branch_mask[w] = model.branch_mask[w];
        due_taken[w] = model.resolve_taken[w];
        due_uniform[w] = uniform_bit(w);
        due_warp_pc[w] = warp_pc(w);
`ifdef LP_UNIFORM
        if (due[w] && due_uniform[w] === 1'b1 && model.flight[w].kind == KIND_OP &&
            (op_class(model.flight[w].op) == CLASS_ARRIVE || op_class(model.flight[w].op) == CLASS_EXIT) &&
            model.flight[w].mask != model.active[w])
          problem($sformatf("partial %s of lanes %h reaches uniform warp %0d with live lanes %h",
                            op_class(model.flight[w].op) == CLASS_ARRIVE ? "arrive" : "exit", model.flight[w].mask,
                            w, model.active[w]));
`endif
      end
      due_valid = !in_reset;
    end else begin
      due_valid = 0;
    end
  end

  // A barrier macro is written only with its chip enable, which also opens its clock gate; a write
  // enable without it loses the write, which no port may show
  longint barrier_macro_writes = 0;
  for (genvar h = 0; h < 2; h++) begin : g_barrier
    always @(negedge lp_bench.bench.clk) begin
      #0.01;
      if (!off && lp_bench.bench.checking && !lp_bench.bench.model_only && lp_bench.bench.core_sync &&
          lp_bench.bench.dut.u_barrier.g_bar_bank[h].u_bar_ram.u_macro.we_in === 1'b1) begin
        barrier_macro_writes++;
        if (lp_bench.bench.dut.u_barrier.g_bar_bank[h].u_bar_ram.u_macro.ce_in !== 1'b1)
          problem($sformatf("barrier bank %0d's macro has its write enable high and its chip enable %b", h,
                            lp_bench.bench.dut.u_barrier.g_bar_bank[h].u_bar_ram.u_macro.ce_in));
      end
    end
  end

  final begin
    $display("lane-pc: %0d commits judged, %0d lane PCs compared, %0d problems%s", checked_commits, checked_lanes,
             reported, off ? " (check off)" : "");
`ifdef LP_UNIFORM
    $display("lp-cover launch_set %0d", count_launch_set);
    $display("lp-cover launch_from_clear %0d", count_launch_rise);
    $display("lp-cover kept_taken %0d", count_kept_taken);
    $display("lp-cover kept_not_taken %0d", count_kept_not_taken);
    $display("lp-cover divergent_clear %0d", count_divergent_clear);
    $display("lp-cover split_set %0d", count_split_set);
    $display("lp-cover partial_split %0d", count_partial_split);
    $display("lp-cover resolution_not_uniform %0d", count_divergent_resolution);
    $display("lp-cover uniform_op %0d", count_uniform_op);
    $display("lp-cover uniform_arrive %0d", count_uniform_arrive);
    $display("lp-cover uniform_exit %0d", count_uniform_exit);
    $display("lp-cover uniform_search %0d", count_uniform_search);
    $display("lp-cover uniform_cancel %0d", count_uniform_cancel);
    $display("lp-cover set_other %0d", count_set_other);
    $display("lp-cover clear_other %0d", count_clear_other);
    $display("lp-cover barrier_macro_writes %0d", barrier_macro_writes);
`endif
  end

endmodule
