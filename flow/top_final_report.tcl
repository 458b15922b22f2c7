# ipr_top routed timing of one mode and one corner from extracted parasitics (openroad)

source $::env(FLOW_DIR)/asap7.tcl
set design $::env(DESIGN)
set results $::env(RESULTS)
source $::env(SETTINGS)
set corner $::env(REPORT_CORNER)
set mode $::env(SIGNOFF_MODE)

read_db $results/final.odb
read_libs $timing_extra_libs $corner
read_spef $results/final.spef

# Ports are timed from the mean clock arrival, so the SDC follows the
# parasitics.
set ::clock_tree_built 1
source $::env(SDC_FILE)

puts "final report: $mode $corner"
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
group_path -name inputs -from [all_inputs -no_clocks]
group_path -name outputs -to [all_outputs]
foreach group {clk ring_clk inputs outputs} {
  foreach delay {max min} {
    set paths [find_timing_paths -path_delay $delay -path_group $group -group_path_count 1]
    foreach path $paths {
      puts [format "final %s %s %s %s: worst %.1f ps" $mode $corner $group \
        [dict get {max setup min hold} $delay] [get_property $path slack]]
    }
  }
}
foreach delay {max min} {
  set total 0.0
  set count 0
  foreach path [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
    set total [expr {$total + [get_property $path slack]}]
    incr count
  }
  puts [format "final %s %s %s total: %.1f ps over %d endpoints" $mode $corner [dict get {max setup min hold} $delay] $total $count]
}
report_checks -path_delay max -group_path_count 2 -format full_clock_expanded
report_checks -path_delay min -group_path_count 2 -format full_clock_expanded
report_clock_skew -setup
report_clock_skew -hold

# register latency, and each pipe's clock pin against it
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
foreach clock {clk ring_clk} {
  if {![dict exists $latencies $clock]} {
    continue
  }
  set values {}
  dict for {pin corners} [dict get $latencies $clock] {
    lappend values [expr {[lindex [dict values $corners] 0] * 1e12}]
  }
  set sorted [lsort -real $values]
  set count [llength $sorted]
  puts [format "final %s %s clock latency %s: %d registers, min %.1f, 5%% %.1f, mean %.1f, 95%% %.1f, max %.1f ps" \
    $mode $corner $clock $count [lindex $sorted 0] [lindex $sorted [expr {$count / 20}]] \
    [expr {[tcl::mathop::+ {*}$sorted] / $count}] [lindex $sorted [expr {$count * 19 / 20}]] [lindex $sorted end]]
}
# registers on port paths against their clock's mean, which sign-off
# holds within 5% of the period
if {$mode eq "func_on"} {
  source $::env(FLOW_DIR)/port_registers.tcl
  report_port_registers "final $mode $corner" [port_registers] [list $corner]
}
foreach pin [get_pins -quiet u_pipe*/clk] {
  puts [format "final %s %s clock pin %s: %.1f ps" $mode $corner [get_full_name $pin] \
    [get_property $pin arrival_max_rise]]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators

# cells and area without fill
if {$mode eq "func_on" && $corner eq "slow"} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / $dbu / $dbu}]
  set cells 0
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {![string match FILLER* [$master getName]] && ![string match DECAP* [$master getName]]} {
      set cell_area [expr {$cell_area + $area}]
      if {![string match TAPCELL* [$master getName]]} {
        incr cells
      }
    }
  }
  puts [format "final cells %d, %.0f um2 of cells, %.0f um2 of pipes, core %.0f um2" \
    $cells $cell_area $macro_area $core_area]
}
