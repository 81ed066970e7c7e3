// Scoreboard entries of one warp

module wsched_sb_warp #(
  parameter int SB_ENTRIES = 4
) (
  input  logic                       clk,
  input  logic                       reset,
  input  logic                       allocate,
  input  logic [7:0]                 allocate_register,
  input  logic                       commit,
  input  logic                       cancel,
  input  logic                       release0,
  input  logic [7:0]                 release0_register,
  input  logic                       release1,
  input  logic [7:0]                 release1_register,
  input  logic                       arrival,
  input  logic                       arrival_slot,
  input  logic [SB_ENTRIES-1:0]      arrival_match,
  input  logic                       arrival_predecessor,
  input  logic                       head_slot,
  output logic [SB_ENTRIES-1:0]      entry_valid,
  output logic [SB_ENTRIES-1:0][7:0] entry_register,
  output logic                       dependence_clear,
  output logic                       free_entry,
  output logic                       empty,
  output logic                       release0_hit,
  output logic                       release1_hit
);

  localparam int INDEX_BITS = $clog2(SB_ENTRIES);

  logic [1:0][SB_ENTRIES-1:0] dependence;
  logic [1:0]                 predecessor;
  logic                       reserved_valid;
  logic [INDEX_BITS-1:0]      reserved_index;

  logic [SB_ENTRIES-1:0]      release_match0;
  logic [SB_ENTRIES-1:0]      release_match1;
  logic [SB_ENTRIES-1:0]      cleared;
  logic [SB_ENTRIES-1:0]      allocated;
  logic [INDEX_BITS-1:0]      free_index;
  logic [1:0]                 arriving;
  logic [1:0]                 follows;
  logic [1:0][SB_ENTRIES-1:0] merged_mask;

  // Match releases against the entries
  always_comb begin
    for (int e = 0; e < SB_ENTRIES; e++) begin
      release_match0[e] = entry_valid[e] && release0 && (entry_register[e] == release0_register);
      release_match1[e] = entry_valid[e] && release1 && (entry_register[e] == release1_register);
      cleared[e]        = release_match0[e] || release_match1[e] ||
                          (cancel && reserved_valid && (reserved_index == INDEX_BITS'(e)));
    end
  end

  assign release0_hit = |release_match0;
  assign release1_hit = |release_match1;

  // Find the lowest free entry
  always_comb begin
    free_index = '0;
    for (int e = SB_ENTRIES - 1; e >= 0; e--) begin
      if (!entry_valid[e]) begin
        free_index = INDEX_BITS'(e);
      end
    end
    for (int e = 0; e < SB_ENTRIES; e++) begin
      allocated[e] = allocate && (free_index == INDEX_BITS'(e));
    end
  end

  // Update entries
  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= (entry_valid & ~cleared) | allocated;
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < SB_ENTRIES; e++) begin
      if (allocated[e]) begin
        entry_register[e] <= allocate_register;
      end
    end
  end

  // Track the entry of the op in flight
  always_ff @(posedge clk) begin
    if (reset) begin
      reserved_valid <= 1'b0;
      reserved_index <= '0;
    end else if (allocate) begin
      reserved_valid <= 1'b1;
      reserved_index <= free_index;
    end else if (commit || cancel) begin
      reserved_valid <= 1'b0;
    end
  end

  // Keep a dependence mask for each buffer slot. An op is compared with the
  // entries as it arrives; the entry that the older op in the other slot takes
  // at its pick is added here, because that op was not in the entries yet.
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      arriving[s]    = arrival && (arrival_slot == 1'(s));
      follows[s]     = arriving[s] ? arrival_predecessor : predecessor[s];
      merged_mask[s] = arriving[s] ? arrival_match : dependence[s];
      if (allocate && (head_slot != 1'(s)) && follows[s]) begin
        merged_mask[s] = merged_mask[s] | allocated;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      dependence  <= '0;
      predecessor <= 2'b00;
    end else begin
      for (int s = 0; s < 2; s++) begin
        dependence[s]  <= merged_mask[s] & ~cleared;
        predecessor[s] <= follows[s];
      end
    end
  end

  assign dependence_clear = (dependence[head_slot] == '0);
  assign free_entry       = !(&entry_valid);
  assign empty            = (entry_valid == '0);

endmodule
