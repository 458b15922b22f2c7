# ipr_top power grid, sourced by pdn.tcl
#
# The spine's cells sit on VDD. Each pipe brings VDD_PIPE and VSS pins on
# its M6 straps, which M7 stubs and M8 straps over the pipe pick up. M9
# runs over the whole die and carries all three nets, and joins each pipe
# to the one across the spine. The spine's M8 carries VDD_PIPE as well,
# which joins the three columns of pipes without dropping into the spine.

add_global_connection -net $power_net -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net $pipe_power_net -inst_pattern {.*} -pin_pattern "^${pipe_power_net}\$" -power
add_global_connection -net $ground_net -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net -secondary_power $pipe_power_net

# The kit gives M8 and M9 no resistance; these are the extraction rules'.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.5e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.5e-1

# spine rails and straps
# The pipes' grid keeps everything below M8 out of the pipes and their
# channels, so these straps stay in the spine.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins -nets [list $power_net $ground_net]
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins -nets [list $power_net $ground_net]
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3 -nets [list $power_net $ground_net]
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513 -nets [list $power_net $ground_net]
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0 -nets [list $power_net $ground_net]
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 12.8 -offset 1.6 \
  -nets [list $power_net $ground_net $pipe_power_net $ground_net]

# M9 over the whole die
# Every net repeats within 12.8 um, so each 16 um bump pad covers a strap
# of its own net wherever the 50 um bump map puts it.
add_pdn_stripe -grid core -layer M9 -width 2.4 -spacing 0.8 -pitch 12.8 -offset 1.6 \
  -nets [list $pipe_power_net $ground_net $power_net $ground_net]

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# M7 stubs and M8 straps over each pipe
# The halo spans the channels, so the spine grid leaves them plain.
define_pdn_grid -name pipes -voltage_domains CORE -macro -cells ipr_pipe -grid_over_boundary \
  -halo [list $channel $channel $channel $channel]
# M7 is at most 0.64 um wide (M7.W.2), so the stubs are 0.544 um at twice
# the density of the 1.088 um ones that broke the rule in run top-be-5.
add_pdn_stripe -grid pipes -layer M7 -width 0.544 -spacing 0.544 -pitch 2.7 -offset 1.0 \
  -nets [list $pipe_power_net $ground_net]
add_pdn_stripe -grid pipes -layer M8 -width 2.0 -spacing 1.2 -pitch 6.4 -offset 1.6 \
  -nets [list $pipe_power_net $ground_net]
add_pdn_connect -grid pipes -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid pipes -layers {M7 M8}
add_pdn_connect -grid pipes -layers {M8 M9} -cut_pitch {0.114 0.114}
