include = "signoff/nmb.limits.toml"
design = "eco/design.json"
patience = 3

[files]
synth = "build/eco1/synth/nmb.v"
def = "build/eco1/flow/results/asap7/nmb/base/final.def"
gds = "build/eco1/flow/results/asap7/nmb/base/6_final.gds"

# ECO
# The layout of release 1.0 is the start. Its ports, pins, outline, placement and clock tree stay.
[frozen]
start = "build/flow/results/asap7/nmb/base/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# The 47 new registers join the clock tree's leaves. The 61 removed gates drove only the old logic
# of the changed endpoints (clear request and transfer, ahb_hrdata bits 0 to 5 and 8 to 15), and
# nothing after the patch; the ECO's report (eco_patch.rpt) lists them.
except = [
  "u_control.droop_peak[0]$_SDFFE_PP0P_", "u_control.droop_peak[1]$_SDFFE_PP0P_", "u_control.droop_peak[2]$_SDFFE_PP0P_",
  "u_control.droop_peak[3]$_SDFFE_PP0P_", "u_control.droop_peak[4]$_SDFFE_PP0P_", "u_control.droop_peak[5]$_SDFFE_PP0P_",
  "u_control.droop_peak_temp[0]$_SDFFE_PP0P_", "u_control.droop_peak_temp[1]$_SDFFE_PP0P_", "u_control.droop_peak_temp[2]$_SDFFE_PP0P_",
  "u_control.droop_peak_temp[3]$_SDFFE_PP0P_", "u_control.droop_peak_temp[4]$_SDFFE_PP0P_", "u_control.droop_peak_temp[5]$_SDFFE_PP0P_",
  "u_control.droop_peak_temp[6]$_SDFFE_PP0P_", "u_control.droop_peak_temp[7]$_SDFFE_PP0P_", "u_control.peak_enable[0]$_SDFF_PP0_",
  "u_control.peak_enable[1]$_SDFF_PP0_", "u_regs.clear_pending[2]$_SDFF_PP0_", "u_regs.clear_transfer[2]$_DFFE_PP_",
  "u_regs.peak_clear$_SDFF_PP0_", "u_regs.status_copy[252]$_SDFFE_PP0P_", "u_regs.status_copy[253]$_SDFFE_PP0P_",
  "u_regs.status_copy[254]$_SDFFE_PP0P_", "u_regs.status_copy[255]$_SDFFE_PP0P_", "u_regs.status_copy[256]$_SDFFE_PP0P_",
  "u_regs.status_copy[257]$_SDFFE_PP0P_", "u_regs.status_copy[258]$_SDFFE_PP0P_", "u_regs.status_copy[259]$_SDFFE_PP0P_",
  "u_regs.status_copy[260]$_SDFFE_PP0P_", "u_regs.status_copy[261]$_SDFFE_PP0P_", "u_regs.status_copy[262]$_SDFFE_PP0P_",
  "u_regs.status_copy[263]$_SDFFE_PP0P_", "u_regs.status_copy[264]$_SDFFE_PP0P_", "u_regs.status_copy[265]$_SDFFE_PP0P_",
  "u_regs.status_snapshot[252]$_DFFE_PP_", "u_regs.status_snapshot[253]$_DFFE_PP_", "u_regs.status_snapshot[254]$_DFFE_PP_",
  "u_regs.status_snapshot[255]$_DFFE_PP_", "u_regs.status_snapshot[256]$_DFFE_PP_", "u_regs.status_snapshot[257]$_DFFE_PP_",
  "u_regs.status_snapshot[258]$_DFFE_PP_", "u_regs.status_snapshot[259]$_DFFE_PP_", "u_regs.status_snapshot[260]$_DFFE_PP_",
  "u_regs.status_snapshot[261]$_DFFE_PP_", "u_regs.status_snapshot[262]$_DFFE_PP_", "u_regs.status_snapshot[263]$_DFFE_PP_",
  "u_regs.status_snapshot[264]$_DFFE_PP_", "u_regs.status_snapshot[265]$_DFFE_PP_",
  "_28853_", "_28860_", "_28865_", "_28867_", "_28876_", "_28877_", "_28879_", "_28880_",
  "_28881_", "_28882_", "_28883_", "_28884_", "_28886_", "_28887_", "_28888_", "_28889_",
  "_28891_", "_28893_", "_28894_", "_28896_", "_28897_", "_28899_", "_28901_", "_28902_",
  "_28903_", "_28905_", "_28906_", "_28907_", "_28908_", "_28909_", "_28919_", "_28920_",
  "_28921_", "_28922_", "_28923_", "_28925_", "_28926_", "_28927_", "_28928_", "_28932_",
  "_28933_", "_28937_", "_28938_", "_28940_", "_28941_", "_28942_", "_28943_", "_28944_",
  "_28945_", "_28946_", "_28947_", "_28949_", "_28950_", "_28951_", "_28953_", "_28954_",
  "_28955_", "_28956_", "_43812_", "_43814_", "_46503_",
]
reason = "new registers of the droop peak and their clock leaves; gates of the replaced cones, swept as dead logic"

# Twice the estimates of the specification, section ECO 1 (release 1.1).
[[goal]]
figure = "cells_added"
max = 520

[[goal]]
figure = "nets_rerouted"
max = 800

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
# Feed points on the M9 straps nearest the bumps assumed for the cluster: a 50 um array for each
# of VDD and VSS, interleaved 25 um apart and centred on the die (7 x 4 bumps each), and one
# VDD_SNS bump over the sensor's pin. The lists are printed by scripts/power_sources.py from the
# final DEF.
[power]
sources.VDD = [["M9", 16.555, 13.020], ["M9", 67.180, 13.020], ["M9", 115.810, 13.020], ["M9", 164.108, 13.020], ["M9", 214.572, 13.020], ["M9", 261.036, 13.020], ["M9", 311.500, 13.020], ["M9", 16.555, 63.020], ["M9", 67.180, 63.020], ["M9", 115.810, 63.020], ["M9", 164.108, 63.020], ["M9", 214.572, 63.020], ["M9", 261.036, 63.020], ["M9", 311.500, 63.020], ["M9", 16.555, 113.020], ["M9", 67.180, 113.020], ["M9", 115.810, 113.020], ["M9", 164.108, 113.020], ["M9", 214.572, 113.020], ["M9", 261.036, 113.020], ["M9", 311.500, 113.020], ["M9", 16.555, 163.020], ["M9", 67.180, 163.020], ["M9", 115.810, 163.020], ["M9", 164.108, 163.020], ["M9", 214.572, 163.020], ["M9", 261.036, 163.020], ["M9", 311.500, 163.020]]
sources.VSS = [["M9", 39.535, 13.020], ["M9", 90.398, 13.020], ["M9", 139.028, 13.020], ["M9", 184.896, 13.020], ["M9", 237.458, 13.020], ["M9", 285.756, 13.020], ["M9", 334.970, 13.020], ["M9", 39.535, 63.020], ["M9", 90.398, 63.020], ["M9", 139.028, 63.020], ["M9", 184.896, 63.020], ["M9", 237.458, 63.020], ["M9", 285.756, 63.020], ["M9", 334.970, 63.020], ["M9", 39.535, 113.020], ["M9", 90.398, 113.020], ["M9", 139.028, 113.020], ["M9", 184.896, 113.020], ["M9", 237.458, 113.020], ["M9", 285.756, 113.020], ["M9", 334.970, 113.020], ["M9", 39.535, 163.020], ["M9", 90.398, 163.020], ["M9", 139.028, 163.020], ["M9", 184.896, 163.020], ["M9", 237.458, 163.020], ["M9", 285.756, 163.020], ["M9", 334.970, 163.020]]
sources.VDD_SNS = [["M9", 180.960, 88.176]]

# HAND-OFF VIEWS
# Release 1.1's views, written by make handoff-1.1 from the ECO layout; every run holds the
# committed copies to the ones just built.
[[rebuilt]]
committed = "views/1.1/nmb.lef"
built = "build/handoff-1.1/nmb.lef"

[[rebuilt]]
committed = "views/1.1/nmb_*.lib"
built = "build/handoff-1.1/nmb_*.lib"

[[rebuilt]]
committed = "views/1.1/nmb_*.sdc"
built = "build/handoff-1.1/nmb_*.sdc"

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

[[crossing]]
scheme = "synchroniser"
from = ["u_control.errors", "u_regs.clear_acknowledge", "u_regs.clear_request", "u_regs.config_acknowledge", "u_regs.config_request", "u_regs.config_valid", "u_regs.status_acknowledge", "u_regs.status_request"]
reason = "handshake requests and acknowledges and the sticky error levels, each one bit into a two-flop nmb_sync"

[[crossing]]
scheme = "reset"
from = ["u_regs.core_ready"]
reason = "core-ready level, set only by the release of the core reset, into a two-flop nmb_sync on hclk"

[[crossing]]
scheme = "qualified"
from = ["u_regs.config_transfer"]
to = ["u_regs.config_alarm_hold", "u_regs.config_enable", "u_regs.config_sensor_enable", "u_regs.config_threshold"]
reason = "configuration transfer register, loaded only while request and acknowledge are low, captured on clk under the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.clear_transfer"]
to = ["u_regs.error_clear", "u_regs.peak_clear"]
reason = "clear transfer register (errors and droop peak), held while its request is open, captured on clk under the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.status_snapshot"]
to = ["u_regs.status_copy"]
reason = "status snapshot on clk, loaded before the acknowledge rises and copied on hclk under the synchronized acknowledge"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["ahb_hreadyout", "ahb_hresp"]
reason = "the register file has zero wait states and never answers ERROR, as AHB-Lite allows"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]", "ahb_hwdata[6]", "ahb_hwdata[7]", "ahb_hwdata[9]", "ahb_hwdata[10]", "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "word addressing ignores the byte bits, NONSEQ and SEQ are taken alike, and registers use only some data bits"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"
