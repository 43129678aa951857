# CLOCKS
# The parent's clock wires are ideal, and each block's tree comes from its model. core_period is
# the release's core period in ps, which the readback script sets.
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name hclk -period 2500 [get_ports hclk]
set_propagated_clock [all_clocks]
set_clock_groups -asynchronous -group clk -group hclk

set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks {clk hclk}]

# MODE
set_case_analysis 0 [get_ports {scan_mode scan_en sns_test_en}]

# DERATES
# The models' setup and hold arcs carry the block's 5% OCV, but their clock-to-output arcs do not, so
# those take it here. A cell-delay derate leaves the check arcs as they are.
set_timing_derate -early -cell_delay 0.95 [get_lib_cells */nmb]
set_timing_derate -late -cell_delay 1.05 [get_lib_cells */nmb]

# LOADS
set_load 5 [get_ports -filter "direction == output"]

# VOXELIZER STREAMS AND PAIR BUSES
# The budgets are the block's, here counted from the clock port of the parent.
set_input_delay -clock clk -max 400 [get_ports {in0_valid in0_code[*] in0_last in1_valid in1_code[*] in1_last}]
set_input_delay -clock clk -min 0 [get_ports {in0_valid in0_code[*] in0_last in1_valid in1_code[*] in1_last}]
set_output_delay -clock clk -max 400 [get_ports {in0_ready in1_ready}]
set_output_delay -clock clk -min 0 [get_ports {in0_ready in1_ready}]
set_output_delay -clock clk -max 356 [get_ports {out0_* out1_*}]
set_output_delay -clock clk -min 0 [get_ports {out0_* out1_*}]

# FABRIC
set_input_delay -clock hclk -max 1250 [get_ports -filter "direction == input" ahb_*]
set_input_delay -clock hclk -min 0 [get_ports -filter "direction == input" ahb_*]
set_output_delay -clock hclk -max 1250 [get_ports -filter "direction == output" ahb_*]
set_output_delay -clock hclk -min 0 [get_ports -filter "direction == output" ahb_*]

# TEST
# Chain 15 holds the register file's flops and is timed on hclk, the others on clk, each with 40%
# of its period.
set scan_budget [expr {round(0.4 * $core_period)}]
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
                             scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
                              scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay -clock clk -max $scan_budget $core_scan_in
set_input_delay -clock clk -min 0 $core_scan_in
set_output_delay -clock clk -max $scan_budget $core_scan_out
set_output_delay -clock clk -min 0 $core_scan_out
set_input_delay -clock hclk -max 1000 [get_ports scan_in[15]]
set_input_delay -clock hclk -min 0 [get_ports scan_in[15]]
set_output_delay -clock hclk -max 1000 [get_ports scan_out[15]]
set_output_delay -clock hclk -min 0 [get_ports scan_out[15]]

# RESET
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
