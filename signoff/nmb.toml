include = "signoff/nmb.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/nmb.v"
def = "build/flow/results/6_final.def"
gds = "build/flow/results/6_final.gds"

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["views/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["views/fakeram7_256x32.sv"]

[[macro]]
name = "droop_thermal_sensor"
lef = "views/droop_thermal_sensor.lef"
lib = { slow = "views/droop_thermal_sensor_ss.lib", typical = "views/droop_thermal_sensor_tt.lib", fast = "views/droop_thermal_sensor_ff.lib" }
model = ["views/droop_thermal_sensor_pkg.sv", "views/droop_thermal_sensor.sv"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/nmb_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nmb_shift.sdc"]

[[timing.analog_port]]
name = ["sns_atb"]
reason = "analog test bus of the sensor, wired straight to the sensor pin with no logic"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset, asserted asynchronously and released through u_reset_sync"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"
