# ipr_top clock trees, the pipes' clocks balanced to the abstract, timing repair (openroad)

source $::env(FLOW_DIR)/asap7.tcl
source $::env(FLOW_DIR)/flow_checks.tcl
set design $::env(DESIGN)
set results $::env(RESULTS)
source $::env(SETTINGS)
source $::env(CLOSING_SETTINGS)

read_db $results/6_scan.odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
read_libs $timing_extra_libs
read_constraints $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set_flow_dont_use
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_routing_layers -]

# The platform's clock wire is 51 ohm/um. The tree runs on M5, at 19.
set_wire_rc -clock -layer $cts_clock_layer

# pipe latency from the abstract
# The slow view's clock tree paths give the delay from the pipe's clk pin
# to its flops. An abstract written with an ideal clock has a zero minimum
# path, and its arcs then count from the pin itself.
set library [open [string map {CORNER SS} [lindex $timing_extra_libs 0]]]
set text [read $library]
close $library
if {![regexp {pin\("clk"\)(.*?)pin\(} $text -> clock_pin_text]} {
  error "cts: no clk pin in the pipe's slow view"
}
set tree_paths {}
foreach {-> kind value} [regexp -all -inline {timing_type : (min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)} $clock_pin_text] {
  dict set tree_paths $kind $value
}
if {[dict size $tree_paths] == 2 && [dict get $tree_paths min] > 0} {
  set pipe_latency [expr {([dict get $tree_paths min] + [dict get $tree_paths max]) / 2.0}]
} else {
  set pipe_latency 0.0
}
puts [format "cts: pipe clock tree paths %s, internal latency taken as %.1f ps" $tree_paths $pipe_latency]

# pipe clock pins off the tree
# The tree builder gives macros a tree of their own and clocks them apart
# from the registers. The pipe clock gates come off too, and join the tree
# after it is built at the point that balances them.
set pipe_clocks {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {[[$inst getMaster] getName] ne "ipr_pipe"} {
    continue
  }
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  set gate {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set gate [$iterm getInst]
    }
  }
  if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
    error "cts: the clock of [$inst getName] does not come from a clock gate"
  }
  lappend pipe_clocks [list $inst $pin $net $gate [[$gate findITerm CLK] getNet]]
  $pin disconnect
  [$gate findITerm CLK] disconnect
}
puts "cts: [llength $pipe_clocks] pipe clock pins and their gates held off the tree"

# pipe clock gates and drivers beside the pins
# The gate is upsized and a large buffer after it drives the pipe's clock
# pin, both in the spine right at the pin. The driver is there for a pipe
# abstract written before the pipe's own tree, whose clock pin carries
# every flop's clock input.
set driver_master [$db findMaster $pipe_clock_driver]
set index 0
foreach entry $pipe_clocks {
  lassign $entry pipe pin net gate
  set vt [lindex [split [[$gate getMaster] getName] _] end]
  set master [$db findMaster ${pipe_clock_gate}_ASAP7_75t_$vt]
  if {$master eq "NULL"} {
    error "cts: no master ${pipe_clock_gate}_ASAP7_75t_$vt"
  }
  $gate swapMaster $master
  set box [$pin getBBox]
  set pipe_box [$pipe getBBox]
  set halo [expr {round($macro_halo * $dbu)}]
  if {[$pipe getOrient] eq "R0"} {
    set y [expr {[$pipe_box yMin] - $halo - [$master getHeight]}]
  } else {
    set y [expr {[$pipe_box yMax] + $halo}]
  }
  $gate setLocation [$box xMin] $y
  $gate setPlacementStatus PLACED

  set driver [odb::dbInst_create $block $driver_master "[$pipe getName]_clock_driver"]
  set pin_net [odb::dbNet_create $block "[$pipe getName]_clk"]
  [$driver findITerm A] connect $net
  [$driver findITerm Y] connect $pin_net
  $driver setLocation [expr {[$box xMin] + [$master getWidth]}] $y
  $driver setPlacementStatus PLACED
  lset pipe_clocks $index 2 $pin_net
  incr index
}
global_connect
detailed_placement

# The tree builder stops when it looks for the master of its dummy load
# (CTS-0118, CKINVDCx10), so leaves are balanced without them. Levels are
# balanced across the clock gates, which otherwise leave gated flops later
# than free ones.
clock_tree_synthesis -buf_list $cts_buffers -root_buf [lindex $cts_buffers 0] \
  -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load -balance_levels

foreach entry $pipe_clocks {
  lassign $entry pipe pin net gate
  $pin connect $net
}
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
estimate_parasitics -placement

# pipe clock gates on the tree
# A pipe is clocked at its clk pin plus its own latency, which should meet
# the registers' mean. Each gate first joins the trunk ahead of the tree's
# first branch, the earliest point in the spine. Where a pipe's pin is
# still later than its target there, the registers are delayed instead, by
# a chain of tree buffers on the trunk after the gates' tap. Then each gate
# moves to the trunk or tree net that brings its pin nearest the target,
# among those within the tolerance the one whose driver lies nearest, and
# its gate sits beside that driver.
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return {}
}

proc buffer_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks [$iterm getInst]
    }
  }
  return $sinks
}

proc clock_tree_nets {root} {
  set found [list $root]
  set queue [list $root]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach inst [buffer_sinks $net] {
      if {[string match BUF* [[$inst getMaster] getName]]} {
        set next [output_net $inst]
        if {$next ne "NULL"} {
          lappend found $next
          lappend queue $next
        }
      }
    }
  }
  return $found
}

proc net_arrival {net} {
  set driver [net_driver $net]
  if {$driver eq ""} {
    return 0.0
  }
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal]} {
      return [get_property [get_pins [$driver getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
    }
  }
}

proc pin_arrival {pipe} {
  return [get_property [get_pins [$pipe getName]/clk] arrival_max_rise]
}

proc place_beside {inst net} {
  set driver [net_driver $net]
  if {$driver ne ""} {
    lassign [$driver getLocation] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
}

proc join_gate {gate net} {
  set clock_pin [$gate findITerm CLK]
  if {[$clock_pin getNet] ne "NULL"} {
    $clock_pin disconnect
  }
  $clock_pin connect $net
  place_beside $gate $net
}

proc distance {net gate_home} {
  global dbu
  set driver [net_driver $net]
  if {$driver eq ""} {
    return 0.0
  }
  lassign [$driver getLocation] x y
  lassign $gate_home home_x home_y
  return [expr {(abs($x - $home_x) + abs($y - $home_y)) / $dbu}]
}

# trunk: single buffers from the port down to the first branch
set trunk [[$block findBTerm clk] getNet]
while {1} {
  set sinks [buffer_sinks $trunk]
  if {[llength $sinks] != 1 || ![string match BUF* [[[lindex $sinks 0] getMaster] getName]]} {
    error "cts: the clk trunk ends in [llength $sinks] sinks at [$trunk getName]"
  }
  set next [output_net [lindex $sinks 0]]
  if {[llength [buffer_sinks $next]] > 1} {
    break
  }
  set trunk $next
}
set first_branch [lindex [buffer_sinks $trunk] 0]
puts "cts: pipe clock gates tap [$trunk getName] ahead of [$first_branch getName]"

foreach entry $pipe_clocks {
  lassign $entry pipe pin net gate
  join_gate $gate $trunk
}
estimate_parasitics -placement
set register_latency [mean_clock_arrival clk slow]
set latest 0.0
foreach entry $pipe_clocks {
  set latest [expr {max($latest, [pin_arrival [lindex $entry 0]])}]
}
set shortfall [expr {$latest + $pipe_latency - $register_latency}]
puts [format "cts: registers' mean clk latency %.1f ps, latest pipe pin %.1f ps from the trunk, so the registers are %.1f ps early" \
  $register_latency $latest $shortfall]

# trunk delay for the registers
# One stage is measured first, and stages are added until the registers'
# mean reaches the latest pipe, since a stage adds less in a long chain.
set delay_nets {}
set delay_master [$db findMaster [lindex $cts_buffers 0]]
set branch_input [$first_branch findITerm A]
lassign [$first_branch getLocation] x y
set stage_delay 0.0
while {$shortfall > $pipe_clock_tolerance} {
  if {[llength $delay_nets] > 64} {
    error "cts: 64 trunk stages leave the registers [format %.1f $shortfall] ps early"
  }
  set stages [expr {$stage_delay > 0 ? max(1, int(ceil($shortfall / $stage_delay))) : 1}]
  for {set stage 0} {$stage < $stages} {incr stage} {
    set index [llength $delay_nets]
    set buffer [odb::dbInst_create $block $delay_master "clk_trunk_delay_$index"]
    set stage_net [odb::dbNet_create $block "clk_trunk_net_$index"]
    set upstream [$branch_input getNet]
    $branch_input disconnect
    [$buffer findITerm A] connect $upstream
    [$buffer findITerm Y] connect $stage_net
    $branch_input connect $stage_net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    $stage_net setSigType CLOCK
    lappend delay_nets $stage_net
  }
  global_connect
  estimate_parasitics -placement
  set latency_now [mean_clock_arrival clk slow]
  set stage_delay [expr {($latency_now - $register_latency) / $stages}]
  set register_latency $latency_now
  set shortfall [expr {$latest + $pipe_latency - $register_latency}]
  puts [format "cts: %d trunk stages in all, %.1f ps each, registers now %.1f ps early" \
    [llength $delay_nets] $stage_delay $shortfall]
}
set pipe_target [expr {$register_latency - $pipe_latency}]
puts [format "cts: registers' mean clk latency %.1f ps, pipe clk pin target %.1f ps" $register_latency $pipe_target]

set candidates {}
foreach net [concat [list $trunk] $delay_nets [clock_tree_nets [[$first_branch findITerm Y] getNet]]] {
  lappend candidates [list $net [net_arrival $net]]
}
foreach entry $pipe_clocks {
  lassign $entry pipe pin net gate
  set home [[net_driver $net] getLocation]
  set offset [expr {[pin_arrival $pipe] - [net_arrival $trunk]}]
  for {set round 0} {$round < 3} {incr round} {
    set best {}
    foreach candidate $candidates {
      lassign $candidate tree_net arrival
      set error [expr {abs($arrival + $offset - $pipe_target)}]
      set cost [expr {$error <= $pipe_clock_tolerance ? [distance $tree_net $home] : 1.0e6 + $error}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $tree_net $arrival]
      }
    }
    lassign $best cost tree_net arrival
    join_gate $gate $tree_net
    estimate_parasitics -placement
    set arrival_now [pin_arrival $pipe]
    set offset [expr {$arrival_now - $arrival}]
    if {abs($arrival_now - $pipe_target) <= $pipe_clock_tolerance} {
      break
    }
  }
  puts [format "cts: %s clk at %.1f ps (target %.1f) from %s on %s" [$pipe getName] $arrival_now $pipe_target \
    [$gate getName] [$tree_net getName]]
}

# new buffers legal before timing
detailed_placement

# Budgets move with the tree, so the constraints are read again with the
# ports timed from the mean clock arrival.
read_constraints $::env(SDC_FILE)
estimate_parasitics -placement
puts "cts: before repair"
report_worst_slack -max
report_worst_slack -min

write_db $results/7_cts_tree.odb

repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_iterations $setup_repair_iterations
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -max_buffer_percent $hold_buffer_percent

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
set register_latency [mean_clock_arrival clk slow]
foreach entry $pipe_clocks {
  set pipe [lindex $entry 0]
  set pin_arrival [get_property [get_pins [$pipe getName]/clk] arrival_max_rise]
  puts [format "cts: %s clk pin %.1f ps, with its own %.1f ps against the registers' mean %.1f ps" \
    [$pipe getName] $pin_arrival $pipe_latency $register_latency]
}
source $::env(FLOW_DIR)/report_timing.tcl
write_db $results/7_cts.odb
