include = "signoff/wsched.limits.toml"
design = "design.json"

[files]
synth = "build/synth/wsched.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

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

# north: fetch requests go to the same front end as dec_, so they take its budget
[[timing.port]]
name = "fetch_*"
modes = ["func"]
output_ns = [0.0, 0.530]

# scan shift: chains get 40% of the 10 ns period outside the block
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# scan shift: functional ports keep at least the tightest functional budget
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
