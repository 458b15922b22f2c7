# Global route with repair on its parasitics, and the antenna check (openroad)

source $::env(FLOW_DIR)/asap7.tcl
source $::env(FLOW_DIR)/flow_checks.tcl
set design $::env(DESIGN)
set results $::env(RESULTS)
source $::env(SETTINGS)
source $::env(CLOSING_SETTINGS)

read_db $results/7_cts.odb
set block [ord::get_db_block]
read_libs $timing_extra_libs
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set_flow_dont_use
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_routing_layers -]
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Without -allow_congestion any overflow stops the stage.
global_route -congestion_iterations 30 -verbose \
  -congestion_report_file $results/groute_congestion.rpt
estimate_parasitics -global_routing

# The SDC takes the register nearest the mean clock arrival as the ports'
# reference, so it is read again on the routed estimate, as sign-off reads
# it on its parasitics.
read_constraints $::env(SDC_FILE)
puts "global route: before repair"
report_worst_slack -max
report_worst_slack -min

set_placement_padding -global -left $placement_padding -right $placement_padding

# repair on the routed estimate, each followed by legal placement and a
# reroute of the nets it moved
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $results/groute_congestion_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $results/groute_congestion_timing.rpt
check_placement -verbose
global_connect
check_supply_pins $block

# ASAP7's technology LEF has no antenna rules and the kit no diode, so
# any violation found here stops the stage.
set antenna_violations [check_antennas -report_file $results/groute_antennas.rpt]
if {$antenna_violations > 0} {
  error "global route: $antenna_violations antenna violations"
}

estimate_parasitics -global_routing
source $::env(FLOW_DIR)/report_timing.tcl
report_clock_skew -setup
report_clock_skew -hold
write_db $results/8_groute.odb
