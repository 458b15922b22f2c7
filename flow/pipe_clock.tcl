# Clock balance of the pipes against the top's registers (openroad)
#
# Shared by the top's tree, global-route and ECO stages. A pipe's flops
# sit at its clk pin's arrival plus the pipe's own register mean, which
# the abstract writes per corner. Each pipe is fed from the root buffer at
# the clk pin through a chain of feed buffers and its clock gate; the
# registers' tree starts behind a chain of trunk delay stages off the same
# root. These procedures measure the pipes against the registers' mean at
# SS and FF and move the balance by stages at the head of a feed, by trunk
# stages, or by the feed buffers' threshold voltage.

# the partition's register mean in ps, per kit corner, from the abstract
proc read_pipe_latency {pipe_abstract} {
  set latency {}
  foreach kit_corner {SS FF} {
    set latency_file $pipe_abstract/ipr_pipe_latency_$kit_corner.tcl
    if {![file exists $latency_file]} {
      error "pipe clock: no pipe latency for $kit_corner in $latency_file"
    }
    source $latency_file
    dict set latency $kit_corner $pipe_clock_latency($kit_corner)
  }
  return $latency
}

proc pipe_insts {block} {
  set pipes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "ipr_pipe"} {
      lappend pipes $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $pipes]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Clock arrival at a pin in ps at a corner (slow or fast), the mean of
# early and late as for the registers' mean. The arrival search is run
# first, since a vertex keeps no paths after the netlist has changed.
proc clock_pin_arrival {pin_name corner} {
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min
  set pin [get_pins $pin_name]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $times clk $corner]} {
    error "pipe clock: no clk arrival at $pin_name at $corner"
  }
  return [sta::time_sta_ui [dict get $times clk $corner]]
}

# The pipe's clock gate and its feed buffers from the root onwards.
proc pipe_feed {block pipe} {
  set gate [net_driver [[$pipe findITerm clk] getNet]]
  if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
    error "pipe clock: [$pipe getName]/clk does not come from a clock gate"
  }
  set root_net [$block findNet clk_root_net]
  if {$root_net eq "NULL"} {
    error "pipe clock: no clk_root_net"
  }
  set chain {}
  set net [[$gate findITerm CLK] getNet]
  while {$net ne $root_net} {
    set driver [net_driver $net]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      error "pipe clock: [$pipe getName]'s feed reaches [$net getName] without a buffer"
    }
    set chain [linsert $chain 0 $driver]
    if {[llength $chain] > 64} {
      error "pipe clock: [$pipe getName]'s feed is longer than 64 buffers"
    }
    set net [[$driver findITerm A] getNet]
  }
  return [list $gate $chain]
}

# Head stages: buffers at the front of a feed whose next buffer stands
# beside the root (within radius um), so that taking one out leaves the feed's long wires as
# they are.
proc feed_head_count {chain root_location radius} {
  lassign $root_location root_x root_y
  set radius [expr {$radius * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set count 0
  for {set index 1} {$index < [llength $chain]} {incr index} {
    lassign [[lindex $chain $index] getLocation] x y
    if {abs($x - $root_x) + abs($y - $root_y) > $radius} {
      break
    }
    incr count
  }
  return $count
}

proc root_location {block} {
  set root [$block findInst clk_root]
  if {$root eq "NULL"} {
    error "pipe clock: no clk_root buffer"
  }
  return [$root getLocation]
}

# A new buffer between a net and one of its sinks' input, at a location.
proc insert_stage_before {block input master name location} {
  set upstream [$input getNet]
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  $input disconnect
  [$buffer findITerm A] connect $upstream
  [$buffer findITerm Y] connect $net
  $input connect $net
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  return $buffer
}

# A buffer taken out: its sinks go to its input's net.
proc remove_stage {buffer} {
  set upstream [[$buffer findITerm A] getNet]
  set net [[$buffer findITerm Y] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] ne $buffer} {
      $iterm disconnect
      $iterm connect $upstream
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
}

proc unused_name {block prefix} {
  set index 0
  while {[$block findInst "${prefix}_$index"] ne "NULL"} {
    incr index
  }
  return "${prefix}_$index"
}

# Pipe flops against the registers' mean at SS and FF: a dict of pipe name
# to {err_SS err_FF arrival_SS arrival_FF heads}, positive when the pipe's
# flops are later than the registers' mean.
proc pipe_balance {block pipe_latency head_radius} {
  set register(SS) [mean_clock_arrival clk slow]
  set register(FF) [mean_clock_arrival clk fast]
  set root_location [root_location $block]
  set result [dict create registers [list $register(SS) $register(FF)]]
  foreach pipe [pipe_insts $block] {
    set name [$pipe getName]
    lassign [pipe_feed $block $pipe] gate chain
    set arrival_ss [clock_pin_arrival $name/clk slow]
    set arrival_ff [clock_pin_arrival $name/clk fast]
    set err_ss [expr {$arrival_ss + [dict get $pipe_latency SS] - $register(SS)}]
    set err_ff [expr {$arrival_ff + [dict get $pipe_latency FF] - $register(FF)}]
    dict set result $name [list $err_ss $err_ff $arrival_ss $arrival_ff \
      [feed_head_count $chain $root_location $head_radius]]
  }
  return $result
}

proc report_pipe_balance {label balance} {
  lassign [dict get $balance registers] register_ss register_ff
  set worst 0.0
  dict for {name entry} $balance {
    if {$name eq "registers"} {
      continue
    }
    lassign $entry err_ss err_ff arrival_ss arrival_ff heads
    puts [format "pipe clock: %s %s clk pin %.1f ps SS, %.1f ps FF, %d head stages, flops %+.1f ps SS, %+.1f ps FF from the registers' mean" \
      $label $name $arrival_ss $arrival_ff $heads $err_ss $err_ff]
    set worst [expr {max($worst, abs($err_ss), abs($err_ff))}]
  }
  puts [format "pipe clock: %s registers' mean %.1f ps SS, %.1f ps FF, pipe flops %.1f ps from it at worst" \
    $label $register_ss $register_ff $worst]
  return $worst
}

# delay of one stage at both corners, from a buffer's input to its output
proc stage_delay {inst} {
  set name [$inst getName]
  set delays {}
  foreach corner {slow fast} {
    lappend delays [expr {[clock_pin_arrival $name/Y $corner] - [clock_pin_arrival $name/A $corner]}]
  }
  return $delays
}

# The stage count that brings a pipe's errors nearest zero at both
# corners together, within -limit..+limit.
proc best_stage_change {err_ss err_ff delay_ss delay_ff limit} {
  set best 0
  set best_cost [expr {max(abs($err_ss), abs($err_ff))}]
  for {set change -$limit} {$change <= $limit} {incr change} {
    set cost [expr {max(abs($err_ss + $change * $delay_ss), abs($err_ff + $change * $delay_ff))}]
    if {$cost < $best_cost - 0.05} {
      set best $change
      set best_cost $cost
    }
  }
  return $best
}

# Balance by stages, on whatever parasitics the caller keeps: trunk stages
# move the registers when a pipe needs fewer head stages than it has, or
# when every pipe has head stages to spare; head stages move each pipe.
# $open runs before each change (the router's incremental mode), $close
# after it (legal placement, reroute, parasitics).
proc balance_pipe_clocks_by_stages {label block pipe_latency tolerance feed_master trunk_master head_radius open close} {
  set db [ord::get_db]
  set feed [$db findMaster $feed_master]
  set trunk [$db findMaster $trunk_master]
  set head_delay {}
  set trunk_delay {}
  for {set round 1} {$round <= 6} {incr round} {
    set balance [pipe_balance $block $pipe_latency $head_radius]
    set worst [report_pipe_balance "$label round $round" $balance]
    if {$worst <= $tolerance} {
      break
    }
    # stage delays, measured on the design where it has such stages
    set root_location [root_location $block]
    foreach pipe [pipe_insts $block] {
      lassign [pipe_feed $block $pipe] gate chain
      if {[feed_head_count $chain $root_location $head_radius] > 0} {
        set head_delay [stage_delay [lindex $chain 0]]
        break
      }
    }
    set trunk_stages [lsort [get_cells -quiet clk_trunk_delay_*]]
    if {[llength $trunk_stages]} {
      set trunk_delay [stage_delay [[ord::get_db_block] findInst [get_full_name [lindex $trunk_stages 0]]]]
    }
    if {![llength $head_delay]} {
      set head_delay {20.0 12.0}
    }
    if {![llength $trunk_delay]} {
      set trunk_delay $head_delay
    }
    lassign $head_delay head_ss head_ff
    lassign $trunk_delay trunk_ss trunk_ff
    # each pipe's best change, and what it asks of the registers
    set changes [dict create]
    set need 0
    set spare 1000
    dict for {name entry} $balance {
      if {$name eq "registers"} {
        continue
      }
      lassign $entry err_ss err_ff arrival_ss arrival_ff heads
      set change [best_stage_change $err_ss $err_ff $head_ss $head_ff 12]
      dict set changes $name $change
      set need [expr {max($need, -($heads + $change))}]
      set spare [expr {min($spare, $heads + $change)}]
    }
    if {$need > 0} {
      # a pipe is late with no head stage left: the registers come later
      set count [expr {max(1, int(ceil($need * $head_ss / $trunk_ss)))}]
      set last [lindex [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} [get_cells -quiet clk_trunk_delay_*]] end]
      if {$last eq ""} {
        error "pipe clock: no trunk stage to delay the registers behind"
      }
      uplevel #0 $open
      set last_inst [$block findInst [get_full_name $last]]
      set location [$last_inst getLocation]
      for {set index 0} {$index < $count} {incr index} {
        set sink_input ""
        foreach iterm [[[$last_inst findITerm Y] getNet] getITerms] {
          if {[$iterm isInputSignal]} {
            set sink_input $iterm
          }
        }
        set last_inst [insert_stage_before $block $sink_input $trunk [unused_name $block clk_trunk_delay_g] $location]
      }
      puts "pipe clock: $label round $round, $count trunk stages added, since a pipe needs $need head stages fewer than it has"
      uplevel #0 $close
      continue
    }
    if {$spare > 0 && [llength $trunk_stages]} {
      # every pipe has head stages to spare: the registers come earlier
      set count [expr {min([llength $trunk_stages], int(floor($spare * $head_ss / $trunk_ss)))}]
      if {$count > 0} {
        uplevel #0 $open
        foreach cell [lrange $trunk_stages 0 [expr {$count - 1}]] {
          remove_stage [$block findInst [get_full_name $cell]]
        }
        puts "pipe clock: $label round $round, $count trunk stages taken out, since every pipe has $spare head stages to spare"
        uplevel #0 $close
        continue
      }
    }
    set moved 0
    uplevel #0 $open
    foreach pipe [pipe_insts $block] {
      set name [$pipe getName]
      set change [dict get $changes $name]
      if {$change == 0} {
        continue
      }
      lassign [pipe_feed $block $pipe] gate chain
      if {$change > 0} {
        for {set index 0} {$index < $change} {incr index} {
          lassign [pipe_feed $block $pipe] gate chain
          insert_stage_before $block [[lindex $chain 0] findITerm A] $feed \
            [unused_name $block ${name}_clock_head] $root_location
        }
      } else {
        for {set index 0} {$index < -$change} {incr index} {
          lassign [pipe_feed $block $pipe] gate chain
          remove_stage [lindex $chain 0]
        }
      }
      puts "pipe clock: $label round $round, $name [format %+d $change] head stages"
      incr moved
    }
    uplevel #0 $close
    if {$moved == 0} {
      break
    }
  }
  return [report_pipe_balance "$label final" [pipe_balance $block $pipe_latency $head_radius]]
}

# Balance by threshold voltage on the routed database: the feed buffers
# and the clock gate of a late pipe move to a faster Vt, those of an early
# pipe to a slower one, one cell at a time from the root, while the
# pipe's worse error at SS and FF shrinks. Nothing is placed or routed
# again. Returns the swaps as {instance master_before master_after}.
proc balance_pipe_clocks_by_vt {label block pipe_latency tolerance head_radius} {
  set swaps {}
  set balance [pipe_balance $block $pipe_latency $head_radius]
  report_pipe_balance "$label before" $balance
  foreach pipe [pipe_insts $block] {
    set name [$pipe getName]
    lassign [dict get $balance $name] err_ss err_ff
    set cost [expr {max(abs($err_ss), abs($err_ff))}]
    if {$cost <= $tolerance} {
      continue
    }
    set late [expr {$err_ss + $err_ff > 0}]
    lassign [pipe_feed $block $pipe] gate chain
    foreach inst [concat $chain [list $gate]] {
      set master [[$inst getMaster] getName]
      if {![regexp {^(.*)_ASAP7_75t_(SL|L|R)$} $master -> base vt]} {
        continue
      }
      set next [dict get [expr {$late ? {R L L SL SL {}} : {SL L L R R {}}}] $vt]
      if {$next eq "" || [get_lib_cells -quiet */${base}_ASAP7_75t_$next] eq ""} {
        continue
      }
      set cell [get_cells [$inst getName]]
      replace_cell $cell [lindex [get_lib_cells */${base}_ASAP7_75t_$next] 0]
      set err_ss [expr {[clock_pin_arrival $name/clk slow] + [dict get $pipe_latency SS] - [mean_clock_arrival clk slow]}]
      set err_ff [expr {[clock_pin_arrival $name/clk fast] + [dict get $pipe_latency FF] - [mean_clock_arrival clk fast]}]
      set new_cost [expr {max(abs($err_ss), abs($err_ff))}]
      puts [format "pipe clock: %s %s %s to %s: flops %+.1f ps SS, %+.1f ps FF" $label $name [$inst getName] \
        ${base}_ASAP7_75t_$next $err_ss $err_ff]
      if {$new_cost >= $cost} {
        replace_cell $cell [lindex [get_lib_cells */$master] 0]
        break
      }
      set cost $new_cost
      lappend swaps [list [$inst getName] $master ${base}_ASAP7_75t_$next]
      if {$cost <= $tolerance} {
        break
      }
    }
  }
  report_pipe_balance "$label after" [pipe_balance $block $pipe_latency $head_radius]
  return $swaps
}
