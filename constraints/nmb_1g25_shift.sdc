# 1.25 GHZ GRADE, SCAN SHIFT
# Read after nmb_1g25_clock.sdc, which sets core_period: the crossings keep the functional bound of
# one core period in this mode too. In a netlist with clock gates nmb_shift_gates.sdc follows.

# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]

set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks {clk hclk}]

# MODE
# Shift mode: scan_mode hands the core reset to rst_n, scan_en opens every clock gate and selects the
# chains, and the sensor's test input stays off.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]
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
# Every port gets 40% of the 10 ns shift period on the clock of the logic behind it. rst_n counts as a
# synchronous input here, because scan_mode bypasses the reset synchronizer and the tester drives the reset.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

set core_inputs [get_ports {rst_n in_valid in_code[*] in_last scan_en scan_mode sns_test_en
                            scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
                            scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_outputs [get_ports {in_ready out_*
                             scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
                             scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# Chain 15 holds the register file's flops.
set fabric_inputs [get_ports -filter "direction == input" {ahb_* scan_in[15]}]
set fabric_outputs [get_ports -filter "direction == output" {ahb_* scan_out[15]}]
set_input_delay {*}$fabric -max 4000 $fabric_inputs
set_input_delay {*}$fabric -min 0 $fabric_inputs
set_output_delay {*}$fabric -max 4000 $fabric_outputs
set_output_delay {*}$fabric -min 0 $fabric_outputs

# CROSSINGS
# A one-bit synchronizer's first stage is named meta, a wider one's meta[N]. Either kind may be absent.
set synchronizers [get_pins -quiet {*.meta$*/D *.meta[*/D}]
set transfers [get_cells *_transfer*]
set snapshots [get_cells *_snapshot*]

# Every path between clk and hclk ends at the first stage of a two-flop synchronizer, or starts at held
# data that a synchronized handshake qualifies: *_transfer on hclk for the core, *_snapshot on clk for
# the register file. The clocks share a period here but not a source, so each path keeps the functional
# bound of one core period and has no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to $synchronizers
set_max_delay $core_period -ignore_clock_latency -from [get_clocks hclk] -to $synchronizers
set_max_delay $core_period -ignore_clock_latency -from $transfers -to [get_clocks clk]
set_max_delay $core_period -ignore_clock_latency -from $snapshots -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk] -to $synchronizers
set_false_path -hold -from [get_clocks hclk] -to $synchronizers
set_false_path -hold -from $transfers -to [get_clocks clk]
set_false_path -hold -from $snapshots -to [get_clocks hclk]
