// Two-flop synchronizer

module sync_2ff (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic stage_one;

  // Sample the foreign signal, then give it a cycle to settle
  always_ff @(posedge clk) begin
    stage_one <= d;
    q <= stage_one;
  end

endmodule
