# ipr_top pins, sourced by floorplan.tcl and global_place.tcl
#
# Inverse-transform pins go on the west edge and loop-filter pins on the
# east edge, both within the spine. Ring and scan go north.
#
# The clocks and resets go on the west edge too. From the north edge their
# wires cross a row of pipes, where no buffer can stand: in run top-be-5 clk
# reached its first buffer with 411 ps of slew at SS, over the 320 ps limit,
# and some 190 ps after the pin.

set spine_bottom [expr {$channel + $pipe_height}]
set spine_top [expr {$spine_bottom + $spine_height}]

set west {}
set east {}
set north {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  switch -glob $name {
    itx_* - clk - rst_n - ring_clk - ring_rst_n { lappend west $name }
    lf_* { lappend east $name }
    default { lappend north $name }
  }
}
# A chain through a pipe has its pins right above that pipe's own scan
# pins. Its wire then crosses one row of pipes, where no buffer can stand,
# and runs in the spine for the rest.
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ipr_pipe" || ![regexp {([0-9]+)$} [$inst getName] -> pipe_index]} {
    continue
  }
  foreach kind {in out} {
    for {set k 0} {$k < 2} {incr k} {
      set box [[$inst findITerm "scan_$kind\[$k\]"] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set name "scan_$kind\[[expr {2 * $pipe_index + $k}]\]"
      set north [lsearch -all -inline -exact -not $north $name]
      set_io_pin_constraint -region [format "top:%.3f-%.3f" [expr {$x - 6.0}] [expr {$x + 6.0}]] -pin_names [list $name]
    }
  }
}

# The spine's clk chains take its flops in thirds by x, in the order of
# their scan_in pins, and run from the scan_in end to the far end. Each
# chain's scan_in goes near the left of its third and its scan_out near
# the right, clear of the pipe chains' pins.
set die_width_um [expr {[[$block getDieArea] dx] / double($dbu)}]
foreach chain {12 13 14} part {0 1 2} {
  set left [expr {$part * $die_width_um / 3.0}]
  set right [expr {($part + 1) * $die_width_um / 3.0}]
  foreach {kind x0 x1} [list in [expr {$left + 60.0}] [expr {$left + 70.0}] out [expr {$right - 20.0}] [expr {$right - 10.0}]] {
    set name "scan_$kind\[$chain\]"
    set north [lsearch -all -inline -exact -not $north $name]
    set_io_pin_constraint -region [format "top:%.3f-%.3f" $x0 $x1] -pin_names [list $name]
  }
}

set_io_pin_constraint -region left:$spine_bottom-$spine_top -pin_names $west
set_io_pin_constraint -region right:$spine_bottom-$spine_top -pin_names $east
set_io_pin_constraint -region top:* -pin_names $north
place_pins -hor_layers [lindex $pin_layers 0] -ver_layers [lindex $pin_layers 1] -min_distance 2 -min_distance_in_tracks
