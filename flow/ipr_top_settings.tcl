# ipr_top flow settings, by stage

set pipe_abstract $::env(RESULTS)/../ipr_pipe/abstract

# synthesis
# The pipes are hardened once and enter the top as their abstract.
set synth_parameters {}
set synth_black_boxes {ipr_pipe}
set synth_black_box_parameters {LANES}
set synth_extra_lefs [list $pipe_abstract/ipr_pipe.lef]
set synth_keep_min_cost 3000
set synth_clock_period_ps 1000
set synth_clock_gate_min_flops 4
set synth_dont_use {DFFHQx4_ASAP7_75t_* *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DHL* DLL*}
set synth_first_vt L
# Sign-off looks for a flop of current_pipe_q[0] and of above_last_q[1],
# which always load the same value. Both are listed, because yosys would
# otherwise merge the flop without a keep into the one with it.
# The power controller's clock enable and reset of each pipe are six equal
# bits, one for each pipe's edge; as one flop, the enable stood beside
# pipe 0 and reached pipe 5's clock gate 51 ps late at global route.
set synth_keep_registers {u_dispatch.current_pipe_q u_dispatch.above_last_q
  u_power.clock_enable_q u_power.pipe_reset_n_q}

# floorplan
# The pipe outline comes from its abstract. Three 165.888 um pipes and
# four 5 um channels make the die 517.664 um wide, and 3:2 makes it
# 345.1 um tall. Two 132.84 um rows and two 5 um edge channels leave
# about 69.5 um for the spine, about 2,530 tracks on M4 and M6 against a
# worst cut of about 500 wires.
set lef_file [open $pipe_abstract/ipr_pipe.lef]
set lef_text [read $lef_file]
close $lef_file
if {![regexp {SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $lef_text -> pipe_width pipe_height]} {
  error "ipr_top settings: no SIZE in $pipe_abstract/ipr_pipe.lef"
}
set channel 5.0
set core_margin 0.54
set die_width [expr {3 * $pipe_width + 4 * $channel}]
set spine_height [expr {2.0 * $die_width / 3.0 - 2 * $pipe_height - 2 * $channel}]

# The spine is trimmed so that the upper pipes' halo starts in the middle of
# a row. A rail on a row edge that touches the halo loses its strap vias
# (PDN-0195) and is left unconnected.
set row_height 0.27
set halo_offset [expr {fmod($pipe_height + $spine_height - $core_margin, $row_height)}]
set spine_height [expr {round(($spine_height + $row_height / 2 - $halo_offset) * 1000) / 1000.0}]
set die_height [expr {2 * $pipe_height + $spine_height + 2 * $channel}]
# Rows stop a channel's width from each pipe, so the channels stay plain
# and the spine's grid never reaches into them.
set macro_halo $channel
set pin_layers {M4 M7}
# Pipes on the M7 and M8 track grid keep their pins lined up.
set macro_grid 0.064

# power grid
set power_net VDD
set pipe_power_net VDD_PIPE
set ground_net VSS
set supply_pin_layer M9

# IR estimate
# The IR limit holds at 1.25 times the workload's power. A pipe is planned
# at 1.8 W/mm2 at most, SRAMs included.
set bump_pitch 50.0
set bump_pad 16.0
set pipe_power_density 1.8
set ir_power_scale 1.25
set ir_supply 0.63

# placement
set placement_density 0.55
set placement_padding 0
# The top's ports get their buffers beside the pins in the scan stage.
set buffer_input_ports 0
set port_buffer_cell BUFx2_ASAP7_75t_L
set routing_layers {M2 M7}
set timing_extra_libs [list $pipe_abstract/ipr_pipe_CORNER.lib]
