# Plain channels of the top: gaps between partitions and from a partition to the die edge (openroad)

read_db $::env(CHANNELS_ODB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "channels error: $::env(CHANNELS_ODB) holds no design"
  exit 1
}
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  source $::env(CHECK_CASE)
}
set limit $::env(CHANNEL_LIMIT)
set dbu [expr {double([$block getDbUnitsPerMicron])}]

proc box_um {box} {
  global dbu
  return [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
}

lassign [box_um [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
set centre_y [expr {($die_y0 + $die_y1) / 2}]

# partitions by row, and the top's own cells
set rows {upper {} lower {}}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "ipr_pipe"} {
    set box [box_um [$inst getBBox]]
    set row [expr {([lindex $box 1] + [lindex $box 3]) / 2 > $centre_y ? "upper" : "lower"}]
    dict lappend rows $row [list [$inst getName] {*}$box]
  } elseif {![$master isBlock] && ![string match FILLER* [$master getName]] && ![string match DECAP* [$master getName]]} {
    lappend cells [box_um [$inst getBBox]]
  }
}
foreach row {upper lower} {
  if {[llength [dict get $rows $row]] != 3} {
    puts "channels error: the $row row holds [llength [dict get $rows $row]] partitions, not 3"
    exit 1
  }
}

# Cells whose box overlaps a channel mean the top placed logic there, so
# the gap is no plain channel.
proc cells_in {x0 y0 x1 y1} {
  global cells
  set count 0
  foreach box $cells {
    lassign $box cx0 cy0 cx1 cy1
    if {$cx1 > $x0 + 1e-3 && $cx0 < $x1 - 1e-3 && $cy1 > $y0 + 1e-3 && $cy0 < $y1 - 1e-3} {
      incr count
    }
  }
  return $count
}

set channels {}
proc channel {label x0 y0 x1 y1 width} {
  global channels
  lappend channels [list $label $width [cells_in $x0 $y0 $x1 $y1]]
}

dict for {row boxes} $rows {
  set boxes [lsort -real -index 1 $boxes]
  set previous ""
  foreach box $boxes {
    lassign $box name x0 y0 x1 y1
    if {$previous eq ""} {
      channel "$name to the west edge" $die_x0 $y0 $x0 $y1 [expr {$x0 - $die_x0}]
    } else {
      lassign $previous before bx0 by0 bx1 by1
      channel "$before to $name" $bx1 [expr {min($y0, $by0)}] $x0 [expr {max($y1, $by1)}] [expr {$x0 - $bx1}]
    }
    if {$row eq "upper"} {
      channel "$name to the north edge" $x0 $y1 $x1 $die_y1 [expr {$die_y1 - $y1}]
    } else {
      channel "$name to the south edge" $x0 $die_y0 $x1 $y0 [expr {$y0 - $die_y0}]
    }
    set previous $box
  }
  lassign $previous name x0 y0 x1 y1
  channel "$name to the east edge" $x1 $y0 $die_x1 $y1 [expr {$die_x1 - $x1}]
}

# The spine between the rows holds the top's logic and is no channel.
set spine_bottom [tcl::mathfunc::max {*}[lmap box [dict get $rows lower] {lindex $box 4}]]
set spine_top [tcl::mathfunc::min {*}[lmap box [dict get $rows upper] {lindex $box 2}]]
puts [format "channels spine: %.2f um high, %d cells (not a plain channel)" [expr {$spine_top - $spine_bottom}] \
  [cells_in $die_x0 $spine_bottom $die_x1 $spine_top]]

set misses 0
set widest 0.0
foreach entry $channels {
  lassign $entry label width count
  if {$count > 0} {
    puts [format "channels %s: %.2f um, %d cells placed, so not a plain channel" $label $width $count]
    continue
  }
  set widest [expr {max($widest, $width)}]
  if {$width > $limit + 1e-3} {
    puts [format "channels %s: %.2f um, wider than %g um" $label $width $limit]
    incr misses
  } else {
    puts [format "channels %s: %.2f um" $label $width]
  }
}
puts [format "channels widest plain channel %.2f um (at most %g um), %d too wide" $widest $limit $misses]
if {$misses > 0} {
  exit 1
}
