// Macro clock gate cell model for the testbench builds

`timescale 1ns / 1ps

// Sign-off brings the kit's own model of this cell; the project's own simulator runs use this one.
module ICGx4_ASAP7_75t_SL (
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
