# ipr_top global route with repair on its parasitics, congestion map and antenna check (openroad)

source $::env(FLOW_DIR)/asap7.tcl
source $::env(FLOW_DIR)/flow_checks.tcl
source $::env(FLOW_DIR)/hold_branch.tcl
source $::env(FLOW_DIR)/hold_unbuffer.tcl
set design $::env(DESIGN)
set results $::env(RESULTS)
source $::env(SETTINGS)
source $::env(CLOSING_SETTINGS)

# Four sessions, each reading the database that the one before wrote:
#   balance   7_cts.odb to 8_balance.odb: route, balance the pipe clocks
#   repair    to 8_repair.odb: route again, repair slew, setup and hold
#   unbuffer  to 8_unbuffer.odb: route again, take out hold buffers that
#             the route left without need (flow/hold_unbuffer.tcl)
#   hold      to 8_groute.odb: route again, mend hold left under the
#             margin, antenna check and reports
# Once a balance round had changed a stage, repair_design in the same
# session stopped with EST-0104 (inconsistent parasitics state) in the
# second make signoff run (rc-2), and a fresh global route in that session
# did not clear it. After buffers taken out on the database, insert_buffer
# stopped with EST-0104 in the same way (on top-be-20's global route), so
# the unbuffer session makes no resizer call. Hold buffers taken out ahead
# of repair missed the inputs, whose window the repair session's own hold
# buffers move (top-be-20 again).
set groute_phase $::env(GROUTE_PHASE)
set phase_inputs {balance 7_cts repair 8_balance unbuffer 8_repair hold 8_unbuffer}
if {![dict exists $phase_inputs $groute_phase]} {
  error "global route: GROUTE_PHASE is $groute_phase, not one of [dict keys $phase_inputs]"
}
read_db $results/[dict get $phase_inputs $groute_phase].odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
read_libs $timing_extra_libs
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set_flow_dont_use
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_routing_layers -]
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# The obstructions below are written into the database, so the repair
# session finds them there.
if {$groute_phase eq "balance"} {
# pipes open on M7 only
# The abstract blocks M1 to M6 over the pipe's core, but leaves its margin
# free. The whole outline is blocked on those layers apart from a strip at
# the pin edge, so that no top wire runs along the pipe's own edge wiring.
set pin_strip [expr {round(0.2 * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ipr_pipe"} {
    continue
  }
  set box [$inst getBBox]
  set x0 [$box xMin]
  set x1 [$box xMax]
  if {[$inst getOrient] eq "R0"} {
    set y0 [expr {[$box yMin] + $pin_strip}]
    set y1 [$box yMax]
  } else {
    set y0 [$box yMin]
    set y1 [expr {[$box yMax] - $pin_strip}]
  }
  foreach layer_name $pipe_blocked_layers {
    odb::dbObstruction_create $block [$tech findLayer $layer_name] $x0 $y0 $x1 $y1
  }
}

# channels beside the pipes closed below M7
# Only the ring's wires leave the spine, from their north pins across the
# upper pipe row. With the channels between pipes open, the router took
# them down a channel on M3 (ring_in[15]: 154 um of M3, 611 ps of slew at
# its first buffer at SS in top-be-10). Below M7 the rows of pipes are
# closed from edge to edge, so those wires cross a pipe on M7. The edge
# channel along the north pins stays open, for the short run to a free M7
# track between the pipe grid's straps.
set spine_bottom [expr {round(($channel + $pipe_height) * $dbu)}]
set spine_top [expr {round(($channel + $pipe_height + $spine_height) * $dbu)}]
set row_height_dbu [expr {round($pipe_height * $dbu)}]
set die [$block getDieArea]
foreach layer_name $pipe_blocked_layers {
  set layer [$tech findLayer $layer_name]
  odb::dbObstruction_create $block $layer [$die xMin] [expr {$spine_bottom - $row_height_dbu}] \
    [$die xMax] [expr {$spine_bottom - $pin_strip}]
  odb::dbObstruction_create $block $layer [$die xMin] [expr {$spine_top + $pin_strip}] \
    [$die xMax] [expr {$spine_top + $row_height_dbu}]
}
}

# Without -allow_congestion any overflow stops the stage.
global_route -congestion_iterations 30 -verbose \
  -congestion_report_file $results/groute_congestion.rpt
estimate_parasitics -global_routing

# The ports' reference register is taken again on the routed estimate, as
# sign-off takes it on its parasitics.
read_constraints $::env(SDC_FILE)

# pipe clocks balanced again on the routed estimate
# The tree balances the pipes on its M5 estimate of the feeds' wires. In
# top-be-17 the routed feeds ran on M4 and M6 as the router chose, and the
# pipes' clock pins came 3 to 65 ps later than the tree had them while the
# registers' mean came 19 ps earlier; u_pipe2's flops then stood 64.6 ps
# after the registers at SS. Here the balance is measured on the global
# route at SS and FF, and moved by head stages on each feed and by trunk
# stages ahead of the registers, each change rerouted and measured again.
source $::env(FLOW_DIR)/pipe_clock.tcl
set pipe_latency [read_pipe_latency $pipe_abstract]
if {$groute_phase ne "balance"} {
  report_pipe_balance "global route $groute_phase session" [pipe_balance $block $pipe_latency $pipe_clock_head_radius]
} else {
balance_pipe_clocks_by_stages "global route" $block $pipe_latency $pipe_clock_route_tolerance \
  $pipe_clock_feed_buffer [lindex $cts_buffers 0] $pipe_clock_head_radius \
  {global_route -start_incremental} \
  {detailed_placement; global_route -end_incremental; estimate_parasitics -global_routing}
}
if {$groute_phase eq "balance"} {
  write_db $results/8_balance.odb
  exit
}

if {$groute_phase eq "unbuffer"} {
# hold buffers from the tree taken out where the route moved the window
puts "global route: before unbuffering"
report_worst_slack -max
report_worst_slack -min
# The nets are changed outside the router's incremental mode, so the
# design is routed again from the start after each round, as at the start
# of this session. The report file is named: without it the router wrote
# its report to a file named "\002" in the working folder (run rc-3).
set unbuffered [unbuffer_over_held groute_unbuffer {
  global_route -congestion_iterations 30 -verbose \
    -congestion_report_file $::env(RESULTS)/groute_congestion_unbuffer.rpt
  estimate_parasitics -global_routing
  read_constraints $::env(SDC_FILE)
}]
puts "global route: [llength $unbuffered] hold buffers taken out"
write_db $results/8_unbuffer.odb
exit
}

# The north pins' wires cross a pipe row on M7, where no buffer can stand,
# so repair leaves them whole. With repair free to buffer them, the first
# attempt of top-be-11 stopped in the reroute after repair_design with
# GRT-0232.
foreach port [get_ports {ring_in* ring_out*}] {
  set_dont_touch [get_nets [get_full_name $port]]
}
puts "global route: before $groute_phase"
report_worst_slack -max
report_worst_slack -min

if {$groute_phase eq "repair"} {
# repair on the routed estimate, each followed by legal placement and a
# reroute of the nets it moved
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $results/groute_congestion_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -skip_buffer_removal -setup_margin $setup_margin -repair_tns 100
mend_hold_on_branches groute_branch {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
}
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $results/groute_congestion_timing.rpt

estimate_parasitics -global_routing
read_constraints $::env(SDC_FILE)
write_db $results/8_repair.odb
exit
}

# hold left after repair and unbuffering, first on the branch that has
# setup to spare, then by generic repair within the setup margin. The
# detailed placer is set up first: insert_buffer legalizes each buffer
# through it, and in a session where it had not run yet that stopped with
# SIGFPE in Opendp::pointOffMacro (on top-be-20's global route).
detailed_placement
check_placement -verbose
mend_hold_on_branches groute_hold {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
}
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
read_constraints $::env(SDC_FILE)
check_placement -verbose
global_connect
check_supply_pins $block

# ASAP7's technology LEF has no antenna rules and the kit no diode, so
# repair_antennas has nothing to insert, and any violation found here
# stops the stage.
set antenna_violations [check_antennas -report_file $results/groute_antennas.rpt]
if {$antenna_violations > 0} {
  error "global route: $antenna_violations antenna violations"
}

estimate_parasitics -global_routing
source $::env(FLOW_DIR)/report_timing.tcl
report_clock_skew -setup
report_clock_skew -hold
write_db $results/8_groute.odb

# congestion map over the cells
set hidden {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
  lappend hidden -display_option [list Layers/$layer false]
}
save_image -width 1600 {*}$hidden -display_option {{Heat Maps/Routing Congestion} true} \
  $results/${design}_routed_congestion.png
