# 1.25 GHZ GRADE, FUNCTIONAL MODE
# Read after nmb_1g25_clock.sdc, which sets core_period. The neighbours' port budgets are their own
# path times and stay those of the 1.125 GHz grade; the test ports get 40% of the core period, and
# crossings and rst_n are bounded to one core period.

# CLOCKS
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name hclk -period 2500 [get_ports hclk]

set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks {clk hclk}]

# MODE
# Functional mode keeps scan, the reset bypass and the sensor's test input off.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports sns_test_en]

# DRIVERS AND LOADS
# sns_atb is the sensor's analog test bus and gets neither.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports -filter "direction == input"]
set_load 5 [get_ports -filter "direction != bidirect"]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAMs have a typical view only, and the sensor's three views carry one set of figures, so both
# take twice the derate.
set typical_only [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32 */droop_thermal_sensor}]
set_timing_derate -early -cell_delay 0.90 $typical_only
set_timing_derate -late -cell_delay 1.10 $typical_only

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# West, voxelizer stream
set_input_delay {*}$core -max 400 [get_ports {in_valid in_code[*] in_last}]
set_input_delay {*}$core -min 0 [get_ports {in_valid in_code[*] in_last}]
set_output_delay {*}$core -max 400 [get_ports in_ready]
set_output_delay {*}$core -min 0 [get_ports in_ready]

# East, pair bus and tile credit
set_output_delay {*}$core -max 356 [get_ports out_*]
set_output_delay {*}$core -min 0 [get_ports out_*]

# North, AHB-Lite
set_input_delay {*}$fabric -max 1250 [get_ports -filter "direction == input" ahb_*]
set_input_delay {*}$fabric -min 0 [get_ports -filter "direction == input" ahb_*]
set_output_delay {*}$fabric -max 1250 [get_ports -filter "direction == output" ahb_*]
set_output_delay {*}$fabric -min 0 [get_ports -filter "direction == output" ahb_*]

# South, test ports at 40% of their clock: 320 ps on clk
set_input_delay {*}$core -max 320 [get_ports {scan_en scan_mode sns_test_en}]
set_input_delay {*}$core -min 0 [get_ports {scan_en scan_mode sns_test_en}]

# Chains 0 to 14 hold the core's flops and chain 15 the register file's, so chain 15 is timed on hclk.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
                             scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
                              scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core -max 320 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 320 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$fabric -max 1000 [get_ports scan_in[15]]
set_input_delay {*}$fabric -min 0 [get_ports scan_in[15]]
set_output_delay {*}$fabric -max 1000 [get_ports scan_out[15]]
set_output_delay {*}$fabric -min 0 [get_ports scan_out[15]]

# CROSSINGS
# A one-bit synchronizer's first stage is named meta, a wider one's meta[N]. Either kind may be absent.
set synchronizers [get_pins -quiet {*.meta$*/D *.meta[*/D}]
set transfers [get_cells *_transfer*]
set snapshots [get_cells *_snapshot*]

# Every path between clk and hclk ends at the first stage of a two-flop synchronizer, or starts at held
# data that a synchronized handshake qualifies: *_transfer on hclk for the core, *_snapshot on clk for
# the register file. Each is bounded to one core period, clock latency aside, and has no hold check,
# because the two clocks have no phase relation.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to $synchronizers
set_max_delay $core_period -ignore_clock_latency -from [get_clocks hclk] -to $synchronizers
set_max_delay $core_period -ignore_clock_latency -from $transfers -to [get_clocks clk]
set_max_delay $core_period -ignore_clock_latency -from $snapshots -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk] -to $synchronizers
set_false_path -hold -from [get_clocks hclk] -to $synchronizers
set_false_path -hold -from $transfers -to [get_clocks clk]
set_false_path -hold -from $snapshots -to [get_clocks hclk]

# RESET
# rst_n is asynchronous. It asserts the reset synchronizer at once and gates in_ready, out_valid and the
# credit, so it is bounded to one core period and has no hold check. nmb_1g25_reset.sdc times that
# gating through the synchronizer's clears.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
