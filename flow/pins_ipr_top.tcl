# ipr_top pins, sourced by floorplan.tcl and global_place.tcl
#
# Inverse-transform pins go on the west edge and loop-filter pins on the
# east edge, both within the spine. Only the ring goes north.
#
# The clocks, resets and scan pins sit on the west and east edges too.
# From the north edge their wires cross a row of pipes, where no buffer can
# stand: in run top-be-5 clk reached its first buffer with 411 ps of slew
# at SS, over the 320 ps limit, and in run top-be-6 scan_out[6] missed its
# output budget by 26.9 ps on 282 ps of unbuffered wire.

set spine_bottom [expr {$channel + $pipe_height}]
set spine_top [expr {$spine_bottom + $spine_height}]
set dbu [$block getDbUnitsPerMicron]
set die_width_um [expr {[[$block getDieArea] dx] / double($dbu)}]

# Regions from the floorplan's pass give way to this one's.
foreach bterm [$block getBTerms] {
  $bterm resetConstraintRegion
}

set west {}
set east {}
set north {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  switch -glob $name {
    itx_* - clk - rst_n - ring_clk - ring_rst_n - scan_en - test_mode { lappend west $name }
    lf_* { lappend east $name }
    scan_* { }
    default { lappend north $name }
  }
}

# A chain through a pipe takes the edge nearer that pipe's scan pins.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ipr_pipe" || ![regexp {([0-9]+)$} [$inst getName] -> pipe_index]} {
    continue
  }
  foreach kind {in out} {
    for {set k 0} {$k < 2} {incr k} {
      set box [[$inst findITerm "scan_$kind\[$k\]"] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set name "scan_$kind\[[expr {2 * $pipe_index + $k}]\]"
      if {$x < $die_width_um / 2.0} {
        lappend west $name
      } else {
        lappend east $name
      }
    }
  }
}

# The spine's clk chains take its flops in thirds by count along x, and
# each runs from its scan_in end to the far end. Most of those flops stand
# in the west part of the spine, beside the inverse-transform pins: in run
# top-be-9 the thirds spanned 1 to 52 um, 52 to 88 um and 88 to 344 um.
# So every pin of chains 12 and 13 and the scan_in of chain 14 go on the
# west edge, and chain 14's scan_out on the east edge. Pins at fixed
# thirds of the north edge left some 400 um of spine wire to a chain's
# end and missed the output budget by 122.7 ps (run top-be-8).
lappend west {scan_in[12]} {scan_out[12]} {scan_in[13]} {scan_out[13]} {scan_in[14]}
lappend east {scan_out[14]}
lappend west {scan_in[15]} {scan_out[15]}

set_io_pin_constraint -region left:$spine_bottom-$spine_top -pin_names $west
set_io_pin_constraint -region right:$spine_bottom-$spine_top -pin_names $east
# The ring's pins stand over the two channels between the upper pipes,
# ring_in over the western and ring_out over the eastern one. The global
# router takes no track on M7 over a pipe, where the pipe grid's stubs
# stand at a 2.7 um pitch: from pins over the middle pipe, all 80 ring
# wires ran along the north edge to a channel, down it on M7, and back
# along the spine to buffers placed under the pins, up to 663 ps of slew at
# SS on 100 um of M2 and M4 (look-ahead top on the global-routed
# partition). Over the channels, the placer's estimate and the route agree,
# and the first buffer stands at the channel's foot.
set ring_window 8.0
set ring_in_centre [expr {$pipe_width + 1.5 * $channel}]
set ring_out_centre [expr {2 * $pipe_width + 2.5 * $channel}]
set ring_in_pins {}
set ring_out_pins {}
set other_north {}
foreach name $north {
  switch -glob $name {
    ring_in* { lappend ring_in_pins $name }
    ring_out* { lappend ring_out_pins $name }
    default { lappend other_north $name }
  }
}
set_io_pin_constraint -region top:[expr {$ring_in_centre - $ring_window}]-[expr {$ring_in_centre + $ring_window}] \
  -pin_names $ring_in_pins
set_io_pin_constraint -region top:[expr {$ring_out_centre - $ring_window}]-[expr {$ring_out_centre + $ring_window}] \
  -pin_names $ring_out_pins
if {[llength $other_north] > 0} {
  set_io_pin_constraint -region top:* -pin_names $other_north
}
place_pins -hor_layers [lindex $pin_layers 0] -ver_layers [lindex $pin_layers 1] -min_distance 2 -min_distance_in_tracks
