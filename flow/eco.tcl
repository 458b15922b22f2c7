# Timing ECO on the routed database: threshold-voltage swaps on extracted parasitics (openroad)
#
# Cells of one size share their layout across the three Vt flavours apart
# from the implant, so a swap leaves every pin and wire in place and needs
# no new route. A repair that adds cells needs an incremental route, and
# the router's first pass over this routed partition went from 0 to
# 832,150 violations at 40%, so no such repair is made here.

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

# parasitics extracted from the routed database in a session of its own,
# since extraction drops the router's patches from the database
set spef $::env(ECO_SPEF)
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
puts "eco: before repair"
source $::env(FLOW_DIR)/report_timing.tcl

# Each net's pins with their cells' places, sizes and orientations, so that
# any change other than a Vt swap stops the stage.
proc net_signatures {block} {
  set signatures [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] {*}[$inst getLocation] [$inst getOrient] \
        [$master getWidth] [$master getHeight]]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [list [$bterm getName]]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}
set before [net_signatures $block]
set cells_before [llength [$block getInsts]]
set wired {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    lappend wired $net
  }
}

# The resizer tells the global router of every swap, which needs its
# incremental mode open, though no net is routed again.
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_iterations $eco_setup_iterations \
  -sequence vt_swap

set after [net_signatures $block]
if {[llength [$block getInsts]] != $cells_before || $after ne $before} {
  error "eco: the repair changed more than threshold voltages"
}
# The global router's incremental mode can take up the wires of a swapped
# cell's nets, which would leave them open in the GDS.
set unwired {}
foreach net $wired {
  if {[$net getWire] eq "NULL"} {
    lappend unwired [$net getName]
  }
}
if {[llength $unwired] > 0} {
  error "eco: [llength $unwired] nets lost their wires in the repair, among them [lrange $unwired 0 4]"
}
global_connect
check_supply_pins $block

puts "eco: after repair"
source $::env(FLOW_DIR)/report_timing.tcl
write_db $eco_output
