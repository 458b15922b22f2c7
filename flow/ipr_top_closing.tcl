# ipr_top settings past placement, by stage

# scan stitching
# Chains 0 to 11 pass through the pipes, scan_in[2p+k] to u_pipe<p> chain k
# and back to scan_out[2p+k]. The top's own flops take the last four.
set pipe_scan_chains 2
set top_clock_chains {clk {12 13 14} ring_clk {15}}
set scan_strip_width 8.0
# Stage names of the two-flop synchronizer (ipr_sync), matched on flop names.
set sync_first_stage {*stage1*}
set scan_out_buffer BUFx4_ASAP7_75t_L
set scan_in_buffer BUFx4_ASAP7_75t_L
set input_buffer BUFx4_ASAP7_75t_L
set scan_clamp_inverter INVx1_ASAP7_75t_L
set scan_clamp_gate OA21x2_ASAP7_75t_L

# clock tree
set cts_buffers {BUFx12_ASAP7_75t_L}
set cts_clock_layer M5
# Leaves stay small and short. Behind the output merge's clock gate 128
# flops lie in a strip 88 um long, and the stock clustering gave leaves of
# 15 sinks with 70 um of wire, 84 ps of slew at TT against 60 (run top-be-6).
set cts_cluster_size 10
set cts_cluster_diameter 25
# A leaf buffer stands within this many um of its flops' centre.
set cts_leaf_distance 30.0
set cts_root_buffer BUFx16f_ASAP7_75t_L
# Registers on port paths stand within 5% of the period of their clock's
# mean at sign-off. After the tree one further than that less this guard
# (ps) at SS gets a feed of its own: the candidates nearest by the tap's
# arrival, this many ps a buffer and ps per um of feed are built and timed.
set port_register_guard 20
set port_feed_stage_ps 20
set port_feed_ps_per_um 0.3
set port_feed_candidates 6
# The pipe clock gates are LVT, whichever the RTL names, since a gate's
# delay counts into every pipe's latency and so into the registers' (44 ps
# for RVT's 60 at SS behind a 60 ps edge).
set pipe_clock_gate ICGx5_ASAP7_75t_L
# A pipe's clock pin whose load is over this many fF gets a driver after
# its gate, as a pipe abstract written before the pipe's own tree has.
set pipe_clock_driver BUFx24_ASAP7_75t_L
set pipe_clock_driver_load 100.0
# The pipes' clock pins are balanced to the top's mean register latency
# within this tolerance at the slow corner.
set pipe_clock_tolerance 15
# A pipe's clock feed has a buffer every this many um at most. On the tree's
# M5 estimate BUFx16f takes 0.50 ps/um at SS from 100 to 150 um, against
# 0.66 for BUFx12 at 60, and at 110 um the slew at the gate stays near 60 ps.
set pipe_clock_feed_buffer BUFx16f_ASAP7_75t_L
set pipe_clock_feed_spacing 110.0
# At global route and in the routed ECO the pipes' flops are balanced to
# the registers' mean within this many ps at SS and FF, where stages or
# Vt allow. A head stage is a feed buffer whose next buffer stands within
# this many um of the root.
set pipe_clock_route_tolerance 8
set pipe_clock_head_radius 15.0
# Sign-off read the inverse-transform inputs' hold 6 ps worse at FF than
# the flow's estimate did (run top-be-6), and flat timing reads hold a few
# ps worse again, so the flow keeps 8 ps.
set hold_margin 8
# Routed nets read slower than the global-route estimate: a spine net at
# 403 ps of slew there had 580 ps at sign-off (run top-be-6), so repair
# aims at half the limit.
set repair_slew_margin 50
set repair_cap_margin 30
set setup_margin 5
# Hold is mended on the branch with setup to spare ahead of generic hold
# repair at the tree and at global route, and after it at global route, a
# buffer a round, while setup keeps the margin and this much more.
# SLVT, because its delay changes least between the corners: BUFx2 takes
# 1.61 times its FF delay at SS in SLVT against 1.79 in RVT, so a ps of hold
# at FF costs the least setup at SS.
set branch_hold_buffer BUFx2_ASAP7_75t_SL
set branch_hold_rounds 6
set branch_hold_setup_cost 35
# At global route, after repair, a path with less setup at SS than this (ps)
# gives up one of the hold buffers named below, where the buffer's paths
# keep the hold margin, the buffer's delay at FF and this guard (ps) of hold
# at FF; at most this many rounds (flow/hold_unbuffer.tcl).
set unbuffer_setup_below 20
set unbuffer_hold_guard 12
set unbuffer_rounds 3
set unbuffer_patterns {cts_hold_* groute_branch_* groute_hold_* hold*}
# Setup repair in the routed ECO stops after this many moves.
set eco_setup_iterations 200
# Setup repair stops after this many moves. Paths out of a pipe whose clock
# pin is one ideal-clock net of about 1.2 pF cannot be mended at the top,
# and repair would spend hours on them.
set setup_repair_iterations 400
# The spine has few cells against the pipes' inputs, which may each need a
# hold buffer, so hold repair may add buffers up to this share of them.
set hold_buffer_percent 40

# routing
# Signals stay below M8, which carries only supplies. The clock roots come
# from the north edge over the upper pipes, where only M7 is open.
# Clock nets that drive no register (the trunk, the tree's upper levels and
# the pipes' feeds) keep to M5 and above: in top-be-17 two of u_pipe2's
# feed nets ran 87 um each on M4, whose extracted wire read 10 to 18 ps
# slower a hop than the global route's estimate.
set clock_routing_layers {M5 M7}
set route_layer_adjustments {M2 0.5 M3 0.3 M4 0.15 M5 0.15 M6 0.15 M7 0.15}
set pipe_blocked_layers {M1 M2 M3 M4 M5 M6}
set route_end_iteration 64

# Fill after routing, without decaps, which can break spacing to wires.
# Each threshold voltage needs its own filler for its implant.
set fill_cells {}
foreach tag {R L SL} {
  lappend fill_cells FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
