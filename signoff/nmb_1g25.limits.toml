# Heathercock-NMB, 1.25 GHz grade (800 ps), flat block in ASAP7: the specification's limits.
# The 1.125 GHz grade's limits with the core period, the crossing bound and the macros' power for
# the drop analysis moved to the faster clock. The neighbours' port budgets are their own path
# times and stay as they are.
kind = "block"
kit = "asap7"
cells = 100000                    # ceiling: twice the planned 50,000 placed cells; the design places about 35,000

[limits]
ir_drop_pct = 3                   # VDD; VDD_SNS is held to 2% by the project's own script

[routing]
top_layer = "M7"                  # signals on M1 to M7
top_supply_layer = "M9"           # supply mesh on M8 and M9

[power]
macro_mw.fakeram_256x128 = 1.34    # 1.2 mW at 1.125 GHz, scaled to 1.25 GHz and rounded up
macro_mw.fakeram7_256x32 = 0.56    # 0.5 mW at 1.125 GHz, scaled likewise
macro_mw.droop_thermal_sensor = 0.3

[timing]
max_delay_ns = 0.800              # crossings and reset inputs: one core period at most

# CLOCKS
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.800
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["hclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.075]

# PORT BUDGETS
[[timing.port]]
name = ["in_*"]                   # west, abutting voxelizer
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["out_*"]                  # east, sparse-convolution gather unit
modes = ["func"]
output_ns = [0.0, 0.356]

[[timing.port]]
name = ["ahb_*"]                  # north, fabric
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]

[[timing.port]]
name = ["*"]                      # every port in scan shift
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["scan_*", "sns_*"]        # south test ports outside shift
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# THROUGHPUT AND LATENCY
[[goal]]
figure = "bench_tile_cycles"      # first accepted code to out_tile_credit, full 2,048-voxel tile
max = 16500

[[goal]]
figure = "bench_max_lookup_latency_cycles"
max = 23

[[goal]]
figure = "lookup_latency_spread_cycles"
value = "bench_max_lookup_latency_cycles - bench_min_lookup_latency_min_cycles"
max = 0

# OUTLINE
# Fixed at RTL freeze from 53% starting utilization: core 343.44 x 171.72 um, die 352.08 x 176.04 um
[[goal]]
figure = "die_area_um2"
min = 61970
max = 61990
