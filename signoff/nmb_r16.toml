include = "signoff/nmb_1g25.limits.toml"
design = "design_r16.json"
patience = 3

[files]
synth = "build/r16/synth/nmb.v"
def = "build/r16/flow/results/asap7/nmb/base/final.def"
gds = "build/r16/flow/results/asap7/nmb/base/6_final.gds"

# RELEASE 1.6 AT 1.25 GHZ
# The 1.5 function with STATUS[0] ordered after the status snapshot, in a new layout that closes
# hold through the sensor's outputs from their earliest change (specification, section Release
# 1.6). It is signed off here as the 1.25 GHz grade and in signoff/nmb_r16_889.toml as the
# 1.125 GHz grade. Ports, pins, their order and the outline are those of 1.4 and 1.5, which make
# own-checks-r16 holds by comparing the abstract with 1.4's committed abstract, byte for byte;
# placement, the tree and the netlist, spares in, change.

# Goals of 1.4, the drop kept 0.2 points under the limit for the next metal-only change.
[[goal]]
figure = "power_mw"
max = 70.0

[[goal]]
figure = "ir_drop_pct"
max = 2.8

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
# The shared abstract and this grade's views, written by make handoff-1.6 from this layout; every
# run holds the committed copies to the ones just built.
[[rebuilt]]
committed = "views/1.6/nmb.lef"
built = "build/handoff-1.6/nmb.lef"

[[rebuilt]]
committed = "views/1.6/nmb_*.lib"
built = "build/handoff-1.6/nmb_*.lib"

[[rebuilt]]
committed = "views/1.6/nmb_*.sdc"
built = "build/handoff-1.6/nmb_*.sdc"

# MODES
# Each mode reads the grade's core period first. In func the third file times rst_n's gating of the
# ports through the reset synchronizer's clears.
[[mode]]
name = "func"
sdc = ["constraints/nmb_1g25_clock.sdc", "constraints/nmb_1g25_func.sdc", "constraints/nmb_1g25_reset.sdc"]

# The third file keeps the flops behind clock gates timed in shift.
[[mode]]
name = "shift"
sdc = ["constraints/nmb_1g25_clock.sdc", "constraints/nmb_1g25_shift.sdc", "constraints/nmb_shift_gates.sdc"]

[[timing.analog_port]]
name = ["sns_atb"]
reason = "analog test bus of the sensor, wired straight to the sensor pin with no logic"

# CROSSINGS
# Every clock gate's test enable hangs on a branch of scan_en that reaches no flop, so the shift
# constraints' hold of the gates' test enables at 0 leaves every flop's scan enable at 1, and shift
# needs no entry of its own.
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

# FAULTS
# STATUS[0] without the wait for a fresh snapshot, as in 1.5: the bench's stop run must fail.
[[fault]]
name = "status_zero_unordered"
build = "sed -i 's/config_applied & status_fresh}/config_applied}/' build/r16/src/rtl/nmb_ahb_registers.sv"
fails = "bench"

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
