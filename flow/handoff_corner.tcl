set corner $::env(HANDOFF_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ODB_FILE)

# PARASITICS
# The platform's extraction rules hold a single model, so both corners are extracted with it.
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SPEF_FILE)
read_spef $::env(SPEF_FILE)

# CONSTRAINTS
# Read after the parasitics, so the port budgets count from the routed tree's mean arrival.
set ::clock_tree_built 1
read_sdc $::env(MODEL_SDC)
set_propagated_clock [all_clocks]

# PORT PATHS
set report $::env(REPORT_FILE)
set stream [open $report w]
foreach clock {clk hclk} {
  puts $stream [format "mean arrival %s %.2f" $clock [mean_clock_arrival $clock]]
}
close $stream
report_worst_slack -max >> $report
report_worst_slack -min >> $report

proc port_paths {title args} {
  set stream [open $::report a]
  puts $stream "\n$title"
  close $stream
  report_checks {*}$args -path_delay max -format end -group_path_count 1 >> $::report
  report_checks {*}$args -path_delay min -format end -group_path_count 1 >> $::report
}

port_paths "west inputs" -from [get_ports {in_valid in_code[*] in_last}]
port_paths "west output" -to [get_ports in_ready]
port_paths "east outputs" -to [get_ports out_*]
port_paths "north inputs" -from [get_ports -filter "direction == input" ahb_*]
port_paths "north outputs" -to [get_ports -filter "direction == output" ahb_*]
port_paths "south inputs" -from [get_ports scan_in*]
port_paths "south outputs" -to [get_ports scan_out*]
port_paths "core reset" -from [get_ports rst_n]

# MODEL
write_timing_model -library_name $::env(LIBRARY_NAME) -cell_name nmb $::env(MODEL_FILE)
