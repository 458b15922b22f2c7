# ipr_top constraints in ps and fF, for SIGNOFF_MODE func_on, func_off or scan_shift

if {[info exists SIGNOFF_MODE]} {
  set mode $SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  error "ipr_top.sdc: SIGNOFF_MODE is not set"
}
if {$mode ni {func_on func_off scan_shift}} {
  error "ipr_top.sdc: no mode $mode"
}
source /opt/signoff/sdc.tcl

# clk
set clk_period [dict get {func_on 1000 func_off 1000 scan_shift 10000} $mode]
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# ring_clk
set ring_period [dict get {func_on 5000 func_off 5000 scan_shift 10000} $mode]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 30 [get_clocks ring_clk]
set_clock_uncertainty -hold 10 [get_clocks ring_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have only a typical view, so their own delays get 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64}]

# test controls
# The flow sets SDC_TEST_FREE to leave both free, so that repair buffers
# their nets and shift paths get hold repair.
if {[info exists ::env(SDC_TEST_FREE)]} {
} elseif {$mode eq "scan_shift"} {
  # Shift mode: test_mode holds every clock gate and clamp open.
  set_case_analysis 1 [get_ports test_mode]
  # Shift mode: every flop takes its scan input.
  set_case_analysis 1 [get_ports scan_en]
} else {
  # Functional modes: clock gates under their enables, clamps under the power controller.
  set_case_analysis 0 [get_ports test_mode]
  # Functional modes: every flop takes its D input.
  set_case_analysis 0 [get_ports scan_en]
}

# unused record bits
# A pipe ties rec_data[127:109] low, since the record beat leaves them zero,
# and its timing view has no arc to those pins.
set unused_record_bits {}
for {set pipe 0} {$pipe < 6} {incr pipe} {
  for {set bit 109} {$bit < 128} {incr bit} {
    lappend unused_record_bits "u_pipe$pipe/rec_data\[$bit\]"
  }
}
# The flow leaves them free. Under case analysis the resizer skips the
# nets behind them, whose wires still run along the spine to the output
# merge and need buffers for slew (0.81 ns at SS in run top-be-6).
if {![info exists ::env(SDC_TEST_FREE)]} {
  set_case_analysis 0 [get_pins $unused_record_bits]
}

# clamp enables
# In func_on the clamp-release registers stay free, so their switching is
# timed into the flops behind the clamps. func_off holds every pipe clamped.
# Synthesis names each register after the clamp input it drives
# (u_clamp0.release_clamp), so both names are searched.
set release_registers [get_cells -quiet {u_power.release_q\[* u_power/release_q\[* u_clamp?.release_clamp*}]
if {$mode eq "func_off"} {
  if {[llength $release_registers] != 6} {
    error "ipr_top.sdc: expected the six clamp-release registers u_power.release_q\[0..5\], found [llength $release_registers]"
  }
  foreach register $release_registers {
    set output [get_pins -of_objects $register -filter "direction == output"]
    set clamped [expr {[string match *QN [get_full_name $output]] ? 1 : 0}]
    # func_off: the pipe stays clamped (release_q at 0, its QN at 1)
    set_case_analysis $clamped $output
  }
}

# port electrical
if {![info exists ::env(SDC_NO_DRIVERS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# port budgets
set core_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]
set transform_inputs [get_ports {itx_valid itx_data*}]
set filter_inputs [get_ports lf_ready]
set ring_inputs [get_ports ring_in*]
# Chain 15 runs through the ring_clk flops, so its scan ports are timed
# against ring_clk.
set ring_scan_in [get_ports {scan_in[15]}]
set ring_scan_out [get_ports {scan_out[15]}]
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set core_scan_in [get_ports $core_scan_in]
set core_scan_out [get_ports $core_scan_out]
set static_inputs [get_ports {scan_en test_mode}]
if {$mode eq "scan_shift"} {
  # half the shift period outside at every port
  set_input_delay {*}$core_outside -max 5000 [get_ports {itx_valid itx_data* lf_ready scan_en test_mode rst_n}]
  set_input_delay {*}$core_outside -min 0 [get_ports {itx_valid itx_data* lf_ready scan_en test_mode rst_n}]
  set_input_delay {*}$core_outside -max 5000 $core_scan_in
  set_input_delay {*}$core_outside -min 0 $core_scan_in
  set_output_delay {*}$core_outside -max 5000 [get_ports {itx_ready lf_valid lf_data*}]
  set_output_delay {*}$core_outside -min 0 [get_ports {itx_ready lf_valid lf_data*}]
  set_output_delay {*}$core_outside -max 5000 $core_scan_out
  set_output_delay {*}$core_outside -min 0 $core_scan_out
  set_input_delay {*}$ring_outside -max 5000 [get_ports {ring_in* ring_rst_n}]
  set_input_delay {*}$ring_outside -min 0 [get_ports {ring_in* ring_rst_n}]
  set_input_delay {*}$ring_outside -max 5000 $ring_scan_in
  set_input_delay {*}$ring_outside -min 0 $ring_scan_in
  set_output_delay {*}$ring_outside -max 5000 [get_ports ring_out*]
  set_output_delay {*}$ring_outside -min 0 [get_ports ring_out*]
  set_output_delay {*}$ring_outside -max 5000 $ring_scan_out
  set_output_delay {*}$ring_outside -min 0 $ring_scan_out
} else {
  # inverse transform
  set_input_delay {*}$core_outside -max 650 $transform_inputs
  set_input_delay {*}$core_outside -min 0 $transform_inputs
  set_output_delay {*}$core_outside -max 650 [get_ports itx_ready]
  set_output_delay {*}$core_outside -min 0 [get_ports itx_ready]

  # loop filter
  set_input_delay {*}$core_outside -max 450 $filter_inputs
  set_input_delay {*}$core_outside -min 0 $filter_inputs
  set_output_delay {*}$core_outside -max 450 [get_ports {lf_valid lf_data*}]
  set_output_delay {*}$core_outside -min 0 [get_ports {lf_valid lf_data*}]

  # ring
  set_input_delay {*}$ring_outside -max 2500 $ring_inputs
  set_input_delay {*}$ring_outside -min 0 $ring_inputs
  set_output_delay {*}$ring_outside -max 2500 [get_ports ring_out*]
  set_output_delay {*}$ring_outside -min 0 [get_ports ring_out*]

  # scan ports carry no functional data, so they get half the period
  set_input_delay {*}$core_outside -max 500 $static_inputs
  set_input_delay {*}$core_outside -min 0 $static_inputs
  set_input_delay {*}$core_outside -max 500 $core_scan_in
  set_input_delay {*}$core_outside -min 0 $core_scan_in
  set_output_delay {*}$core_outside -max 500 $core_scan_out
  set_output_delay {*}$core_outside -min 0 $core_scan_out
  set_input_delay {*}$ring_outside -max 500 $ring_scan_in
  set_input_delay {*}$ring_outside -min 0 $ring_scan_in
  set_output_delay {*}$ring_outside -max 500 $ring_scan_out
  set_output_delay {*}$ring_outside -min 0 $ring_scan_out

  # Both resets are asynchronous at the pins and pass two-flop
  # synchronizers, so they are bounded rather than timed to a clock. Each
  # gets an arrival at its own clock's source edge, without which the bound
  # leaves its synchronizer unconstrained. A reference pin would add the
  # tree's latency, which the bound is meant to leave out.
  if {[info exists ::env(SDC_TEST_FREE)]} {
    # Scan shift times each reset into its synchronizer as data from the
    # mean register arrival. The flow's single constraint set times its
    # hold the same way, so that hold repair delays the wire from the pin.
    # That arrival already holds the reference register's clock latency, so
    # the bound keeps the capture clock's latency too. Without it the bound
    # left about 190 ps from the pin, and hold repair, held to that setup,
    # stopped at -21.7 ps on the synchronizer's first stage (top-be-12).
    # ring_rst_n had no such timing in the flow, and scan shift at sign-off
    # read -88.5 ps of hold into its synchronizer's first stage, whose
    # clock came 87 ps after the ring registers' mean (signoff-top-9).
    set_input_delay {*}$core_outside 0 [get_ports rst_n]
    set_max_delay 1000 -from [get_ports rst_n]
    set_input_delay {*}$ring_outside 0 [get_ports ring_rst_n]
    set_max_delay 1000 -from [get_ports ring_rst_n]
  } else {
    set_input_delay -clock clk 0 [get_ports rst_n]
    set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
    set_input_delay -clock ring_clk 0 [get_ports ring_rst_n]
    set_max_delay 1000 -ignore_clock_latency -from [get_ports ring_rst_n]
    # the synchronizers take the hold side
    set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
  }
}

# scan_en and test_mode, left free by the flow
# Both are static in every mode, so the flow times them as in scan shift:
# half the shift period outside and a whole shift period to reach every
# flop and partition pin. The bound is a maximum delay rather than a
# multicycle path, because it must also override the bound on the
# crossing into ring_clk.
if {[info exists ::env(SDC_TEST_FREE)] && $mode ne "scan_shift"} {
  set test_controls [get_ports {scan_en test_mode}]
  set_input_delay {*}$core_outside -max 5000 $test_controls
  set_input_delay {*}$core_outside -min 0 $test_controls
  set_max_delay 10000 -from $test_controls
}

# clk and ring_clk crossings
# The clocks are asynchronous. Every crossing passes a synchronizer or a
# toggle handshake with its data held, so the data path is only bounded.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# the receiving synchronizer settles hold at a crossing
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
