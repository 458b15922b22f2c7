# ipr_pipe flow settings, by stage

# synthesis
set synth_parameters {-G LANES=4}
set synth_black_boxes {}
set synth_black_box_parameters {}
set synth_extra_lefs {}
set synth_keep_min_cost 3000
set synth_clock_period_ps 1000
set synth_clock_gate_min_flops 4
set synth_dont_use {DFFHQx4_ASAP7_75t_* *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DHL* DLL*}
# Flops, clock gates, ties and synthesis buffers come from this Vt.
set synth_first_vt L

# floorplan
# The routed partition of run pipe-be-5 holds 11,761 um2 (9,556 of cells
# after the tree and repair, 78 of taps, 2,127 of SRAM), so 54% needs a core
# of 21,780 um2. The spine-facing edge stays 165.888 um, a multiple of the
# site and of the M5 and M7 pitches (48 x 3.456 um), and the pin map with it.
# Only the height shrinks: the core is 164.808 um wide and 131.76 um (488
# rows) tall, 21,715 um2. The top keeps its 3:2 die, and its spine takes
# the height given up.
set die_width 165.888
set die_height 132.84
set core_margin 0.54
set utilization_target 54
set pin_edge bottom
set pin_layers {M4 M5}
# Pin positions of the placed partition of run pipe-be-3, on which the top
# is laid out. flow/pins_export.tcl writes the map from a database.
set pin_map $::env(FLOW_DIR)/ipr_pipe_pins.tcl
set macro_halo 2.0
# SRAM origins on the M4 track grid put their pin centres on tracks.
set macro_grid 0.048
# Room for about five hold buffers on each SRAM input beside its pin edge.
set sram_pin_channel 6.0
set sram_gap 2.0

# power grid
set power_net VDD_PIPE
set ground_net VSS
set supply_pin_layer M6

# placement
set placement_density 0.62
# One free site each side of every cell. Without it the router's first pass
# left 22,066 markers spread evenly over the logic, most of them M2
# end-of-line keep-outs between the pin stubs of abutting cells.
set placement_padding 1
# Inputs that met a clock gate's enable and a flop at once had no buffer.
set buffer_input_ports 1
set port_buffer_cell BUFx2_ASAP7_75t_L
set routing_layers {M2 M6}
set timing_extra_libs {}
