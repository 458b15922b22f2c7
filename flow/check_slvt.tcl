# Threshold-voltage mix of one level's cells, from its database (openroad)

read_db $::env(SLVT_ODB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "slvt error: $::env(SLVT_ODB) holds no design"
  exit 1
}
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  source $::env(CHECK_CASE)
}
set level [$block getName]

# Taps and fill are not logic. Macros are counted apart.
set counts {R 0 L 0 SL 0}
set excluded {taps 0 fill 0 macros 0}
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    dict incr excluded macros
  } elseif {[string match TAPCELL* $name]} {
    dict incr excluded taps
  } elseif {[string match FILLER* $name] || [string match DECAP* $name]} {
    dict incr excluded fill
  } elseif {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> tag]} {
    dict incr counts $tag
  } else {
    lappend unknown $name
  }
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
puts [format "slvt level %s: %d cells, RVT %d, LVT %d, SLVT %d; excluded %d taps, %d fill, %d macros" \
  $level $cells [dict get $counts R] [dict get $counts L] [dict get $counts SL] \
  [dict get $excluded taps] [dict get $excluded fill] [dict get $excluded macros]]
if {[llength $unknown] > 0} {
  puts "slvt error: [llength $unknown] cells of no known Vt, for example [lsort -unique [lrange $unknown 0 9]]"
  exit 1
}
if {$cells == 0} {
  puts "slvt error: $level has no standard cells"
  exit 1
}
