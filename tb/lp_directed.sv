// Directed runs of the uniform warp PC

`timescale 1ns / 1ps

// Runs named lp_* drive the slice through the release testbench's launcher, neighbours and
// model, with the lane-PC check of lp_lane_pc_check on.
module lp_directed;

  import wsched_model_pkg::*;
  import wsched_tb_pkg::*;

  string test_name;
  int next_program = 300;

  initial begin
    #0.01;
    test_name = lp_bench.bench.test_name;
    if (test_name.len() > 3 && test_name.substr(0, 2) == "lp_") begin
      lp_bench.bench.run_known = 1;
      case (test_name)
        "lp_launch": run_launch();
        "lp_uniform_branch": run_uniform_branch();
        "lp_divergent_branch": run_divergent_branch();
        "lp_barrier": run_barrier();
        "lp_exit": run_exit();
        "lp_alarm": run_alarm();
        "lp_reconverge": run_reconverge();
        "lp_straight": run_straight();
        default: fail($sformatf("no directed run named %s", test_name));
      endcase
      lp_bench.bench.finish_run();
    end
  end

  // ---- helpers ----

  function automatic bit [47:0] fresh_base();
    return program_base(next_program++);
  endfunction

  function automatic longint counter(string name);
    case (name)
      "launch_set": return lp_bench.u_lane_pc_check.count_launch_set;
      "kept_taken": return lp_bench.u_lane_pc_check.count_kept_taken;
      "kept_not_taken": return lp_bench.u_lane_pc_check.count_kept_not_taken;
      "divergent_clear": return lp_bench.u_lane_pc_check.count_divergent_clear;
      "split_set": return lp_bench.u_lane_pc_check.count_split_set;
      "uniform_arrive": return lp_bench.u_lane_pc_check.count_uniform_arrive;
      "uniform_exit": return lp_bench.u_lane_pc_check.count_uniform_exit;
      "uniform_cancel": return lp_bench.u_lane_pc_check.count_uniform_cancel;
      default: begin
        fail($sformatf("no counter named %s", name));
        return 0;
      end
    endcase
  endfunction

  // Require a counter of the uniform bit to have moved since the start of a case
  function automatic bit moved(string name, longint start, ref string text);
    longint now = counter(name);
    text = {text, $sformatf(" %s +%0d", name, now - start)};
`ifdef LP_UNIFORM
    return now > start;
`else
    return 1;
`endif
  endfunction

  task automatic settle();
    lp_bench.bench.wait_launches();
    lp_bench.bench.wait_quiet();
  endtask

  // ---- programs ----

  // Two coherent fixed branches: one whose taken bits cover the launch mask, one that misses it
  function automatic void build_coherent(bit [47:0] base, bit [31:0] taken_first, bit [31:0] taken_second);
    int id = new_program(base);
    void'(emit(id, op_plain(0, 1, 8)));
    void'(emit(id, op_branch(1, BRANCH_FIXED, taken_first, 4)));
    void'(emit(id, op_plain(2, 1, 9)));
    void'(emit(id, op_plain(3, 1, 10)));
    void'(emit(id, op_plain(4, 1, 11, 1, 8)));
    void'(emit(id, op_branch(5, BRANCH_FIXED, taken_second, 9)));
    void'(emit(id, op_plain(0, 1, 12, 1, 11)));
    void'(emit(id, op_plain(1, 0, 0, 1, 12)));
    void'(emit(id, op_barrier(CLASS_EXIT, 0)));
    emit_at(id, 9, op_plain(2, 0, 0, 1, 11));
    emit_at(id, 10, op_barrier(CLASS_EXIT, 0));
  endfunction

  // Odd lanes skip one op, and all lanes meet again at pc 3
  function automatic void build_meet(bit [47:0] base);
    int id = new_program(base);
    void'(emit(id, op_plain(0, 1, 8)));
    void'(emit(id, op_branch(1, BRANCH_FIXED, 32'hAAAA_AAAA, 3)));
    void'(emit(id, op_plain(2, 1, 9)));
    void'(emit(id, op_plain(3, 1, 10, 1, 8)));
    void'(emit(id, op_plain(4, 0, 0, 1, 10)));
    void'(emit(id, op_branch(5, BRANCH_FIXED, 32'hFFFF_FFFF, 7)));
    void'(emit(id, op_plain(0, 0, 0)));
    void'(emit(id, op_plain(1, 1, 11)));
    void'(emit(id, op_barrier(CLASS_EXIT, 0)));
  endfunction

  // Lanes 16-31 exit, and lanes 0-15 run on alone at one PC
  function automatic void build_half_exit(bit [47:0] base);
    int id = new_program(base);
    void'(emit(id, op_plain(0, 1, 8)));
    void'(emit(id, op_branch(1, BRANCH_FIXED, 32'h0000_FFFF, 3)));
    void'(emit(id, op_barrier(CLASS_EXIT, 0)));
    void'(emit(id, op_plain(2, 1, 9, 1, 8)));
    void'(emit(id, op_plain(3, 1, 10, 1, 9)));
    void'(emit(id, op_barrier(CLASS_EXIT, 0)));
  endfunction

  // Every lane sets up a barrier and arrives at it, which releases at once
  function automatic void build_uniform_barrier(bit [47:0] base, int barrier);
    int id = new_program(base);
    void'(emit(id, op_plain(0, 1, 8)));
    void'(emit(id, op_barrier(CLASS_SETUP, barrier)));
    void'(emit(id, op_plain(1, 1, 9)));
    void'(emit(id, op_barrier(CLASS_ARRIVE, barrier)));
    void'(emit(id, op_plain(2, 1, 10, 1, 9)));
    void'(emit(id, op_barrier(CLASS_ARRIVE, (barrier + 1) % 16)));
    void'(emit(id, op_plain(3, 0, 0, 1, 10)));
    void'(emit(id, op_barrier(CLASS_EXIT, barrier)));
  endfunction

  // ---- runs ----

  // Launches of every mask into every slot, with slots reused
  task automatic run_launch();
    int errors_before = error_count;
    longint set_before;
    string text;
    bit reached;
    bit [31:0] masks[6] = '{32'hFFFF_FFFF, 32'h0000_0001, 32'h8000_0000, 32'h0F0F_0F0F, 32'hFFFF_0000, 32'h0};
    $display("lp case launch: 48 launches of straight code under six masks, slots reused");
    lp_bench.bench.reset_both();
    set_before = counter("launch_set");
    for (int i = 0; i < 48; i++) begin
      bit [47:0] base = fresh_base();
      bit [31:0] mask = masks[i % 6];
      void'(build_straight(base, 6 + i % 5, i));
      lp_bench.bench.launch(base, (mask == 0) ? lp_bench.bench.random_mask() : mask);
    end
    settle();
    lp_bench.bench.final_checks();
    text = $sformatf("%0d launch passes, %0d set the uniform bit with PC 0", model.count_launch,
                     counter("launch_set") - set_before);
`ifdef LP_UNIFORM
    reached = counter("launch_set") - set_before == 48;
`else
    reached = 1;
`endif
    lp_bench.bench.case_result("lp_launch", errors_before, text, reached && model.count_launch == 48);
  endtask

  // Loops and fixed branches taken or not by every live lane, under full and partial masks
  task automatic run_uniform_branch();
    int errors_before = error_count;
    longint taken_before;
    longint not_taken_before;
    longint clear_before;
    string text = "";
    bit reached;
    $display("lp case uniform_branch: loops, coherent fixed branches, and far jumps in every slot");
    lp_bench.bench.reset_both();
    taken_before = counter("kept_taken");
    not_taken_before = counter("kept_not_taken");
    clear_before = counter("divergent_clear");
    for (int i = 0; i < 8; i++) begin
      bit [47:0] base = fresh_base();
      void'(build_loop(base, 2 + i % 3, 4 + i, i));
      lp_bench.bench.launch(base, (i % 2) ? 32'hFFFF_FFFF : 32'h00FF_FF00);
    end
    begin
      bit [47:0] base = fresh_base();
      build_coherent(base, 32'hFFFF_0000, 32'h0000_FFFF);
      lp_bench.bench.launch(base, 32'hFFFF_0000);
      lp_bench.bench.launch(base, 32'h0000_FFFF);
      lp_bench.bench.launch(base, 32'h00F0_0000);
      lp_bench.bench.launch(base, 32'h0000_0300);
    end
    begin
      bit [47:0] base = fresh_base();
      build_far(base, 16'hFFFF);
      lp_bench.bench.launch(base);
      lp_bench.bench.launch(base, 32'h8001_8001);
    end
    begin
      bit [47:0] base = fresh_base();
      build_far(base, 16'h0000);
      lp_bench.bench.launch(base);
    end
    settle();

    // run far jumps taken by every lane in every slot, so that each warp PC bit moves both ways
    begin
      bit [47:0] base = fresh_base();
      build_far(base, 16'hFFFF);
      for (int i = 0; i < 32; i++)
        lp_bench.bench.launch(base, (i % 4 == 3) ? lp_bench.bench.random_mask() : 32'hFFFF_FFFF);
    end
    settle();
    lp_bench.bench.final_checks();
    reached = moved("kept_taken", taken_before, text);
    reached &= moved("kept_not_taken", not_taken_before, text);
    void'(moved("divergent_clear", clear_before, text));
`ifdef LP_UNIFORM
    if (counter("divergent_clear") != clear_before)
      fail("lp_uniform_branch: a coherent resolution cleared the uniform bit");
`endif
    text = {$sformatf("%0d resolutions;", model.count_resolve), text};
    lp_bench.bench.case_result("lp_uniform_branch", errors_before, text, reached);
  endtask

  // Branches that split the live lanes, fixed and random
  task automatic run_divergent_branch();
    int errors_before = error_count;
    longint clear_before;
    string text = "";
    bit reached;
    $display("lp case divergent_branch: fixed and random branches that split the lanes");
    lp_bench.bench.reset_both();
    clear_before = counter("divergent_clear");
    begin
      bit [47:0] base = fresh_base();
      lp_bench.bench.build_if_else(base);
      lp_bench.bench.launch(base);
      lp_bench.bench.launch(base, 32'h0F0F_0F0F);
      lp_bench.bench.launch(base, 32'h0001_8000);
    end
    begin
      bit [47:0] base = fresh_base();
      build_coherent(base, 32'h0000_FF00, 32'hF0F0_F0F0);
      lp_bench.bench.launch(base);
      lp_bench.bench.launch(base, 32'h0000_8100);
    end
    begin
      bit [47:0] base = fresh_base();
      build_far(base, 16'hA5C3);
      lp_bench.bench.launch(base);
    end
    for (int i = 0; i < 12; i++) begin
      bit [47:0] base = fresh_base();
      void'(build_random(base, 40, 8, 25, 0, 5));
      lp_bench.bench.launch(base, (i % 3 == 0) ? 32'hFFFF_FFFF : lp_bench.bench.random_mask());
    end
    settle();
    lp_bench.bench.final_checks();
    reached = moved("divergent_clear", clear_before, text);
    text = {$sformatf("%0d resolutions;", model.count_resolve), text};
    lp_bench.bench.case_result("lp_divergent_branch", errors_before, text, reached);
  endtask

  // Barriers with partial participation in diverged warps, and a barrier of a uniform warp
  task automatic run_barrier();
    int errors_before = error_count;
    longint arrive_before;
    longint wait_before;
    longint release_before;
    string text = "";
    bit reached;
    $display("lp case barrier: arrives and releases with some lanes only, and in uniform warps");
    lp_bench.bench.reset_both();
    arrive_before = counter("uniform_arrive");
    wait_before = model.count_arrive_wait;
    release_before = model.count_arrive_release + model.count_exit_release;
    begin
      bit [47:0] base = fresh_base();
      lp_bench.bench.build_arrive_first(base);
      lp_bench.bench.launch(base);
      lp_bench.bench.launch(base, 32'h8000_0001);
    end
    begin
      bit [47:0] base = fresh_base();
      lp_bench.bench.build_exit_first(base);
      lp_bench.bench.launch(base);
      lp_bench.bench.launch(base, 32'h0001_8000);
    end
    begin
      bit [47:0] base = fresh_base();
      lp_bench.bench.build_two_barriers(base);
      lp_bench.bench.launch(base);
    end
    begin
      bit [47:0] base = fresh_base();
      lp_bench.bench.build_exit_no_release(base);
      lp_bench.bench.launch(base);
    end
    for (int barrier = 0; barrier < 16; barrier += 5) begin
      bit [47:0] base = fresh_base();
      lp_bench.bench.build_release_then_exit(base, barrier);
      lp_bench.bench.launch(base);
      base = fresh_base();
      lp_bench.bench.build_setup_while_waiting(base, barrier, (barrier + 5) % 16);
      lp_bench.bench.launch(base);
    end
    for (int i = 0; i < 4; i++) begin
      bit [47:0] base = fresh_base();
      build_uniform_barrier(base, 3 * i);
      lp_bench.bench.launch(base, (i % 2) ? 32'hFFFF_FFFF : 32'h0FF0_0FF0);
    end
    settle();
    lp_bench.bench.final_checks();
    text = $sformatf("%0d arrives waited, %0d releases;", model.count_arrive_wait - wait_before,
                     model.count_arrive_release + model.count_exit_release - release_before);
    reached = moved("uniform_arrive", arrive_before, text);
    lp_bench.bench.case_result("lp_barrier", errors_before, text,
                               reached && model.count_arrive_wait > wait_before &&
                               model.count_arrive_release + model.count_exit_release > release_before);
  endtask

  // Exits of every live lane of uniform warps, and of some lanes of diverged ones
  task automatic run_exit();
    int errors_before = error_count;
    longint exit_before;
    longint split_before;
    string text = "";
    bit reached;
    $display("lp case exit: whole and partial exits");
    lp_bench.bench.reset_both();
    exit_before = counter("uniform_exit");
    split_before = counter("split_set");
    for (int i = 0; i < 6; i++) begin
      bit [47:0] base = fresh_base();
      void'(build_straight(base, 4 + i, i));
      lp_bench.bench.launch(base, (i % 2) ? 32'hFFFF_FFFF : lp_bench.bench.random_mask());
    end
    begin
      bit [47:0] base = fresh_base();
      build_half_exit(base);
      lp_bench.bench.launch(base);
      lp_bench.bench.launch(base, 32'h0003_0003);
    end
    for (int i = 0; i < 6; i++) begin
      bit [47:0] base = fresh_base();
      void'(build_random(base, 36, 8, 20, i % 2, 5));
      lp_bench.bench.launch(base);
    end
    settle();
    lp_bench.bench.final_checks();
    reached = moved("uniform_exit", exit_before, text);
    reached &= moved("split_set", split_before, text);
    lp_bench.bench.case_result("lp_exit", errors_before, text, reached);
  endtask

  // Alarms that cancel ops of uniform and diverged warps
  task automatic run_alarm();
    int errors_before = error_count;
    longint cancel_before;
    int model_cancels;
    string text = "";
    bit reached;
    $display("lp case alarm: cancels in uniform and diverged warps");
    lp_bench.bench.reset_both();
    cancel_before = counter("uniform_cancel");
    model_cancels = model.count_cancel;
    fork
      lp_bench.bench.alarm_pulses(20, 60, 1, 4);
    join_none
    for (int i = 0; i < 28; i++) begin
      bit [47:0] base = fresh_base();
      if (i % 4 == 3)
        void'(build_random(base, 40, 8, 20, 1, 5));
      else if (i % 4 == 2)
        void'(build_loop(base, 3, 6, i));
      else
        void'(build_straight(base, 80, i));
      lp_bench.bench.launch(base, (i % 5 == 4) ? lp_bench.bench.random_mask() : 32'hFFFF_FFFF);
    end
    lp_bench.bench.wait_launches();
    lp_bench.bench.cycles(1500);
    lp_bench.bench.alarm_pulses_on = 0;
    lp_bench.bench.set_alarm(0);
    settle();
    lp_bench.bench.final_checks();
    text = $sformatf("%0d ops cancelled;", model.count_cancel - model_cancels);
    reached = moved("uniform_cancel", cancel_before, text);
    lp_bench.bench.case_result("lp_alarm", errors_before, text, reached && model.count_cancel > model_cancels);
  endtask

  // Lanes that split and meet again, by branches and by barrier releases
  task automatic run_reconverge();
    int errors_before = error_count;
    longint split_before;
    longint clear_before;
    string text = "";
    bit reached;
    $display("lp case reconverge: lanes meet again after branches and barriers");
    lp_bench.bench.reset_both();
    split_before = counter("split_set");
    clear_before = counter("divergent_clear");
    begin
      bit [47:0] base = fresh_base();
      build_meet(base);
      lp_bench.bench.launch(base);
      lp_bench.bench.launch(base, 32'h0000_0003);
      lp_bench.bench.launch(base, 32'hFFFF_0000);
    end
    begin
      bit [47:0] base = fresh_base();
      lp_bench.bench.build_if_else(base);
      lp_bench.bench.launch(base);
    end
    begin
      bit [47:0] base = fresh_base();
      lp_bench.bench.build_arrive_first(base);
      lp_bench.bench.launch(base);
    end
    begin
      bit [47:0] base = fresh_base();
      lp_bench.bench.build_peel(base);
      lp_bench.bench.launch(base);
    end
    settle();
    lp_bench.bench.final_checks();
    reached = moved("split_set", split_before, text);
    reached &= moved("divergent_clear", clear_before, text);
    lp_bench.bench.case_result("lp_reconverge", errors_before, text, reached);
  endtask

  // Straight code in every slot: no PC bank is written from the launches on, nor read after the
  // launch passes, because a launch writes no bank and a uniform warp reads none
  task automatic run_straight();
    int errors_before = error_count;
    bit launching;
    longint reads;
    longint writes;
    string text;
    $display("lp case straight: straight code in 32 warps, PC-bank clock edges counted from the launches");
    frontend_latency_min = 1;
    frontend_latency_max = 4;
    lp_bench.bench.reset_both();
    lp_bench.u_bank_clocks.write_window = 1;
    for (int i = 0; i < 32; i++) begin
      bit [47:0] base = fresh_base();
      void'(build_straight(base, 120, i));
      lp_bench.bench.launch(base);
    end
    lp_bench.bench.wait_launches();
    do begin
      @(negedge lp_bench.bench.clk);
      launching = model.holder_valid;
      for (int w = 0; w < 32; w++)
        launching |= model.launching[w];
    end while (launching);
    lp_bench.u_bank_clocks.read_window = 1;
    lp_bench.bench.wait_quiet();
    lp_bench.u_bank_clocks.read_window = 0;
    lp_bench.u_bank_clocks.write_window = 0;
    reads = lp_bench.u_bank_clocks.total(1, 0);
    writes = lp_bench.u_bank_clocks.total(1, 1);
    text = $sformatf("%0d read edges at the PC banks in %0d cycles after the last launch pass, %0d write edges from the first launch",
                     reads, lp_bench.u_bank_clocks.window_cycles, writes);
`ifdef LP_UNIFORM
    if (reads + writes != 0)
      fail($sformatf("lp_straight: PC banks clocked in straight code:%s", lp_bench.u_bank_clocks.window_pins()));
`else
    text = {text, " (not judged: this RTL has no uniform warps)"};
`endif
    lp_bench.bench.final_checks();
    lp_bench.bench.case_result("lp_straight", errors_before, text, lp_bench.u_bank_clocks.window_cycles > 500);
  endtask

endmodule
