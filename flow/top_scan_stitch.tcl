# ipr_top scan chains: twelve through the pipes, four over the spine's own flops (openroad)

source $::env(FLOW_DIR)/asap7.tcl
source $::env(FLOW_DIR)/flow_checks.tcl
set design $::env(DESIGN)
set results $::env(RESULTS)
source $::env(SETTINGS)
source $::env(CLOSING_SETTINGS)

read_db $results/5_place.odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

proc centre {inst} {
  global dbu
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2 / $dbu}]]
}

proc pin_x {bterm} {
  global dbu
  set box [$bterm getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}]
}

proc port {name} {
  global block
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan stitch: no port $name"
  }
  return $bterm
}

# Clock port and inversion count of a clock net, back through clock gates
# and buffers
proc clock_source {net} {
  set inversions 0
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [list [[lindex [$net getBTerms] 0] getName] $inversions]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      error "scan stitch: clock net [$net getName] has no driver"
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[string match BUF* $master] || [string match HB* $master]} {
      set net [[$driver findITerm A] getNet]
    } elseif {[string match INV* $master]} {
      set net [[$driver findITerm A] getNet]
      incr inversions
    } else {
      error "scan stitch: clock net [$net getName] comes from $master [$driver getName]"
    }
  }
  error "scan stitch: clock net [$net getName] does not reach a port"
}

# Whether a net reaches an instance pin through buffers only
proc reaches {net target} {
  set nets [list $net]
  for {set depth 0} {$depth < 16 && [llength $nets] > 0} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {$iterm eq $target} {
          return 1
        }
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
          lappend next [[$inst findITerm Y] getNet]
        }
      }
    }
    set nets $next
  }
  return 0
}

# The port's old driver (a tie through a buffer) goes, and the port gets a
# net of its own.
proc free_output_port {bterm} {
  global block
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    foreach iterm [$old getITerms] {
      set driver [$iterm getInst]
      if {![$iterm isOutputSignal] || [llength [$old getITerms]] != 1} {
        continue
      }
      set input_nets {}
      foreach input [$driver getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend input_nets [$input getNet]
        }
      }
      odb::dbInst_destroy $driver
      foreach net $input_nets {
        if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
          set tie [[lindex [$net getITerms] 0] getInst]
          if {[string match TIE* [[$tie getMaster] getName]]} {
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $net
          }
        }
      }
    }
    if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
      odb::dbNet_destroy $old
    }
  }
  set net [odb::dbNet_create $block [$bterm getName]]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$bterm getName]_port"]
  }
  $bterm connect $net
  return $net
}

proc new_cell {master_name name x y} {
  global block db dbu
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "scan stitch: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
}

# A port's buffer stands in the spine beside its pin on the west or east
# edge, or in the spine's top row below a north pin.
set spine_top [expr {$channel + $pipe_height + $spine_height}]
set die_right [expr {[[$block getDieArea] xMax] / $dbu}]
proc beside_pin {bterm} {
  global dbu spine_top die_right
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2 / $dbu}]
  if {$x < 1.0} {
    return [list 2.0 $y]
  } elseif {$x > $die_right - 1.0} {
    return [list [expr {$die_right - 4.0}] $y]
  }
  return [list $x [expr {$spine_top - 1.0}]]
}

# A scan input gets a buffer beside its pin, which then drives the chain,
# unless the pin already meets a single buffer.
proc port_buffer {bterm} {
  global block scan_in_buffer
  set port_net [$bterm getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block [$bterm getName]]
    $bterm connect $port_net
  }
  set loads [$port_net getITerms]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    return [[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
  regexp {\[([0-9]+)\]} [$bterm getName] -> chain
  set net [odb::dbNet_create $block "scan_in_buffered_$chain"]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  set buffer [new_cell $scan_in_buffer "scan_in_buffer_$chain" {*}[beside_pin $bterm]]
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $net
  return $net
}

set report [open $results/scan_chains.txt w]
puts $report "# chain, position from scan_in, and flop or pipe pin as named in the netlist."
puts $report "# A spine flop shifts QN, so the data inverts at each one. A pipe's scan_in and"
puts $report "# scan_out pins stand for that pipe's own chain of the same number, as listed"
puts $report "# in the pipe's scan_chains.txt, and the clamp between scan_out and the port"
puts $report "# passes the data unchanged while test_mode is 1."

# chains through the pipes
# The RTL joins scan_in[2p+k] to u_pipe<p>'s scan_in[k]. Each pipe scan_out
# is clamped like the pipe's other outputs, by release or test_mode, and a
# buffer drives the port.
set pipes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ipr_pipe"} {
    lappend pipes $inst
  }
}
set pipes [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $pipes]
if {[llength $pipes] != 6} {
  error "scan stitch: expected six pipes, found [llength $pipes]"
}
set test_mode_net [[port test_mode] getNet]
set halo $macro_halo
foreach pipe $pipes {
  regexp {([0-9]+)$} [$pipe getName] -> index
  set clamp_flops [$block findInst "u_clamp$index.release_clamp\$_SDFF_PN0_"]
  if {$clamp_flops eq "NULL"} {
    set clamp_flops {}
    foreach inst [$block getInsts] {
      if {[string match "u_clamp$index.release_clamp*" [$inst getName]] && [string match SDF* [[$inst getMaster] getName]]} {
        lappend clamp_flops $inst
      }
    }
    if {[llength $clamp_flops] != 1} {
      error "scan stitch: no single release register for u_clamp$index"
    }
  }
  set clamp_flop [lindex $clamp_flops 0]
  set pipe_box [$pipe getBBox]
  set upper [expr {[$pipe getOrient] eq "R0"}]

  for {set k 0} {$k < $pipe_scan_chains} {incr k} {
    set chain [expr {$index * $pipe_scan_chains + $k}]
    set in [port "scan_in\[$chain\]"]
    set out [port "scan_out\[$chain\]"]
    set pipe_in [$pipe findITerm "scan_in\[$k\]"]
    set pipe_out [$pipe findITerm "scan_out\[$k\]"]
    if {[$in getNet] eq "NULL" || ![reaches [$in getNet] $pipe_in]} {
      error "scan stitch: scan_in\[$chain\] does not reach [$pipe getName]/scan_in\[$k\]"
    }
    port_buffer $in
    set raw [$pipe_out getNet]
    if {$raw eq "NULL"} {
      set raw [odb::dbNet_create $block "[$pipe getName]_scan_out_$k"]
      $pipe_out connect $raw
    }

    # clamp in the spine beside the pipe's pin
    set pin_box [$pipe_out getBBox]
    set x [expr {[$pin_box xMin] / $dbu}]
    if {$upper} {
      set y [expr {[$pipe_box yMin] / $dbu - $halo - 1.0}]
    } else {
      set y [expr {[$pipe_box yMax] / $dbu + $halo}]
    }
    set release [odb::dbNet_create $block "scan_clamp_release_$chain"]
    set clamped [odb::dbNet_create $block "scan_clamp_out_$chain"]
    set inverter [new_cell $scan_clamp_inverter "scan_clamp_inverter_$chain" $x $y]
    [$inverter findITerm A] connect [[$clamp_flop findITerm QN] getNet]
    [$inverter findITerm Y] connect $release
    set gate [new_cell $scan_clamp_gate "scan_clamp_$chain" $x $y]
    [$gate findITerm A1] connect $release
    [$gate findITerm A2] connect $test_mode_net
    [$gate findITerm B] connect $raw
    [$gate findITerm Y] connect $clamped
    set out_net [free_output_port $out]
    set buffer [new_cell $scan_out_buffer "scan_out_buffer_$chain" {*}[beside_pin $out]]
    [$buffer findITerm A] connect $clamped
    [$buffer findITerm Y] connect $out_net

    puts $report "$chain 0 [$pipe getName]/scan_in\[$k\]"
    puts $report "$chain 1 [$pipe getName]/scan_out\[$k\]"
    puts [format "scan chain %d: %s chain %d, clamped by %s" $chain [$pipe getName] $k [$clamp_flop getName]]
  }
}

# spine flops by clock
# Every spine flop is a rising-edge SDFH, so a chain that keeps to one
# clock port and one inversion count needs no lockup latch.
set domains {}
set plain 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    lassign [clock_source [[$inst findITerm CLK] getNet]] clock inversions
    dict lappend domains "$clock $inversions" [list $inst {*}[centre $inst]]
  } elseif {[string match DFF* $master] || [string match DHL* $master] || [string match DLL* $master]} {
    incr plain
  }
}
if {$plain > 0} {
  error "scan stitch: $plain sequential cells have no scan twin"
}
dict for {domain members} $domains {
  lassign $domain clock inversions
  if {$inversions % 2} {
    error "scan stitch: [llength $members] flops take $clock inverted, and no chain is planned for that edge"
  }
  if {![dict exists $top_clock_chains $clock]} {
    error "scan stitch: no chains planned for clock $clock"
  }
}
puts "scan stitch: lockup latches none, every chain keeps one clock edge"

# Each clock's flops are split by x at equal counts, in the order of their
# scan_in pins from west to east. Within its part a chain runs up and
# down strips of the spine.
dict for {clock chains} $top_clock_chains {
  set flops {}
  dict for {domain members} $domains {
    if {[lindex $domain 0] eq $clock} {
      lappend flops {*}$members
    }
  }
  set flops [lsort -real -index 1 $flops]
  set count [llength $flops]
  set parts [llength $chains]
  if {$count < $parts} {
    error "scan stitch: $count flops on $clock for $parts chains"
  }
  set ports {}
  foreach chain $chains {
    set in [port "scan_in\[$chain\]"]
    set out [port "scan_out\[$chain\]"]
    lappend ports [list $chain [pin_x $in] $in $out]
  }
  set ports [lsort -real -index 1 $ports]

  set part 0
  foreach entry $ports {
    lassign $entry chain in_x in out
    set first [expr {$part * $count / $parts}]
    set last [expr {($part + 1) * $count / $parts - 1}]
    set members [lrange $flops $first $last]
    incr part

    set x0 [lindex $members 0 1]
    set x1 [lindex $members end 1]
    set strips [expr {max(2, 2 * round(($x1 - $x0) / $scan_strip_width / 2))}]
    set width [expr {($x1 - $x0) / $strips + 1e-6}]
    set near_left [expr {abs($in_x - $x0) <= abs($in_x - $x1)}]
    set keyed {}
    foreach member $members {
      lassign $member inst x y
      set strip [expr {min($strips - 1, int(($x - $x0) / $width))}]
      if {!$near_left} {
        set strip [expr {$strips - 1 - $strip}]
      }
      set height [expr {$strip % 2 ? -$y : $y}]
      lappend keyed [list $strip $height $inst]
    }
    # Tcl's sort is stable, so strips keep the order along their height.
    set order {}
    foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
      lappend order [lindex $item 2]
    }

    # A chain never ends on a synchronizer's first stage.
    set end [expr {[llength $order] - 1}]
    while {$end > 0 && [string match $sync_first_stage [[lindex $order $end] getName]]} {
      incr end -1
    }
    if {$end < [llength $order] - 1} {
      set tail [lindex $order $end]
      set order [lreplace $order $end $end]
      lappend order $tail
    }

    # scan_in to the first flop, QN to the next SI
    set previous [port_buffer $in]
    set position 0
    foreach inst $order {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous
      puts $report "$chain $position [string map {\\ {}} [$inst getName]]"
      incr position
      set previous [[$inst findITerm QN] getNet]
    }

    # The last QN reaches scan_out through a buffer beside the pin, so the
    # port's load stays off the functional net and the run along the spine
    # can take repeaters.
    set out_net [free_output_port $out]
    set last_flop [lindex $order end]
    set buffer [new_cell $scan_out_buffer "scan_out_buffer_$chain" {*}[beside_pin $out]]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
    puts [format "scan chain %d: %s, %d flops from %s to %s" $chain $clock [llength $order] \
      [[lindex $order 0] getName] [$last_flop getName]]
  }
}
close $report

# functional input buffers
# Every other input but the clocks also gets a buffer beside its pin, so
# that no port meets logic directly (itx_valid did in top-be-10).
set input_buffers 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getIoType] ne "INPUT" || [string match scan_* $name] || $name in {clk ring_clk}} {
    continue
  }
  set port_net [$bterm getNet]
  if {$port_net eq "NULL" || ![llength [$port_net getITerms]]} {
    continue
  }
  set label [string map {[ _ ] {}} $name]
  set net [odb::dbNet_create $block "${label}_buffered"]
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $net
  }
  set buffer [new_cell $input_buffer "${label}_input_buffer" {*}[beside_pin $bterm]]
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $net
  incr input_buffers
}
puts "scan stitch: $input_buffers functional inputs buffered beside their pins"

# The new cells take their supplies and a legal site.
global_connect
detailed_placement
check_placement -verbose
check_supply_pins $block

read_libs $timing_extra_libs
read_constraints $::env(SDC_FILE)
source $platform_dir/setRC.tcl
estimate_parasitics -placement
source $::env(FLOW_DIR)/report_timing.tcl
write_db $results/6_scan.odb
