# Clock tree, timing repair after it, and detailed placement (openroad)

source $::env(FLOW_DIR)/asap7.tcl
source $::env(FLOW_DIR)/flow_checks.tcl
set design $::env(DESIGN)
set results $::env(RESULTS)
source $::env(SETTINGS)
source $::env(CLOSING_SETTINGS)

read_db $results/6_scan.odb
set block [ord::get_db_block]
read_libs $timing_extra_libs
read_constraints $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set_flow_dont_use
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_routing_layers -]

# The platform's clock wire is 51 ohm/um. The tree runs on M5, at 19.
set_wire_rc -clock -layer $cts_clock_layer

# SRAM clock pins off the tree
# The tree builder gives macros a tree of their own, which clocks them
# well before their flops. The pins go back on their gated nets, which
# hang on the register tree, once the tree is built.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    error "cts: macro [$inst getName] has no connected clk pin"
  }
  lappend sram_clocks [list $pin [$pin getNet]]
  $pin disconnect
}
puts "cts: [llength $sram_clocks] SRAM clock pins held off the tree"

# SRAM clock gates beside their pins
# An ICGx1 placed among the logic drove the macro pin through a long wire
# and clocked the SRAM 70 to 120 ps after its flops, which cost thousands
# of hold buffers on the SRAM inputs. The gate is upsized and moved next to
# the pin, outside the halo.
foreach entry $sram_clocks {
  lassign $entry pin net
  set gate {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set gate [$iterm getInst]
    }
  }
  if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
    error "cts: the clock of [[$pin getInst] getName] does not come from a clock gate"
  }
  set vt [lindex [split [[$gate getMaster] getName] _] end]
  set master [[ord::get_db] findMaster ${sram_clock_gate}_ASAP7_75t_$vt]
  if {$master eq "NULL"} {
    error "cts: no master ${sram_clock_gate}_ASAP7_75t_$vt"
  }
  $gate swapMaster $master
  set box [$pin getBBox]
  set macro_box [[$pin getInst] getBBox]
  set halo [expr {round($macro_halo * [$block getDbUnitsPerMicron])}]
  if {[$box xMin] - [$macro_box xMin] < [$macro_box xMax] - [$box xMax]} {
    set x [expr {[$macro_box xMin] - $halo - [$master getWidth]}]
  } else {
    set x [expr {[$macro_box xMax] + $halo}]
  }
  set y [expr {[$box yMin] - [$master getHeight]}]
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  puts "cts: [$gate getName] is [$master getName] beside [[$pin getInst] getName]/clk"
}
set_placement_padding -global -left $placement_padding -right $placement_padding
detailed_placement

# The tree builder stops when it looks for the master of its dummy load
# (CTS-0118, CKINVDCx10), so leaves are balanced without them. Levels are
# balanced across the clock gates, which otherwise leave gated flops later
# than free ones.
clock_tree_synthesis -buf_list $cts_buffers -root_buf [lindex $cts_buffers 0] \
  -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load -balance_levels

foreach entry $sram_clocks {
  lassign $entry pin net
  $pin connect $net
}

source $::env(FLOW_DIR)/scan_order.tcl

# new buffers legal before timing
estimate_parasitics -placement
detailed_placement

# Budgets move with the tree, so the constraints are read again with the
# ports timed from the mean clock arrival.
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
estimate_parasitics -placement
puts "cts: before repair"
report_worst_slack -max
report_worst_slack -min

repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supply_pins $block

# tree figures
estimate_parasitics -placement
report_clock_skew -setup
report_clock_skew -hold
report_clock_latency
report_clock_min_period
# SRAM clock against the flops that drive its enable
foreach entry $sram_clocks {
  set inst [[lindex $entry 0] getInst]
  report_checks -path_delay min -to [get_pins [$inst getName]/ce_in] -format full_clock_expanded
}
source $::env(FLOW_DIR)/report_timing.tcl
write_db $results/7_cts.odb
