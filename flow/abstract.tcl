# Partition abstract for the top: LEF, and Liberty for one corner (openroad)
#
# Each corner gets a session of its own, because with several loaded every
# view takes the slow clock-to-output and hides hold at the top. The SDC is
# read without driving cells, which write_timing_model would count into
# every arc.

source $::env(FLOW_DIR)/asap7.tcl
set design $::env(DESIGN)
set results $::env(RESULTS)
source $::env(SETTINGS)
set corner $::env(ABSTRACT_CORNER)
set kit_corner [dict get $corner_names $corner]
set abstract $results/abstract

set source $::env(ABSTRACT_SOURCE)
read_db $results/$source.odb
read_libs $timing_extra_libs $corner

# A placed partition has no clock tree, so its clk pin carries every flop's
# load and its arcs no internal latency. The top can balance its tree only
# against a view taken after the partition's tree.
if {$source ne "5_place"} {
  set ::clock_tree_built 1
}
source $::env(SDC_FILE)
source $platform_dir/setRC.tcl
if {$source eq "final"} {
  read_spef $results/final.spef
} else {
  estimate_parasitics -placement
}

write_timing_model -library_name ${design}_$kit_corner $abstract/${design}_$kit_corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $abstract/$design.lef
}
