# Clock arrival and the skew of the worst paths of one level alone, one corner (sta)

# sta takes its thread count from the command line
if {[info commands set_thread_count] eq ""} {
  proc set_thread_count {count} {}
}
# sta can stop on a fault as it exits, so every line is written at once.
fconfigure stdout -buffering line
source $::env(FLOW_DIR)/asap7.tcl
set level $::env(CLOCK_LEVEL)
set corner $::env(CLOCK_CORNER)
set mode func_on

proc fail {text} {
  puts "level error: $text"
  exit 1
}

if {$::env(CLOCK_CLOCKS) ne "propagated"} {
  fail "clocks are $::env(CLOCK_CLOCKS), so there is no arrival to measure"
}

set extra_libs {}
if {$level eq "ipr_top"} {
  set extra_libs [list $::env(CLOCK_ABSTRACT_LIB)]
}
foreach file [list $::env(CLOCK_NETLIST) $::env(CLOCK_SPEF) $::env(CLOCK_SDC) \
    {*}[lmap lib $extra_libs {string map [list CORNER [dict get $corner_names $corner]] $lib}]] {
  if {![file exists $file]} {
    fail "$file does not exist"
  }
}
puts "level inputs: $::env(CLOCK_NETLIST) $::env(CLOCK_SPEF) $::env(CLOCK_SDC) $extra_libs"
puts "level parasitics: $::env(CLOCK_PARASITICS)"

read_libs $extra_libs $corner
read_verilog $::env(CLOCK_NETLIST)
link_design $level
read_spef $::env(CLOCK_SPEF)
set ::clock_tree_built 1
set SIGNOFF_MODE $mode
source $::env(CLOCK_SDC)
source $::env(FLOW_DIR)/check_clock_arrival.tcl

# At the top the partitions' clock pins count as registers, so they are
# grouped apart from the top's own flops.
report_arrivals "level clock $level $corner" {u_pipe0 u_pipe1 u_pipe2 u_pipe3 u_pipe4 u_pipe5}

# The top's tree ends at each partition's clock pin, where the abstract
# takes over.
if {$level eq "ipr_top"} {
  foreach pin [get_pins -quiet u_pipe*/clk] {
    set arrival [pin_arrival $pin]
    if {$arrival eq ""} {
      fail "no clock reaches [get_full_name $pin]"
    }
    puts [format "level partition pin %s %s: %.1f ps" $corner [get_full_name $pin] $arrival]
  }
}

# worst paths between registers, with their launch and capture arrival
set launch_pins [all_registers -clock_pins]
set capture_pins [all_registers -data_pins]
foreach delay {max min} {
  set check [dict get {max setup min hold} $delay]
  set found {}
  foreach path [find_timing_paths -path_delay $delay -from $launch_pins -to $capture_pins \
      -group_path_count 3 -endpoint_path_count 1 -sort_by_slack] {
    lappend found [list [get_property $path slack] [get_property $path startpoint] \
      [get_property $path endpoint_clock_pin] [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]]]
  }
  # Clock arrivals are read only after the search, whose paths they would
  # free.
  set rank 0
  foreach entry $found {
    lassign $entry slack start_pin capture_pin start end
    set launch [pin_arrival [register_clock_pin $start_pin]]
    set capture [pin_arrival $capture_pin]
    if {$launch eq "" || $capture eq ""} {
      continue
    }
    incr rank
    puts [format "level path %s %s %s %d: slack %.1f ps, launch %.1f, capture %.1f, skew %.1f ps (%s to %s)" \
      $level $corner $check $rank $slack $launch $capture [expr {$capture - $launch}] $start $end]
  }
}
puts "level done: $level $corner"
