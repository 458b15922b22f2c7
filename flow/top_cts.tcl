# ipr_top clock trees, the pipes' clocks balanced to the partition's latency, timing repair (openroad)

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
# The abstract stage writes the mean clk arrival of the partition's
# registers at each corner. The Liberty view's clock tree paths give only
# the extremes, and their midpoint (318.6 ps at SS in top-be-16) stood
# 4.7 ps short of the routed partition's mean.
set pipe_latency {}
foreach kit_corner {SS FF} {
  set latency_file $pipe_abstract/ipr_pipe_latency_$kit_corner.tcl
  if {![file exists $latency_file]} {
    error "cts: no pipe latency for $kit_corner in $latency_file"
  }
  source $latency_file
  dict set pipe_latency $kit_corner $pipe_clock_latency($kit_corner)
}
puts [format "cts: pipe internal latency %.1f ps at SS, %.1f ps at FF" \
  [dict get $pipe_latency SS] [dict get $pipe_latency FF]]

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

# pipe clock gates beside the pins
# The gate is upsized and stands in the spine right at the pipe's clock
# pin. A pipe abstract written before the pipe's own tree has every flop's
# clock input on that pin, and then a large buffer after the gate drives
# it. The routed partition's pin takes the gate alone, which saves the
# buffer's delay on every pipe.
set pin_load 0.0
foreach port [get_lib_pins */ipr_pipe/clk] {
  set pin_load [expr {max($pin_load, [get_property $port capacitance])}]
}
set use_driver [expr {$pin_load > $pipe_clock_driver_load}]
if {$use_driver} {
  puts [format "cts: pipe clk pin %.1f fF, driven by %s after its gate" $pin_load $pipe_clock_driver]
} else {
  puts [format "cts: pipe clk pin %.1f fF, driven by its gate" $pin_load]
}
set driver_master [$db findMaster $pipe_clock_driver]
set master [$db findMaster $pipe_clock_gate]
if {$master eq "NULL"} {
  error "cts: no master $pipe_clock_gate"
}
set index 0
foreach entry $pipe_clocks {
  lassign $entry pipe pin net gate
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
  if {!$use_driver} {
    incr index
    continue
  }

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

# flops far from their leaf buffer get a leaf buffer of their own
# The clustering can hang flops that stand apart on one leaf: in the first
# make signoff run (rc-1) clkbuf_leaf_29_clk_regs held seven flops over
# 115 um, and pipe_reset_n[5] read 65.7 ps of clock slew at TT against 60,
# of which a faster Vt on the leaf buffer took back 3 ps. Once the leaf
# buffer stands at its flops' centre, a flop further than the leaf distance
# from it takes a leaf buffer beside it, driven from the leaf buffer's own
# input net, so that it stays at the leaf's level of the tree.
set split_master [$db findMaster [lindex $cts_buffers 0]]
set split_leaves 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set flops {}
  set others 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      lappend flops $iterm
    } else {
      incr others
    }
  }
  if {$driver eq "" || $others > 0 || [llength $flops] < 2 || ![string match BUF* [[$driver getMaster] getName]]} {
    continue
  }
  set input_net [[$driver findITerm A] getNet]
  if {$input_net eq "NULL"} {
    continue
  }
  lassign [$driver getLocation] driver_x driver_y
  set by_distance {}
  foreach iterm $flops {
    lassign [[$iterm getInst] getLocation] x y
    lappend by_distance [list [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double($dbu)}] $iterm]
  }
  # the nearest flop stays, so that no leaf buffer is left without a load
  foreach entry [lrange [lsort -real -index 0 $by_distance] 1 end] {
    lassign $entry distance iterm
    lassign [[$iterm getInst] getLocation] x y
    if {$distance <= $cts_leaf_distance} {
      continue
    }
    set leaf [odb::dbInst_create $block $split_master "clkbuf_split_leaf_$split_leaves"]
    set leaf_net [odb::dbNet_create $block "clknet_split_leaf_$split_leaves"]
    $leaf_net setSigType CLOCK
    $iterm disconnect
    [$leaf findITerm A] connect $input_net
    [$leaf findITerm Y] connect $leaf_net
    $iterm connect $leaf_net
    $leaf setLocation $x $y
    $leaf setPlacementStatus PLACED
    puts [format "cts: %s, %.1f um from its leaf buffer %s, takes leaf buffer %s" [[$iterm getInst] getName] \
      $distance [$driver getName] [$leaf getName]]
    incr split_leaves
  }
}
puts "cts: $split_leaves flops far from their leaf buffer given a leaf buffer"

# flops on a branch net get a leaf buffer of their own
# The tree can hang a flop on a net that drives the next level's buffers:
# u_core_reset_sync's first stage stood 94.9 um from its driver so, and
# read 84 ps of clock slew at TT against 60 (signoff-top-6). A flop further
# than the leaf distance from such a net's driver gets a leaf buffer
# beside it, one level down like its neighbours.
set leaf_master [$db findMaster [lindex $cts_buffers 0]]
set own_leaves 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set buffers 0
  set flops {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      lappend flops $iterm
    } else {
      incr buffers
    }
  }
  if {$driver eq "" || $buffers == 0 || ![string match BUF* [[$driver getMaster] getName]]} {
    continue
  }
  lassign [$driver getLocation] driver_x driver_y
  foreach iterm $flops {
    lassign [[$iterm getInst] getLocation] x y
    if {(abs($x - $driver_x) + abs($y - $driver_y)) / $dbu <= $cts_leaf_distance} {
      continue
    }
    set leaf [odb::dbInst_create $block $leaf_master "clkbuf_own_leaf_$own_leaves"]
    set leaf_net [odb::dbNet_create $block "clknet_own_leaf_$own_leaves"]
    $leaf_net setSigType CLOCK
    $iterm disconnect
    [$leaf findITerm A] connect $net
    [$leaf findITerm Y] connect $leaf_net
    $iterm connect $leaf_net
    $leaf setLocation $x $y
    $leaf setPlacementStatus PLACED
    puts [format "cts: %s, %.1f um from %s, takes leaf buffer %s" [[$iterm getInst] getName] \
      [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / $dbu}] [$driver getName] [$leaf getName]]
    incr own_leaves
  }
}
puts "cts: $own_leaves flops on branch nets given a leaf buffer"

foreach entry $pipe_clocks {
  lassign $entry pipe pin net gate
  $pin connect $net
}
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints $::env(SDC_FILE)

# pipe clock feeds
# A pipe is clocked at its clk pin plus its own latency, which should meet
# the registers' mean. A root buffer at the clk pin drives the register
# tree and one feed for each pipe, a chain of feed buffers through the
# spine to the pipe's gate, so that no long clock wire is left without a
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

# Clock arrival at a pipe's clk pin in ps, the mean of early and late as
# for the registers' mean. The arrival search is run first, since the
# vertex keeps no paths after the netlist has changed.
proc pin_arrival {pipe corner} {
  sta::worst_slack_cmd max
  set pin [get_pins [$pipe getName]/clk]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $times clk $corner]} {
    error "cts: no clk arrival at [$pipe getName]/clk at $corner"
  }
  return [sta::time_sta_ui [dict get $times clk $corner]]
}

# Partition flops at each pipe's clk pin plus the pipe's own latency,
# against the registers' mean, at both corners.
proc report_balance {label} {
  global pipe_clocks pipe_latency
  foreach {corner kit_corner} {slow SS fast FF} {
    set register_latency [mean_clock_arrival clk $corner]
    set worst 0.0
    foreach entry $pipe_clocks {
      set pipe [lindex $entry 0]
      set arrival [pin_arrival $pipe $corner]
      set error [expr {$arrival + [dict get $pipe_latency $kit_corner] - $register_latency}]
      if {abs($error) > abs($worst)} {
        set worst $error
      }
      puts [format "cts: %s %s %s clk pin %.1f ps, its flops %.1f ps, %+.1f ps from the registers' mean" \
        $label $kit_corner [$pipe getName] $arrival [expr {$arrival + [dict get $pipe_latency $kit_corner]}] $error]
    }
    puts [format "cts: %s %s registers' mean %.1f ps, pipe flops %+.1f ps from it at worst" \
      $label $kit_corner $register_latency $worst]
  }
}

# worst inverse-transform input slack, setup at SS and hold at SS and FF
proc report_transform_inputs {label} {
  set ports [get_ports {itx_valid itx_data*}]
  foreach {delay corner} {max slow min slow min fast} {
    set worst none
    foreach path [find_timing_paths -from $ports -path_delay $delay -scenes $corner -group_path_count 1] {
      set worst [format %.1f [get_property $path slack]]
    }
    puts "cts: $label itx inputs [expr {$delay eq "max" ? "setup" : "hold"}] $corner $worst ps"
  }
}

# Feed of one pipe: $extra stages at the root, then one buffer at the root
# and one every $pipe_clock_feed_spacing um at most along the way to the
# gate, first across the spine to the gate's row and then along it.
proc build_feed {pipe gate extra} {
  global block db dbu pipe_clock_feed_spacing pipe_clock_feed_buffer root_net root_x root_y feeds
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
  set master [$db findMaster $pipe_clock_feed_buffer]
  set x0 $root_x
  set y0 $root_y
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
  set upstream $root_net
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

# root buffer at the clk pin
# The port's net drives the root alone. With the port driving the feeds and
# the trunk itself, its 24 fF gave 105 ps of slew and 60 ps of delay at SS
# (top-be-16).
set port_net [[$block findBTerm clk] getNet]
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set core [$block getCoreArea]
set root_x [expr {max([$core xMin], min([$core xMax], [$pin_box xMin]))}]
set root_y [expr {max([$core yMin], min([$core yMax], [$pin_box yMin]))}]
set root [odb::dbInst_create $block [$db findMaster $cts_root_buffer] clk_root]
set root_net [odb::dbNet_create $block clk_root_net]
$root_net setSigType CLOCK
foreach iterm [$port_net getITerms] {
  $iterm disconnect
  $iterm connect $root_net
}
[$root findITerm A] connect $port_net
[$root findITerm Y] connect $root_net
$root setLocation $root_x $root_y
$root setPlacementStatus PLACED
if {$trunk eq $port_net} {
  set trunk $root_net
}
puts "cts: root $cts_root_buffer at the clk pin, feeds off [$root_net getName], registers' trunk ahead of [$first_branch getName]"

set feeds [dict create]
set extra_stages [dict create]
foreach entry $pipe_clocks {
  lassign $entry pipe pin net gate
  build_feed $pipe $gate 0
  dict set extra_stages [$pipe getName] 0
}
global_connect
detailed_placement
estimate_parasitics -placement
set register_latency [mean_clock_arrival clk slow]
set latest 0.0
foreach entry $pipe_clocks {
  set pipe [lindex $entry 0]
  set arrival [pin_arrival $pipe slow]
  puts [format "cts: %s clk pin %.1f ps through a feed of %d buffers" [$pipe getName] $arrival \
    [llength [lindex [dict get $feeds [$pipe getName]] 0]]]
  set latest [expr {max($latest, $arrival)}]
}
set shortfall [expr {$latest + [dict get $pipe_latency SS] - $register_latency}]
puts [format "cts: registers' mean clk latency %.1f ps, latest pipe pin %.1f ps, so the registers are %.1f ps early" \
  $register_latency $latest $shortfall]

# trunk delay for the registers
# One stage is measured first, and stages are added until the registers'
# mean reaches the latest pipe, since a stage adds less in a long chain.
# The pipes are measured again each time, since the first stage takes the
# long wire to the tree off the root, and the latest pipe then came 8.5 ps
# earlier (placed top of top-be-16). The stages stand at the root when
# nothing lies between, so that the root's own net stays short.
set delay_nets {}
set delay_master [$db findMaster [lindex $cts_buffers 0]]
set branch_input [$first_branch findITerm A]
if {$trunk eq $root_net} {
  set x $root_x
  set y $root_y
} else {
  lassign [$first_branch getLocation] x y
}
set stage_delay 0.0
while {$shortfall > $pipe_clock_tolerance} {
  if {[llength $delay_nets] > 64} {
    error "cts: 64 trunk stages leave the registers [format %.1f $shortfall] ps early"
  }
  set stages [expr {$stage_delay > 0 ? max(1, int(round($shortfall / $stage_delay))) : 1}]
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
  set latest 0.0
  foreach entry $pipe_clocks {
    set latest [expr {max($latest, [pin_arrival [lindex $entry 0] slow])}]
  }
  set shortfall [expr {$latest + [dict get $pipe_latency SS] - $register_latency}]
  puts [format "cts: %d trunk stages in all, %.1f ps each, latest pipe pin %.1f ps, registers now %.1f ps early" \
    [llength $delay_nets] $stage_delay $latest $shortfall]
}
set pipe_target [expr {$register_latency - [dict get $pipe_latency SS]}]
puts [format "cts: registers' mean clk latency %.1f ps, pipe clk pin target %.1f ps" $register_latency $pipe_target]

# stages at the head of each earlier pipe's feed
if {$stage_delay <= 0} {
  set stage_delay 20.0
}
foreach entry $pipe_clocks {
  lassign $entry pipe pin net gate
  set name [$pipe getName]
  for {set round 0} {$round < 4} {incr round} {
    set error [expr {$pipe_target - [pin_arrival $pipe slow]}]
    if {abs($error) <= $pipe_clock_tolerance} {
      break
    }
    set extra [expr {max(0, [dict get $extra_stages $name] + int(round($error / $stage_delay)))}]
    if {$extra == [dict get $extra_stages $name]} {
      break
    }
    dict set extra_stages $name $extra
    build_feed $pipe $gate $extra
    global_connect
    detailed_placement
    estimate_parasitics -placement
  }
  puts [format "cts: %s clk at %.1f ps (target %.1f) with %d stages ahead of its feed" $name [pin_arrival $pipe slow] \
    $pipe_target [dict get $extra_stages $name]]
}

# new buffers legal before timing
detailed_placement
estimate_parasitics -placement

# port registers near the mean
# The leaf moves above can leave a leaf on a long wire from its parent:
# u_clamp0.release_clamp, whose leaf buffer stood 133 um from its parent,
# was clocked 79.6 ps after the registers' mean at SS, against sign-off's
# 50 ps for registers on port paths (signoff-top-9). Such a register gets
# a feed of its own from the tap of its gate domain that brings it nearest
# the mean.
source $::env(FLOW_DIR)/port_registers.tcl
proc port_register_tolerance {clock} {
  global port_register_guard
  return [expr {0.05 * [get_property [get_clocks $clock] period] - $port_register_guard}]
}
set port_register_names [port_registers]
report_port_registers "cts: tree" $port_register_names {slow fast}
set moved_registers [balance_port_registers $port_register_names slow port_register_tolerance \
  $pipe_clock_feed_buffer [lindex $cts_buffers 0] $pipe_clock_feed_spacing $port_feed_stage_ps $port_feed_ps_per_um \
  $port_feed_candidates "cts: port register"]
puts "cts: $moved_registers port registers given a feed of their own"
if {$moved_registers > 0} {
  global_connect
  detailed_placement
  estimate_parasitics -placement
}
report_port_registers "cts: balanced" $port_register_names {slow fast}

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
report_balance tree
report_transform_inputs tree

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
report_balance repaired
report_transform_inputs repaired
source $::env(FLOW_DIR)/report_timing.tcl
write_db $results/7_cts.odb
