# ipr_top routed ECO, first step: the pipes' clock balance by Vt (openroad)
#
# The feed buffers and clock gate of a pipe whose flops stand off the
# registers' mean on the extracted parasitics move to a faster or slower
# Vt (flow/pipe_clock.tcl). A swap keeps every pin and wire, so the
# database is written with the router closed and the parasitics stay
# valid. The timing ECO (eco.tcl, eco_apply.tcl) starts from its output.

source $::env(FLOW_DIR)/asap7.tcl
source $::env(FLOW_DIR)/flow_checks.tcl
source $::env(FLOW_DIR)/eco_checks.tcl
source $::env(FLOW_DIR)/pipe_clock.tcl
set design $::env(DESIGN)
set results $::env(RESULTS)
source $::env(SETTINGS)
source $::env(CLOSING_SETTINGS)
set clock_output $::env(ECO_CLOCK_OUTPUT)

read_db $results/9_route.odb
set block [ord::get_db_block]
set swaps_file [file rootname $clock_output]_swaps.txt
if {[info exists ::env(ECO_SKIP)] && $::env(ECO_SKIP) ne ""} {
  puts "eco clock: skipped (ECO_SKIP), the routed database is passed on"
  set out [open $swaps_file w]
  puts $out "# eco clock: skipped (ECO_SKIP)"
  close $out
  write_db $clock_output
  exit
}
set net_signatures_before [net_signatures $block]
set wires_before [wire_signatures $block]

read_libs $timing_extra_libs
source $platform_dir/setRC.tcl
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_SPEF)
}
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)

set pipe_latency [read_pipe_latency $pipe_abstract]
set swaps [balance_pipe_clocks_by_vt "eco clock" $block $pipe_latency $pipe_clock_route_tolerance $pipe_clock_head_radius]

if {[net_signatures $block] ne $net_signatures_before} {
  error "eco clock: the swaps moved or changed pins"
}
check_wires_kept $block $wires_before
set out [open $swaps_file w]
puts $out "# instance, master before, master after (flow/top_eco_clock.tcl on 9_route.odb)"
foreach swap $swaps {
  puts $out [join $swap " "]
}
close $out
puts "eco clock: [llength $swaps] swaps on the pipes' clock feeds"
write_db $clock_output
