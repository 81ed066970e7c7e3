// Lane-PC harness around the release testbench

`timescale 1ns / 1ps

module lp_bench;

  wsched_tb bench ();

  lp_port_trace u_port_trace ();

  lp_lane_pc_check u_lane_pc_check ();

  lp_bank_clocks u_bank_clocks ();

  lp_directed u_directed ();

endmodule
