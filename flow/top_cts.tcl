# ipr_top clock trees, the pipes' clocks balanced to the abstract, timing repair (openroad)

source $::env(FLOW_DIR)/asap7.tcl
source $::env(FLOW_DIR)/flow_checks.tcl
source $::env(FLOW_DIR)/hold_branch.tcl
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
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
  -repair_clock_nets -dont_use_dummy_load -balance_levels

# leaf buffers beside their flops
# The tree can leave a leaf buffer at its branch point: one stood 80 um from
# its seven flops and gave them 128.5 ps of clock slew at TT against 60
# (top-be-10). A leaf buffer further than this from its flops' centre
# moves there, and the wire from its parent, a larger net's driver, takes
# the length.
set moved_leaves 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      set driver $inst
    } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
      lappend sinks $inst
    } else {
      set sinks {}
      break
    }
  }
  if {$driver eq "" || ![llength $sinks] || ![string match BUF* [[$driver getMaster] getName]]} {
    continue
  }
  set x 0.0
  set y 0.0
  foreach sink $sinks {
    lassign [$sink getLocation] sink_x sink_y
    set x [expr {$x + $sink_x}]
    set y [expr {$y + $sink_y}]
  }
  set x [expr {round($x / [llength $sinks])}]
  set y [expr {round($y / [llength $sinks])}]
  lassign [$driver getLocation] driver_x driver_y
  if {(abs($x - $driver_x) + abs($y - $driver_y)) / $dbu > $cts_leaf_distance} {
    $driver setLocation $x $y
    $driver setPlacementStatus PLACED
    incr moved_leaves
  }
}
puts "cts: $moved_leaves leaf buffers moved to their flops"

foreach entry $pipe_clocks {
  lassign $entry pipe pin net gate
  $pin connect $net
}
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints $::env(SDC_FILE)

# pipe clock feeds
# A pipe is clocked at its clk pin plus its own latency, which should meet
# the registers' mean. Each pipe's gate stays beside its pin and is fed
# from the trunk ahead of the tree's first branch by a chain of tree
# buffers through the spine, so that no long clock wire is left without a
# buffer and the estimate holds after routing. The registers are delayed
# on the trunk until their mean meets the latest pipe, and each earlier
# pipe gets stages at the head of its feed.
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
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

proc pin_arrival {pipe} {
  return [get_property [get_pins [$pipe getName]/clk] arrival_max_rise]
}

# Feed of one pipe: $extra stages at the tap, then one buffer every
# $pipe_clock_feed_spacing um along the way to the gate, first across the
# spine to the gate's row and then along it.
proc build_feed {pipe gate tap extra} {
  global block db dbu pipe_clock_feed_spacing cts_buffers feeds
  set name [$pipe getName]
  if {[dict exists $feeds $name]} {
    lassign [dict get $feeds $name] old_insts old_nets
    foreach inst $old_insts {
      odb::dbInst_destroy $inst
    }
    foreach net $old_nets {
      odb::dbNet_destroy $net
    }
  }
  set master [$db findMaster [lindex $cts_buffers 0]]
  lassign [[lindex [buffer_sinks $tap] 0] getLocation] x0 y0
  lassign [$gate getLocation] x1 y1
  set points {}
  for {set stage 0} {$stage < $extra} {incr stage} {
    lappend points [list $x0 $y0]
  }
  set length [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / $dbu}]
  set count [expr {int(ceil($length / $pipe_clock_feed_spacing))}]
  for {set stage 0} {$stage < $count} {incr stage} {
    set along [expr {$stage * $length / $count * $dbu}]
    set rise [expr {abs($y1 - $y0)}]
    if {$along <= $rise} {
      set x $x0
      set y [expr {$y0 + ($y1 > $y0 ? 1 : -1) * $along}]
    } else {
      set x [expr {$x0 + ($x1 > $x0 ? 1 : -1) * ($along - $rise)}]
      set y $y1
    }
    lappend points [list [expr {round($x)}] [expr {round($y)}]]
  }
  set insts {}
  set nets {}
  set upstream $tap
  set index 0
  foreach point $points {
    set buffer [odb::dbInst_create $block $master "${name}_clock_feed_$index"]
    set net [odb::dbNet_create $block "${name}_clock_feed_net_$index"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $upstream
    [$buffer findITerm Y] connect $net
    $buffer setLocation {*}$point
    $buffer setPlacementStatus PLACED
    lappend insts $buffer
    lappend nets $net
    set upstream $net
    incr index
  }
  set clock_pin [$gate findITerm CLK]
  if {[$clock_pin getNet] ne "NULL"} {
    $clock_pin disconnect
  }
  $clock_pin connect $upstream
  dict set feeds $name [list $insts $nets]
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
puts "cts: pipe clock feeds tap [$trunk getName] ahead of [$first_branch getName]"

set feeds [dict create]
set extra_stages [dict create]
foreach entry $pipe_clocks {
  lassign $entry pipe pin net gate
  build_feed $pipe $gate $trunk 0
  dict set extra_stages [$pipe getName] 0
}
global_connect
detailed_placement
estimate_parasitics -placement
set register_latency [mean_clock_arrival clk slow]
set latest 0.0
foreach entry $pipe_clocks {
  set pipe [lindex $entry 0]
  puts [format "cts: %s clk pin %.1f ps through a feed of %d buffers" [$pipe getName] [pin_arrival $pipe] \
    [llength [lindex [dict get $feeds [$pipe getName]] 0]]]
  set latest [expr {max($latest, [pin_arrival $pipe])}]
}
set shortfall [expr {$latest + $pipe_latency - $register_latency}]
puts [format "cts: registers' mean clk latency %.1f ps, latest pipe pin %.1f ps, so the registers are %.1f ps early" \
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
  detailed_placement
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

# stages at the head of each earlier pipe's feed
if {$stage_delay <= 0} {
  set stage_delay 20.0
}
foreach entry $pipe_clocks {
  lassign $entry pipe pin net gate
  set name [$pipe getName]
  for {set round 0} {$round < 4} {incr round} {
    set error [expr {$pipe_target - [pin_arrival $pipe]}]
    if {abs($error) <= $pipe_clock_tolerance} {
      break
    }
    set extra [expr {max(0, [dict get $extra_stages $name] + int(round($error / $stage_delay)))}]
    if {$extra == [dict get $extra_stages $name]} {
      break
    }
    dict set extra_stages $name $extra
    build_feed $pipe $gate $trunk $extra
    global_connect
    detailed_placement
    estimate_parasitics -placement
  }
  puts [format "cts: %s clk at %.1f ps (target %.1f) with %d stages ahead of its feed" $name [pin_arrival $pipe] \
    $pipe_target [dict get $extra_stages $name]]
}

# new buffers legal before timing
detailed_placement
estimate_parasitics -placement

# Budgets move with the tree, so the constraints are read again with the
# ports timed from the mean clock arrival. The SDC takes the register
# nearest the mean as the ports' reference, so it is read after the
# parasitics: read before them, it took a register that put the
# inverse-transform inputs 19 ps of setup better and 12 ps of hold worse
# than sign-off (top-be-10).
read_constraints $::env(SDC_FILE)
puts "cts: before repair"
report_worst_slack -max
report_worst_slack -min

write_db $results/7_cts_tree.odb

repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
repair_timing -setup -skip_buffer_removal -setup_margin $setup_margin -repair_tns 100 -max_iterations $setup_repair_iterations
mend_hold_on_branches cts_hold {
  detailed_placement
  estimate_parasitics -placement
}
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
