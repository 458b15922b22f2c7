# Detailed route (openroad)

source $::env(FLOW_DIR)/asap7.tcl
set design $::env(DESIGN)
set results $::env(RESULTS)
source $::env(SETTINGS)
source $::env(CLOSING_SETTINGS)

read_db $results/8_groute.odb
if {![grt::have_routes]} {
  error "detailed route: 8_groute.odb holds no global route"
}

# make can stop the router after an earlier iteration (ROUTE_END_ITERATION)
if {[info exists ::env(ROUTE_END_ITERATION)] && $::env(ROUTE_END_ITERATION) ne ""} {
  set route_end_iteration $::env(ROUTE_END_ITERATION)
}

set_routing_layers -signal [join $routing_layers -] -clock [join $clock_routing_layers -]
detailed_route -output_drc $results/route_drc.rpt \
  -droute_end_iter $route_end_iteration \
  -drc_report_iter_step 5 -verbose 1

# The database is kept even with violations left, so that the views and
# timing can be read and the violations placed.
write_db $results/9_route.odb
report_design_area

set antenna_violations [check_antennas -report_file $results/route_antennas.rpt]
if {![design_is_routed]} {
  error "detailed route: unrouted nets remain"
}
if {$antenna_violations > 0} {
  error "detailed route: $antenna_violations antenna violations"
}
