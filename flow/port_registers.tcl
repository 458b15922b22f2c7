# Registers on port paths and their clock arrival against the registers'
# mean (openroad, after the SDC has sourced /opt/signoff/sdc.tcl)
#
# Sign-off holds every register on a port path within 5% of its clock's
# period of that clock's mean register arrival, at every corner. The
# procedures here find those registers, report how far each stands from
# the mean, and give one that stands too far a clock feed of its own.

# Data ports, without clocks, resets and the static test controls, whose
# paths carry no budget against a clock in the functional modes.
proc port_register_ports {} {
  set inputs [get_ports -quiet {itx_valid itx_data* lf_ready ring_in* scan_in*}]
  set outputs [get_ports -quiet {itx_ready lf_valid lf_data* ring_out* scan_out*}]
  return [list $inputs $outputs]
}

# {clock {instance name, STA instance}}: standard-cell registers that capture from an
# input port or launch to an output port, by the clock at their clock pin
proc port_registers {} {
  sta::worst_slack_cmd max
  lassign [port_register_ports] inputs outputs
  set cells {}
  if {[llength $inputs]} {
    foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
      if {![catch {get_cells -of_objects [get_property $path endpoint]} cell] && $cell ne ""} {
        dict set cells [get_full_name $cell] $cell
      }
    }
  }
  if {[llength $outputs]} {
    foreach path [find_timing_paths -to $outputs -path_delay max -group_path_count 1000000 -endpoint_path_count 1000000 -unique_paths_to_endpoint] {
      if {![catch {get_cells -of_objects [get_property $path startpoint]} cell] && $cell ne ""} {
        dict set cells [get_full_name $cell] $cell
      }
    }
  }
  set block [ord::get_db_block]
  set found {}
  foreach name [lsort [dict keys $cells]] {
    set cell [dict get $cells $name]
    set inst [sta::sta_to_db_inst $cell]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    foreach pin [get_pins -of_objects $cell] {
      if {![get_property $pin is_register_clock]} {
        continue
      }
      set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
      foreach clock_name [dict keys $times] {
        dict set found $clock_name $name $cell
      }
    }
  }
  return $found
}

# Clock arrival in ps at an instance's clock pin (mean of early and late)
# for a clock and a corner, or "" where it has none
proc port_register_arrival {cell clock corner} {
  foreach pin [get_pins -of_objects $cell] {
    if {![get_property $pin is_register_clock]} {
      continue
    }
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {[dict exists $times $clock $corner]} {
      return [sta::time_sta_ui [dict get $times $clock $corner]]
    }
  }
  return ""
}

# {clock {corner {mean worst_offset worst_name count}}}: each clock's port
# registers against its registers' mean, at each corner named
proc port_register_spread {registers corners} {
  sta::worst_slack_cmd max
  set spread {}
  dict for {clock cells} $registers {
    foreach corner $corners {
      set mean [mean_clock_arrival $clock $corner]
      set worst 0.0
      set worst_name ""
      dict for {name cell} $cells {
        set arrival [port_register_arrival $cell $clock $corner]
        if {$arrival eq ""} {
          continue
        }
        set offset [expr {$arrival - $mean}]
        if {abs($offset) > abs($worst)} {
          set worst $offset
          set worst_name $name
        }
      }
      dict set spread $clock $corner [list $mean $worst $worst_name [dict size $cells]]
    }
  }
  return $spread
}

proc report_port_registers {label registers corners} {
  dict for {clock by_corner} [port_register_spread $registers $corners] {
    dict for {corner entry} $by_corner {
      lassign $entry mean worst name count
      puts [format "%s port registers %s %s: %d, mean %.1f ps, worst %+.1f ps (%s)" \
        $label $clock $corner $count $mean $worst $name]
    }
  }
}

# The gate domain of a clock net: the first driver above it that is not a
# buffer (a clock gate), or the clock port. Nets of one domain carry the
# same clock, so a register may move between them.
proc clock_net_domain {net} {
  for {set depth 0} {$depth < 200} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      foreach bterm [$net getBTerms] {
        return "port [$bterm getName]"
      }
      return "none [$net getName]"
    }
    if {![string match BUF* [[$driver getMaster] getName]]} {
      return "cell [$driver getName]"
    }
    set net [[$driver findITerm A] getNet]
    if {$net eq "NULL"} {
      return "none [$driver getName]"
    }
  }
  error "port registers: no clock source within 200 buffers of [$net getName]"
}

# Feed of one register: a buffer beside the tap net's driver, one every
# $spacing um along the way, and a leaf buffer beside the register.
# Returns the new instances and nets.
proc build_register_feed {register_inst tap_net feed_master leaf_master spacing prefix} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set driver_x ""
  foreach iterm [$tap_net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [[$iterm getInst] getLocation] driver_x driver_y
    }
  }
  if {$driver_x eq ""} {
    foreach bterm [$tap_net getBTerms] {
      set box [[lindex [$bterm getBPins] 0] getBBox]
      set driver_x [$box xMin]
      set driver_y [$box yMin]
    }
  }
  lassign [$register_inst getLocation] x1 y1
  set length [expr {(abs($x1 - $driver_x) + abs($y1 - $driver_y)) / $dbu}]
  set points {}
  set count [expr {int(ceil($length / $spacing))}]
  for {set stage 0} {$stage < $count} {incr stage} {
    set along [expr {$stage * $length / $count * $dbu}]
    set rise [expr {abs($y1 - $driver_y)}]
    if {$along <= $rise} {
      set x $driver_x
      set y [expr {$driver_y + ($y1 > $driver_y ? 1 : -1) * $along}]
    } else {
      set x [expr {$driver_x + ($x1 > $driver_x ? 1 : -1) * ($along - $rise)}]
      set y $y1
    }
    lappend points [list [expr {round($x)}] [expr {round($y)}] $feed_master]
  }
  lappend points [list $x1 $y1 $leaf_master]
  set insts {}
  set nets {}
  set upstream $tap_net
  set index 0
  foreach point $points {
    lassign $point x y master_name
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
      error "port registers: no master $master_name"
    }
    set buffer [odb::dbInst_create $block $master "${prefix}_$index"]
    set net [odb::dbNet_create $block "${prefix}_net_$index"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $upstream
    [$buffer findITerm Y] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend insts $buffer
    lappend nets $net
    set upstream $net
    incr index
  }
  return [list $insts $nets $upstream]
}

proc remove_register_feed {insts nets} {
  foreach inst $insts {
    odb::dbInst_destroy $inst
  }
  foreach net $nets {
    odb::dbNet_destroy $net
  }
}

# A port register further than the tolerance from its clock's mean at the
# corner named gets a feed from the net of its gate domain whose estimated
# arrival at the register comes nearest the mean: the tap's arrival, a
# buffer's delay for each stage and the given delay per um. The nearest
# candidates by that estimate are built and timed in turn; the first that
# brings the register within the tolerance stays, where no other port
# register then leaves it. Returns the number of registers moved.
proc balance_port_registers {registers corner tolerance_of feed_master leaf_master spacing stage_ps wire_ps_per_um candidates label} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set moved 0
  set feed_index 0
  set spread [port_register_spread $registers [list $corner]]
  dict for {clock cells} $registers {
    set tolerance [{*}$tolerance_of $clock]
    set mean [lindex [dict get $spread $clock $corner] 0]
    dict for {name cell} $cells {
      set arrival [port_register_arrival $cell $clock $corner]
      if {$arrival eq "" || abs($arrival - $mean) <= $tolerance} {
        continue
      }
      set inst [sta::sta_to_db_inst $cell]
      set clock_iterm ""
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK"} {
          set clock_iterm $iterm
        }
      }
      if {$clock_iterm eq "" || [$clock_iterm getNet] eq "NULL"} {
        puts "$label: $name has no clock net, left"
        continue
      }
      set old_net [$clock_iterm getNet]
      set domain [clock_net_domain $old_net]
      lassign [$inst getLocation] x y
      # candidate taps by estimated arrival at the register
      sta::worst_slack_cmd max
      set ranked {}
      foreach net [$block getNets] {
        # a pipe's feed stays the pipe's alone
        if {[$net getSigType] ne "CLOCK" || $net eq $old_net || [string match *_clock_feed_net_* [$net getName]]} {
          continue
        }
        set driver ""
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} {
            set driver $iterm
          }
        }
        if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
          continue
        }
        if {[clock_net_domain $net] ne $domain} {
          continue
        }
        set pin [get_pins -quiet "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
        if {$pin eq ""} {
          continue
        }
        set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        if {![dict exists $times $clock $corner]} {
          continue
        }
        set tap [sta::time_sta_ui [dict get $times $clock $corner]]
        lassign [[$driver getInst] getLocation] dx dy
        set length [expr {(abs($x - $dx) + abs($y - $dy)) / $dbu}]
        set stages [expr {int(ceil($length / $spacing)) + 1}]
        set estimate [expr {$tap + $stages * $stage_ps + $length * $wire_ps_per_um}]
        lappend ranked [list [expr {abs($estimate - $mean)}] $net $estimate]
      }
      set ranked [lrange [lsort -real -index 0 $ranked] 0 [expr {$candidates - 1}]]
      set before [port_register_spread $registers [list $corner]]
      set done 0
      foreach entry $ranked {
        lassign $entry off tap_net estimate
        $clock_iterm disconnect
        lassign [build_register_feed $inst $tap_net $feed_master $leaf_master $spacing "port_feed_$feed_index"] insts nets last
        $clock_iterm connect $last
        estimate_parasitics -placement
        set after [port_register_spread $registers [list $corner]]
        set new_mean [lindex [dict get $after $clock $corner] 0]
        set new_arrival [port_register_arrival $cell $clock $corner]
        set others_ok 1
        dict for {other by_corner} $after {
          set worst [lindex [dict get $by_corner $corner] 1]
          set worst_name [lindex [dict get $by_corner $corner] 2]
          set was [lindex [dict get $before $other $corner] 1]
          if {$worst_name ne $name && abs($worst) > [{*}$tolerance_of $other] && abs($worst) > abs($was)} {
            set others_ok 0
          }
        }
        puts [format "%s: %s %+.1f ps from the %s mean, fed from %s (estimate %.1f ps): %+.1f ps" $label $name \
          [expr {$arrival - $mean}] $clock [$tap_net getName] $estimate [expr {$new_arrival - $new_mean}]]
        if {abs($new_arrival - $new_mean) <= $tolerance && $others_ok} {
          set done 1
          incr feed_index
          break
        }
        $clock_iterm disconnect
        remove_register_feed $insts $nets
        $clock_iterm connect $old_net
        estimate_parasitics -placement
      }
      if {$done} {
        incr moved
        # a leaf buffer left without a load goes
        set sinks 0
        set driver ""
        foreach iterm [$old_net getITerms] {
          if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
          } else {
            incr sinks
          }
        }
        if {$sinks == 0 && $driver ne ""} {
          odb::dbInst_destroy $driver
          odb::dbNet_destroy $old_net
          estimate_parasitics -placement
        }
      } else {
        puts [format "%s: %s stays %+.1f ps from the %s mean, no tap of %d brings it within %.1f ps" $label $name \
          [expr {$arrival - $mean}] $clock [llength $ranked] $tolerance]
      }
    }
  }
  return $moved
}
