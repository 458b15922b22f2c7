# Synthesis of one level to ASAP7 cells (yosys -c)

yosys -import

set design $::env(DESIGN)
set results $::env(RESULTS)
source $::env(SETTINGS)

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set lib_copy $results/lib
file mkdir $lib_copy

# slow-corner views, unpacked because ABC reads no gzip
set vt_order [dict get {R {RVT LVT SLVT} L {LVT RVT SLVT}} $synth_first_vt]
set logic_libs {}
foreach vt $vt_order {
  foreach lib [glob $lib_dir/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*] {
    set name [file rootname [file tail $lib]]
    if {[file extension $lib] eq ".gz"} {
      exec gzip -dc $lib > $lib_copy/$name
      lappend logic_libs $lib_copy/$name
    } else {
      lappend logic_libs $lib
    }
  }
}
set seq_lib $lib_dir/asap7sc7p5t_SEQ_[lindex $vt_order 0]_SS_nldm_220123.lib

# read
foreach lib $logic_libs {
  read_liberty -lib $lib
}
foreach macro {fakeram_256x128 fakeram7_128x64} {
  read_liberty -lib $lib_dir/$macro.lib
}
set black_box_args {}
foreach module $synth_black_boxes {
  lappend black_box_args --blackboxed-module $module
}
read_slang --top $design --keep-hierarchy {*}$synth_parameters {*}$black_box_args {*}$::env(RTL_FILES)
hierarchy -check -top $design

# Assertions are for simulation and have no cells to map to.
chformal -remove

# Register arrays become flops before the memory passes, so that every flop
# keeps the word and bit of its RTL name. Those passes would copy read
# pointers into read ports, drop constant bits and merge words, and rename
# flops on the way, which leaves sign-off unable to pair registers.
yosys proc
memory_collect
memory_map
# A read past an array's last word is unknown, as in the RTL. Only the read
# multiplexers' leaves are set, so that any other undriven net still stops
# the final 'check -assert'.
setundef -undriven -undef w:*\$rdmux*

# Listed registers (instance path and name) keep one flop a bit where
# another register, or another bit of the same word, has the same next
# state: so that sign-off can pair them, and so that a copy made to sit
# beside each of its loads stays a copy. A keep on a word is not enough,
# since opt_dff first cuts a word's equal bits down to one. Each listed
# word is therefore split into single-bit flops first (techmap), and these
# are made plain rising-edge flops with the reset as logic (dfflegalize),
# the only bit-level form that keep_hierarchy's cost model takes.
if {![info exists synth_keep_registers]} {
  set synth_keep_registers {}
}
foreach register $synth_keep_registers {
  set path [split $register .]
  set module [join [list $design {*}[lrange $path 0 end-1]] .]
  if {[llength $path] > 1} {
    set module "*\$$module"
  }
  set flops [list $module/w:[lindex $path end] %ci1:+\[Q\] t:* %i]
  select -assert-min 1 {*}$flops
  select -set keep_word {*}$flops
  techmap @keep_word
  set flops [list $module/w:[lindex $path end] %ci1:+\[Q\] t:* %i]
  select -set keep_bits {*}$flops
  dfflegalize -cell \$_DFF_P_ 01 @keep_bits
  set flops [list $module/w:[lindex $path end] %ci1:+\[Q\] t:\$_DFF_P_ %i]
  select -assert-min 1 {*}$flops
  setattr -set keep 1 {*}$flops
}

# OpenROAD reads no parameters on a black-box instance
foreach module $synth_black_boxes {
  foreach parameter $synth_black_box_parameters {
    setparam -unset $parameter t:$module
  }
}

# coarse, then decide which modules stay apart
synth -top $design -run :fine
# opt_dff has given the kept bits their reset back ($_SDFF_*), a form that
# keep_hierarchy's cost model does not take: make them plain flops again.
select -set kept_bits t:\$_*DFF* a:keep %i
if {[llength $synth_keep_registers] > 0} {
  dfflegalize -cell \$_DFF_P_ 01 @kept_bits
}
setattr -mod -set gate_cost_equivalent 1 =A:blackbox
keep_hierarchy -min_cost $synth_keep_min_cost
synth -top $design -flatten -run coarse:fine -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -top $design -run fine: -noabc
opt -purge
yosys rename -wire

# clock gates before flop mapping; SE is joined to test_mode after synthesis
clockgate -pos ICGx1_ASAP7_75t_$synth_first_vt ENA:CLK:GCLK -tie_lo SE -min_net_size $synth_clock_gate_min_flops

# flops without DFFHQx4, which has no scan twin
set dont_use {}
foreach pattern $synth_dont_use {
  lappend dont_use -dont_use $pattern
}
dfflibmap -liberty $seq_lib {*}$dont_use
opt

# logic
setundef -zero
set constraint_file $results/abc.constr
set constraint [open $constraint_file w]
puts $constraint "set_driving_cell BUFx2_ASAP7_75t_$synth_first_vt"
puts $constraint "set_load 3.0"
close $constraint
set liberty_args {}
foreach lib $logic_libs {
  lappend liberty_args -liberty $lib
}
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script -D $synth_clock_period_ps \
  -constr $constraint_file {*}$liberty_args {*}$dont_use
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$synth_first_vt H -locell TIELOx1_ASAP7_75t_$synth_first_vt L
insbuf -buf BUFx2_ASAP7_75t_$synth_first_vt A Y

# reports and netlist
tee -o $results/synth_check.txt check
tee -o $results/synth_stat.txt stat {*}$liberty_args -liberty $seq_lib
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $results/synth_mapped.v
