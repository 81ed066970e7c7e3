// Warp select and credits

module wsched_select (
  input  logic             clk,
  input  logic             reset,
  input  logic [31:0]      live,
  input  logic [31:0]      any_runnable,
  input  logic [31:0]      pending,
  input  logic [31:0]      barrier_hold,
  input  logic [31:0]      head_checked,
  input  logic [31:0]      dependence_clear,
  input  logic [31:0]      free_entry,
  input  logic [31:0]      head_writes,
  input  logic [31:0][2:0] head_class,
  input  logic [31:0][2:0] head_pipe,
  input  logic [1:0]       bank_free,
  input  logic             resolve_request,
  input  logic [4:0]       resolve_warp,
  input  logic             launch_request,
  input  logic [4:0]       launch_warp,
  input  logic             launch_accept,
  input  logic [4:0]       launch_slot,
  input  logic [31:0]      search_set,
  input  logic             alarm,
  input  logic             throttle_allowed,
  input  logic [5:0]       credit_return,
  input  logic [5:0][2:0]  cancel_credits,
  input  logic [31:0]      commit_done,
  input  logic [31:0]      cancel,
  output logic             stage0_op,
  output logic [1:0]       stage0_pass,
  output logic [4:0]       stage0_warp,
  output logic [31:0]      pick_vector,
  output logic             launch_start,
  output logic [31:0]      inflight,
  output logic [31:0]      search_pending,
  output logic [23:0]      credit_counts,
  output logic             credit_error
);

  localparam logic [1:0] PASS_NONE    = 2'd0;
  localparam logic [1:0] PASS_LAUNCH  = 2'd1;
  localparam logic [1:0] PASS_RESOLVE = 2'd2;
  localparam logic [1:0] PASS_SEARCH  = 2'd3;

  localparam int AGE_PAIRS = 496;

  logic [5:0][3:0]   credit_count;
  logic [7:0]        credit_available;
  logic [5:0]        credit_take;
  logic [5:0]        credit_overflow;
  logic [AGE_PAIRS-1:0] age_order;
  logic [31:0][31:0] older;
  logic [31:0]       greedy;

  logic [31:0] south;
  logic [31:0] eligible;
  logic [31:0] oldest;
  logic [31:0] search_candidate;
  logic [31:0] greedy_or_oldest;
  logic [5:0][31:0] pipe_heads;
  logic [4:0]  pick_warp;
  logic [4:0]  search_warp;
  logic        greedy_eligible;
  logic        greedy_busy;
  logic        search_go;
  logic        op_allowed;
  logic [31:0] stage0_vector;

  function automatic int pair_index(input int older_warp, input int younger_warp);
    pair_index = older_warp * 31 - (older_warp * (older_warp - 1)) / 2 + younger_warp - older_warp - 1;
  endfunction

  // Gather eligibility from flops
  always_comb begin
    credit_available = 8'd0;
    for (int p = 0; p < 6; p++) begin
      credit_available[p] = (credit_count[p] != 4'd0);
    end
    for (int w = 0; w < 32; w++) begin
      south[w]    = (head_class[w] == 3'd0) || (head_class[w] == 3'd1);
      eligible[w] = live[w] && !inflight[w] && !pending[w] && !barrier_hold[w] &&
                    !search_pending[w] && any_runnable[w] && head_checked[w] && dependence_clear[w] &&
                    (!head_writes[w] || free_entry[w]) &&
                    (south[w] ? credit_available[head_pipe[w]] : bank_free[w / 16]);
    end
  end

  // Expand the age order
  always_comb begin
    for (int w = 0; w < 32; w++) begin
      for (int j = 0; j < 32; j++) begin
        if (j < w) begin
          older[w][j] = age_order[pair_index(j, w)];
        end else if (j > w) begin
          older[w][j] = !age_order[pair_index(w, j)];
        end else begin
          older[w][j] = 1'b0;
        end
      end
    end
  end

  // Pick the oldest eligible warp
  always_comb begin
    for (int w = 0; w < 32; w++) begin
      oldest[w] = eligible[w] && ((eligible & older[w]) == 32'd0);
    end
  end

  assign greedy_eligible = |(greedy & eligible);
  assign greedy_busy     = |(greedy & inflight);
  assign greedy_or_oldest = greedy_eligible ? greedy : oldest;

  always_comb begin
    pick_warp = 5'd0;
    for (int w = 0; w < 32; w++) begin
      if (greedy_or_oldest[w]) begin
        pick_warp = pick_warp | 5'(w);
      end
    end
  end

  // Order passes ahead of op picks
  assign search_candidate = search_pending & ~inflight;

  always_comb begin
    search_warp = 5'd0;
    for (int w = 31; w >= 0; w--) begin
      if (search_candidate[w]) begin
        search_warp = 5'(w);
      end
    end
  end

  assign launch_start = launch_request && !resolve_request;
  assign search_go    = (search_candidate != 32'd0) && !resolve_request && !launch_request;
  assign op_allowed   = !resolve_request && !launch_request && (search_candidate == 32'd0) &&
                        !alarm && throttle_allowed;
  assign stage0_op    = op_allowed && (eligible != 32'd0);
  assign pick_vector  = op_allowed ? greedy_or_oldest : 32'd0;

  always_comb begin
    if (resolve_request) begin
      stage0_pass = PASS_RESOLVE;
      stage0_warp = resolve_warp;
    end else if (launch_request) begin
      stage0_pass = PASS_LAUNCH;
      stage0_warp = launch_warp;
    end else if (search_go) begin
      stage0_pass = PASS_SEARCH;
      stage0_warp = search_warp;
    end else begin
      stage0_pass = PASS_NONE;
      stage0_warp = pick_warp;
    end
  end

  always_comb begin
    for (int w = 0; w < 32; w++) begin
      stage0_vector[w] = pick_vector[w] || ((stage0_pass != PASS_NONE) && (stage0_warp == 5'(w)));
    end
  end

  // Move the greedy warp
  always_ff @(posedge clk) begin
    if (reset) begin
      greedy <= 32'd0;
    end else if (op_allowed && !greedy_eligible && !greedy_busy) begin
      greedy <= oldest;
    end
  end

  // Make the launched warp the youngest
  always_ff @(posedge clk) begin
    if (reset) begin
      age_order <= '1;
    end else if (launch_accept) begin
      for (int i = 0; i < 32; i++) begin
        for (int j = i + 1; j < 32; j++) begin
          if (launch_slot == 5'(j)) begin
            age_order[pair_index(i, j)] <= 1'b1;
          end else if (launch_slot == 5'(i)) begin
            age_order[pair_index(i, j)] <= 1'b0;
          end
        end
      end
    end
  end

  // Track warps in flight and search requests
  always_ff @(posedge clk) begin
    if (reset) begin
      inflight       <= 32'd0;
      search_pending <= 32'd0;
    end else begin
      inflight       <= (inflight & ~commit_done & ~cancel) | stage0_vector;
      search_pending <= (search_pending | search_set) & ~(search_go ? stage0_vector : 32'd0);
    end
  end

  // Count pipe credits
  always_comb begin
    for (int p = 0; p < 6; p++) begin
      for (int w = 0; w < 32; w++) begin
        pipe_heads[p][w] = south[w] && (head_pipe[w] == 3'(p));
      end
    end
  end

  always_comb begin
    for (int p = 0; p < 6; p++) begin
      credit_take[p]     = |(pick_vector & pipe_heads[p]);
      credit_overflow[p] = credit_return[p] &&
                           ((5'(credit_count[p]) + 5'(cancel_credits[p]) - 5'(credit_take[p])) >= 5'd8);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int p = 0; p < 6; p++) begin
        credit_count[p] <= 4'd8;
      end
    end else begin
      for (int p = 0; p < 6; p++) begin
        credit_count[p] <= credit_count[p] - 4'(credit_take[p]) + 4'(cancel_credits[p]) +
                           4'(credit_return[p] && !credit_overflow[p]);
      end
    end
  end

  assign credit_error  = |credit_overflow;
  assign credit_counts = credit_count;

endmodule
