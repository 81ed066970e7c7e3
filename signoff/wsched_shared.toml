# Block settings that every level of wsched shares: macros, inserted scan ports and crossings.
# The modes and port budgets are in the file of each grade, and the bump feed points in the file
# of each outline.

# macros: own simulation models with the kit's pin names
[[macro]]
name = "fakeregfile_64x64"
model = ["views/fakeregfile_64x64_model.v"]

[[macro]]
name = "fakeram_256x64"
model = ["views/fakeram_256x64_model.v"]

# the sensor is a black box with the project's own views
[[macro]]
name = "droop_temp_sensor"
lef = "views/droop_temp_sensor.lef"
lib = { slow = "views/droop_temp_sensor_ss.lib", typical = "views/droop_temp_sensor_tt.lib", fast = "views/droop_temp_sensor_ff.lib" }
model = ["views/droop_temp_sensor_model.sv"]

# scan is added by the layout flow
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first placement"

# crossings: the ring node's four-phase handshake between clk and ring_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.request", "u_ring.u_cdc.acknowledge"]
reason = "request and acknowledge of the ring node, each through a two-flop synchronizer in the other domain"

[[crossing]]
scheme = "qualified"
from = ["u_ring.request_data", "u_ring.request_write", "u_ring.request_address"]
to = ["u_ring.u_cdc.reg_write_data", "u_ring.u_cdc.reg_write", "u_ring.u_cdc.reg_address"]
reason = "request fields are held from the request until its acknowledge and taken on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_cdc.result_status", "u_ring.u_cdc.result_data"]
to = ["u_ring.slot_status", "u_ring.slot_data"]
reason = "result fields are held until the request drops and taken on the synchronized acknowledge"

# crossings: resets, asserted at once and released through their synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.stage_one", "u_core_reset.stage_two"]
reason = "core reset synchronizer, asynchronous assertion and two-flop release"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring.u_ring_reset_sync.stage_one", "u_ring.u_ring_reset_sync.stage_two"]
reason = "ring reset synchronizer, asynchronous assertion and two-flop release"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.stage_two"]
reason = "the core's synchronized reset reaches the ring domain through its own two-flop synchronizer"
