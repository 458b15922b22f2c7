# Timing ECO on the routed database, first session: the plan (openroad)
#
# Cells of one size share their layout across the three Vt flavours apart
# from the implant, so a swap leaves every pin and wire in place and needs
# no new route. A repair that adds cells needs an incremental route, and
# the router's first pass over this routed partition went from 0 to
# 832,150 violations at 40%, so no such repair is made here.
#
# This session finds the swaps on extracted parasitics and writes them to
# eco_swaps.txt. Its database is thrown away: the resizer needs the global
# router's incremental mode open, and that mode takes up the wires of some
# swapped cells' nets (47 nets in run pipe-be-4). eco_apply.tcl makes the
# same swaps on the routed database with the router closed.

source $::env(FLOW_DIR)/asap7.tcl
source $::env(FLOW_DIR)/flow_checks.tcl
source $::env(FLOW_DIR)/eco_checks.tcl
set design $::env(DESIGN)
set results $::env(RESULTS)
source $::env(SETTINGS)
source $::env(CLOSING_SETTINGS)
set eco_input [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "$results/9_route.odb"}]
# Hold repair moves cells on hold-missing paths to a slower Vt, in at most
# this many rounds, where each swap keeps this much setup slack (ps) at the
# slow corner.
set eco_hold_rounds 20
set eco_hold_setup_guard 5
# With both corners loaded, the port budgets count from another reference
# register than in sign-off's one-corner sessions (3.8 ps apart on
# edge_in_data[44] in run pipe-be-5), so setup is repaired to this margin.
set eco_setup_margin 5
set eco_swaps [expr {[info exists ::env(ECO_SWAPS)] ? $::env(ECO_SWAPS) : "$results/eco_swaps.txt"}]

read_db $eco_input
set block [ord::get_db_block]
if {[info exists ::env(ECO_SKIP)] && $::env(ECO_SKIP) ne ""} {
  puts "eco: skipped (ECO_SKIP), no swaps: the routed database is passed on unrepaired"
  set out [open $eco_swaps w]
  puts $out "# eco: skipped (ECO_SKIP)"
  close $out
  exit
}
read_libs $timing_extra_libs
source $platform_dir/setRC.tcl
set_flow_dont_use
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_routing_layers -]

# parasitics extracted from the routed database in a session of its own,
# since extraction drops the router's patches from the database
set spef $::env(ECO_SPEF)
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}

# The SDC takes the register nearest the mean clock arrival as the ports'
# reference, so it follows the parasitics, as at sign-off. Read before them
# it put the top's inverse-transform inputs 19 ps of setup better than
# sign-off (top-be-10).
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
puts "eco: before repair"
source $::env(FLOW_DIR)/report_timing.tcl

set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
set net_signatures_before [net_signatures $block]
set wires_before [wire_signatures $block]

# The resizer tells the global router of every swap, which needs its
# incremental mode open, though no net is routed again.
global_route -start_incremental
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -max_iterations $eco_setup_iterations \
  -sequence vt_swap -skip_last_gasp
puts "eco: after setup repair"
report_slack_summary setup max slow {clk inputs outputs}

# Hold by Vt: on each endpoint that misses the hold margin at the fast
# corner, a cell of its worst hold path moves one step to a slower Vt
# (SLVT to LVT to RVT). The cell with the most setup slack at the slow
# corner is tried first, and a swap stays only if the cell's paths keep
# eco_hold_setup_guard of setup slack. The resizer mends hold only with new
# buffers, which would need a new route.
proc slower_vt {master_name} {
  if {![regexp {^(.*)_ASAP7_75t_(SL|L|R)$} $master_name -> base vt]} {
    return ""
  }
  set next [dict get {SL L L R R {}} $vt]
  if {$next eq ""} {
    return ""
  }
  return ${base}_ASAP7_75t_$next
}
proc pin_setup_slack {pin} {
  set worst ""
  foreach path [find_timing_paths -path_delay max -scenes slow -through $pin -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}
proc worst_setup_slack {} {
  set worst ""
  foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}
set setup_before_hold [worst_setup_slack]
set hold_swaps {}
for {set round 1} {$round <= $eco_hold_rounds} {incr round} {
  set paths [find_timing_paths -path_delay min -scenes fast -group_path_count 10000 -endpoint_path_count 1 \
    -slack_max $hold_margin]
  if {[llength $paths] == 0} {
    break
  }
  # A search frees the paths of the one before, so the drivers are read
  # out first.
  set path_drivers {}
  foreach path $paths {
    set drivers {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {![$pin is_top_level_port] && [$pin is_driver]} {
        lappend drivers $pin
      }
    }
    lappend path_drivers $drivers
  }
  set swapped_this_round 0
  set tried [dict create]
  set path_count [llength $paths]
  foreach drivers $path_drivers {
    set candidates {}
    foreach pin $drivers {
      set inst [$pin instance]
      set inst_name [get_full_name $inst]
      if {[dict exists $tried $inst_name]} {
        continue
      }
      dict set tried $inst_name 1
      set master [get_property $inst ref_name]
      set slower [slower_vt $master]
      if {$slower eq "" || [get_lib_cells -quiet */$slower] eq ""} {
        continue
      }
      set setup [pin_setup_slack $pin]
      if {$setup eq "" || $setup < $eco_hold_setup_guard} {
        continue
      }
      lappend candidates [list $inst $pin $setup $master $slower]
    }
    foreach candidate [lsort -real -decreasing -index 2 $candidates] {
      lassign $candidate inst pin setup master slower
      replace_cell $inst [lindex [get_lib_cells */$slower] 0]
      set after [pin_setup_slack $pin]
      if {$after eq "" || $after < $eco_hold_setup_guard} {
        replace_cell $inst [lindex [get_lib_cells */$master] 0]
        continue
      }
      lappend hold_swaps [list $inst $master]
      incr swapped_this_round
      break
    }
  }
  puts "eco: hold round $round, $path_count endpoints under the margin, $swapped_this_round swaps"
  if {$swapped_this_round == 0} {
    break
  }
}
set setup_after_hold [worst_setup_slack]
if {$setup_after_hold < 0 && $setup_after_hold < $setup_before_hold - 0.5} {
  puts [format "eco: the hold swaps took setup from %.1f to %.1f ps, so all %d are undone" \
    $setup_before_hold $setup_after_hold [llength $hold_swaps]]
  foreach swap $hold_swaps {
    replace_cell [lindex $swap 0] [lindex [get_lib_cells */[lindex $swap 1]] 0]
  }
  set hold_swaps {}
}
puts "eco: [llength $hold_swaps] swaps to a slower Vt for hold"
report_slack_summary hold min fast {clk inputs outputs}

# Slew by Vt: the driver of a pin over its slew limit at the slow corner
# moves one step to a faster Vt (RVT to LVT to SLVT), and stays there only
# if its paths keep the hold margin at the fast corner. Detailed routing
# took one clock gate's enable to 329.4 ps against 320 in run pipe-be-7,
# and the resizer mends slew only with new buffers or larger cells, which
# would need a new route.
proc faster_vt {master_name} {
  if {![regexp {^(.*)_ASAP7_75t_(SL|L|R)$} $master_name -> base vt]} {
    return ""
  }
  set next [dict get {R L L SL SL {}} $vt]
  if {$next eq ""} {
    return ""
  }
  return ${base}_ASAP7_75t_$next
}
proc slew_violators {} {
  set report [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] eco_slew_[pid].txt]
  report_check_types -max_slew -violators -scenes slow > $report
  set in [open $report]
  set lines [split [read $in] "\n"]
  close $in
  file delete $report
  set pins {}
  foreach line $lines {
    if {[string match "*(VIOLATED)*" $line]} {
      lappend pins [lindex $line 0]
    }
  }
  return $pins
}
proc pin_hold_slack {pin} {
  set worst ""
  foreach path [find_timing_paths -path_delay min -scenes fast -through $pin -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}
set slew_swaps {}
for {set round 1} {$round <= 3} {incr round} {
  set violators [slew_violators]
  set swapped_this_round 0
  foreach name $violators {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      puts "eco: slew round $round, $name is not a pin here"
      continue
    }
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} {
      continue
    }
    set inst [get_cells -of_objects $driver]
    set master [get_property $inst ref_name]
    set faster [faster_vt $master]
    if {$faster eq "" || [get_lib_cells -quiet */$faster] eq ""} {
      puts "eco: slew round $round, $name: driver [get_full_name $inst] ($master) has no faster Vt"
      continue
    }
    replace_cell $inst [lindex [get_lib_cells */$faster] 0]
    set hold [pin_hold_slack $driver]
    if {$hold ne "" && $hold < $hold_margin} {
      replace_cell $inst [lindex [get_lib_cells */$master] 0]
      puts [format "eco: slew round %d, %s: %s to %s undone, hold %.1f ps" $round $name $master $faster $hold]
      continue
    }
    lappend slew_swaps [list [get_full_name $inst] $master $faster]
    incr swapped_this_round
  }
  puts "eco: slew round $round, [llength $violators] pins over the limit, $swapped_this_round swaps"
  if {$swapped_this_round == 0} {
    break
  }
}
puts "eco: [llength $slew_swaps] swaps to a faster Vt for slew, [llength [slew_violators]] pins still over"

# the swaps, with a check that nothing else changed
if {[net_signatures $block] ne $net_signatures_before} {
  error "eco: the repair changed more than threshold voltages"
}
set swaps {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters_before $name]} {
    error "eco: the repair added cell $name"
  }
  set master [[$inst getMaster] getName]
  if {$master ne [dict get $masters_before $name]} {
    lappend swaps [list $name [dict get $masters_before $name] $master]
  }
}
if {[llength [$block getInsts]] != [dict size $masters_before]} {
  error "eco: the repair removed cells"
}
set out [open $eco_swaps w]
puts $out "# instance, master before, master after (flow/eco.tcl on [file tail $eco_input])"
foreach swap [lsort -index 0 $swaps] {
  puts $out [join $swap " "]
}
close $out
puts "eco: [llength $swaps] swaps written to $eco_swaps"

# In this session the router's incremental mode takes up wires, which is
# why its database is not written. The check that eco_apply.tcl makes is
# run here too, so that its failure on such a database stays in the log.
if {[catch {check_wires_kept $block $wires_before} message]} {
  puts "eco: as expected in the plan session, which writes no database: $message"
} else {
  puts "eco: the plan session kept every wire"
}
puts "eco: after repair (plan)"
source $::env(FLOW_DIR)/report_timing.tcl
