set corner $::env(HANDOFF_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ODB_FILE)

# The platform's extraction rules hold a single model, so both corners are extracted with it.
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SPEF_FILE)
