# ipr_pipe settings past placement, by stage

# scan stitching
set scan_chains 2
set scan_strip_width 8.0
# Stage names of the two-flop synchronizer (ipr_sync), matched on flop names.
set sync_first_stage {*stage1*}
set scan_out_buffer BUFx4_ASAP7_75t_L

# clock tree
set cts_buffers {BUFx12_ASAP7_75t_L}
set cts_clock_layer M5
set sram_clock_gate ICGx3
# Hold inside the block reads 4 to 6 ps worse in flat timing than alone.
set hold_margin 6
set setup_margin 0
set repair_slew_margin 0
set repair_cap_margin 0
# Setup repair in the routed ECO stops after this many moves.
set eco_setup_iterations 200

# routing
set clock_routing_layers {M4 M6}
# M2 and M3 carry the pin access of every cell and the M2 rails. With
# half of M2 held back, global route still left M5 at 11% and M6 at 5%
# while the detailed router's markers sat on M2 and M3, so more of both
# is held back and the long nets go up.
set route_layer_adjustments {M2 0.65 M3 0.5 M4 0.3 M5 0.15 M6 0.15}
set route_end_iteration 64

# Fill after routing, without decaps, which can break spacing to wires.
# Each threshold voltage needs its own filler for its implant.
set fill_cells {}
foreach tag {R L SL} {
  lappend fill_cells FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
