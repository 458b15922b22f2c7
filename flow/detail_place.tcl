# Detailed placement (openroad)

source $::env(FLOW_DIR)/asap7.tcl
source $::env(FLOW_DIR)/flow_checks.tcl
set design $::env(DESIGN)
set results $::env(RESULTS)
source $::env(SETTINGS)

read_db $results/4_gplace.odb
read_libs $timing_extra_libs
read_constraints $::env(SDC_FILE)
source $platform_dir/setRC.tcl

set_placement_padding -global -left $placement_padding -right $placement_padding
detailed_placement
optimize_mirroring
check_placement -verbose

# every cell on the rails, every strap joined
check_power_grid -net $power_net
check_power_grid -net $ground_net

estimate_parasitics -placement
source $::env(FLOW_DIR)/report_timing.tcl
write_db $results/5_place.odb
write_verilog $results/5_place.v
