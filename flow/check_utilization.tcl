# Partition utilization, as cells, taps and macros over the core without fill (openroad)

read_db $::env(UTILIZATION_ODB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "utilization error: $::env(UTILIZATION_ODB) holds no design"
  exit 1
}
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  source $::env(CHECK_CASE)
}
set target $::env(UTILIZATION_TARGET)
set tolerance $::env(UTILIZATION_TOLERANCE)
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / $dbu / $dbu}]
if {$core_area <= 0} {
  puts "utilization error: $::env(UTILIZATION_ODB) has no core area"
  exit 1
}

set areas {cells 0.0 taps 0.0 macros 0.0 fill 0.0}
set counts {cells 0 taps 0 macros 0 fill 0 unplaced 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set kind macros
  } elseif {[string match TAPCELL* $name]} {
    set kind taps
  } elseif {[string match FILLER* $name] || [string match DECAP* $name]} {
    set kind fill
  } else {
    set kind cells
  }
  dict set areas $kind [expr {[dict get $areas $kind] + $area}]
  dict incr counts $kind
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    dict incr counts unplaced
  }
}
if {[dict get $counts unplaced] > 0} {
  puts "utilization error: [dict get $counts unplaced] instances are not placed"
  exit 1
}
if {[dict get $counts cells] == 0} {
  puts "utilization error: no standard cells"
  exit 1
}

set used [expr {[dict get $areas cells] + [dict get $areas taps] + [dict get $areas macros]}]
set utilization [expr {100.0 * $used / $core_area}]
puts [format "utilization %s %s: %.1f%% (%d cells %.0f um2, %d taps %.0f um2, %d macros %.0f um2, core %.0f um2)" \
  [$block getName] $::env(UTILIZATION_STAGE) $utilization \
  [dict get $counts cells] [dict get $areas cells] [dict get $counts taps] [dict get $areas taps] \
  [dict get $counts macros] [dict get $areas macros] $core_area]
puts [format "utilization excluded: %d fill cells, %.0f um2" [dict get $counts fill] [dict get $areas fill]]
# Tree, repair and hold buffers still add cells after placement, so only
# the routed database is held to the target.
if {!$::env(UTILIZATION_JUDGED)} {
  puts [format "utilization not judged: %.1f%% before the clock tree and repair" $utilization]
  exit 0
}
if {abs($utilization - $target) > $tolerance} {
  puts [format "utilization miss: %.1f%% is %s %g%% by more than %g point" $utilization \
    [expr {$utilization > $target ? "above" : "below"}] $target $tolerance]
  exit 1
}
puts [format "utilization met: %.1f%% is within %g point of %g%%" $utilization $tolerance $target]
