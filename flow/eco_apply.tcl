# Timing ECO on the routed database, second session: the swaps (openroad)
#
# Makes the Vt swaps of eco_swaps.txt (flow/eco.tcl) on the routed database
# by odb alone, with no global router open, then checks that every net
# keeps its pins and its wire and reports timing on the extracted
# parasitics, whose wires are unchanged.

source $::env(FLOW_DIR)/asap7.tcl
source $::env(FLOW_DIR)/flow_checks.tcl
source $::env(FLOW_DIR)/eco_checks.tcl
set design $::env(DESIGN)
set results $::env(RESULTS)
source $::env(SETTINGS)
source $::env(CLOSING_SETTINGS)
set eco_input [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "$results/9_route.odb"}]
set eco_output [expr {[info exists ::env(ECO_OUTPUT)] ? $::env(ECO_OUTPUT) : "$results/9_eco.odb"}]
set eco_swaps [expr {[info exists ::env(ECO_SWAPS)] ? $::env(ECO_SWAPS) : "$results/eco_swaps.txt"}]

read_db $eco_input
if {[info exists ::env(ECO_SKIP)] && $::env(ECO_SKIP) ne ""} {
  puts "eco_apply: skipped (ECO_SKIP), the routed database is passed on unrepaired"
  write_db $eco_output
  exit
}
set db [ord::get_db]
set block [ord::get_db_block]
set net_signatures_before [net_signatures $block]
set wires_before [wire_signatures $block]

set count 0
set in [open $eco_swaps r]
while {[gets $in line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  # names keep their backslashes, so the line is split as text
  set fields [regexp -all -inline {\S+} $line]
  if {[llength $fields] != 3} {
    error "eco_apply: unreadable line in $eco_swaps: $line"
  }
  lassign $fields name from to
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco_apply: no instance $name"
  }
  if {[[$inst getMaster] getName] ne $from} {
    error "eco_apply: $name is [[$inst getMaster] getName], not $from"
  }
  set master [$db findMaster $to]
  if {$master eq "NULL"} {
    error "eco_apply: no master $to"
  }
  if {![$inst swapMaster $master]} {
    error "eco_apply: $name could not take $to"
  }
  incr count
}
close $in
puts "eco_apply: $count swaps made"

if {[net_signatures $block] ne $net_signatures_before} {
  error "eco_apply: the swaps moved or changed pins"
}
check_wires_kept $block $wires_before
global_connect
check_supply_pins $block

read_libs $timing_extra_libs
source $platform_dir/setRC.tcl
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_SPEF)
}
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
puts "eco_apply: after repair"
source $::env(FLOW_DIR)/report_timing.tcl
write_db $eco_output
