# ipr_top routed ECO, last step: setup left at capture registers (openroad)
#
# After the Vt repair an inverse-transform input can still miss setup at SS
# behind its SLVT hold buffers, while the same endpoint has tens of ps of
# hold at FF on the extracted route (itx_data[18] in top-be-18: -2.3 ps of
# setup, +43 ps of hold). Removing a hold buffer would need a new route, so
# the capture side is moved instead, by Vt alone: the endpoint register to
# a faster Vt, and then its leaf clock buffer to a slower one, which
# delays the clock of every register on that leaf, and then the clock cells
# above that leaf up to its domain's clock gate. An endpoint still under
# the margin then takes a faster Vt on the cells of its path, latest first,
# which the Vt repair before can leave where a hold round took them back.
# A swap stays only if
# the endpoint gains and every register it touches keeps the hold margin
# at FF and the setup margin at SS on the paths it launches, or does not
# lose where it already stood below.

source $::env(FLOW_DIR)/asap7.tcl
source $::env(FLOW_DIR)/flow_checks.tcl
source $::env(FLOW_DIR)/eco_checks.tcl
set design $::env(DESIGN)
set results $::env(RESULTS)
source $::env(SETTINGS)
source $::env(CLOSING_SETTINGS)
set skew_input $::env(ECO_SKEW_INPUT)
set skew_output $::env(ECO_SKEW_OUTPUT)
set skew_swaps_file [file rootname $skew_output]_skew_swaps.txt
set skew_rounds 4
# On the extracted route the flow's hold agrees with sign-off's within
# about 1.5 ps, so a swap here may take hold down to this guard (ps) where
# the earlier stages, on estimates, keep hold_margin.
set skew_hold_guard 5
# A clock cell above a leaf is swapped only where it clocks at most this
# many registers, whose margins are each timed for the trial.
set skew_registers_limit 300

read_db $skew_input
set block [ord::get_db_block]
if {[info exists ::env(ECO_SKIP)] && $::env(ECO_SKIP) ne ""} {
  puts "eco skew: skipped (ECO_SKIP), the database is passed on"
  set out [open $skew_swaps_file w]
  puts $out "# eco skew: skipped (ECO_SKIP)"
  close $out
  write_db $skew_output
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

proc vt_step {master_name direction} {
  if {![regexp {^(.*)_ASAP7_75t_(SL|L|R)$} $master_name -> base vt]} {
    return ""
  }
  set steps [expr {$direction eq "faster" ? {R L L SL SL {}} : {SL L L R R {}}}]
  set next [dict get $steps $vt]
  if {$next eq "" || [get_lib_cells -quiet */${base}_ASAP7_75t_$next] eq ""} {
    return ""
  }
  return ${base}_ASAP7_75t_$next
}

proc worst_slack_of {delay scene args} {
  set worst ""
  foreach path [find_timing_paths -path_delay $delay -scenes $scene {*}$args -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# hold and setup into each register's data and scan pins, and out of it
proc register_margins {registers} {
  set margins {}
  foreach register $registers {
    set data {}
    foreach pin [get_pins -quiet -of_objects $register -filter "direction==input"] {
      if {[get_property $pin lib_pin_name] ne "CLK"} {
        lappend data $pin
      }
    }
    set outputs [get_pins -quiet -of_objects $register -filter "direction==output"]
    set hold [expr {$data eq "" ? "" : [worst_slack_of min fast -to $data]}]
    set setup [expr {$data eq "" ? "" : [worst_slack_of max slow -to $data]}]
    set launch_setup [expr {$outputs eq "" ? "" : [worst_slack_of max slow -through $outputs]}]
    set launch_hold [expr {$outputs eq "" ? "" : [worst_slack_of min fast -through $outputs]}]
    lappend margins [list $hold $setup $launch_setup $launch_hold]
  }
  return $margins
}

proc margins_kept {before after} {
  global skew_hold_guard setup_margin
  foreach old $before new $after {
    foreach old_slack $old new_slack $new limit [list $skew_hold_guard $setup_margin $setup_margin $skew_hold_guard] {
      if {$new_slack eq "" || $old_slack eq ""} {
        continue
      }
      if {$new_slack < min($limit, $old_slack)} {
        return 0
      }
    }
  }
  return 1
}

proc clock_leaf {register} {
  set clock_pin [get_pins -quiet -of_objects $register -filter "lib_pin_name==CLK"]
  if {$clock_pin eq ""} {
    return {}
  }
  set net [get_nets -of_objects $clock_pin]
  set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
  if {$driver eq ""} {
    return {}
  }
  set leaf [$driver instance]
  if {![string match BUF* [get_property $leaf ref_name]]} {
    return {}
  }
  set sinks {}
  foreach pin [get_pins -of_objects $net -filter "direction==input"] {
    set sink [$pin instance]
    if {[get_property $pin lib_pin_name] ne "CLK" || [string match ICG* [get_property $sink ref_name]]} {
      return {}
    }
    lappend sinks $sink
  }
  return [list $leaf $sinks]
}

# registers clocked through a clock cell's output, or "" past $limit
proc clock_registers_below {cell limit} {
  set found {}
  set cells [list $cell]
  while {[llength $cells]} {
    set next {}
    foreach driver $cells {
      set output [get_pins -quiet -of_objects $driver -filter "direction==output"]
      if {[llength $output] != 1} {
        return ""
      }
      foreach pin [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction==input"] {
        set sink [$pin instance]
        set ref [get_property $sink ref_name]
        if {[string match BUF* $ref] || [string match ICG* $ref]} {
          lappend next $sink
        } elseif {[get_property $pin lib_pin_name] eq "CLK"} {
          lappend found $sink
        } else {
          return ""
        }
      }
    }
    if {[llength $found] > $limit} {
      return ""
    }
    set cells $next
  }
  return $found
}

# clock cells above a leaf buffer, nearest first, up to and with the clock
# gate of its domain, each with the registers below it; none past a gate
# or a cell with more than $limit registers below it
proc clock_cells_above {leaf_buffer limit} {
  set above {}
  set cell $leaf_buffer
  while {1} {
    set input [get_pins -quiet -of_objects $cell -filter "lib_pin_name==A || lib_pin_name==CLK"]
    if {[llength $input] != 1} {
      break
    }
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $input] -filter "direction==output"]
    if {[llength $driver] != 1 || [$driver is_top_level_port]} {
      break
    }
    set cell [$driver instance]
    set ref [get_property $cell ref_name]
    if {![string match BUF* $ref] && ![string match ICG* $ref]} {
      break
    }
    set registers [clock_registers_below $cell $limit]
    if {$registers eq ""} {
      break
    }
    lappend above [list $cell $registers]
    if {[string match ICG* $ref]} {
      break
    }
  }
  return $above
}

# A trial swap of $cell to $master, kept if the endpoint gains and the
# registers touched keep their margins.
proc try_swap {cell master endpoint registers} {
  global skew_swaps
  set before_master [get_property $cell ref_name]
  set before_slack [worst_slack_of max slow -to $endpoint]
  set before_margins [register_margins $registers]
  replace_cell $cell [lindex [get_lib_cells */$master] 0]
  set after_slack [worst_slack_of max slow -to $endpoint]
  set after_margins [register_margins $registers]
  if {$after_slack <= $before_slack + 0.5 || ![margins_kept $before_margins $after_margins]} {
    replace_cell $cell [lindex [get_lib_cells */$before_master] 0]
    return 0
  }
  puts [format "eco skew: %s to %s, %s setup %.1f to %.1f ps" [get_full_name $cell] $master \
    [get_full_name $endpoint] $before_slack $after_slack]
  lappend skew_swaps [list [get_full_name $cell] $before_master $master]
  return 1
}

set skew_swaps {}

# clock pins over the slew guard
# Sign-off holds clock pins to 60 ps at TT, which the flow does not load.
# A routed leaf net read 68.2 ps at SS and 60.3 ps at TT on its farthest
# flop in top-be-18, so a leaf whose pins pass 64 ps at SS moves its
# buffer to a faster Vt, kept where its registers keep their margins.
set clock_slew_guard 64
set slow_leaves [dict create]
foreach pin [get_pins -hierarchical */CLK] {
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew <= $clock_slew_guard} {
    continue
  }
  set leaf [clock_leaf [$pin instance]]
  if {$leaf ne ""} {
    dict set slow_leaves [get_full_name [lindex $leaf 0]] $slew
  }
}
foreach name [dict keys $slow_leaves] {
  lassign [clock_leaf [[lindex [get_pins -of_objects [get_nets -of_objects [get_pins $name/Y]] -filter "direction==input"] 0] instance]] \
    leaf_buffer sinks
  set master [get_property $leaf_buffer ref_name]
  set faster [vt_step $master faster]
  if {$faster eq ""} {
    puts [format "eco skew: %s (%s) drives %.1f ps of clock slew and has no faster Vt" $name $master [dict get $slow_leaves $name]]
    continue
  }
  set before_margins [register_margins $sinks]
  replace_cell $leaf_buffer [lindex [get_lib_cells */$faster] 0]
  set slew_after 0
  foreach sink $sinks {
    set slew_after [expr {max($slew_after, [get_property [get_pins -of_objects $sink -filter "lib_pin_name==CLK"] slew_max])}]
  }
  if {![margins_kept $before_margins [register_margins $sinks]]} {
    replace_cell $leaf_buffer [lindex [get_lib_cells */$master] 0]
    puts [format "eco skew: %s to %s would take its registers' margins, kept at %.1f ps of clock slew" $name $faster \
      [dict get $slow_leaves $name]]
    continue
  }
  puts [format "eco skew: %s to %s, clock slew %.1f to %.1f ps" $name $faster [dict get $slow_leaves $name] $slew_after]
  lappend skew_swaps [list $name $master $faster]
}
puts "eco skew: [dict size $slow_leaves] leaves over the clock slew guard"

for {set round 1} {$round <= $skew_rounds} {incr round} {
  set endpoints {}
  foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $setup_margin] {
    lappend endpoints [get_full_name [get_property $path endpoint]]
  }
  set changed 0
  foreach name $endpoints {
    set endpoint [get_pins -quiet $name]
    if {$endpoint eq "" || [$endpoint is_top_level_port]} {
      continue
    }
    set register [$endpoint instance]
    if {[get_pins -quiet -of_objects $register -filter "lib_pin_name==CLK"] eq ""} {
      continue
    }
    set faster [vt_step [get_property $register ref_name] faster]
    if {$faster ne ""} {
      incr changed [try_swap $register $faster $endpoint [list $register]]
    }
    if {[worst_slack_of max slow -to $endpoint] >= $setup_margin} {
      continue
    }
    set leaf [clock_leaf $register]
    if {$leaf eq ""} {
      continue
    }
    lassign $leaf leaf_buffer sinks
    set slower [vt_step [get_property $leaf_buffer ref_name] slower]
    if {$slower ne ""} {
      incr changed [try_swap $leaf_buffer $slower $endpoint $sinks]
    }
    # then the clock cells above the leaf, up to the clock gate of the
    # register's domain: in top-be-26 broadcast_data[3] kept -2.0 ps of
    # setup at SS once its leaf buffer had reached RVT
    foreach entry [clock_cells_above $leaf_buffer $skew_registers_limit] {
      if {[worst_slack_of max slow -to $endpoint] >= $setup_margin} {
        break
      }
      lassign $entry cell registers
      set slower [vt_step [get_property $cell ref_name] slower]
      if {$slower ne ""} {
        incr changed [try_swap $cell $slower $endpoint $registers]
      }
    }
  }

  # cells of the path left under the margin to a faster Vt, latest first,
  # while the endpoint keeps its hold margin
  foreach name $endpoints {
    set endpoint [get_pins -quiet $name]
    if {$endpoint eq "" || [$endpoint is_top_level_port] || [worst_slack_of max slow -to $endpoint] >= $setup_margin} {
      continue
    }
    set register [$endpoint instance]
    set cells {}
    foreach point [get_property [lindex [find_timing_paths -path_delay max -scenes slow -to $endpoint] 0] points] {
      set pin [get_property $point pin]
      if {![$pin is_top_level_port] && [$pin is_driver]} {
        lappend cells [$pin instance]
      }
    }
    foreach cell [lreverse $cells] {
      set faster [vt_step [get_property $cell ref_name] faster]
      if {$faster eq ""} {
        continue
      }
      incr changed [try_swap $cell $faster $endpoint [list $register $cell]]
      if {[worst_slack_of max slow -to $endpoint] >= $setup_margin} {
        break
      }
    }
  }
  puts "eco skew: round $round, [llength $endpoints] setup endpoints under the margin, $changed swaps"
  if {$changed == 0} {
    break
  }
}

if {[net_signatures $block] ne $net_signatures_before} {
  error "eco skew: the swaps moved or changed pins"
}
check_wires_kept $block $wires_before
set out [open $skew_swaps_file w]
puts $out "# instance, master before, master after (flow/top_eco_skew.tcl on [file tail $skew_input])"
foreach swap $skew_swaps {
  puts $out [join $swap " "]
}
close $out
puts "eco skew: [llength $skew_swaps] swaps"
puts "eco skew: after"
source $::env(FLOW_DIR)/report_timing.tcl
write_db $skew_output
