# Timing ECO on the routed database: repair on extracted parasitics, then an incremental route (openroad)

source $::env(FLOW_DIR)/asap7.tcl
source $::env(FLOW_DIR)/flow_checks.tcl
set design $::env(DESIGN)
set results $::env(RESULTS)
source $::env(SETTINGS)
source $::env(CLOSING_SETTINGS)
set eco_input [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "$results/9_route.odb"}]
set eco_output [expr {[info exists ::env(ECO_OUTPUT)] ? $::env(ECO_OUTPUT) : "$results/9_eco.odb"}]

read_db $eco_input
set block [ord::get_db_block]
if {[info exists ::env(ECO_SKIP)] && $::env(ECO_SKIP) ne ""} {
  puts "eco: skipped (ECO_SKIP), the routed database is passed on unrepaired"
  write_db $eco_output
  exit
}
read_libs $timing_extra_libs
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set_flow_dont_use
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_routing_layers -]
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# extracted parasitics at both corners
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef $results/eco_input.spef
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
puts "eco: before repair"
report_worst_slack -max
report_worst_slack -min

# Each net's pins and their cells' places and masters, so that the nets
# that the repair touches can be found and rerouted.
proc net_signatures {block} {
  set signatures [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] {*}[$inst getLocation] \
        [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [list [$bterm getName]]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}
set before [net_signatures $block]
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] 1
}

# Only new and resized cells may move.
remove_fillers
global_route -start_incremental
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_iterations $eco_setup_iterations
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $cells_before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED" &&
      ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect
check_supply_pins $block

# The wires of every net whose pins changed or moved are taken up.
set after [net_signatures $block]
set changed 0
dict for {name pins} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr changed
  }
}
set added [expr {[llength [$block getInsts]] - [dict size $cells_before]}]
puts "eco: $added cells added, $changed nets to route again"
global_route -end_incremental

if {[info exists ::env(ROUTE_END_ITERATION)] && $::env(ROUTE_END_ITERATION) ne ""} {
  set route_end_iteration $::env(ROUTE_END_ITERATION)
}
detailed_route -output_drc $results/eco_drc.rpt -droute_end_iter $route_end_iteration -verbose 1
set antenna_violations [check_antennas -report_file $results/eco_antennas.rpt]
if {![design_is_routed]} {
  error "eco: unrouted nets remain"
}
if {$antenna_violations > 0} {
  error "eco: $antenna_violations antenna violations"
}

# timing after the route, on fresh extraction
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
puts "eco: after the route"
source $::env(FLOW_DIR)/report_timing.tcl
write_db $eco_output
