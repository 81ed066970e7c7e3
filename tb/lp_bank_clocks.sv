// PC-bank clock edge counter

`timescale 1ns / 1ps

module lp_bank_clocks;

  longint read_edges [16];
  longint write_edges [16];
  longint window_read [16];
  longint window_write [16];
  bit read_window = 0;
  bit write_window = 0;
  longint window_cycles = 0;

  initial
    for (int i = 0; i < 16; i++) begin
      read_edges[i] = 0;
      write_edges[i] = 0;
      window_read[i] = 0;
      window_write[i] = 0;
    end

  // Count rising edges at each macro clock pin of the PC banks
  for (genvar i = 0; i < 16; i++) begin : g_bank
    always @(posedge lp_bench.bench.dut.u_lanes.g_pc_bank[i].u_pc_ram.u_macro.rclk) begin
      read_edges[i]++;
      if (read_window)
        window_read[i]++;
    end

    always @(posedge lp_bench.bench.dut.u_lanes.g_pc_bank[i].u_pc_ram.u_macro.wclk) begin
      write_edges[i]++;
      if (write_window)
        window_write[i]++;
    end
  end

  always @(posedge lp_bench.bench.clk)
    if (read_window)
      window_cycles++;

  function automatic longint total(bit window, bit write);
    longint sum = 0;
    for (int i = 0; i < 16; i++)
      sum += window ? (write ? window_write[i] : window_read[i]) : (write ? write_edges[i] : read_edges[i]);
    return sum;
  endfunction

  // Name the pins that took edges in the window
  function automatic string window_pins();
    string text = "";
    for (int i = 0; i < 16; i++) begin
      if (window_read[i] != 0)
        text = {text, $sformatf(" g_pc_bank[%0d] rclk %0d", i, window_read[i])};
      if (window_write[i] != 0)
        text = {text, $sformatf(" g_pc_bank[%0d] wclk %0d", i, window_write[i])};
    end
    return text;
  endfunction

  final
    $display("pc-bank clocks: %0d read and %0d write edges over 16 banks in %0d clk edges",
             total(0, 0), total(0, 1), lp_bench.u_port_trace.clk_edges);

endmodule
