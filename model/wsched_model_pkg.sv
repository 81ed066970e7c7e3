// Warp scheduler reference model

`timescale 1ns / 1ps

package wsched_model_pkg;

  localparam int WARPS = 32;
  localparam int LANES = 32;
  localparam int ENTRIES = 4;
  localparam int PIPES = 6;
  localparam int CREDITS = 8;
  localparam int BARRIERS = 16;

  localparam int CLASS_PLAIN = 0;
  localparam int CLASS_BRANCH = 1;
  localparam int CLASS_SETUP = 2;
  localparam int CLASS_ARRIVE = 3;
  localparam int CLASS_EXIT = 4;

  localparam int KIND_OP = 0;
  localparam int KIND_LAUNCH = 1;
  localparam int KIND_RESOLVE = 2;
  localparam int KIND_SEARCH = 3;

  localparam bit [1:0] SLOT_EMPTY = 2'd0;
  localparam bit [1:0] SLOT_REQUESTED = 2'd1;
  localparam bit [1:0] SLOT_STALE = 2'd2;
  localparam bit [1:0] SLOT_FULL = 2'd3;

  localparam bit [31:0] ID_VALUE = 32'h5753_4801;
  localparam bit [31:0] THROTTLE_RESET = 32'h0001_0430;
  localparam bit [31:0] THROTTLE_MASK = 32'h0001_0F3F;
  localparam bit [31:0] SENSOR_CFG_MASK = 32'h0000_0FFF;

  // Values on the input pins before one clk edge
  typedef struct packed {
    bit dec_valid;
    bit [4:0] dec_warp;
    bit [127:0] dec_op;
    bit launch_valid;
    bit [47:0] launch_base;
    bit [31:0] launch_mask;
    bit [5:0] credit_return;
    bit [1:0] wb_valid;
    bit [4:0] wb_warp0;
    bit [4:0] wb_warp1;
    bit [7:0] wb_reg0;
    bit [7:0] wb_reg1;
    bit br_valid;
    bit [4:0] br_warp;
    bit [31:0] br_taken;
    bit [31:0] br_target;
    bit [5:0] droop;
    bit alarm;
    bit [9:0] temp;
  } pins_t;

  // One op or pass between S0 and its commit
  typedef struct packed {
    bit [1:0] kind;
    bit [127:0] op;
    bit [31:0] mask;
    bit [31:0] pc;
    longint pick_cycle;
    int entry;
    int pipe;
    int slot;
    int bank;
  } flight_t;

  // Predicted issue register
  typedef struct packed {
    bit valid;
    bit [127:0] op;
    bit [31:0] mask;
    bit [31:0] pc;
    bit [4:0] warp;
    longint pick_cycle;
  } issue_t;

  // Predicted fetch request
  typedef struct packed {
    bit valid;
    bit [4:0] warp;
    bit [47:0] addr;
  } fetch_t;

  function automatic int op_class(bit [127:0] op);
    int value = op[2:0];
    return (value > CLASS_EXIT) ? CLASS_PLAIN : value;
  endfunction

  function automatic int op_pipe(bit [127:0] op);
    int value = op[5:3];
    return (value > 5) ? 5 : value;
  endfunction

  function automatic bit issues_south(bit [127:0] op);
    int value = op_class(op);
    return value == CLASS_PLAIN || value == CLASS_BRANCH;
  endfunction

  function automatic int lane_count(bit [31:0] mask);
    int count = 0;
    for (int lane = 0; lane < LANES; lane++)
      count += mask[lane];
    return count;
  endfunction

  class wsched_model;

    // clock and pins
    longint cycle;
    pins_t in_q;

    // warp slots
    bit live[WARPS];
    bit launching[WARPS];
    longint age[WARPS];
    int launch_count[WARPS];
    bit fetch_started[WARPS];
    bit [47:0] base[WARPS];
    bit [31:0] lane_pc[WARPS][LANES];
    bit [31:0] active[WARPS];
    bit [31:0] waiting[WARPS];
    bit [31:0] participation[WARPS][BARRIERS];
    bit [31:0] arrival[WARPS][BARRIERS];
    longint next_age;

    // instruction buffer and fetch
    bit [1:0] slot_state[WARPS][2];
    bit [127:0] slot_op[WARPS][2];
    int request_ptr[WARPS];
    int response_ptr[WARPS];
    int head_ptr[WARPS];
    bit head_checked[WARPS];
    bit [ENTRIES-1:0] dependence[WARPS];
    bit [31:0] fetch_pc[WARPS];
    int fetch_last;
    fetch_t fetch_stage;
    fetch_t fetch_out;

    // scoreboard
    bit entry_valid[WARPS][ENTRIES];
    bit [7:0] entry_reg[WARPS][ENTRIES];

    // branch, barrier and search state
    bit branch_pending[WARPS];
    bit [31:0] branch_pc[WARPS];
    bit [31:0] branch_mask[WARPS];
    bit barrier_busy[WARPS];
    longint barrier_end_edge[WARPS];
    int barrier_class[WARPS];
    int barrier_index[WARPS];
    int barrier_rechecks[WARPS];
    bit [31:0] barrier_lanes[WARPS];
    bit bank_busy[2];
    bit search_request[WARPS];

    // pipeline
    bit in_flight[WARPS];
    flight_t flight[WARPS];
    int credit[PIPES];
    int greedy;
    longint last_pick_cycle;
    issue_t issue_out;

    // launch holder and handshake registers
    bit holder_valid;
    int holder_warp;
    bit [31:0] launch_mask[WARPS];
    bit [31:0] resolve_taken[WARPS];
    bit [31:0] resolve_target[WARPS];
    bit launch_ready_reg;
    bit launch_accepted;
    bit dec_ready_reg;

    // registers
    bit [3:0] error_bits;
    bit [31:0] throttle_reg;
    bit [31:0] sensor_cfg_reg;
    bit [31:0] sensor_reg;

    // trace and coverage
    bit trace;
    bit protocol_error;
    string protocol_message;
    int count_release_at_check;
    int count_double_release;
    int count_cancel_with_dependent;
    int count_entries_full;
    int count_credit_zero;
    int count_bank_wait;
    int count_exit_recheck;
    int count_exit_release;
    int count_exit_no_release;
    int count_arrive_release;
    int count_arrive_wait;
    int count_stale_drop;
    int count_flush_request;
    int count_launch_and_resolve;
    int count_cancel;
    int count_throttle_hold;
    int count_greedy_kept_in_flight;
    int count_greedy_changed;
    int count_search;
    int count_resolve;
    int count_launch;
    int count_pass_during_alarm;
    int count_bank_wait_after_pick;
    int count_bank_wait_pair01;
    int count_bank_wait_recheck;
    int count_release_after_resolve;
    int count_search_behind_resolve;
    int count_flush_outstanding;
    int count_flush_two_outstanding;
    longint resolve_start_cycle;
    int bank_pick_warp[2];
    int bank_pick_class[2];
    longint bank_pick_cycle[2];

    function new();
      trace = 0;
      for (int w = 0; w < WARPS; w++)
        launch_count[w] = 0;
      reset_state();
    endfunction

    // Clear every core-domain register
    function void reset_state();
      in_q = '0;
      next_age = 0;
      for (int w = 0; w < WARPS; w++) begin
        live[w] = 0;
        launching[w] = 0;
        age[w] = 0;
        fetch_started[w] = 0;
        active[w] = 0;
        waiting[w] = 0;
        for (int b = 0; b < BARRIERS; b++) begin
          participation[w][b] = 0;
          arrival[w][b] = 0;
        end
        slot_state[w][0] = SLOT_EMPTY;
        slot_state[w][1] = SLOT_EMPTY;
        request_ptr[w] = 0;
        response_ptr[w] = 0;
        head_ptr[w] = 0;
        head_checked[w] = 0;
        dependence[w] = 0;
        fetch_pc[w] = 0;
        for (int e = 0; e < ENTRIES; e++)
          entry_valid[w][e] = 0;
        branch_pending[w] = 0;
        barrier_busy[w] = 0;
        search_request[w] = 0;
        in_flight[w] = 0;
      end
      fetch_last = WARPS - 1;
      fetch_stage = '0;
      fetch_out = '0;
      bank_busy[0] = 0;
      bank_busy[1] = 0;
      for (int p = 0; p < PIPES; p++)
        credit[p] = CREDITS;
      greedy = -1;
      last_pick_cycle = -1000;
      resolve_start_cycle = -1000;
      for (int h = 0; h < 2; h++) begin
        bank_pick_warp[h] = -1;
        bank_pick_cycle[h] = -1000;
      end
      issue_out = '0;
      holder_valid = 0;
      launch_ready_reg = 0;
      launch_accepted = 0;
      dec_ready_reg = 0;
      error_bits = 0;
      throttle_reg = THROTTLE_RESET;
      sensor_cfg_reg = 0;
      sensor_reg = 0;
    endfunction

    function void note(string text);
      if (trace)
        $display("model %0d: %s", cycle, text);
    endfunction

    function void protocol(string text);
      if (!protocol_error) begin
        protocol_error = 1;
        protocol_message = text;
      end
    endfunction

    // Lowest PC of the given lanes, and the lanes at it
    function void lowest_pc(int w, bit [31:0] lanes, output bit found, output bit [31:0] pc,
                            output bit [31:0] at_pc);
      found = 0;
      pc = 0;
      at_pc = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (lanes[lane]) begin
          if (!found || lane_pc[w][lane] < pc) begin
            found = 1;
            pc = lane_pc[w][lane];
          end
        end
      end
      for (int lane = 0; lane < LANES; lane++)
        if (lanes[lane] && lane_pc[w][lane] == pc)
          at_pc[lane] = 1;
    endfunction

    function bit has_free_entry(int w);
      for (int e = 0; e < ENTRIES; e++)
        if (!entry_valid[w][e])
          return 1;
      return 0;
    endfunction

    function int free_entry(int w);
      for (int e = 0; e < ENTRIES; e++)
        if (!entry_valid[w][e])
          return e;
      return -1;
    endfunction

    function bit head_full(int w);
      return slot_state[w][head_ptr[w]] == SLOT_FULL;
    endfunction

    function bit eligible(int w);
      bit [127:0] op;
      if (!live[w] || in_flight[w] || branch_pending[w] || barrier_busy[w] || search_request[w])
        return 0;
      if ((active[w] & ~waiting[w]) == 0)
        return 0;
      if (!head_full(w) || !head_checked[w] || dependence[w] != 0)
        return 0;
      op = slot_op[w][head_ptr[w]];
      if (issues_south(op)) begin
        if (credit[op_pipe(op)] == 0)
          return 0;
        if (op[6] && !has_free_entry(w))
          return 0;
      end else begin
        if (bank_busy[w / 16])
          return 0;
      end
      return 1;
    endfunction

    // Dependence mask of an op against the entries of its warp
    function bit [ENTRIES-1:0] check_mask(int w, bit [127:0] op, bit [ENTRIES-1:0] released);
      bit [ENTRIES-1:0] mask = 0;
      if (!issues_south(op))
        return 0;
      for (int e = 0; e < ENTRIES; e++) begin
        if (entry_valid[w][e] && !released[e]) begin
          if (op[15] && op[23:16] == entry_reg[w][e]) mask[e] = 1;
          if (op[24] && op[32:25] == entry_reg[w][e]) mask[e] = 1;
          if (op[33] && op[41:34] == entry_reg[w][e]) mask[e] = 1;
          if (op[6] && op[14:7] == entry_reg[w][e]) mask[e] = 1;
        end
      end
      return mask;
    endfunction

    function bit slot_can_free(int w);
      if (!live[w] || launching[w] || active[w] != 0 || branch_pending[w] || in_flight[w])
        return 0;
      if (barrier_busy[w] || search_request[w])
        return 0;
      for (int e = 0; e < ENTRIES; e++)
        if (entry_valid[w][e])
          return 0;
      for (int s = 0; s < 2; s++)
        if (slot_state[w][s] == SLOT_REQUESTED || slot_state[w][s] == SLOT_STALE)
          return 0;
      return 1;
    endfunction

    function bit throttle_active();
      return throttle_reg[16] && (in_q.droop >= throttle_reg[5:0]);
    endfunction

    function int throttle_interval();
      return (throttle_reg[11:8] == 0) ? 1 : int'(throttle_reg[11:8]);
    endfunction

    function int oldest_eligible(bit elig[WARPS]);
      int best = -1;
      for (int w = 0; w < WARPS; w++)
        if (elig[w] && (best < 0 || age[w] < age[best]))
          best = w;
      return best;
    endfunction

    function void flush(int w, bit [31:0] pc);
      int outstanding = 0;
      for (int s = 0; s < 2; s++)
        if (slot_state[w][s] == SLOT_REQUESTED || slot_state[w][s] == SLOT_STALE)
          outstanding++;
      if (outstanding > 0)
        count_flush_outstanding++;
      if (outstanding == 2)
        count_flush_two_outstanding++;
      for (int s = 0; s < 2; s++) begin
        if (slot_state[w][s] == SLOT_FULL)
          slot_state[w][s] = SLOT_EMPTY;
        else if (slot_state[w][s] == SLOT_REQUESTED)
          slot_state[w][s] = SLOT_STALE;
      end
      head_ptr[w] = request_ptr[w];
      head_checked[w] = 0;
      dependence[w] = 0;
      fetch_pc[w] = pc;
    endfunction

    // Advance one clk edge: the pins were sampled at this edge
    function void clock(pins_t pins, bit in_reset);
      bit ready_seen = launch_ready_reg;
      if (in_reset) begin
        reset_state();
        cycle++;
        return;
      end
      evaluate();
      in_q = pins;

      // the accept is the one input that reaches a register through a gate
      launch_accepted = pins.launch_valid && ready_seen;
      if (launch_accepted)
        launch_ready_reg = 0;
      cycle++;
    endfunction

    // Logic of the current cycle, loaded at its closing edge
    function void evaluate();
      longint edge_next = cycle + 1;
      bit elig[WARPS];
      bit [ENTRIES-1:0] released[WARPS];
      bit [ENTRIES-1:0] new_mask[WARPS];
      bit check_now[WARPS];
      bit can_free[WARPS];
      bit pass_started = 0;
      int pass_kind = -1;
      int pass_warp = -1;
      int pick = -1;
      bit pick_allowed;
      int fetch_pick = -1;
      bit accept;
      int alloc_warp = -1;
      bit cancel;
      int commit_warp = -1;
      int cancel_return[PIPES];
      int pick_take[PIPES];
      issue_t issue_next;
      fetch_t fetch_next;
      int flush_warp = -1;
      bit [31:0] flush_pc = 0;
      bit [3:0] error_next;
      string text;

      issue_next = issue_out;
      issue_next.valid = 0;
      fetch_next = '0;
      error_next = error_bits;
      for (int p = 0; p < PIPES; p++) begin
        cancel_return[p] = 0;
        pick_take[p] = 0;
      end

      // releases sampled at the last edge
      for (int w = 0; w < WARPS; w++)
        released[w] = 0;
      begin
        bit port_valid[2];
        int port_warp[2];
        bit [7:0] port_reg[2];
        port_valid[0] = in_q.wb_valid[0];
        port_valid[1] = in_q.wb_valid[1];
        port_warp[0] = in_q.wb_warp0;
        port_warp[1] = in_q.wb_warp1;
        port_reg[0] = in_q.wb_reg0;
        port_reg[1] = in_q.wb_reg1;
        if (port_valid[0] && port_valid[1] && port_warp[0] == port_warp[1] && port_reg[0] == port_reg[1])
          count_double_release++;
        for (int port = 0; port < 2; port++) begin
          if (port_valid[port]) begin
            bit matched = 0;
            for (int e = 0; e < ENTRIES; e++) begin
              if (entry_valid[port_warp[port]][e] && entry_reg[port_warp[port]][e] == port_reg[port]) begin
                released[port_warp[port]][e] = 1;
                matched = 1;
              end
            end
            if (!matched) begin
              error_next[0] = 1;
              $sformat(text, "release warp %0d r%0d matches no entry", port_warp[port], port_reg[port]);
              note(text);
            end
          end
        end
      end

      // head checks
      for (int w = 0; w < WARPS; w++) begin
        check_now[w] = live[w] && head_full(w) && !head_checked[w];
        new_mask[w] = 0;
        if (check_now[w]) begin
          new_mask[w] = check_mask(w, slot_op[w][head_ptr[w]], released[w]);
          if (check_mask(w, slot_op[w][head_ptr[w]], 0) != new_mask[w])
            count_release_at_check++;
        end
      end

      // S0: passes, then an op pick
      if (in_q.br_valid) begin
        if (branch_pending[in_q.br_warp] && live[in_q.br_warp] && !in_flight[in_q.br_warp]) begin
          pass_kind = KIND_RESOLVE;
          pass_warp = in_q.br_warp;
        end else begin
          error_next[1] = 1;
          $sformat(text, "resolution for warp %0d without pending branch", in_q.br_warp);
          note(text);
        end
      end
      if (pass_kind < 0 && holder_valid) begin
        pass_kind = KIND_LAUNCH;
        pass_warp = holder_warp;
      end else if (pass_kind == KIND_RESOLVE && holder_valid) begin
        count_launch_and_resolve++;
      end
      if (pass_kind < 0) begin
        for (int w = 0; w < WARPS; w++) begin
          if (search_request[w] && !in_flight[w]) begin
            pass_kind = KIND_SEARCH;
            pass_warp = w;
            break;
          end
        end
      end
      pass_started = pass_kind >= 0;
      if (pass_kind == KIND_RESOLVE) begin
        resolve_start_cycle = cycle;
        for (int w = 0; w < WARPS; w++)
          if (search_request[w] && !in_flight[w])
            count_search_behind_resolve++;
      end
      if (pass_started && in_q.alarm)
        count_pass_during_alarm++;

      for (int w = 0; w < WARPS; w++)
        elig[w] = eligible(w);
      pick_allowed = !pass_started && !in_q.alarm;
      if (pick_allowed && throttle_active() && (cycle - last_pick_cycle) < throttle_interval()) begin
        pick_allowed = 0;
        count_throttle_hold++;
      end
      if (pick_allowed) begin
        if (greedy >= 0 && elig[greedy]) begin
          pick = greedy;
        end else if (greedy >= 0 && in_flight[greedy]) begin
          pick = oldest_eligible(elig);
          if (pick >= 0)
            count_greedy_kept_in_flight++;
        end else begin
          pick = oldest_eligible(elig);
          if (pick != greedy && pick >= 0)
            count_greedy_changed++;
          greedy = pick;
        end
      end

      // coverage of stalls
      for (int w = 0; w < WARPS; w++) begin
        if (live[w] && !in_flight[w] && head_full(w) && head_checked[w] && dependence[w] == 0 &&
            !branch_pending[w] && !barrier_busy[w] && !search_request[w] && (active[w] & ~waiting[w]) != 0) begin
          bit [127:0] op = slot_op[w][head_ptr[w]];
          if (issues_south(op) && op[6] && !has_free_entry(w)) count_entries_full++;
          if (issues_south(op) && credit[op_pipe(op)] == 0) count_credit_zero++;
          if (!issues_south(op) && bank_busy[w / 16]) begin
            int h = w / 16;
            count_bank_wait++;
            if (bank_pick_cycle[h] == cycle - 1 && bank_pick_warp[h] != w) begin
              count_bank_wait_after_pick++;
              if (w < 2 && bank_pick_warp[h] == 1 - w && op_class(op) == CLASS_ARRIVE &&
                  bank_pick_class[h] == CLASS_ARRIVE)
                count_bank_wait_pair01++;
            end
            for (int v = 16 * h; v < 16 * h + 16; v++)
              if (barrier_busy[v] && !in_flight[v] && barrier_class[v] == CLASS_EXIT && barrier_rechecks[v] > 0)
                count_bank_wait_recheck++;
          end
        end
      end

      // fetch arbitration
      for (int step = 1; step <= WARPS; step++) begin
        int w = (fetch_last + step) % WARPS;
        if (live[w] && fetch_started[w] && slot_state[w][request_ptr[w]] == SLOT_EMPTY) begin
          fetch_pick = w;
          break;
        end
      end

      // launch accepted at the last edge
      accept = launch_accepted;
      if (accept) begin
        if (holder_valid)
          protocol("launch accepted while one is held");
        for (int w = 0; w < WARPS; w++) begin
          if (!live[w]) begin
            alloc_warp = w;
            break;
          end
        end
        if (alloc_warp < 0)
          protocol("launch accepted with no free slot");
      end

      for (int w = 0; w < WARPS; w++)
        can_free[w] = slot_can_free(w);

      // ---- state updates, loaded at the closing edge ----

      // commit or cancel
      cancel = in_q.alarm;
      for (int w = 0; w < WARPS; w++) begin
        if (!in_flight[w])
          continue;
        if (flight[w].kind == KIND_OP && cancel) begin
          int s = flight[w].slot;
          if (flight[w].pipe >= 0)
            cancel_return[flight[w].pipe]++;
          if (flight[w].entry >= 0) begin
            entry_valid[w][flight[w].entry] = 0;
            if (head_checked[w] && dependence[w][flight[w].entry])
              count_cancel_with_dependent++;
          end
          if (flight[w].bank >= 0) begin
            bank_busy[flight[w].bank] = 0;
            barrier_busy[w] = 0;
          end
          in_flight[w] = 0;
          head_ptr[w] = s;
          head_checked[w] = 0;
          dependence[w] = 0;
          check_now[w] = 0;
          count_cancel++;
          $sformat(text, "cancel warp %0d pc %0d", w, flight[w].pc);
          note(text);
        end else if (flight[w].pick_cycle + 6 == cycle) begin
          commit(w, edge_next, issue_next, flush_warp, flush_pc);
          commit_warp = w;
        end
      end

      // releases clear entries and mask bits
      for (int w = 0; w < WARPS; w++) begin
        for (int e = 0; e < ENTRIES; e++) begin
          if (released[w][e]) begin
            entry_valid[w][e] = 0;
            dependence[w][e] = 0;
          end
        end
      end

      // credits
      for (int p = 0; p < PIPES; p++) begin
        int count = credit[p] + cancel_return[p];
        if (pick >= 0 && issues_south(slot_op[pick][head_ptr[pick]]) && op_pipe(slot_op[pick][head_ptr[pick]]) == p)
          count--;
        if (in_q.credit_return[p]) begin
          if (count + 1 > CREDITS) begin
            error_next[2] = 1;
            $sformat(text, "credit return on pipe %0d at full count", p);
            note(text);
          end else begin
            count++;
          end
        end
        credit[p] = count;
      end

      // fetch response
      if (in_q.dec_valid) begin
        int w = in_q.dec_warp;
        int s = response_ptr[w];
        if (slot_state[w][s] == SLOT_REQUESTED) begin
          slot_state[w][s] = SLOT_FULL;
          slot_op[w][s] = in_q.dec_op;
          response_ptr[w] = 1 - s;
          $sformat(text, "response warp %0d slot %0d pc %0d", w, s, in_q.dec_op[127:96]);
          note(text);
        end else if (slot_state[w][s] == SLOT_STALE) begin
          slot_state[w][s] = SLOT_EMPTY;
          response_ptr[w] = 1 - s;
          count_stale_drop++;
        end else begin
          error_next[3] = 1;
          $sformat(text, "response for warp %0d with no request", w);
          note(text);
        end
      end

      // fetch request
      if (fetch_stage.valid)
        fetch_out = fetch_stage;
      else
        fetch_out.valid = 0;
      if (fetch_pick >= 0) begin
        int w = fetch_pick;
        fetch_next.valid = 1;
        fetch_next.warp = w;
        fetch_next.addr = base[w] + {fetch_pc[w], 4'b0000};
        slot_state[w][request_ptr[w]] = SLOT_REQUESTED;
        request_ptr[w] = 1 - request_ptr[w];
        fetch_pc[w] = fetch_pc[w] + 1;
        fetch_last = w;
        if (flush_warp == w)
          count_flush_request++;
        $sformat(text, "fetch warp %0d pc %0d", w, fetch_pc[w] - 1);
        note(text);
      end
      fetch_stage = fetch_next;

      // head check results
      for (int w = 0; w < WARPS; w++) begin
        if (check_now[w]) begin
          head_checked[w] = 1;
          dependence[w] = new_mask[w];
        end
      end

      // pass start
      if (pass_started) begin
        flight_t f;
        f = '0;
        f.kind = pass_kind;
        f.pick_cycle = cycle;
        f.entry = -1;
        f.pipe = -1;
        f.bank = -1;
        f.slot = -1;
        in_flight[pass_warp] = 1;
        flight[pass_warp] = f;
        case (pass_kind)
          KIND_LAUNCH: begin
            holder_valid = 0;
            count_launch++;
          end
          KIND_RESOLVE: begin
            resolve_taken[pass_warp] = in_q.br_taken;
            resolve_target[pass_warp] = in_q.br_target;
            count_resolve++;
          end
          KIND_SEARCH: begin
            search_request[pass_warp] = 0;
            count_search++;
          end
          default: ;
        endcase
        $sformat(text, "pass %0d for warp %0d", pass_kind, pass_warp);
        note(text);
      end

      // op pick
      if (pick >= 0) begin
        int w = pick;
        int s = head_ptr[w];
        bit [127:0] op = slot_op[w][s];
        flight_t f;
        bit found;
        bit [31:0] pc;
        bit [31:0] mask;
        lowest_pc(w, active[w] & ~waiting[w], found, pc, mask);
        f = '0;
        f.kind = KIND_OP;
        f.op = op;
        f.mask = mask;
        f.pc = pc;
        f.pick_cycle = cycle;
        f.slot = s;
        f.entry = -1;
        f.pipe = -1;
        f.bank = -1;
        if (issues_south(op)) begin
          f.pipe = op_pipe(op);
          if (op[6]) begin
            f.entry = free_entry(w);
            entry_valid[w][f.entry] = 1;
            entry_reg[w][f.entry] = op[14:7];
          end
        end else begin
          f.bank = w / 16;
          bank_busy[f.bank] = 1;
          barrier_busy[w] = 1;
          bank_pick_warp[f.bank] = w;
          bank_pick_class[f.bank] = op_class(op);
          bank_pick_cycle[f.bank] = cycle;
        end
        if (op[127:96] != pc) begin
          $sformat(text, "warp %0d picks op tagged pc %0d at lowest pc %0d", w, op[127:96], pc);
          protocol(text);
        end
        in_flight[w] = 1;
        flight[w] = f;
        head_ptr[w] = 1 - s;
        head_checked[w] = 0;
        dependence[w] = 0;
        last_pick_cycle = cycle;
        $sformat(text, "pick warp %0d pc %0d mask %h class %0d", w, pc, mask, op_class(op));
        note(text);
      end

      // flush after a pass commit
      if (flush_warp >= 0)
        flush(flush_warp, flush_pc);

      // barrier unit ends
      for (int w = 0; w < WARPS; w++)
        if (barrier_busy[w] && !in_flight[w] && barrier_end_edge[w] == edge_next)
          barrier_end(w);

      // slot release
      for (int w = 0; w < WARPS; w++) begin
        if (can_free[w]) begin
          live[w] = 0;
          fetch_started[w] = 0;
          $sformat(text, "warp %0d retires", w);
          note(text);
        end
      end

      // launch allocation
      if (accept && alloc_warp >= 0) begin
        int w = alloc_warp;
        live[w] = 1;
        launching[w] = 1;
        fetch_started[w] = 0;
        age[w] = next_age++;
        launch_count[w]++;
        base[w] = in_q.launch_base;
        holder_valid = 1;
        holder_warp = w;
        launch_mask[w] = in_q.launch_mask;
        $sformat(text, "launch into warp %0d base %h mask %h", w, in_q.launch_base, in_q.launch_mask);
        note(text);
      end

      // output registers
      issue_out = issue_next;
      error_bits = error_next;
      sensor_reg = {6'b0, in_q.temp, 9'b0, in_q.alarm, in_q.droop};
      launch_ready_reg = !holder_valid && any_free();
      dec_ready_reg = 1;
    endfunction

    function bit any_free();
      for (int w = 0; w < WARPS; w++)
        if (!live[w])
          return 1;
      return 0;
    endfunction

    // Effects of the S6 stage at edge E
    function void commit(int w, longint edge_e, inout issue_t issue_next, inout int flush_warp,
                         inout bit [31:0] flush_pc);
      flight_t f = flight[w];
      bit found;
      bit [31:0] pc;
      bit [31:0] mask;
      string text;
      in_flight[w] = 0;
      case (f.kind)
        KIND_OP: begin
          int cls = op_class(f.op);
          slot_state[w][f.slot] = SLOT_EMPTY;
          if (issues_south(f.op)) begin
            issue_next.valid = 1;
            issue_next.op = f.op;
            issue_next.mask = f.mask;
            issue_next.pc = f.pc;
            issue_next.warp = w;
            issue_next.pick_cycle = f.pick_cycle;
          end
          if (cls == CLASS_PLAIN || cls == CLASS_SETUP || cls == CLASS_ARRIVE)
            for (int lane = 0; lane < LANES; lane++)
              if (f.mask[lane])
                lane_pc[w][lane] = f.pc + 1;
          if (cls == CLASS_BRANCH) begin
            branch_pending[w] = 1;
            branch_pc[w] = f.pc;
            branch_mask[w] = f.mask;
          end
          if (!issues_south(f.op)) begin
            int waiting_barriers = 0;
            barrier_class[w] = cls;
            barrier_index[w] = f.op[45:42];
            barrier_lanes[w] = f.mask;
            barrier_rechecks[w] = 0;
            for (int b = 0; b < BARRIERS; b++)
              if (arrival[w][b] != 0)
                waiting_barriers++;
            case (cls)
              CLASS_SETUP: barrier_end_edge[w] = edge_e + 1;
              CLASS_ARRIVE: barrier_end_edge[w] = edge_e + 2;
              default: begin
                // fetch stops with the last active lane
                active[w] = active[w] & ~f.mask;
                if (active[w] == 0)
                  fetch_started[w] = 0;
                barrier_end_edge[w] = (waiting_barriers == 0) ? edge_e + 1 : edge_e + 2 * waiting_barriers;
                barrier_rechecks[w] = waiting_barriers;
                if (waiting_barriers > 0)
                  count_exit_recheck++;
              end
            endcase
          end
          $sformat(text, "commit warp %0d pc %0d", w, f.pc);
          note(text);
        end
        KIND_LAUNCH: begin
          for (int lane = 0; lane < LANES; lane++)
            lane_pc[w][lane] = 0;
          active[w] = launch_mask[w];
          waiting[w] = 0;
          for (int b = 0; b < BARRIERS; b++) begin
            participation[w][b] = 0;
            arrival[w][b] = 0;
          end
          launching[w] = 0;
          fetch_started[w] = launch_mask[w] != 0;
          flush_warp = w;
          flush_pc = 0;
        end
        KIND_RESOLVE: begin
          bit [31:0] taken = resolve_taken[w] & branch_mask[w];
          for (int lane = 0; lane < LANES; lane++)
            if (branch_mask[w][lane])
              lane_pc[w][lane] = taken[lane] ? resolve_target[w] : branch_pc[w] + 1;
          branch_pending[w] = 0;
          lowest_pc(w, active[w] & ~waiting[w], found, pc, mask);
          flush_warp = w;
          flush_pc = pc;
        end
        default: begin
          lowest_pc(w, active[w] & ~waiting[w], found, pc, mask);
          flush_warp = w;
          flush_pc = pc;
        end
      endcase
    endfunction

    // Barrier bank work ends at this edge
    function void barrier_end(int w);
      int b = barrier_index[w];
      bit found;
      bit [31:0] pc;
      bit [31:0] mask;
      string text;
      barrier_busy[w] = 0;
      bank_busy[w / 16] = 0;
      case (barrier_class[w])
        CLASS_SETUP: begin
          participation[w][b] = barrier_lanes[w];
          arrival[w][b] = 0;
        end
        CLASS_ARRIVE: begin
          arrival[w][b] = arrival[w][b] | barrier_lanes[w];
          waiting[w] = waiting[w] | barrier_lanes[w];
          if (((participation[w][b] & active[w]) & ~arrival[w][b]) == 0) begin
            waiting[w] = waiting[w] & ~arrival[w][b];
            participation[w][b] = 0;
            arrival[w][b] = 0;
            count_arrive_release++;
          end else begin
            count_arrive_wait++;
          end
        end
        default: begin
          active[w] = active[w] & ~barrier_lanes[w];
          for (int i = 0; i < BARRIERS; i++) begin
            if (arrival[w][i] != 0 && ((participation[w][i] & active[w]) & ~arrival[w][i]) == 0) begin
              waiting[w] = waiting[w] & ~arrival[w][i];
              participation[w][i] = 0;
              arrival[w][i] = 0;
              count_exit_release++;
            end else if (arrival[w][i] != 0) begin
              count_exit_no_release++;
            end
          end
        end
      endcase
      if (barrier_class[w] != CLASS_SETUP && (active[w] & ~waiting[w]) != 0) begin
        search_request[w] = 1;
        if (resolve_start_cycle == cycle)
          count_release_after_resolve++;
      end
      $sformat(text, "barrier op %0d of warp %0d ends", barrier_class[w], w);
      note(text);
    endfunction

    // ---- bench interface ----

    function bit [31:0] live_mask();
      bit [31:0] mask = 0;
      for (int w = 0; w < WARPS; w++)
        mask[w] = live[w];
      return mask;
    endfunction

    function bit [31:0] credit_word();
      bit [31:0] word = 0;
      for (int p = 0; p < PIPES; p++)
        word[4*p +: 4] = credit[p];
      return word;
    endfunction

    function bit read_register(bit [7:0] address, output bit [31:0] data);
      data = 0;
      case (address)
        8'h00: data = ID_VALUE;
        8'h01: data = {28'b0, error_bits};
        8'h02: data = throttle_reg;
        8'h03: data = sensor_cfg_reg;
        8'h04: data = sensor_reg;
        8'h05: data = live_mask();
        8'h06: data = credit_word();
        default: return 0;
      endcase
      return 1;
    endfunction

    function void write_register(bit [7:0] address, bit [31:0] data);
      case (address)
        8'h01: error_bits = error_bits & ~data[3:0];
        8'h02: throttle_reg = data & THROTTLE_MASK;
        8'h03: sensor_cfg_reg = data & SENSOR_CFG_MASK;
        default: ;
      endcase
    endfunction

    function bit idle();
      for (int w = 0; w < WARPS; w++)
        if (live[w])
          return 0;
      return !holder_valid;
    endfunction

  endclass

endpackage
