include = ["signoff/tmu.limits.toml", "signoff/tmu_power.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/tmu/synth/synth.v"
def = "build/tmu/layout/final.def"
gds = "build/tmu/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/scan_off.sdc", "constraints/tmu.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tmu_shift.sdc"]

[[macro]]
name = "fakeram7_2048x39"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "pvt_sensor"
lef = "views/pvt_sensor/pvt_sensor.lef"
lib = { slow = "views/pvt_sensor/pvt_sensor_ss.lib", typical = "views/pvt_sensor/pvt_sensor_tt.lib", fast = "views/pvt_sensor/pvt_sensor_ff.lib" }
model = ["tb/pvt_sensor_model.sv"]

[[macro]]
name = "tmu_engine"
lef = "build/engine/views/tmu_engine.lef"
gds = "build/engine/final.gds"
lib = { slow = "build/engine/views/tmu_engine_ss.lib", typical = "build/engine/views/tmu_engine_tt.lib", fast = "build/engine/views/tmu_engine_ff.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Scan ports in functional mode, where the enable is held at 0
[[timing.port]]
name = ["scan_en"]
modes = ["func"]
input_ns = [0.0, 0.0]

[[timing.port]]
name = ["scan_in[3]", "scan_out[3]"]
modes = ["func"]
input_ns = [0.0, 1.5]
output_ns = [0.0, 1.5]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.32]
output_ns = [0.0, 0.32]

# The committed feed points are the floorplan's
[[rebuilt]]
committed = "signoff/tmu_power.toml"
built = "build/tmu/layout/power_sources.toml"
