# ipr_top fill, final database, netlist, DEF and extracted parasitics (openroad)

source $::env(FLOW_DIR)/asap7.tcl
source $::env(FLOW_DIR)/flow_checks.tcl
set design $::env(DESIGN)
set results $::env(RESULTS)
source $::env(SETTINGS)
source $::env(CLOSING_SETTINGS)

read_db $results/9_eco.odb
set block [ord::get_db_block]

filler_placement $fill_cells
check_placement -verbose
global_connect
check_supply_pins $block
foreach net [list $power_net $pipe_power_net $ground_net] {
  check_power_grid -net $net
}

# The database and the DEF are written ahead of extraction, which drops
# the router's patches.
write_db $results/final.odb
write_def $results/final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match {TAPCELL*} [$master getName]] || [string match {FILLER*} [$master getName]] ||
        [string match {DECAP*} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $results/final.v

define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/final.spef
if {![file exists $results/final.spef]} {
  error "finish: extraction wrote no parasitics"
}

# routed layout picture
file mkdir $results/images
save_image -width 1600 $results/images/${design}_routed.png

# bump feed points for sign-off
# Bumps stand on a 50 um pitch with one row on the spine's centerline.
# VDD_PIPE and VSS alternate over the pipes, VDD and VSS along the spine.
# Each bump is a pad footprint, fed at points every few um along the M9
# straps of its net under it. The list is pasted into the [power] table of
# the top's sign-off configuration.
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set die_width_um [expr {[$die dx] / $dbu}]
set die_height_um [expr {[$die dy] / $dbu}]
set spine_centre [expr {$channel + $pipe_height + $spine_height / 2.0}]
set pipe_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ipr_pipe"} {
    set box [$inst getBBox]
    lappend pipe_boxes [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
      [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
  }
}
proc over_pipe {x y} {
  global pipe_boxes
  foreach box $pipe_boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return 1
    }
  }
  return 0
}

set straps {}
foreach net_name [list $power_net $pipe_power_net $ground_net] {
  dict set straps $net_name {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq $supply_pin_layer} {
        dict lappend straps $net_name [list [expr {[$wire xMin] / $dbu}] [expr {[$wire yMin] / $dbu}] \
          [expr {[$wire xMax] / $dbu}] [expr {[$wire yMax] / $dbu}]]
      }
    }
  }
}

set sources [dict create $power_net {} $pipe_power_net {} $ground_net {}]
set half_pad [expr {$bump_pad / 2.0}]
set column 0
for {set x [expr {fmod($die_width_um / 2.0, $bump_pitch)}]} {$x < $die_width_um} {set x [expr {$x + $bump_pitch}]} {
  set row 0
  for {set y [expr {fmod($spine_centre, $bump_pitch)}]} {$y < $die_height_um} {set y [expr {$y + $bump_pitch}]} {
    if {abs($y - $spine_centre) < 1.0} {
      set net [expr {$column % 2 ? $ground_net : $power_net}]
    } elseif {[over_pipe $x $y]} {
      set net [expr {($column + $row) % 2 ? $ground_net : $pipe_power_net}]
    } else {
      error "finish: bump at $x $y is over neither a pipe nor the spine"
    }
    set points 0
    foreach strap [dict get $straps $net] {
      lassign $strap x0 y0 x1 y1
      set left [expr {max($x0, $x - $half_pad)}]
      set right [expr {min($x1, $x + $half_pad)}]
      set bottom [expr {max($y0, $y - $half_pad)}]
      set top [expr {min($y1, $y + $half_pad)}]
      if {$left >= $right || $bottom >= $top} {
        continue
      }
      set centre [expr {($left + $right) / 2.0}]
      for {set point [expr {$bottom + 1.0}]} {$point < $top} {set point [expr {$point + 4.0}]} {
        dict lappend sources $net [format {["%s", %.3f, %.3f]} $supply_pin_layer $centre $point]
        incr points
      }
    }
    if {$points == 0} {
      error "finish: the bump of $net at $x $y covers none of its $supply_pin_layer straps"
    }
    incr row
  }
  incr column
}
set toml [open $results/power_sources.toml w]
dict for {net points} $sources {
  puts $toml "sources.$net = \[\n  [join $points ",\n  "],\n\]"
  puts "finish: [llength $points] feed points on $net"
}
close $toml
