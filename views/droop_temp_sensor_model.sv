// Droop and temperature sensor, simulation model

`timescale 1ns / 1ps

module droop_temp_sensor (
  input  logic        clk,
  input  logic [11:0] cfg,
  output logic [5:0]  droop,
  output logic        alarm,
  output logic [9:0]  temp
);

  // launch the bench's values as a register on clk would
  always @(posedge clk) begin
    droop <= sensor_bench_pkg::droop_code;
    alarm <= sensor_bench_pkg::alarm;
    temp <= sensor_bench_pkg::temp_code;
  end

  always @(cfg)
    sensor_bench_pkg::cfg_seen = cfg;

endmodule
