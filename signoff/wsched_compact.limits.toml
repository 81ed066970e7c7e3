# Antlia-WSCHED compact 850 MHz sign-off limits
# Release 1.5's limits, with the derivative's smaller outline in place of the frozen one and release 1.5's power kept.
kind = "block"
kit = "asap7"

# planned 48,000 cells; this ceiling is twice that
cells = 96000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"

# core clock, 850 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

# register ring clock, 200 MHz
[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.035]

# scan shift at 100 MHz on every clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# north: decoded ops
[[timing.port]]
name = "dec_*"
modes = ["func"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]

# north: fetch requests to the same front end as decoded ops
[[timing.port]]
name = "fetch_*"
modes = ["func"]
output_ns = [0.0, 0.530]

# north: warp launch
[[timing.port]]
name = "launch_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

# south: issue to the operand collectors
[[timing.port]]
name = "iss_*"
modes = ["func"]
output_ns = [0.0, 0.590]

# south: credit returns
[[timing.port]]
name = "credit_*"
modes = ["func"]
input_ns = [0.0, 0.590]

# east: writeback releases
[[timing.port]]
name = "wb_*"
modes = ["func"]
input_ns = [0.0, 0.640]

# east: branch resolution
[[timing.port]]
name = "br_*"
modes = ["func"]
input_ns = [0.0, 0.590]

# west: register ring in, on its own clock
[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 2.5]

# west: register ring out, on its own clock
[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 2.5]

# every port: driver and load
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# IR analysis: macro power assumptions
[power]
macro_mw.fakeregfile_64x64 = 2.0
macro_mw.fakeram_256x64 = 4.0
macro_mw.droop_temp_sensor = 1.5

# throughput: 27.2 G lane-ops/s
[[goal]]
figure = "bench_lane_gops"
min = 27.2

# warp select to issue port
[[goal]]
figure = "bench_max_select_to_issue_cycles"
max = 8

# sensor alarm to issue stop
[[goal]]
figure = "bench_max_alarm_to_stop_cycles"
max = 4

# outline: 3:2 at 466 rows (25,405 um2) or at most 468 rows (25,616 um2), 12% below release 1.5's 29,115 um2
[[goal]]
figure = "die_area_um2"
max = 25650.0

# power at TT on the workload: release 1.5's 78.0 mW kept, within 85 mW
[[goal]]
figure = "power_mw"
max = 85.0
