# Flat timing across both levels for one mode and one corner (sta)

# sta takes its thread count from the command line
if {[info commands set_thread_count] eq ""} {
  proc set_thread_count {count} {}
}
# sta can stop on a fault as it exits, so every line is written at once.
fconfigure stdout -buffering line
source $::env(FLOW_DIR)/asap7.tcl
set mode $::env(SIGNOFF_MODE)
set corner $::env(FLAT_CORNER)
set clocks $::env(FLAT_CLOCKS)
set pipes {u_pipe0 u_pipe1 u_pipe2 u_pipe3 u_pipe4 u_pipe5}
set path_count 10
set start_time [clock seconds]

proc fail {text} {
  puts "flat error: $text"
  exit 1
}

proc progress {text} {
  global start_time
  puts "flat step: $text at [expr {[clock seconds] - $start_time}] s"
}

foreach name {FLAT_TOP_NETLIST FLAT_PIPE_NETLIST FLAT_TOP_SPEF FLAT_PIPE_SPEF FLAT_SDC} {
  if {![file exists $::env($name)]} {
    fail "$name $::env($name) does not exist"
  }
}
if {$clocks ni {propagated ideal}} {
  fail "FLAT_CLOCKS is $clocks, not propagated or ideal"
}
puts "flat inputs: top $::env(FLAT_TOP_NETLIST) $::env(FLAT_TOP_SPEF), pipe $::env(FLAT_PIPE_NETLIST) $::env(FLAT_PIPE_SPEF)"
puts "flat parasitics: $::env(FLAT_PARASITICS)"
puts "flat clocks: $clocks"
puts "flat constraints: $::env(FLAT_SDC), mode $mode, corner $corner"

# Cells and SRAMs only. The partition abstract stays unread, so every
# u_pipeN links to the partition's own netlist.
read_libs {} $corner
read_verilog $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_PIPE_NETLIST)
link_design ipr_top

foreach pipe $pipes {
  set leaves [llength [get_cells -quiet $pipe/*]]
  if {$leaves < 1000} {
    fail "$pipe holds $leaves cells; it did not link to the partition netlist"
  }
  if {[llength [get_pins -quiet $pipe/*]] == 0} {
    fail "$pipe has no ports to time through"
  }
}
puts "flat cells: [sta::network_leaf_instance_count]"

# The top's parasitics go first. Each partition's nets at its ports then
# join the top net's network, which a later read of the top would replace.
read_spef $::env(FLAT_TOP_SPEF)
foreach pipe $pipes {
  read_spef -path $pipe $::env(FLAT_PIPE_SPEF)
}
progress "parasitics read"

set ::clock_tree_built [expr {$clocks eq "propagated"}]
set SIGNOFF_MODE $mode
source $::env(FLAT_SDC)
source $::env(FLOW_DIR)/check_clock_arrival.tcl

# clock gates in scan shift
# OpenSTA passes no clock edge through an ICG whose SE is held at 1, which
# leaves every gated register untimed in scan shift. SE is held at 0
# instead with ENA free, so the clock passes as in silicon, and ENA's
# gating check is dropped because SE masks ENA during shift.
if {$mode eq "scan_shift"} {
  suppress_msg 1521
  set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
  set_case_analysis 0 [get_pins -of_objects $gates -filter "lib_pin_name == SE"]
  set_false_path -to [get_pins -of_objects $gates -filter "lib_pin_name == ENA"]
  puts "flat note: scan shift times [llength $gates] clock gates with SE held at 0 and ENA free"
}
progress "constraints read"

# A driver without parasitics is timed with no wire. With extracted
# parasitics only drivers without loads may lack them.
sta::with_output_to_variable text { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]} {
  fail "no parasitic annotation summary"
}
set missing {}
foreach line [lrange [split $text "\n"] 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  lappend missing $name
}
puts "flat unannotated drivers: $unannotated"
if {[string match extracted* $::env(FLAT_PARASITICS)]} {
  set loaded {}
  foreach name $missing {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
      lappend loaded $name
    }
  }
  if {[llength $loaded] > 0} {
    fail "[llength $loaded] drivers with loads have no parasitics, for example [lrange $loaded 0 4]"
  }
} else {
  puts "flat note: parasitics are not extracted, so $unannotated drivers stay without wire"
}

# register clock arrival by level and pipe
if {$clocks eq "propagated" && $mode eq "func_on"} {
  report_arrivals "flat clock $mode $corner" $pipes
  progress "clock arrivals"
}

# Each search frees the paths of the one before, so every path is read at
# once, and clock arrivals are read only after the search. A path between
# two pipes passes the ports of both.
proc crossing_paths {delay} {
  global pipes path_count clocks
  set found {}
  foreach pipe $pipes {
    foreach path [find_timing_paths -path_delay $delay -through [get_pins $pipe/*] \
        -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack] {
      set launch_clock [get_property $path startpoint_clock]
      set capture_clock [get_property $path endpoint_clock]
      lappend found [list [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
        [expr {$launch_clock eq "" ? "input" : [get_name $launch_clock]}] \
        [expr {$capture_clock eq "" ? "output" : [get_name $capture_clock]}] \
        [get_property $path startpoint] [get_property $path endpoint_clock_pin]]
    }
  }

  # Ideal clocks still carry the tree's delay at the pins, so no skew is
  # read from them.
  set timed {}
  foreach entry $found {
    lassign $entry slack start end launch_clock capture_clock start_pin capture_pin
    set launch ""
    set capture ""
    if {$clocks eq "propagated"} {
      set launch [pin_arrival [register_clock_pin $start_pin]]
      set capture [pin_arrival $capture_pin]
    }
    lappend timed [list $slack $start $end $launch_clock $capture_clock $launch $capture]
  }
  set found $timed
  set unique {}
  foreach entry [lsort -real -index 0 $found] {
    set key [lindex $entry 2]
    if {![dict exists $unique $key]} {
      dict set unique $key $entry
    }
  }
  return [lrange [dict values $unique] 0 [expr {$path_count - 1}]]
}

# Setup is judged at the slow corner, hold at both.
set checks [dict get {slow {max min} fast {min}} $corner]
foreach delay $checks {
  set check [dict get {max setup min hold} $delay]
  set worst [expr {[sta::worst_slack_cmd $delay] * 1e12}]
  set total [expr {[sta::total_negative_slack_cmd $delay] * 1e12}]
  set count [sta::endpoint_violation_count $delay]
  puts [format "flat %s %s %s: worst %.1f ps, total %.1f ps, %d failing endpoints" \
    $mode $corner $check $worst $total $count]
  # In scan shift only the chains may cross, and only once they are
  # stitched.
  set crossing [crossing_paths $delay]
  if {[llength $crossing] == 0 && $mode eq "func_on"} {
    fail "no $check path crosses a partition's ports"
  } elseif {[llength $crossing] == 0} {
    puts "flat $mode $corner $check crossing: none"
  }
  set rank 0
  foreach entry $crossing {
    lassign $entry slack start end launch_clock capture_clock launch capture
    incr rank
    set skew [expr {$capture eq "" || $launch eq "" ? "none" : [format %.1f [expr {$capture - $launch}]]}]
    puts [format "flat %s %s %s crossing %d: %.1f ps from %s to %s (%s to %s, clock skew %s ps)" \
      $mode $corner $check $rank $slack $start $end $launch_clock $capture_clock $skew]
  }
  progress "$check paths"
  report_checks -path_delay $delay -through [get_pins u_pipe*/*] -format full_clock_expanded \
    -group_path_count 2 -endpoint_path_count 1
  report_checks -path_delay $delay -format full_clock_expanded -group_path_count 1
}
puts "flat done: $mode $corner"
