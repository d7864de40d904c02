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
hold = { scan_en = 0, "u_engine*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement; the stitching also rewires the engines' scan inputs, which act only in shift and are covered by the scan flush simulation"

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

# Reserved bits of the interface
[[allow]]
what = "constant_output"
names = ["res_data[14]", "res_data[15]"]
reason = "reserved result bits, driven 0 as the interface states"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[7]", "apb_pwdata[14]", "apb_pwdata[15]",
  "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]",
  "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]",
  "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]",
  "apb_pwdata[31]", "hdr_data[116]", "hdr_data[117]", "hdr_data[118]", "hdr_data[119]",
  "hdr_data[120]", "hdr_data[121]", "hdr_data[122]", "hdr_data[123]", "hdr_data[124]",
  "hdr_data[125]", "hdr_data[126]", "hdr_data[127]", "post_data[118]", "post_data[119]",
  "post_data[120]", "post_data[121]", "post_data[122]", "post_data[123]", "post_data[124]",
  "post_data[125]", "post_data[126]", "post_data[127]"]
reason = "byte-address bits below a word, write-data bits of no register field, and the reserved request bits, which the interface says are ignored"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.acknowledge", "u_regs.request", "u_sensor.alarm"]
reason = "register handshake between the APB and core clocks, and the sensor's asynchronous alarm, each through two flops"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.clear_stage", "u_core_reset_apb.clear_stage"]
modes = ["func"]
reason = "core reset, asserted asynchronously and released through its synchronizers in both domains"

[[crossing]]
scheme = "reset"
from = ["apb_presetn"]
to = ["u_apb_reset.clear_stage"]
modes = ["func"]
reason = "APB reset, asserted asynchronously and released through its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.hold_index", "u_regs.hold_wdata", "u_regs.hold_write"]
reason = "address, write flag and data of a core-register access, held from the request until the acknowledge and read only under the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.core_rdata", "u_regs.core_refused"]
reason = "the core's answer, held from the acknowledge until the request falls and captured only under the synchronized acknowledge"

# Own checks, each seen to fail on a fault planted in the files that it reads
# A buffer placed inside the sensor halo
[[fault]]
name = "halo_cell"
build = "make -f tests/faults/faults.mk halo_cell"
command = "make check-halo"
says = "sensor_halo: 1 instances inside the halo"
needs = ["build/tmu/layout/final.odb"]

# An output net routed across the sensor on M4
[[fault]]
name = "halo_wire"
build = "make -f tests/faults/faults.mk halo_wire"
command = "make check-halo"
says = ", 1 other shapes over the sensor or halo"
needs = ["build/tmu/layout/final.odb"]

# The engine's latest sinks 120 ps later in its slow-corner clock report, which the top's report adds in
[[fault]]
name = "late_engine_branch"
build = "python3 tests/faults/late_engine_branch.py build/engine/layout/clock_ss.json"
command = "make layout-clocks"
says = "FAIL clk: skew"

# Every RVT cell of the engine made SLVT, which the four copies carry past the share
[[fault]]
name = "slvt_engine"
build = "python3 tests/faults/slvt_engine.py build/engine/layout/final.v"
command = "make check-slvt"
says = "vt_share: FAIL, SLVT"
needs = ["build/tmu/layout/final.v", "build/engine/layout/final.v"]

# One scan link between two flops of the top left open
[[fault]]
name = "cut_scan_link"
build = "python3 tests/faults/cut_scan_link.py build/tmu/layout/final.v"
command = "make check-scan-flush"
says = "bits wrong"
needs = ["build/tmu/layout/final.v", "build/engine/layout/final.v"]

# The engine's wires three times heavier, seen only by the flat timing of both levels
[[fault]]
name = "heavy_engine_wires"
build = "python3 tests/faults/heavy_engine_wires.py build/engine/layout/final.spef"
command = "make check-flat-timing"
says = "flat_timing: func SS FAIL"
needs = ["build/tmu/layout/final.v", "build/engine/layout/final.v", "build/tmu/layout/final.spef", "build/engine/layout/final.spef"]

# The valid flags of the front's request slots without reset
[[fault]]
name = "front_valid_reset"
patch = "tests/faults/front_valid_reset.patch"
command = "make check-xprop"
says = "xprop: hdr_ready is x at"

# The enable of the clock gate in front of a core register left open, so that its latch stays unknown
[[fault]]
name = "open_gate_enable"
build = "python3 tests/faults/open_gate_enable.py build/tmu/layout/final.v"
command = "make check-xprop-gates"
says = "xprop: apb_pslverr is x at"
needs = ["build/tmu/layout/final.v", "build/engine/layout/final.v"]

# A port of the routed top moved to the opposite edge
[[fault]]
name = "top_port_off_edge"
build = "python3 tests/faults/move_port.py build/tmu/layout/final.def"
command = "make layout-check-routed-files"
says = "FAIL pin sides"
needs = ["build/engine/layout/3_place.def", "build/engine/layout/final.def", "build/tmu/layout/3_place.def", "build/tmu/layout/final.def"]
