# TREE HOOK
# Where flow/cts_pre.tcl ran before the builder, its second half gives the trunk nets their rule
# here, before the constraints count port budgets from the tree.
if {[info commands ::nmb_cts::after_tree] ne ""} {
  ::nmb_cts::after_tree
}

# SCAN CHAINS BY LEAF
# NMB_SCAN_RESTITCH names the script that orders each chain again by clock leaf, once leaves exist.
if {[env_var_exists_and_non_empty NMB_SCAN_RESTITCH]} {
  source $::env(NMB_SCAN_RESTITCH)
}

# TIMING REPAIR AFTER THE TREE
# Port budgets count from the tree's mean arrival, so the constraints are read again once the
# tree exists, and setup and hold are repaired against them.
set ::clock_tree_built 1
read_sdc $::env(NMB_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement -verbose
