// Scoreboard of all warps

module wsched_scoreboard #(
  parameter int SB_ENTRIES = 4
) (
  input  logic              clk,
  input  logic              reset,
  input  logic [31:0]       pick_vector,
  input  logic [31:0]       head_writes,
  input  logic [31:0][7:0]  head_destination,
  input  logic [31:0]       head_slot,
  input  logic [31:0]       commit_op,
  input  logic [31:0]       cancel,
  input  logic [1:0]        release_valid,
  input  logic [4:0]        release_warp0,
  input  logic [4:0]        release_warp1,
  input  logic [7:0]        release_register0,
  input  logic [7:0]        release_register1,
  input  logic              arrival,
  input  logic [4:0]        arrival_warp,
  input  logic              arrival_slot,
  input  logic [35:0]       arrival_fields,
  input  logic              arrival_predecessor,
  output logic [31:0]       dependence_clear,
  output logic [31:0]       free_entry,
  output logic [31:0]       empty,
  output logic              release_error
);

  logic [31:0]                        release0_hit;
  logic [31:0]                        release1_hit;
  logic [31:0][SB_ENTRIES-1:0]        entry_valid;
  logic [31:0][SB_ENTRIES-1:0][7:0]   entry_register;
  logic [SB_ENTRIES-1:0]              arrival_valid;
  logic [SB_ENTRIES-1:0][7:0]         arrival_register;
  logic [SB_ENTRIES-1:0]              arrival_match;

  // Compare the arriving op with the entries of its warp
  assign arrival_valid    = entry_valid[arrival_warp];
  assign arrival_register = entry_register[arrival_warp];

  always_comb begin
    for (int e = 0; e < SB_ENTRIES; e++) begin
      arrival_match[e] = arrival_valid[e] && (
                           (arrival_fields[8] && (arrival_register[e] == arrival_fields[7:0])) ||
                           (arrival_fields[17] && (arrival_register[e] == arrival_fields[16:9])) ||
                           (arrival_fields[26] && (arrival_register[e] == arrival_fields[25:18])) ||
                           (arrival_fields[35] && (arrival_register[e] == arrival_fields[34:27])));
    end
  end

  for (genvar w = 0; w < 32; w++) begin : g_warp
    logic allocate;
    logic release0;
    logic release1;

    assign allocate = pick_vector[w] && head_writes[w];
    assign release0 = release_valid[0] && (release_warp0 == 5'(w));
    assign release1 = release_valid[1] && (release_warp1 == 5'(w));

    wsched_sb_warp #(
      .SB_ENTRIES (SB_ENTRIES)
    ) u_entries (
      .clk                 (clk),
      .reset               (reset),
      .allocate            (allocate),
      .allocate_register   (head_destination[w]),
      .commit              (commit_op[w]),
      .cancel              (cancel[w]),
      .release0            (release0),
      .release0_register   (release_register0),
      .release1            (release1),
      .release1_register   (release_register1),
      .arrival             (arrival && (arrival_warp == 5'(w))),
      .arrival_slot        (arrival_slot),
      .arrival_match       (arrival_match),
      .arrival_predecessor (arrival_predecessor),
      .head_slot           (head_slot[w]),
      .entry_valid         (entry_valid[w]),
      .entry_register      (entry_register[w]),
      .dependence_clear    (dependence_clear[w]),
      .free_entry          (free_entry[w]),
      .empty               (empty[w]),
      .release0_hit        (release0_hit[w]),
      .release1_hit        (release1_hit[w])
    );
  end

  // Flag releases that match no entry
  assign release_error = (release_valid[0] && !release0_hit[release_warp0]) ||
                         (release_valid[1] && !release1_hit[release_warp1]);

endmodule
