source $::env(SCRIPTS_DIR)/load.tcl
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(ECO2_DEF)
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
