# Netlist and placement-estimated parasitics of a level without extraction (openroad)

source $::env(FLOW_DIR)/asap7.tcl
set design $::env(DESIGN)
set results $::env(RESULTS)
source $::env(SETTINGS)
set out $::env(ESTIMATE_OUT)

read_db $::env(ESTIMATE_ODB)
read_libs $timing_extra_libs slow
# Clocks are propagated, so that a built tree's nets get parasitics too.
set ::clock_tree_built 1
source $::env(SDC_FILE)
source $platform_dir/setRC.tcl
source $::env(FLOW_DIR)/${design}_closing.tcl
set_wire_rc -clock -layer $cts_clock_layer
estimate_parasitics -placement -spef_file $out.spef

# taps, fill and decaps carry no timing
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match {TAPCELL*} [$master getName]] || [string match {FILLER*} [$master getName]] ||
        [string match {DECAP*} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out.v
puts "estimate: $out.v and $out.spef from $::env(ESTIMATE_ODB), placement parasitics"
