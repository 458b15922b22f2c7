# Fill, final database, netlist, DEF and extracted parasitics (openroad)

source $::env(FLOW_DIR)/asap7.tcl
source $::env(FLOW_DIR)/flow_checks.tcl
set design $::env(DESIGN)
set results $::env(RESULTS)
source $::env(SETTINGS)
source $::env(CLOSING_SETTINGS)

read_db $results/9_eco.odb
set block [ord::get_db_block]

filler_placement $fill_cells
check_placement -verbose
global_connect
check_supply_pins $block
check_power_grid -net $power_net
check_power_grid -net $ground_net

# The database and the DEF are written ahead of extraction, which drops
# the router's patches.
write_db $results/final.odb
write_def $results/final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match {TAPCELL*} [$master getName]] || [string match {FILLER*} [$master getName]] ||
        [string match {DECAP*} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $results/final.v

define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/final.spef
if {![file exists $results/final.spef]} {
  error "finish: extraction wrote no parasitics"
}
