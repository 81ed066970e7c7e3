// Port trace recorder

`timescale 1ns / 1ps

module lp_port_trace;

  int handle = 0;
  string path;
  string last_values = "";
  longint clk_edges = 0;
  longint ring_edges = 0;
  longint lines = 0;

  // Open the trace named by +lp_trace=FILE; without it nothing is written
  initial begin
    if ($value$plusargs("lp_trace=%s", path)) begin
      handle = $fopen(path, "w");
      if (handle == 0) begin
        wsched_tb_pkg::fail($sformatf("cannot write the port trace %s", path));
      end else begin
        $fdisplay(handle, "# port trace of wsched, one line each time a port changes, sampled at both edges of clk and ring_clk");
        $fdisplay(handle, "# time_ps clk_edge ring_edge scan_out dec_ready launch_ready fetch_valid fetch_warp fetch_addr iss_valid iss_op iss_mask iss_pc iss_warp ring_out_data ring_out_frame");
      end
    end
  end

  function automatic string port_values();
    return $sformatf("%h %h %h %h %h %h %h %h %h %h %h %h %h",
                     lp_bench.bench.dut.scan_out, lp_bench.bench.dut.dec_ready, lp_bench.bench.dut.launch_ready,
                     lp_bench.bench.dut.fetch_valid, lp_bench.bench.dut.fetch_warp, lp_bench.bench.dut.fetch_addr,
                     lp_bench.bench.dut.iss_valid, lp_bench.bench.dut.iss_op, lp_bench.bench.dut.iss_mask,
                     lp_bench.bench.dut.iss_pc, lp_bench.bench.dut.iss_warp, lp_bench.bench.dut.ring_out_data,
                     lp_bench.bench.dut.ring_out_frame);
  endfunction

  // Take the time through a variable: Verilator truncates $realtime to whole ns inside an
  // expression, which would round every trace time down to the ns
  function automatic longint time_ps();
    realtime now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  // Write the ports when they differ from the last line
  function automatic void sample();
    string values;
    if (handle == 0)
      return;
    values = port_values();
    if (values == last_values)
      return;
    last_values = values;
    lines++;
    $fdisplay(handle, "%0d %0d %0d %s", time_ps(), clk_edges, ring_edges, values);
  endfunction

  // Sample before each rising edge, as a neighbour does, and mid-cycle for asynchronous changes
  always @(posedge lp_bench.bench.clk) begin
    sample();
    clk_edges++;
  end

  always @(negedge lp_bench.bench.clk)
    sample();

  always @(posedge lp_bench.bench.ring_clk) begin
    sample();
    ring_edges++;
  end

  always @(negedge lp_bench.bench.ring_clk)
    sample();

  // Close with the run's length, so that a trace cut short differs from a whole one
  final begin
    if (handle != 0) begin
      sample();
      $fdisplay(handle, "end %0d %0d %0d %0d", time_ps(), clk_edges, ring_edges, lines);
      $fclose(handle);
    end
  end

endmodule
