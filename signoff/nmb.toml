include = "signoff/nmb.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/nmb.v"
def = "build/flow/results/asap7/nmb/base/6_final.def"
gds = "build/flow/results/asap7/nmb/base/6_final.gds"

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

# POWER
# Feed points on the M9 straps nearest the bumps assumed for the cluster: VDD at (25 + 50i,
# 25 + 50j) um and VSS at (50 + 50i, 25 + 50j) um, and one VDD_SNS bump over the sensor's pin.
# The lists are printed by scripts/power_sources.py from the final DEF.
[power]
sources.VDD = [["M9", 21.300, 25.000], ["M9", 82.052, 25.000], ["M9", 120.156, 25.000], ["M9", 173.624, 25.000], ["M9", 222.932, 25.000], ["M9", 273.396, 25.000], ["M9", 319.860, 25.000], ["M9", 21.300, 75.000], ["M9", 82.052, 75.000], ["M9", 120.156, 75.000], ["M9", 173.624, 75.000], ["M9", 222.932, 75.000], ["M9", 273.396, 75.000], ["M9", 319.860, 75.000], ["M9", 21.300, 125.000], ["M9", 82.052, 125.000], ["M9", 120.156, 125.000], ["M9", 173.624, 125.000], ["M9", 222.932, 125.000], ["M9", 273.396, 125.000], ["M9", 319.860, 125.000], ["M9", 21.300, 172.889], ["M9", 82.052, 172.889], ["M9", 120.156, 172.889], ["M9", 173.624, 172.889], ["M9", 222.932, 172.889], ["M9", 273.396, 172.889], ["M9", 319.860, 172.889]]
sources.VSS = [["M9", 50.460, 25.000], ["M9", 100.924, 25.000], ["M9", 147.388, 25.000], ["M9", 197.852, 25.000], ["M9", 256.676, 25.000], ["M9", 300.628, 25.000], ["M9", 344.830, 25.000], ["M9", 50.460, 75.000], ["M9", 100.924, 75.000], ["M9", 147.388, 75.000], ["M9", 197.852, 75.000], ["M9", 256.676, 75.000], ["M9", 300.628, 75.000], ["M9", 344.830, 75.000], ["M9", 50.460, 125.000], ["M9", 100.924, 125.000], ["M9", 147.388, 125.000], ["M9", 197.852, 125.000], ["M9", 256.676, 125.000], ["M9", 300.628, 125.000], ["M9", 344.830, 125.000], ["M9", 50.460, 172.889], ["M9", 100.924, 172.889], ["M9", 147.388, 172.889], ["M9", 197.852, 172.889], ["M9", 256.676, 172.889], ["M9", 300.628, 172.920], ["M9", 344.830, 172.920]]
sources.VDD_SNS = [["M9", 178.560, 88.176]]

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
