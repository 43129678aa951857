# CLOCKS
# The parent's clock wires are ideal, and each block's tree comes from its model. The two clocks
# share the shift period but not a source.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]
set_propagated_clock [all_clocks]
set_clock_groups -asynchronous -group clk -group hclk

set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks {clk hclk}]

# MODE
set_case_analysis 1 [get_ports {scan_mode scan_en}]
set_case_analysis 0 [get_ports sns_test_en]

# DERATES
# The models' setup and hold arcs carry the block's 5% OCV, but their clock-to-output arcs do not, so
# those take it here. A cell-delay derate leaves the check arcs as they are.
set_timing_derate -early -cell_delay 0.95 [get_lib_cells */nmb]
set_timing_derate -late -cell_delay 1.05 [get_lib_cells */nmb]

# LOADS
set_load 5 [get_ports -filter "direction == output"]

# PORTS
# Every port has 40% of the shift period on the clock of the logic behind it, here counted from the
# clock port of the parent. rst_n is a synchronous input in this mode.
set core_inputs [get_ports {rst_n in0_valid in0_code[*] in0_last in1_valid in1_code[*] in1_last scan_en scan_mode sns_test_en
                            scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
                            scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_outputs [get_ports {in0_ready in1_ready out0_* out1_*
                             scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
                             scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay -clock clk -max 4000 $core_inputs
set_input_delay -clock clk -min 0 $core_inputs
set_output_delay -clock clk -max 4000 $core_outputs
set_output_delay -clock clk -min 0 $core_outputs

# Chain 15 holds the register file's flops.
set fabric_inputs [get_ports -filter "direction == input" {ahb_* scan_in[15]}]
set fabric_outputs [get_ports -filter "direction == output" {ahb_* scan_out[15]}]
set_input_delay -clock hclk -max 4000 $fabric_inputs
set_input_delay -clock hclk -min 0 $fabric_inputs
set_output_delay -clock hclk -max 4000 $fabric_outputs
set_output_delay -clock hclk -min 0 $fabric_outputs
