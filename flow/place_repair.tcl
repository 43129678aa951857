# PLACEMENT TIMING REPAIR
# Setup repair right after detailed placement. Without it the placed slack moved by 100 ps and
# more from one netlist to the next with no change on the paths, and the tree would start from
# paths that are far off.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
