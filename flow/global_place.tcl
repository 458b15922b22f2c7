# Global placement, pins by connectivity, and electrical repair (openroad)

source $::env(FLOW_DIR)/asap7.tcl
source $::env(FLOW_DIR)/flow_checks.tcl
set design $::env(DESIGN)
set results $::env(RESULTS)
source $::env(SETTINGS)

read_db $results/3_pdn.odb
set block [ord::get_db_block]
read_libs $timing_extra_libs
read_constraints $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set_flow_dont_use
set_routing_layers -signal [join $routing_layers -]

# constraints, macros and supplies before the long steps
check_constraints
check_macros_legal $block $macro_grid
check_supply_pins $block

# cells first, pins to them, then cells again
global_placement -skip_io -density $placement_density \
  -pad_left $placement_padding -pad_right $placement_padding
source $::env(FLOW_DIR)/pins_$design.tcl
global_placement -timing_driven -routability_driven -density $placement_density \
  -pad_left $placement_padding -pad_right $placement_padding

# A buffer beside each input pin, so that no port meets logic directly
# (clock inputs are left to the tree).
if {$buffer_input_ports} {
  buffer_ports -inputs -buffer_cell $port_buffer_cell
}

# slew, capacitance and fanout
estimate_parasitics -placement
repair_design

# repair buffers take their supplies from the stored rules
global_connect
check_supply_pins $block

source $::env(FLOW_DIR)/report_timing.tcl
write_db $results/4_gplace.odb
