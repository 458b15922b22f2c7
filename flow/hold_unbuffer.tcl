# Hold buffers taken back out on the routed estimate, for the top's
# global-route stage
#
# The tree stage buffers hold on the placement estimate, with the setup
# guard of hold_branch.tcl. The global route and its pipe clock balance then
# move the clock arrivals by tens of picoseconds, one endpoint this way and
# another that way. In run rc-2 (top-be-20) itx_data[9] carried six hold
# buffers from the tree, and on the routed estimate it had 42.8 ps of hold at
# FF and -5.7 ps of setup at SS; routed and extracted it kept 49 ps of hold
# and missed setup by 3.8 ps, and the Vt-only ECO on the routed database
# cannot take a buffer out. Here a path under unbuffer_setup_below of setup
# at SS gives up one hold buffer of its own, where the buffer's paths keep
# the hold margin, the buffer's own delay at FF and unbuffer_hold_guard of
# hold after it. The guard covers the difference between the routed
# estimate and extraction (hold at FF up to 6.7 ps lower after extraction in
# top-be-20 on these inputs) and the change in the neighbours' wire load.

# worst slack through a pin at one corner
proc slack_through {pin delay corner} {
  set worst ""
  foreach path [find_timing_paths -path_delay $delay -scenes $corner -through $pin -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# the buffer's delay on the worst hold path through it at FF (ps)
proc hold_buffer_delay {inst_name} {
  set in_pin [get_pins $inst_name/A]
  set out_name $inst_name/Y
  foreach path [find_timing_paths -path_delay min -scenes fast -through $in_pin -group_path_count 1] {
    set in_arrival ""
    foreach point [get_property $path points] {
      set pin_name [get_full_name [get_property $point pin]]
      if {$pin_name eq "$inst_name/A"} {
        set in_arrival [get_property $point arrival]
      } elseif {$pin_name eq $out_name && $in_arrival ne ""} {
        return [expr {[get_property $point arrival] - $in_arrival}]
      }
    }
  }
  return ""
}

# hold buffers on a path, in path order: instances with the names that the
# hold repairs give (unbuffer_patterns); unbuffer_over_held takes only
# buffers among them whose output drives one load
proc path_hold_buffers {path} {
  global unbuffer_patterns
  set names {}
  foreach point [lrange [get_property $path points] 1 end] {
    set pin [get_property $point pin]
    if {[$pin is_top_level_port]} {
      continue
    }
    set pin_name [get_full_name $pin]
    if {![string match */Y $pin_name]} {
      continue
    }
    set inst_name [string range $pin_name 0 end-2]
    set matched 0
    foreach pattern $unbuffer_patterns {
      if {[string match $pattern $inst_name]} {
        set matched 1
      }
    }
    if {$matched} {
      lappend names $inst_name
    }
  }
  return $names
}

# $refresh routes the changed nets again and brings the parasitics up to
# date.
proc unbuffer_over_held {prefix refresh} {
  global hold_margin unbuffer_setup_below unbuffer_hold_guard unbuffer_rounds
  set block [ord::get_db_block]
  set removed_all {}
  for {set round 1} {$round <= $unbuffer_rounds} {incr round} {
    # Path ends from one timing query are gone after the next, so each
    # setup path's buffers are listed before any hold is asked for.
    set setup_paths {}
    foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max $unbuffer_setup_below] {
      lappend setup_paths [list [get_full_name [get_property $path endpoint]] [get_property $path slack] \
        [path_hold_buffers $path]]
    }
    set chosen {}
    set taken [dict create]
    foreach entry $setup_paths {
      lassign $entry endpoint setup names
      foreach name [lreverse $names] {
        if {[dict exists $taken $name]} {
          break
        }
        set inst [$block findInst $name]
        if {$inst eq "NULL" || ![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
          continue
        }
        set out_net [[$inst findITerm Y] getNet]
        if {$out_net eq "NULL" || [llength [$out_net getITerms]] != 2 || [llength [$out_net getBTerms]] != 0} {
          continue
        }
        set hold [slack_through [get_pins $name/Y] min fast]
        set delay [hold_buffer_delay $name]
        if {$hold eq "" || $delay eq ""} {
          continue
        }
        if {$hold - $delay >= $hold_margin + $unbuffer_hold_guard} {
          dict set taken $name 1
          lappend chosen $name
          puts [format "%s: round %d, %s: setup %.1f ps at SS; %s out, hold %.1f ps at FF less its %.1f ps" \
            $prefix $round $endpoint $setup $name $hold $delay]
          break
        }
      }
    }
    puts "$prefix: round $round, [llength $setup_paths] setup endpoints under $unbuffer_setup_below ps, [llength $chosen] buffers out"
    if {[llength $chosen] == 0} {
      break
    }
    # Taken out on the database: the buffer's load goes to its input net.
    # remove_buffers refused these buffers (RSZ-0097) on top-be-20's global
    # route, and with an unmatched list it strips every buffer.
    set count_before [llength [$block getInsts]]
    foreach name $chosen {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "$prefix: hold buffer $name not found"
      }
      set in_net [[$inst findITerm A] getNet]
      set out_net [[$inst findITerm Y] getNet]
      set loads {}
      foreach iterm [$out_net getITerms] {
        if {[[$iterm getInst] getName] ne $name} {
          lappend loads $iterm
        }
      }
      if {$in_net eq "NULL" || [llength $loads] != 1} {
        error "$prefix: hold buffer $name has no input net or not one load"
      }
      set load [lindex $loads 0]
      $load disconnect
      $load connect $in_net
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $out_net
    }
    set count_after [llength [$block getInsts]]
    if {$count_before - $count_after != [llength $chosen]} {
      error "$prefix: [expr {$count_before - $count_after}] cells taken out, not [llength $chosen]"
    }
    lappend removed_all {*}$chosen
    uplevel #0 $refresh
  }
  return $removed_all
}
