// Droop and temperature sensor, ports only

module droop_temp_sensor (
  input  wire        clk,
  input  wire [11:0] cfg,
  output wire [5:0]  droop,
  output wire        alarm,
  output wire [9:0]  temp
);
endmodule
