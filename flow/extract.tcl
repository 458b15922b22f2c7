# Extracted parasitics of a routed database, in a session of their own (openroad)
#
# Extraction drops the router's patches from the database it runs on, so
# the database is never written after it.

source $::env(FLOW_DIR)/asap7.tcl
read_db $::env(EXTRACT_ODB)
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
if {![file exists $::env(EXTRACT_SPEF)]} {
  error "extract: no parasitics written"
}
