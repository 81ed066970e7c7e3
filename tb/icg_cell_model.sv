// Clock gate cell model for the testbench builds

`timescale 1ns / 1ps

// Sign-off brings the kit's own model of this cell; tools/sim.mk uses this one,
// because the kit's model relies on a primitive and timing checks.
module ICGx2_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enable_latched;

  always_latch
    if (!CLK)
      enable_latched = ENA | SE;

  assign GCLK = CLK & enable_latched;

endmodule
