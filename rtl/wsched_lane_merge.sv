// Lowest PC of two search candidates

module wsched_lane_merge #(
  parameter int LANES = 2
) (
  input  logic               low_found,
  input  logic [31:0]        low_pc,
  input  logic [LANES-1:0]   low_lanes,
  input  logic               high_found,
  input  logic [31:0]        high_pc,
  input  logic [LANES-1:0]   high_lanes,
  output logic               found,
  output logic [31:0]        pc,
  output logic [2*LANES-1:0] lanes
);

  logic low_less;
  logic same;
  logic take_low;
  logic take_high;

  // Keep both halves on equal PCs
  assign low_less  = low_pc < high_pc;
  assign same      = low_pc == high_pc;
  assign take_low  = low_found && (!high_found || low_less || same);
  assign take_high = high_found && (!low_found || !low_less);

  assign found = low_found || high_found;
  assign pc    = take_low ? low_pc : high_pc;
  assign lanes = {high_lanes & {LANES{take_high}}, low_lanes & {LANES{take_low}}};

endmodule
