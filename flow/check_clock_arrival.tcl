# Register clock arrival for the own timing checks (sta), after the SDC has sourced /opt/signoff/sdc.tcl

# Clock arrival at a register's clock pin, mean of early and late, in ps
proc pin_arrival {pin} {
  if {$pin eq ""} {
    return ""
  }
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {[dict size $times] == 0} {
    return ""
  }
  return [expr {[lindex [dict values [lindex [dict values $times] 0]] 0] * 1e12}]
}

# The clock pin of the register that owns a path's startpoint, or "" for a
# port
proc register_clock_pin {pin} {
  if {[catch {get_cells -quiet -of_objects $pin} cell] || $cell eq ""} {
    return ""
  }
  foreach candidate [get_pins -of_objects $cell] {
    if {[get_property $candidate is_register_clock]} {
      return $candidate
    }
  }
  return ""
}

# min, mean and max arrival of every clock's registers, grouped by the
# name's first level when it is one of the given instances, else "top"
proc report_arrivals {prefix instances} {
  dict for {clock pins} [::clock_arrival::latencies] {
    set groups {}
    dict for {pin corners} $pins {
      set name [get_full_name $pin]
      set group top
      set first [lindex [split $name /] 0]
      if {$first in $instances} {
        set group $first
      }
      set value [expr {[lindex [dict values $corners] 0] * 1e12}]
      dict lappend groups $group $value
      if {$group ne "top"} {
        dict lappend groups partitions $value
      }
    }
    dict for {group values} $groups {
      set count [llength $values]
      puts [format "%s %s %s: %d registers, min %.1f, mean %.1f, max %.1f ps" \
        $prefix $clock $group $count [tcl::mathfunc::min {*}$values] \
        [expr {[tcl::mathop::+ {*}$values] / $count}] [tcl::mathfunc::max {*}$values]]
    }
  }
}
