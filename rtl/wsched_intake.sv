// Fetch and instruction buffer

module wsched_intake (
  input  logic              clk,
  input  logic              reset,
  input  logic              dec_valid,
  input  logic [4:0]        dec_warp,
  input  logic [127:0]      dec_op,
  input  logic              launch_accept,
  input  logic [4:0]        launch_slot,
  input  logic [47:0]       launch_base,
  input  logic [31:0]       pick_vector,
  input  logic [31:0]       cancel,
  input  logic              commit_op,
  input  logic [4:0]        commit_warp,
  input  logic              commit_slot,
  input  logic              flush,
  input  logic [4:0]        flush_warp,
  input  logic [31:0]       flush_pc,
  input  logic              fetch_start,
  input  logic              fetch_stop,
  input  logic              read_enable,
  input  logic [4:0]        read_warp,
  input  logic              read_slot,
  output logic              fetch_valid,
  output logic [4:0]        fetch_warp,
  output logic [47:0]       fetch_addr,
  output logic [127:0]      op_data,
  output logic [31:0]       head_slot,
  output logic [31:0]       head_checked,
  output logic [31:0][2:0]  head_class,
  output logic [31:0][2:0]  head_pipe,
  output logic [31:0]       head_writes,
  output logic [31:0][7:0]  head_destination,
  output logic              arrival,
  output logic              arrival_slot,
  output logic [35:0]       arrival_fields,
  output logic              arrival_predecessor,
  output logic [31:0]       outstanding,
  output logic              response_error
);

  localparam logic [1:0] SLOT_EMPTY     = 2'd0;
  localparam logic [1:0] SLOT_REQUESTED = 2'd1;
  localparam logic [1:0] SLOT_STALE     = 2'd2;
  localparam logic [1:0] SLOT_FULL      = 2'd3;

  logic [31:0][1:0][1:0]  slot_state;
  logic [31:0]            request_slot;
  logic [31:0]            response_slot;
  logic [31:0]            head_pointer;
  logic [31:0]            fetch_started;
  logic [31:0][31:0]      fetch_pc;
  logic [31:0][1:0][14:0] operands;
  logic [31:0][14:0]      head_info;

  logic [31:0] candidate;
  logic [31:0] upper_candidate;
  logic [4:0]  last_winner;
  logic [4:0]  winner;
  logic        grant;
  logic [31:0] won;
  logic [31:0] responding;
  logic [31:0] flushing;
  logic [31:0] committing;
  logic [31:0] awaiting;
  logic [31:0] head_full;
  logic [31:0] check;

  logic        fetch_stage_valid;
  logic [4:0]  fetch_stage_warp;
  logic [31:0] fetch_stage_pc;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] context_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [31:0] winner_pc;
  logic [31:0] winner_pc_next;

  logic        response_fill;
  logic        dec_response_slot;
  logic [14:0] dec_operands;
  logic [8:0]  older_operands;
  logic [2:0]  dec_class;
  logic [2:0]  dec_pipe;
  logic        dec_south;

  // Decode the fields that stay in flops
  assign dec_class = (dec_op[2:0] > 3'd4) ? 3'd0 : dec_op[2:0];
  assign dec_pipe  = (dec_op[5:3] > 3'd5) ? 3'd5 : dec_op[5:3];
  assign dec_south = (dec_class == 3'd0) || (dec_class == 3'd1);

  assign dec_operands = {dec_class, dec_pipe, dec_op[6] && dec_south, dec_op[14:7]};

  assign arrival_fields = {dec_op[6] && dec_south,
                           dec_op[14:7],
                           dec_op[33] && dec_south,
                           dec_op[41:34],
                           dec_op[24] && dec_south,
                           dec_op[32:25],
                           dec_op[15] && dec_south,
                           dec_op[23:16]};

  // Decode per-warp events
  always_comb begin
    for (int w = 0; w < 32; w++) begin
      responding[w] = dec_valid && (dec_warp == 5'(w));
      flushing[w]   = flush && (flush_warp == 5'(w));
      committing[w] = commit_op && (commit_warp == 5'(w));
      awaiting[w]   = (slot_state[w][response_slot[w]] == SLOT_REQUESTED) ||
                      (slot_state[w][response_slot[w]] == SLOT_STALE);
      outstanding[w] = (slot_state[w][0] == SLOT_REQUESTED) || (slot_state[w][0] == SLOT_STALE) ||
                       (slot_state[w][1] == SLOT_REQUESTED) || (slot_state[w][1] == SLOT_STALE);
      candidate[w]  = fetch_started[w] && (slot_state[w][request_slot[w]] == SLOT_EMPTY);
    end
  end

  // Arbitrate fetch round robin
  assign upper_candidate = candidate & ~((32'd2 << last_winner) - 32'd1);
  assign grant           = |candidate;

  always_comb begin
    winner = 5'd0;
    if (upper_candidate != 32'd0) begin
      for (int w = 31; w >= 0; w--) begin
        if (upper_candidate[w]) begin
          winner = 5'(w);
        end
      end
    end else begin
      for (int w = 31; w >= 0; w--) begin
        if (candidate[w]) begin
          winner = 5'(w);
        end
      end
    end
  end

  always_comb begin
    for (int w = 0; w < 32; w++) begin
      won[w] = grant && (winner == 5'(w));
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      last_winner <= 5'd31;
    end else if (grant) begin
      last_winner <= winner;
    end
  end

  // Read the code base while the request is registered
  sram_rf64x64 u_ctxa_ram (
    .clk           (clk),
    .read_enable   (grant),
    .read_address  ({1'b0, winner}),
    .read_data     (context_data),
    .write_enable  (launch_accept),
    .write_address ({1'b0, launch_slot}),
    .write_data    ({16'd0, launch_base})
  );

  assign winner_pc      = fetch_pc[winner];
  assign winner_pc_next = winner_pc + 32'd1;

  always_ff @(posedge clk) begin
    if (reset) begin
      fetch_stage_valid <= 1'b0;
    end else begin
      fetch_stage_valid <= grant;
    end
  end

  always_ff @(posedge clk) begin
    if (grant) begin
      fetch_stage_warp <= winner;
      fetch_stage_pc   <= winner_pc;
    end
  end

  // Form the fetch request
  always_ff @(posedge clk) begin
    if (reset) begin
      fetch_valid <= 1'b0;
    end else begin
      fetch_valid <= fetch_stage_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      fetch_warp <= 5'd0;
      fetch_addr <= 48'd0;
    end else if (fetch_stage_valid) begin
      fetch_warp <= fetch_stage_warp;
      fetch_addr <= context_data[47:0] + {12'd0, fetch_stage_pc, 4'd0};
    end
  end

  // Fill the oldest outstanding slot
  assign dec_response_slot = response_slot[dec_warp];
  assign response_fill     = dec_valid && (slot_state[dec_warp][dec_response_slot] == SLOT_REQUESTED);
  assign response_error    = dec_valid && !awaiting[dec_warp];
  assign arrival           = response_fill;
  assign arrival_slot      = dec_response_slot;

  // Note whether the op depends on the older op in the other slot
  assign older_operands = operands[dec_warp][!dec_response_slot][8:0];

  assign arrival_predecessor = (slot_state[dec_warp][!dec_response_slot] == SLOT_FULL) && older_operands[8] && (
                                 (arrival_fields[8] && (arrival_fields[7:0] == older_operands[7:0])) ||
                                 (arrival_fields[17] && (arrival_fields[16:9] == older_operands[7:0])) ||
                                 (arrival_fields[26] && (arrival_fields[25:18] == older_operands[7:0])) ||
                                 (arrival_fields[35] && (arrival_fields[34:27] == older_operands[7:0])));

  sram_rf64x64 u_ib_ram_lo (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  ({read_warp, read_slot}),
    .read_data     (op_data[63:0]),
    .write_enable  (response_fill),
    .write_address ({dec_warp, dec_response_slot}),
    .write_data    (dec_op[63:0])
  );

  sram_rf64x64 u_ib_ram_hi (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  ({read_warp, read_slot}),
    .read_data     (op_data[127:64]),
    .write_enable  (response_fill),
    .write_address ({dec_warp, dec_response_slot}),
    .write_data    (dec_op[127:64])
  );

  always_ff @(posedge clk) begin
    for (int w = 0; w < 32; w++) begin
      for (int s = 0; s < 2; s++) begin
        if (response_fill && (dec_warp == 5'(w)) && (dec_response_slot == 1'(s))) begin
          operands[w][s] <= dec_operands;
        end
      end
    end
  end

  // Advance slot states
  always_ff @(posedge clk) begin
    if (reset) begin
      slot_state    <= '0;
      request_slot  <= '0;
      response_slot <= '0;
    end else begin
      for (int w = 0; w < 32; w++) begin
        for (int s = 0; s < 2; s++) begin
          case (slot_state[w][s])
            SLOT_EMPTY: begin
              if (won[w] && (request_slot[w] == 1'(s))) begin
                slot_state[w][s] <= flushing[w] ? SLOT_STALE : SLOT_REQUESTED;
              end
            end
            SLOT_REQUESTED: begin
              if (responding[w] && (response_slot[w] == 1'(s))) begin
                slot_state[w][s] <= flushing[w] ? SLOT_EMPTY : SLOT_FULL;
              end else if (flushing[w]) begin
                slot_state[w][s] <= SLOT_STALE;
              end
            end
            SLOT_STALE: begin
              if (responding[w] && (response_slot[w] == 1'(s))) begin
                slot_state[w][s] <= SLOT_EMPTY;
              end
            end
            default: begin
              if (flushing[w] || (committing[w] && (commit_slot == 1'(s)))) begin
                slot_state[w][s] <= SLOT_EMPTY;
              end
            end
          endcase
        end
        if (won[w]) begin
          request_slot[w] <= !request_slot[w];
        end
        if (responding[w] && awaiting[w]) begin
          response_slot[w] <= !response_slot[w];
        end
      end
    end
  end

  // Track the head and its check
  always_comb begin
    for (int w = 0; w < 32; w++) begin
      head_full[w] = (slot_state[w][head_pointer[w]] == SLOT_FULL);
      check[w]     = head_full[w] && !head_checked[w];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      head_pointer <= '0;
      head_checked <= '0;
    end else begin
      for (int w = 0; w < 32; w++) begin
        if (flushing[w]) begin
          head_pointer[w] <= request_slot[w] ^ won[w];
        end else if (pick_vector[w] || cancel[w]) begin
          head_pointer[w] <= !head_pointer[w];
        end
        if (flushing[w] || pick_vector[w] || cancel[w]) begin
          head_checked[w] <= 1'b0;
        end else if (check[w]) begin
          head_checked[w] <= 1'b1;
        end
      end
    end
  end

  // Step the fetch PC
  always_ff @(posedge clk) begin
    for (int w = 0; w < 32; w++) begin
      if (flushing[w]) begin
        fetch_pc[w] <= flush_pc;
      end else if (won[w]) begin
        fetch_pc[w] <= winner_pc_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      fetch_started <= '0;
    end else begin
      for (int w = 0; w < 32; w++) begin
        if (fetch_stop && (flush_warp == 5'(w))) begin
          fetch_started[w] <= 1'b0;
        end else if (fetch_start && (flush_warp == 5'(w))) begin
          fetch_started[w] <= 1'b1;
        end
      end
    end
  end

  // Hold the fields of a checked head
  always_ff @(posedge clk) begin
    for (int w = 0; w < 32; w++) begin
      if (check[w]) begin
        head_info[w] <= operands[w][head_pointer[w]];
      end
    end
  end

  always_comb begin
    for (int w = 0; w < 32; w++) begin
      head_class[w]       = head_info[w][14:12];
      head_pipe[w]        = head_info[w][11:9];
      head_writes[w]      = head_info[w][8];
      head_destination[w] = head_info[w][7:0];
    end
  end

  assign head_slot = head_pointer;

endmodule
