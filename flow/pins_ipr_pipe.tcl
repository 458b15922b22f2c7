# ipr_pipe pins, sourced by floorplan.tcl and global_place.tcl

# The top is laid out against a fixed set of pin positions, so they come
# from the pin map when there is one. Without it every port faces the
# spine on one edge, in the order that the pin placer finds from the cells
# they serve.
if {$pin_map ne ""} {
  source $pin_map
} else {
  set pins {}
  foreach bterm [$block getBTerms] {
    lappend pins [$bterm getName]
  }
  set_io_pin_constraint -region $pin_edge:* -pin_names $pins
  place_pins -hor_layers [lindex $pin_layers 0] -ver_layers [lindex $pin_layers 1] -min_distance 2 -min_distance_in_tracks
}
