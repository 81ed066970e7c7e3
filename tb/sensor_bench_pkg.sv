// Sensor values set by the testbench

`timescale 1ns / 1ps

package sensor_bench_pkg;

  bit [5:0] droop_code = 6'd10;
  bit alarm = 1'b0;
  bit [9:0] temp_code = 10'd300;

  // configuration pins as the sensor model last saw them
  logic [11:0] cfg_seen;

endpackage
