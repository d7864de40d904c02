# Match engine after a metal-only ECO
include = "signoff/engine.limits.toml"
design = "designs/engine.json"

# After a functional change, synth is the netlist synthesized from the changed RTL.
[files]
synth = "build/engine/synth/synth.v"
def = "build/engine/eco/final.def"
gds = "build/engine/eco/final.gds"

[frozen]
start = "build/engine/layout/final.def"
keep = ["base_layers", "placement", "pins", "outline", "ports", "clock_tree"]
layers = ["V5", "M6"]
reason = "a metal-only ECO rewires spares that the released layout already holds, so every cell and fill cell keeps its place, the pins, ports, outline and clock tree stay as released, and so do V5 and M6, which carry only the supply above the signal layers M2 to M5"

[[mode]]
name = "func"
sdc = ["constraints/scan_off.sdc", "constraints/engine.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/engine_shift.sdc"]

[[macro]]
name = "fakeram_256x128"

# Models of the top's macros for the bench, which tests the engine where it stands
[[macro]]
name = "fakeram7_2048x39"

[[macro]]
name = "pvt_sensor"
lef = "views/pvt_sensor/pvt_sensor.lef"
lib = { slow = "views/pvt_sensor/pvt_sensor_ss.lib", typical = "views/pvt_sensor/pvt_sensor_tt.lib", fast = "views/pvt_sensor/pvt_sensor_ff.lib" }
model = ["tb/pvt_sensor_model.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement, in the released layout that the ECO starts from"

# Boundary budgets, as derived in the constraints document
[[timing.port]]
name = ["req_*"]
modes = ["func"]
input_ns = [0.0, 0.42]

[[timing.port]]
name = ["rsp_*"]
modes = ["func"]
output_ns = [0.0, 0.76]

[[timing.port]]
name = ["rst_n", "scan_en"]
modes = ["func"]
input_ns = [0.0, 0.48]

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.533]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.533]

[[timing.port]]
name = ["*"]
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0
