// Macro clock pin activity

`timescale 1ns / 1ps

// Counts, for one macro clock pin, the core cycles with the pin's enable high and the
// pin's own rising edges. The enable is sampled on the core clock, because a gated pin
// has no edge in the cycles it skips. Edges after the last accepted launch are counted
// apart, so that a run shows what the pin takes once every warp is running.
module lp_activity_monitor #(
  parameter string PIN = "clk",
  parameter string ENABLE = "enable"
) (
  input logic core_clock,
  input logic launch_accept,
  input logic pin_clock,
  input logic enable
);

  longint cycles = 0;
  longint enabled = 0;
  longint edges = 0;
  longint edges_at_launch = 0;
  longint cycles_at_launch = 0;
  longint enabled_at_launch = 0;
  bit launched = 0;

  // Count core cycles and enabled cycles
  always @(posedge core_clock) begin
    cycles <= cycles + 1;
    if (enable === 1'b1)
      enabled <= enabled + 1;
    launched <= launch_accept === 1'b1;
  end

  // Take the counts after a launch edge at the falling edge, when no pin edge can race them
  always @(negedge core_clock)
    if (launched) begin
      edges_at_launch = edges;
      cycles_at_launch = cycles;
      enabled_at_launch = enabled;
    end

  // Count the pin's own edges
  always @(posedge pin_clock)
    edges <= edges + 1;

  final
    $display("ACTIVITY %m pin %s enable %s cycles %0d enabled %0d edges %0d after_launch_cycles %0d after_launch_enabled %0d after_launch_edges %0d",
             PIN, ENABLE, cycles, enabled, edges, cycles - cycles_at_launch, enabled - enabled_at_launch,
             edges - edges_at_launch);

endmodule

// Attach to every macro view and the sensor
// The core clock and the launch handshake come from the bench's own ports.
bind fakeregfile_64x64 lp_activity_monitor #(.PIN("rclk"), .ENABLE("ren_in")) u_lp_read (
  .core_clock    (wsched_tb.clk),
  .launch_accept (wsched_tb.launch_valid && wsched_tb.launch_ready),
  .pin_clock     (rclk),
  .enable        (ren_in)
);

bind fakeregfile_64x64 lp_activity_monitor #(.PIN("wclk"), .ENABLE("wen_in")) u_lp_write (
  .core_clock    (wsched_tb.clk),
  .launch_accept (wsched_tb.launch_valid && wsched_tb.launch_ready),
  .pin_clock     (wclk),
  .enable        (wen_in)
);

bind fakeram_256x64 lp_activity_monitor #(.PIN("clk"), .ENABLE("ce_in")) u_lp_access (
  .core_clock    (wsched_tb.clk),
  .launch_accept (wsched_tb.launch_valid && wsched_tb.launch_ready),
  .pin_clock     (clk),
  .enable        (ce_in)
);

bind fakeram_256x64 lp_activity_monitor #(.PIN("clk"), .ENABLE("we_in")) u_lp_store (
  .core_clock    (wsched_tb.clk),
  .launch_accept (wsched_tb.launch_valid && wsched_tb.launch_ready),
  .pin_clock     (clk),
  .enable        (ce_in && we_in)
);

bind droop_temp_sensor lp_activity_monitor #(.PIN("clk"), .ENABLE("none")) u_lp_sensor (
  .core_clock    (wsched_tb.clk),
  .launch_accept (wsched_tb.launch_valid && wsched_tb.launch_ready),
  .pin_clock     (clk),
  .enable        (1'b1)
);
