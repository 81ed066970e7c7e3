// Convergence barriers

module wsched_barrier (
  input  logic              clk,
  input  logic              reset,
  input  logic [31:0]       pick_vector,
  input  logic [3:0]        pick_index,
  input  logic [31:0][2:0]  head_class,
  input  logic [31:0]       cancel,
  input  logic              commit_op,
  input  logic              commit_half,
  input  logic [2:0]        commit_class,
  input  logic [3:0]        commit_index,
  input  logic [31:0]       commit_mask,
  input  logic [31:0][31:0] active,
  input  logic              launch_start,
  input  logic [4:0]        launch_warp,
  output logic [31:0][31:0] waiting,
  output logic [1:0]        bank_free,
  output logic [31:0]       barrier_hold,
  output logic [31:0]       search_set
);

  logic [31:0][15:0] waiting_barriers;
  logic [31:0][15:0] setup_done;
  logic [31:0]       barrier_heads;
  logic [1:0]        reserve;
  logic              commit_barrier;

  logic [1:0]        busy;
  logic [1:0][3:0]   owner;
  logic [1:0]        setup_write;
  logic [1:0]        waiting_write;
  logic [1:0][31:0]  waiting_value;
  logic [1:0]        barrier_write;
  logic [1:0]        barrier_waits;
  logic [1:0][3:0]   barrier_index;
  logic [1:0]        search_request;

  always_comb begin
    for (int w = 0; w < 32; w++) begin
      barrier_heads[w] = (head_class[w] >= 3'd2);
    end
  end

  assign reserve[0] = |(pick_vector[15:0] & barrier_heads[15:0]);
  assign reserve[1] = |(pick_vector[31:16] & barrier_heads[31:16]);
  assign commit_barrier = commit_op && (commit_class >= 3'd2);

  for (genvar h = 0; h < 2; h++) begin : g_bar_bank
    logic        ram_enable;
    logic        ram_write;
    logic [7:0]  ram_address;
    logic [63:0] ram_write_data;
    logic [63:0] read_data;
    logic [4:0]  owner_warp;

    assign owner_warp = {1'(h), owner[h]};

    sram_sp256x64 u_bar_ram (
      .clk          (clk),
      .enable       (ram_enable),
      .write_enable (ram_write),
      .address      (ram_address),
      .write_data   (ram_write_data),
      .read_data    (read_data)
    );

    wsched_barrier_bank u_sequencer (
      .clk                    (clk),
      .reset                  (reset),
      .reserve                (reserve[h]),
      .reserve_warp           (pick_index),
      .cancel                 (cancel[16*h +: 16]),
      .commit                 (commit_barrier && (commit_half == 1'(h))),
      .commit_class           (commit_class),
      .commit_index           (commit_index),
      .commit_mask            (commit_mask),
      .owner_active           (active[owner_warp]),
      .owner_waiting          (waiting[owner_warp]),
      .owner_waiting_barriers (waiting_barriers[owner_warp]),
      .owner_setup            (setup_done[owner_warp]),
      .read_data              (read_data),
      .ram_enable             (ram_enable),
      .ram_write              (ram_write),
      .ram_address            (ram_address),
      .ram_write_data         (ram_write_data),
      .busy                   (busy[h]),
      .owner                  (owner[h]),
      .setup_write            (setup_write[h]),
      .waiting_write          (waiting_write[h]),
      .waiting_value          (waiting_value[h]),
      .barrier_write          (barrier_write[h]),
      .barrier_waits          (barrier_waits[h]),
      .barrier_index          (barrier_index[h]),
      .search_request         (search_request[h])
    );
  end

  assign bank_free = ~busy;

  // Apply each bank to its owner warp
  always_comb begin
    for (int w = 0; w < 32; w++) begin
      barrier_hold[w] = busy[w / 16] && (owner[w / 16] == 4'(w % 16));
      search_set[w]   = search_request[w / 16] && (owner[w / 16] == 4'(w % 16));
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      waiting          <= '0;
      waiting_barriers <= '0;
      setup_done       <= '0;
    end else begin
      for (int w = 0; w < 32; w++) begin
        if (launch_start && (launch_warp == 5'(w))) begin
          waiting[w]          <= 32'd0;
          waiting_barriers[w] <= 16'd0;
          setup_done[w]       <= 16'd0;
        end else if (barrier_hold[w]) begin
          if (waiting_write[w / 16]) begin
            waiting[w] <= waiting_value[w / 16];
          end
          if (barrier_write[w / 16]) begin
            waiting_barriers[w][barrier_index[w / 16]] <= barrier_waits[w / 16];
          end
          if (setup_write[w / 16]) begin
            setup_done[w][barrier_index[w / 16]]       <= 1'b1;
            waiting_barriers[w][barrier_index[w / 16]] <= 1'b0;
          end
        end
      end
    end
  end

endmodule
