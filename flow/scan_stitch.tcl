# Scan chains stitched by placement, scan_in[i] to scan_out[i] (openroad)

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

# scan flops, and any flop left without a scan twin
set flops {}
set plain 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    lappend flops [list $inst {*}[centre $inst]]
  } elseif {[string match DFF* $master] || [string match DHL* $master] || [string match DLL* $master]} {
    incr plain
  }
}
if {$plain > 0} {
  error "scan stitch: $plain sequential cells have no scan twin"
}

# Chains split the core by x at equal counts. Chain i takes the part on
# the side of its scan_in pin.
set flops [lsort -real -index 1 $flops]
set count [llength $flops]
set ports {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set in [$block findBTerm "scan_in\[$chain\]"]
  set out [$block findBTerm "scan_out\[$chain\]"]
  if {$in eq "NULL" || $out eq "NULL"} {
    error "scan stitch: no port scan_in\[$chain\] or scan_out\[$chain\]"
  }
  lappend ports [list $chain [pin_x $in] $in $out]
}
set ports [lsort -real -index 1 $ports]

# Within its part each chain runs up and down strips of the core, in an
# even number of strips so that it ends on the pin edge where it started.
set chain_files {}
set report [open $results/scan_chains.txt w]
puts $report "# chain, position from scan_in and flop as named in the netlist. Every stage shifts QN, so the data inverts at each flop."
set part 0
foreach port $ports {
  lassign $port chain in_x in out
  set first [expr {$part * $count / $scan_chains}]
  set last [expr {($part + 1) * $count / $scan_chains - 1}]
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
  set previous [$in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $in connect $previous
  }
  # Where placement put a port buffer on the pin, the chain starts behind it.
  set port_loads [$previous getITerms]
  if {[llength $port_loads] == 1} {
    set port_buffer [[lindex $port_loads 0] getInst]
    set port_output [$port_buffer findITerm Y]
    if {[[$port_buffer getMaster] getName] eq $port_buffer_cell && $port_output ne "NULL"} {
      if {[$port_output getNet] eq "NULL"} {
        $port_output connect [odb::dbNet_create $block "scan_in_buffered_$chain"]
      }
      set previous [$port_output getNet]
    }
  }
  set position 0
  foreach inst $order {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    puts $report "$chain $position [string map {\\ {}} [$inst getName]]"
    incr position
    set previous [[$inst findITerm QN] getNet]
  }

  # The last QN reaches scan_out through a buffer, so the port's load stays
  # off the functional net. The tie or buffer that held the port low goes.
  set old [$out getNet]
  if {$old ne "NULL"} {
    $out disconnect
    foreach iterm [$old getITerms] {
      set driver [$iterm getInst]
      if {[$iterm isOutputSignal] && [llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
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
    }
    if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
      odb::dbNet_destroy $old
    }
  }
  set out_net [odb::dbNet_create $block "scan_out\[$chain\]"]
  if {$out_net eq "NULL"} {
    set out_net [odb::dbNet_create $block "scan_out_net_$chain"]
  }
  $out connect $out_net
  set buffer [odb::dbInst_create $block [$db findMaster $scan_out_buffer] "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net
  set last_flop [lindex $order end]
  $buffer setLocation {*}[[$last_flop getBBox] xMin] [[$last_flop getBBox] yMin]
  $buffer setPlacementStatus PLACED
  puts [format "scan chain %d: %d flops from %s to %s" $chain [llength $order] \
    [[lindex $order 0] getName] [$last_flop getName]]
}
close $report

# The new buffers take their supplies and a legal site.
global_connect
set_placement_padding -global -left $placement_padding -right $placement_padding
detailed_placement
check_placement -verbose
check_supply_pins $block

read_libs $timing_extra_libs
read_constraints $::env(SDC_FILE)
source $platform_dir/setRC.tcl
estimate_parasitics -placement
source $::env(FLOW_DIR)/report_timing.tcl
write_db $results/6_scan.odb
