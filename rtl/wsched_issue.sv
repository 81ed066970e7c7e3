// Issue pipeline and warp state

module wsched_issue (
  input  logic              clk,
  input  logic              reset,
  input  logic              launch_valid,
  input  logic [47:0]       launch_base,
  input  logic [31:0]       launch_mask,
  output logic              launch_ready,
  input  logic              stage0_op,
  input  logic [1:0]        stage0_pass,
  input  logic [4:0]        stage0_warp,
  input  logic              launch_start,
  input  logic [31:0]       head_slot,
  input  logic [31:0][2:0]  head_class,
  input  logic [31:0][2:0]  head_pipe,
  input  logic [31:0]       resolve_taken,
  input  logic [31:0]       resolve_target,
  input  logic              alarm,
  input  logic [31:0]       scoreboard_empty,
  input  logic [31:0]       pending,
  input  logic [31:0]       outstanding,
  input  logic [31:0]       inflight,
  input  logic [31:0]       barrier_hold,
  input  logic [31:0]       search_pending,
  input  logic [31:0][31:0] waiting,
  input  logic [31:0]       lane_mask,
  input  logic [31:0]       lowest_pc,
  input  logic [127:0]      op_data,
  output logic              iss_valid,
  output logic [127:0]      iss_op,
  output logic [31:0]       iss_mask,
  output logic [31:0]       iss_pc,
  output logic [4:0]        iss_warp,
  output logic [31:0]       live,
  output logic [31:0][31:0] active,
  output logic [31:0]       any_runnable,
  output logic              launch_accept,
  output logic [4:0]        launch_slot,
  output logic [47:0]       launch_base_accepted,
  output logic              launch_request,
  output logic [4:0]        launch_warp,
  output logic              stage1_read,
  output logic              stage1_resolve,
  output logic [4:0]        stage1_warp,
  output logic [31:0]       stage1_runnable,
  output logic [31:0]       stage1_taken,
  output logic [31:0]       stage1_target,
  output logic              stage2_search,
  output logic              stage2_resolve,
  output logic              stage3_search,
  output logic              stage4_search,
  output logic              stage5_valid,
  output logic              stage5_launch,
  output logic              stage5_advance,
  output logic              stage5_op,
  output logic [4:0]        stage5_warp,
  output logic              stage5_slot,
  output logic              stage6_pc_write,
  output logic [4:0]        stage6_warp,
  output logic              commit_op,
  output logic              commit_slot,
  output logic [2:0]        commit_class,
  output logic              commit_resolve,
  output logic              flush,
  output logic              fetch_start,
  output logic              fetch_stop,
  output logic [31:0]       flush_pc,
  output logic [31:0]       commit_done,
  output logic [31:0]       commit_op_vector,
  output logic [31:0]       cancel,
  output logic [5:0][2:0]   cancel_credits
);

  localparam logic [1:0] PASS_NONE    = 2'd0;
  localparam logic [1:0] PASS_LAUNCH  = 2'd1;
  localparam logic [1:0] PASS_RESOLVE = 2'd2;
  localparam logic [1:0] PASS_SEARCH  = 2'd3;

  localparam logic [2:0] CLASS_PLAIN  = 3'd0;
  localparam logic [2:0] CLASS_BRANCH = 3'd1;
  localparam logic [2:0] CLASS_SETUP  = 3'd2;
  localparam logic [2:0] CLASS_ARRIVE = 3'd3;
  localparam logic [2:0] CLASS_EXIT   = 3'd4;

  // Stage registers, index 1 to 6
  logic [6:1]       op_valid;
  logic [6:1][1:0]  pass_kind;
  logic [6:1][4:0]  warp;
  logic [6:1]       slot;
  logic [6:1][2:0]  op_class;
  logic [6:1][2:0]  pipe;
  logic [6:1]       cancel_stage;
  logic [4:1]       search_stage;

  logic        launch_taking;
  logic        launch_taken;
  logic [31:0] launch_mask_offered;
  logic        hold_valid;
  logic [31:0] hold_mask;
  logic        hold_valid_next;
  logic [31:0] live_next;
  logic [31:0] accept_vector;
  logic [31:0] launch_vector;
  logic [31:0] held_vector;
  logic [31:0] free_condition;
  logic        commit_pass;
  logic        commit_south;
  logic        commit_exit;
  logic        flush_launch;

  // Move ops and passes down the pipe
  always_ff @(posedge clk) begin
    if (reset) begin
      op_valid  <= '0;
      pass_kind <= '0;
    end else begin
      op_valid[1]  <= stage0_op;
      pass_kind[1] <= stage0_pass;
      for (int s = 2; s <= 6; s++) begin
        op_valid[s]  <= op_valid[s-1] && !alarm;
        pass_kind[s] <= pass_kind[s-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    warp[1]     <= stage0_warp;
    slot[1]     <= head_slot[stage0_warp];
    op_class[1] <= head_class[stage0_warp];
    pipe[1]     <= head_pipe[stage0_warp];
    for (int s = 2; s <= 6; s++) begin
      warp[s]     <= warp[s-1];
      slot[s]     <= slot[s-1];
      op_class[s] <= op_class[s-1];
      pipe[s]     <= pipe[s-1];
    end
  end

  always_ff @(posedge clk) begin
    if (stage0_pass == PASS_RESOLVE) begin
      stage1_taken  <= resolve_taken;
      stage1_target <= resolve_target;
    end
  end

  // Cancel every op on the alarm
  always_comb begin
    cancel         = 32'd0;
    cancel_credits = '0;
    for (int s = 1; s <= 6; s++) begin
      cancel_stage[s] = op_valid[s] && alarm;
      if (cancel_stage[s]) begin
        cancel[warp[s]] = 1'b1;
      end
      for (int p = 0; p < 6; p++) begin
        if (cancel_stage[s] && (op_class[s] <= CLASS_BRANCH) && (pipe[s] == 3'(p))) begin
          cancel_credits[p] = cancel_credits[p] + 3'd1;
        end
      end
    end
  end

  // Drive the lane datapath
  always_comb begin
    for (int s = 1; s <= 4; s++) begin
      search_stage[s] = op_valid[s] || (pass_kind[s] == PASS_RESOLVE) || (pass_kind[s] == PASS_SEARCH);
    end
  end

  assign stage1_read     = search_stage[1];
  assign stage1_resolve  = (pass_kind[1] == PASS_RESOLVE);
  assign stage1_warp     = warp[1];
  assign stage1_runnable = active[warp[1]] & ~waiting[warp[1]];
  assign stage2_search   = search_stage[2] && !cancel_stage[2];
  assign stage2_resolve  = (pass_kind[2] == PASS_RESOLVE);
  assign stage3_search   = search_stage[3] && !cancel_stage[3];
  assign stage4_search   = search_stage[4] && !cancel_stage[4];
  assign stage5_valid    = (op_valid[5] && !alarm) || (pass_kind[5] != PASS_NONE);
  assign stage5_launch   = (pass_kind[5] == PASS_LAUNCH);
  assign stage5_advance  = op_valid[5] && ((op_class[5] == CLASS_PLAIN) || (op_class[5] == CLASS_SETUP) ||
                                           (op_class[5] == CLASS_ARRIVE));
  assign stage5_op       = op_valid[5] && !alarm;
  assign stage5_warp     = warp[5];
  assign stage5_slot     = slot[5];

  // Commit at the end of stage 6
  assign commit_op       = op_valid[6] && !alarm;
  assign commit_pass     = (pass_kind[6] != PASS_NONE);
  assign commit_south    = commit_op && (op_class[6] <= CLASS_BRANCH);
  assign commit_exit     = commit_op && (op_class[6] == CLASS_EXIT);
  assign commit_slot     = slot[6];
  assign commit_class    = op_class[6];
  assign commit_resolve  = (pass_kind[6] == PASS_RESOLVE);
  assign stage6_warp     = warp[6];
  assign stage6_pc_write = (commit_op && ((op_class[6] == CLASS_PLAIN) || (op_class[6] == CLASS_SETUP) ||
                                          (op_class[6] == CLASS_ARRIVE))) ||
                           (pass_kind[6] == PASS_LAUNCH) || (pass_kind[6] == PASS_RESOLVE);
  assign flush           = commit_pass;
  assign flush_launch    = (pass_kind[6] == PASS_LAUNCH);
  assign flush_pc        = flush_launch ? 32'd0 : lowest_pc;
  assign fetch_start     = flush_launch && (active[warp[6]] != 32'd0);
  assign fetch_stop      = commit_exit && ((active[warp[6]] & ~lane_mask) == 32'd0);

  always_comb begin
    for (int w = 0; w < 32; w++) begin
      commit_done[w]      = (commit_op || commit_pass) && (warp[6] == 5'(w));
      commit_op_vector[w] = commit_op && (warp[6] == 5'(w));
    end
  end

  // Load the issue register
  always_ff @(posedge clk) begin
    if (reset) begin
      iss_valid <= 1'b0;
    end else begin
      iss_valid <= commit_south;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      iss_op   <= 128'd0;
      iss_mask <= 32'd0;
      iss_pc   <= 32'd0;
      iss_warp <= 5'd0;
    end else if (commit_south) begin
      iss_op   <= op_data;
      iss_mask <= lane_mask;
      iss_pc   <= lowest_pc;
      iss_warp <= warp[6];
    end
  end

  // Take a launch at the port
  assign launch_taking = launch_valid && launch_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      launch_taken <= 1'b0;
    end else begin
      launch_taken <= launch_taking;
    end
  end

  always_ff @(posedge clk) begin
    launch_base_accepted <= launch_base;
    launch_mask_offered  <= launch_mask;
  end

  // Take the lowest free slot at acceptance
  always_comb begin
    launch_slot = 5'd0;
    for (int w = 31; w >= 0; w--) begin
      if (!live[w]) begin
        launch_slot = 5'(w);
      end
    end
  end

  assign launch_accept   = launch_taken;
  assign hold_valid_next = launch_accept || (hold_valid && !launch_start);
  assign launch_request  = hold_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      hold_valid <= 1'b0;
    end else begin
      hold_valid <= hold_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (launch_accept) begin
      launch_warp <= launch_slot;
      hold_mask   <= launch_mask_offered;
    end
  end

  always_comb begin
    for (int w = 0; w < 32; w++) begin
      accept_vector[w] = launch_accept && (launch_slot == 5'(w));
      launch_vector[w] = launch_start && (launch_warp == 5'(w));
      held_vector[w]   = hold_valid && (launch_warp == 5'(w));
    end
  end

  // Free a slot once the warp has drained
  always_comb begin
    for (int w = 0; w < 32; w++) begin
      free_condition[w] = live[w] && !held_vector[w] && (active[w] == 32'd0) && scoreboard_empty[w] &&
                          !pending[w] && !outstanding[w] && !inflight[w] && !barrier_hold[w] &&
                          !search_pending[w];
    end
  end

  assign live_next = (live | accept_vector) & ~free_condition;

  always_ff @(posedge clk) begin
    if (reset) begin
      live         <= 32'd0;
      launch_ready <= 1'b0;
    end else begin
      live         <= live_next;
      launch_ready <= !launch_taking && !hold_valid_next && (live_next != 32'hffff_ffff);
    end
  end

  // Set and clear active lanes
  always_ff @(posedge clk) begin
    if (reset) begin
      active <= '0;
    end else begin
      for (int w = 0; w < 32; w++) begin
        if (launch_vector[w]) begin
          active[w] <= hold_mask;
        end else if (commit_exit && (warp[6] == 5'(w))) begin
          active[w] <= active[w] & ~lane_mask;
        end
      end
    end
  end

  always_comb begin
    for (int w = 0; w < 32; w++) begin
      any_runnable[w] = |(active[w] & ~waiting[w]);
    end
  end

endmodule
