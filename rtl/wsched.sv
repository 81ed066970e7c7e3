// Warp scheduler slice

module wsched #(
  parameter int SB_ENTRIES = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [8:0]   scan_out,
  input  logic         dec_valid,
  input  logic [4:0]   dec_warp,
  input  logic [127:0] dec_op,
  output logic         dec_ready,
  input  logic         launch_valid,
  input  logic [47:0]  launch_base,
  input  logic [31:0]  launch_mask,
  output logic         launch_ready,
  output logic         fetch_valid,
  output logic [4:0]   fetch_warp,
  output logic [47:0]  fetch_addr,
  output logic         iss_valid,
  output logic [127:0] iss_op,
  output logic [31:0]  iss_mask,
  output logic [31:0]  iss_pc,
  output logic [4:0]   iss_warp,
  input  logic [5:0]   credit_return,
  input  logic [1:0]   wb_valid,
  input  logic [4:0]   wb_warp0,
  input  logic [4:0]   wb_warp1,
  input  logic [7:0]   wb_reg0,
  input  logic [7:0]   wb_reg1,
  input  logic         br_valid,
  input  logic [4:0]   br_warp,
  input  logic [31:0]  br_taken,
  input  logic [31:0]  br_target,
  input  logic [7:0]   ring_in_data,
  input  logic         ring_in_frame,
  output logic [7:0]   ring_out_data,
  output logic         ring_out_frame
);

  logic core_reset_n;
  logic reset;

  // Edge registers
  logic         dec_valid_q;
  logic [4:0]   dec_warp_q;
  logic [127:0] dec_op_q;
  logic [5:0]   credit_return_q;
  logic [1:0]   wb_valid_q;
  logic [4:0]   wb_warp0_q;
  logic [4:0]   wb_warp1_q;
  logic [7:0]   wb_reg0_q;
  logic [7:0]   wb_reg1_q;
  logic         br_valid_q;
  logic [4:0]   br_warp_q;
  logic [31:0]  br_taken_q;
  logic [31:0]  br_target_q;

  logic dec_ready_q;
  logic launch_ready_q;
  logic fetch_valid_q;
  logic iss_valid_q;

  // Select and stage 0
  logic             stage0_op;
  logic [1:0]       stage0_pass;
  logic [4:0]       stage0_warp;
  logic [31:0]      pick_vector;
  logic             launch_start;
  logic [31:0]      inflight;
  logic [31:0]      search_pending;
  logic [23:0]      credit_counts;
  logic             credit_error;

  // Warp state
  logic [31:0]       live;
  logic [31:0][31:0] active;
  logic [31:0]       any_runnable;
  logic              launch_accept;
  logic [4:0]        launch_slot;
  logic [47:0]       launch_base_accepted;
  logic              launch_request;
  logic [4:0]        launch_warp;

  // Intake
  logic [127:0]      op_data;
  logic [31:0]       head_slot;
  logic [31:0]       head_checked;
  logic [31:0][2:0]  head_class;
  logic [31:0][2:0]  head_pipe;
  logic [31:0]       head_writes;
  logic [31:0][7:0]  head_destination;
  logic              arrival;
  logic              arrival_slot;
  logic [35:0]       arrival_fields;
  logic              arrival_predecessor;
  logic [31:0]       outstanding;
  logic              response_error;

  // Scoreboard
  logic [31:0] dependence_clear;
  logic [31:0] free_entry;
  logic [31:0] scoreboard_empty;
  logic        release_error;

  // Branch and barrier
  logic              resolve_request;
  logic              resolve_error;
  logic [31:0]       pending;
  logic [31:0]       branch_mask;
  logic [31:0]       branch_next_pc;
  logic [31:0][31:0] waiting;
  logic [1:0]        bank_free;
  logic [31:0]       barrier_hold;
  logic [31:0]       search_set;

  // Pipeline controls
  logic        stage1_read;
  logic        stage1_resolve;
  logic [4:0]  stage1_warp;
  logic [31:0] stage1_runnable;
  logic [31:0] stage1_taken;
  logic [31:0] stage1_target;
  logic        stage2_search;
  logic        stage2_resolve;
  logic        stage3_search;
  logic        stage4_search;
  logic        stage5_valid;
  logic        stage5_launch;
  logic        stage5_advance;
  logic        stage5_op;
  logic [4:0]  stage5_warp;
  logic        stage5_slot;
  logic        stage6_pc_write;
  logic [4:0]  stage6_warp;
  logic        commit_op;
  logic        commit_slot;
  logic [2:0]  commit_class;
  logic        commit_resolve;
  logic        flush;
  logic        fetch_start;
  logic        fetch_stop;
  logic [31:0] flush_pc;
  logic [31:0] commit_done;
  logic [31:0] commit_op_vector;
  logic [31:0] cancel;
  logic [5:0][2:0] cancel_credits;
  logic [31:0] lane_mask;
  logic [31:0] lowest_pc;
  logic [31:0] next_pc;

  // Throttle and registers
  logic [5:0]  droop_code;
  logic        alarm;
  logic [9:0]  temp_code;
  logic        throttle_allowed;
  logic [5:0]  throttle_threshold;
  logic [3:0]  throttle_interval;
  logic        throttle_enable;
  logic [11:0] sensor_cfg;
  logic        reg_valid;
  logic        reg_write;
  logic [7:0]  reg_address;
  logic [31:0] reg_write_data;
  logic [31:0] reg_read_data;
  logic        reg_known;

  // Synchronize the core reset
  reset_sync u_core_reset (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .test_mode   (test_mode),
    .reset_out_n (core_reset_n)
  );

  assign reset = !core_reset_n;

  // Register inputs at the edge
  always_ff @(posedge clk) begin
    if (reset) begin
      dec_valid_q     <= 1'b0;
      credit_return_q <= 6'd0;
      wb_valid_q      <= 2'd0;
      br_valid_q      <= 1'b0;
    end else begin
      dec_valid_q     <= dec_valid;
      credit_return_q <= credit_return;
      wb_valid_q      <= wb_valid;
      br_valid_q      <= br_valid;
    end
  end

  always_ff @(posedge clk) begin
    dec_warp_q  <= dec_warp;
    dec_op_q    <= dec_op;
    wb_warp0_q  <= wb_warp0;
    wb_warp1_q  <= wb_warp1;
    wb_reg0_q   <= wb_reg0;
    wb_reg1_q   <= wb_reg1;
    br_warp_q   <= br_warp;
    br_taken_q  <= br_taken;
    br_target_q <= br_target;
  end

  // Gate handshake outputs with the reset
  always_ff @(posedge clk) begin
    if (reset) begin
      dec_ready_q <= 1'b0;
    end else begin
      dec_ready_q <= 1'b1;
    end
  end

  assign dec_ready    = dec_ready_q && core_reset_n;
  assign launch_ready = launch_ready_q && core_reset_n;
  assign fetch_valid  = fetch_valid_q && core_reset_n;
  assign iss_valid    = iss_valid_q && core_reset_n;
  assign scan_out     = 9'd0;

  wsched_select u_select (
    .clk              (clk),
    .reset            (reset),
    .live             (live),
    .any_runnable     (any_runnable),
    .pending          (pending),
    .barrier_hold     (barrier_hold),
    .head_checked     (head_checked),
    .dependence_clear (dependence_clear),
    .free_entry       (free_entry),
    .head_writes      (head_writes),
    .head_class       (head_class),
    .head_pipe        (head_pipe),
    .bank_free        (bank_free),
    .resolve_request  (resolve_request),
    .resolve_warp     (br_warp_q),
    .launch_request   (launch_request),
    .launch_warp      (launch_warp),
    .launch_accept    (launch_accept),
    .launch_slot      (launch_slot),
    .search_set       (search_set),
    .alarm            (alarm),
    .throttle_allowed (throttle_allowed),
    .credit_return    (credit_return_q),
    .cancel_credits   (cancel_credits),
    .commit_done      (commit_done),
    .cancel           (cancel),
    .stage0_op        (stage0_op),
    .stage0_pass      (stage0_pass),
    .stage0_warp      (stage0_warp),
    .pick_vector      (pick_vector),
    .launch_start     (launch_start),
    .inflight         (inflight),
    .search_pending   (search_pending),
    .credit_counts    (credit_counts),
    .credit_error     (credit_error)
  );

  wsched_issue u_issue (
    .clk              (clk),
    .reset            (reset),
    .launch_valid     (launch_valid),
    .launch_base      (launch_base),
    .launch_mask      (launch_mask),
    .launch_ready     (launch_ready_q),
    .stage0_op        (stage0_op),
    .stage0_pass      (stage0_pass),
    .stage0_warp      (stage0_warp),
    .launch_start     (launch_start),
    .head_slot        (head_slot),
    .head_class       (head_class),
    .head_pipe        (head_pipe),
    .resolve_taken    (br_taken_q),
    .resolve_target   (br_target_q),
    .alarm            (alarm),
    .scoreboard_empty (scoreboard_empty),
    .pending          (pending),
    .outstanding      (outstanding),
    .inflight         (inflight),
    .barrier_hold     (barrier_hold),
    .search_pending   (search_pending),
    .waiting          (waiting),
    .lane_mask        (lane_mask),
    .lowest_pc        (lowest_pc),
    .op_data          (op_data),
    .iss_valid        (iss_valid_q),
    .iss_op           (iss_op),
    .iss_mask         (iss_mask),
    .iss_pc           (iss_pc),
    .iss_warp         (iss_warp),
    .live             (live),
    .active           (active),
    .any_runnable     (any_runnable),
    .launch_accept        (launch_accept),
    .launch_slot          (launch_slot),
    .launch_base_accepted (launch_base_accepted),
    .launch_request   (launch_request),
    .launch_warp      (launch_warp),
    .stage1_read      (stage1_read),
    .stage1_resolve   (stage1_resolve),
    .stage1_warp      (stage1_warp),
    .stage1_runnable  (stage1_runnable),
    .stage1_taken     (stage1_taken),
    .stage1_target    (stage1_target),
    .stage2_search    (stage2_search),
    .stage2_resolve   (stage2_resolve),
    .stage3_search    (stage3_search),
    .stage4_search    (stage4_search),
    .stage5_valid     (stage5_valid),
    .stage5_launch    (stage5_launch),
    .stage5_advance   (stage5_advance),
    .stage5_op        (stage5_op),
    .stage5_warp      (stage5_warp),
    .stage5_slot      (stage5_slot),
    .stage6_pc_write  (stage6_pc_write),
    .stage6_warp      (stage6_warp),
    .commit_op        (commit_op),
    .commit_slot      (commit_slot),
    .commit_class     (commit_class),
    .commit_resolve   (commit_resolve),
    .flush            (flush),
    .flush_pc         (flush_pc),
    .fetch_start      (fetch_start),
    .fetch_stop       (fetch_stop),
    .commit_done      (commit_done),
    .commit_op_vector (commit_op_vector),
    .cancel           (cancel),
    .cancel_credits   (cancel_credits)
  );

  wsched_intake u_intake (
    .clk              (clk),
    .reset            (reset),
    .dec_valid        (dec_valid_q),
    .dec_warp         (dec_warp_q),
    .dec_op           (dec_op_q),
    .launch_accept    (launch_accept),
    .launch_slot      (launch_slot),
    .launch_base      (launch_base_accepted),
    .pick_vector      (pick_vector),
    .cancel           (cancel),
    .commit_op        (commit_op),
    .commit_warp      (stage6_warp),
    .commit_slot      (commit_slot),
    .flush            (flush),
    .flush_warp       (stage6_warp),
    .flush_pc         (flush_pc),
    .fetch_start      (fetch_start),
    .fetch_stop       (fetch_stop),
    .read_enable      (stage5_op),
    .read_warp        (stage5_warp),
    .read_slot        (stage5_slot),
    .fetch_valid      (fetch_valid_q),
    .fetch_warp       (fetch_warp),
    .fetch_addr       (fetch_addr),
    .op_data          (op_data),
    .head_slot        (head_slot),
    .head_checked     (head_checked),
    .head_class       (head_class),
    .head_pipe        (head_pipe),
    .head_writes      (head_writes),
    .head_destination (head_destination),
    .arrival          (arrival),
    .arrival_slot     (arrival_slot),
    .arrival_fields   (arrival_fields),
    .arrival_predecessor (arrival_predecessor),
    .outstanding      (outstanding),
    .response_error   (response_error)
  );

  wsched_scoreboard #(
    .SB_ENTRIES (SB_ENTRIES)
  ) u_scoreboard (
    .clk               (clk),
    .reset             (reset),
    .pick_vector       (pick_vector),
    .head_writes       (head_writes),
    .head_destination  (head_destination),
    .commit_op         (commit_op_vector),
    .cancel            (cancel),
    .release_valid     (wb_valid_q),
    .release_warp0     (wb_warp0_q),
    .release_warp1     (wb_warp1_q),
    .release_register0 (wb_reg0_q),
    .release_register1 (wb_reg1_q),
    .head_slot         (head_slot),
    .arrival           (arrival),
    .arrival_warp      (dec_warp_q),
    .arrival_slot      (arrival_slot),
    .arrival_fields    (arrival_fields),
    .arrival_predecessor (arrival_predecessor),
    .dependence_clear  (dependence_clear),
    .free_entry        (free_entry),
    .empty             (scoreboard_empty),
    .release_error     (release_error)
  );

  wsched_lanes u_lanes (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .stage1_read     (stage1_read),
    .stage1_resolve  (stage1_resolve),
    .stage1_warp     (stage1_warp),
    .stage1_runnable (stage1_runnable),
    .stage1_taken    (stage1_taken),
    .stage1_target   (stage1_target),
    .stage2_search   (stage2_search),
    .stage2_resolve  (stage2_resolve),
    .branch_mask     (branch_mask),
    .branch_next_pc  (branch_next_pc),
    .stage3_search   (stage3_search),
    .stage4_search   (stage4_search),
    .stage5_valid    (stage5_valid),
    .stage5_launch   (stage5_launch),
    .stage5_advance  (stage5_advance),
    .stage6_pc_write (stage6_pc_write),
    .stage6_warp     (stage6_warp),
    .lane_mask       (lane_mask),
    .lowest_pc       (lowest_pc),
    .next_pc         (next_pc)
  );

  wsched_branch u_branch (
    .clk             (clk),
    .reset           (reset),
    .resolve_valid   (br_valid_q),
    .resolve_warp    (br_warp_q),
    .live            (live),
    .inflight        (inflight),
    .stage1_resolve  (stage1_resolve),
    .stage1_warp     (stage1_warp),
    .commit_branch   (commit_op && (commit_class == 3'd1)),
    .commit_resolve  (commit_resolve),
    .commit_warp     (stage6_warp),
    .commit_mask     (lane_mask),
    .commit_next_pc  (next_pc),
    .resolve_request (resolve_request),
    .resolve_error   (resolve_error),
    .pending         (pending),
    .branch_mask     (branch_mask),
    .branch_next_pc  (branch_next_pc)
  );

  wsched_barrier u_barrier (
    .clk          (clk),
    .reset        (reset),
    .pick_vector  (pick_vector),
    .pick_index   (stage0_warp[3:0]),
    .head_class   (head_class),
    .cancel       (cancel),
    .commit_op    (commit_op),
    .commit_half  (stage6_warp[4]),
    .commit_class (commit_class),
    .commit_index (op_data[45:42]),
    .commit_mask  (lane_mask),
    .active       (active),
    .launch_start (launch_start),
    .launch_warp  (launch_warp),
    .waiting      (waiting),
    .bank_free    (bank_free),
    .barrier_hold (barrier_hold),
    .search_set   (search_set)
  );

  wsched_throttle u_throttle (
    .clk                (clk),
    .reset              (reset),
    .sensor_cfg         (sensor_cfg),
    .throttle_threshold (throttle_threshold),
    .throttle_interval  (throttle_interval),
    .throttle_enable    (throttle_enable),
    .op_pick            (stage0_op),
    .droop_code         (droop_code),
    .alarm              (alarm),
    .temp_code          (temp_code),
    .pick_allowed       (throttle_allowed)
  );

  wsched_regs u_regs (
    .clk                (clk),
    .reset              (reset),
    .test_mode          (test_mode),
    .reg_valid          (reg_valid),
    .reg_write          (reg_write),
    .reg_address        (reg_address),
    .reg_write_data     (reg_write_data),
    .reg_read_data      (reg_read_data),
    .reg_known          (reg_known),
    .error_set          ({response_error, credit_error, resolve_error, release_error}),
    .droop_code         (droop_code),
    .alarm              (alarm),
    .temp_code          (temp_code),
    .live_mask          (live),
    .credit_counts      (credit_counts),
    .throttle_threshold (throttle_threshold),
    .throttle_interval  (throttle_interval),
    .throttle_enable    (throttle_enable),
    .sensor_cfg         (sensor_cfg)
  );

  wsched_ring u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .test_mode      (test_mode),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .clk            (clk),
    .core_reset_n   (core_reset_n),
    .reg_valid      (reg_valid),
    .reg_write      (reg_write),
    .reg_address    (reg_address),
    .reg_write_data (reg_write_data),
    .reg_read_data  (reg_read_data),
    .reg_known      (reg_known)
  );

endmodule
